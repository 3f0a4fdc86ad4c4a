# Correction-enable ECO of release 2.0

# The release's folders and the ECO's are fixed here, since the ECO's own
# checks run the project's check targets with BUILD set to the ECO's folder
RELEASE_BUILD := $(BUILD)
RELEASE_PLANE := $(BUILD)/dmr_plane
RELEASE_TOP := $(BUILD)/dmr_top
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PLANE := $(ECO)/dmr_plane
ECO_TOP := $(ECO)/dmr_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl tb model tests/cases -type f))

.PHONY: eco eco-src eco-synth eco-plane eco-top

# Copy the release's sources and apply the patches
# One checksum stands for every source file and patch, so that the copy is
# made again only when one of them changes. Every later step reads its
# inputs through their checksums, as the release's flow does, so a copy
# made again with the same content redoes nothing.
$(ECO)/sources.md5: FORCE
	@mkdir -p $(ECO)
	@md5sum $(ECO_SOURCES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO)/sources.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

ECO_RTL_COMMON := $(addprefix $(ECO_SRC)/,$(RTL_COMMON))
ECO_RTL_PLANE := $(addprefix $(ECO_SRC)/,$(RTL_PLANE))
ECO_RTL_TOP := $(addprefix $(ECO_SRC)/,$(RTL_TOP))
$(ECO_RTL_COMMON) $(ECO_RTL_PLANE) $(ECO_RTL_TOP): $(ECO_SRC)/patched ;

# Synthesize the patched partition with the release's settings
$(ECO_PLANE)/1_synth.v: $(call stamp,$(ECO_RTL_COMMON) $(ECO_RTL_PLANE) constraints/dmr_plane.sdc tools/synth.tcl)
	@mkdir -p $(ECO_PLANE)
	$(call synthesize,dmr_plane,$@,constraints/dmr_plane.sdc,$(ECO_RTL_COMMON) $(ECO_RTL_PLANE),$(PLANE_MEMORY_LIB))
	@grep -m1 'FLOW-040' $(ECO_PLANE)/synth.log

eco-synth: $(ECO_PLANE)/1_synth.v

# Cones of the changed registers in the new netlist
$(ECO_PLANE)/cones.tcl: $(call stamp,$(ECO_PLANE)/1_synth.v eco/plane_cones.tcl eco/plane_settings.tcl)
	$(call layout,eco/plane_cones.tcl,$(ECO_PLANE)/cones.log,FLOW_BUILD=$(ECO) ECO_NETLIST=$(ECO_PLANE)/1_synth.v ECO_CONES=$@)
	@grep '^eco:' $(ECO_PLANE)/cones.log

# The start must be release 1.4's partition, by the checksum of its DEF
$(ECO)/start_checked: $(call stamp,$(RELEASE_PLANE)/7_fill.def eco/release_1.4.sums scripts/release_sums.py)
	python3 scripts/release_sums.py check --build $(RELEASE_BUILD) --sums eco/release_1.4.sums --only dmr_plane/7_fill.def
	@mkdir -p $(ECO)
	@touch $@

# The functional change on the release's filled, routed partition, written
# as the routed stage, which the ECO's repair reads as the release's own
# timing ECO would
$(ECO_PLANE)/5_route.odb $(ECO_PLANE)/eco_changes.txt &: $(ECO)/start_checked $(call stamp,$(RELEASE_PLANE)/7_fill.odb $(ECO_PLANE)/cones.tcl eco/dmr_plane.tcl eco/plane_settings.tcl $(FLOW_SETUP) flow/common/clock_nets.tcl)
	$(call layout,eco/dmr_plane.tcl,$(ECO_PLANE)/5_function.log,FLOW_BUILD=$(ECO) ECO_START=$(RELEASE_PLANE)/7_fill.odb ECO_CONES=$(ECO_PLANE)/cones.tcl)
	@grep '^eco:' $(ECO_PLANE)/5_function.log

# Parasitics of an ECO stage, extracted as the release's are
# $(call eco_extract,stage)
eco_extract = \
	FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_plane FLOW_STAGE=$(1) openroad -no_init -no_splash -exit -threads $(EXTRACT_THREADS) flow/common/extract.tcl \
		> $(ECO_PLANE)/$(1)_extract.log 2>&1 || { tail -20 $(ECO_PLANE)/$(1)_extract.log; exit 1; }

$(ECO_PLANE)/5_route_slow.spef $(ECO_PLANE)/5_route_typ.spef $(ECO_PLANE)/5_route_fast.spef &: $(call stamp,$(ECO_PLANE)/5_route.odb $(FLOW_EXTRACT))
	$(call eco_extract,5_route)

# Repairs of what the change broke, with the release's cells held, on the
# parasitics that sign-off extracts
$(ECO_PLANE)/6_eco.odb $(ECO_PLANE)/6_eco.def $(ECO_PLANE)/6_eco.v $(ECO_PLANE)/6_eco_guard.txt $(ECO_PLANE)/eco_repairs.txt &: $(call stamp,$(ECO_PLANE)/5_route.odb $(ECO_PLANE)/eco_changes.txt $(ECO_PLANE)/5_route_slow.spef $(ECO_PLANE)/5_route_fast.spef constraints/dmr_plane.sdc $(FLOW_SETUP) flow/common/fill_guard.tcl tools/hooks.tcl eco/plane_repair.tcl eco/plane_settings.tcl)
	$(call layout,eco/plane_repair.tcl,$(ECO_PLANE)/6_eco.log,FLOW_BUILD=$(ECO))
	@grep '^eco:' $(ECO_PLANE)/6_eco.log

# The release's fill, extraction and views, unchanged, on the changed partition
$(ECO_PLANE)/7_fill.odb $(ECO_PLANE)/7_fill.def $(ECO_PLANE)/7_fill.v &: $(call stamp,$(ECO_PLANE)/6_eco.odb $(ECO_PLANE)/6_eco_guard.txt $(FLOW_FILL) flow/dmr_plane/setup.tcl flow/dmr_plane/fill.tcl)
	$(call layout,flow/dmr_plane/fill.tcl,$(ECO_PLANE)/7_fill.log,FLOW_BUILD=$(ECO))
	@grep '^fill:' $(ECO_PLANE)/7_fill.log

$(ECO_PLANE)/7_fill_slow.spef $(ECO_PLANE)/7_fill_typ.spef $(ECO_PLANE)/7_fill_fast.spef &: $(call stamp,$(ECO_PLANE)/7_fill.odb $(FLOW_EXTRACT))
	$(call eco_extract,7_fill)

$(ECO_PLANE)/7_fill_timing.log: $(call stamp,$(ECO_PLANE)/7_fill.odb $(ECO_PLANE)/7_fill_slow.spef $(ECO_PLANE)/7_fill_fast.spef constraints/dmr_plane.sdc $(FLOW_TIMING))
	$(call layout,flow/common/routed_timing.tcl,$@.new,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_plane FLOW_STAGE=7_fill)
	@mv $@.new $@
	@grep '^worst slack\|^tns' $@

$(ECO_PLANE)/dmr_plane.gds: $(call stamp,$(ECO_PLANE)/7_fill.odb flow/common/stream_gds.py)
	$(call stream,$(ECO_PLANE)/7_fill.def,$@,$(PLANE_LEFS),$(PLANE_LAYOUTS))

ECO_PLANE_VIEW_DIR = $(ECO_PLANE)/views
ECO_PLANE_VIEWS = $(ECO_PLANE_VIEW_DIR)/dmr_plane.lef $(ECO_PLANE_VIEW_DIR)/dmr_plane_slow.lib $(ECO_PLANE_VIEW_DIR)/dmr_plane_typ.lib $(ECO_PLANE_VIEW_DIR)/dmr_plane_fast.lib

$(ECO_PLANE_VIEW_DIR)/dmr_plane.lef: $(call stamp,$(ECO_PLANE)/7_fill.odb $(FLOW_SETUP) constraints/dmr_plane.sdc flow/dmr_plane/abstract.tcl)
	$(call layout,flow/dmr_plane/abstract.tcl,$(ECO_PLANE)/abstract_lef.log,FLOW_BUILD=$(ECO) FLOW_VIEW=lef)

$(ECO_PLANE_VIEW_DIR)/dmr_plane_%.lib: $(call stamp,$(ECO_PLANE)/7_fill.odb $(ECO_PLANE)/7_fill_%.spef $(FLOW_SETUP) constraints/dmr_plane.sdc flow/dmr_plane/abstract.tcl)
	$(call layout,flow/dmr_plane/abstract.tcl,$(ECO_PLANE)/abstract_$*.log,FLOW_BUILD=$(ECO) FLOW_VIEW=$*)

eco-plane: $(ECO_PLANE)/dmr_plane.gds $(ECO_PLANE_VIEWS) $(ECO_PLANE)/7_fill_timing.log

# Top level
# The top level's layout is release 1.4's, taken over as it stands. Its
# parasitics are extracted again with the ECO partition's LEF.
ECO_TOP_TAKEN := 6_eco.odb 6_eco.def 6_eco.v 6_eco_guard.txt 7_fill.odb 7_fill.def 7_fill.v
$(addprefix $(ECO_TOP)/,$(ECO_TOP_TAKEN)): $(ECO_TOP)/%: $(STAMPS)/$(RELEASE_TOP)/%.md5
	@mkdir -p $(ECO_TOP)
	cp $(RELEASE_TOP)/$* $@

# The top level's chain counts, for the scan shift, from its floorplan check
$(ECO_TOP)/floorplan_check.log: floorplan-check
	@mkdir -p $(ECO_TOP)
	cp $(RELEASE_TOP)/floorplan_check.log $@

# $(call eco_top_extract,stage)
eco_top_extract = \
	FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_top FLOW_STAGE=$(1) openroad -no_init -no_splash -exit -threads $(EXTRACT_THREADS) flow/common/extract.tcl \
		> $(ECO_TOP)/$(1)_extract.log 2>&1 || { tail -20 $(ECO_TOP)/$(1)_extract.log; exit 1; }

$(ECO_TOP)/7_fill_slow.spef $(ECO_TOP)/7_fill_typ.spef $(ECO_TOP)/7_fill_fast.spef &: $(call stamp,$(ECO_TOP)/7_fill.odb $(ECO_PLANE_VIEW_DIR)/dmr_plane.lef $(FLOW_EXTRACT))
	$(call eco_top_extract,7_fill)

# Synthesize the top level again from the patched sources, with the ECO
# partition's slow view as its box
$(ECO_TOP)/1_synth.v: $(call stamp,$(ECO_RTL_COMMON) $(ECO_RTL_TOP) $(ECO_PLANE_VIEW_DIR)/dmr_plane_slow.lib constraints/dmr_top.sdc tools/synth.tcl)
	@mkdir -p $(ECO_TOP)
	$(call synthesize,dmr_top,$@,constraints/dmr_top.sdc,$(ECO_RTL_COMMON) $(ECO_RTL_TOP),$(TOP_MEMORY_LIB) $(ECO_PLANE_VIEW_DIR)/dmr_plane_slow.lib)
	@grep -m1 'FLOW-040' $(ECO_TOP)/synth.log

$(ECO_TOP)/7_fill_timing.log: $(call stamp,$(addprefix $(ECO_TOP)/,7_fill.odb 7_fill_slow.spef 7_fill_fast.spef) $(ECO_PLANE_VIEWS) constraints/dmr_top.sdc $(FLOW_TIMING) flow/dmr_top/tap_arrivals.tcl)
	$(call layout,flow/common/routed_timing.tcl,$@.new,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_top FLOW_STAGE=7_fill)
	@mv $@.new $@
	@grep '^htree:.*spread\|^worst slack\|^tns' $@

ECO_TOP_LEFS := $(CELL_LEFS) $(MEMORY_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(ECO_PLANE_VIEW_DIR)/dmr_plane.lef
ECO_TOP_LAYOUTS := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(MEMORY_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(ECO_PLANE)/dmr_plane.gds

$(ECO_TOP)/dmr_top.gds: $(call stamp,$(ECO_TOP)/7_fill.def $(ECO_PLANE)/dmr_plane.gds flow/common/stream_gds.py)
	$(call stream,$(ECO_TOP)/7_fill.def,$@,$(ECO_TOP_LEFS),$(ECO_TOP_LAYOUTS))

ECO_TOP_VIEW_DIR := $(ECO_TOP)/views
ECO_TOP_VIEWS := $(ECO_TOP_VIEW_DIR)/dmr_top.lef $(ECO_TOP_VIEW_DIR)/dmr_top_slow.lib $(ECO_TOP_VIEW_DIR)/dmr_top_typ.lib $(ECO_TOP_VIEW_DIR)/dmr_top_fast.lib

$(ECO_TOP_VIEW_DIR)/dmr_top.lef: $(call stamp,$(ECO_TOP)/7_fill.odb $(ECO_PLANE_VIEW_DIR)/dmr_plane.lef flow/dmr_top/abstract.tcl)
	$(call layout,flow/dmr_top/abstract.tcl,$(ECO_TOP)/abstract_lef.log,FLOW_BUILD=$(ECO) FLOW_VIEW=lef)

$(ECO_TOP_VIEW_DIR)/dmr_top_%.lib: $(call stamp,$(ECO_TOP)/7_fill.odb $(ECO_TOP)/7_fill_%.spef $(ECO_PLANE_VIEWS) flow/dmr_top/abstract.tcl constraints/dmr_top.sdc)
	$(call layout,flow/dmr_top/abstract.tcl,$(ECO_TOP)/abstract_$*.log,FLOW_BUILD=$(ECO) FLOW_VIEW=$*)

eco-top: $(ECO_TOP)/dmr_top.gds $(ECO_TOP)/7_fill_timing.log $(ECO_TOP)/1_synth.v $(ECO_TOP)/6_eco_guard.txt

# Both levels of release 2.0
eco: eco-plane eco-top

# Own checks of release 2.0
# The project's check targets, run on the ECO's folder: the scripts take
# their folder from BUILD, and the ECO's files are named here.
ECO_PLANE_FILES := $(addprefix $(ECO_PLANE)/,7_fill.odb 7_fill.v 7_fill_slow.spef 7_fill_typ.spef 7_fill_fast.spef 7_fill_timing.log)
ECO_TOP_FILES := $(addprefix $(ECO_TOP)/,7_fill.odb 7_fill.def 7_fill.v 7_fill_slow.spef 7_fill_typ.spef 7_fill_fast.spef 7_fill_timing.log 6_eco.odb 6_eco.def 6_eco_guard.txt floorplan_check.log)
.PHONY: eco-scan-shift eco-four-state eco-flat-timing eco-hold-share eco-tap-report eco-memory-paths
.PHONY: eco-fill-timing eco-clock-report eco-goals eco-density eco-equivalence eco-scripts
eco-scan-shift eco-flat-timing eco-hold-share eco-tap-report eco-memory-paths eco-fill-timing eco-clock-report eco-goals eco-density eco-equivalence: BUILD := $(ECO)

# Count the chains again, since the new registers joined one of them
$(ECO_PLANE)/scan_chains.log: $(call stamp,$(ECO_PLANE)/7_fill.odb eco/scan_chains.tcl)
	$(call layout,eco/scan_chains.tcl,$(ECO_PLANE)/scan_chains_count.log,FLOW_BUILD=$(ECO))
	@grep '^check: chain' $@

eco-scan-shift: $(ECO_PLANE_FILES) $(ECO_TOP_FILES) $(ECO_PLANE)/scan_chains.log
	BUILD=$(ECO) SCAN_PLANE_CHAINS=$(ECO_PLANE)/scan_chains.log SCAN_PLANE_NETLIST=$(ECO_PLANE)/7_fill.v SCAN_TOP_NETLIST=$(ECO_TOP)/7_fill.v bash tools/scan_shift.sh

eco-four-state: $(ECO_SRC)/patched
	FOUR_STATE_RTL=$(ECO_SRC)/rtl bash tools/four_state.sh $(ECO)/four_state

eco-flat-timing: $(ECO_PLANE_FILES) $(ECO_TOP_FILES)
	$(call layout,flow/common/flat_timing.tcl,$(ECO)/flat_func.log,FLOW_BUILD=$(ECO) FLOW_MODE=func FLOW_STAGE=7_fill)
	@grep '^flat:' $(ECO)/flat_func.log
	$(call layout,flow/common/flat_timing.tcl,$(ECO)/flat_shift.log,FLOW_BUILD=$(ECO) FLOW_MODE=shift FLOW_STAGE=7_fill)
	@grep '^flat:' $(ECO)/flat_shift.log

eco-hold-share: $(ECO_PLANE_FILES) $(ECO_TOP_FILES)
	$(call layout,flow/common/hold_share.tcl,$(ECO_PLANE)/hold_share.log,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_plane FLOW_STAGE=7_fill)
	@grep '^hold:' $(ECO_PLANE)/hold_share.log
	$(call layout,flow/common/hold_share.tcl,$(ECO_TOP)/hold_share.log,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_top FLOW_STAGE=7_fill)
	@grep '^hold:' $(ECO_TOP)/hold_share.log

eco-tap-report: $(ECO_TOP_FILES) eco-flat-timing
	$(call layout,flow/dmr_top/tap_report.tcl,$(ECO_TOP)/tap_report.log,FLOW_BUILD=$(ECO))
	@grep '^htree:' $(ECO_TOP)/tap_report.log

eco-memory-paths: $(ECO_PLANE_FILES) $(ECO_TOP_FILES)
	$(call layout,flow/common/macro_paths.tcl,$(ECO_PLANE)/memory_paths.log,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_plane)
	@grep '^memory:' $(ECO_PLANE)/memory_paths.log
	$(call layout,flow/common/macro_paths.tcl,$(ECO_TOP)/memory_paths.log,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_top)
	@grep '^memory:' $(ECO_TOP)/memory_paths.log

eco-fill-timing: $(ECO_PLANE_FILES) $(ECO_TOP_FILES) $(ECO_PLANE)/6_eco.odb
	$(call fill_timing_level,dmr_plane)
	$(call fill_timing_level,dmr_top)

eco-clock-report: eco-fill-timing
	mkdir -p $(ECO)/clock_report
	$(call clock_report,dmr_plane,6_eco,slow)
	$(call clock_report,dmr_plane,6_eco,fast)
	$(call clock_report,dmr_plane,7_fill,slow)
	$(call clock_report,dmr_plane,7_fill,fast)
	$(call clock_report,dmr_top,7_fill,slow)
	$(call clock_report,dmr_top,7_fill,fast)

# The release's goals from the ECO's own reports, for the ECO's sign-off
# configurations
eco-goals: eco-clock-report eco-hold-share eco-tap-report
	python3 scripts/release_goals.py --build $(ECO) --out $(ECO)/goals

eco-density: $(ECO_PLANE)/dmr_plane.gds $(ECO_TOP)/dmr_top.gds
	python3 scripts/density_report.py $(ECO_PLANE)/dmr_plane.gds dmr_plane --work $(ECO)/density/dmr_plane --threads $(DENSITY_THREADS) --csv $(ECO)/density/dmr_plane.csv
	python3 scripts/density_report.py $(ECO_TOP)/dmr_top.gds dmr_top --work $(ECO)/density/dmr_top --threads $(DENSITY_THREADS) --csv $(ECO)/density/dmr_top.csv

# Prove both levels equal to the patched RTL
eco-equivalence: $(ECO_PLANE)/7_fill.v $(ECO_TOP)/7_fill.v $(ECO_PLANE_VIEWS)
	status=0; \
	$(call equivalence_level,dmr_plane,$(ECO_PLANE),$(ECO_RTL_COMMON) $(ECO_RTL_PLANE),$(PLANE_MEMORY_LIB),core_clk,free,$(EQUIVALENCE_CASE)) || status=1; \
	$(call equivalence_level,dmr_top,$(ECO_TOP),$(ECO_RTL_COMMON) $(ECO_RTL_TOP),$(TOP_MEMORY_LIB) $(ECO_PLANE_VIEW_DIR)/dmr_plane_slow.lib,core_clk map_clk ring_clk,dont_care) || status=1; \
	exit $$status

# Antenna decks on the top level's merged GDS
.PHONY: eco-antenna-strict eco-antenna-kit
eco-antenna-strict: $(ECO_TOP)/dmr_top.gds scripts/antenna_strict.sh
	bash scripts/antenna_strict.sh $(ECO_TOP)/dmr_top.gds dmr_top $(ECO_TOP)/antenna_strict.lyrdb $(ANTENNA_THREADS)

eco-antenna-kit: $(ECO_TOP)/dmr_top.gds scripts/antenna_strict.sh
	ANTENNA_DECK=kit bash scripts/antenna_strict.sh $(ECO_TOP)/dmr_top.gds dmr_top $(ECO_TOP)/antenna_kit.lyrdb $(ANTENNA_THREADS)

eco-scripts: eco-four-state eco-scan-shift eco-flat-timing eco-hold-share eco-tap-report eco-memory-paths eco-antenna-strict eco-antenna-kit

# Benches of release 2.0, run in the patched copy
.PHONY: eco-bench eco-bench-four eco-bench-ports
eco-bench: $(ECO_SRC)/patched
	cd $(ECO_SRC) && BENCH_BUILD=../bench/obj_lanes2 bash tb/run_bench.sh

eco-bench-four: $(ECO_SRC)/patched
	cd $(ECO_SRC) && LANES=4 BENCH_BUILD=../bench/obj_lanes4 bash tb/run_bench.sh

eco-bench-ports: $(ECO_SRC)/patched
	cd $(ECO_SRC) && PORTS_BUILD=../bench/ports bash tb/ports/run_ports.sh

# Hand-off views of release 2.0, and the same read-back check as release 1.4's
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_SDC := $(foreach level,dmr_plane dmr_top,$(foreach mode,func shift,$(foreach corner,$(CORNER_NAMES),$(ECO_HANDOFF)/$(level)_$(mode)_$(corner).sdc)))

$(ECO_HANDOFF)/dmr_plane_%.sdc: $(ECO_PLANE)/7_fill.odb $(foreach corner,$(CORNER_NAMES),$(ECO_PLANE)/7_fill_$(corner).spef) constraints/dmr_plane.sdc constraints/dmr_plane.func.sdc constraints/dmr_plane.shift.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(ECO_HANDOFF)
	$(call layout,scripts/handoff_sdc.tcl,$(ECO_PLANE)/handoff_$*.log,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_plane FLOW_VIEW=$* FLOW_SDC=$@)
	@grep '^handoff: dmr' $(ECO_PLANE)/handoff_$*.log

$(ECO_HANDOFF)/dmr_top_%.sdc: $(ECO_TOP)/7_fill.odb $(foreach corner,$(CORNER_NAMES),$(ECO_TOP)/7_fill_$(corner).spef) $(ECO_PLANE_VIEWS) constraints/dmr_top.sdc constraints/dmr_top.func.sdc constraints/dmr_top.shift.sdc scripts/handoff_sdc.tcl
	@mkdir -p $(ECO_HANDOFF)
	$(call layout,scripts/handoff_sdc.tcl,$(ECO_TOP)/handoff_$*.log,FLOW_BUILD=$(ECO) FLOW_LEVEL=dmr_top FLOW_VIEW=$* FLOW_SDC=$@)
	@grep '^handoff: dmr' $(ECO_TOP)/handoff_$*.log

.PHONY: eco-handoff eco-handoff-check
eco-handoff: $(ECO_PLANE)/dmr_plane.gds $(ECO_TOP)/dmr_top.gds $(ECO_PLANE_VIEWS) $(ECO_TOP_VIEWS) $(ECO_PLANE)/7_fill.v $(ECO_TOP)/7_fill.v $(foreach corner,$(CORNER_NAMES),$(ECO_PLANE)/7_fill_$(corner).spef $(ECO_TOP)/7_fill_$(corner).spef) $(ECO_HANDOFF_SDC)
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_PLANE)/dmr_plane.gds $(ECO_TOP)/dmr_top.gds $(ECO_PLANE_VIEWS) $(ECO_TOP_VIEWS) $(ECO_HANDOFF)/
	cp $(ECO_PLANE)/7_fill.v $(ECO_HANDOFF)/dmr_plane.v
	cp $(ECO_TOP)/7_fill.v $(ECO_HANDOFF)/dmr_top.v
	for corner in $(CORNER_NAMES); do \
		cp $(ECO_PLANE)/7_fill_$$corner.spef $(ECO_HANDOFF)/dmr_plane_$$corner.spef; \
		cp $(ECO_TOP)/7_fill_$$corner.spef $(ECO_HANDOFF)/dmr_top_$$corner.spef; \
	done
	ls $(ECO_HANDOFF)

eco-handoff-check: eco-handoff
	python3 scripts/handoff_check.py --build $(ECO) --only '$(HANDOFF_ONLY)'
