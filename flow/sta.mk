# Flat timing across both levels and the targets that sign-off does not
# measure (checks/). Results go under build/checks_sta.

SHELL := /bin/bash

CHECKS_OUT            = build/checks_sta

# Flat timing: both final netlists and sign-off's extracted parasitics
FLAT_PART_NETLIST    ?= build/mpa_part/results/asap7/mpa_part/base/6_final.v
FLAT_TOP_NETLIST     ?= build/mpa_top/results/asap7/mpa_top/base/6_final.v
FLAT_PART_PARASITICS ?= build/signoff/mpa_part/parasitics
FLAT_TOP_PARASITICS  ?= build/signoff/mpa_top/parasitics
FLAT_MODES           ?= func shift
FLAT_CORNERS         ?= SS FF
FLAT_THREADS         ?= 4
FLAT_JOBS            ?= 1
FLAT_UNANNOTATED_MAX ?= 10

# The partition's per-mode views, timed on the top against the flat paths
FLAT_VIEWS           ?= build/mpa_part/views
FLAT_VIEWS_MAX_PS    ?= 10

FLAT_RUN = FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_PART_PARASITICS=$(FLAT_PART_PARASITICS) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
           FLAT_THREADS=$(FLAT_THREADS) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) \
           FLAT_VIEWS=$(FLAT_VIEWS) FLAT_VIEWS_MAX_PS=$(FLAT_VIEWS_MAX_PS) checks/flat_timing.sh

# Targets: both routed databases and the flat run's clock figures
TARGETS_PART_DB ?= build/mpa_part/results/asap7/mpa_part/base/6_final.odb
TARGETS_TOP_DB  ?= build/mpa_top/results/asap7/mpa_top/base/6_final.odb
TARGETS_FLAT    ?= $(CHECKS_OUT)/flat_func_SS.txt

TARGETS_RUN = openroad -python -exit -no_splash -threads 1 checks/targets.py

# Development inputs: netlists and placement-estimated SPEF from placed or
# clock-tree databases, in sign-off's folder layout under CHECKS_DEV
CHECKS_DEV    = $(CHECKS_OUT)/dev
DEV_PART_DB  ?= build/mpa_part/results/asap7/mpa_part/base/3_place.odb
DEV_TOP_DB   ?= build/mpa_top/results/asap7/mpa_top/base/3_place.odb
DEV_VIEWS    ?= build/mpa_part/views
DEV_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
DEV_SS_LIBS   = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                  $(firstword $(sort $(wildcard $(DEV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

.PHONY: flat-timing flat-timing-bad flat-views-bad targets targets-bad flat-dev

flat-timing:
	FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) FLAT_OUT=$(CHECKS_OUT) $(FLAT_RUN)

# Two bad inputs made here, each of which must stop the run (status 2) with
# its own message: a partition SPEF that is missing, and one with every other
# net taken out.
flat-timing-bad:
	rm -rf $(CHECKS_OUT)/bad_flat
	mkdir -p $(CHECKS_OUT)/bad_flat/thin
	@test -s $(FLAT_PART_PARASITICS)/SS.spef || { echo "no $(FLAT_PART_PARASITICS)/SS.spef to make the bad input from"; exit 1; }
	FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$(CHECKS_OUT)/bad_flat/missing FLAT_PART_PARASITICS=$(CHECKS_OUT)/bad_flat/none \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  checks/flat_timing.sh > $(CHECKS_OUT)/bad_flat/missing.txt 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/bad_flat/missing.txt; \
	  test $$status -eq 2 && grep -q '^FLAT ERROR: missing SPEF .*/none/SS.spef' $(CHECKS_OUT)/bad_flat/missing.txt
	awk '/^\*D_NET/ { net++; skip = net % 2 } skip && /^\*END/ { skip = 0; next } !skip' \
	  $(FLAT_PART_PARASITICS)/SS.spef > $(CHECKS_OUT)/bad_flat/thin/SS.spef
	FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$(CHECKS_OUT)/bad_flat/thin_run FLAT_PART_PARASITICS=$(CHECKS_OUT)/bad_flat/thin \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	  FLAT_THREADS=$(FLAT_THREADS) checks/flat_timing.sh > $(CHECKS_OUT)/bad_flat/thin.txt 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/bad_flat/thin.txt; \
	  test $$status -eq 2 && grep -q '^ERROR func SS: [0-9]* loaded nets have no parasitics' $(CHECKS_OUT)/bad_flat/thin.txt
	@echo "flat-timing-bad: both bad inputs were refused"

# A view that must disagree with flat timing (status 1, VIEWS FAIL): the
# func SS model with the early twins of its clocked arcs taken out, which is
# the single latest arc that write_timing_model gives each output.
flat-views-bad:
	rm -rf $(CHECKS_OUT)/bad_views
	mkdir -p $(CHECKS_OUT)/bad_views/late
	@test -s $(FLAT_VIEWS)/mpa_part_func_ss.lib || { echo "no $(FLAT_VIEWS)/mpa_part_func_ss.lib to make the bad input from"; exit 1; }
	awk '/^ *timing\(\) *\{/ { held = $$0; depth = 1; twin = 0; next } \
	     depth { held = held "\n" $$0; if ($$0 ~ /when :/) twin = 1; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	             if (!depth && !twin) print held; next } { print }' \
	  $(FLAT_VIEWS)/mpa_part_func_ss.lib > $(CHECKS_OUT)/bad_views/late/mpa_part_func_ss.lib
	@! grep -q 'when :' $(CHECKS_OUT)/bad_views/late/mpa_part_func_ss.lib
	FLAT_MODES=func FLAT_CORNERS=SS FLAT_OUT=$(CHECKS_OUT)/bad_views/run FLAT_VIEWS=$(CHECKS_OUT)/bad_views/late \
	  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_PARASITICS=$(FLAT_PART_PARASITICS) \
	  FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_THREADS=$(FLAT_THREADS) FLAT_VIEWS_MAX_PS=$(FLAT_VIEWS_MAX_PS) \
	  checks/flat_timing.sh > $(CHECKS_OUT)/bad_views/late.txt 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/bad_views/late.txt; \
	  test $$status -eq 1 && grep -q '^VIEWS FAIL: ' $(CHECKS_OUT)/bad_views/late.txt && \
	  grep -q '^hold .* FAIL$$' $(CHECKS_OUT)/bad_views/late.txt
	@echo "flat-views-bad: the view without its early arcs was failed"

targets:
	TARGETS_PART_DB=$(TARGETS_PART_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) TARGETS_FLAT=$(TARGETS_FLAT) \
	  TARGETS_OUT=$(CHECKS_OUT)/targets.txt $(TARGETS_RUN)

# Two bad inputs: the top with u_part0 moved 10 um west, which widens its
# channel to 14.3 um, against a made-up flat report with balanced clocks
# (a MISS, status 1), and the same report without u_part3's figures, which
# must stop the run (status 2).
targets-bad:
	rm -rf $(CHECKS_OUT)/bad_targets
	mkdir -p $(CHECKS_OUT)/bad_targets
	for clock in clk_core clk_ring; do \
	  for k in 0 1 2 3 4 5 6 7; do \
	    echo "CLOCK $$clock pin u_part$$k 300.0"; echo "CLOCK $$clock mean u_part$$k 400.0 1000"; \
	  done; echo "CLOCK $$clock mean top 400.0 1000"; \
	done > $(CHECKS_OUT)/bad_targets/flat_balanced.txt
	grep -v ' u_part3 ' $(CHECKS_OUT)/bad_targets/flat_balanced.txt > $(CHECKS_OUT)/bad_targets/flat_partial.txt
	openroad -exit -no_init -no_splash -threads 1 <(echo 'read_db $(TARGETS_TOP_DB); \
	  set inst [[ord::get_db_block] findInst u_part0]; lassign [$$inst getLocation] x y; \
	  set status [$$inst getPlacementStatus]; $$inst setPlacementStatus PLACED; \
	  $$inst setLocation [expr {$$x - 10 * [[ord::get_db_block] getDbUnitsPerMicron]}] $$y; $$inst setPlacementStatus $$status; \
	  write_db $(CHECKS_OUT)/bad_targets/top_moved.odb') > $(CHECKS_OUT)/bad_targets/move.log 2>&1
	TARGETS_PART_DB=$(TARGETS_PART_DB) TARGETS_TOP_DB=$(CHECKS_OUT)/bad_targets/top_moved.odb \
	  TARGETS_FLAT=$(CHECKS_OUT)/bad_targets/flat_balanced.txt TARGETS_OUT=$(CHECKS_OUT)/bad_targets/moved.txt \
	  $(TARGETS_RUN) > $(CHECKS_OUT)/bad_targets/moved.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/bad_targets/moved.log; \
	  test $$status -eq 1 && grep -q '^TARGETS MISS: channel u_part0 to u_part1: 14.32 um' $(CHECKS_OUT)/bad_targets/moved.log
	TARGETS_PART_DB=$(TARGETS_PART_DB) TARGETS_TOP_DB=$(TARGETS_TOP_DB) \
	  TARGETS_FLAT=$(CHECKS_OUT)/bad_targets/flat_partial.txt TARGETS_OUT=$(CHECKS_OUT)/bad_targets/partial.txt \
	  $(TARGETS_RUN) > $(CHECKS_OUT)/bad_targets/partial.log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/bad_targets/partial.log; \
	  test $$status -eq 2 && grep -q '^TARGETS ERROR: no clk_core figure for u_part3' $(CHECKS_OUT)/bad_targets/partial.log
	@echo "targets-bad: the moved partition missed and the partial report was refused"

# Development inputs; the SS file stands in for FF too.
flat-dev:
	DEV_LIBS="$(DEV_SS_LIBS) $(DEV_LIB_DIR)/fakeregfile_64x64.lib $(DEV_LIB_DIR)/fakeregfile_128x64.lib" \
	  DEV_DB=$(DEV_PART_DB) DEV_NETLIST=$(CHECKS_DEV)/mpa_part/6_final.v \
	  DEV_SPEF_DIR=$(CHECKS_DEV)/signoff/mpa_part/parasitics \
	  openroad -exit -no_init -no_splash -threads 4 checks/flat_dev_inputs.tcl
	DEV_LIBS="$(DEV_SS_LIBS) $(DEV_VIEWS)/mpa_part_ss.lib" \
	  DEV_DB=$(DEV_TOP_DB) DEV_NETLIST=$(CHECKS_DEV)/mpa_top/6_final.v \
	  DEV_SPEF_DIR=$(CHECKS_DEV)/signoff/mpa_top/parasitics \
	  openroad -exit -no_init -no_splash -threads 4 checks/flat_dev_inputs.tcl

# scan_en timed as data in sign-off's shift mode: a timed path from it to
# every scan flop's and clock gate's SE pin, and at the top to every
# partition's scan_en pin, for setup and for hold (checks/scan_enable.tcl).
# Each level is read as sign-off laid it out, on its SS parasitics.
SCAN_EN_NAME   ?= mpa_part
SCAN_EN_SDC    ?= constraints/$(if $(findstring top,$(SCAN_EN_NAME)),mpa_top,mpa_part)_shift.sdc
SCAN_EN_DB     ?= build/signoff/$(SCAN_EN_NAME)/layout/final.odb
SCAN_EN_SPEF   ?= build/signoff/$(SCAN_EN_NAME)/parasitics/SS.spef
SCAN_EN_VIEWS  ?= build/mpa_part/views
SCAN_EN_OUT    ?= $(CHECKS_OUT)/scan_en_$(SCAN_EN_NAME).txt
SCAN_EN_CELLS   = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                    $(firstword $(sort $(wildcard $(DEV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
SCAN_EN_LIBS   ?= $(SCAN_EN_CELLS) $(DEV_LIB_DIR)/fakeregfile_64x64.lib $(DEV_LIB_DIR)/fakeregfile_128x64.lib \
                  $(if $(findstring top,$(SCAN_EN_NAME)),$(SCAN_EN_VIEWS)/mpa_part_ss.lib)
SCAN_EN_RUN     = SCAN_EN_LIBS="$(SCAN_EN_LIBS)" SCAN_EN_DB=$(SCAN_EN_DB) \
                  openroad -exit -no_init -no_splash -threads 4 checks/scan_enable.tcl

.PHONY: check-scan-en check-scan-en-bad

check-scan-en:
	mkdir -p $(dir $(SCAN_EN_OUT))
	SCAN_EN_SDC=$(SCAN_EN_SDC) SCAN_EN_SPEF=$(SCAN_EN_SPEF) $(SCAN_EN_RUN) > $(SCAN_EN_OUT) 2>&1; \
	  status=$$?; cat $(SCAN_EN_OUT); exit $$status

# The bad input is the partition's shift mode as it stood before scan_en was
# timed: the same file with scan_en held at 1, where no path starts at it.
check-scan-en-bad:
	mkdir -p $(CHECKS_OUT)/bad_scan_en
	{ echo 'set_case_analysis 1 [get_ports scan_en]'; cat constraints/mpa_part_shift.sdc; } \
	  > $(CHECKS_OUT)/bad_scan_en/mpa_part_shift.sdc
	SCAN_EN_SDC=$(CHECKS_OUT)/bad_scan_en/mpa_part_shift.sdc SCAN_EN_SPEF=$(SCAN_EN_SPEF) \
	  $(SCAN_EN_RUN) > $(CHECKS_OUT)/bad_scan_en/held.txt 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/bad_scan_en/held.txt; \
	  test $$status -eq 1 && grep -q '^FAIL setup: [0-9]* SE pins have no timed path from scan_en' $(CHECKS_OUT)/bad_scan_en/held.txt
	@echo "check-scan-en-bad: the shift mode with scan_en held was failed"
