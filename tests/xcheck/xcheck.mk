# X CHECK AFTER RESET
# Icarus cannot parse the specify block of the kit's fakeram models, so a run-time copy without it is
# made under build/. The cell model is read where it lies.
XCHECK_OUT := build/xcheck
XCHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_RAMS := fakeram_256x64 fakeram7_256x32 fakeram_256x128
XCHECK_MODELS := $(XCHECK_RAMS:%=$(XCHECK_OUT)/models/%.v) tb/models/fakeregfile_128x64.sv \
  $(XCHECK_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_BENCH := tests/xcheck/dcc_xcheck_tb.sv
XCHECK_SIM = iverilog -g2012 -o $(1).vvp -s dcc_xcheck_tb $(2) $(XCHECK_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) \
  > $(1).compile.log 2>&1 || { cat $(1).compile.log; exit 1; }; \
  timeout 120 vvp -n $(1).vvp > $(1).log 2>&1; echo $$? > $(1).status

$(XCHECK_OUT)/models/%.v: $(XCHECK_KIT)/%.v
	@mkdir -p $(dir $@)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	sed '/^ *specify/,/^ *endspecify/d' $< > $@

.PHONY: xcheck xcheck-bad
xcheck: $(XCHECK_MODELS)
	@mkdir -p $(XCHECK_OUT)
	@$(call XCHECK_SIM,$(XCHECK_OUT)/dcc)
	@grep '^XCHECK' $(XCHECK_OUT)/dcc.log
	@test "$$(cat $(XCHECK_OUT)/dcc.status)" = 0 && grep -qx 'XCHECK PASS' $(XCHECK_OUT)/dcc.log

# The bad case must end in XCHECK FAIL with a non-zero exit, and must name the output it breaks.
xcheck-bad: $(XCHECK_MODELS)
	@mkdir -p $(XCHECK_OUT)
	@$(call XCHECK_SIM,$(XCHECK_OUT)/bad,-s xcheck_undriven tests/cases/xcheck_undriven.sv)
	@grep '^XCHECK' $(XCHECK_OUT)/bad.log | head -n 5
	@test "$$(cat $(XCHECK_OUT)/bad.status)" != 0 && grep -qx 'XCHECK FAIL' $(XCHECK_OUT)/bad.log \
	  && grep -q 'mem_in_credit is' $(XCHECK_OUT)/bad.log
