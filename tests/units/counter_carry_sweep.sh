#!/bin/sh
# Run the counter bench on every carry of every counter read from the wrong byte_full, one run each
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/units/counters_sweep}
threads=${THREADS:-4}
rm -rf "${out:?}"
mkdir -p "$out/rtl" "$out/runs"
cd "$root"

# Copy of dr_regs whose carry into byte part of counter mutant_counter reads
# byte_full[source_counter][source_byte], all four chosen by plusargs; none by default
cat > "$out/select.sv" <<'EOF'
  int mutant_counter = -1;
  int mutant_part = 0;
  int source_counter = 0;
  int source_byte = 0;
  initial begin
    void'($value$plusargs("mutant_counter=%d", mutant_counter));
    void'($value$plusargs("mutant_part=%d", mutant_part));
    void'($value$plusargs("source_counter=%d", source_counter));
    void'($value$plusargs("source_byte=%d", source_byte));
  end
EOF
cp rtl/dr_pkg.sv rtl/dr_regs.sv "$out/rtl/"
sed -i -e "/localparam int COUNTERS = 10;/r $out/select.sv" \
  -e 's/byte_full\[index\]\[part-1\];/((index == mutant_counter \&\& part == mutant_part) ? byte_full[source_counter][source_byte] : byte_full[index][part-1]);/' \
  "$out/rtl/dr_regs.sv"
if [ "$(grep -c 'mutant_counter' "$out/rtl/dr_regs.sv")" != 3 ]; then
  echo "the edits did not apply to dr_regs.sv"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j "$threads" --top-module dr_regs_counters_tb \
    -Mdir "$out/obj" -o tb "$out/rtl/dr_pkg.sv" "$out/rtl/dr_regs.sv" tests/units/dr_regs_counters_tb.sv \
    > "$out/build.log" 2>&1; then
  grep '%Error' "$out/build.log" | head -n 5
  echo "SWEEP FAIL: build"
  exit 1
fi

# The copy with no mutant chosen must pass
"$out/obj/tb" > "$out/none.log" 2>&1 || true
if [ "$(grep -v '^-' "$out/none.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "SWEEP FAIL: the copy fails with no mutant chosen"
  exit 1
fi

# counter, byte, source counter, source byte: every other counter's byte below, and every other byte
# of the counter's own
for counter in 0 1 2 3 4 5 6 7 8 9; do
  for part in 1 2 3; do
    below=$((part - 1))
    for source in 0 1 2 3 4 5 6 7 8 9; do
      [ "$source" = "$counter" ] || echo "$counter $part $source $below"
    done
    for byte in 0 1 2; do
      [ "$byte" = "$below" ] || echo "$counter $part $counter $byte"
    done
  done
done > "$out/mutants.txt"

xargs -P "$threads" -L 1 sh -c \
  '"$0/obj/tb" +mutant_counter=$1 +mutant_part=$2 +source_counter=$3 +source_byte=$4 > "$0/runs/$1_$2_$3_$4.log" 2>&1 || true' \
  "$out" < "$out/mutants.txt"

# One line a mutant: caught with its first wrong reading, or survived
status=0
while read -r counter part source byte; do
  log="$out/runs/${counter}_${part}_${source}_${byte}.log"
  verdict=$(grep -v '^-' "$log" | tail -n 1)
  case $verdict in
    "BENCH FAIL"*)
      echo "counter $counter byte $part from byte_full[$source][$byte]: caught, $(grep -m 1 '^ERROR' "$log" | sed 's/^ERROR: //')"
      ;;
    "BENCH PASS")
      echo "counter $counter byte $part from byte_full[$source][$byte]: SURVIVED"
      status=1
      ;;
    *)
      echo "counter $counter byte $part from byte_full[$source][$byte]: no verdict"
      status=1
      ;;
  esac
done < "$out/mutants.txt" > "$out/summary.txt"
cat "$out/summary.txt"
caught=$(grep -c ': caught' "$out/summary.txt" || true)
echo "$caught of $(wc -l < "$out/mutants.txt") caught"
if [ "$status" = 0 ]; then
  echo "SWEEP PASS"
else
  echo "SWEEP FAIL"
fi
exit $status
