# Top-level testbench in the four-state simulator, every run at 6 and at 18 cells a tile (make bench-6 bench-18),
# and at 16, the size of the requirements, the runs that measure throughput (make bench-16), where throughput
# also fails on the interval and latency limits. reset_status is the fine sweep of rst_n across MBIST_STATUS
# captures, whose coarse form is part of reset_core; sign-off's runs, which design.json holds to twelve, leave
# it out.
BENCH_OUT   := $(BUILD)/bench/make
BENCH_RUNS  := workload cases intervals throughput directed backpressure skew mbist_traffic reset_core reset_tap \
               reset_min reset_phase tap reset_status
BENCH_SIZES := 6 18
BENCH_16_RUNS := throughput workload intervals
BENCH_RTL   := $(call design_files,designs/top.json)
BENCH_TB    := tb/dr_tb_pkg.sv tb/fakeram_256x64.sv tb/dr_tb.sv

# The clock gate and the reset bypass are kit cells in the RTL, taken from the kit's models
BENCH_CELLS := $(addprefix $(PLATFORM)/verilog/stdcell/asap7sc7p5t_,SEQ_RVT_TT_220101.v AO_RVT_TT_201020.v \
               INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v OA_RVT_TT_201020.v)

.PHONY: bench bench-16 $(addprefix bench-,$(BENCH_SIZES))
bench: $(addprefix bench-,$(BENCH_SIZES)) bench-16

# The simulator's file list and plusargs of one run, over the RTL files given, which are the design's own
# or a mutated copy of them: $(call bench_inputs,FOLDER,RTL,CELLS,RUN)
define bench_inputs
	@printf '%s\n' $(abspath $(2) $(BENCH_TB)) $(addprefix '-v ',$(BENCH_CELLS)) > $(1)/files.f
	@echo '+test=$(4) +case_folder=$(abspath tests/cases/c$(3))' > $(1)/plusargs
endef

# One run, judged by its last verdict line and by the simulator's ERROR lines, which failed assertions
# print (the four-state simulator goes on after them); the verdict file stands only for a pass, so that
# a failed run is run again: $(call bench_run,CELLS,RUN)
define bench_run
$(BENCH_OUT)/c$(1)/$(2)/verdict: $(BENCH_RTL) $(BENCH_TB) $(wildcard tests/cases/c$(1)/*) tests/bench.mk
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call bench_inputs,$$(@D),$(BENCH_RTL),$(1),$(2))
	$$(call simulate_netlist,dr_tb,$$(@D),DR_CELLS_PER_TILE=$(1))
	grep '^BENCH' $$(@D)/sim.log | tail -1 | tee $$(@D)/last_verdict
	grep -qx 'BENCH PASS' $$(@D)/last_verdict && ! grep -q '^ERROR' $$(@D)/sim.log || { grep ERROR $$(@D)/sim.log | head; exit 1; }
	mv $$(@D)/last_verdict $$@

bench-$(1): $(BENCH_OUT)/c$(1)/$(2)/verdict
endef

$(foreach size,$(BENCH_SIZES),$(foreach run,$(BENCH_RUNS),$(eval $(call bench_run,$(size),$(run)))))
$(foreach run,$(BENCH_16_RUNS),$(eval $(call bench_run,16,$(run))))

# Unit bench of the register file's counters, counted past 0x01000000 (tests/units/run.sh runs it with the
# other unit benches). Its own test is sign-off's top mutant 1 in a copy of dr_regs: the carry of
# CANDIDATES_OUTSIDE into its top byte reads byte_full[2][2] of CANDIDATES_DROPPED. That run must fail.
UNITS_OUT      ?= $(BUILD)/units
UNITS_MUTANT_1 := s/byte_full\[index\]\[part-1\];/byte_full[(index == 3 \&\& part == 3) ? 2 : index][part-1];/

.PHONY: unit-counters unit-counters-broken unit-counters-sweep

unit-counters:
	PERIPH_BUILD=$(UNITS_OUT) PERIPH_BENCHES=dr_regs_counters PERIPH_LINT=0 THREADS=$(THREADS) sh tests/units/run.sh

unit-counters-broken:
	rm -rf $(UNITS_OUT)/counters_broken && mkdir -p $(UNITS_OUT)/counters_broken/rtl
	cp rtl/dr_pkg.sv rtl/dr_regs.sv $(UNITS_OUT)/counters_broken/rtl/
	sed -i '$(UNITS_MUTANT_1)' $(UNITS_OUT)/counters_broken/rtl/dr_regs.sv
	@! cmp -s rtl/dr_regs.sv $(UNITS_OUT)/counters_broken/rtl/dr_regs.sv || { echo 'the edit changed nothing in dr_regs.sv'; exit 2; }
	PERIPH_RTL=$(UNITS_OUT)/counters_broken/rtl PERIPH_BUILD=$(UNITS_OUT)/counters_broken PERIPH_BENCHES=dr_regs_counters \
	    PERIPH_LINT=0 THREADS=$(THREADS) sh tests/units/run.sh

# Every carry of every counter read from another counter's byte or from another byte of its own, one run each
unit-counters-sweep:
	OUT=$(UNITS_OUT)/counters_sweep THREADS=$(THREADS) sh tests/units/counter_carry_sweep.sh

# Induction proofs that a surviving mutant of sign-off's draw keeps the top's state equal to the design's
# from any reset state. make mutant-proofs runs each proof and the proofs' bad input, sign-off's top
# mutant 22, which must fail, and writes scripts/mutants/results.txt; mutant-proof-NAME runs one alone.
# mutant-proof-top101 is the attempt on top mutant 101, which fails (runs/bench_mutants.rst).
MUTANT_PROOF_OUT ?= $(BUILD)/mutants/proof

.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(MUTANT_PROOF_OUT)
	sh scripts/mutants/run_proofs.sh $(MUTANT_PROOF_OUT)

mutant-proof-%:
	python3 scripts/mutants/mutant_proof.py $* --out $(MUTANT_PROOF_OUT)

# Hand-made mutants of the event buffer's write queue, which stand in for sign-off's mutant group at the
# top while that group cannot build the top's bench (signoff/pending, top:mutants). Each must make the
# throughput run at 6 cells fail, by a wrong survivor or a failed assertion. A mutant that passes, an edit
# that changes nothing, or a run without a verdict fails the target. queue-mutants-broken is its own
# test: an edit that keeps the function, which must survive, so that target must fail.
QUEUE_MUTANTS_OUT := $(BUILD)/bench/queue_mutants
QUEUE_MUTANTS     := 1 2 3 4
QUEUE_MUTANT_1 := s/write_data = queue_data\[read_pointer\];/write_data = queue_data[write_pointer];/
QUEUE_MUTANT_2 := s/read_pointer <= read_pointer + 1'b1;/read_pointer <= read_pointer;/
QUEUE_MUTANT_3 := s/assign direct_write = candidate_write \&\& !writes_waiting \&\& !survivor_read;/assign direct_write = candidate_write \&\& !survivor_read;/
QUEUE_MUTANT_4 := s/address = queue_address\[read_pointer\];/address = queue_address[write_pointer];/
QUEUE_MUTANT_broken := s/read_pointer <= read_pointer + 1'b1;/read_pointer <= 1'b1 + read_pointer;/

define queue_mutant
.PHONY: queue-mutant-$(1)
queue-mutant-$(1):
	@rm -rf $(QUEUE_MUTANTS_OUT)/m$(1) && mkdir -p $(QUEUE_MUTANTS_OUT)/m$(1)/rtl
	@cp $(BENCH_RTL) $(QUEUE_MUTANTS_OUT)/m$(1)/rtl/
	sed -i -e "$(QUEUE_MUTANT_$(1))" $(QUEUE_MUTANTS_OUT)/m$(1)/rtl/dr_event_buffer.sv
	@! cmp -s rtl/dr_event_buffer.sv $(QUEUE_MUTANTS_OUT)/m$(1)/rtl/dr_event_buffer.sv || { echo 'QUEUE MUTANT $(1): the edit changed nothing'; exit 2; }
	$$(call bench_inputs,$(QUEUE_MUTANTS_OUT)/m$(1),$(addprefix $(QUEUE_MUTANTS_OUT)/m$(1)/rtl/,$(notdir $(BENCH_RTL))),6,throughput)
	-$$(call simulate_netlist,dr_tb,$(QUEUE_MUTANTS_OUT)/m$(1),DR_CELLS_PER_TILE=6)
	@cd $(QUEUE_MUTANTS_OUT)/m$(1) && verdict=$$$$(grep '^BENCH' sim.log | tail -1); \
	    if [ -z "$$$$verdict" ]; then echo "QUEUE MUTANT $(1): the run gave no verdict"; exit 1; fi; \
	    if [ "$$$$verdict" = "BENCH PASS" ] && ! grep -q '^ERROR' sim.log; then echo "QUEUE MUTANT $(1) SURVIVED"; exit 1; fi; \
	    echo "QUEUE MUTANT $(1) KILLED ($$$$verdict, $$$$(grep -c '^ERROR' sim.log) error lines)"
endef

$(foreach mutant,$(QUEUE_MUTANTS) broken,$(eval $(call queue_mutant,$(mutant))))

.PHONY: queue-mutants queue-mutants-broken
queue-mutants: $(addprefix queue-mutant-,$(QUEUE_MUTANTS))
queue-mutants-broken: queue-mutant-broken
