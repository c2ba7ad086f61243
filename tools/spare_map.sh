#!/usr/bin/env bash
# Maps the spare mapping's patch (a Verilog module of assignments) onto the
# cells of the Liberty files given, which hold only the kinds that free
# spares have: gatesyn, with the leaves' arrival times on a virtual clock.
# spare_map.sh PATCH.v MAPPED.v TOP SDC LIB...
set -euo pipefail
source=$1 mapped=$2 top=$3 sdc=$4
shift 4
libs=()
for lib in "$@"; do
  libs+=(--lib "$lib")
done
exec gatesyn --top "$top" "${libs[@]}" --sdc "$sdc" --no-port-buffers --threads 1 -o "$mapped" "$source"
