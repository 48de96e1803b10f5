#!/bin/bash
# Equivalence of one RTL unit at two commits
# Usage: tools/equivalence_unit.sh GOLDEN_COMMIT CANDIDATE_COMMIT TOP WORK FILE...
# The golden is the unit's RTL at GOLDEN_COMMIT, written as a reference; the
# candidate is the unit's RTL at CANDIDATE_COMMIT, synthesized with its stages
# as hints. Registers are matched freely, so arrays written as memories or as
# registers of their own can be compared.
set -euo pipefail

golden=$1 candidate=$2 top=$3 work=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Take the SS libraries as the flow does, RVT first, macros last
libs=()
for vt in RVT LVT SLVT; do
  for lib in "$lib_dir"/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*; do
    libs+=(--lib "$lib")
  done
done
for macro in fakeram_256x64 fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64; do
  libs+=(--lib "$lib_dir/$macro.lib")
done

# Check out both versions of the files
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/in" "$work/out"
for file in "$@"; do
  git -C "$root" show "$golden:$file" > "$work/golden/$(basename "$file")"
  git -C "$root" show "$candidate:$file" > "$work/candidate/$(basename "$file")"
done

echo "unit equivalence: $top, golden $golden, candidate $candidate"
gatesyn ref --top "$top" "${libs[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.v.findings" \
  $(for file in "$@"; do echo "$work/golden/$(basename "$file")"; done) > "$work/reference.log" 2>&1
gatesyn --top "$top" "${libs[@]}" --same-polarity --stages "$work/in/stages" -o "$work/in/net.v" \
  $(for file in "$@"; do echo "$work/candidate/$(basename "$file")"; done) > "$work/synthesis.log" 2>&1

# Write the job from the project's template, with the unit's one clock
quoted=$(for ((i = 1; i < ${#libs[@]}; i += 2)); do printf "'%s', " "${libs[$i]}"; done)
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@CLOCKS@|'clk'|" \
    -e "s|@HINTS@|'in/stages'|" -e "s|@THREADS@|4|" -e "s|@BUDGET@|1500|" \
    "$root/tools/equivalence_job.yaml" > "$work/job.yaml"

# Hold scan enable only where the unit has one
if ! grep -q "input.* scan_en;" "$work/in/ref.v"; then
  sed -i '/^constants: {scan_en: 0}/d' "$work/job.yaml"
fi
cd "$work"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
grep -h "Verdict" out/run.log | tail -1
if [ "$status" -ne 0 ]; then
  echo "unit equivalence: FAIL, exit $status"
  exit 1
fi
echo "unit equivalence: PASS"
