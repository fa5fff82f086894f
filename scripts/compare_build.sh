#!/usr/bin/env bash
# ===========================================================================
# compare_build.sh: Verilator build of a release comparison bench
# ===========================================================================
# Usage: scripts/compare_build.sh BENCH_TOP FOLDER SOURCE...
set -uo pipefail

top=${1:-}
folder=${2:-}
shift 2 || true
log=$folder/build.log

fail() {
  echo "COMPARE BUILD FAIL $top: $*"
  [ -f "$log" ] && tail -n 20 "$log"
  exit 1
}

[ -n "$top" ] && [ -n "$folder" ] && [ $# -gt 0 ] || fail "usage: compare_build.sh BENCH_TOP FOLDER SOURCE..."
for source in "$@"; do
  [ -f "$source" ] || fail "missing source $source"
done
command -v verilator > /dev/null || fail "verilator not found"

rm -rf "$folder/obj"
mkdir -p "$folder"

# ---------------------------------------------------------------------------
# Verilation
# ---------------------------------------------------------------------------
timeout 900 verilator --cc --exe --main --timing --timescale 1ns/1ps -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -DFUNCTIONAL -Itb/compare --output-split-cfuncs 1000 \
  --top-module "$top" --prefix Vbench --Mdir "$folder/obj" -o bench "$@" > "$log" 2>&1 \
  || fail "verilator stopped"

# ---------------------------------------------------------------------------
# Compilation
# ---------------------------------------------------------------------------
# Verilator puts each bench's main process in one function. The locked block
# bench gives a file of about 19 MB that takes gcc over an hour at -O1, so
# files above 4 MB are compiled at -O0 with the plain header, and the rest
# at -O1 with the precompiled one.
make_bench() {
  timeout 1800 make -s -C "$folder/obj" -f Vbench.mk "$@" >> "$log" 2>&1
}

make_bench OPT_FAST=-O1 Vbench__pch.h.fast.gch || fail "precompiled header failed"
for source in $(find "$folder/obj" -name 'Vbench*.cpp' -size +4M); do
  object=$(basename "$source" .cpp).o
  echo "compiling $object at -O0" >> "$log"
  make_bench OPT_FAST=-O0 VK_PCH_I_FAST="-include Vbench__pch.h" "$object" || fail "$object failed"
done
make_bench -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 || fail "compilation failed"
[ -x "$folder/obj/bench" ] || fail "no bench executable"
echo "built $folder/obj/bench"
