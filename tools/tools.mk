# Tool commands for the flow

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis with gatesyn
# $(call synthesize,top,netlist,sdc,rtl files,macro and block libraries,least bits behind an inferred clock gate,reset ports)
synthesize = \
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_GATE_BITS='$(6)' SYNTH_RESETS='$(7)' \
	SYNTH_CELL_LIB='$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib' \
	SYNTH_TECH_LEF='$(KIT_DIR)/lef/sg13g2_tech.lef' \
	SYNTH_DONT_USE='sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp' \
	SYNTH_SDC_DIR='/opt/signoff' SYNTH_THREADS='$(SYNTH_THREADS)' \
	gatesyn --run-record $(dir $(2))synth_record.json tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
	|| { tail -30 $(dir $(2))synth.log; exit 1; }

# Place and route steps with laypnr
# $(call layout,script,log,extra environment)
# The layout scripts call the router's own commands through tools/hooks.tcl.
layout = \
	$(3) FLOW_HOOKS=tools/hooks.tcl laypnr -no_init -no_splash -exit -threads $(PNR_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }

# Equivalence of the routed levels with their RTL, with eqcheck
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 1800

# $(call equivalence_level,top,level folder,rtl files,macro and block libraries,clocks,x of the reference,case)
equivalence_level = \
	EQUIV_TOP='$(1)' EQUIV_NETLIST='$(2)/7_fill.v' EQUIV_STAGES='$(2)/synth_stages' \
	EQUIV_WORK='$(BUILD)/equivalence/$(1)' EQUIV_RTL='$(3)' \
	EQUIV_CELL_LIB='$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib' EQUIV_MACRO_LIBS='$(4)' \
	EQUIV_CLOCKS='$(5)' EQUIV_GOLDEN_X='$(6)' EQUIV_CASE='$(7)' \
	EQUIV_THREADS='$(EQUIV_THREADS)' EQUIV_WALL_S='$(EQUIV_WALL_S)' \
	bash tools/equivalence.sh

# Both levels are checked before the target fails. The top level reads the
# partition's slow timing view, so dmr_plane is a box compared at its pins.
# An x of the top's RTL may take any value (golden_x: dont_care), because
# the map FIFO's queue index can power up at 3, past the end of the queue,
# where the RTL reads x. No run from reset reaches that index.
# EQUIVALENCE_CASE names a script that spoils a copy of the partition's
# netlist, for a run that must fail.
EQUIVALENCE_CASE ?=
equivalence = \
	status=0; \
	$(call equivalence_level,dmr_plane,$(PLANE),$(RTL_COMMON) $(RTL_PLANE),$(PLANE_MEMORY_LIB),core_clk,free,$(EQUIVALENCE_CASE)) || status=1; \
	$(call equivalence_level,dmr_top,$(TOP),$(RTL_COMMON) $(RTL_TOP),$(TOP_MEMORY_LIB) $(PLANE_VIEW_DIR)/dmr_plane_slow.lib,core_clk map_clk ring_clk,dont_care) || status=1; \
	exit $$status
