#!/usr/bin/env bash
# Timed simulation in Poppy with SDF
# Called as timed_sim.sh FILE_LIST TOP BUILD_DIR PLUSARGS..., with SDF_FILE,
# SDF_SCOPE and SDF_SIDE (min or max) set, and SDF_EMPTY_VALUES to the
# number of empty path values that the SDF holds. It prints the bench's
# output and the annotation summary, and exits non-zero on a bench failure
# or on any SDF entry that was not applied.
set -euo pipefail

file_list=$1
top=$2
build=$3
shift 3
simulator=${SIM:-poppy}
sdf=${SDF_FILE:?SDF_FILE is not set}
scope=${SDF_SCOPE:?SDF_SCOPE is not set}
side=${SDF_SIDE:?SDF_SIDE is not set}
command -v "$simulator" > /dev/null || { echo "timed_sim.sh: no $simulator" >&2; exit 1; }
[ -f "$sdf" ] || { echo "timed_sim.sh: missing $sdf" >&2; exit 1; }
mkdir -p "$build"
log=$build/poppy.log
rm -f "$log"

# Run with the cell models' specify blocks, from X
status=0
timeout "${TIME_LIMIT:-1800}" "$simulator" sim -f "$file_list" --top "$top" --seed "${SEED:-1}" \
  --cache "$build/poppy" -sdf "$side:$scope=$sdf" -tchk_report "$build/timing_checks.txt" "$@" \
  > "$log" 2>&1 || status=$?
grep -v -E '^\S+:[0-9]+: warning: ' "$log" | grep -v -E '^poppy: warning: [0-9]+ more like' || true

# Require every cell, path and wire of the SDF to be applied
summary=$(grep -E '^\[sdf\] ' "$log" || true)
if [ "$(printf '%s\n' "$summary" | grep -c '^\[sdf\]')" != 1 ]; then
  echo "timed_sim: FAIL annotation, no single SDF summary in $log"
  exit 1
fi
taken=$(printf '%s' "$summary" | sed -n 's/^\[sdf\] [^(]*(\([A-Za-z]*\), scope .*/\1/p' | tr 'A-Z' 'a-z')
if [ "$taken" != "$side" ]; then
  echo "timed_sim: FAIL annotation, the simulator took the ${taken:-unknown} values, not the $side ones"
  exit 1
fi
pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); TIMINGCHECK ([0-9]+) \(([0-9]+) applied\); empty selected delval components ([0-9]+); negative delays clamped ([0-9]+); skipped constructs ([0-9]+); parse errors ([0-9]+); (.*)$'
if [[ ! $summary =~ $pattern ]]; then
  echo "timed_sim: FAIL annotation, unparsed SDF summary"
  exit 1
fi
negative_checks=${BASH_REMATCH[16]}
read -r matched cells not_found mismatched iopaths applied wires wires_applied unresolved checks checks_applied empty \
  clamped skipped errors <<< "${BASH_REMATCH[*]:1:15}"
echo "timed_sim: SDF $side values, $matched of $cells cells, $applied of $iopaths paths, $wires_applied of $wires wires," \
  "$checks_applied of $checks checks applied, $empty path values empty, $clamped negative delays clamped"
echo "timed_sim: negative timing checks, $negative_checks"
if [ "$matched" != "$cells" ] || [ "$not_found" != 0 ] || [ "$mismatched" != 0 ] || [ "$applied" != "$iopaths" ] \
    || [ "$wires_applied" != "$wires" ] || [ "$unresolved" != 0 ] || [ "$checks_applied" != "$checks" ] \
    || [ "$clamped" != 0 ] || [ "$skipped" != 0 ] || [ "$errors" != 0 ] || [ "$empty" != "${SDF_EMPTY_VALUES:-0}" ]; then
  echo "timed_sim: FAIL annotation, some SDF entries were not applied"
  exit 1
fi

# Count the timing check violations, which are reported and do not fail the run
checks=$(grep -E '^\[tchk\] ' "$log" || true)
echo "timed_sim: ${checks:-no timing check summary}"
unit=$(printf '%s' "$checks" | sed -n 's/.*unit \([0-9]*[a-z]*\)).*/\1/p')
if [ -f "$build/timing_checks.txt" ]; then
  awk -F '\t' -v unit="$unit" 'NR > 1 { count++; kinds[$4]++; if (count == 1 || $1 < first) first = $1; if ($1 > last) last = $1 }
    END { if (count) { line = ""; for (kind in kinds) line = line " " kind " " kinds[kind];
      printf "timed_sim: violations from %d to %d units of %s:%s\n", first, last, unit, line } }' \
    "$build/timing_checks.txt"
fi
exit "$status"
