#!/bin/sh
# ==============================================================================
# run.sh : four-state reset check of dmc in Icarus
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."

build=build/tb/xcheck
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"

# The kit has behavioural models of the RVT cells only, so every other
# flavour the RTL instantiates is wrapped around the RVT cell of its name.
models="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
        $stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
python3 - "$build/flavours.v" $models <<'PY'
import re, sys, glob
out, models = sys.argv[1], sys.argv[2:]
rtl = " ".join(open(name).read() for name in glob.glob("rtl/*.v"))
wanted = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_)([LS]L?)\b", rtl)))
ports = {}
for name in models:
    text = open(name).read()
    for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\);(.*?)endmodule", text, re.S):
        body = match.group(3)
        outputs = set(re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M))
        outputs = {p.strip() for group in outputs for p in group.split(",")}
        ports[match.group(1)] = ([p.strip() for p in match.group(2).split(",")], outputs)
with open(out, "w") as handle:
    for stem, flavour in wanted:
        base = stem + "R"
        if base not in ports:
            sys.exit("no RVT model for %s%s" % (stem, flavour))
        names, outputs = ports[base]
        handle.write("module %s%s (%s);\n" % (stem, flavour, ", ".join(names)))
        for port in names:
            handle.write("  %s %s;\n" % ("output" if port in outputs else "input", port))
        handle.write("  %s model (%s);\nendmodule\n" % (base, ", ".join(".%s(%s)" % (p, p) for p in names)))
PY
if [ $? -ne 0 ]; then
  echo "xcheck: FAIL (cell models)"
  exit 1
fi

# Compile
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb \
  $(for model in $models; do printf -- '-l %s ' "$model"; done) \
  "$build/flavours.v" rtl/macros/*.v rtl/*.v tests/xcheck/xcheck_tb.v > "$build/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/compile.log"
  echo "xcheck: FAIL (compile)"
  exit 1
fi

# Both resets: no control output may be unknown
vvp -n "$build/xcheck.vvp" > "$build/both.log" 2>&1
status=$?
cat "$build/both.log"
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$build/both.log"; then
  echo "xcheck: FAIL (control output unknown after reset)"
  exit 1
fi

# Negative cases: one reset never asserted must show unknowns
for choice in nclk mclk; do
  vvp -n "$build/xcheck.vvp" +reset=$choice > "$build/only_$choice.log" 2>&1
  status=$?
  if [ $status -eq 0 ] || grep -q "XCHECK PASS" "$build/only_$choice.log"; then
    cat "$build/only_$choice.log"
    echo "xcheck: FAIL (only $choice reset pulsed, yet no unknown output was seen)"
    exit 1
  fi
  echo "xcheck: negative case with only the $choice reset failed as expected"
done

echo "xcheck: PASS"
