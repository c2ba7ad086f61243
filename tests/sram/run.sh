#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/sram}

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps --threads 1 --build-jobs 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module cre_sram_tb --Mdir "$build/obj" \
  "$root/tb/models/fakeram_256x128.v" \
  "$root/tb/models/fakeram7_256x32.v" \
  "$root/tb/models/fakeram_256x64.v" \
  "$root/tb/models/fakeregfile_64x64.v" \
  "$root/rtl/cre_sram_256x128.sv" \
  "$root/rtl/cre_sram_256x32.sv" \
  "$root/rtl/cre_sram_256x64.sv" \
  "$root/rtl/cre_sram_64x64.sv" \
  "$root/tests/sram/cre_sram_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "SRAM WRAPPER TEST FAIL: build"
  exit 1
}

status=0
"$build/obj/Vcre_sram_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
[ "$status" -eq 0 ] && grep -q "^SRAM WRAPPER TEST PASS$" "$build/run.log"
