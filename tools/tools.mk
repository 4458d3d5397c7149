# Tool invocations: the only place in the build that names the tools.
# Each step of the Makefile calls one of these variables or functions.

THREADS ?= 4

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# synthesis of one level: $(call synthesize,TOP,FILES,SDC,OUTDIR,MACRO_LIBS)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_MACRO_LIBS='$(5)' \
	THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl > $(4)/synth.log 2>&1 \
	    || { tail -30 $(4)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-04[0-2]|PROOF-001)\]' $(4)/synth.log || true
	python3 tools/cell_counts.py $(4)/cells.txt | tee $(4)/vt_mix.txt
endef

# one place-and-route stage: $(call pnr_stage,LEVEL,SCRIPT,INPUT,OUTPUT,SDC)
# The stage scripts find their input and output in FLOW_IN and FLOW_OUT.
define pnr_stage
	mkdir -p $(dir $(4))logs $(dir $(4))reports
	FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_OUT=$(4) FLOW_SDC=$(5) FLOW_REPORTS=$(dir $(4))reports \
	$(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(2) \
	    > $(dir $(4))logs/$(basename $(notdir $(4))).log 2>&1 \
	    || { tail -30 $(dir $(4))logs/$(basename $(notdir $(4))).log; exit 1; }
endef

# a script on a saved database, with no database written, at one corner (SS if none):
# $(call pnr_script,LEVEL,SCRIPT,INPUT,LOG,SDC,CORNER)
define pnr_script
	mkdir -p $(dir $(4)) $(dir $(3))reports
	FLOW_LEVEL=$(1) FLOW_IN=$(3) FLOW_SDC=$(5) FLOW_REPORTS=$(dir $(3))reports FLOW_CORNER=$(or $(6),SS) \
	$(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(2) > $(4) 2>&1 \
	    || { tail -30 $(4); exit 1; }
endef

# settings of the place-and-route tool's own, read by every stage
export FLOW_HOOK := tools/pnr_settings.tcl
