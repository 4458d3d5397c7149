#!/bin/sh
# Lint the peripheral modules and run their unit testbenches
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PERIPH_BUILD:-$root/build/periph}
threads=${THREADS:-4}
cell_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ao_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
inverter_lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
rtl=${PERIPH_RTL:-$root/rtl}
benches=${PERIPH_BENCHES:-"dr_tap dr_mbist dr_axi_regs dr_regs_counters"}
lint=${PERIPH_LINT:-1}
mkdir -p "$out"
cd "$root"

modules="dr_sync dr_reset_sync dr_clock_gate dr_scan_control dr_axi_slave dr_regs dr_tap dr_mbist"
sources="$rtl/dr_pkg.sv $rtl/dr_sync.sv $rtl/dr_reset_sync.sv $rtl/dr_clock_gate.sv $rtl/dr_scan_control.sv"
sources="$sources $rtl/dr_axi_slave.sv $rtl/dr_regs.sv $rtl/dr_tap.sv $rtl/dr_mbist.sv"

if [ "$lint" = 1 ]; then

# Lint, every module as a top
# The synchronizers reset asynchronously and everything else synchronously on the same core reset,
# so SYNCASYNCNET is expected.
for module in $modules; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET \
    --top-module "$module" $sources tests/units/icg_cell_model.sv tests/units/simple_cell_models.sv > "$out/lint_$module.log" 2>&1 \
    || { cat "$out/lint_$module.log"; exit 1; }
done
echo "lint: verilator clean"

for module in $modules; do
  yosys -q -l "$out/slang_$module.log" -p "read_liberty -lib $cell_lib; read_liberty -lib $ao_lib; read_liberty -lib $inverter_lib; read_slang $sources --top $module; hierarchy -check -top $module; proc; check -assert"
done
echo "lint: read_slang clean"

fi

# Unit testbenches
run_bench() {
  name=$1
  shift
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-DECLFILENAME -j "$threads" --top-module "${name}_tb" \
      -Mdir "$out/$name" -o tb "$@" "tests/units/${name}_tb.sv" > "$out/$name/build.log" 2>&1; then
    grep '%Error' "$out/$name/build.log" | head -n 5
    echo "$name: FAIL (build)"
    return 1
  fi
  "$out/$name/tb" > "$out/$name/run.log" 2>&1 || true
  grep -v '^-' "$out/$name/run.log"
  if [ "$(grep -v '^-' "$out/$name/run.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "$name: FAIL"
    return 1
  fi
  echo "$name: PASS"
}

status=0
for bench in $benches; do
  case $bench in
    dr_tap)
      run_bench dr_tap "$rtl/dr_sync.sv" "$rtl/dr_tap.sv" || status=1
      ;;
    dr_mbist)
      run_bench dr_mbist "$rtl/dr_sync.sv" "$rtl/dr_mbist.sv" || status=1
      ;;
    dr_axi_regs)
      run_bench dr_axi_regs "$rtl/dr_pkg.sv" tests/units/icg_cell_model.sv tests/units/simple_cell_models.sv "$rtl/dr_reset_sync.sv" \
        "$rtl/dr_clock_gate.sv" "$rtl/dr_axi_slave.sv" "$rtl/dr_regs.sv" || status=1
      ;;
    dr_regs_counters)
      run_bench dr_regs_counters "$rtl/dr_pkg.sv" "$rtl/dr_regs.sv" || status=1
      ;;
    *)
      echo "unknown bench $bench"
      status=1
      ;;
  esac
done
exit $status
