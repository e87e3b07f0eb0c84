#!/bin/sh
# arguments go to the simulation, for example +cycles=2000 or +no_reset
set -e
# SOURCE_DIR: the sources to simulate (design.json, rtl, tests), by default
# this checkout's; BUILD_DIR: the output folder, by default build/four_state
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${BUILD_DIR:-$root/build/four_state}")
cd "${SOURCE_DIR:-$root}"
mkdir -p "$out"

# the clock gate wrapper instantiates a kit cell
cells=${FLOW_HOME:?FLOW_HOME must point at the ORFS flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
includes=$(python3 -c 'import json; print(" ".join("-I" + path for path in json.load(open("design.json"))["inc"]))')

iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$out/four_state.vvp" $includes tests/four_state_tb.sv $files "$cells" 2> "$out/compile.log" || {
  grep -v "asap7sc7p5t_SEQ.*sorry: ifnone" "$out/compile.log"
  echo "FOUR-STATE FAIL: the design does not compile in Icarus"
  exit 1
}
vvp -n "$out/four_state.vvp" "$@" > "$out/four_state.log" 2>&1 || true
cat "$out/four_state.log"
tail -n 3 "$out/four_state.log" | grep -q "^FOUR-STATE PASS"
