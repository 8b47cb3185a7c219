#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : routed layout checks with a negative copy
# ----------------------------------------------------------------------------
# Usage: tests/layout/run.sh [--negative] [LAYOUT]   (default DMC_FINAL)
set -u
cd "$(dirname "$0")/../.."

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
layout=${1:-${DMC_FINAL:-build/flow/results/asap7/dmc/eco/6_final.odb}}
out=${DMC_TEST_OUT:-build/tests/layout}
mkdir -p "$out"

fail() {
  echo "layout: FAIL ($*)"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
command -v openroad > /dev/null || fail "openroad not found"
[ -f "$layout" ] || fail "no layout at $layout"

check() {
  DMC_LAYOUT=$1 timeout 600 openroad -no_init -exit tests/layout/check.tcl > "$2" 2>&1
}

if [ $negative -eq 0 ]; then
  check "$layout" "$out/layout.log"
  status=$?
  grep -E '^(layout|area|cells|pass|FAIL|note)' "$out/layout.log"
  [ $status -eq 0 ] && grep -q '^layout check: all passed' "$out/layout.log" || fail "see $out/layout.log"
  exit 0
fi

# ----------------------------------------------------------------------------
# Negative
# ----------------------------------------------------------------------------

# The unedited DEF must pass the two items that the faults break, so only
# the faults can fail them in the edited one.
rm -f "$out/layout.def" "$out/faulted.def"
DMC_LAYOUT=$layout DMC_CHECK_DIR=$out timeout 600 openroad -no_init -exit tests/layout/edit_copy.tcl \
  > "$out/edit_copy.log" 2>&1
[ $? -eq 0 ] && [ -f "$out/faulted.def" ] || fail "DEF copies, see $out/edit_copy.log"
grep 'moved west' "$out/edit_copy.log"

check "$out/layout.def" "$out/unedited.log"
grep -q '^pass  SLVT' "$out/unedited.log" && ! grep -q 'dfi_cs_n\[0\] (' "$out/unedited.log" \
  || fail "the unedited DEF already fails SLVT or dfi_cs_n[0], see $out/unedited.log"

check "$out/faulted.def" "$out/faulted.log"
status=$?
grep -E '^FAIL' "$out/faulted.log"
if [ $status -ne 0 ] && grep -q '^FAIL  SLVT' "$out/faulted.log" \
   && grep -q '^FAIL  pins on their edges.*dfi_cs_n\[0\] (not east)' "$out/faulted.log" \
   && grep -q '^FAIL  pins at their published positions.*dfi_cs_n\[0\]' "$out/faulted.log"; then
  echo "layout negative: the faulted DEF failed as expected"
  exit 0
fi
fail "the faulted DEF was not caught"
