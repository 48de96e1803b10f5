#!/bin/bash
# Rate-switch run with the DFI clock mux phases measured
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/nakuru_hcs/phase}")
shift || true
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

# build the bench with the checker bound to the mux
echo "phase: building in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -Irtl \
  --top-module nakuru_phase_tb -Mdir "$build/obj" \
  rtl/nk_pkg.sv $(ls rtl/*.sv | grep -v -x rtl/nk_pkg.sv) rtl/macros/*.sv \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/nk_tb_pkg.sv $(ls tb/*.sv | grep -v -x tb/nk_tb_pkg.sv) \
  tests/phase/nk_phase_checker.sv tests/phase/nakuru_phase_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "phase: FAIL, build failed"; exit 1; }

# run the rate switch, extra plusargs last
echo "phase: running +test=rate_switch $*"
status=0
"$build/obj/Vnakuru_phase_tb" +test=rate_switch +seed=8 "$@" +period_ns=0.909 > "$build/run.log" 2>&1 || status=$?
grep -E "^PHASE|BENCH|ERROR|rate (slow|fast)" "$build/run.log" | head -60

if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$build/run.log"; then
  echo "phase: FAIL, the rate-switch run did not pass (exit $status)"
  exit 1
fi
if [ "$(grep -c '^PHASE PASS' "$build/run.log")" -ne 1 ] || grep -q "^PHASE FAIL" "$build/run.log"; then
  echo "phase: FAIL, see $build/run.log"
  exit 1
fi
echo "phase: PASS"
