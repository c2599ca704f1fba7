# Degenerate-triangle ECO: the patches in eco/ applied to a copy of the frozen
# sources in build/eco/src, with its bench and cycle model.

ECO_WORK    = build/eco
ECO_SOURCES = $(ECO_WORK)/src
ECO_FROZEN  = $(ECO_WORK)/frozen
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch

.PHONY: eco-rtl eco-bench eco-bench-frozen eco-model

# The copy is of the working tree, or of a commit given as ECO_FROM. The
# signed-off databases of release_9 were built from the RTL of 63bb686, so
# ECO_FROM=63bb686 gives the database's own sources. An unpatched copy stays
# beside it for eco-bench-frozen. A patch that does not apply exactly stops
# the build, and no reject file is kept.
ECO_FROM ?=

eco-rtl:
	rm -rf $(ECO_SOURCES) $(ECO_FROZEN)
	mkdir -p $(ECO_FROZEN)
	if [ -n "$(ECO_FROM)" ]; then \
	  git archive $(ECO_FROM) rtl tb model | tar -x -C $(ECO_FROZEN) || exit 1; \
	else \
	  cp -r rtl tb model $(ECO_FROZEN)/; \
	fi
	cp -r $(ECO_FROZEN) $(ECO_SOURCES)
	for file in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCES) -i $(CURDIR)/$$file || exit 1; \
	done

eco-bench:
	@test -f $(ECO_SOURCES)/tb/mpa_tb.sv || { echo "run eco-rtl first"; exit 1; }
	eco/run_bench.sh $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb/mpa_tb.sv $(ECO_WORK)/bench

# The ECO bench on the frozen RTL: the degenerate run must fail on a triangle
# with two equal indices that reaches setup_data.
eco-bench-frozen:
	@test -f $(ECO_SOURCES)/tb/mpa_tb.sv || { echo "run eco-rtl first"; exit 1; }
	eco/run_bench.sh $(ECO_FROZEN)/rtl $(ECO_SOURCES)/tb/mpa_tb.sv $(ECO_WORK)/bench_frozen degenerate \
	  > $(ECO_WORK)/bench_frozen.txt 2>&1; \
	  status=$$?; cat $(ECO_WORK)/bench_frozen.txt; \
	  test $$status -ne 0 && grep -q '^degenerate .*FAIL.*BENCH FAIL wrong setup beat' $(ECO_WORK)/bench_frozen.txt

eco-model:
	@test -f $(ECO_SOURCES)/model/mpa_model.py || { echo "run eco-rtl first"; exit 1; }
	python3 $(ECO_SOURCES)/model/mpa_model.py --cases tests/cases

# Database ECO. The patched sources are synthesized alone with the
# partition's settings into build/mpa_part_eco, the new compares are copied
# from that netlist into the frozen routed database and the changed paths
# repaired (flow/scripts/eco_part.tcl), and the result is finished to GDS in
# the same folder. ECO_PART_FROZEN names the frozen database's folder and
# ECO_PART_SPEF its sign-off parasitics, which must be newer than the
# database.
ECO_PART_FROZEN  ?= build/mpa_part/results/asap7/mpa_part/base
ECO_PART_SPEF    ?= build/signoff/mpa_part/parasitics
ECO_PART_THREADS ?= 4
ECO_PART_LIMIT   ?= 3
# Layer reserve of the ECO's incremental global route (eco_part.tcl)
ECO_PART_GRT_ADJUSTMENT ?= 0
ECO_PART_WORK     = build/mpa_part_eco
ECO_PART_RESULTS  = $(ECO_PART_WORK)/results/asap7/mpa_part/base
ECO_PART_REPORTS  = $(ECO_PART_WORK)/reports/asap7/mpa_part/base
ECO_PART_LOGS     = $(ECO_PART_WORK)/logs/asap7/mpa_part/base
ECO_PART_FILES    = $(sort $(wildcard $(CURDIR)/$(ECO_SOURCES)/rtl/part/*.v)) \
                    $(sort $(wildcard $(CURDIR)/$(ECO_SOURCES)/rtl/common/*.v))
ECO_PART_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(ECO_PART_WORK) NUM_CORES=$(ECO_PART_THREADS)
ECO_PART_COUNT    = openroad -exit -no_init -threads $(ECO_PART_THREADS) flow/scripts/eco_count.tcl

.PHONY: eco-part-synth eco-part eco-part-count eco-part-count-bad eco-part-count-rewired eco-part-views eco-top-gds

eco-part-synth:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test -f $(ECO_SOURCES)/rtl/part/mpa_unpack.v || { echo "run eco-rtl first"; exit 1; }
	$(ECO_PART_ORFS) clean_synth
	$(ECO_PART_ORFS) VERILOG_FILES="$(ECO_PART_FILES)" DONT_USE_CELLS="$(PART_DONT_USE) *_ASAP7_75t_SL" synth

eco-part:
	@test -f $(ECO_PART_FROZEN)/6_final.odb || { echo "no frozen database in $(ECO_PART_FROZEN)"; exit 1; }
	@for corner in SS FF; do \
	  test $(ECO_PART_SPEF)/$$corner.spef -nt $(ECO_PART_FROZEN)/6_final.odb || \
	    { echo "no sign-off parasitics $(ECO_PART_SPEF)/$$corner.spef newer than the frozen database"; exit 1; }; \
	done
	$(MAKE) --no-print-directory eco-part-synth
	rm -f $(ECO_PART_RESULTS)/5_route.odb $(ECO_PART_RESULTS)/6_* $(ECO_PART_RESULTS)/eco_*
	cp $(ECO_PART_FROZEN)/5_route.sdc $(ECO_PART_RESULTS)/5_route.sdc
	# A detailed route stopped on a pin without an access point (DRT-1231)
	# runs the ECO again with that pin's cell unrouted too, up to three times.
	for try in 1 2 3 4; do \
	  $(ECO_PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" ECO_FROZEN_DB=$(abspath $(ECO_PART_FROZEN))/6_final.odb \
	    ECO_SPEF=$(abspath $(ECO_PART_SPEF)) ECO_NETLIST=$(abspath $(ECO_PART_RESULTS))/1_2_yosys.v \
	    ECO_PART_GRT_ADJUSTMENT=$(ECO_PART_GRT_ADJUSTMENT) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_part.tcl RUN_LOG_NAME_STEM=5_4_eco run && break; \
	  grep -o 'DRT-1231\] Pin [^ ]* does not have access point' $(ECO_PART_LOGS)/5_4_eco.log | \
	    awk '{ sub(/\/[^\/]*$$/, "", $$3); print $$3 }' > $(ECO_PART_RESULTS)/eco_unroute_new.txt; \
	  test -s $(ECO_PART_RESULTS)/eco_unroute_new.txt -a $$try -lt 4 || exit 1; \
	  cat $(ECO_PART_RESULTS)/eco_unroute_new.txt >> $(ECO_PART_RESULTS)/eco_unroute.txt; \
	  echo "eco-part: try $$try stopped on DRT-1231, again with $$(wc -l < $(ECO_PART_RESULTS)/eco_unroute.txt) cells unrouted"; \
	done
	@test -f $(ECO_PART_RESULTS)/5_route.odb || { echo "the ECO wrote no database"; exit 1; }
	$(ECO_PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-finish
	$(ECO_PART_ORFS) DONT_USE_CELLS="$(PART_DONT_USE)" do-gds
	$(MAKE) --no-print-directory eco-part-count

# Added, removed, resized, moved and rewired cells against the frozen
# database's placed cells, each counted once, at most ECO_PART_LIMIT percent,
# with the outline, the pins and the macros' places unchanged
eco-part-count:
	@test -f $(ECO_PART_RESULTS)/6_final.odb || { echo "run eco-part first"; exit 1; }
	mkdir -p $(ECO_PART_REPORTS)
	set -o pipefail; ECO_DB=$(ECO_PART_RESULTS)/6_final.odb ECO_FROZEN_DB=$(ECO_PART_FROZEN)/6_final.odb \
	  ECO_CHANGE_LIMIT=$(ECO_PART_LIMIT) $(ECO_PART_COUNT) | tee $(ECO_PART_REPORTS)/eco_count.txt

# The count must reject a database that is not the frozen one with a patch:
# the frozen run's placed database before its tree and repairs.
eco-part-count-bad:
	mkdir -p $(ECO_PART_REPORTS)
	ECO_DB=$(ECO_PART_FROZEN)/3_place.odb ECO_FROZEN_DB=$(ECO_PART_FROZEN)/6_final.odb \
	  ECO_CHANGE_LIMIT=$(ECO_PART_LIMIT) $(ECO_PART_COUNT) > $(ECO_PART_REPORTS)/eco_count_bad.txt 2>&1; \
	  status=$$?; cat $(ECO_PART_REPORTS)/eco_count_bad.txt; \
	  test $$status -ne 0 && grep -q '^FAIL [0-9]* of [0-9]* placed cells changed' $(ECO_PART_REPORTS)/eco_count_bad.txt

# The count must also reject a database whose cells were only rewired: a
# copy of ECO_REWIRE_FROM with the first input of 5% of its cells moved to
# another cell's net, and nothing added, removed, resized or moved
# (tests/cases/eco_rewire.tcl).
ECO_REWIRE_FROM ?= $(ECO_PART_FROZEN)/6_final.odb
ECO_REWIRE_OUT  ?= $(ECO_PART_REPORTS)/rewired
eco-part-count-rewired:
	@test -f $(ECO_REWIRE_FROM) || { echo "no $(ECO_REWIRE_FROM) to rewire"; exit 1; }
	mkdir -p $(ECO_REWIRE_OUT)
	REWIRE_FROM=$(ECO_REWIRE_FROM) REWIRE_TO=$(ECO_REWIRE_OUT)/rewired.odb REWIRE_PERCENT=5 \
	  openroad -exit -no_init -no_splash tests/cases/eco_rewire.tcl > $(ECO_REWIRE_OUT)/rewire.txt 2>&1 || \
	  { cat $(ECO_REWIRE_OUT)/rewire.txt; exit 1; }
	grep '^rewired ' $(ECO_REWIRE_OUT)/rewire.txt
	ECO_DB=$(ECO_REWIRE_OUT)/rewired.odb ECO_FROZEN_DB=$(ECO_REWIRE_FROM) \
	  ECO_CHANGE_LIMIT=$(ECO_PART_LIMIT) $(ECO_PART_COUNT) > $(ECO_REWIRE_OUT)/count.txt 2>&1; \
	  status=$$?; cat $(ECO_REWIRE_OUT)/count.txt; \
	  test $$status -ne 0 && grep -q '^FAIL [0-9]* of [0-9]* placed cells changed' $(ECO_REWIRE_OUT)/count.txt && \
	  grep -q '^added, removed, resized and moved alone (sign-off.s figures): 0$$' $(ECO_REWIRE_OUT)/count.txt
	@echo "eco-part-count-rewired: the rewired copy was failed"

# Views of the ECO partition for the top's ECO sign-off, made as part-abstract
# makes the frozen partition's, from the ECO partition's own sign-off run
eco-part-views:
	@test -f $(ECO_PART_RESULTS)/6_final.odb || { echo "run eco-part first"; exit 1; }
	$(MAKE) --no-print-directory part-abstract PART_WORK=$(ECO_PART_WORK) \
	  PART_VIEW_SPEF_DIR=build/signoff/mpa_part_eco/parasitics \
	  PART_VIEW_SPEF_DB=build/signoff/mpa_part_eco/layout/final.odb

# The top as signed off, its GDS merged again with the ECO partition's. The
# top's netlist and database do not change, since the partition keeps its
# pins and outline (signoff/mpa_top_eco.toml).
ECO_TOP_WORK    = build/mpa_top_eco
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/mpa_top/base

eco-top-gds:
	@test -f $(TOP_RESULTS)/6_final.def || { echo "run the top to top-final first"; exit 1; }
	@test -f $(ECO_PART_WORK)/views/mpa_part.gds || { echo "run eco-part-views first"; exit 1; }
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/mpa_top/base $(ECO_TOP_WORK)/reports/asap7/mpa_top/base
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/
	$(TOP_ORFS) WORK_HOME=$(ECO_TOP_WORK) TOP_VIEWS=$(CURDIR)/$(ECO_PART_WORK)/views \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds
