#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_own.sh : the project's own checks, against the listed misses
# ----------------------------------------------------------------------------
# Usage: tests/run_own.sh NAME...  (names from the table below)
# A check listed in tests/pending must still fail; one that passes while
# listed, or fails while unlisted, fails this script.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/tests

declare -A command=(
  [refmodel]="python3 model/dmc_ref.py --selftest"
  [occ]="bash tests/occ/run.sh"
  [xcheck]="bash tests/xcheck/run.sh"
  [floorplan]="make --no-print-directory -f flow.mk place-check"
  [floorplan-negative]="make --no-print-directory -f flow.mk place-check-test"
  [scan-shift]="bash tests/scan/run.sh"
  [scan-shift-negative]="bash tests/scan/run.sh --negative"
  [clock-tree]="bash tests/clocks/run.sh --part tree"
  [clock-insertion]="bash tests/clocks/run.sh --part insertion"
  [clock-tree-negative]="bash tests/clocks/run.sh --negative"
  [layout-final]="bash tests/layout/run.sh"
  [layout-final-negative]="bash tests/layout/run.sh --negative"
)

listed() {
  grep -qE "^$1[[:space:]]" tests/pending 2>/dev/null
}

passed=0
failed=0
misses=0
for name in "$@"; do
  if [ -z "${command[$name]:-}" ]; then
    echo "own check $name: unknown"
    failed=$((failed + 1))
    continue
  fi
  log=build/tests/$name.log
  if ${command[$name]} > "$log" 2>&1; then
    if listed "$name"; then
      echo "own check $name: passed but is listed in tests/pending; remove its row"
      failed=$((failed + 1))
    else
      echo "own check $name: pass"
      passed=$((passed + 1))
    fi
  else
    tail -5 "$log" | sed 's/^/  | /'
    if listed "$name"; then
      echo "own check $name: listed miss ($(grep -E "^$name[[:space:]]" tests/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//'))"
      misses=$((misses + 1))
    else
      echo "own check $name: FAIL, see $log"
      failed=$((failed + 1))
    fi
  fi
done

echo "own checks: $passed pass, $misses listed misses, $failed unexpected"
[ "$failed" -eq 0 ]
