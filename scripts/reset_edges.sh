#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/checks/reset_edges
mkdir -p "$out"

fail() {
  echo "reset_edges FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
ls "$rtl_dir"/wvac.v > /dev/null || fail "no RTL in $rtl_dir"

# COMPILE
# The simulator is removed first so that a failed build can never leave an old one to run.
rm -f "$out/obj/reset_edges"
timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module reset_edges_tb --Mdir "$out/obj" -o reset_edges tests/reset_edges_tb.sv "$rtl_dir"/*.v \
  tb/models/fakeregfile_64x64.v tb/models/icg_cell.v > "$out/compile.log" 2>&1
status=$?
grep '^%Error' "$out/compile.log"
[ $status -ne 124 ] || fail "compile timed out, see $out/compile.log"
[ $status -eq 0 ] || fail "compile failed, see $out/compile.log"
[ -x "$out/obj/reset_edges" ] || fail "no simulator built, see $out/compile.log"

# SIMULATE
timeout 300 "$out/obj/reset_edges" > "$out/sim.log" 2>&1
status=$?
grep '^reset_edges' "$out/sim.log"
[ $status -ne 124 ] || fail "simulation timed out, see $out/sim.log"
[ $status -eq 0 ] || fail "simulator ended with status $status, see $out/sim.log"

verdict=$(grep -E '^reset_edges (PASS|FAIL)' "$out/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict line in $out/sim.log"
[[ $verdict == "reset_edges PASS"* ]]
