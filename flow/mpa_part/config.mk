# mpa_part: ORFS settings for the partition, by stage

PART_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PART_HOOKS := $(PART_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = mpa_part
export DESIGN_NICKNAME = mpa_part

# Design
export VERILOG_FILES = $(sort $(wildcard $(PART_ROOT)/rtl/part/*.v)) \
                       $(sort $(wildcard $(PART_ROOT)/rtl/common/*.v))
export SDC_FILE      = $(PART_ROOT)/constraints/mpa_part.sdc

# ORFS unsets SDC_FILE after synthesis; the hooks read the SDC under this name.
export PART_SDC      = $(SDC_FILE)

# The register files enter as black boxes from their Liberty and LEF. The
# kit's Verilog models have other ports, so they are never read.
PART_MACROS             = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(PART_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# Corners: slow for setup, fast for hold, the macros' typical view in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical view, for the partition's TT timing model only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so it gives the flops, clock gates and clock buffers.
# SLVT is kept out of synthesis by part.mk and left to timing repair.
export ASAP7_USE_VT          = LVT SLVT
export CORNER                = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export SYNTH_HIERARCHICAL    = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc

# Floorplan
# The core is sized for 52% utilization of the routed partition (cells,
# macros and taps over the core). part_route_3 held 9,440 um2 on a 17,087 um2
# core (55.3%), part of it hold buffers and early-launch clock buffers whose
# causes are now removed; about 9,250 um2 is expected, which needs a core of
# 17,790 um2. The die grows in both directions to keep the block's 2.2:1
# outline: four partitions of 149.904 um, three 4.32 um channels and the 12
# and 40 um ends make 664.6 um, against two rows of 124.74 um, the 38.88 um
# spine and the edge strips, 301.3 um. The die is 18,699 um2, inside the
# limits' window of 18,400 to 19,000 um2, and 52% within 2 points holds from
# 8,895 to 9,607 um2. The die's width is a multiple of 0.432 um (sites and
# M5 tracks together) and its height of 0.54 um (two rows), so copies at the
# top stay on both grids. The 2.16 um margins at the north and south edges
# leave room to enter from the pins.
export DIE_AREA            = 0 0 149.904 124.74
export CORE_AREA           = 1.08 2.16 148.824 122.58
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MACRO_PLACEMENT_TCL = $(PART_HOOKS)/part_macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export IO_CONSTRAINTS      = $(PART_HOOKS)/part_pins.tcl
export PDN_TCL             = $(PART_HOOKS)/part_pdn.tcl
# The M6 straps and pins are cut in five pieces across the width on the
# routed database, by the last ECO round (part_pdn_pieces.tcl, part.mk)

# Scan: every flop becomes a scan flop after the floorplan, and the chains are
# stitched by location after global placement (flow/scripts/scan_*.tcl).
# Chains 0 to 4 are on clk_core, chain 5 on clk_ring, as the ports declare.
export POST_FLOORPLAN_TCL     = $(PART_HOOKS)/scan_swap.tcl
export SCAN_CHAIN_CLOCKS      = clk_core clk_core clk_core clk_core clk_core clk_ring
export SCAN_MAX_LENGTH        = 1500

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Design repair aims 20% under the slew and capacitance limits, so that the
# routed wires of hold and repair buffers stay inside them (52 pins over
# 320 ps at SS in part_route_3)
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# Spare cells for the degenerate triangle ECO go beside these registers, and
# the scan chains are stitched, both after global placement.
export POST_GLOBAL_PLACE_TCL  = $(PART_HOOKS)/part_post_place.tcl
# A scan_out buffer that the stitch makes goes to its port's pin
# (flow/scripts/scan_stitch.tcl), so that the views time its wire as the
# top does
export SCAN_OUT_AT_PIN        = 1
# Output port buffers farther than this (um) from their pins go to them
# (flow/scripts/part_port_buffers.tcl).
export PORT_BUFFER_REACH      = 10
export PART_RECORD_REGISTERS  = u_unpack/record_data*

# Clock tree. The macros' clock pins come off the tree before it is built and
# go onto register leaves after it, early clock gates are delayed to the
# free registers' arrival, and the scan chains are stitched again gate by
# gate and leaf by leaf; timing repair then runs in the POST hook with the
# SDC read again for the built tree.
export PRE_CTS_TCL            = $(PART_HOOKS)/part_cts_pre.tcl
export SCAN_RESTITCH          = 1
export POST_CTS_TCL           = $(PART_HOOKS)/part_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
# A margin of 20 ps, asked for the macros' write inputs (28 ps below the
# flow's estimate at sign-off in part_route_1), stopped hold repair at its
# buffer limit on the scan chains (RSZ-0060 after 7,006 buffers).
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# Routing: antenna repair after global and after detailed routing (the
# flow's five rounds each), then fill. The stock metric reports are skipped
# to save time; the project's own reports run after each stage.
export SKIP_REPORT_METRICS    = 1
# Global routing without the tree's non-default rules (grt_pre.tcl).
# CLOCK_MIN_ROUTING_LAYER (M4, the platform's own lowest clock layer) routes
# the nets between clock buffers on it and above, and holds the buffers and
# gates in place through the repairs; it is left unset until a trial has
# been routed and signed off (part_grt_7 in runs/README.rst).
export PRE_GLOBAL_ROUTE_TCL   = $(PART_HOOKS)/grt_pre.tcl
export CLOCK_MIN_ROUTING_LAYER ?=
# With the platform's 25% reserve, 76 global cells in the north macro row
# around bank pair 1's channel (x 30 to 50, y 80 to 120 um) overflowed by one
# or two tracks after 30 extra passes (92 tracks in all); with 20%, two cells
# at the north-west corner of that pair's east macro, partly under its halo,
# were one track over on M3 and M5 (9 in all). Detailed routing has the
# reserve to spare there.
export GRT_LAYER_ADJUSTMENT   = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
