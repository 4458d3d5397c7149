#!/bin/bash
# Four-state reset check of the top: no control output may be unknown once reset has acted.
# Extra arguments go to the simulator, for example +check_from_start to see the check fail.
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/verify/xcheck_rtl
mkdir -p "$out"
{
  echo rtl/dr_pkg.sv
  echo rtl/dr_refit_pkg.sv
  ls rtl/*.sv | grep -v -e '/dr_pkg.sv$' -e '/dr_refit_pkg.sv$'
  echo tb/dr_tb_pkg.sv
  echo tb/fakeram_256x64.sv
  echo tb/dr_xcheck_tb.sv
} > "$out/files.f"

# kit cells in the RTL (clock gate, reset bypass) come from the kit's own models
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell"
poppy sim -f "$out/files.f" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  --top dr_xcheck_tb --seed 1 --threads 4 --build-threads 4 "$@" 2>&1 | tee "$out/run.log"
grep -q "XCHECK PASS" "$out/run.log"
