# Tool invocations: the only place in the build that names the tools.
# Each step of the Makefile calls one of these variables or functions.

THREADS ?= 4

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck

# synthesis of one level: $(call synthesize,TOP,FILES,SDC,OUTDIR,MACRO_LIBS)
# It reads a copy of the RTL in OUTDIR/rtl, which the equivalence check takes as its reference too,
# so that an edit made during a run cannot set the netlist against other RTL.
define synthesize
	rm -rf $(4)/rtl && mkdir -p $(4)/rtl
	cp $(2) $(4)/rtl/
	SYNTH_TOP='$(1)' SYNTH_FILES='$(addprefix $(4)/rtl/,$(notdir $(2)))' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_MACRO_LIBS='$(5)' \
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

# the same for the closing timing report of a stage, read after the database is saved
export FLOW_REPORT_HOOK := tools/pnr_report_settings.tcl

# equivalence of a netlist with the RTL, with scan held off and the scan outputs left out, in the
# real folder behind the build link:
# $(call equivalence,TOP,FILES,NETLIST,STAGES,OUTDIR[,CLOCKS[,BLACK_BOXES[,NETLIST_PINS[,MACRO_LIBS]]]])
# CLOCKS is a comma-separated list (clk by default); NETLIST_PINS are INSTANCE.PIN=EXPRESSION
# connections that the netlist's copy takes from the RTL; MACRO_LIBS give the black boxes' pins
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(9)) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
	    --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 \
	    || { tail -20 $(5)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(addprefix --pin ,$(8)) $(3) scan_out > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	python3 tools/equiv_job.py $(5)/in/findings.txt $(1) $(or $(6),clk) $(EQUIV_LIBS) $(9) > $(5)/job.yaml
	cd "$$(realpath $(5))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -E 'Verdict|PASS|FAIL' run.log | tail -3; exit $$status; }
endef

# simulation of a netlist bench, in OUTDIR, with the arguments that OUTDIR/plusargs holds:
# $(call simulate_netlist,TOP,OUTDIR,DEFINES)
define simulate_netlist
	cd $(2) && $(SIM_TOOL) sim -f files.f --top $(1) $(addprefix +define+,$(3)) $$(cat plusargs) \
	    --threads $(THREADS) --build-threads $(THREADS) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
endef

# a timing or layout script of the project's own, with its arguments in the environment:
# $(call timer,SCRIPT,LOG)
define timer
	$(PNR_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef
