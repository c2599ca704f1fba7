# Top flow through detailed placement, with the partitions as hardened blocks
# from their views in build/mpa_part/views (make part-abstract). Each target
# starts from the saved database of the stage before it.

TOP_CONFIG  = flow/mpa_top/config.mk
TOP_WORK    = build/mpa_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/mpa_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/mpa_top/base

# The platform's list is given again with DFFHQx4 added, which has no scan
# twin. The clock gate cell stays usable, since the RTL instantiates it.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

# Eight threads, pinned so that runs repeat exactly
TOP_THREADS = 8

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_THREADS)

TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)

# Partition views: timing models of the routed partition for each mode and
# corner, one session each, with its own flow settings (libraries, RC); the
# three corners run side by side, four threads each. The func and shift
# models are the modes' own; "both" is the flow SDC with scan_en free, the
# one model a corner that the top's flow and sign-off read.
PART_CONFIG        = flow/mpa_part/config.mk
PART_WORK          = build/mpa_part
PART_RESULTS       = $(PART_WORK)/results/asap7/mpa_part/base
PART_VIEWS        ?= $(PART_WORK)/views
PART_VIEW_DB      ?= 6_final.odb
PART_VIEW_MODES   ?= both func shift
PART_VIEW_CORNERS ?= slow typical fast

# Sign-off's extraction is used when it is newer than the routed database.
# Its SPEF names the tree's nets under kept modules without the escapes of
# the flow's database, so it is read onto sign-off's own copy of the layout.
PART_VIEW_SPEF_DIR ?= build/signoff/mpa_part/parasitics
PART_VIEW_SPEF_DB  ?= build/signoff/mpa_part/layout/final.odb

part-abstract:
	@test -f $(PART_RESULTS)/$(PART_VIEW_DB) || { echo "no $(PART_RESULTS)/$(PART_VIEW_DB): run the partition flow first"; exit 1; }
	mkdir -p $(PART_VIEWS)
	pids=""; for corner in $(PART_VIEW_CORNERS); do ( \
	  rc=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  spef=$(PART_VIEW_SPEF_DIR)/$$rc.spef; db=$(PART_VIEW_SPEF_DB); \
	  if [ "$(PART_VIEW_DB)" != 6_final.odb ]; then \
	    echo "part-abstract: $(PART_VIEW_DB) is not routed, parasitics estimated from placement"; \
	    spef=""; db=$(PART_RESULTS)/$(PART_VIEW_DB); \
	  elif [ ! -s $$spef ] || [ ! -s $$db ] || [ $$spef -ot $(PART_RESULTS)/$(PART_VIEW_DB) ]; then \
	    echo "part-abstract: no current sign-off parasitics for $$corner, using the flow's SPEF"; \
	    spef=$(PART_RESULTS)/6_final.spef; db=$(PART_RESULTS)/6_final.odb; \
	    test -s $$spef || { echo "no parasitics $$spef for the $$corner views"; exit 1; }; \
	  fi; \
	  for mode in $(PART_VIEW_MODES); do \
	    sdc=constraints/mpa_part$$(test $$mode = both || echo _$$mode).sdc; \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
	      NUM_CORES=4 LOG_DIR=$(CURDIR)/$(PART_VIEWS) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_part_views.tcl \
	      RUN_LOG_NAME_STEM=views_$${mode}_$$corner VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_DB=$(CURDIR)/$$db VIEW_SPEF=$${spef:+$(CURDIR)/$$spef} VIEW_SDC=$(CURDIR)/$$sdc VIEW_DIR=$(CURDIR)/$(PART_VIEWS) run || exit 1; \
	  done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	if [ "$(PART_VIEW_DB)" = 6_final.odb ]; then \
	  cp $(PART_RESULTS)/6_final.gds $(PART_VIEWS)/mpa_part.gds && \
	  cp $(PART_RESULTS)/6_final.v $(PART_VIEWS)/mpa_part.v && \
	  cp $(PART_RESULTS)/6_final.spef $(PART_VIEWS)/mpa_part.spef && \
	  cp $(PART_RESULTS)/6_final.sdc $(PART_VIEWS)/mpa_part.sdc; \
	fi

# SLVT stays out of synthesis and comes in only through timing repair.
top-synth:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -f $(PART_VIEWS)/mpa_part.lef || { echo "no partition views: run make part-abstract"; exit 1; }
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_SL" synth
	TOP_STAGE=synth TOP_DB=$(TOP_RESULTS)/1_synth.odb \
	  $(TOP_OPENROAD) flow/scripts/top_cells.tcl | tee $(TOP_REPORTS)/top_cells_synth.txt

top-floorplan:
	@test -f $(TOP_RESULTS)/1_synth.odb || { echo "run top-synth first"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan
	# The scan swap replaces every flop after the SDC was read, so the
	# written SDC has lost the registers of its crossing bounds: the
	# project's SDC takes its place for the stages that follow.
	cp constraints/mpa_top.sdc $(TOP_RESULTS)/2_floorplan.sdc

top-place:
	@test -f $(TOP_RESULTS)/2_floorplan.odb || { echo "run top-floorplan first"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place
	python3 flow/check_sdc_exceptions.py $(TOP_RESULTS)/3_place.sdc
	TOP_STAGE=place TOP_DB=$(TOP_RESULTS)/3_place.odb \
	  $(TOP_OPENROAD) flow/scripts/top_cells.tcl | tee $(TOP_REPORTS)/top_cells_place.txt
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_place_report.tcl \
	  RUN_LOG_NAME_STEM=top_place_report run
	$(MAKE) -f flow/top.mk top-check

# Clock tree for the top's registers, the partitions' trunk balanced against
# their latency, then repair (flow/scripts/top_cts_*.tcl)
top-cts:
	@test -f $(TOP_RESULTS)/3_place.odb || { echo "run top-place first"; exit 1; }
	@test -f $(PART_VIEWS)/mpa_part_latency_ss.txt || { echo "no partition latency: make part-abstract from the routed partition"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-cts

top-grt:
	@test -f $(TOP_RESULTS)/4_cts.odb || { echo "run top-cts first"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_1_grt

top-route:
	@test -f $(TOP_RESULTS)/5_1_grt.odb || { echo "run top-grt first"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and the GDS merged with the partitions'
top-final:
	@test -f $(TOP_RESULTS)/5_route.odb || { echo "run top-route first"; exit 1; }
	@test -f $(PART_VIEWS)/mpa_part.gds || { echo "no partition GDS in $(PART_VIEWS)"; exit 1; }
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish
	$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds
	TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_REPORTS)/top_final.png \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/scripts/top_image.tcl

# ECO on the routed top with the sign-off parasitics of top-final's result
# (flow/scripts/top_eco.tcl): slew, setup and hold are repaired and the
# changed nets routed again in the eco variant. Its result then stands as the
# top's 6_final, and top-final's is kept as 6_final_pre_eco. The clock
# branches are not matched again (TOP_ECO_CLOCK=1 does it). On top_route_5
# the matching and the repair of the merge chain changed 1,330 nets and the
# route stalled at 1,627 violations (runs/top_eco_1); on top_route_6 the
# repair alone changed 96 nets, routed to 0 violations in 26 minutes and met
# setup and hold (runs/top_eco_2).
TOP_ECO_CLOCK ?= 0
export TOP_ECO_CLOCK
# TOP_ECO_PORTS=1 moves the output register's clock leaves that stand over
# the port skew band to copies of their parent buffers after the repairs
# (top_eco_ports.tcl); off, since its one trial moved the rest of the branch
# later (runs/README.rst, port_eco_1).
TOP_ECO_PORTS ?= 0
export TOP_ECO_PORTS
# TOP_ECO_EAST_SHIFT=1 swaps the delay cells that serve the output
# register's branch alone to SLVT, one at a time, until its latest register
# stands TOP_ECO_EAST_TARGET ps or less after the mean of the level's
# registers at SS (top_eco_east_shift.tcl), before the repairs. On
# release_7's routed top the branch's latest register read 53.1 ps, each
# swap took 2.9 ps off, and setup_ready's worst path lost the same; the
# setup repair that follows has to buy it back.
TOP_ECO_EAST_SHIFT ?= 1
TOP_ECO_EAST_TARGET ?= 42
TOP_ECO_EAST_BAND ?= 4
export TOP_ECO_EAST_SHIFT TOP_ECO_EAST_TARGET TOP_ECO_EAST_BAND
# TOP_ECO_SINK_MOVE=1 moves each register clock pin more than
# TOP_ECO_SINK_REACH um from its leaf buffer to the nearest leaf buffer of
# the same branch within that reach, ahead of the east branch shift
# (top_eco_sink_move.tcl). On dev_10's routed top only
# u_order_ctrl.written_q was over 54 um from its leaf (101 um).
TOP_ECO_SINK_MOVE ?= 1
TOP_ECO_SINK_REACH ?= 60
export TOP_ECO_SINK_MOVE TOP_ECO_SINK_REACH
# TOP_ECO_READY_SIZE=1 gives the cells of setup_ready's tree on paths that
# still miss setup smaller masters where that is faster, with the same hold
# floor (top_eco_ready_size.tcl).
TOP_ECO_READY_SIZE ?= 1
export TOP_ECO_READY_SIZE
# TOP_ECO_LEAF_SKEW=1 gives the clock leaves of registers that still miss
# setup after the repairs a slower master where setup's total negative
# slack improves, hold at both corners stays at or above the lower of its
# value before and TOP_ECO_LEAF_HOLD ps, and the leaf's latest register
# stands no more than TOP_ECO_LEAF_LIMIT ps after the mean at SS
# (top_eco_leaf_skew.tcl). The limit reads late arrivals, 1 ps over the
# east branch's target and under sign-off's 44.45 ps port skew on midway
# arrivals.
TOP_ECO_LEAF_SKEW ?= 1
TOP_ECO_LEAF_HOLD ?= 3
TOP_ECO_LEAF_LIMIT ?= 43
export TOP_ECO_LEAF_SKEW TOP_ECO_LEAF_HOLD TOP_ECO_LEAF_LIMIT
# TOP_ECO_READY_MOVE=1 moves each buffer of setup_ready's tree on a path
# with less than TOP_ECO_READY_MARGIN ps of setup slack, whose input wire
# takes more than TOP_ECO_READY_WIRE ps at SS, halfway toward its driver,
# after the other steps (top_eco_ready_move.tcl). No round sets it: in
# release_12's third round it moved six buffers, and all four tries of the
# route stopped on DRT-1231 at D pins of the output register's flops (one,
# one, three and three pins; each try took the routes around the pins of the
# tries before it and around the moved buffers).
TOP_ECO_READY_MOVE ?= 0
TOP_ECO_READY_WIRE ?= 20
TOP_ECO_READY_MARGIN ?= 10
export TOP_ECO_READY_MOVE TOP_ECO_READY_WIRE TOP_ECO_READY_MARGIN
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/mpa_top/eco
TOP_ECO_LOGS    = $(TOP_WORK)/logs/asap7/mpa_top/eco
TOP_ECO_SPEF   ?= build/signoff/mpa_top_pre_eco/parasitics
# The ECO's setup repair works on every failing endpoint (the flow's 10%
# left 97 of setup_ready's paths at -7.5 ps after the east branch shift on
# release_7's top, runs east_shift_1).
TOP_ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(TOP_DONT_USE)" TNS_END_PERCENT=100

top-eco-parasitics:
	rm -f $(TOP_RESULTS)/6_final_pre_eco.*
	signoff run signoff/mpa_top.toml -j 8 --only parasitics --out build/signoff/mpa_top_pre_eco

TOP_ECO_FROM   ?= ../base/5_route.odb
TOP_ECO_IF_NEEDED ?= 0
export TOP_ECO_IF_NEEDED

top-eco:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "run top-final first"; exit 1; }
	@test -f $(TOP_ECO_SPEF)/SS.spef -a -f $(TOP_ECO_SPEF)/FF.spef || { echo "no sign-off parasitics in $(TOP_ECO_SPEF)"; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	rm -f $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/eco_unroute.txt $(TOP_ECO_RESULTS)/eco_nothing.txt
	# A detailed route stopped on a pin without an access point (DRT-1231)
	# runs the ECO again with that pin's cell unrouted too, up to three times.
	for try in 1 2 3 4; do \
	  $(TOP_ECO_ORFS) TOP_ECO_FROM=$(TOP_ECO_FROM) TOP_ECO_SLOW_SPEF=$(CURDIR)/$(TOP_ECO_SPEF)/SS.spef \
	    TOP_ECO_FAST_SPEF=$(CURDIR)/$(TOP_ECO_SPEF)/FF.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && break; \
	  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(TOP_ECO_LOGS)/5_4_eco.log | \
	    awk '{ sub(/\/[^\/]*$$/, "", $$3); print $$3 }' > $(TOP_ECO_RESULTS)/eco_unroute_new.txt; \
	  test -s $(TOP_ECO_RESULTS)/eco_unroute_new.txt -a $$try -lt 4 || exit 1; \
	  cat $(TOP_ECO_RESULTS)/eco_unroute_new.txt >> $(TOP_ECO_RESULTS)/eco_unroute.txt; \
	  echo "top-eco: try $$try stopped on DRT-1231, again with $$(wc -l < $(TOP_ECO_RESULTS)/eco_unroute.txt) cells unrouted"; \
	done
	# A later round that finds nothing to mend (TOP_ECO_IF_NEEDED) leaves
	# the top's final database as it was.
	if [ -f $(TOP_ECO_RESULTS)/eco_nothing.txt ]; then \
	  cat $(TOP_ECO_RESULTS)/eco_nothing.txt; \
	  cp $(TOP_ECO_RESULTS)/$(TOP_ECO_FROM) $(TOP_ECO_RESULTS)/5_route.odb; \
	else \
	  test -f $(TOP_ECO_RESULTS)/5_route.odb || { echo "the ECO wrote no database"; exit 1; }; \
	  $(TOP_ECO_ORFS) do-finish && $(TOP_ECO_ORFS) do-gds || exit 1; \
	  for kind in odb gds v spef sdc def; do \
	    { test -f $(TOP_RESULTS)/6_final_pre_eco.$$kind || cp $(TOP_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_final_pre_eco.$$kind; } && \
	    cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_final.$$kind || exit 1; \
	  done; \
	  TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_IMAGE=$(TOP_REPORTS)/top_final.png \
	    QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/scripts/top_image.tcl || exit 1; \
	fi

# A second round on the first round's routed result and its own
# extraction, only if that misses. The first round's detailed route also
# moved wires of nets that it had not changed and had timed on the earlier
# extraction: on dev_6's top the spine net u_spine_merge.chain[4][359] into
# the FIFO's entries came 10.8 ps faster at FF, and hold read -3.6 ps in
# sign-off against the round's own +4.1 ps.
top-eco-round2:
	@test -f $(TOP_ECO_RESULTS)/5_route.odb || { echo "run top-eco first"; exit 1; }
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route_round1.odb
	signoff run signoff/mpa_top.toml -j 8 --only parasitics --out build/signoff/mpa_top_round1
	$(MAKE) -f flow/top.mk top-eco TOP_ECO_FROM=5_route_round1.odb \
	  TOP_ECO_SPEF=build/signoff/mpa_top_round1/parasitics TOP_ECO_IF_NEEDED=1

# A third round on the second round's result and its own extraction, only
# if that misses. On release_11's top the second round ended at -2.5 ps at
# SS on setup_ready's north groups, on the first round's extraction; on a
# copy of it, the repair on the second round's own extraction reached
# +0.4 ps with one cell resized (dev_12).
top-eco-round3:
	@test -f $(TOP_ECO_RESULTS)/5_route.odb || { echo "run top-eco-round2 first"; exit 1; }
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route_round2.odb
	signoff run signoff/mpa_top.toml -j 8 --only parasitics --out build/signoff/mpa_top_round2
	$(MAKE) -f flow/top.mk top-eco TOP_ECO_FROM=5_route_round2.odb \
	  TOP_ECO_SPEF=build/signoff/mpa_top_round2/parasitics TOP_ECO_IF_NEEDED=1

# Floorplan rules on the placed database and the flow's settings
top-check:
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_CONFIG=$(TOP_CONFIG) \
	  $(TOP_OPENROAD) flow/check_top_floorplan.tcl
	CHECK_CONFIG=$(TOP_CONFIG) CHECK_DB=$(TOP_RESULTS)/3_place.odb \
	  $(TOP_OPENROAD) flow/check_scan.tcl

# The same rules must reject a floorplan that breaks each of them.
# It must fail, and on the rules that the bad input breaks, not on a crash.
top-check-cases:
	mkdir -p $(TOP_WORK)
	TOP_DB=tests/cases/top_floorplan_bad.def TOP_CONFIG=tests/cases/top_floorplan_bad.mk \
	  TOP_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PART_VIEWS)/mpa_part.lef" \
	  $(TOP_OPENROAD) flow/check_top_floorplan.tcl > $(TOP_WORK)/top_check_bad.txt 2>&1; \
	  status=$$?; cat $(TOP_WORK)/top_check_bad.txt; \
	  test $$status -ne 0 && grep -q '^FAIL channel' $(TOP_WORK)/top_check_bad.txt && \
	  grep -q '^FAIL pins' $(TOP_WORK)/top_check_bad.txt && grep -q '^FAIL layers' $(TOP_WORK)/top_check_bad.txt

# Feed points of the modelled bump array, for sign-off's [power] sources
top-bumps:
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=signoff/mpa_top_bumps.toml \
	  $(TOP_OPENROAD) flow/scripts/top_bumps.tcl

# Design-time estimate of the top's static IR drop from the modelled bumps,
# with OpenROAD's solver on the grid as built (not sign-off). Any database
# from the floorplan on can be given; the top's own cells count once placed.
# Without an instance power report their power is spread by area
# (26.4 mW, the sum in top_route_4's sign-off run).
TOP_IR_DB          ?= $(TOP_RESULTS)/6_final.odb
TOP_IR_BUMPS       ?= signoff/mpa_top_bumps.toml
TOP_IR_POWER       ?= build/signoff/mpa_top/power/instances.tsv
TOP_IR_TOP_MW      ?= 26.4
TOP_IR_PART_REPORT ?= build/signoff/mpa_part/report.json
TOP_IR_DIR         ?= $(TOP_REPORTS)/ir_estimate

top-ir-estimate:
	@test -f $(TOP_IR_DB) || { echo "no $(TOP_IR_DB)"; exit 1; }
	@test -f $(TOP_IR_BUMPS) || { echo "no feed points $(TOP_IR_BUMPS): run make top-bumps"; exit 1; }
	mkdir -p $(TOP_IR_DIR)
	TOP_DB=$(TOP_IR_DB) TOP_BUMPS=$(TOP_IR_BUMPS) TOP_IR_DIR=$(TOP_IR_DIR) TOP_IR_POWER=$(TOP_IR_POWER) \
	  TOP_IR_TOP_MW=$(TOP_IR_TOP_MW) TOP_IR_PART_REPORT=$(TOP_IR_PART_REPORT) TOP_IR_PART_MW=$(TOP_IR_PART_MW) \
	  $(TOP_OPENROAD) flow/scripts/top_ir_estimate.tcl > $(TOP_IR_DIR)/top_ir_estimate.txt 2>&1; \
	  status=$$?; grep -v '^\[INFO PSM-0040\]' $(TOP_IR_DIR)/top_ir_estimate.txt | tail -n 40; exit $$status
