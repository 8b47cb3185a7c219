#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : clock controller simulation with a negative run
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/occ
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "FLOW_HOME is not set, the kit's cell models cannot be read" >&2
  exit 1
fi
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "$tool not found" >&2
    exit 1
  fi
done

# compile
iverilog -g2012 -o "$out/occ_tb.vvp" -s occ_tb \
  "$root/tests/occ/occ_tb.sv" \
  "$root/tests/occ/asap7_lvt_cells.v" \
  "$root/rtl/dmc_occ.v" \
  "$root/rtl/dmc_sync.v" \
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$out/compile.log"
  echo "compile failed" >&2
  exit 1
fi

# positive run
vvp -n "$out/occ_tb.vvp" > "$out/positive.log" 2>&1
status=$?
cat "$out/positive.log"
if [ $status -ne 0 ] || ! grep -q '^[0-9]* passed, 0 failed$' "$out/positive.log"; then
  echo "positive run failed" >&2
  exit 1
fi

# negative run: three pulses expected, so the capture checks must fail
vvp -n "$out/occ_tb.vvp" +expect_pulses=3 > "$out/negative.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q '^FAIL capture' "$out/negative.log"; then
  cat "$out/negative.log"
  echo "negative run with +expect_pulses=3 did not fail" >&2
  exit 1
fi
echo "negative run with +expect_pulses=3 failed as expected:"
grep -E '^FAIL' "$out/negative.log" | sed 's/^/  /'
echo "occ: clock controller checks passed"
exit 0
