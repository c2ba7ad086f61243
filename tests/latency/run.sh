#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/latency}
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$build"
build=$(cd "$build" && pwd)

# CASE FILES
# The top-level testbench reads tests/cases/ below its working folder.
mkdir -p "$build/tests/cases"
python3 "$root/tests/latency/latency_case.py" --out "$build/tests/cases" > "$build/case.log" 2>&1 || {
  cat "$build/case.log"
  echo "LATENCY FAIL: case generation"
  exit 1
}

# BUILD
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/afton_cre.json")
files=""
for source in $sources; do
  files="$files $rtl/${source#rtl/}"
done

verilator --binary --timing --timescale 1ns/1ps --threads 1 --build-jobs 4 \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module latency_tb --Mdir "$build/obj" \
  "$root"/tb/models/*.v \
  "$root/tests/models/tie_cells.v" \
  "$root/tests/latency/latency_pkg.sv" \
  $files \
  "$root/tb/afton_cre_tb.sv" \
  "$root/tests/latency/latency_lane_probe.sv" \
  "$root/tests/latency/latency_bank_probe.sv" \
  "$root/tests/latency/latency_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "LATENCY FAIL: build"
  exit 1
}

# RUN
status=0
(cd "$build" && "$build/obj/Vlatency_tb" +verilator+seed+1 +test=latency +period_ns=0.8888) > "$build/run.log" 2>&1 \
  || status=$?
cat "$build/run.log"
[ "$status" -eq 0 ] && grep -q "^BENCH PASS$" "$build/run.log" && grep -q "^LATENCY PASS$" "$build/run.log"
