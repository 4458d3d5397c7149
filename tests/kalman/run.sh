#!/bin/bash
# Builds the Kalman engine's unit bench, runs it on the model's vectors, then on a copy with one
# expected residual changed, which must fail. Then the same for the multiply-add unit's bench, whose
# second run changes one expected product.
set -u
cd "$(dirname "$0")/../.."
build=build/kalman/sim
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module kalman_tb -Mdir "$build/obj" \
    rtl/dr_pkg.sv rtl/dr_refit_pkg.sv rtl/dr_kalman_multiplier.sv rtl/dr_kalman_reciprocal.sv \
    rtl/dr_kalman_engine.sv tests/kalman/kalman_tb.sv > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; echo "KALMAN BENCH FAIL: build"; exit 1; }

# model vectors
"$build/obj/Vkalman_tb" +vectors=tests/kalman/vectors.txt > "$build/good.log" 2>&1
grep -E '^(latency|FIGURE|BENCH)' "$build/good.log"
if ! grep -q '^BENCH PASS' "$build/good.log" || grep -q '^BENCH FAIL' "$build/good.log"; then
    echo "KALMAN BENCH FAIL: model vectors"
    exit 1
fi

# the same vectors with the last residual digit of the 100th refit changed
awk '/^refit/ { count++ } /^refit/ && count == 100 { last = substr($6, 18, 1); digit = (last == "0") ? "1" : "0";
     $6 = substr($6, 1, 17) digit } { print }' tests/kalman/vectors.txt > "$build/wrong.txt"
"$build/obj/Vkalman_tb" +vectors="$build/wrong.txt" > "$build/wrong.log" 2>&1
grep -E '^BENCH' "$build/wrong.log" | head -3
if grep -q '^BENCH PASS' "$build/wrong.log" || ! grep -q '^BENCH FAIL' "$build/wrong.log"; then
    echo "KALMAN BENCH FAIL: a wrong vector passed"
    exit 1
fi

# multiply-add unit
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module multiplier_tb -Mdir "$build/multiplier" \
    rtl/dr_pkg.sv rtl/dr_refit_pkg.sv rtl/dr_kalman_multiplier.sv tests/kalman/multiplier_tb.sv \
    > "$build/multiplier_build.log" 2>&1 \
    || { tail -20 "$build/multiplier_build.log"; echo "KALMAN BENCH FAIL: multiplier build"; exit 1; }
"$build/multiplier/Vmultiplier_tb" > "$build/multiplier.log" 2>&1
grep -E '^(FIGURE|BENCH)' "$build/multiplier.log" | head -3
if ! grep -q '^BENCH PASS' "$build/multiplier.log" || grep -q '^BENCH FAIL' "$build/multiplier.log"; then
    echo "KALMAN BENCH FAIL: multiplier"
    exit 1
fi
"$build/multiplier/Vmultiplier_tb" +wrong > "$build/multiplier_wrong.log" 2>&1
grep -E '^BENCH' "$build/multiplier_wrong.log" | head -2
if grep -q '^BENCH PASS' "$build/multiplier_wrong.log" || ! grep -q '^BENCH FAIL' "$build/multiplier_wrong.log"; then
    echo "KALMAN BENCH FAIL: a wrong product passed"
    exit 1
fi
echo "KALMAN BENCH PASS"
