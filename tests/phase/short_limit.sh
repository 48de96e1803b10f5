#!/bin/bash
# Netlist rate-switch run with a phase limit above the fast half period
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
output=$(mktemp)
trap 'rm -f "$output"' EXIT

# the fast source's half period is 625 ps, so a 700 ps limit must fail
echo "short limit: running the netlist with a 700 ps phase limit"
python3 "$root/scripts/phase_netlist.py" --phase-min-ps 700 --build "$root/build/nakuru_hcs/phase_netlist_short" "$@" | tee "$output"
status=${PIPESTATUS[0]}

if [ "$status" -eq 1 ] && grep -q "^PHASE SHORT" "$output" && grep -q "^PHASE FAIL" "$output"; then
  echo "short limit: PASS, the check failed on phases under 700 ps"
  exit 0
fi
echo "short limit: FAIL, expected a failed run with short phases (exit $status)"
exit 1
