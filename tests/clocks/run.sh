#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : clock tree checks in every mode and corner
# ----------------------------------------------------------------------------
# Usage: tests/clocks/run.sh [--part tree|insertion | --negative] [LAYOUT]
#   (default part tree, default layout DMC_FINAL)
# Part tree judges the sinks and the skew of every tree, part insertion the
# insertion, each in every mode and corner, so that either can be listed
# in tests/pending without the other.
set -u
cd "$(dirname "$0")/../.."

part=tree
case "${1:-}" in
  --negative)
    part=negative
    shift
    ;;
  --part)
    part=${2:-}
    shift 2
    ;;
esac
layout=${1:-${DMC_FINAL:-build/flow/results/asap7/dmc/eco/6_final.odb}}
out=${DMC_TEST_OUT:-build/tests/clocks}
mkdir -p "$out"

fail() {
  echo "clock tree: FAIL ($*)"
  exit 1
}

case $part in
  tree|insertion|negative) ;;
  *) fail "unknown part '$part'" ;;
esac
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad not found"
[ -f "$layout" ] || fail "no layout at $layout"

check() {
  DMC_LAYOUT=$1 DMC_MODE=$2 DMC_CORNER=$3 timeout 1200 \
    openroad -no_init -threads 4 -exit tests/clocks/tree.tcl > "$4" 2>&1
}

# A log judges its kinds only when tree.tcl reached its end and gave one
# verdict of each kind for each of the two trees.
judge() {
  local log=$1 mode=$2 corner=$3 kinds=$4 kind count
  if ! grep -q "^clock tree check $mode $corner: done" "$log"; then
    echo "clock tree: $mode $corner did not finish, see $log"
    return 1
  fi
  for kind in $kinds; do
    count=$(grep -cE "^(pass|FAIL)  $kind: " "$log")
    if [ "$count" -ne 2 ]; then
      echo "clock tree: $mode $corner gave $count $kind verdicts for 2 trees, see $log"
      return 1
    fi
    if grep -qE "^FAIL  $kind: " "$log"; then
      grep -E "^FAIL  $kind: " "$log" | sed "s/^/$mode $corner /"
      return 1
    fi
  done
  return 0
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# The six runs are shared by both parts. Their logs are used again only
# for the same layout file (by SHA-1) and only when all six finished.
if [ $part != negative ]; then
  digest=$(sha1sum "$layout" | cut -d' ' -f1)
  stamp=$out/layout.sha1
  reuse=0
  if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest $layout" ]; then
    reuse=1
    for corner in SS FF; do
      for mode in func shift capture; do
        grep -q "^clock tree check $mode $corner: done" "$out/${mode}_$corner.log" 2>/dev/null || reuse=0
      done
    done
  fi
  if [ $reuse -eq 0 ]; then
    rm -f "$stamp"
    for corner in SS FF; do
      for mode in func shift capture; do
        check "$layout" $mode $corner "$out/${mode}_$corner.log"
      done
    done
    echo "$digest $layout" > "$stamp"
  else
    echo "clock tree: logs of this layout ($digest) used again"
  fi

  if [ $part = tree ]; then
    kinds="sinks skew"
  else
    kinds="insertion"
  fi
  failed=0
  for corner in SS FF; do
    for mode in func shift capture; do
      log=$out/${mode}_$corner.log
      grep -E '^(parasitics|figure)' "$log"
      judge "$log" $mode $corner "$kinds" || failed=$((failed + 1))
    done
  done
  [ $failed -eq 0 ] || fail "$part: $failed of 6 runs"
  echo "clock tree $part: all 6 runs passed"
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
if [ $status -ne 0 ] && ! judge "$out/slow_pin.log" func SS "sinks skew" && grep -q '^FAIL  skew: nclk_occ skew' "$out/slow_pin.log" \
   && [ -n "$original" ] && [ -n "$delayed" ] && awk -v a="$original" -v b="$delayed" 'BEGIN { exit !(b > a) }'; then
  echo "clock tree negative: the delayed u_wdb0.u_ram/wclk failed as expected"
  exit 0
fi
fail "the copy with a delayed u_wdb0.u_ram/wclk was not caught by the nclk_occ skew check"
