#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

slice_netlist=${SLICE_NETLIST:-build/wvac_slice/6_final.v}
top_netlist=${TOP_NETLIST:-build/wvac/6_final.v}
slice_chains=${SLICE_CHAINS:-build/wvac_slice/reports/scan_chains.txt}
top_chains=${TOP_CHAINS:-build/wvac/reports/scan_chains.txt}
levels="slice top"
work=build/scan
selftest=0

fail() {
  echo "scan shift FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--level slice|top|both] [--slice NETLIST] [--top NETLIST]"
  echo "       [--slice-chains REPORT] [--top-chains REPORT] [--work DIR] [--selftest]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --level)
      [ $# -ge 2 ] || usage
      case $2 in
        slice|top) levels=$2 ;;
        both) levels="slice top" ;;
        *) usage ;;
      esac
      shift 2 ;;
    --slice) [ $# -ge 2 ] || usage; slice_netlist=$2; shift 2 ;;
    --top) [ $# -ge 2 ] || usage; top_netlist=$2; shift 2 ;;
    --slice-chains) [ $# -ge 2 ] || usage; slice_chains=$2; shift 2 ;;
    --top-chains) [ $# -ge 2 ] || usage; top_chains=$2; shift 2 ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) usage ;;
  esac
done

mkdir -p "$work" || fail "cannot create $work"

# TOOLS
for tool in python3 yosys verilator make g++ timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# CELL MODELS
# Functional models of the kit's cells come from its SS Liberty files. Yosys leaves out the clock
# gates, whose function is a state table, so they come from the project's own ICG model.
liberty_commands=""
for vt in RVT LVT SLVT; do
  for library in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    [ -f "$liberty_dir/asap7sc7p5t_$library" ] || fail "no Liberty file asap7sc7p5t_$library in $liberty_dir"
    liberty_commands+="read_liberty -ignore_miss_func $liberty_dir/asap7sc7p5t_$library; "
  done
done
yosys -q -l "$work/cells.log" -p "$liberty_commands write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "cell models not written, see $work/cells.log"

# ONE LEVEL
# shift_level LEVEL DIR SLICE_NETLIST SLICE_CHAINS [TOP_NETLIST TOP_CHAINS] prints one line a chain
# and adds to passed and failed. It returns 1 when the level could not be judged.
passed=0
failed=0

shift_level() {
  local level=$1 dir=$2 slice_file=$3 slice_report=$4 top_file=${5:-} top_report=${6:-}
  local design=wvac_slice top=0 chains=4 netlists=$slice_file
  if [ "$level" = top ]; then
    design=wvac
    top=1
    chains=17
    netlists="$slice_file $top_file"
  fi
  mkdir -p "$dir" || return 1

  python3 scripts/scan_shift.py lengths --level "$level" --slice-netlist "$slice_file" \
    --slice-report "$slice_report" ${top_file:+--top-netlist "$top_file"} \
    ${top_report:+--top-report "$top_report"} --out "$dir/lengths.hex" || return 1
  local longest=0 length
  while read -r length; do
    [[ $length =~ ^[0-9a-f]+$ ]] || { echo "scan shift FAIL: unparsed length $length"; return 1; }
    (( 16#$length > longest )) && longest=$(( 16#$length ))
  done < "$dir/lengths.hex"

  python3 scripts/scan_shift.py models --models "$work/cells.v" tb/models/fakeregfile_64x64.v \
    --icg tb/models/icg_cell.v --liberty-dir "$liberty_dir" --out "$dir/cells_extra.v" $netlists || return 1

  # BUILD
  # The clock gate model is a latch on purpose. Any other warning stops the build.
  local start=$SECONDS
  timeout 1800 verilator --binary -j 4 --verilate-jobs 4 --threads 1 -Wno-LATCH -fno-dfg-scoped \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -GTOP=$top -GMAX_LENGTH=$longest --Mdir "$dir/obj" \
    tests/scan_shift_tb.v "$work/cells.v" "$dir/cells_extra.v" tb/models/icg_cell.v \
    tb/models/fakeregfile_64x64.v $netlists > "$dir/build.log" 2>&1
  local status=$?
  [ $status -eq 0 ] || { echo "scan shift FAIL: $design build ended with status $status, see $dir/build.log"; return 1; }
  local built=$(( SECONDS - start ))

  # SIMULATE
  start=$SECONDS
  timeout 600 "$dir/obj/Vscan_shift_tb" +lengths="$dir/lengths.hex" > "$dir/sim.log" 2>&1
  status=$?
  [ $status -eq 0 ] || { echo "scan shift FAIL: $design simulation ended with status $status, see $dir/sim.log"; return 1; }
  echo "scan shift: $design built in $built s, simulated in $(( SECONDS - start )) s"

  # RESULTS
  local line seen=0 level_passed=0 level_failed=0 done_line=""
  local pattern='^chain ([0-9]+): expected [0-9]+ flops \((non-)?inverting\), marker (not seen|after [0-9]+ cycles) \((non-inverting|inverting|unknown)\), [0-9]+ of [0-9]+ bits wrong, (PASS|FAIL)$'
  while IFS= read -r line; do
    case $line in
      chain*)
        [[ $line =~ $pattern ]] || { echo "scan shift FAIL: unparsed line in $dir/sim.log: $line"; return 1; }
        [ "${BASH_REMATCH[1]}" -eq $seen ] || { echo "scan shift FAIL: chain ${BASH_REMATCH[1]} out of order"; return 1; }
        seen=$(( seen + 1 ))
        echo "$design $line"
        if [ "${BASH_REMATCH[5]}" = PASS ]; then
          level_passed=$(( level_passed + 1 ))
        else
          level_failed=$(( level_failed + 1 ))
        fi ;;
      scan_shift_tb*)
        done_line=$line ;;
    esac
  done < "$dir/sim.log"
  [ "$seen" -eq $chains ] || { echo "scan shift FAIL: $seen of $chains chain lines in $dir/sim.log"; return 1; }
  [ "$done_line" = "scan_shift_tb done: $level_passed passed, $level_failed failed" ] \
    || { echo "scan shift FAIL: no matching final line in $dir/sim.log"; return 1; }
  passed=$(( passed + level_passed ))
  failed=$(( failed + level_failed ))
}

# SELFTEST
# Each bad input must make the check fail: a copy of the slice netlist with three chains broken
# (see scripts/scan_shift.py faults), a missing netlist and a chain report with a stray line.
if [ $selftest -eq 1 ]; then
  dir=$work/selftest
  mkdir -p "$dir" || fail "cannot create $dir"
  expected=0
  seen=0

  expected=$(( expected + 1 ))
  python3 scripts/scan_shift.py faults --netlist "$slice_netlist" --report "$slice_chains" \
    --out "$dir/faults.v" || fail "bad netlist not written"
  scripts/scan_shift.sh --work "$dir/faults" --level slice --slice "$dir/faults.v" --slice-chains "$slice_chains" \
    > "$dir/faults.txt"
  status=$?
  cat "$dir/faults.txt"
  verdicts=$(sed -n 's/^wvac_slice chain \([0-9]*\):.*, \(PASS\|FAIL\)$/\1 \2/p' "$dir/faults.txt" | tr '\n' ' ')
  if [ $status -ne 0 ] && [ "$verdicts" = "0 FAIL 1 FAIL 2 FAIL 3 PASS " ] \
      && grep -qx 'scan shift: 1 passed, 3 failed' "$dir/faults.txt"; then
    echo "scan shift selftest: broken netlist failed (status $status) on chains 0, 1 and 2 only, as expected"
    seen=$(( seen + 1 ))
  else
    echo "scan shift selftest: broken netlist gave status $status and verdicts '$verdicts'"
  fi

  expected=$(( expected + 1 ))
  scripts/scan_shift.sh --work "$dir/missing" --level slice --slice "$dir/no_such_netlist.v" --slice-chains "$slice_chains" \
    > "$dir/missing.txt"
  status=$?
  cat "$dir/missing.txt"
  if [ $status -ne 0 ] && grep -q 'FAIL: no netlist' "$dir/missing.txt"; then
    echo "scan shift selftest: missing netlist failed (status $status), as expected"
    seen=$(( seen + 1 ))
  else
    echo "scan shift selftest: missing netlist gave status $status"
  fi

  expected=$(( expected + 1 ))
  sed '3a\
  chain report line that no stitcher writes' "$slice_chains" > "$dir/stray_line.txt"
  scripts/scan_shift.sh --work "$dir/stray" --level slice --slice "$slice_netlist" --slice-chains "$dir/stray_line.txt" \
    > "$dir/stray.txt"
  status=$?
  cat "$dir/stray.txt"
  if [ $status -ne 0 ] && grep -q 'FAIL: .*unparsed line' "$dir/stray.txt"; then
    echo "scan shift selftest: chain report with a stray line failed (status $status), as expected"
    seen=$(( seen + 1 ))
  else
    echo "scan shift selftest: chain report with a stray line gave status $status"
  fi

  [ $seen -eq $expected ] || fail "selftest: $seen of $expected bad inputs failed as expected"
  echo "scan shift selftest: $seen of $expected bad inputs failed as expected"
  exit 0
fi

# CHECK
for level in $levels; do
  if [ "$level" = slice ]; then
    shift_level slice "$work/slice" "$slice_netlist" "$slice_chains" || fail "wvac_slice not judged"
  else
    shift_level top "$work/top" "$slice_netlist" "$slice_chains" "$top_netlist" "$top_chains" \
      || fail "wvac not judged"
  fi
done

echo "scan shift: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
