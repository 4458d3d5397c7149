#!/bin/sh
# Run each unit testbench once on a deliberately broken copy of the RTL; each run must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PERIPH_BUILD:-$root/build/periph}/broken
cd "$root"

# bench, file, edit, what the edit breaks
broken() {
  bench=$1
  file=$2
  edit=$3
  what=$4
  copy="$out/$bench/rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  sed -i "$edit" "$copy/$file"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "$bench: the edit changed nothing in $file"
    return 1
  fi
  if PERIPH_RTL="$copy" PERIPH_BENCHES="$bench" PERIPH_LINT=0 PERIPH_BUILD="$out/$bench" \
      sh tests/units/run.sh > "$out/$bench/log" 2>&1; then
    echo "$bench: passed with $what"
    return 1
  fi
  grep -m 3 'ERROR' "$out/$bench/log" || true
  echo "$bench: fails with $what, as it must"
}

status=0
broken dr_tap dr_tap.sv "s/status_shift <= done_tck ? {mbist_result, 1'b1} : '0;/status_shift <= {mbist_result, done_tck};/" \
  "the result captured without the done flag" || status=1
broken dr_mbist dr_mbist.sv "s/if (mismatch\[macro\] && !fail\[macro\]) begin/if (mismatch[macro]) begin/" \
  "the last failing address kept instead of the first" || status=1
broken dr_axi_regs dr_regs.sv "s/assign counter_clear = clear_armed \& {COUNTERS{reg_write}};/assign counter_clear = {COUNTERS{reg_write}};/" \
  "a counter clear taken at both core edges of the write" || status=1
broken dr_regs_counters dr_regs.sv "s/byte_full\[index\]\[part-1\];/byte_full[(index == 3 \&\& part == 3) ? 2 : index][part-1];/" \
  "the top byte of CANDIDATES_OUTSIDE carried on byte_full[2][2] of CANDIDATES_DROPPED" || status=1
exit $status
