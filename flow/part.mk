# Partition flow through detailed placement. Each target starts from the
# saved database of the stage before it.

PART_CONFIG  = flow/mpa_part/config.mk
PART_WORK    = build/mpa_part
PART_RESULTS = $(PART_WORK)/results/asap7/mpa_part/base
PART_REPORTS = $(PART_WORK)/reports/asap7/mpa_part/base
PART_LOGS    = $(PART_WORK)/logs/asap7/mpa_part/base

# The platform's list is given again with DFFHQx4 added, which has no scan
# twin, and without ICG, so that repair can size the RTL's clock gates.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) NUM_CORES=8

PART_OPENROAD = openroad -exit -no_init -threads 8

.PHONY: part-synth part-floorplan part-place part-cts part-grt part-route part-final part-eco part-eco-parasitics part-eco-round2 part-eco-round3 part-eco-round4 part-check part-check-cases

# SLVT stays out of synthesis and comes in only through timing repair.
part-synth:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	$(PART_ORFS) clean_synth
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE) *_ASAP7_75t_SL" synth
	PART_DB=$(PART_RESULTS)/1_synth.odb \
	  $(PART_OPENROAD) flow/scripts/part_cells.tcl | tee $(PART_REPORTS)/part_cells_synth.txt

part-floorplan:
	@test -f $(PART_RESULTS)/1_synth.odb || { echo "run part-synth first"; exit 1; }
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-floorplan
	# The scan swap replaces every flop after the SDC was read, so the
	# written SDC has lost the registers of its crossing bounds: the
	# project's SDC takes its place for the stages that follow.
	cp constraints/mpa_part.sdc $(PART_RESULTS)/2_floorplan.sdc

part-place:
	@test -f $(PART_RESULTS)/2_floorplan.odb || { echo "run part-floorplan first"; exit 1; }
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-place
	python3 flow/check_sdc_exceptions.py $(PART_RESULTS)/3_place.sdc
	PART_DB=$(PART_RESULTS)/3_place.odb \
	  $(PART_OPENROAD) flow/scripts/part_cells.tcl | tee $(PART_REPORTS)/part_cells_place.txt
	$(PART_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/part_place_report.tcl \
	  RUN_LOG_NAME_STEM=3_6_part_place_report run
	cp $(PART_LOGS)/3_6_part_place_report.log $(PART_REPORTS)/part_place_report.txt
	PART_DB=$(PART_RESULTS)/3_place.odb PART_IMAGE=$(PART_REPORTS)/part_place.png \
	  QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) flow/scripts/part_image.tcl
	$(PART_ORFS) elapsed

# Clock tree with the macros' clock pins on the register tree, then setup and
# hold repair with the SDC read again (flow/scripts/part_cts_*.tcl)
part-cts:
	@test -f $(PART_RESULTS)/3_place.odb || { echo "run part-place first"; exit 1; }
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-cts
	PART_STAGE=cts PART_DB=$(PART_RESULTS)/4_cts.odb \
	  $(PART_OPENROAD) flow/scripts/part_cells.tcl | tee $(PART_REPORTS)/part_cells_cts.txt

# Global route with repair on its parasitics and antenna repair
part-grt:
	@test -f $(PART_RESULTS)/4_cts.odb || { echo "run part-cts first"; exit 1; }
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-5_1_grt
	PART_STAGE=grt PART_DB=$(PART_RESULTS)/5_1_grt.odb \
	  $(PART_OPENROAD) flow/scripts/part_cells.tcl | tee $(PART_REPORTS)/part_cells_grt.txt

# Detailed route with antenna repair, then fill cells
part-route:
	@test -f $(PART_RESULTS)/5_1_grt.odb || { echo "run part-grt first"; exit 1; }
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report (netlist, SPEF, DEF) and the GDS
part-final:
	@test -f $(PART_RESULTS)/5_route.odb || { echo "run part-route first"; exit 1; }
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-finish
	$(PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-gds
	PART_STAGE=final PART_DB=$(PART_RESULTS)/6_final.odb \
	  $(PART_OPENROAD) flow/scripts/part_cells.tcl | tee $(PART_REPORTS)/part_cells_final.txt
	PART_DB=$(PART_RESULTS)/6_final.odb PART_IMAGE=$(PART_REPORTS)/part_final.png \
	  QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) flow/scripts/part_image.tcl
	$(PART_ORFS) elapsed

# Timing ECO on the routed database of part-route, against the sign-off
# parasitics of part-final's result (part-eco-parasitics), finished again in
# the eco variant. Its result then stands as the partition's 6_final, and
# part-final's is kept as 6_final_pre_eco.
PART_ECO_RESULTS = $(PART_WORK)/results/asap7/mpa_part/eco
PART_ECO_REPORTS = $(PART_WORK)/reports/asap7/mpa_part/eco
PART_ECO_LOGS    = $(PART_WORK)/logs/asap7/mpa_part/eco
PART_ECO_SPEF   ?= build/signoff/mpa_part_pre_eco/parasitics
PART_ECO_FROM   ?= ../base/5_route.odb
PART_ECO_THREADS ?= 8
PART_ECO_SPLIT   ?= 0
PART_ECO_ORFS    = $(PART_ORFS) NUM_CORES=$(PART_ECO_THREADS) FLOW_VARIANT=eco DONT_USE_CELLS="$(PART_DONT_USE)"

part-eco:
	@test -f $(PART_RESULTS)/6_final.odb || { echo "run part-final first"; exit 1; }
	@test -f $(PART_ECO_SPEF)/SS.spef -a -f $(PART_ECO_SPEF)/FF.spef || { echo "no sign-off parasitics in $(PART_ECO_SPEF)"; exit 1; }
	mkdir -p $(PART_ECO_RESULTS)
	cp $(PART_RESULTS)/5_route.sdc $(PART_ECO_RESULTS)/5_route.sdc
	rm -f $(PART_ECO_RESULTS)/5_route.odb $(PART_ECO_RESULTS)/eco_unroute.txt $(PART_ECO_RESULTS)/eco_nothing.txt
	# A detailed route stopped on a pin without an access point (DRT-1231)
	# runs the round again with that pin's cell unrouted too, up to three times.
	for try in 1 2 3 4; do \
	  $(PART_ECO_ORFS) PART_ECO_FROM=$(PART_ECO_FROM) PART_ECO_SPLIT=$(PART_ECO_SPLIT) PART_ECO_SLOW_SPEF=$(CURDIR)/$(PART_ECO_SPEF)/SS.spef \
	    PART_ECO_FAST_SPEF=$(CURDIR)/$(PART_ECO_SPEF)/FF.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/part_eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && break; \
	  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(PART_ECO_LOGS)/5_4_eco.log | \
	    awk '{ sub(/\/[^\/]*$$/, "", $$3); print $$3 }' > $(PART_ECO_RESULTS)/eco_unroute_new.txt; \
	  test -s $(PART_ECO_RESULTS)/eco_unroute_new.txt -a $$try -lt 4 || exit 1; \
	  cat $(PART_ECO_RESULTS)/eco_unroute_new.txt >> $(PART_ECO_RESULTS)/eco_unroute.txt; \
	  echo "part-eco: try $$try stopped on DRT-1231, again with $$(wc -l < $(PART_ECO_RESULTS)/eco_unroute.txt) cells unrouted"; \
	done
	# A last round that finds nothing to mend (PART_ECO_IF_NEEDED) takes its
	# starting database as it is.
	if [ -f $(PART_ECO_RESULTS)/eco_nothing.txt ]; then \
	  cat $(PART_ECO_RESULTS)/eco_nothing.txt; \
	  cp $(PART_ECO_RESULTS)/$(PART_ECO_FROM) $(PART_ECO_RESULTS)/5_route.odb; \
	fi
	@test -f $(PART_ECO_RESULTS)/5_route.odb || { echo "the ECO wrote no database"; exit 1; }
	$(PART_ECO_ORFS) do-finish
	$(PART_ECO_ORFS) do-gds
	PART_STAGE=eco PART_DB=$(PART_ECO_RESULTS)/6_final.odb \
	  $(PART_OPENROAD) flow/scripts/part_cells.tcl | tee $(PART_ECO_REPORTS)/part_cells_eco.txt
	for kind in odb gds v spef sdc def; do \
	  { test -f $(PART_RESULTS)/6_final_pre_eco.$$kind || cp $(PART_RESULTS)/6_final.$$kind $(PART_RESULTS)/6_final_pre_eco.$$kind; } && \
	  cp $(PART_ECO_RESULTS)/6_final.$$kind $(PART_RESULTS)/6_final.$$kind || exit 1; \
	done
	PART_DB=$(PART_RESULTS)/6_final.odb PART_IMAGE=$(PART_REPORTS)/part_final.png \
	  QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) flow/scripts/part_image.tcl

# The sign-off command's extraction of part-final's result, for the ECO
part-eco-parasitics:
	rm -f $(PART_RESULTS)/6_final_pre_eco.*
	signoff run signoff/mpa_part.toml -j 8 --only parasitics --out build/signoff/mpa_part_pre_eco

# A second round on the first round's result and its own extraction. Nets
# that the first round's repair made were estimated there, and some came
# out long once routed (part_eco_2: 105 pins over the slew limit).
part-eco-round2:
	@test -f $(PART_ECO_RESULTS)/5_route.odb || { echo "run part-eco first"; exit 1; }
	cp $(PART_ECO_RESULTS)/5_route.odb $(PART_ECO_RESULTS)/5_route_round1.odb
	signoff run signoff/mpa_part.toml -j 8 --only parasitics --out build/signoff/mpa_part_round1
	$(MAKE) -f flow/part.mk part-eco PART_ECO_FROM=5_route_round1.odb PART_ECO_SPEF=build/signoff/mpa_part_round1/parasitics

# A third round splits the clock leaves and signal nets whose sinks lie far
# from their driver (part_eco_3: 116.9 ps of clock slew at TT on bank 4's read
# clock, 809.5 ps on a crossbar select net behind a first-round buffer).
part-eco-round3:
	@test -f $(PART_ECO_RESULTS)/5_route.odb || { echo "run part-eco-round2 first"; exit 1; }
	cp $(PART_ECO_RESULTS)/5_route.odb $(PART_ECO_RESULTS)/5_route_round2.odb
	signoff run signoff/mpa_part.toml -j 8 --only parasitics --out build/signoff/mpa_part_round2
	$(MAKE) -f flow/part.mk part-eco PART_ECO_FROM=5_route_round2.odb PART_ECO_SPEF=build/signoff/mpa_part_round2/parasitics \
	  PART_ECO_SPLIT=1

# A fourth round buffers the long single wires that the third leaves
# (release_4: 29 pins over the slew limit at SS): a BUFx4f halfway to each
# far load over 300 ps on the sign-off parasitics, with the changed nets
# timed on placement estimates. Clock leaves stay as built, since splitting
# the leaf that also feeds the macros' clock buffers moved the macros' and
# port registers' clocks (part_eco_7: hold -26.5 ps at FF, port skew 51.6
# ps); only a register whose clock pin lies far from its leaf's driver
# moves to a nearer leaf of the same parent (dev_6), and a leaf copy whose
# registers all lie far from it moves to them (clean_7). A scan chain's end
# flop whose clock stands over 35 ps from the mean gives its place to a free
# register near the mean (part_eco_chain_ends.tcl; release_7's chain 4 head,
# port skew 48.6 -> 23.1 ps in part_eco_12). The round then cuts the M6
# straps and power pins in five pieces (PART_PDN_PIECES). Cut at the
# floorplan, they changed the placement that followed: dev_7's needed 946
# hold buffers at global route against release_7's 151, and its ms_data
# input paths missed setup by 141 ps at sign-off. Hold is repaired to 5 ps here: at the flow's 10 ps the round repaired
# again some 240 paths that sign-off reads at 7.8 ps or more, and their
# hold cells' routed wires went over the slew limit (part_eco_7). On this
# session's third round it left 10 pins over (part_eco_9).
part-eco-round4:
	@test -f $(PART_ECO_RESULTS)/5_route.odb || { echo "run part-eco-round3 first"; exit 1; }
	cp $(PART_ECO_RESULTS)/5_route.odb $(PART_ECO_RESULTS)/5_route_round3.odb
	signoff run signoff/mpa_part.toml -j 8 --only parasitics --out build/signoff/mpa_part_round3
	$(MAKE) -f flow/part.mk part-eco PART_ECO_FROM=5_route_round3.odb PART_ECO_SPEF=build/signoff/mpa_part_round3/parasitics \
	  PART_ECO_SPLIT=2 PART_ECO_CLOCK_SPLIT=0 HOLD_SLACK_MARGIN=5 PART_PDN_PIECES=1

# A fifth round on the fourth round's result and its own extraction, only
# where setup or hold misses there: release_8's fourth round read +6.1 ps of
# hold at FF on its own timing, and sign-off read -0.09 ps on one path into
# the link receiver's FIFO (u_link_rx/input_beat[112] to
# g_fifo[2].entry_beat[112]). Hold is repaired to 2 ps, no net is split, and
# the power pins are already cut. A register clock pin over 60 ps at SS
# counts as a miss too and is mended first, by a move to another leaf of
# its parent or a larger leaf driver, where timing allows
# (part_eco_clock_slew.tcl): release_10's fourth round left
# u_link_rx/input_beat[112]/CLK at 72.4 ps at SS and 63.8 ps at TT.
PART_ECO_CLOCK_SLEW_HOLD ?= 2
PART_ECO_CLOCK_SLEW_SKEW ?= 40
export PART_ECO_CLOCK_SLEW_HOLD PART_ECO_CLOCK_SLEW_SKEW
part-eco-round5:
	@test -f $(PART_ECO_RESULTS)/5_route.odb || { echo "run part-eco-round4 first"; exit 1; }
	cp $(PART_ECO_RESULTS)/5_route.odb $(PART_ECO_RESULTS)/5_route_round4.odb
	signoff run signoff/mpa_part.toml -j 8 --only parasitics --out build/signoff/mpa_part_round4
	$(MAKE) -f flow/part.mk part-eco PART_ECO_FROM=5_route_round4.odb PART_ECO_SPEF=build/signoff/mpa_part_round4/parasitics \
	  PART_ECO_SPLIT=0 PART_ECO_IF_NEEDED=1 HOLD_SLACK_MARGIN=2 PART_ECO_CLOCK_SLEW=60

# Floorplan rules on the placed database and the flow's settings
part-check:
	CHECK_CONFIG=$(PART_CONFIG) CHECK_DB=$(PART_RESULTS)/3_place.odb \
	  $(PART_OPENROAD) flow/check_floorplan.tcl
	CHECK_CONFIG=$(PART_CONFIG) CHECK_DB=$(PART_RESULTS)/3_place.odb \
	  $(PART_OPENROAD) flow/check_scan.tcl

# The same rules must reject bad settings: the copies in tests/cases route to
# M7 and allow 1,000 flops a chain, and a written SDC has lost an endpoint.
part-check-cases:
	CHECK_CONFIG=tests/cases/mpa_part_config_m7.mk CHECK_DB=$(PART_RESULTS)/3_place.odb \
	  $(PART_OPENROAD) flow/check_floorplan.tcl > $(PART_REPORTS)/part_check_bad.txt 2>&1; \
	  status=$$?; cat $(PART_REPORTS)/part_check_bad.txt; \
	  test $$status -ne 0 && grep -q '^FAIL MAX_ROUTING_LAYER = M7 is above M6' $(PART_REPORTS)/part_check_bad.txt
	CHECK_CONFIG=tests/cases/mpa_part_config_scan_short.mk CHECK_DB=$(PART_RESULTS)/3_place.odb \
	  $(PART_OPENROAD) flow/check_scan.tcl > $(PART_REPORTS)/part_scan_bad.txt 2>&1; \
	  status=$$?; cat $(PART_REPORTS)/part_scan_bad.txt; \
	  test $$status -ne 0 && grep -q '^FAIL chain 0 holds [0-9]* flops, above 1000' $(PART_REPORTS)/part_scan_bad.txt
	python3 flow/check_sdc_exceptions.py tests/cases/sdc_lost_endpoint.sdc > $(PART_REPORTS)/part_sdc_bad.txt 2>&1; \
	  status=$$?; cat $(PART_REPORTS)/part_sdc_bad.txt; \
	  test $$status -eq 1 && grep -q '^FAIL exception without an endpoint' $(PART_REPORTS)/part_sdc_bad.txt
