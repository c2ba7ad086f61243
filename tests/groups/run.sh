#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/groups}
values=${GROUPS_VALUES:-"8 16"}

mkdir -p "$build"
build=$(cd "$build" && pwd)

design="$root/designs/afton_cre.json"
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
runs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

failed=0
summary=""

for groups in $values; do
  folder="$build/$groups"
  rm -rf "$folder"
  mkdir -p "$folder/tests/cases"

  # RTL WITH THE OTHER SIZE
  cp -r "$root/rtl" "$folder/rtl"
  sed -i "s/localparam int GROUPS = [0-9]*;/localparam int GROUPS = $groups;/" "$folder/rtl/cre_pkg.sv"
  if ! grep -q "localparam int GROUPS = $groups;" "$folder/rtl/cre_pkg.sv"; then
    echo "GROUPS $groups FAIL: the package has no GROUPS line to change"
    failed=1
    continue
  fi

  # CASES FOR THAT SIZE
  if ! python3 "$root/model/cases.py" --groups "$groups" --out "$folder/tests/cases" > "$folder/cases.log" 2>&1; then
    cat "$folder/cases.log"
    echo "GROUPS $groups FAIL: case generation"
    failed=1
    continue
  fi

  # BUILD
  files=""
  for source in $sources; do
    files="$files $folder/$source"
  done
  if ! verilator --binary --timing --timescale 1ns/1ps --threads 1 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module afton_cre_tb --Mdir "$folder/obj" \
    "$root"/tb/models/*.v "$root/tests/models/tie_cells.v" $files "$root/tb/afton_cre_tb.sv" > "$folder/build.log" 2>&1; then
    cat "$folder/build.log"
    echo "GROUPS $groups FAIL: build"
    failed=1
    continue
  fi

  # RUNS
  for run in $runs; do
    name=${run#+test=}
    status=0
    (cd "$folder" && timeout 300 "$folder/obj/Vafton_cre_tb" +verilator+seed+1 "$run" +period_ns=0.8888) \
      > "$folder/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$folder/$name.log" \
      && ! grep -q -e 'BENCH FAIL' -e '%Error' "$folder/$name.log"; then
      result=PASS
    else
      result=FAIL
      failed=1
    fi
    summary="$summary
GROUPS $groups $name $result"
  done
done

echo "$summary" | sed '/^$/d'
if [ "$failed" -ne 0 ]; then
  echo "GROUPS RUNS FAIL"
  exit 1
fi
echo "GROUPS RUNS PASS"
