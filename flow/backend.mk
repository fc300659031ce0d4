# CLOCK TREE, ROUTING, FINISH
BACKEND_COMMON := $(FLOW_COMMON) flow/corners.tcl
# The stream needs a Python with the klayout module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# The tree is built in a session of its own, and the rest of the clock-tree stage edits it in another.
$(STAMPS)/clock_tree: $(OUT)/place.odb FORCE
	$(call stamp,$< flow/clock_tree.tcl flow/ports.tcl $(BACKEND_COMMON))
$(OUT)/clock_tree.odb: $(STAMPS)/clock_tree
	$(call run,clock_tree,$(call openroad_stage,clock_tree))

$(STAMPS)/cts: $(OUT)/clock_tree.odb FORCE
	$(call stamp,$< $(OUT)/clock_tree_srams.txt $(OUT)/clock_tree_cells.txt flow/cts.tcl flow/crossing.tcl flow/ports.tcl $(BACKEND_COMMON))
$(OUT)/cts.odb: $(STAMPS)/cts
	$(call run,cts,$(call openroad_stage,cts))

$(STAMPS)/global_route: $(OUT)/cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl flow/fanout.tcl $(BACKEND_COMMON))
$(OUT)/global_route.odb: $(STAMPS)/global_route
	$(call run,global_route,$(call openroad_stage,global_route))

$(STAMPS)/route: $(OUT)/global_route.odb FORCE
	$(call stamp,$< flow/route.tcl $(BACKEND_COMMON))
$(OUT)/route.odb: $(STAMPS)/route
	$(call run,route,$(call openroad_stage,route))

# The ECO stage repairs the last misses against extracted parasitics on the routed database: threshold-voltage
# swaps, larger drivers on slew misses and hold buffers. The nets of added or resized cells lose their wires and
# are routed again, and the stage extracts its result into eco.spef. If that routing fails, the stage runs again
# with the flavour swaps alone (ECO_PHYSICAL=0), which move no wire; the failed run's reports are kept under
# reports/eco_physical and the summary says which form was written.
# ECO_PHYSICAL=1 makes the edits that move cells (fanout splits, larger drivers, hold buffers), and 0 keeps the
# swaps alone. It is 1: from R26's routed database the edits (68 hold buffers, two splits, 13 larger cells) and the
# routing stage's one marker routed clean in one router run of 2,548 s at twelve threads.
# ECO_CLOCK_CLONES=1 adds the clock leaf clones, which are off. In R26 they split 84 nets and moved 93 clock drivers,
# most of them leaf buffers of reverse-map slot gates, and each gate's ICGx1 then drove them over up to 57 um: hold
# fell to -262 ps at SS.
ECO_PHYSICAL ?= 1
ECO_CLOCK_CLONES ?= 0
$(STAMPS)/eco: $(OUT)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/fanout.tcl $(BACKEND_COMMON),ECO_PHYSICAL=$(ECO_PHYSICAL) ECO_CLOCK_CLONES=$(ECO_CLOCK_CLONES))
$(OUT)/eco.odb: $(STAMPS)/eco
	$(call run,eco,ECO_PHYSICAL=$(ECO_PHYSICAL) ECO_CLOCK_CLONES=$(ECO_CLOCK_CLONES) $(call openroad_stage,eco) || \
	  { test $(ECO_PHYSICAL) = 1 && echo "ECO: the physical edits failed; swaps alone follow" && \
	  rm -rf $(OUT)/reports/eco_physical && mkdir -p $(OUT)/reports/eco_physical && \
	  { cp $(OUT)/reports/eco_* $(OUT)/reports/eco_physical/ 2>/dev/null; true; } && \
	  ECO_PHYSICAL=0 $(call openroad_stage,eco); })

# The GDS is streamed by KLayout from the final DEF, with the kit's cell layouts merged in. The commit that built
# the final database is written beside it, for the hand-off manifest.
$(STAMPS)/finish: $(OUT)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/stream.py $(BACKEND_COMMON))
$(OUT)/final.gds: $(STAMPS)/finish
	$(call run,finish,$(call openroad_stage,finish) && \
	  $(KLAYOUT_PYTHON) flow/stream.py --platform $(PLATFORM) --def $(OUT)/final.def --out $@ && \
	  echo "$$(git describe --always --dirty --abbrev=12) $$(git rev-parse HEAD)" > $(OUT)/final.commit)

.PHONY: clock-tree cts global-route route eco finish
clock-tree: $(OUT)/clock_tree.odb
cts: $(OUT)/cts.odb
global-route: $(OUT)/global_route.odb
route: $(OUT)/route.odb
eco: $(OUT)/eco.odb
finish: $(OUT)/final.gds
