# HAND-OFF VIEWS
HANDOFF := $(OUT)/handoff
HANDOFF_VIEWS := lef v spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
VIEWS_COMMON := $(OUT)/final.odb flow/views.tcl flow/handoff.tcl flow/ports.tcl flow/load.tcl flow/settings.tcl
# $(1): view, $(2): settings ahead of the view's own
views_stage = $(FLOW_ENV) $(2) VIEW=$(1) $(OPENROAD) -no_init -exit flow/views.tcl

# The finish stage writes the database beside the GDS.
$(OUT)/final.odb: $(OUT)/final.gds ;

$(STAMPS)/handoff_gds: $(OUT)/final.gds FORCE
	$(call stamp,$<)
$(HANDOFF)/dcc.gds: $(STAMPS)/handoff_gds
	$(call run,handoff_gds,mkdir -p $(HANDOFF) && cp $(OUT)/final.gds $@)

$(HANDOFF_VIEWS:%=$(STAMPS)/handoff_%): $(STAMPS)/handoff_%: $(OUT)/final.odb FORCE
	$(call stamp,$(VIEWS_COMMON) scripts/abstract_lef.py,$*)
$(HANDOFF_VIEWS:%=$(HANDOFF)/dcc.%): $(HANDOFF)/dcc.%: $(STAMPS)/handoff_%
	$(call run,handoff_$*,$(call views_stage,$*))

# The constraints and the timing models are timed on the extracted parasitics.
TIMED_COMMON := $(HANDOFF)/dcc.spef $(VIEWS_COMMON)

$(HANDOFF_MODES:%=$(STAMPS)/handoff_sdc_%): $(STAMPS)/handoff_sdc_%: $(OUT)/final.odb $(HANDOFF)/dcc.spef FORCE
	$(call stamp,$(TIMED_COMMON) constraints/dcc_$*.sdc,sdc $*)
$(HANDOFF_MODES:%=$(HANDOFF)/dcc_%.sdc): $(HANDOFF)/dcc_%.sdc: $(STAMPS)/handoff_sdc_%
	$(call run,handoff_sdc_$*,$(call views_stage,sdc,MODE=$* SDC=constraints/dcc_$*.sdc))

# Each corner's timing models, late and early, are written in a session that has only that corner's libraries,
# because with several corners loaded the fast model gets the slow clock-to-output. The clock and port figures
# of the block come from a session of the same kind.
$(HANDOFF_CORNERS:%=$(STAMPS)/handoff_lib_%): $(STAMPS)/handoff_lib_%: $(OUT)/final.odb $(HANDOFF)/dcc.spef FORCE
	$(call stamp,$(TIMED_COMMON) $(SDC),lib $*)
$(HANDOFF_CORNERS:%=$(HANDOFF)/dcc_%.lib): $(HANDOFF)/dcc_%.lib: $(STAMPS)/handoff_lib_%
	$(call run,handoff_lib_$*,$(call views_stage,lib,CORNER=$*))
$(HANDOFF_CORNERS:%=$(HANDOFF)/dcc_%_min.lib): $(HANDOFF)/dcc_%_min.lib: $(HANDOFF)/dcc_%.lib ;

$(HANDOFF_CORNERS:%=$(STAMPS)/handoff_timing_%): $(STAMPS)/handoff_timing_%: $(OUT)/final.odb $(HANDOFF)/dcc.spef FORCE
	$(call stamp,$(TIMED_COMMON) $(SDC),timing $*)
$(HANDOFF_CORNERS:%=$(HANDOFF)/reports/clocks_%.txt): $(HANDOFF)/reports/clocks_%.txt: $(STAMPS)/handoff_timing_%
	$(call run,handoff_timing_$*,$(call views_stage,timing,CORNER=$*))
$(HANDOFF_CORNERS:%=$(HANDOFF)/reports/ports_%.txt): $(HANDOFF)/reports/ports_%.txt: $(HANDOFF)/reports/clocks_%.txt ;

# HAND-OFF REPORTS
# The approved list is the one the run used, generated from the installed kit when the kit or its rule changes.
$(HANDOFF)/dcc_cells.txt: $(CELLS)/dont_use.txt
	@mkdir -p $(HANDOFF)/reports
	cp $(CELLS)/approved.txt $@
	cp $(CELLS)/report.txt $(HANDOFF)/reports/cells.txt

$(HANDOFF)/reports/cells.txt: $(HANDOFF)/dcc_cells.txt ;

$(HANDOFF)/reports/vt.txt: $(OUT)/final.odb $(CELLS)/dont_use.txt scripts/check_cells.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/check_cells.py --approved $(CELLS)/approved.txt --odb $(OUT)/final.odb --report $@

$(HANDOFF)/reports/abstract.txt: $(HANDOFF)/dcc.lef $(HANDOFF)/dcc.v scripts/check_abstract.py
	$(PYTHON) scripts/check_abstract.py --lef $< --netlist $(HANDOFF)/dcc.v --report $@

# RUN names the run in the tables; the release run sets it.
RUN ?= $(shell git describe --always --dirty --abbrev=12)
TIMING_INPUTS := $(HANDOFF_CORNERS:%=$(HANDOFF)/dcc_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/dcc_%_min.lib) \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/reports/ports_%.txt) \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/reports/clocks_%.txt)

$(HANDOFF)/reports/port_timing.txt: $(TIMING_INPUTS) scripts/port_timing.py
	$(PYTHON) scripts/port_timing.py --handoff $(HANDOFF) --run "$(RUN)" --report $@ \
	  --rst $(HANDOFF)/reports/port_timing.rst > /dev/null

$(HANDOFF)/reports/clock_tree.txt: $(TIMING_INPUTS) scripts/clock_table.py
	$(PYTHON) scripts/clock_table.py --handoff $(HANDOFF) --run "$(RUN)" --report $@ \
	  --rst $(HANDOFF)/reports/clock_tree.rst > /dev/null

# MANIFEST
# Every file of the hand-off with its checksum, the commit that wrote the views and the commit that built the
# database they come from. The finish stage records the latter.
HANDOFF_FILES := dcc.gds dcc.lef dcc.v dcc.spef $(HANDOFF_MODES:%=dcc_%.sdc) $(HANDOFF_CORNERS:%=dcc_%.lib) \
  $(HANDOFF_CORNERS:%=dcc_%_min.lib) \
  dcc_cells.txt reports/cells.txt reports/vt.txt reports/abstract.txt reports/port_timing.txt reports/clock_tree.txt \
  $(HANDOFF_CORNERS:%=reports/clocks_%.txt) $(HANDOFF_CORNERS:%=reports/ports_%.txt)

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES:%=$(HANDOFF)/%) FORCE
	@test -s $(OUT)/final.commit || { echo "$(OUT)/final.commit is missing: the database's commit is unknown"; exit 1; }
	@{ echo "views $$(git describe --always --dirty --abbrev=12) $$(git rev-parse HEAD)"; \
	  echo "database $$(cat $(OUT)/final.commit)"; \
	  echo "run $(RUN)"; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_FILES); } > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt

# TABLES OF THE INTEGRATION NOTES
# Written from a hand-off folder into doc/tables/, with RUN naming the run, for example
# make handoff-tables RUN=R12.
.PHONY: handoff-tables
handoff-tables: $(HANDOFF)/reports/port_timing.txt $(HANDOFF)/reports/clock_tree.txt
	$(PYTHON) scripts/port_timing.py --handoff $(HANDOFF) --run "$(RUN)" --rst doc/tables/port_timing.rst > /dev/null
	$(PYTHON) scripts/clock_table.py --handoff $(HANDOFF) --run "$(RUN)" --rst doc/tables/clock_tree.rst > /dev/null

# BUMP SOURCES FOR THE IR-DROP CHECK
# The M9 straps are fixed from the power grid on, so the placed database serves.
BUMP_ODB ?= $(OUT)/place.odb
BUMP_SOURCES ?= signoff/dcc_power.toml
bump_sources = $(OPENROAD) -python -no_init -exit scripts/bump_sources.py --odb $(BUMP_ODB) --out $(1)

.PHONY: bump-sources check-bump-sources
bump-sources: $(BUMP_ODB)
	$(call bump_sources,$(BUMP_SOURCES))

check-bump-sources: $(BUMP_ODB)
	$(call bump_sources,$(OUT)/reports/dcc_power.toml)
	diff -u $(BUMP_SOURCES) $(OUT)/reports/dcc_power.toml
