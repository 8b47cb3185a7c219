#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : scan shift simulation of a layout netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan/run.sh [--negative] [LAYOUT]   (default DMC_FINAL)
set -u
cd "$(dirname "$0")/../.."

negative=0
if [ "${1:-}" = "--negative" ]; then
  negative=1
  shift
fi
layout=${1:-${DMC_FINAL:-build/flow/results/asap7/dmc/eco/6_final.odb}}
out=${DMC_TEST_OUT:-build/tests/scan}
mkdir -p "$out"

fail() {
  echo "scan shift: FAIL ($*)"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$layout" ] || fail "no layout at $layout"

stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
        $stdcell/asap7sc7p5t_OA_RVT_TT_201020.v $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
        $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $stdcell/empty.v"

# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

echo "layout $layout"
DMC_LAYOUT=$layout DMC_SCAN_DIR=$out timeout 600 openroad -no_init -threads 4 -exit tests/scan/chains.tcl \
  > "$out/chains.log" 2>&1
status=$?
grep -E '^chain' "$out/chains.log"
[ $status -eq 0 ] || fail "chain tracing, see $out/chains.log"

# The broken copy skips the middle flop of chain 7, so that chain is one
# flop short and its flush comes out a clock early and inverted.
bypass=()
name=shift
if [ $negative -eq 1 ]; then
  broken_chain=7
  read -r flop following < <(awk -v chain=$broken_chain '$1 == "link" && $2 == chain { print $3, $4 }' "$out/chains.log")
  [ -n "${flop:-}" ] || fail "no link of chain $broken_chain to break"
  bypass=(--bypass "$flop" "$following")
  name=broken
fi

python3 tests/scan/netlist.py "$out/layout.v" "$out/$name.v" "$out/cells.v" $models "${bypass[@]}" \
  > "$out/$name.netlist.log" 2>&1
status=$?
cat "$out/$name.netlist.log"
[ $status -eq 0 ] || fail "simulation netlist"

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out/$name.vvp" -s shift_tb \
  $(for model in $models; do printf -- '-l %s ' "$model"; done) \
  "$out/cells.v" rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v \
  "$out/$name.v" tests/scan/shift_tb.v > "$out/$name.compile.log" 2>&1
[ $? -eq 0 ] || { grep -v '^.*: sorry: ifnone' "$out/$name.compile.log" | tail -20; fail "compile"; }

timeout 900 vvp -n "$out/$name.vvp" +chains="$out/chains.txt" > "$out/$name.sim.log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name.sim.log")

if [ $negative -eq 0 ]; then
  grep -E '^(PASS|FAIL)' "$out/$name.sim.log"
  [ $status -eq 0 ] || fail "simulator exit $status"
  [ "$summary" = "32 passed, 0 failed" ] || fail "${summary:-no summary}"
  echo "scan shift: all 32 chains returned the flush"
  exit 0
fi

# A pass on the broken copy means the check cannot see a broken chain
grep -E '^FAIL' "$out/$name.sim.log"
[ $status -eq 0 ] || fail "simulator exit $status on the broken copy"
if [ "$summary" = "31 passed, 1 failed" ] && grep -q "^FAIL chain $broken_chain:" "$out/$name.sim.log"; then
  echo "scan shift negative: chain $broken_chain with one link bypassed failed as expected"
  exit 0
fi
fail "broken chain $broken_chain not caught: ${summary:-no summary}"
