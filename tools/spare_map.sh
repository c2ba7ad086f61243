#!/usr/bin/env bash
# Maps the spare mapping's patch (a Verilog module of assignments) onto the
# cells of the Liberty files given, which hold only the kinds that free
# spares have: gatesyn for area, no timing.
# spare_map.sh PATCH.v MAPPED.v TOP LIB...
set -euo pipefail
source=$1 mapped=$2 top=$3
shift 3
libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done
exec gatesyn --top "$top" "${libs[@]}" --goal area --threads 1 -o "$mapped" "$source"
