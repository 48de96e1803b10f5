#!/bin/bash
# Scan shift on a netlist copy with one chain short by a flop
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
chain=5
output=$(mktemp)
trap 'rm -f "$output"' EXIT

# run the shift with the chain broken, netlist and chain file as given
echo "broken chain: shifting with chain $chain skipping one flop"
python3 "$root/scripts/scan_shift.py" --break-chain $chain "$@" | tee "$output"
status=${PIPESTATUS[0]}

# expect exactly that chain to fail in simulation, and the run to fail
failed=$(grep -cE "^scan: chain +[0-9]+ +[a-z]+ +FAIL" "$output")
if [ "$status" -eq 1 ] && [ "$failed" -eq 1 ] && grep -qE "^scan: chain +$chain +[a-z]+ +FAIL" "$output" \
    && grep -q "^scan: FAIL" "$output"; then
  echo "broken chain: PASS, the shift failed on chain $chain alone"
  exit 0
fi
echo "broken chain: FAIL, expected a failed run with chain $chain alone failing (exit $status, $failed chains failed)"
exit 1
