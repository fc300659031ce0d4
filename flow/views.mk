# HAND-OFF VIEWS
HANDOFF := $(OUT)/handoff
HANDOFF_VIEWS := lef v spef
HANDOFF_CORNERS := SS TT FF
VIEWS_COMMON := $(OUT)/final.odb flow/views.tcl flow/load.tcl flow/settings.tcl
views_stage = $(FLOW_ENV) VIEW=$(1) $(OPENROAD) -no_init -exit flow/views.tcl

# The finish stage writes the database beside the GDS.
$(OUT)/final.odb: $(OUT)/final.gds ;

$(STAMPS)/handoff_gds: $(OUT)/final.gds FORCE
	$(call stamp,$<)
$(HANDOFF)/dcc.gds: $(STAMPS)/handoff_gds
	$(call run,handoff_gds,mkdir -p $(HANDOFF) && cp $(OUT)/final.gds $@)

$(HANDOFF_VIEWS:%=$(STAMPS)/handoff_%): $(STAMPS)/handoff_%: $(OUT)/final.odb FORCE
	$(call stamp,$(VIEWS_COMMON),$*)
$(HANDOFF_VIEWS:%=$(HANDOFF)/dcc.%): $(HANDOFF)/dcc.%: $(STAMPS)/handoff_%
	$(call run,handoff_$*,$(call views_stage,$*))

# The constraints and the timing models are timed on the extracted parasitics.
TIMED_COMMON := $(HANDOFF)/dcc.spef $(SDC) $(VIEWS_COMMON)

$(STAMPS)/handoff_sdc: $(OUT)/final.odb $(HANDOFF)/dcc.spef FORCE
	$(call stamp,$(TIMED_COMMON),sdc)
$(HANDOFF)/dcc.sdc: $(STAMPS)/handoff_sdc
	$(call run,handoff_sdc,$(call views_stage,sdc))

# Each corner's timing model is written in a session that has only that corner's libraries, because with
# several corners loaded the fast model gets the slow clock-to-output.
$(HANDOFF_CORNERS:%=$(STAMPS)/handoff_lib_%): $(STAMPS)/handoff_lib_%: $(OUT)/final.odb $(HANDOFF)/dcc.spef FORCE
	$(call stamp,$(TIMED_COMMON),lib $*)
$(HANDOFF_CORNERS:%=$(HANDOFF)/dcc_%.lib): $(HANDOFF)/dcc_%.lib: $(STAMPS)/handoff_lib_%
	$(call run,handoff_lib_$*,CORNER=$* $(call views_stage,lib))

.PHONY: handoff
handoff: $(HANDOFF)/dcc.gds $(HANDOFF_VIEWS:%=$(HANDOFF)/dcc.%) $(HANDOFF)/dcc.sdc $(HANDOFF_CORNERS:%=$(HANDOFF)/dcc_%.lib)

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
