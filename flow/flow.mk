# Layout flow of both levels

include tools/tools.mk

KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BUILD ?= build
STAMPS = $(BUILD)/stamps
PLANE = $(BUILD)/dmr_plane
TOP = $(BUILD)/dmr_top
export FLOW_BUILD = $(BUILD)

# Sources
RTL_COMMON ?= $(sort $(wildcard rtl/common/*.sv))
RTL_PLANE ?= $(sort $(wildcard rtl/plane/*.sv))
RTL_TOP ?= $(sort $(wildcard rtl/top/*.sv))
FLOW_SETUP = flow/common/setup.tcl flow/common/settings.tcl flow/common/rc.tcl
FLOW_FLOORPLAN = $(FLOW_SETUP) flow/common/tracks.tcl flow/common/scan.tcl
FLOW_PLACE = $(FLOW_SETUP) flow/common/place.tcl flow/common/pin_registers.tcl flow/common/scan.tcl
FLOW_GROUTE = $(FLOW_SETUP) flow/common/global_route.tcl
FLOW_CTS = $(FLOW_SETUP) flow/common/clock_tree.tcl flow/common/clock_repair.tcl flow/common/memory_clocks.tcl
FLOW_ROUTE = $(FLOW_SETUP) flow/common/route.tcl tools/hooks.tcl
FLOW_EXTRACT = $(FLOW_SETUP) flow/common/extract.tcl
FLOW_ECO = $(FLOW_SETUP) flow/common/eco.tcl flow/common/fill_guard.tcl
FLOW_TIMING = $(FLOW_SETUP) flow/common/routed_timing.tcl
FLOW_FILL = $(FLOW_SETUP) flow/common/fill.tcl flow/common/fill_guard.tcl flow/common/clock_nets.tcl tools/hooks.tcl scripts/fill_rules.py

# GDS, streamed from a routed DEF by KLayout with the layouts of its cells
# $(call stream,def,gds,lef files,layout files[,activ fill 0 or 1])
CELL_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
stream = \
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(1) -rd gds_file=$(2) \
		-rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd lef_files="$(3)" -rd layout_files="$(4)" -rd activ_fill=$(or $(5),1) \
		> $(2:.gds=_gds.log) 2>&1 || { tail -20 $(2:.gds=_gds.log); exit 1; }

# Parasitics of a routed stage, one SPEF a corner, extracted by OpenROAD as
# sign-off extracts them
# $(call extract,level,stage)
EXTRACT_THREADS ?= 4
CORNER_NAMES = slow typ fast
extract = \
	FLOW_LEVEL=$(1) FLOW_STAGE=$(2) openroad -no_init -no_splash -exit -threads $(EXTRACT_THREADS) flow/common/extract.tcl \
		> $(BUILD)/$(1)/$(2)_extract.log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)_extract.log; exit 1; }

# A stage is redone when the content of one of its inputs changes: each
# input has a checksum file that is rewritten only when the sum differs.
stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Keep the checksums that pattern rules ask for, or the next make would
# write them again and redo their targets.
.PRECIOUS: $(STAMPS)/%.md5

.PHONY: synth-plane floorplan-plane pdn-plane place-plane groute-plane
.PHONY: cts-plane route-plane eco-plane fill-plane timing-plane gds-plane views-plane
.PHONY: synth-top floorplan-top pdn-top place-top groute-top
.PHONY: cts-top route-top eco-top fill-top timing-top gds-top
.PHONY: layout-images floorplan-check flow-plane flow-top

# Plane partition
# Registers that share an enable of this many bits or more get a clock gate
PLANE_GATE_BITS = 16
PLANE_MEMORY_LIB = $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
PLANE_LEFS = $(CELL_LEFS) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
PLANE_LAYOUTS = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(PLANE)/1_synth.v: $(call stamp,$(RTL_COMMON) $(RTL_PLANE) constraints/dmr_plane.sdc tools/synth.tcl tools/tools.mk flow/flow.mk)
	@mkdir -p $(PLANE)
	$(call synthesize,dmr_plane,$@,constraints/dmr_plane.sdc,$(RTL_COMMON) $(RTL_PLANE),$(PLANE_MEMORY_LIB),$(PLANE_GATE_BITS),rst_n)
	@grep -m1 'FLOW-040' $(PLANE)/synth.log

$(PLANE)/2_floorplan.odb: $(call stamp,$(PLANE)/1_synth.v constraints/dmr_plane.sdc $(FLOW_FLOORPLAN) flow/dmr_plane/setup.tcl flow/dmr_plane/floorplan.tcl)
	$(call layout,flow/dmr_plane/floorplan.tcl,$(PLANE)/2_floorplan.log)

$(PLANE)/2_pdn.odb: $(call stamp,$(PLANE)/2_floorplan.odb flow/dmr_plane/pdn.tcl)
	$(call layout,flow/dmr_plane/pdn.tcl,$(PLANE)/2_pdn.log)

$(PLANE)/3_place.odb: $(call stamp,$(PLANE)/2_pdn.odb constraints/dmr_plane.sdc $(FLOW_PLACE) flow/dmr_plane/place.tcl)
	$(call layout,flow/dmr_plane/place.tcl,$(PLANE)/3_place.log)
	@grep '^place:\|^worst slack\|^tns' $(PLANE)/3_place.log

$(PLANE)/3_groute.odb: $(call stamp,$(PLANE)/3_place.odb constraints/dmr_plane.sdc $(FLOW_GROUTE) flow/dmr_plane/groute.tcl)
	$(call layout,flow/dmr_plane/groute.tcl,$(PLANE)/3_groute.log)
	@grep -A9 'GRT-0096' $(PLANE)/3_groute.log | grep '^Total' | sed 's/^/groute: /'
	@grep '^groute:' $(PLANE)/3_groute.log

$(PLANE)/4_cts.odb: $(call stamp,$(PLANE)/3_place.odb constraints/dmr_plane.sdc $(FLOW_CTS) flow/dmr_plane/setup.tcl flow/dmr_plane/cts.tcl)
	$(call layout,flow/dmr_plane/cts.tcl,$(PLANE)/4_cts.log)
	@grep '^worst slack\|^tns' $(PLANE)/4_cts.log

$(PLANE)/5_route.odb: $(call stamp,$(PLANE)/4_cts.odb constraints/dmr_plane.sdc $(FLOW_ROUTE) flow/dmr_plane/setup.tcl flow/dmr_plane/route.tcl)
	$(call layout,flow/dmr_plane/route.tcl,$(PLANE)/5_route.log)

$(PLANE)/5_route_slow.spef $(PLANE)/5_route_typ.spef $(PLANE)/5_route_fast.spef &: $(call stamp,$(PLANE)/5_route.odb $(FLOW_EXTRACT))
	$(call extract,dmr_plane,5_route)

# The last change on the routed database: repairs on sign-off's parasitics,
# with the touched nets routed again. The GDS, views, netlist and sign-off
# read its result.
$(PLANE)/6_eco.odb $(PLANE)/6_eco.def $(PLANE)/6_eco.v $(PLANE)/6_eco_guard.txt &: $(call stamp,$(PLANE)/5_route.odb $(PLANE)/5_route_slow.spef $(PLANE)/5_route_fast.spef constraints/dmr_plane.sdc $(FLOW_ECO) flow/dmr_plane/setup.tcl flow/dmr_plane/eco.tcl)
	$(call layout,flow/dmr_plane/eco.tcl,$(PLANE)/6_eco.log)
	@grep '^eco:' $(PLANE)/6_eco.log

# Metal fill after the ECO, tied to the supplies on Metal1 to Metal5,
# floating on TopMetal1 and TopMetal2. The GDS, with Activ fill, the views
# and sign-off read its result.
$(PLANE)/7_fill.odb $(PLANE)/7_fill.def $(PLANE)/7_fill.v &: $(call stamp,$(PLANE)/6_eco.odb $(PLANE)/6_eco_guard.txt $(FLOW_FILL) flow/dmr_plane/setup.tcl flow/dmr_plane/fill.tcl)
	$(call layout,flow/dmr_plane/fill.tcl,$(PLANE)/7_fill.log)
	@grep '^fill:' $(PLANE)/7_fill.log

$(PLANE)/7_fill_slow.spef $(PLANE)/7_fill_typ.spef $(PLANE)/7_fill_fast.spef &: $(call stamp,$(PLANE)/7_fill.odb $(FLOW_EXTRACT))
	$(call extract,dmr_plane,7_fill)

$(PLANE)/7_fill_timing.log: $(call stamp,$(PLANE)/7_fill.odb $(PLANE)/7_fill_slow.spef $(PLANE)/7_fill_fast.spef constraints/dmr_plane.sdc $(FLOW_TIMING))
	$(call layout,flow/common/routed_timing.tcl,$@.new,FLOW_LEVEL=dmr_plane FLOW_STAGE=7_fill)
	@mv $@.new $@
	@grep '^worst slack\|^tns' $@

$(PLANE)/dmr_plane.gds: $(call stamp,$(PLANE)/7_fill.odb flow/common/stream_gds.py)
	$(call stream,$(PLANE)/7_fill.def,$@,$(PLANE_LEFS),$(PLANE_LAYOUTS))

# The partition's views for the top level, from the routed database: LEF,
# and one timing view a corner, each written by a run of its own
PLANE_VIEW_DIR = $(PLANE)/views
PLANE_VIEWS = $(PLANE_VIEW_DIR)/dmr_plane.lef $(PLANE_VIEW_DIR)/dmr_plane_slow.lib $(PLANE_VIEW_DIR)/dmr_plane_typ.lib $(PLANE_VIEW_DIR)/dmr_plane_fast.lib

$(PLANE_VIEW_DIR)/dmr_plane.lef: $(call stamp,$(PLANE)/7_fill.odb $(FLOW_SETUP) constraints/dmr_plane.sdc flow/dmr_plane/abstract.tcl)
	$(call layout,flow/dmr_plane/abstract.tcl,$(PLANE)/abstract_lef.log,FLOW_VIEW=lef)

$(PLANE_VIEW_DIR)/dmr_plane_%.lib: $(call stamp,$(PLANE)/7_fill.odb $(PLANE)/7_fill_%.spef $(FLOW_SETUP) constraints/dmr_plane.sdc flow/dmr_plane/abstract.tcl)
	$(call layout,flow/dmr_plane/abstract.tcl,$(PLANE)/abstract_$*.log,FLOW_VIEW=$*)

synth-plane: $(PLANE)/1_synth.v
floorplan-plane: $(PLANE)/2_floorplan.odb
pdn-plane: $(PLANE)/2_pdn.odb
place-plane: $(PLANE)/3_place.odb
groute-plane: $(PLANE)/3_groute.odb
cts-plane: $(PLANE)/4_cts.odb
route-plane: $(PLANE)/5_route.odb
eco-plane: $(PLANE)/6_eco.odb
fill-plane: $(PLANE)/7_fill.odb
timing-plane: $(PLANE)/7_fill_timing.log
gds-plane: $(PLANE)/dmr_plane.gds
views-plane: $(PLANE_VIEWS)
flow-plane: gds-plane views-plane timing-plane

# Top level
TOP_MEMORY_LIB = $(MEMORY_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_LEFS = $(CELL_LEFS) $(MEMORY_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(PLANE_VIEW_DIR)/dmr_plane.lef
TOP_LAYOUTS = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(MEMORY_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(PLANE)/dmr_plane.gds

# The partition is a black box here: its slow timing view stands for it,
# and its RTL is not read.
$(TOP)/1_synth.v: $(call stamp,$(RTL_COMMON) $(RTL_TOP) constraints/dmr_top.sdc tools/synth.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib)
	@mkdir -p $(TOP)
	$(call synthesize,dmr_top,$@,constraints/dmr_top.sdc,$(RTL_COMMON) $(RTL_TOP),$(TOP_MEMORY_LIB) $(PLANE_VIEW_DIR)/dmr_plane_slow.lib)
	@grep -m1 'FLOW-040' $(TOP)/synth.log

$(TOP)/2_floorplan.odb: $(call stamp,$(TOP)/1_synth.v $(PLANE_VIEW_DIR)/dmr_plane.lef constraints/dmr_top.sdc $(FLOW_FLOORPLAN) flow/dmr_top/setup.tcl flow/dmr_top/floorplan.tcl)
	$(call layout,flow/dmr_top/floorplan.tcl,$(TOP)/2_floorplan.log)

$(TOP)/2_pdn.odb: $(call stamp,$(TOP)/2_floorplan.odb flow/dmr_top/pdn.tcl)
	$(call layout,flow/dmr_top/pdn.tcl,$(TOP)/2_pdn.log)

$(TOP)/3_place.odb: $(call stamp,$(TOP)/2_pdn.odb constraints/dmr_top.sdc $(FLOW_PLACE) flow/dmr_top/place.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib)
	$(call layout,flow/dmr_top/place.tcl,$(TOP)/3_place.log)
	@grep '^place:\|^worst slack\|^tns' $(TOP)/3_place.log

$(TOP)/3_groute.odb: $(call stamp,$(TOP)/3_place.odb constraints/dmr_top.sdc $(FLOW_GROUTE) flow/dmr_top/groute.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib)
	$(call layout,flow/dmr_top/groute.tcl,$(TOP)/3_groute.log)
	@grep -A11 'GRT-0096' $(TOP)/3_groute.log | grep '^Total' | sed 's/^/groute: /'
	@grep '^groute:' $(TOP)/3_groute.log

$(TOP)/4_cts.odb: $(call stamp,$(TOP)/3_place.odb constraints/dmr_top.sdc $(FLOW_CTS) flow/dmr_top/setup.tcl flow/dmr_top/htree.tcl flow/dmr_top/band_branch.tcl flow/dmr_top/write_clock.tcl flow/dmr_top/tap_arrivals.tcl flow/dmr_top/trunk_layers.tcl tools/hooks.tcl flow/dmr_top/cts.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib $(PLANE_VIEW_DIR)/dmr_plane_fast.lib)
	$(call layout,flow/dmr_top/cts.tcl,$(TOP)/4_cts.log)
	@grep '^htree:.*spread\|^worst slack\|^tns' $(TOP)/4_cts.log

$(TOP)/5_route.odb: $(call stamp,$(TOP)/4_cts.odb constraints/dmr_top.sdc $(FLOW_ROUTE) flow/dmr_top/setup.tcl flow/dmr_top/trunk_layers.tcl flow/dmr_top/tap_arrivals.tcl flow/dmr_top/band_branch.tcl flow/dmr_top/route.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib $(PLANE_VIEW_DIR)/dmr_plane_fast.lib)
	$(call layout,flow/dmr_top/route.tcl,$(TOP)/5_route.log)

$(TOP)/5_route_slow.spef $(TOP)/5_route_typ.spef $(TOP)/5_route_fast.spef &: $(call stamp,$(TOP)/5_route.odb $(PLANE_VIEW_DIR)/dmr_plane.lef $(FLOW_EXTRACT))
	$(call extract,dmr_top,5_route)

# The band branch sized again on the extracted routed wires
$(TOP)/5_band.odb: $(call stamp,$(TOP)/5_route.odb $(TOP)/5_route_slow.spef $(TOP)/5_route_fast.spef constraints/dmr_top.sdc $(FLOW_ECO) flow/dmr_top/setup.tcl flow/dmr_top/trunk_layers.tcl tools/hooks.tcl flow/dmr_top/band_route.tcl flow/dmr_top/band_match.tcl flow/dmr_top/tap_arrivals.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib $(PLANE_VIEW_DIR)/dmr_plane_fast.lib)
	$(call layout,flow/dmr_top/band_route.tcl,$(TOP)/5_band.log)
	@grep '^eco:' $(TOP)/5_band.log

$(TOP)/5_band_slow.spef $(TOP)/5_band_typ.spef $(TOP)/5_band_fast.spef &: $(call stamp,$(TOP)/5_band.odb $(PLANE_VIEW_DIR)/dmr_plane.lef $(FLOW_EXTRACT))
	$(call extract,dmr_top,5_band)

$(TOP)/6_eco.odb $(TOP)/6_eco.def $(TOP)/6_eco.v $(TOP)/6_eco_guard.txt &: $(call stamp,$(TOP)/5_band.odb $(TOP)/5_band_slow.spef $(TOP)/5_band_fast.spef constraints/dmr_top.sdc $(FLOW_ECO) flow/dmr_top/setup.tcl flow/dmr_top/trunk_layers.tcl tools/hooks.tcl flow/dmr_top/eco.tcl flow/dmr_top/band_match.tcl flow/dmr_top/tap_arrivals.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib $(PLANE_VIEW_DIR)/dmr_plane_fast.lib)
	$(call layout,flow/dmr_top/eco.tcl,$(TOP)/6_eco.log)
	@grep '^eco:' $(TOP)/6_eco.log

# Metal fill after the ECO, tied to the supplies outside the partitions
$(TOP)/7_fill.odb $(TOP)/7_fill.def $(TOP)/7_fill.v &: $(call stamp,$(TOP)/6_eco.odb $(TOP)/6_eco_guard.txt $(PLANE_VIEW_DIR)/dmr_plane.lef $(FLOW_FILL) flow/dmr_top/setup.tcl flow/dmr_top/fill.tcl)
	$(call layout,flow/dmr_top/fill.tcl,$(TOP)/7_fill.log)
	@grep '^fill:' $(TOP)/7_fill.log

$(TOP)/7_fill_slow.spef $(TOP)/7_fill_typ.spef $(TOP)/7_fill_fast.spef &: $(call stamp,$(TOP)/7_fill.odb $(PLANE_VIEW_DIR)/dmr_plane.lef $(FLOW_EXTRACT))
	$(call extract,dmr_top,7_fill)

$(TOP)/7_fill_timing.log: $(call stamp,$(TOP)/7_fill.odb $(TOP)/7_fill_slow.spef $(TOP)/7_fill_fast.spef constraints/dmr_top.sdc $(FLOW_TIMING) flow/dmr_top/tap_arrivals.tcl $(PLANE_VIEW_DIR)/dmr_plane_slow.lib $(PLANE_VIEW_DIR)/dmr_plane_fast.lib)
	$(call layout,flow/common/routed_timing.tcl,$@.new,FLOW_LEVEL=dmr_top FLOW_STAGE=7_fill)
	@mv $@.new $@
	@grep '^htree:.*spread\|^worst slack\|^tns' $@

$(TOP)/dmr_top.gds: $(call stamp,$(TOP)/7_fill.odb $(PLANE)/dmr_plane.gds flow/common/stream_gds.py)
	$(call stream,$(TOP)/7_fill.def,$@,$(TOP_LEFS),$(TOP_LAYOUTS))

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/3_groute.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/6_eco.odb
fill-top: $(TOP)/7_fill.odb
timing-top: $(TOP)/7_fill_timing.log
gds-top: $(TOP)/dmr_top.gds
flow-top: gds-top timing-top

# Pictures of the placed levels, drawn by OpenROAD from DEF
layout-images: $(PLANE)/dmr_plane_place.png $(TOP)/dmr_top_place.png

$(PLANE)/dmr_plane_place.png: $(PLANE)/3_place.odb flow/common/image.tcl
	$(call picture,dmr_plane,$(PLANE)/3_place.def,$@)

$(TOP)/dmr_top_place.png: $(TOP)/3_place.odb flow/common/image.tcl
	$(call picture,dmr_top,$(TOP)/3_place.def,$@)

picture = \
	FLOW_LEVEL=$(1) FLOW_DEF=$(2) FLOW_IMAGE=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui -exit flow/common/image.tcl > $(3:.png=.log) 2>&1 \
	|| { tail -20 $(3:.png=.log); exit 1; }

# Floorplan and scan check of both placed levels
# Both levels are checked before the target fails. A check passes only on
# its closing line, so a crash fails too.
floorplan-check: $(PLANE)/3_place.odb $(TOP)/3_place.odb scripts/check_floorplan.tcl
	@status=0; \
	$(call floorplan_check,dmr_plane,$(PLANE)) || status=1; \
	$(call floorplan_check,dmr_top,$(TOP)) || status=1; \
	exit $$status

floorplan_check = \
	FLOW_LEVEL=$(1) FLOW_DEF=$(2)/3_place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(2)/floorplan_check.log 2>&1; \
	grep '^PASS\|^FAIL\|^OPEN\|^check:' $(2)/floorplan_check.log; \
	grep -q '^check: all items passed' $(2)/floorplan_check.log
