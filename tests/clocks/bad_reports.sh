#!/bin/bash
# Clock report checks on broken copies of the flow's clock reports
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/nakuru_hcs}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

for report in "$build/cts/clocks.rpt" "$build/final/clocks.rpt"; do
  if [ ! -f "$report" ]; then
    echo "bad reports: FAIL, no $report (make cts_clocks final_clocks)"
    exit 1
  fi
done

# Copy the reports, apply one edit (none: delete the report) and run the clock checks
run_checks() {
  local stage=$1 edit=$2
  rm -rf "$work/build"
  mkdir -p "$work/build/cts" "$work/build/final"
  cp "$build/cts/clocks.rpt" "$work/build/cts/"
  cp "$build/final/clocks.rpt" "$work/build/final/"
  if [ "$edit" = none ]; then
    rm "$work/build/$stage/clocks.rpt"
  elif [ -n "$edit" ]; then
    sed -i -E "$edit" "$work/build/$stage/clocks.rpt"
  fi
  python3 "$root/scripts/own_checks.py" --only-clocks --build "$work/build"
}

# Check the keys on the unbroken reports, so that a key which misses already proves nothing
echo "bad reports: checking the unbroken reports of $build"
baseline=$(run_checks final "")
keys="skew_apb_clk_registers_final skew_dfi_clk_srams_cts skew_dfi_clk_registers_final mux_gating_final mux_gating_cts"
for key in $keys; do
  if ! grep -qE "^own_checks: $key +pass" <<< "$baseline"; then
    echo "$baseline"
    echo "bad reports: FAIL, $key does not pass on the unbroken reports"
    exit 1
  fi
done

# Apply one edit and expect the named key to miss
expect_miss() {
  local name=$1 key=$2 stage=$3 edit=$4
  echo "bad reports: $name"
  output=$(run_checks "$stage" "$edit")
  if grep -qE "^own_checks: $key +MISS" <<< "$output"; then
    grep -E "^own_checks: $key +MISS" <<< "$output"
    echo "bad reports: $name: PASS, $key missed"
  else
    echo "$output"
    echo "bad reports: $name: FAIL, expected $key to miss"
    failures=$((failures + 1))
  fi
}

# a figure over the 60 ps limit
expect_miss "APB register skew of 75 ps" skew_apb_clk_registers_final final \
  's/^(skew apb registers rise fast_slow derates off: .*, spread )[-0-9.]+ ps/\175.0 ps/'

# a line that the check cannot read
expect_miss "DFI SRAM line without its spread" skew_dfi_clk_srams_cts cts \
  's/^(skew dfi srams fall slow_fast derates on: .*), spread [-0-9.]+ ps/\1/'

# missing sections
expect_miss "no DFI register lines without derates" skew_dfi_clk_registers_final final \
  '/^skew dfi registers .* derates off:/d'
expect_miss "no gating line for the slow gate" mux_gating_final final \
  '/^mux u_slow_gate fast_fast:/d'

# a gating check that the timer no longer finds, as under case analysis on the enables
expect_miss "no gating setup check at the fast gate" mux_gating_final final \
  's/^(mux u_fast_gate slow_slow: .*gating setup slack )[-0-9.]+ ps/\1none ps/'

# a gating slack that is not positive
expect_miss "gating hold slack of -3 ps" mux_gating_cts cts \
  's/^(mux u_fast_gate slow_fast: .*gating hold slack )[-0-9.]+ ps/\1-3.00 ps/'

# a missing report
expect_miss "no clock report after the tree" mux_gating_cts cts none

if [ "$failures" -eq 0 ]; then
  echo "bad reports: PASS, every broken report was caught"
  exit 0
fi
echo "bad reports: FAIL, $failures broken report(s) passed"
exit 1
