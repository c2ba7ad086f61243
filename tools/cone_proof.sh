#!/usr/bin/env bash
# Proves the spare mapping's cones: two combinational modules with the same
# ports, the new netlist's cones (golden) and the routed block's (candidate),
# compared output by output with eqcheck. Exit 0 equal, 1 not equal (the
# report names the outputs that differ), anything else no answer.
# cone_proof.sh GOLDEN.v CANDIDATE.v REPORT.json LOG
set -uo pipefail
# eqcheck refuses a path through a symbolic link, as build/ may be.
golden=$(realpath "$1") candidate=$(realpath "$2") report=$(realpath "$3") log=$(realpath "$4")
exec eqcheck "$golden" "$candidate" --top golden --top2 candidate --threads 4 --wall 600 \
  --report "$report" --log "$log" > "${log%.*}.stdout" 2>&1
