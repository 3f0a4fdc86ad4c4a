# Askeaton-DMR build

.DEFAULT_GOAL := all

include flow/flow.mk

.PHONY: all bench function early ci-flow model four-state

# Place both levels, draw them and hold them to the floorplan
all: flow-plane flow-top layout-images floorplan-check

# What CI runs of the flow
ci-flow: flow-plane flow-top layout-images

# Regenerate the bench cases from the reference model
model:
	python3 model/gen_cases.py

# Top-level bench in the simulator, every run
bench:
	bash tb/run_bench.sh

# Sign-off groups that need only the sources
function:
	signoff run signoff/dmr_top.toml --only lock,design,bench --out $(BUILD)/signoff_function/dmr_top
	signoff run signoff/dmr_plane.toml --only lock,design --out $(BUILD)/signoff_function/dmr_plane

# Constraints and taps of both placed levels
early: $(PLANE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/dmr_plane.toml --early $(PLANE)/3_place.def --out $(BUILD)/signoff_early/dmr_plane
	signoff run signoff/dmr_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff_early/dmr_top

# No control output is unknown after reset, in a four-state simulation
four-state:
	bash tools/four_state.sh $(BUILD)/four_state

# Netlists of the placed levels, with their scan chains stitched
$(PLANE)/3_place.v: $(PLANE)/3_place.odb flow/common/netlist.tcl
	$(call layout,flow/common/netlist.tcl,$(PLANE)/netlist.log,FLOW_LEVEL=dmr_plane FLOW_STAGE=3_place)

$(TOP)/3_place.v: $(TOP)/3_place.odb flow/common/netlist.tcl
	$(call layout,flow/common/netlist.tcl,$(TOP)/netlist.log,FLOW_LEVEL=dmr_top FLOW_STAGE=3_place)

# Shift a pattern through every scan chain of both levels
.PHONY: scan-shift
scan-shift: $(PLANE)/3_place.v $(TOP)/3_place.v floorplan-check
	BUILD=$(BUILD) bash tools/scan_shift.sh
