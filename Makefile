SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# SETTINGS
THREADS ?= 8
OUT ?= build/dcc
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL ?= $(DESIGN_FILES)
SDC ?= constraints/dcc_func.sdc
SLANG_ARGS ?=
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
PLATFORM := $(FLOW_HOME)/platforms/asap7

STAMPS := $(OUT)/stamps
CELLS := build/dcc/cells
FLOW_ENV := FLOW_DIR=flow OUT=$(OUT) CELLS=$(CELLS) SDC=$(SDC) THREADS=$(THREADS)

# Every stage is redone when the content of its inputs changes, not their dates. A stage's stamp holds
# a hash of its inputs and is rewritten only when that hash changes; the stage's output depends on it.
# $(1): files, $(2): settings that are not files
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1): stage name, $(2): command; the log and the stage's wall time go under $(OUT)/logs
define run
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	( $(2) ) > $(OUT)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(OUT)/logs/runtime.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(OUT)/logs/$(1).log; echo "== $(1) failed, see $(OUT)/logs/$(1).log"; exit 1; fi
endef

openroad_stage = $(FLOW_ENV) $(OPENROAD) -no_init -exit flow/$(1).tcl

# APPROVED CELLS
KIT_VIEWS = $(sort $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_2*.lib*))

$(CELLS)/stamp: FORCE
	$(call stamp,flow/cells.py $(KIT_VIEWS))

$(CELLS)/dont_use.txt: $(CELLS)/stamp
	$(call run,cells,$(PYTHON) flow/cells.py --platform $(PLATFORM) --out $(CELLS))

.PHONY: cells
cells: $(CELLS)/dont_use.txt

# SYNTHESIS
# Synthesis depends only on the DESIGN and SYNTHESIS sections of the settings.
SYNTH_SETTINGS = $(shell sed -n '/^\# DESIGN/,/^\# FLOORPLAN/p' flow/settings.tcl | sha256sum)

$(STAMPS)/synth: $(CELLS)/dont_use.txt FORCE
	$(call stamp,$(RTL) flow/synth.tcl $(CELLS)/synthesis.txt,$(RTL) $(SLANG_ARGS) $(SYNTH_SETTINGS))

$(OUT)/synth.v: $(STAMPS)/synth
	$(call run,synth,TMPDIR=/tmp TERM=xterm $(FLOW_ENV) RTL="$(RTL)" SLANG_ARGS="$(SLANG_ARGS)" $(YOSYS) -c flow/synth.tcl)

.PHONY: synth
synth: $(OUT)/synth.v

# FLOORPLAN, POWER GRID, SCAN, PLACEMENT
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(SDC) $(CELLS)/dont_use.txt

$(STAMPS)/floorplan: $(OUT)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON))
$(OUT)/floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan,$(call openroad_stage,floorplan))

$(STAMPS)/pdn: $(OUT)/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON))
$(OUT)/pdn.odb: $(STAMPS)/pdn
	$(call run,pdn,$(call openroad_stage,pdn))

$(STAMPS)/scan: $(OUT)/pdn.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON))
$(OUT)/scan.odb: $(STAMPS)/scan
	$(call run,scan,$(call openroad_stage,scan))

$(STAMPS)/global_place: $(OUT)/scan.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/crossing.tcl $(FLOW_COMMON))
$(OUT)/global_place.odb: $(STAMPS)/global_place
	$(call run,global_place,$(call openroad_stage,global_place))

$(STAMPS)/detail_place: $(OUT)/global_place.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(FLOW_COMMON))
$(OUT)/place.odb: $(STAMPS)/detail_place
	$(call run,detail_place,$(call openroad_stage,detail_place))

.PHONY: floorplan pdn scan global-place place
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
scan: $(OUT)/scan.odb
global-place: $(OUT)/global_place.odb
place: $(OUT)/place.odb

# FLOW CHECKS
.PHONY: flow-ci check-flow check-cells check-floorplan
flow-ci: check-flow check-tests check-bump-sources early

check-flow: check-cells check-floorplan

check-cells: $(OUT)/place.odb
	$(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --odb $(OUT)/place.odb \
	  --report $(OUT)/reports/check_cells.txt

check-floorplan: $(OUT)/place.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(OUT)/place.odb --flow-reports $(OUT)/reports \
	  --report $(OUT)/reports/check_floorplan.txt

# Each check must be seen to fail on a bad input, and when it cannot run.
CASES := $(OUT)/check-tests

.PHONY: check-tests
check-tests: $(OUT)/place.odb $(CELLS)/dont_use.txt
	@mkdir -p $(CASES)
	$(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --netlist tests/cases/cells_bad.v \
	  > $(CASES)/cells_bad.txt; test $$? -eq 1
	grep -q "^FAIL off-list instances: 2" $(CASES)/cells_bad.txt
	grep -q "^FAIL SLVT share" $(CASES)/cells_bad.txt
	grep -q "^FAIL flops, latches and clock gates" $(CASES)/cells_bad.txt
	$(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --odb $(CASES)/missing.odb; test $$? -eq 2
	CHECK_ODB=$(OUT)/place.odb BAD_ODB=$(CASES)/floorplan_bad.odb $(OPENROAD) -no_init -exit tests/cases/floorplan_bad.tcl \
	  > $(CASES)/floorplan_bad.log 2>&1
	$(PYTHON) scripts/check_floorplan.py --odb $(CASES)/floorplan_bad.odb > $(CASES)/floorplan_bad.txt; test $$? -eq 1
	grep -q "^FAIL macro .*orientation R90" $(CASES)/floorplan_bad.txt
	grep -q "^FAIL pin sides: .*miss_req_valid\[0\] on \['south'\]" $(CASES)/floorplan_bad.txt
	grep -q "^FAIL keep-out holds no cell" $(CASES)/floorplan_bad.txt
	grep -q "^FAIL keep-out routing blockage M2" $(CASES)/floorplan_bad.txt
	grep -q "^FAIL scan chain 3: .*ends at none" $(CASES)/floorplan_bad.txt
	mkdir -p $(CASES)/crowded
	sed 's/^start_utilization .*/start_utilization 0.5700/' $(OUT)/reports/floorplan.txt > $(CASES)/crowded/floorplan.txt
	$(PYTHON) scripts/check_floorplan.py --odb $(OUT)/place.odb --flow-reports $(CASES)/crowded \
	  > $(CASES)/crowded.txt; test $$? -eq 1
	grep -q "^FAIL starting utilization: 0.5700" $(CASES)/crowded.txt
	head -c 1000 $(CASES)/floorplan_bad.txt > $(CASES)/truncated.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(CASES)/truncated.odb; test $$? -eq 2
	$(FLOW_ENV) CASE=constraints CASE_ODB=$(OUT)/pdn.odb SDC=tests/cases/unmatched.sdc \
	  $(OPENROAD) -no_init -exit tests/cases/flow_checks.tcl > $(CASES)/unmatched.log 2>&1; test $$? -eq 1
	grep -q "gave warnings" $(CASES)/unmatched.log
	$(FLOW_ENV) CASE=constraints CASE_ODB=$(OUT)/pdn.odb SDC=tests/cases/unconstrained.sdc \
	  $(OPENROAD) -no_init -exit tests/cases/flow_checks.tcl > $(CASES)/unconstrained.log 2>&1; test $$? -eq 1
	grep -q "check_setup is not clean" $(CASES)/unconstrained.log
	$(FLOW_ENV) CASE=supply CASE_ODB=$(OUT)/pdn.odb SDC=$(SDC) \
	  $(OPENROAD) -no_init -exit tests/cases/flow_checks.tcl > $(CASES)/supply.log 2>&1; test $$? -eq 1
	grep -q "supply pins are not on their net" $(CASES)/supply.log
	$(FLOW_ENV) CASE=drivers CASE_ODB=$(OUT)/pdn.odb SDC=$(SDC) \
	  $(OPENROAD) -no_init -exit tests/cases/flow_checks.tcl > $(CASES)/drivers.log 2>&1; test $$? -eq 1
	grep -q "the constraints still set a driving cell: set_driving_cell" $(CASES)/drivers.log
	head -c 1000 $(OUT)/place.odb > $(CASES)/cells_truncated.odb
	$(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --odb $(CASES)/cells_truncated.odb; test $$? -eq 2
	$(PYTHON) scripts/check_abstract.py --lef tests/cases/abstract_bad.lef --netlist tests/cases/abstract_bad.v \
	  > $(CASES)/abstract_bad.txt; test $$? -eq 1
	grep -q "^FAIL pin edges and layers: .*miss_req_valid\[0\] on \['south'\], wanted west" $(CASES)/abstract_bad.txt
	grep -q "^FAIL pin edges and layers: .*mem_cmd_valid on M5, wanted M4" $(CASES)/abstract_bad.txt
	grep -q "^FAIL no pin on the keep-out's edges: 1 \['pt_req_valid'\]" $(CASES)/abstract_bad.txt
	grep -q "^FAIL every netlist port is a pin: .*\['fab_irq'\]" $(CASES)/abstract_bad.txt
	grep -q "^FAIL supply pin VSS" $(CASES)/abstract_bad.txt
	grep -q "^FAIL obstruction M6: 0 rectangles" $(CASES)/abstract_bad.txt
	grep -q "^FAIL obstruction M7" $(CASES)/abstract_bad.txt
	grep -q "^FAIL keep-out open on M2" $(CASES)/abstract_bad.txt
	head -c 600 tests/cases/abstract_bad.lef > $(CASES)/abstract_truncated.lef
	$(PYTHON) scripts/check_abstract.py --lef $(CASES)/abstract_truncated.lef; test $$? -eq 2
	rm -rf $(CASES)/handoff_bad && mkdir -p $(CASES)/handoff_bad/reports
	$(PYTHON) scripts/port_timing.py --handoff $(CASES)/handoff_bad --run bad 2> $(CASES)/port_timing_missing.txt; test $$? -eq 2
	grep -q "cannot run: missing .*dcc_SS.lib" $(CASES)/port_timing_missing.txt
	printf 'library (dcc_SS) {\n  cell ("dcc") {\n    pin("core_clk") {\n      direction input;\n    }\n  }\n}\n' \
	  > $(CASES)/handoff_bad/dcc_SS.lib
	$(PYTHON) scripts/port_timing.py --handoff $(CASES)/handoff_bad --run bad 2> $(CASES)/port_timing_bad.txt; test $$? -eq 2
	grep -q "line 4 is not understood: direction input;" $(CASES)/port_timing_bad.txt
	rm -rf $(CASES)/handoff_models && mkdir -p $(CASES)/handoff_models/reports
	for corner in $(HANDOFF_CORNERS); do \
	  cp tests/cases/port_timing_bad.lib $(CASES)/handoff_models/dcc_$$corner.lib; \
	  cp tests/cases/port_timing_bad.lib $(CASES)/handoff_models/dcc_$${corner}_min.lib; \
	  sed "1s/.*/corner $$corner/" tests/cases/port_timing_bad.txt > $(CASES)/handoff_models/reports/ports_$$corner.txt; \
	done
	$(PYTHON) scripts/port_timing.py --handoff $(CASES)/handoff_models --run bad > $(CASES)/port_timing_models.txt 2>&1; \
	  test $$? -eq 1
	grep -q "^FAIL SS miss: setup optimistic in the models at 1 ports, by up to 10.0 ps" $(CASES)/port_timing_models.txt
	grep -q "^FAIL TT miss: latest output pessimistic in the models at 1 ports, by up to 10.0 ps" \
	  $(CASES)/port_timing_models.txt
	grep -q "^FAIL FF miss: earliest output optimistic in the models at 1 ports, by up to 60.0 ps" \
	  $(CASES)/port_timing_models.txt
	! grep -q "^FAIL.* hold " $(CASES)/port_timing_models.txt
	printf 'corner SS\nclock core_clk registers 10 min 300.0 mean 350.0 max 400.0\nend\n' \
	  > $(CASES)/handoff_bad/reports/clocks_SS.txt
	$(PYTHON) scripts/clock_table.py --handoff $(CASES)/handoff_bad --run bad 2> $(CASES)/clock_table_bad.txt; test $$? -eq 2
	grep -q "line 2 is not understood: clock core_clk registers 10" $(CASES)/clock_table_bad.txt
	rm -rf $(CASES)/handoff && mkdir -p $(CASES)/handoff
	ln -sf $(abspath $(OUT)/place.odb) $(CASES)/final.odb
	$(FLOW_ENV) OUT=$(CASES) CORNER=SS VIEW=timing $(OPENROAD) -no_init -exit flow/views.tcl > $(CASES)/timing_missing.log 2>&1; \
	  test $$? -ne 0
	grep -q "dcc.spef" $(CASES)/timing_missing.log
	echo "*SPEF garbage" > $(CASES)/handoff/dcc.spef
	$(FLOW_ENV) OUT=$(CASES) CORNER=SS VIEW=timing $(OPENROAD) -no_init -exit flow/views.tcl > $(CASES)/timing_bad.log 2>&1; \
	  test $$? -ne 0
	grep -q "dcc.spef line 1, syntax error" $(CASES)/timing_bad.log
	test ! -e $(CASES)/handoff/reports/ports_SS.txt
	@echo "check-tests: every check failed on its bad input and when it could not run"

# SIGN-OFF, EARLY
.PHONY: early
early: $(OUT)/place.odb
	signoff run signoff/dcc.toml --early $(OUT)/place.odb

# LAYOUT PICTURE
# PICTURE_STAGE=final draws the finished layout instead of the placed one.
PICTURE_STAGE ?= place
.PHONY: picture
picture: $(OUT)/$(PICTURE_STAGE).odb
	PICTURE_ODB=$< PICTURE_LIST=$(OUT)/reports/instances_$(PICTURE_STAGE).txt \
	  $(OPENROAD) -no_init -exit scripts/dump_instances.tcl > $(OUT)/logs/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd instances=$(OUT)/reports/instances_$(PICTURE_STAGE).txt \
	  -rd image=$(abspath $(OUT))/reports/$(PICTURE_STAGE).png

# FUNCTION: MODEL TESTS AND SIGN-OFF OF THE RTL
.PHONY: test-model signoff-function
test-model:
	$(PYTHON) -m pytest -q tests
	$(PYTHON) model/secded.py --self-test

signoff-function:
	signoff run signoff/dcc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# PROTOCOL MODELS (outside CI)
include model/model.mk

# CLOCK TREE, ROUTING AND FINISH
include flow/backend.mk

# HAND-OFF VIEWS AND BUMP SOURCES
include flow/views.mk

# FOUR-STATE RESET CHECK
include tests/xcheck/xcheck.mk

# TESTBENCH AT 32 ENTRIES
include tests/bench32/bench32.mk

# SCAN SHIFT SIMULATION
include tests/scan/scan.mk

# FULL SIGN-OFF
# Rebuilds the block from its sources to GDS and the hand-off views, runs the sign-off command on the whole
# block, then the project's own checks of what the command does not measure. Every step runs even where an
# earlier one fails (-k), and the target fails if any did.
FINAL_CHECKS := $(OUT)/reports/final_checks

.PHONY: signoff signoff-run own-checks check-final-cells check-final-floorplan
signoff:
	$(MAKE) -k signoff-run own-checks handoff

signoff-run: $(OUT)/final.gds
	signoff run signoff/dcc.toml -j $(THREADS) --out build/signoff/dcc

own-checks: check-final-cells check-final-floorplan scan-sim scan-sim-bad xcheck xcheck-bad

check-final-cells: $(OUT)/final.odb
	$(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --odb $(OUT)/final.odb \
	  --report $(OUT)/reports/check_cells_final.txt

check-final-floorplan: $(OUT)/final.odb
	$(PYTHON) scripts/check_floorplan.py --odb $(OUT)/final.odb --flow-reports $(OUT)/reports \
	  --report $(OUT)/reports/check_floorplan_final.txt

# CONTINUOUS INTEGRATION
.PHONY: ci
ci: test-model xcheck xcheck-bad bench32 signoff-function flow-ci picture
