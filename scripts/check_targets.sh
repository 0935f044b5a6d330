#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

out=build/targets
mkdir -p "$out"
openroad_session="timeout 1800 openroad -no_init -no_splash -exit -threads 2"
items="wvac_slice/outline wvac_slice/slvt_share wvac_slice/utilization wvac/outline wvac/channels wvac/slvt_share
  ir_shares latency"

# Runs one part with its log in $out and shows its item lines.
part() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|INFO)  ' "$out/$name.log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL  ' "$out/$name.log"; then
    echo "FAIL  $name could not run (status $status), see $out/$name.log"
  fi
}

# The latency check gives one verdict line for both of its figures.
latency() {
  scripts/latency_check.sh > "$out/latency.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^latency (PASS|FAIL): ' "$out/latency.log" | tail -n 1)
  if [ $status -eq 0 ] && [[ $verdict == "latency PASS: "* ]]; then
    printf 'PASS  %-24s %s\n' latency "${verdict#latency PASS: }"
  else
    printf 'FAIL  %-24s %s\n' latency "${verdict:-could not run (status $status)}, see $out/latency.log"
  fi
}

run() {
  local stage=$1
  local slice_odb=${SLICE_ODB:-build/wvac_slice/$stage.odb}
  local top_odb=${TOP_ODB:-build/wvac/$stage.odb}
  local slice_signoff=${SLICE_SIGNOFF:-build/signoff/wvac_slice}
  local top_signoff=${TOP_SIGNOFF:-build/signoff/wvac}

  {
    echo "INFO  databases $slice_odb and $top_odb, sign-off reports in $slice_signoff and $top_signoff"
    part wvac_slice env BLOCK=wvac_slice ODB="$slice_odb" $openroad_session scripts/check_targets.tcl
    part wvac env BLOCK=wvac ODB="$top_odb" $openroad_session scripts/check_targets.tcl
    part ir_shares python3 scripts/check_ir_shares.py "$slice_signoff" "$top_signoff"
    latency
  } > "$out/targets.txt"

  local name
  for name in $items; do
    if ! grep -q -E "^(PASS|FAIL)  $name( |\$)" "$out/targets.txt"; then
      echo "FAIL  $name gave no verdict" >> "$out/targets.txt"
    fi
  done
  cat "$out/targets.txt"

  local passed failed
  passed=$(grep -c '^PASS  ' "$out/targets.txt")
  failed=$(grep -c '^FAIL  ' "$out/targets.txt")
  echo "targets: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# SELFTEST
# Every item runs on a bad input and must fail with its own line. The bad databases are copies of the placed
# ones, the IR reports are hand-written, and the latency check runs on copies of the RTL.
selftest() {
  local dir=$out/selftest
  rm -rf "$dir"
  mkdir -p "$dir"
  local slice_odb=${SLICE_ODB:-build/wvac_slice/3_place.odb}
  local top_odb=${TOP_ODB:-build/wvac/3_place.odb}
  local plan_odb=${PLAN_ODB:-build/wvac_slice/2_floorplan.odb}
  local cases=tests/cases/targets
  local passed=0
  local failed=0

  # expect VERDICT NAME PATTERN COMMAND... passes when the command ends with that verdict and prints a line
  # that matches the pattern.
  expect() {
    local verdict=$1 name=$2 pattern=$3
    shift 3
    "$@" > "$dir/$name.log" 2>&1
    local status=$?
    local line
    line=$(grep -E -m 1 "$pattern" "$dir/$name.log")
    local ended=PASS
    if [ $status -ne 0 ]; then
      ended=FAIL
    fi
    if [ -n "$line" ] && [ $ended = "$verdict" ]; then
      passed=$((passed + 1))
      echo "PASS  $name: $line"
    else
      failed=$((failed + 1))
      echo "FAIL  $name: status $status, no line like '$pattern', see $dir/$name.log"
    fi
  }

  bad_database() {
    env IN="$1" OUT="$dir/$2.odb" FAULT=$3 $openroad_session $cases/bad_databases.tcl > "$dir/$2.log" 2>&1
  }

  # LAYOUT ITEMS
  bad_database "$slice_odb" slice_stretched stretch
  bad_database "$top_odb" top_stretched stretch
  bad_database "$top_odb" top_slice_moved move
  bad_database "$slice_odb" slice_slvt slvt
  bad_database "$slice_odb" slice_core_lowered core

  local check="$openroad_session scripts/check_targets.tcl"
  expect FAIL outline_slice '^FAIL  wvac_slice/outline ' \
    env BLOCK=wvac_slice ODB=$dir/slice_stretched.odb PLAN_ODB=$plan_odb $check
  expect FAIL outline_top '^FAIL  wvac/outline ' \
    env BLOCK=wvac ODB=$dir/top_stretched.odb $check
  expect FAIL channels '^FAIL  wvac/channels .*outside the limit: u_slice0-u_slice2 \(' \
    env BLOCK=wvac ODB=$dir/top_slice_moved.odb $check
  expect FAIL slvt_share '^FAIL  wvac_slice/slvt_share ' \
    env BLOCK=wvac_slice ODB=$dir/slice_slvt.odb PLAN_ODB=$plan_odb $check
  expect FAIL utilization_core '^FAIL  wvac_slice/utilization +[0-9.]+% on a core' \
    env BLOCK=wvac_slice ODB=$dir/slice_core_lowered.odb PLAN_ODB=$plan_odb $check
  expect FAIL utilization_no_plan '^FAIL  wvac_slice/utilization +could not run: no floorplan database' \
    env BLOCK=wvac_slice ODB=$slice_odb PLAN_ODB=$dir/none.odb $check
  # The floorplan check can't start when only timeout is on the path.
  mkdir -p "$dir/bin"
  ln -s "$(command -v timeout)" "$dir/bin/timeout"
  expect FAIL utilization_no_floorplan_check '^FAIL  wvac_slice/utilization +could not run: the floorplan check gave no' \
    env PATH="$PWD/$dir/bin" BLOCK=wvac_slice ODB=$slice_odb PLAN_ODB=$plan_odb $(command -v openroad) -no_init -no_splash \
    -exit scripts/check_targets.tcl
  expect FAIL no_database '^FAIL  wvac/channels +could not run: no database' \
    env BLOCK=wvac ODB=$dir/none.odb $check

  # IR SHARES
  expect PASS ir_pass '^PASS  ir_shares ' python3 scripts/check_ir_shares.py $cases/ir_pass/wvac_slice $cases/ir_pass/wvac
  local name
  for name in slice_over top_over missing_rail unparsed early; do
    expect FAIL ir_$name '^FAIL  ir_shares ' \
      python3 scripts/check_ir_shares.py $cases/ir_$name/wvac_slice $cases/ir_$name/wvac
  done
  expect FAIL ir_no_report '^FAIL  ir_shares +could not run: no ' \
    python3 scripts/check_ir_shares.py $dir/none $cases/ir_pass/wvac
  expect PASS ir_named '^PASS  ir_shares ' \
    python3 scripts/check_ir_shares.py $cases/ir_pass/wvac_slice $cases/ir_pass/wvac wvac_slice wvac
  expect FAIL ir_other_run '^FAIL  ir_shares +could not run: .* is the report of ' \
    python3 scripts/check_ir_shares.py $cases/ir_pass/wvac_slice $cases/ir_pass/wvac wvac_slice_eco wvac_eco

  # LATENCY AND DRAIN RATE
  # The latency check runs from a copy that keeps its logs under build/targets, on two copies of the RTL. One
  # has two more vector stations before the east pair, and one has 8 drain credits for the 9-edge round trip.
  sed -e 's|^cd "$(dirname "$0")/.."$|:|' -e 's|^out=build/checks/latency$|out=$LATENCY_OUT|' \
    scripts/latency_check.sh > "$dir/latency_check.sh"
  cp -r rtl "$dir/rtl_late_east"
  python3 $cases/late_east_stations.py "$dir/rtl_late_east/wvac.v"
  cp -r rtl "$dir/rtl_few_credits"
  sed -i 's/^  localparam CREDITS = 9;/  localparam CREDITS = 8;/' "$dir/rtl_few_credits/wvac_flush_engine.v"

  if grep -q '^out=\$LATENCY_OUT$' "$dir/latency_check.sh" && ! grep -q dirname "$dir/latency_check.sh"; then
    expect FAIL latency_late_east '^latency FAIL: latency [0-9]+ cycles, bound 12$' \
      env LATENCY_OUT=$dir/latency_late_east bash "$dir/latency_check.sh" "$dir/rtl_late_east"
    expect FAIL latency_few_credits '^latency FAIL: drain rate 0\.[0-9]+ beats per cycle, bound 1\.0$' \
      env LATENCY_OUT=$dir/latency_few_credits bash "$dir/latency_check.sh" "$dir/rtl_few_credits"
  else
    failed=$((failed + 1))
    echo "FAIL  latency: scripts/latency_check.sh no longer has the lines that its copy replaces"
  fi

  echo "selftest: $passed passed, $failed failed"
  [ $failed -eq 0 ]
}

case ${1:-} in
  "") run 6_final ;;
  --placed) run 3_place ;;
  --selftest) selftest ;;
  *) echo "usage: $0 [--placed | --selftest]"; exit 2 ;;
esac
