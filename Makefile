# Askeaton-DMR build

.DEFAULT_GOAL := all

include flow/sources.mk
include flow/flow.mk

.PHONY: all bench function early ci-flow model four-state

# Place both levels, draw them and hold them to the floorplan
all: flow-plane flow-top layout-images floorplan-check

# What CI runs of the flow
ci-flow: flow-plane flow-top layout-images

# Scale the layout pictures for the README
.PHONY: doc-images
doc-images: layout-images
	convert $(TOP)/dmr_top_place.png -resize 420x doc/images/dmr_top_placed.png
	convert $(PLANE)/dmr_plane_place.png -resize 640x doc/images/dmr_plane_placed.png

# Test the reference model, then make the bench cases again from it
model: sources
	cd $(SRC) && python3 model/test_model.py && python3 model/gen_cases.py

# The reference model's own tests
.PHONY: model-test
model-test: sources
	cd $(SRC) && python3 model/test_model.py

# Top-level bench in the simulator, every run
bench: sources
	cd $(SRC) && BENCH_BUILD=../bench/obj_lanes2 bash tb/run_bench.sh

# Contention at the lanes' bank ports, every run, in a bench build of its own
.PHONY: bench-ports
bench-ports: sources
	cd $(SRC) && PORTS_BUILD=../bench/ports bash tb/ports/run_ports.sh

# The four-lane derivative's runs, and the planted parser fault that must fail them
.PHONY: bench-four fault-four
bench-four: sources
	cd $(SRC) && LANES=4 BENCH_BUILD=../bench/obj_lanes4 bash tb/run_bench.sh

fault-four: sources
	cd $(SRC) && LANES=4 FAULT_BUILD=../fault bash tb/run_fault.sh tests/faults/half_rate_parser.patch

# Sign-off groups that need only the sources
function: sources
	signoff run signoff/dmr_top.toml --only lock,design,bench --out $(BUILD)/signoff_function/dmr_top
	signoff run signoff/dmr_plane.toml --only lock,design --out $(BUILD)/signoff_function/dmr_plane

# Constraints and taps of both placed levels
early: $(PLANE)/3_place.odb $(TOP)/3_place.odb
	signoff run signoff/dmr_plane.toml --early $(PLANE)/3_place.def --out $(BUILD)/signoff_early/dmr_plane
	signoff run signoff/dmr_top.toml --early $(TOP)/3_place.def --out $(BUILD)/signoff_early/dmr_top

# No control output is unknown after reset, in a four-state simulation
four-state: sources
	FOUR_STATE_RTL=$(SRC)/rtl bash tools/four_state.sh $(BUILD)/four_state

# Shift a pattern through every scan chain of both routed levels
.PHONY: scan-shift flat-timing hold-share tap-report scripts
scan-shift: $(PLANE)/7_fill.v $(TOP)/7_fill.v floorplan-check
	BUILD=$(BUILD) SCAN_PLANE_NETLIST=$(PLANE)/7_fill.v SCAN_TOP_NETLIST=$(TOP)/7_fill.v bash tools/scan_shift.sh

# Time both levels flat in both modes, with insertion delay and skew
flat-timing: $(PLANE)/7_fill.v $(PLANE)/7_fill_slow.spef $(PLANE)/7_fill_fast.spef $(TOP)/7_fill.v $(TOP)/7_fill_slow.spef $(TOP)/7_fill_fast.spef
	$(call layout,flow/common/flat_timing.tcl,$(BUILD)/flat_func.log,FLOW_MODE=func FLOW_STAGE=7_fill)
	@grep '^flat:' $(BUILD)/flat_func.log
	$(call layout,flow/common/flat_timing.tcl,$(BUILD)/flat_shift.log,FLOW_MODE=shift FLOW_STAGE=7_fill)
	@grep '^flat:' $(BUILD)/flat_shift.log

# Hold cells as a share of each level's cell area: buffers that hold repair
# added and delay cells that it put in other buffers' places
hold-share: $(PLANE)/7_fill.odb $(TOP)/7_fill.odb
	$(call layout,flow/common/hold_share.tcl,$(PLANE)/hold_share.log,FLOW_LEVEL=dmr_plane FLOW_STAGE=7_fill)
	@grep '^hold:' $(PLANE)/hold_share.log
	$(call layout,flow/common/hold_share.tcl,$(TOP)/hold_share.log,FLOW_LEVEL=dmr_top FLOW_STAGE=7_fill)
	@grep '^hold:' $(TOP)/hold_share.log

# The hold share script on copies of the routed top level with every tenth
# cell named as a hold buffer, and with every port buffer sized into a
# delay cell, which must each fail it
.PHONY: hold-share-test
hold-share-test: $(TOP)/7_fill.odb
	for case in hold_heavy hold_delay_ports; do \
		if ( $(call layout,flow/common/hold_share.tcl,$(BUILD)/hold_case_$$case.log,FLOW_LEVEL=dmr_top FLOW_STAGE=7_fill FLOW_CASE=tests/cases/$$case.tcl) ) > /dev/null; \
		then echo "hold-share-test: FAIL the hold share passed with $$case"; exit 1; fi; \
		grep '^hold:' $(BUILD)/hold_case_$$case.log; \
		grep -q '^hold: FAIL' $(BUILD)/hold_case_$$case.log || exit 1; \
	done

# Arrivals at the five taps of the H-tree, every corner
tap-report: $(TOP)/7_fill.odb $(TOP)/7_fill_slow.spef $(TOP)/7_fill_typ.spef $(TOP)/7_fill_fast.spef flat-timing
	$(call layout,flow/dmr_top/tap_report.tcl,$(TOP)/tap_report.log)
	@grep '^htree:' $(TOP)/tap_report.log
	python3 scripts/clock_excerpt.py $(TOP)/tap_report.log $(BUILD)/flat_func.log runs/clock-arrivals.rst

# Slack of each level's worst endpoints before the fill, with it, and with
# the floating fill drawn as grounded metal, which the extraction can see
.PHONY: fill-timing
fill_timing_level = \
	$(call extract,$(1),6_eco) && \
	$(call layout,flow/common/routed_timing.tcl,$(BUILD)/$(1)/6_eco_timing.log,FLOW_LEVEL=$(1) FLOW_STAGE=6_eco) && \
	FLOW_LEVEL=$(1) openroad -no_init -no_splash -exit flow/common/fill_grounded.tcl > $(BUILD)/$(1)/7_fill_grounded.log 2>&1 && \
	grep '^grounded:' $(BUILD)/$(1)/7_fill_grounded.log && \
	$(call extract,$(1),7_fill_grounded) && \
	$(call layout,flow/common/routed_timing.tcl,$(BUILD)/$(1)/7_fill_grounded_timing.log,FLOW_LEVEL=$(1) FLOW_STAGE=7_fill FLOW_PARASITICS=7_fill_grounded) && \
	python3 scripts/fill_slack.py --label "$(1) setup" $(BUILD)/$(1)/6_eco_worst.rpt $(BUILD)/$(1)/7_fill_worst.rpt $(BUILD)/$(1)/7_fill_grounded_worst.rpt && \
	python3 scripts/fill_slack.py --label "$(1) hold" $(BUILD)/$(1)/6_eco_hold_worst.rpt $(BUILD)/$(1)/7_fill_hold_worst.rpt $(BUILD)/$(1)/7_fill_grounded_hold_worst.rpt

fill-timing: $(PLANE)/7_fill_timing.log $(TOP)/7_fill_timing.log flow/common/fill_grounded.tcl scripts/fill_slack.py
	$(call fill_timing_level,dmr_plane)
	$(call fill_timing_level,dmr_top)

# Coupling of the partition's fill to its own clock tree: the fill stage
# on copies of the ECO's layout, at each spacing from the tree on every
# layer and reach in levels (a spacing of 0 is the fill without keep-outs),
# and with the release's spacings by layer ('release'), each extracted
# as sign-off extracts, with the tree's capacitance and the register clock
# arrivals at the slow and fast corners
FILL_CLOCK_SPACES ?= 0 0.5 1 2
FILL_CLOCK_REACHES ?= 0
FILL_SPACE_DIR = $(BUILD)/fill_clock_space
fill_space_report = \
	for corner in slow fast; do \
		$(call layout,flow/common/clock_report.tcl,$(1)/clock_$$corner.log,FLOW_BUILD=$(1) FLOW_LEVEL=dmr_plane FLOW_STAGE=$(2) FLOW_CORNER=$$corner FLOW_CLOCK_NETS=$(1)/clock_nets.txt); \
	done; \
	python3 scripts/clock_load.py $(1)/dmr_plane/$(2)_slow.spef $(1)/clock_nets.txt --label slow > $(1)/clock_load.log || { cat $(1)/clock_load.log; exit 1; }
.PHONY: fill-clock-space
fill-clock-space: $(PLANE)/6_eco.odb $(FLOW_FILL) flow/dmr_plane/fill.tcl flow/common/clock_report.tcl scripts/clock_load.py scripts/fill_clock_space.py
	rm -rf $(FILL_SPACE_DIR)
	mkdir -p $(FILL_SPACE_DIR)/unfilled/dmr_plane
	cp $(PLANE)/6_eco.odb $(PLANE)/6_eco.def $(PLANE)/6_eco_guard.txt $(FILL_SPACE_DIR)/unfilled/dmr_plane/
	$(MAKE) --no-print-directory BUILD=$(FILL_SPACE_DIR)/unfilled fill-space-extract STAGE=6_eco
	$(call fill_space_report,$(FILL_SPACE_DIR)/unfilled,6_eco)
	for space in $(FILL_CLOCK_SPACES); do for reach in $(FILL_CLOCK_REACHES); do \
		if [ "$$space" = 0 ] && [ "$$reach" != 0 ]; then continue; fi; \
		case=$(FILL_SPACE_DIR)/s$${space}_r$${reach}; mkdir -p $$case/dmr_plane; \
		cp $(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $$case/dmr_plane/; \
		$(call layout,flow/dmr_plane/fill.tcl,$$case/fill.log,FLOW_BUILD=$$case FLOW_FILL_CLOCK_SPACE=$$space FLOW_FILL_CLOCK_REACH=$$reach); \
		$(MAKE) --no-print-directory BUILD=$$case fill-space-extract STAGE=7_fill || exit 1; \
		$(call fill_space_report,$$case,7_fill); \
	done; done
	case=$(FILL_SPACE_DIR)/release; mkdir -p $$case/dmr_plane; \
		cp $(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $$case/dmr_plane/; \
		$(call layout,flow/dmr_plane/fill.tcl,$$case/fill.log,FLOW_BUILD=$$case); \
		$(MAKE) --no-print-directory BUILD=$$case fill-space-extract STAGE=7_fill || exit 1; \
		$(call fill_space_report,$$case,7_fill)
	python3 scripts/fill_clock_space.py $(FILL_SPACE_DIR) | tee $(FILL_SPACE_DIR)/table.txt

# The same for the tree's long nets: the fill stage with the release's
# spacings and, in each case LENGTH:SPACE:REACH, the tree's nets of LENGTH
# um of wire or more kept SPACE um from the fill on their level and REACH
# levels either side; with the global density of each case's GDS
FILL_TRUNK_CASES ?= 100:2:1 200:2:1 200:4:1 200:2:0 200:1:1 300:1:1 300:2:1 500:2:1
FILL_TRUNK_DIR = $(BUILD)/fill_trunk_space
.PHONY: fill-trunk-space
fill-trunk-space: $(PLANE)/6_eco.odb $(FLOW_FILL) flow/dmr_plane/fill.tcl flow/common/clock_report.tcl scripts/clock_load.py scripts/fill_clock_space.py scripts/layer_density.py
	rm -rf $(FILL_TRUNK_DIR)
	mkdir -p $(FILL_TRUNK_DIR)/unfilled/dmr_plane
	cp $(PLANE)/6_eco.odb $(PLANE)/6_eco.def $(PLANE)/6_eco_guard.txt $(FILL_TRUNK_DIR)/unfilled/dmr_plane/
	$(MAKE) --no-print-directory BUILD=$(FILL_TRUNK_DIR)/unfilled fill-space-extract STAGE=6_eco
	$(call fill_space_report,$(FILL_TRUNK_DIR)/unfilled,6_eco)
	for spec in $(FILL_TRUNK_CASES) release; do \
		if [ "$$spec" = release ]; then case=$(FILL_TRUNK_DIR)/release; set -- "" "" ""; \
		else set -- $$(echo $$spec | tr : ' '); case=$(FILL_TRUNK_DIR)/t$$1_s$$2_r$$3; fi; \
		mkdir -p $$case/dmr_plane; \
		cp $(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $$case/dmr_plane/; \
		$(call layout,flow/dmr_plane/fill.tcl,$$case/fill.log,FLOW_BUILD=$$case FLOW_FILL_TRUNK_LENGTH=$$1 FLOW_FILL_TRUNK_SPACE=$$2 FLOW_FILL_TRUNK_REACH=$$3); \
		$(MAKE) --no-print-directory BUILD=$$case fill-space-extract STAGE=7_fill || exit 1; \
		$(call fill_space_report,$$case,7_fill); \
		$(call stream,$$case/dmr_plane/7_fill.def,$$case/dmr_plane.gds,$(PLANE_LEFS),$(PLANE_LAYOUTS)); \
		python3 scripts/layer_density.py $$case/dmr_plane.gds > $$case/density.txt || { cat $$case/density.txt; exit 1; }; \
	done
	python3 scripts/fill_clock_space.py $(FILL_TRUNK_DIR) | tee $(FILL_TRUNK_DIR)/table.txt

# Global density of Metal1 to Metal5 in each case of fill-clock-space, from
# its GDS, and the table again with the density
.PHONY: fill-clock-density
fill-clock-density: $(FILL_SPACE_DIR)/table.txt scripts/layer_density.py
	for case in $(FILL_SPACE_DIR)/s*_r* $(FILL_SPACE_DIR)/release; do \
		$(call stream,$$case/dmr_plane/7_fill.def,$$case/dmr_plane.gds,$(PLANE_LEFS),$(PLANE_LAYOUTS)); \
		python3 scripts/layer_density.py $$case/dmr_plane.gds > $$case/density.txt || { cat $$case/density.txt; exit 1; }; \
	done
	python3 scripts/fill_clock_space.py $(FILL_SPACE_DIR) | tee $(FILL_SPACE_DIR)/table.txt

# Extraction of one stage of the partition in a scratch build folder
.PHONY: fill-space-extract
fill-space-extract:
	$(call extract,dmr_plane,$(STAGE))

# The fill stage on a copy of the partition with ties too wide for one via,
# which must stop on the router's markers
.PHONY: fill-rules-test
fill-rules-test: $(PLANE)/6_eco.odb
	rm -rf $(BUILD)/fill_case
	mkdir -p $(BUILD)/fill_case/dmr_plane
	cp $(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $(BUILD)/fill_case/dmr_plane/
	if ( $(call layout,flow/dmr_plane/fill.tcl,$(BUILD)/fill_case/fill.log,FLOW_BUILD=$(BUILD)/fill_case FLOW_CASE=tests/cases/fill_wide_ties.tcl) ) > /dev/null; \
	then echo "fill-rules-test: FAIL the fill stage passed with ties too wide"; exit 1; fi
	grep '^fill: case\|router markers' $(BUILD)/fill_case/fill.log
	grep -q 'router markers on the filled level' $(BUILD)/fill_case/fill.log

# The partition's fill stage without its keep-outs round the clock tree,
# and again with every keep-out on the wire's own level only, and the top
# level's without any keep-out round a net, which must stop on fill closer
# than the stated spacing to the clock tree, to the tree's long nets and to
# the guarded nets
.PHONY: fill-clock-test
fill-clock-test: $(PLANE)/6_eco.odb $(TOP)/6_eco.odb $(PLANE_VIEWS)
	rm -rf $(BUILD)/fill_case_clock
	mkdir -p $(BUILD)/fill_case_clock/dmr_plane $(BUILD)/fill_case_clock/dmr_top
	cp $(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $(BUILD)/fill_case_clock/dmr_plane/
	if ( $(call layout,flow/dmr_plane/fill.tcl,$(BUILD)/fill_case_clock/plane.log,FLOW_BUILD=$(BUILD)/fill_case_clock FLOW_CASE=tests/cases/fill_clock_close.tcl) ) > /dev/null; \
	then echo "fill-clock-test: FAIL the partition's fill stage passed with fill beside its clock tree"; exit 1; fi
	grep '^fill: case\|closer than' $(BUILD)/fill_case_clock/plane.log
	grep -q 'closer than .* um to the clock tree' $(BUILD)/fill_case_clock/plane.log
	cp $(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $(BUILD)/fill_case_clock/dmr_plane/
	if ( $(call layout,flow/dmr_plane/fill.tcl,$(BUILD)/fill_case_clock/trunk.log,FLOW_BUILD=$(BUILD)/fill_case_clock FLOW_CASE=tests/cases/fill_trunk_close.tcl) ) > /dev/null; \
	then echo "fill-clock-test: FAIL the partition's fill stage passed with fill over and under its long clock nets"; exit 1; fi
	grep '^fill: case\|closer than' $(BUILD)/fill_case_clock/trunk.log
	grep -q "closer than .* um to the clock tree's long nets" $(BUILD)/fill_case_clock/trunk.log
	rm -rf $(BUILD)/fill_case_clock/dmr_plane
	ln -s $(abspath $(PLANE)) $(BUILD)/fill_case_clock/dmr_plane
	cp $(TOP)/6_eco.odb $(TOP)/6_eco_guard.txt $(BUILD)/fill_case_clock/dmr_top/
	if ( $(call layout,flow/dmr_top/fill.tcl,$(BUILD)/fill_case_clock/top.log,FLOW_BUILD=$(BUILD)/fill_case_clock FLOW_CASE=tests/cases/fill_guard_close.tcl) ) > /dev/null; \
	then echo "fill-clock-test: FAIL the top level's fill stage passed with fill beside its guarded nets"; exit 1; fi
	grep '^fill: case\|closer than' $(BUILD)/fill_case_clock/top.log
	grep -q 'closer than .* um to the guarded nets' $(BUILD)/fill_case_clock/top.log

# The top level's fill stage on copies of the top level whose partitions
# expect other strap rows or a narrower leaf corridor, which must stop it
.PHONY: fill-top-test
fill-top-test: $(TOP)/6_eco.odb $(PLANE_VIEWS)
	for case in fill_strap_rows fill_leaf_corridor; do \
		rm -rf $(BUILD)/fill_case_top; mkdir -p $(BUILD)/fill_case_top/dmr_top; \
		cp $(TOP)/6_eco.odb $(TOP)/6_eco_guard.txt $(BUILD)/fill_case_top/dmr_top/; \
		ln -s $(abspath $(PLANE)) $(BUILD)/fill_case_top/dmr_plane; \
		if ( $(call layout,flow/dmr_top/fill.tcl,$(BUILD)/fill_case_top/$$case.log,FLOW_BUILD=$(BUILD)/fill_case_top FLOW_CASE=tests/cases/$$case.tcl) ) > /dev/null; \
		then echo "fill-top-test: FAIL the fill stage passed with $$case"; exit 1; fi; \
		grep '^fill: case\|outside' $(BUILD)/fill_case_top/$$case.log; \
		grep -q 'outside' $(BUILD)/fill_case_top/$$case.log || exit 1; \
	done

# The fill slack script on two listings whose second goes below zero
# The slack gate on its cases: negative routed slack at the slow and fast
# corners fails it unless the pending list names it, and so do a missing
# section, an unparsed line and placed slack below the floor
.PHONY: slack-test
slack-test:
	@mkdir -p $(BUILD)
	! python3 scripts/check_slack.py tests/cases/slack/negative /dev/null > $(BUILD)/slack_negative.log
	cat $(BUILD)/slack_negative.log
	grep -q 'FAIL dmr_plane: routed setup slack at the slow corner -0.004 ns, not listed' $(BUILD)/slack_negative.log
	grep -q 'FAIL dmr_top: routed hold slack at the fast corner -0.003 ns, not listed' $(BUILD)/slack_negative.log
	python3 scripts/check_slack.py tests/cases/slack/negative tests/cases/slack/negative/pending
	! python3 scripts/check_slack.py tests/cases/slack/unreadable /dev/null > $(BUILD)/slack_unreadable.log
	cat $(BUILD)/slack_unreadable.log
	grep -q "FAIL dmr_plane: .*no 'corner fast hold' section" $(BUILD)/slack_unreadable.log
	grep -q "FAIL dmr_top: .*unparsed line in 'corner fast hold'" $(BUILD)/slack_unreadable.log
	! python3 scripts/check_slack.py tests/cases/slack/placed tests/cases/slack/placed/pending > $(BUILD)/slack_placed.log
	cat $(BUILD)/slack_placed.log
	grep -q 'FAIL dmr_plane: placed setup slack -0.400 ns, below' $(BUILD)/slack_placed.log
	grep -q 'PASS dmr_top: placed setup slack -0.100 ns, listed' $(BUILD)/slack_placed.log

.PHONY: fill-slack-test
fill-slack-test:
	python3 scripts/fill_slack.py --label case tests/cases/fill_slack/before.rpt tests/cases/fill_slack/after.rpt \
		> $(BUILD)/fill_slack_case.log || true
	cat $(BUILD)/fill_slack_case.log
	grep -q 'FAIL case, after.rpt: worst slack -0.030' $(BUILD)/fill_slack_case.log

# Clock trees of both levels at the slow and fast corners: register and
# memory clock arrivals, the tree's cells, and the partition before its fill
CLOCK_REPORT = $(BUILD)/clock_report
clock_report = \
	$(call layout,flow/common/clock_report.tcl,$(CLOCK_REPORT)/$(1)_$(2)_$(3).log,FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_CORNER=$(3)) && \
	grep '^clock:' $(CLOCK_REPORT)/$(1)_$(2)_$(3).log
.PHONY: clock-report
clock-report: fill-timing flow/common/clock_report.tcl flow/common/clock_nets.tcl
	mkdir -p $(CLOCK_REPORT)
	$(call clock_report,dmr_plane,6_eco,slow)
	$(call clock_report,dmr_plane,6_eco,fast)
	$(call clock_report,dmr_plane,7_fill,slow)
	$(call clock_report,dmr_plane,7_fill,fast)
	$(call clock_report,dmr_top,7_fill,slow)
	$(call clock_report,dmr_top,7_fill,fast)

# The release's goals from the project's own reports, for the sign-off
# configurations, which include signoff/NAME.goals.toml; signoff's rebuilt
# check holds the committed files equal to these
GOALS = $(BUILD)/goals
.PHONY: goals goals-test
goals: clock-report hold-share tap-report fill-timing scripts/release_goals.py
	python3 scripts/release_goals.py --build $(BUILD) --out $(GOALS)

# The goals script on a build folder without the reports must fail
goals-test:
	rm -rf $(BUILD)/goals_case
	mkdir -p $(BUILD)/goals_case
	if python3 scripts/release_goals.py --build $(BUILD)/goals_case --out $(BUILD)/goals_case/out > $(BUILD)/goals_case.log; \
	then echo "goals-test: FAIL the goals script passed without reports"; exit 1; fi
	cat $(BUILD)/goals_case.log
	grep -q '^goals: FAIL' $(BUILD)/goals_case.log

# Density of each level's GDS by layer, from the kit's density deck
DENSITY_THREADS ?= 4
.PHONY: density
density: gds-plane gds-top
	python3 scripts/density_report.py $(PLANE)/dmr_plane.gds dmr_plane --work $(BUILD)/density/dmr_plane --threads $(DENSITY_THREADS) --csv $(BUILD)/density/dmr_plane.csv
	python3 scripts/density_report.py $(TOP)/dmr_top.gds dmr_top --work $(BUILD)/density/dmr_top --threads $(DENSITY_THREADS) --csv $(BUILD)/density/dmr_top.csv

# Density of both levels as they were before the fill, which fails the
# kit's rules: the ECO's layouts, streamed without Activ fill
DENSITY_BEFORE = $(BUILD)/density_before
.PHONY: density-before
density-before: $(PLANE)/6_eco.odb $(TOP)/6_eco.odb
	mkdir -p $(DENSITY_BEFORE)
	$(call stream,$(PLANE)/6_eco.def,$(DENSITY_BEFORE)/dmr_plane.gds,$(PLANE_LEFS),$(PLANE_LAYOUTS),0)
	$(call stream,$(TOP)/6_eco.def,$(DENSITY_BEFORE)/dmr_top.gds,$(TOP_LEFS),$(filter-out $(PLANE)/dmr_plane.gds,$(TOP_LAYOUTS)) $(DENSITY_BEFORE)/dmr_plane.gds,0)
	for level in dmr_plane dmr_top; do \
		python3 scripts/density_report.py $(DENSITY_BEFORE)/$$level.gds $$level --work $(DENSITY_BEFORE)/$$level \
			--threads $(DENSITY_THREADS) --csv $(DENSITY_BEFORE)/$$level.csv | tee $(DENSITY_BEFORE)/$$level.txt; \
		grep -q 'layers outside the kit' $(DENSITY_BEFORE)/$$level.txt || exit 1; \
	done

# Read paths out of every memory, slow corner
.PHONY: memory-paths
memory-paths: $(PLANE)/7_fill.odb $(PLANE)/7_fill_slow.spef $(PLANE)/7_fill_fast.spef $(TOP)/7_fill.odb $(TOP)/7_fill_slow.spef $(TOP)/7_fill_fast.spef
	$(call layout,flow/common/macro_paths.tcl,$(PLANE)/memory_paths.log,FLOW_LEVEL=dmr_plane)
	@grep '^memory:' $(PLANE)/memory_paths.log
	$(call layout,flow/common/macro_paths.tcl,$(TOP)/memory_paths.log,FLOW_LEVEL=dmr_top)
	@grep '^memory:' $(TOP)/memory_paths.log

# Antenna check of the top's merged GDS, stricter than the kit's deck
ANTENNA_THREADS ?= 8
.PHONY: antenna-strict antenna-strict-test
antenna-strict: $(TOP)/dmr_top.gds scripts/antenna_strict.sh
	bash scripts/antenna_strict.sh $(TOP)/dmr_top.gds dmr_top $(TOP)/antenna_strict.lyrdb $(ANTENNA_THREADS)

# The same check on a drawn layout that it must fail
antenna-strict-test:
	bash tests/cases/antenna_jumper.sh

# The kit's own antenna deck, unchanged, on the same GDS and with the same
# bars, and on a drawn layout that it must fail
.PHONY: antenna-kit antenna-kit-test
antenna-kit: $(TOP)/dmr_top.gds scripts/antenna_strict.sh
	ANTENNA_DECK=kit bash scripts/antenna_strict.sh $(TOP)/dmr_top.gds dmr_top $(TOP)/antenna_kit.lyrdb $(ANTENNA_THREADS)

antenna-kit-test:
	bash tests/cases/antenna_kit.sh

# Prove both routed levels equal to the RTL
.PHONY: equivalence
equivalence: $(PLANE)/7_fill.v $(TOP)/7_fill.v
	@$(equivalence)

# The project's own checks beside the sign-off command
scripts: four-state scan-shift flat-timing hold-share tap-report memory-paths antenna-strict antenna-kit

# Rebuild every level, sign both off and run the project's own checks
.PHONY: signoff
signoff: all scripts goals
	signoff run signoff/dmr_plane.toml --out $(BUILD)/signoff/dmr_plane
	signoff run signoff/dmr_top.toml --out $(BUILD)/signoff/dmr_top

# Hand-off views of the top level for chip integration
TOP_VIEW_DIR = $(TOP)/views
TOP_VIEWS = $(TOP_VIEW_DIR)/dmr_top.lef $(TOP_VIEW_DIR)/dmr_top_slow.lib $(TOP_VIEW_DIR)/dmr_top_typ.lib $(TOP_VIEW_DIR)/dmr_top_fast.lib

$(TOP_VIEW_DIR)/dmr_top.lef: $(TOP)/7_fill.odb flow/dmr_top/abstract.tcl
	$(call layout,flow/dmr_top/abstract.tcl,$(TOP)/abstract_lef.log,FLOW_VIEW=lef)

$(TOP_VIEW_DIR)/dmr_top_%.lib: $(TOP)/7_fill.odb $(TOP)/7_fill_%.spef flow/dmr_top/abstract.tcl constraints/dmr_top.sdc
	$(call layout,flow/dmr_top/abstract.tcl,$(TOP)/abstract_$*.log,FLOW_VIEW=$*)

# Plain SDC of each level, one file a mode and corner, with the mean-arrival
# references measured on the final tree
HANDOFF = $(BUILD)/handoff
HANDOFF_SDC = $(foreach level,dmr_plane dmr_top,$(foreach mode,func shift,$(foreach corner,$(CORNER_NAMES),$(HANDOFF)/$(level)_$(mode)_$(corner).sdc)))

$(HANDOFF)/dmr_plane_%.sdc: $(PLANE)/7_fill.odb $(foreach corner,$(CORNER_NAMES),$(PLANE)/7_fill_$(corner).spef) constraints/dmr_plane.sdc constraints/dmr_plane.func.sdc constraints/dmr_plane.shift.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	$(call layout,scripts/handoff_sdc.tcl,$(PLANE)/handoff_$*.log,FLOW_LEVEL=dmr_plane FLOW_VIEW=$* FLOW_SDC=$@)
	@grep '^handoff: dmr' $(PLANE)/handoff_$*.log

$(HANDOFF)/dmr_top_%.sdc: $(TOP)/7_fill.odb $(foreach corner,$(CORNER_NAMES),$(TOP)/7_fill_$(corner).spef) $(PLANE_VIEWS) constraints/dmr_top.sdc constraints/dmr_top.func.sdc constraints/dmr_top.shift.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	$(call layout,scripts/handoff_sdc.tcl,$(TOP)/handoff_$*.log,FLOW_LEVEL=dmr_top FLOW_VIEW=$* FLOW_SDC=$@)
	@grep '^handoff: dmr' $(TOP)/handoff_$*.log

.PHONY: handoff handoff-check
handoff: gds-plane gds-top $(PLANE_VIEWS) $(TOP_VIEWS) $(PLANE)/7_fill.v $(TOP)/7_fill.v $(foreach corner,$(CORNER_NAMES),$(PLANE)/7_fill_$(corner).spef $(TOP)/7_fill_$(corner).spef) $(HANDOFF_SDC)
	mkdir -p $(HANDOFF)
	cp $(PLANE)/dmr_plane.gds $(TOP)/dmr_top.gds $(PLANE_VIEWS) $(TOP_VIEWS) $(HANDOFF)/
	cp $(PLANE)/7_fill.v $(HANDOFF)/dmr_plane.v
	cp $(TOP)/7_fill.v $(HANDOFF)/dmr_top.v
	for corner in $(CORNER_NAMES); do \
		cp $(PLANE)/7_fill_$$corner.spef $(HANDOFF)/dmr_plane_$$corner.spef; \
		cp $(TOP)/7_fill_$$corner.spef $(HANDOFF)/dmr_top_$$corner.spef; \
	done
	ls $(HANDOFF)

# Read every view back: the SDC alone with its netlist and SPEF in OpenSTA,
# against the flow's own slack, and the partition's LEF, Liberty and GDS.
# HANDOFF_CASE names a script that spoils a copy of each SDC, for a run that
# must fail, and HANDOFF_ONLY picks SDC files by name.
HANDOFF_CASE ?=
HANDOFF_ONLY ?= *
handoff-check: handoff
	python3 scripts/handoff_check.py --build $(BUILD) --only '$(HANDOFF_ONLY)' $(if $(HANDOFF_CASE),--case $(HANDOFF_CASE))
