# TESTBENCH AT 32 MISS-TABLE ENTRIES
# Sign-off runs the testbench on the design's own parameters (MISS_ENTRIES 16). The largest accepted table is
# run here from a copy of the testbench whose dcc instance has 32 entries. Each run must end in BENCH PASS.
BENCH32_OUT := build/bench32
BENCH32_KIT := $(FLOW_HOME)/platforms/asap7/verilog
BENCH32_RAMS := $(XCHECK_RAMS:%=$(BENCH32_OUT)/models/%.v)
BENCH32_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH32_JOBS ?= 4

# The kit's fakeram models OR each write into the word that was there, so the run-time copies write the word.
$(BENCH32_OUT)/models/%.v: $(BENCH32_KIT)/%.v
	@mkdir -p $(dir $@)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= (wd_in);/' $< > $@
	@grep -q '<= (wd_in);' $@ || { echo "$< has no write to patch"; exit 1; }

.PHONY: bench32
bench32: $(BENCH32_RAMS)
	@mkdir -p $(BENCH32_OUT)
	sed 's/^  dcc dut (/  dcc #(.MISS_ENTRIES(32)) dut (/' tb/dcc_tb.sv > $(BENCH32_OUT)/dcc_tb.sv
	@grep -q '^  dcc #(.MISS_ENTRIES(32)) dut (' $(BENCH32_OUT)/dcc_tb.sv || { echo "no dcc instance in tb/dcc_tb.sv"; exit 1; }
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(BENCH32_OUT)/obj --cc --main --exe \
	  --top-module dcc_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl -j $(BENCH32_JOBS) \
	  $(BENCH32_RAMS) tb/models/fakeregfile_128x64.sv tb/models/icg.sv $(BENCH32_RTL) $(BENCH32_OUT)/dcc_tb.sv \
	  > $(BENCH32_OUT)/build.log 2>&1 || { tail -n 30 $(BENCH32_OUT)/build.log; exit 1; }
	$(MAKE) -s -C $(BENCH32_OUT)/obj -f Vdcc_tb.mk -j $(BENCH32_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	  > $(BENCH32_OUT)/compile.log 2>&1 || { tail -n 30 $(BENCH32_OUT)/compile.log; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH32_OUT)/runs.txt
	@test -s $(BENCH32_OUT)/runs.txt || { echo "design.json lists no bench runs"; exit 1; }
	@failed=0; while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '__'); \
	  timeout 300 $(BENCH32_OUT)/obj/bench $$arguments > $(BENCH32_OUT)/$$name.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BENCH32_OUT)/$$name.log; then echo "bench32 $$arguments: PASS"; \
	  else echo "bench32 $$arguments: FAIL"; grep -m 5 'ERROR\|FAIL' $(BENCH32_OUT)/$$name.log; failed=1; fi; \
	done < $(BENCH32_OUT)/runs.txt; exit $$failed
