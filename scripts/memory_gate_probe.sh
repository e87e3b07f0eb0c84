#!/bin/sh
# Each memory wrapper asserts that ce never falls on an edge its gate stops.
# This probe breaks each gate enable in a copy of the sources and expects the
# testbench to fail on that assertion.
set -e
cd "$(dirname "$0")/.."
out=$(realpath -m "${BUILD_DIR:-build/memory_gate_probe}")
rm -rf "$out"
mkdir -p "$out"
status=0

probe() {
  name=$1
  file=$2
  good=$3
  bad=$4
  wrapper=$5
  copy="$out/$name/src"
  mkdir -p "$copy"
  git ls-files -z | xargs -0 cp --parents -t "$copy"
  if ! grep -qF "$good" "$copy/$file"; then
    echo "PROBE FAIL $name: the enable line is not in $file"
    status=1
    return
  fi
  python3 - "$copy/$file" "$good" "$bad" <<'PY'
import sys
path, good, bad = sys.argv[1:]
text = open(path).read()
open(path, "w").write(text.replace(good, bad, 1))
PY
  (cd "$copy" && signoff run signoff/cp_parser.toml --only design,bench -j 4 --out "$out/$name/bench") > "$out/$name/bench.log" 2>&1 || true
  if grep -q "$wrapper.sv:[0-9]*: Assertion failed" "$out/$name/bench.log"; then
    echo "PROBE PASS $name: $(grep -c "$wrapper.sv:[0-9]*: Assertion failed" "$out/$name/bench.log") runs fail on the $wrapper assertion"
  else
    echo "PROBE FAIL $name: no run failed on the $wrapper assertion (see $out/$name/bench.log)"
    status=1
  fi
}

probe queue_without_fill rtl/cp_prefetch_queue.sv \
  "assign clock_enable = fill_valid || unread;" "assign clock_enable = unread;" cp_sram_64x256
probe bank_without_write rtl/cp_reg_splitter.sv \
  "assign clock_enable = clearing || write_due[b] || (read_request && read_bank_select[b]);" \
  "assign clock_enable = clearing || (read_request && read_bank_select[b]);" cp_sram_256x34
exit $status
