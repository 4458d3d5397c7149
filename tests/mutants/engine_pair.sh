#!/bin/bash
# Runs the Kalman engine against a copy whose f0_pc loads in every cycle (top mutant 90), on random
# inputs in four settings. Outputs may differ only in the residuals of an idle output within 40
# cycles of a reset. Then a copy whose f0_pc loads one cycle late, which changes the refits, must
# fail. Not part of CI.
set -u
cd "$(dirname "$0")/../.."
build=${ENGINE_PAIR_BUILD:-build/mutants/engine_pair}
mkdir -p "$build"

# the two copies, made from the frozen RTL
python3 - "$build" <<'PYTHON'
import sys
build = sys.argv[1]
source = open('rtl/dr_kalman_engine.sv').read().replace('module dr_kalman_engine\n', 'module dr_kalman_engine_copy\n', 1)
load = '      f0_pc <= n0_pc;\n'
anchor = '  // ---------------------------------------------------------------------------------------------\n  // Scale of the innovation matrix'
assert source.count(load) == 1 and source.count(anchor) == 1

every_cycle = source.replace(load, '').replace(anchor, '  always_ff @(posedge clk) begin\n    f0_pc <= n0_pc;\n  end\n\n' + anchor)
late = source.replace(load, '').replace(anchor, '  always_ff @(posedge clk) begin\n    if (step_f[0]) begin\n      f0_pc <= n0_pc;\n    end\n  end\n\n' + anchor)
open(build + '/every_cycle.sv', 'w').write(every_cycle)
open(build + '/late.sv', 'w').write(late)
PYTHON

for copy in every_cycle late; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module engine_pair_tb -Mdir "$build/$copy" \
      rtl/dr_pkg.sv rtl/dr_refit_pkg.sv rtl/dr_kalman_multiplier.sv rtl/dr_kalman_reciprocal.sv \
      rtl/dr_kalman_engine.sv "$build/$copy.sv" tests/mutants/engine_pair_tb.sv > "$build/$copy.build.log" 2>&1 \
      || { tail -20 "$build/$copy.build.log"; echo "ENGINE PAIR FAIL: build of $copy"; exit 1; }
done

# record share in percent, reset odds, seed
status=0
for setting in "40 20000 1" "90 2000 2" "15 200 3" "100 50000 4"; do
  set -- $setting
  log="$build/every_cycle_$3.log"
  "$build/every_cycle/Vengine_pair_tb" +cycles=5000000 +record_percent=$1 +reset_odds=$2 +verilator+seed+$3 > "$log" 2>&1
  echo "records $1%, resets 1 in $2, seed $3: $(grep -E 'cycles,' "$log")"
  grep -q '^PAIR PASS' "$log" || { grep -E '^(ERROR|PAIR)' "$log" | head -4; status=1; }
done

# the bad input
log="$build/late.log"
"$build/late/Vengine_pair_tb" +cycles=200000 +verilator+seed+1 > "$log" 2>&1
echo "late copy: $(grep -E 'cycles,' "$log")"
if ! grep -q '^PAIR FAIL' "$log"; then
  echo "ENGINE PAIR FAIL: the late copy passed"
  exit 1
fi

if [ $status = 0 ]; then echo "ENGINE PAIR PASS"; else echo "ENGINE PAIR FAIL"; fi
exit $status
