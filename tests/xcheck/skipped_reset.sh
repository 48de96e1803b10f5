#!/bin/bash
# Reset check with the DFI reset never asserted
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
output=$(mktemp)
trap 'rm -f "$output"' EXIT

# run the check without the DFI reset, other options as given
echo "skipped reset: running with dfi_rst_n held high"
python3 "$root/scripts/reset_xcheck.py" --skip-reset dfi "$@" | tee "$output"
status=${PIPESTATUS[0]}

# expect unknown DFI outputs and a failed run
if [ "$status" -eq 1 ] && grep -qE "^XCHECK ERROR .* dfi[01]_" "$output" && grep -q "^XCHECK FAIL" "$output"; then
  echo "skipped reset: PASS, the check failed on unknown DFI outputs"
  exit 0
fi
echo "skipped reset: FAIL, expected a failed run with unknown DFI outputs (exit $status)"
exit 1
