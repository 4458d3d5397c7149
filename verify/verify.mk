# The project's own checks beside sign-off: scan flush, MBIST on the netlist, flat timing, targets

VERIFY := $(BUILD)/verify
FLAT   := $(VERIFY)/flat

# The layouts are the flow's results and are read as they stand: a rule here names a layout by its absolute
# path, which no flow rule matches, so that no check starts a flow stage
need_file = test -s $(1) || { echo "cannot run: $(1) not found"; exit 1; }
as_built = $(abspath $(1))

.PHONY: verify verify-tile verify-top scan-flush-tile scan-flush-tile-broken scan-flush-top

# One after another, since the target checks read the chains of the scan flush and the top's flat timing.
# Each check runs whatever the verdict of the one before, and the target fails if any of them failed.
VERIFY_TILE_CHECKS := scan-flush-tile check-targets-tile
VERIFY_TOP_CHECKS  := scan-flush-top xcheck mbist-netlist flat-timing check-targets-top

verify-tile verify-top:
	status=0; for check in $(if $(filter verify-tile,$@),$(VERIFY_TILE_CHECKS),$(VERIFY_TOP_CHECKS)); do \
	    $(MAKE) $$check || status=1; \
	done; exit $$status
verify: verify-tile verify-top

# kit cells for simulation, from the Liberty at TT (the function is the same at every corner)
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(vt)_TT_nldm_220122.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz AO_$(vt)_TT_nldm_211120.lib.gz \
    OA_$(vt)_TT_nldm_211120.lib.gz SEQ_$(vt)_TT_nldm_220123.lib))
CELL_MODELS := $(VERIFY)/models/asap7_cells.v

$(CELL_MODELS): scripts/scan_flush.py
	python3 scripts/scan_flush.py models --liberty $(CELL_LIBS) --output $@

# netlists of the finished layouts, written from their DEF
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VERIFY_TOP_LEFS   = $(CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(TILE_VIEWS)/dr_tile.lef
TILE_FINAL_DEF ?= $(TILE)/9_route.def
TOP_FINAL_DEF  ?= $(TOP)/10_scan_repair.def

$(VERIFY)/tile/netlist.v: $(call as_built,$(TILE_FINAL_DEF)) verify/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DEF=$(TILE_FINAL_DEF) NETLIST_LEFS="$(CELL_LEFS)" NETLIST_OUT=$@.tmp \
	    openroad -no_splash -exit -threads $(THREADS) verify/write_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	    || { tail -20 $(dir $@)netlist.log; exit 1; }
	mv $@.tmp $@

$(VERIFY)/top/netlist.v: $(call as_built,$(TOP_FINAL_DEF)) $(call as_built,$(TILE_VIEWS)/dr_tile.lef) verify/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_DEF=$(TOP_FINAL_DEF) NETLIST_LEFS="$(VERIFY_TOP_LEFS)" NETLIST_OUT=$@.tmp \
	    openroad -no_splash -exit -threads $(THREADS) verify/write_netlist.tcl > $(dir $@)netlist.log 2>&1 \
	    || { tail -20 $(dir $@)netlist.log; exit 1; }
	mv $@.tmp $@

# scan flush: trace each chain, shift a pattern through all of them at once, compare
FLUSH_DEPS := scripts/scan_flush.py tb/scan_flush_tb.sv $(CELL_MODELS)

# $(call scan_flush,OUTDIR,TOP,CHAINS,DEFINES,PREPARE_ARGUMENTS)
define scan_flush
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/scan_flush.py prepare --top $(2) --chains $(3) --models $(CELL_MODELS) \
	    --bench tb/scan_flush_tb.sv --out $(1) $(5) | tee $(1)/prepare.log; exit $${PIPESTATUS[0]}
	$(call simulate_netlist,scan_flush_tb,$(1),SCAN_DUT=$(2) SCAN_CHAINS=$(3) $(4))
	python3 scripts/scan_flush.py check --out $(1) | tee $(1)/result.txt; exit $${PIPESTATUS[0]}
endef

scan-flush-tile: $(VERIFY)/tile/netlist.v $(FLUSH_DEPS)
	$(call scan_flush,$(VERIFY)/tile_flush,dr_tile,4,,--netlist $< --stitch-report $(TILE)/reports/6_scan_stitch.rpt)

# The check's own test: one link of chain 2 skips a flop, so this target must fail
scan-flush-tile-broken: $(VERIFY)/tile/netlist.v $(FLUSH_DEPS)
	$(call scan_flush,$(VERIFY)/tile_flush_broken,dr_tile,4,,--netlist $< \
	    --stitch-report $(TILE)/reports/6_scan_stitch.rpt --break-chain 2)

scan-flush-top: $(VERIFY)/top/netlist.v $(VERIFY)/tile/netlist.v $(FLUSH_DEPS)
	$(call scan_flush,$(VERIFY)/top_flush,dr_top,32,,--netlist $< $(VERIFY)/tile/netlist.v \
	    --stitch-report $(TOP)/reports/7_scan_stitch.rpt --tile-stitch-report $(TILE)/reports/6_scan_stitch.rpt \
	    --model-file rtl/dr_pkg.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv --model-module fakeram_256x64)

# The clock tree of each level in every mode at SS, TT and FF: latency, the slew at every pin of the tree
# and the skew between registers that exchange data; the top is read flat with the tiles
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_, \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
CLOCK_CORNERS     := SS TT FF
TILE_CLOCK_MODES  := func shift capture
TOP_CLOCK_MODES   := func mbist tap shift capture
clock_reports = $(foreach mode,$(2),$(foreach corner,$(CLOCK_CORNERS),$(VERIFY)/$(1)/clock_$(mode)_$(corner).rpt))
TILE_CLOCK_REPORTS = $(call clock_reports,tile,$(TILE_CLOCK_MODES))
TOP_CLOCK_REPORTS  = $(call clock_reports,top,$(TOP_CLOCK_MODES))
clock_mode   = $(word 1,$(subst _, ,$(1)))
clock_corner = $(word 2,$(subst _, ,$(1)))

$(VERIFY)/tile/clock_%.rpt: $(FLAT)/tile/parasitics.spef verify/clock_report.tcl $(TILE_SDCS)
	mkdir -p $(dir $@)
	CLOCK_MODE=$(call clock_mode,$*) CLOCK_CORNER=$(call clock_corner,$*) \
	CLOCK_LIBS="$(call corner_libs,$(call clock_corner,$*))" CLOCK_NETLISTS=$(FLAT)/tile/netlist.v CLOCK_DESIGN=dr_tile \
	CLOCK_SDC=constraints/tile/$(call clock_mode,$*).sdc CLOCK_SPEF=$(FLAT)/tile/parasitics.spef \
	    $(call timer,verify/clock_report.tcl,$@.log)
	mv $@.log $@

$(VERIFY)/top/clock_%.rpt: $(FLAT)/top/parasitics.spef $(FLAT)/tile/parasitics.spef verify/clock_report.tcl $(TOP_SDCS)
	mkdir -p $(dir $@)
	CLOCK_MODE=$(call clock_mode,$*) CLOCK_CORNER=$(call clock_corner,$*) \
	CLOCK_LIBS="$(call corner_libs,$(call clock_corner,$*)) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib" \
	CLOCK_NETLISTS="$(FLAT)/top/netlist.v $(FLAT)/tile/netlist.v" CLOCK_DESIGN=dr_top \
	CLOCK_SPEF=$(FLAT)/top/parasitics.spef CLOCK_BLOCKS="u_tile_*" CLOCK_BLOCK_SPEF=$(FLAT)/tile/parasitics.spef \
	CLOCK_SDC=constraints/top/$(call clock_mode,$*).sdc $(call timer,verify/clock_report.tcl,$@.log)
	mv $@.log $@

# the tile's netlist as placement takes it, with scan flops, lockup latches and taps, for its utilization
$(VERIFY)/tile/scan_stitch.def: $(call as_built,$(TILE)/6_scan_stitch.odb) verify/write_def.tcl
	mkdir -p $(dir $@)
	DEF_DB=$(TILE)/6_scan_stitch.odb DEF_OUT=$@ $(call timer,verify/write_def.tcl,$(VERIFY)/tile/scan_stitch_def.log)

# targets of each finished level that sign-off does not judge
.PHONY: check-targets-tile check-targets-top

check-targets-tile: $(TILE_CLOCK_REPORTS) $(VERIFY)/tile/scan_stitch.def scripts/check_targets.py
	$(call need_file,$(VERIFY)/tile_flush/chains.json)
	python3 scripts/check_targets.py --level tile --def $(TILE_FINAL_DEF) --floorplan-def $(VERIFY)/tile/scan_stitch.def \
	    --lef $(CELL_LEFS) --chains $(VERIFY)/tile_flush/chains.json \
	    --clock-report $(TILE_CLOCK_REPORTS) --modes $(TILE_CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	    --sdc $(TILE_SDCS) --pending signoff/pending | tee $(VERIFY)/tile/targets.txt; \
	    exit $${PIPESTATUS[0]}

check-targets-top: $(TOP_CLOCK_REPORTS) scripts/check_targets.py
	$(call need_file,$(VERIFY)/top_flush/chains.json)
	mkdir -p $(VERIFY)/top
	python3 scripts/check_targets.py --level top --def $(TOP_FINAL_DEF) --tile-def $(TILE_FINAL_DEF) \
	    --lef $(VERIFY_TOP_LEFS) --chains $(VERIFY)/top_flush/chains.json \
	    --clock-report $(TOP_CLOCK_REPORTS) --modes $(TOP_CLOCK_MODES) --corners $(CLOCK_CORNERS) \
	    --sdc $(TOP_SDCS) --pending signoff/pending | tee $(VERIFY)/top/targets.txt; \
	    exit $${PIPESTATUS[0]}

# The check's own test: bad inputs, each of which must fail its own item (the target passes when all are
# caught)
.PHONY: check-targets-broken

check-targets-broken: $(TILE_CLOCK_REPORTS) $(TOP_CLOCK_REPORTS) $(VERIFY)/tile/scan_stitch.def verify/broken_targets.py \
        scripts/check_targets.py
	python3 verify/broken_targets.py --out $(VERIFY)/broken_targets --lef $(CELL_LEFS) \
	    --top-lef $(PLATFORM)/lef/fakeram_256x64.lef $(TILE_VIEWS)/dr_tile.lef \
	    --tile-def $(TILE_FINAL_DEF) --tile-floorplan-def $(VERIFY)/tile/scan_stitch.def \
	    --tile-chains $(VERIFY)/tile_flush/chains.json --tile-clock-report $(TILE_CLOCK_REPORTS) \
	    --tile-modes $(TILE_CLOCK_MODES) --tile-sdc $(TILE_SDCS) \
	    --top-def $(TOP_FINAL_DEF) --top-chains $(VERIFY)/top_flush/chains.json --top-clock-report $(TOP_CLOCK_REPORTS) \
	    --top-modes $(TOP_CLOCK_MODES) --top-sdc $(TOP_SDCS) --corners $(CLOCK_CORNERS) \
	    | tee $(VERIFY)/broken_targets.txt; exit $${PIPESTATUS[0]}

# Flat timing of the top: its netlist with each tile's netlist and parasitics at the tile's place in
# the hierarchy, every mode at SS and FF. The layouts are read as they stand (make builds no flow stage
# from here); TOP_FLAT_DEF can name another top layout, such as the one after the clock tree.
FLAT_MODES    := func mbist tap shift capture
FLAT_CORNERS  := SS FF
TOP_FLAT_DEF  ?= $(TOP_FINAL_DEF)
FLAT_REPORTS  := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).rpt))
TOP_SS_LIBS   = $(call corner_libs,SS) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/dr_tile_SS.lib

.PHONY: flat-timing flat-top-cts-def

# the top after its clock tree, for flat timing before the top is routed
flat-top-cts-def:
	$(call need_file,$(TOP)/11_cts.odb)
	mkdir -p $(FLAT)
	DEF_DB=$(TOP)/11_cts.odb DEF_OUT=$(FLAT)/top_cts.def $(call timer,verify/write_def.tcl,$(FLAT)/top_cts_def.log)
	@echo "make flat-timing TOP_FLAT_DEF=$(FLAT)/top_cts.def times it"

# One parasitics file a level serves both corners, since the kit has one set of extraction rules.
# A routed layout is extracted, a placed one estimated.
# $(call level_parasitics,DEF,LEFS,LIBS,OUTDIR)
define level_parasitics
	rm -rf $(4).tmp && mkdir -p $(4).tmp
	PARASITICS_DEF=$(1) PARASITICS_LEFS="$(2)" PARASITICS_LIBS="$(3)" PARASITICS_OUT=$(4).tmp \
	PARASITICS_PLATFORM=$(PLATFORM) $(call timer,verify/parasitics.tcl,$(4).tmp/parasitics.log)
	grep "PARASITICS WRITTEN" $(4).tmp/parasitics.log
	rm -rf $(4) && mv $(4).tmp $(4)
endef

$(FLAT)/tile/parasitics.spef: $(call as_built,$(TILE_FINAL_DEF)) verify/parasitics.tcl
	$(call level_parasitics,$(TILE_FINAL_DEF),$(CELL_LEFS),$(call corner_libs,SS),$(FLAT)/tile)

$(FLAT)/top/parasitics.spef: $(call as_built,$(TOP_FLAT_DEF)) $(call as_built,$(TILE_VIEWS)/dr_tile.lef) verify/parasitics.tcl
	$(call level_parasitics,$(TOP_FLAT_DEF),$(VERIFY_TOP_LEFS),$(TOP_SS_LIBS),$(FLAT)/top)

# one session a mode and corner; the SRAM has a typical view only, which the SDC derates
# $(call flat_session,MODE,CORNER,SDC,REPORT)
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(call corner_libs,$(2)) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib" \
	FLAT_NETLISTS="$(FLAT)/top/netlist.v $(FLAT)/tile/netlist.v" FLAT_DESIGN=dr_top \
	FLAT_SPEF=$(FLAT)/top/parasitics.spef FLAT_BLOCKS="u_tile_*" FLAT_BLOCK_SPEF=$(FLAT)/tile/parasitics.spef \
	FLAT_SDC=$(3) FLAT_CLOCK_TREE=1 $(call timer,verify/flat_timing.tcl,$(4).log)
	mv $(4).log $(4)
endef

$(FLAT)/%.rpt: $(FLAT)/top/parasitics.spef $(FLAT)/tile/parasitics.spef verify/flat_timing.tcl $(TOP_SDCS)
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/top/$(word 1,$(subst _, ,$*)).sdc,$@)

flat-timing: $(FLAT_REPORTS) verify/flat_timing.py
	python3 verify/flat_timing.py --top $(FLAT)/top --tile $(FLAT)/tile --reports $(FLAT_REPORTS) \
	    --pending signoff/pending | tee $(FLAT)/summary.txt; exit $${PIPESTATUS[0]}

# MBIST of the top netlist, started and read through the TAP: one run with every macro good and one with
# a stuck bit in one macro, which must be reported with exactly that macro and address
MBIST       := $(VERIFY)/mbist
MBIST_FAULT ?= 5 9c 41 1
MBIST_DEPS  := verify/netlist_bench.py scripts/scan_flush.py tb/dr_mbist_netlist_tb.sv tb/dr_tb_pkg.sv \
    tb/fakeram_256x64.sv $(VERIFY)/top/netlist.v $(VERIFY)/tile/netlist.v $(CELL_MODELS)

.PHONY: mbist-netlist mbist-netlist-broken

# $(call mbist_run,OUTDIR,FAULT_ARGUMENTS)
define mbist_run
	rm -rf $(1) && mkdir -p $(1)
	python3 verify/netlist_bench.py prepare --netlist $(VERIFY)/top/netlist.v --tile-netlist $(VERIFY)/tile/netlist.v \
	    --tile-stand-in --models $(CELL_MODELS) --model-file rtl/dr_pkg.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv \
	    --bench tb/dr_mbist_netlist_tb.sv --layouts $(TOP_FINAL_DEF) $(TILE_FINAL_DEF) --out $(1) $(2)
	$(call simulate_netlist,dr_mbist_netlist_tb,$(1),)
endef

$(MBIST)/good/sim.log: $(MBIST_DEPS)
	$(call mbist_run,$(dir $@),)

$(MBIST)/stuck/sim.log: $(MBIST_DEPS)
	$(call mbist_run,$(dir $@),--fault $(MBIST_FAULT))

mbist-netlist: $(MBIST)/good/sim.log $(MBIST)/stuck/sim.log
	python3 verify/netlist_bench.py mbist-summary --runs $(MBIST)/good $(MBIST)/stuck | tee $(MBIST)/summary.txt; \
	    exit $${PIPESTATUS[0]}

# The check's own test: the stuck bit is injected but not declared to the bench, so this target must fail
mbist-netlist-broken: $(MBIST_DEPS)
	$(call mbist_run,$(MBIST)/broken,--fault $(MBIST_FAULT) --plusargs +fault_undeclared)

# Four-state reset check on the final netlists, the tiles' netlists in all eight places: no control output
# may be unknown once reset has acted
XCHECK := $(VERIFY)/xcheck
XCHECK_DEPS := verify/netlist_bench.py scripts/scan_flush.py tb/dr_xcheck_tb.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv \
    $(VERIFY)/top/netlist.v $(VERIFY)/tile/netlist.v $(CELL_MODELS)

.PHONY: xcheck xcheck-broken xcheck-rtl

# $(call xcheck_run,OUTDIR,PLUSARGS)
define xcheck_run
	rm -rf $(1) && mkdir -p $(1)
	python3 verify/netlist_bench.py prepare --netlist $(VERIFY)/top/netlist.v --tile-netlist $(VERIFY)/tile/netlist.v \
	    --models $(CELL_MODELS) --model-file rtl/dr_pkg.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv \
	    --bench tb/dr_xcheck_tb.sv --layouts $(TOP_FINAL_DEF) $(TILE_FINAL_DEF) --out $(1) --plusargs $(2) \
	    | tee $(1)/setup.log
	$(call simulate_netlist,dr_xcheck_tb,$(1),)
	grep "XCHECK PASS" $(1)/sim.log
endef

xcheck: $(XCHECK_DEPS)
	$(call xcheck_run,$(XCHECK),)

# The check's own test: neither reset is ever asserted, so this target must fail
xcheck-broken: $(XCHECK_DEPS)
	$(call xcheck_run,$(XCHECK)_broken,+no_reset)

# the same bench on the RTL
xcheck-rtl:
	tools/xcheck.sh

# The check's own test: the functional mode's clock at 500 ps, so that setup must fail at SS, and in shift
# mode scan_in[0] changing 1 ns before the clock's mean arrival, so that the first flop of chain 0 misses
# hold at FF. Both misses must be named as not in the open items. Where the summary names no unlisted
# shift hold at FF, the target ends with success, as a bad input that is not caught must.
FLAT_BROKEN := $(VERIFY)/flat_broken
FLAT_BROKEN_HOLD := set_input_delay {*}$$core -min -1000 [get_ports {scan_in[0]}]

.PHONY: flat-timing-broken

flat-timing-broken: $(FLAT)/top/parasitics.spef $(FLAT)/tile/parasitics.spef verify/flat_timing.tcl $(TOP_SDCS)
	rm -rf $(FLAT_BROKEN) && mkdir -p $(FLAT_BROKEN)/sdc
	cp $(TOP_SDCS) $(FLAT_BROKEN)/sdc/
	sed -i 's/^set clk_period 740.7$$/set clk_period 500/' $(FLAT_BROKEN)/sdc/func.sdc
	grep -q "^set clk_period 500$$" $(FLAT_BROKEN)/sdc/func.sdc
	echo '$(FLAT_BROKEN_HOLD)' >> $(FLAT_BROKEN)/sdc/shift.sdc
	grep -qxF '$(FLAT_BROKEN_HOLD)' $(FLAT_BROKEN)/sdc/shift.sdc
	$(call flat_session,func,SS,$(FLAT_BROKEN)/sdc/func.sdc,$(FLAT_BROKEN)/func_SS.rpt)
	$(call flat_session,shift,FF,$(FLAT_BROKEN)/sdc/shift.sdc,$(FLAT_BROKEN)/shift_FF.rpt)
	python3 verify/flat_timing.py --top $(FLAT)/top --tile $(FLAT)/tile \
	    --reports $(FLAT_BROKEN)/func_SS.rpt $(FLAT_BROKEN)/shift_FF.rpt --pending signoff/pending \
	    | tee $(FLAT_BROKEN)/summary.txt; status=$${PIPESTATUS[0]}; \
	    grep -q "^FLAT TIMING FAIL.*not in the open items:.*flat-timing-hold-shift-FF-" $(FLAT_BROKEN)/summary.txt \
	    || { echo "flat-timing-broken: no unlisted hold miss in shift at FF was named"; exit 0; }; \
	    exit $$status

# Test views of the final layouts: scan shift and capture, MBIST with faults in several macros, and the chain
# order for the tester. Everything goes to VERIFY_C, and the chain order to HANDOFF.
VERIFY_C ?= $(BUILD)/verify_C
HANDOFF  ?= $(BUILD)/handoff
TEST_MODELS := $(VERIFY_C)/models/asap7_cells.v

$(TEST_MODELS): scripts/scan_flush.py
	python3 scripts/scan_flush.py models --liberty $(CELL_LIBS) --output $@

# $(call final_netlist,DEF,LEFS,OUTPUT)
define final_netlist
	mkdir -p $(dir $(3))
	NETLIST_DEF=$(1) NETLIST_LEFS="$(2)" NETLIST_OUT=$(3).tmp \
	    openroad -no_splash -exit -threads $(THREADS) verify/write_netlist.tcl > $(dir $(3))netlist.log 2>&1 \
	    || { tail -20 $(dir $(3))netlist.log; exit 1; }
	echo "$(1)" > $(dir $(3))layout.txt
	mv $(3).tmp $(3)
endef

$(VERIFY_C)/tile/netlist.v: $(call as_built,$(TILE_FINAL_DEF)) verify/write_netlist.tcl
	$(call final_netlist,$(TILE_FINAL_DEF),$(CELL_LEFS),$@)

$(VERIFY_C)/top/netlist.v: $(call as_built,$(TOP_FINAL_DEF)) $(call as_built,$(TILE_VIEWS)/dr_tile.lef) verify/write_netlist.tcl
	$(call final_netlist,$(TOP_FINAL_DEF),$(VERIFY_TOP_LEFS),$@)

TEST_NETLISTS := $(VERIFY_C)/top/netlist.v $(VERIFY_C)/tile/netlist.v

# Scan test of the final top with the tiles' netlists in place: every chain traced, flushed with a pattern
# that sets and clears each flop, loaded, captured once and unloaded, each bit compared at scan_out
SCAN_FINAL := $(VERIFY_C)/scan
SCAN_FINAL_DEPS := verify/scan_final.py scripts/scan_flush.py verify/scan_final_tb.sv $(TEST_MODELS) $(TEST_NETLISTS)

.PHONY: scan-final scan-final-broken

# $(call scan_final,OUTDIR,PREPARE_ARGUMENTS)
define scan_final
	rm -rf $(1) && mkdir -p $(1)
	python3 verify/scan_final.py prepare --netlist $(TEST_NETLISTS) --top dr_top --chains 32 \
	    --stitch-report $(TOP)/reports/7_scan_stitch.rpt --tile-stitch-report $(TILE)/reports/6_scan_stitch.rpt \
	    --models $(TEST_MODELS) --liberty $(CELL_LIBS) --model-file rtl/dr_pkg.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv \
	    --model-module fakeram_256x64 --bench verify/scan_final_tb.sv --layouts $(TOP_FINAL_DEF) $(TILE_FINAL_DEF) \
	    --out $(1) $(2) | tee $(1)/prepare.log; exit $${PIPESTATUS[0]}
	$(call simulate_netlist,scan_final_tb,$(1),)
	python3 verify/scan_final.py check --out $(1) | tee $(1)/result.txt; exit $${PIPESTATUS[0]}
endef

scan-final: $(SCAN_FINAL_DEPS)
	$(call scan_final,$(SCAN_FINAL),)

# The check's own test: flop 200 of chain 9, in the top segment, takes its scan input from the flop ahead of
# its predecessor, so one flop leaves the chain and this target must fail
scan-final-broken: $(SCAN_FINAL_DEPS)
	$(call scan_final,$(SCAN_FINAL)_broken,--break-chain 9 200)

# Chain order of the final layouts for the tester, read from the top's and the tile's DEF
CHAIN_ORDER_ARGUMENTS = --lef $(VERIFY_TOP_LEFS) --liberty $(CELL_LIBS) --kinds $(TEST_MODELS).json --chains 32 \
    --stitch-report $(TOP)/reports/7_scan_stitch.rpt --tile-stitch-report $(TILE)/reports/6_scan_stitch.rpt

.PHONY: chain-order chain-order-broken

chain-order: $(TEST_MODELS) scripts/chain_order.py
	$(call need_file,$(TOP_FINAL_DEF))
	$(call need_file,$(TILE_FINAL_DEF))
	mkdir -p $(HANDOFF)
	python3 scripts/chain_order.py --top-def $(TOP_FINAL_DEF) --tile-def $(TILE_FINAL_DEF) $(CHAIN_ORDER_ARGUMENTS) \
	    --output $(HANDOFF)/chain_order.txt | tee $(HANDOFF)/chain_order.log; exit $${PIPESTATUS[0]}

# The check's own test: a copy of the tile's DEF in which the scan input of the middle flop of the tile's
# chain 1 is moved to the net ahead of its predecessor, so one flop leaves chains 1, 5, ..., 29 and this
# target must fail
CHAIN_ORDER_BROKEN := $(VERIFY_C)/chain_order_broken

chain-order-broken: $(TEST_MODELS) scripts/chain_order.py verify/break_def_chain.py
	rm -rf $(CHAIN_ORDER_BROKEN) && mkdir -p $(CHAIN_ORDER_BROKEN)
	python3 verify/break_def_chain.py --def $(TILE_FINAL_DEF) --lef $(CELL_LEFS) --kinds $(TEST_MODELS).json \
	    --chain 1 --output $(CHAIN_ORDER_BROKEN)/dr_tile.def
	python3 scripts/chain_order.py --top-def $(TOP_FINAL_DEF) --tile-def $(CHAIN_ORDER_BROKEN)/dr_tile.def \
	    $(CHAIN_ORDER_ARGUMENTS) --output $(CHAIN_ORDER_BROKEN)/chain_order.txt | tee $(CHAIN_ORDER_BROKEN)/chain_order.log; \
	    exit $${PIPESTATUS[0]}

# Delays of the final top for the MBIST run, from its own extraction, at SS and FF in the mbist mode. The
# tiles stand idle in that run, so the tile enters only through its timing view.
MBIST_SDF := $(VERIFY_C)/sdf

$(MBIST_SDF)/top/parasitics.spef: $(call as_built,$(TOP_FINAL_DEF)) $(call as_built,$(TILE_VIEWS)/dr_tile.lef) verify/parasitics.tcl
	$(call level_parasitics,$(TOP_FINAL_DEF),$(VERIFY_TOP_LEFS),$(TOP_SS_LIBS),$(MBIST_SDF)/top)

$(MBIST_SDF)/top_%.sdf: $(MBIST_SDF)/top/parasitics.spef verify/write_sdf.tcl $(TOP_SDCS)
	SDF_LIBS="$(call corner_libs,$*) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(TILE_VIEWS)/dr_tile_$*.lib" \
	SDF_NETLIST=$(MBIST_SDF)/top/netlist.v SDF_DESIGN=dr_top SDF_SPEF=$< SDF_SDC=constraints/top/mbist.sdc \
	SDF_OUT=$@.tmp $(call timer,verify/write_sdf.tcl,$(MBIST_SDF)/top_$*.log)
	grep "SDF WRITTEN" $(MBIST_SDF)/top_$*.log
	mv $@.tmp $@

# The run takes the late delays at SS and the early ones at FF. The idle tiles' own delays and checks are
# left out, since the stand-ins have neither the logic nor the clock tree that the tile's view describes.
$(MBIST_SDF)/run_SS.sdf: $(MBIST_SDF)/top_SS.sdf verify/sdf_select.py
	python3 verify/sdf_select.py --sdf $< --value late --drop-celltype dr_tile --output $@

$(MBIST_SDF)/run_FF.sdf: $(MBIST_SDF)/top_FF.sdf verify/sdf_select.py
	python3 verify/sdf_select.py --sdf $< --value early --drop-celltype dr_tile --output $@

# MBIST of the final top at 740.7 ps through the TAP at 50 MHz, the tiles held idle by stand-ins: every
# macro good, then a stuck bit in one macro at a time, each of which must be reported with exactly that
# macro and address. Each run goes once without delays and once with the layout's delays at SS and FF.
MBIST_FINAL := $(VERIFY_C)/mbist
MBIST_FAULT_m1 := 1 00 0 0
MBIST_FAULT_m3 := 3 47 17 0
MBIST_FAULT_m6 := 6 ff 63 1
MBIST_FINAL_RUNS := $(foreach delays,zero SS FF,$(foreach run,good m1 m3 m6,$(MBIST_FINAL)/$(delays)_$(run)/sim.log))
TIMED_MODELS := $(VERIFY_C)/models/asap7_timed.v
KIT_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
MBIST_FINAL_DEPS := verify/netlist_bench.py verify/mbist_final_tb.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv \
    tools/sim_findings.py

$(TIMED_MODELS): verify/timed_models.py
	python3 verify/timed_models.py --models $(KIT_MODELS) --output $@

.PHONY: mbist-final mbist-final-broken

# $(call mbist_final_run,OUTDIR,NETLIST,MODELS,FAULT_ARGUMENTS,PLUSARGS)
define mbist_final_run
	rm -rf $(1) && mkdir -p $(1)
	python3 verify/netlist_bench.py prepare --netlist $(2) --tile-netlist $(VERIFY_C)/tile/netlist.v \
	    --tile-stand-in --models $(3) --model-file rtl/dr_pkg.sv tb/dr_tb_pkg.sv tb/fakeram_256x64.sv \
	    --bench verify/mbist_final_tb.sv --layouts $(TOP_FINAL_DEF) --out $(1) $(4) --plusargs $(5)
	$(call simulate_netlist,mbist_final_tb,$(1),)
	python3 tools/sim_findings.py $(1)/sim.log > $(1)/findings.txt
endef

$(MBIST_FINAL)/zero_%/sim.log: $(MBIST_FINAL_DEPS) $(TEST_MODELS) $(TEST_NETLISTS)
	$(call mbist_final_run,$(dir $@),$(VERIFY_C)/top/netlist.v,$(TEST_MODELS),$(if $(MBIST_FAULT_$*),--fault $(MBIST_FAULT_$*)),)

$(MBIST_FINAL)/SS_%/sim.log: $(MBIST_FINAL_DEPS) $(TIMED_MODELS) $(MBIST_SDF)/run_SS.sdf $(VERIFY_C)/tile/netlist.v
	$(call mbist_final_run,$(dir $@),$(MBIST_SDF)/top/netlist.v,$(TIMED_MODELS),$(if $(MBIST_FAULT_$*),--fault $(MBIST_FAULT_$*)),+sdf=$(abspath $(MBIST_SDF)/run_SS.sdf))

$(MBIST_FINAL)/FF_%/sim.log: $(MBIST_FINAL_DEPS) $(TIMED_MODELS) $(MBIST_SDF)/run_FF.sdf $(VERIFY_C)/tile/netlist.v
	$(call mbist_final_run,$(dir $@),$(MBIST_SDF)/top/netlist.v,$(TIMED_MODELS),$(if $(MBIST_FAULT_$*),--fault $(MBIST_FAULT_$*)),+sdf=$(abspath $(MBIST_SDF)/run_FF.sdf))

mbist-final: $(MBIST_FINAL_RUNS) verify/mbist_final.py
	python3 verify/mbist_final.py --runs $(dir $(MBIST_FINAL_RUNS)) | tee $(MBIST_FINAL)/summary.txt; \
	    exit $${PIPESTATUS[0]}

# The check's own test: macro 3's stuck bit at SS with the delays, while the bench expects every macro to
# pass, so this target must fail
mbist-final-broken: $(MBIST_FINAL_DEPS) $(TIMED_MODELS) $(MBIST_SDF)/run_SS.sdf $(VERIFY_C)/tile/netlist.v verify/mbist_final.py
	$(call mbist_final_run,$(MBIST_FINAL)/broken,$(MBIST_SDF)/top/netlist.v,$(TIMED_MODELS),--fault $(MBIST_FAULT_m3),+sdf=$(abspath $(MBIST_SDF)/run_SS.sdf) +fault_undeclared)
	python3 verify/mbist_final.py --runs $(MBIST_FINAL)/broken | tee $(MBIST_FINAL)/broken/summary.txt; exit $${PIPESTATUS[0]}

# The delays' own test: the SS run with the core clock at MBIST_FAST_PS, which the layout cannot meet, so
# this target must fail
MBIST_FAST_PS ?= 400

.PHONY: mbist-final-fast

mbist-final-fast: $(MBIST_FINAL_DEPS) $(TIMED_MODELS) $(MBIST_SDF)/run_SS.sdf $(VERIFY_C)/tile/netlist.v verify/mbist_final.py
	$(call mbist_final_run,$(MBIST_FINAL)/fast,$(MBIST_SDF)/top/netlist.v,$(TIMED_MODELS),,+sdf=$(abspath $(MBIST_SDF)/run_SS.sdf) +clock_ps=$(MBIST_FAST_PS))
	python3 verify/mbist_final.py --runs $(MBIST_FINAL)/fast | tee $(MBIST_FINAL)/fast/summary.txt; exit $${PIPESTATUS[0]}
