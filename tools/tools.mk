# Tool commands for the flow

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# Synthesis with gatesyn
# $(call synthesize,top,netlist,sdc,rtl files,macro and block libraries)
synthesize = \
	SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_SDC='$(3)' SYNTH_RTL='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' \
	SYNTH_CELL_LIB='$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib' \
	SYNTH_TECH_LEF='$(KIT_DIR)/lef/sg13g2_tech.lef' \
	SYNTH_DONT_USE='sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp' \
	SYNTH_SDC_DIR='/opt/signoff' SYNTH_THREADS='$(SYNTH_THREADS)' \
	gatesyn --run-record $(dir $(2))synth_record.json tools/synth.tcl > $(dir $(2))synth.log 2>&1 \
	|| { tail -30 $(dir $(2))synth.log; exit 1; }

# Place and route steps with laypnr
# $(call layout,script,log,extra environment)
layout = \
	$(3) laypnr -no_init -no_splash -exit -threads $(PNR_THREADS) $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); exit 1; }
