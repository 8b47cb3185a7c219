#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : clock tree checks in every mode and corner
# ----------------------------------------------------------------------------
# Usage: tests/clocks/run.sh [--negative] [LAYOUT]   (default DMC_FINAL)
set -u
cd "$(dirname "$0")/../.."

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
layout=${1:-${DMC_FINAL:-build/flow/results/asap7/dmc/eco/6_final.odb}}
out=${DMC_TEST_OUT:-build/tests/clocks}
mkdir -p "$out"

fail() {
  echo "clock tree: FAIL ($*)"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad not found"
[ -f "$layout" ] || fail "no layout at $layout"

check() {
  DMC_LAYOUT=$1 DMC_MODE=$2 DMC_CORNER=$3 timeout 1200 \
    openroad -no_init -threads 4 -exit tests/clocks/tree.tcl > "$4" 2>&1
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

if [ $negative -eq 0 ]; then
  failed=0
  for corner in SS FF; do
    for mode in func shift capture; do
      log=$out/${mode}_$corner.log
      check "$layout" $mode $corner "$log"
      status=$?
      grep -E '^(parasitics|FAIL|figure)' "$log"
      if [ $status -ne 0 ] || ! grep -q "^clock tree check $mode $corner: all passed" "$log"; then
        echo "clock tree: $mode $corner failed (exit $status), see $log"
        failed=$((failed + 1))
      fi
    done
  done
  [ $failed -eq 0 ] || fail "$failed of 6 runs"
  echo "clock tree: all 6 runs passed"
  exit 0
fi

# ----------------------------------------------------------------------------
# Negative
# ----------------------------------------------------------------------------

# Eight buffers in front of a write clock pin on the nclk tree must break
# the skew limit of that tree alone.
copy=$out/slow_pin.odb
rm -f "$copy"
DMC_LAYOUT=$layout DMC_SLOW_LAYOUT=$copy DMC_SLOW_MACRO=u_wdb0.u_ram DMC_SLOW_PIN=wclk DMC_SLOW_STAGES=8 \
  timeout 600 openroad -no_init -exit tests/clocks/slow_pin.tcl > "$out/slow_pin.edit.log" 2>&1
[ $? -eq 0 ] && [ -f "$copy" ] || fail "layout copy, see $out/slow_pin.edit.log"
grep 'behind' "$out/slow_pin.edit.log"

# The original is timed too, so a tree that already fails cannot pass
# this run by itself.
check "$layout" func SS "$out/original.log"
check "$copy" func SS "$out/slow_pin.log"
status=$?
grep -E '^(parasitics|FAIL|figure)' "$out/slow_pin.log"
skew_of() {
  awk '$1 == "figure" && $4 == "nclk_occ" { print $NF }' "$1"
}
original=$(skew_of "$out/original.log")
delayed=$(skew_of "$out/slow_pin.log")
echo "nclk_occ skew: ${original:-none} ps as built, ${delayed:-none} ps with the delayed pin"
if [ $status -ne 0 ] && grep -q '^FAIL  nclk_occ skew' "$out/slow_pin.log" \
   && [ -n "$original" ] && [ -n "$delayed" ] && awk -v a="$original" -v b="$delayed" 'BEGIN { exit !(b > a) }'; then
  echo "clock tree negative: the delayed u_wdb0.u_ram/wclk failed as expected"
  exit 0
fi
fail "the copy with a delayed u_wdb0.u_ram/wclk was not caught by the nclk_occ skew check"
