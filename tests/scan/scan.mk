# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(OUT)/final.v
# The clock-tree stage reorders the chains, and writes their final order beside the placed one.
SCAN_CHAINS ?= $(OUT)/scan_chains_cts.txt
SCAN_OUT := build/scan-sim
SCAN_JOBS ?= 3
SCAN_SIM = $(PYTHON) scripts/scan_shift.py --jobs $(SCAN_JOBS)

.PHONY: scan-sim scan-sim-bad
scan-sim:
	@mkdir -p $(SCAN_OUT)
	@set -o pipefail; $(SCAN_SIM) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_OUT)/$(notdir $(basename $(SCAN_NETLIST))) | tee $(SCAN_OUT)/$(notdir $(basename $(SCAN_NETLIST))).txt

# The bad inputs are made from the placed netlist. Each run must end in SCAN FAIL with its own messages,
# while the chains that carry no defect still pass. The exchange of two links 1,000 flops apart in chain 2 closes a
# loop of 1,000 flops, so the expected lengths count from the chain list.
SCAN_BAD_NETLIST ?= $(OUT)/place.v
SCAN_BAD_CHAINS ?= $(OUT)/scan_chains.txt
SCAN_BAD := $(SCAN_OUT)/bad

scan-sim-bad: $(OUT)/place.odb
	@mkdir -p $(SCAN_BAD)
	$(PYTHON) tests/cases/scan_bad.py --netlist $(SCAN_BAD_NETLIST) --chains $(SCAN_BAD_CHAINS) --out $(SCAN_BAD)
	$(SCAN_SIM) --netlist $(SCAN_BAD)/netlist.v --chains $(SCAN_BAD_CHAINS) --work $(SCAN_BAD)/netlist \
	  > $(SCAN_BAD)/netlist.txt; test $$? -eq 1
	grep -q "^  chain 3: broken link: SI of .* is driven by nothing" $(SCAN_BAD)/netlist.txt
	grep -q "^  chain 3: X on scan_out\[3\]" $(SCAN_BAD)/netlist.txt
	n=$$(grep -c '^2 ' $(SCAN_BAD_CHAINS)); \
	  grep -q "^chain 2 core_clk length $$((n - 1000)) parity [01] .* FAIL" $(SCAN_BAD)/netlist.txt && \
	  grep -q "^  chain 2: length $$((n - 1000)) in the netlist, $$n in the chain list" $(SCAN_BAD)/netlist.txt
	grep -q "^FAIL 2000 flops are on no chain" $(SCAN_BAD)/netlist.txt
	grep -q "^  chain 0: .* is driven from port scan_in\[7\], not from scan_in\[0\]" $(SCAN_BAD)/netlist.txt
	grep -q "^  chain 0: 40 flops are clocked by fab_clk, not by core_clk" $(SCAN_BAD)/netlist.txt
	grep -q "^  chain 7: 40 flops are clocked by core_clk, not by fab_clk" $(SCAN_BAD)/netlist.txt
	grep -q "^  chain 7: scan_out\[7\] differs from scan_in\[7\]" $(SCAN_BAD)/netlist.txt
	grep -q "^  chain 7: ends on u_fab_reset_sync.stage1\$$_DFF_P_, a synchronizer's first stage" $(SCAN_BAD)/netlist.txt
	test "$$(grep -cE '^chain [1456] .* PASS' $(SCAN_BAD)/netlist.txt)" -eq 4
	tail -n 1 $(SCAN_BAD)/netlist.txt | grep -qx "SCAN FAIL"
	$(SCAN_SIM) --netlist $(SCAN_BAD_NETLIST) --chains $(SCAN_BAD)/scan_chains_short.txt --work $(SCAN_BAD)/list \
	  > $(SCAN_BAD)/list.txt; test $$? -eq 1
	n=$$(grep -c '^5 ' $(SCAN_BAD_CHAINS)); \
	  grep -q "^  chain 5: length $$n in the netlist, $$((n - 1)) in the chain list" $(SCAN_BAD)/list.txt
	test "$$(grep -cE '^chain [0-7] .* PASS' $(SCAN_BAD)/list.txt)" -eq 7
	tail -n 1 $(SCAN_BAD)/list.txt | grep -qx "SCAN FAIL"
	head -c 200000 $(SCAN_BAD_NETLIST) > $(SCAN_BAD)/truncated.v
	$(SCAN_SIM) --netlist $(SCAN_BAD)/truncated.v --chains $(SCAN_BAD_CHAINS) --work $(SCAN_BAD)/truncated \
	  > $(SCAN_BAD)/truncated.txt; test $$? -eq 2
	grep -q "^ERROR cannot run: .*unexpected end of file" $(SCAN_BAD)/truncated.txt
	$(SCAN_SIM) --netlist $(SCAN_BAD)/missing.v --chains $(SCAN_BAD_CHAINS) --work $(SCAN_BAD)/missing \
	  > $(SCAN_BAD)/missing.txt; test $$? -eq 2
	grep -q "^ERROR cannot run: cannot read the netlist" $(SCAN_BAD)/missing.txt
	@echo "scan-sim-bad: every bad input failed with its own message"
