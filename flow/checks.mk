# Gate-level checks of the final netlists: scan shift through every chain and
# a four-state reset. Each check also has a run on a broken copy, which passes
# only when the check rejects the copy with the expected message.

CHECK_WORK         = build/checks
CHECK_PART_NETLIST ?= build/mpa_part/results/asap7/mpa_part/base/6_final.v
CHECK_PART_CHAINS  ?= build/mpa_part/reports/asap7/mpa_part/base/scan_chains.txt
CHECK_TOP_NETLIST  ?= build/mpa_top/results/asap7/mpa_top/base/6_final.v
CHECK_TOP_CHAINS   ?= build/mpa_top/reports/asap7/mpa_top/base/scan_chains.txt
SCAN_SIMULATOR     ?= verilator

SCAN_SHIFT = python3 checks/scan_shift.py --simulator $(SCAN_SIMULATOR) \
             --part-netlist $(CHECK_PART_NETLIST) --part-chains $(CHECK_PART_CHAINS)

.PHONY: check-scan-part check-scan-top check-reset-part check-reset-top check-scan-bad check-reset-bad

check-scan-part:
	mkdir -p $(CHECK_WORK)
	$(SCAN_SHIFT) --level part --work $(CHECK_WORK)/scan_part > $(CHECK_WORK)/scan_part.txt; \
	  status=$$?; cat $(CHECK_WORK)/scan_part.txt; exit $$status

check-scan-top:
	mkdir -p $(CHECK_WORK)
	$(SCAN_SHIFT) --level top --netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
	  --work $(CHECK_WORK)/scan_top > $(CHECK_WORK)/scan_top.txt; \
	  status=$$?; cat $(CHECK_WORK)/scan_top.txt; exit $$status

check-reset-part:
	mkdir -p $(CHECK_WORK)
	python3 checks/reset_sim.py --level part --part-netlist $(CHECK_PART_NETLIST) \
	  --work $(CHECK_WORK)/reset_part > $(CHECK_WORK)/reset_part.txt; \
	  status=$$?; cat $(CHECK_WORK)/reset_part.txt; exit $$status

check-reset-top:
	mkdir -p $(CHECK_WORK)
	python3 checks/reset_sim.py --level top --netlist $(CHECK_TOP_NETLIST) --part-netlist $(CHECK_PART_NETLIST) \
	  --work $(CHECK_WORK)/reset_top > $(CHECK_WORK)/reset_top.txt; \
	  status=$$?; cat $(CHECK_WORK)/reset_top.txt; exit $$status

# Flop 10 of partition chain 0 takes the scan input of flop 9, so the chain
# is one flop short.
check-scan-bad:
	mkdir -p $(CHECK_WORK)/bad
	python3 checks/break_netlist.py scan-in --netlist $(CHECK_PART_NETLIST) --chains $(CHECK_PART_CHAINS) \
	  --chain 0 --position 10 --output $(CHECK_WORK)/bad/scan_part.v
	python3 checks/scan_shift.py --simulator $(SCAN_SIMULATOR) --level part \
	  --part-netlist $(CHECK_WORK)/bad/scan_part.v --part-chains $(CHECK_PART_CHAINS) \
	  --work $(CHECK_WORK)/scan_bad > $(CHECK_WORK)/scan_bad.txt; \
	  status=$$?; cat $(CHECK_WORK)/scan_bad.txt; \
	  test $$status -ne 0 && grep -q 'FAIL  scan_out\[0\] shows a chain of ' $(CHECK_WORK)/scan_bad.txt

# The flop behind pair_valid (or the next control output that a flop drives
# through buffers) loses its D input, so it keeps its X through the reset.
check-reset-bad:
	mkdir -p $(CHECK_WORK)/bad
	python3 checks/break_netlist.py data --netlist $(CHECK_PART_NETLIST) \
	  --ports pair_valid ms_credit pair_head_valid --output $(CHECK_WORK)/bad/reset_part.v
	python3 checks/reset_sim.py --level part --part-netlist $(CHECK_WORK)/bad/reset_part.v \
	  --work $(CHECK_WORK)/reset_bad > $(CHECK_WORK)/reset_bad.txt; \
	  status=$$?; cat $(CHECK_WORK)/reset_bad.txt; \
	  test $$status -ne 0 && grep -Eq '^reset_sim: X on (pair_valid|ms_credit|pair_head_valid) ' $(CHECK_WORK)/reset_bad.txt
