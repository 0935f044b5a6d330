#!/bin/bash
set -euo pipefail

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options] TOP SLICE
       scripts/flat_timing.sh --selftest [options] TOP SLICE

TOP and SLICE are each a sign-off output folder (layout/final.v, parasitics/CORNER.spef)
or a flow block folder (6_final.v, 6_final.spef).

  --out DIR             reports and summary (default build/flat)
  --corners LIST        default "SS FF"
  --modes LIST          default "func shift"
  --threads N           threads of each session (default 4)
  --jobs N              sessions run at once (default 1); jobs times threads is at most 4
  --timeout SECONDS     limit of each session (default 3600)
  --top-netlist FILE    instead of the one in TOP; likewise --slice-netlist
  --top-spef FILE       instead of the one in TOP, where {corner} stands for the corner; likewise --slice-spef
  --ideal-clocks        development only: no clock tree, so clocks stay ideal and the clock arrival is not measured
  --selftest            show that bad inputs fail, instead of timing
EOF
  exit 2
}

fail() {
  echo "flat_timing: $*" >&2
  exit 1
}

cd "$(dirname "$0")/.."

# OPTIONS
out=build/flat
corners="SS FF"
modes="func shift"
threads=4
jobs=1
limit=3600
ideal=0
selftest=0
top_netlist=""
top_spef=""
slice_netlist=""
slice_spef=""
folders=()
while (($#)); do
  case $1 in
    --out) out=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --slice-netlist) slice_netlist=$2; shift 2 ;;
    --slice-spef) slice_spef=$2; shift 2 ;;
    --ideal-clocks) ideal=1; shift ;;
    --selftest) selftest=1; shift ;;
    -h|--help) usage ;;
    -*) echo "unknown option $1" >&2; usage ;;
    *) folders+=("$1"); shift ;;
  esac
done
((${#folders[@]} == 2)) || usage
[[ $threads =~ ^[1-9][0-9]*$ && $jobs =~ ^[1-9][0-9]*$ ]] || fail "--threads and --jobs take a positive number"
((threads * jobs <= 4)) || fail "jobs times threads is $((threads * jobs)), at most 4"
for corner in $corners; do
  [[ $corner == SS || $corner == FF ]] || fail "corner $corner is not SS or FF"
done
for mode in $modes; do
  [[ -f constraints/wvac_$mode.sdc ]] || fail "mode $mode has no constraints/wvac_$mode.sdc"
done

# INPUT FILES
# netlist FOLDER and spef FOLDER CORNER print the file that a sign-off or a flow folder holds.
netlist() {
  if [[ -f $1/layout/final.v ]]; then
    echo "$1/layout/final.v"
  elif [[ -f $1/6_final.v ]]; then
    echo "$1/6_final.v"
  else
    fail "$1 holds neither layout/final.v nor 6_final.v"
  fi
}

spef() {
  if [[ -f $1/layout/final.v ]]; then
    echo "$1/parasitics/$2.spef"
  else
    echo "$1/6_final.spef"
  fi
}

top_folder=${folders[0]}
slice_folder=${folders[1]}
[[ -n $top_netlist ]] || top_netlist=$(netlist "$top_folder")
[[ -n $slice_netlist ]] || slice_netlist=$(netlist "$slice_folder")

top_spef_of() {
  if [[ -n $top_spef ]]; then echo "${top_spef//\{corner\}/$1}"; else spef "$top_folder" "$1"; fi
}

slice_spef_of() {
  if [[ -n $slice_spef ]]; then echo "${slice_spef//\{corner\}/$1}"; else spef "$slice_folder" "$1"; fi
}

# SESSION
# session NAME MODE CORNER TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF [READ_ORDER [SDC]] runs one sta session into $dir.
session() {
  local name=$1 rc=0
  env FLAT_MODE="$2" FLAT_CORNER="$3" FLAT_IDEAL_CLOCKS=$ideal \
    FLAT_REPORT="$dir/$name.rpt" FLAT_VALUES="$dir/$name.values" FLAT_LIB_DIR="${LIB_DIR:-build/lib}" \
    FLAT_TOP_NETLIST="$4" FLAT_TOP_SPEF="$5" FLAT_SLICE_NETLIST="$6" FLAT_SLICE_SPEF="$7" \
    FLAT_SLICE_READ_ORDER="${8:-after_top}" FLAT_SDC="${9:-constraints/wvac_$2.sdc}" \
    /usr/bin/time -f "%e %M" -o "$dir/$name.time" timeout "$limit" \
    sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$dir/$name.log" 2>&1 || rc=$?
  echo $rc > "$dir/$name.rc"
}

# SELF TEST
# Each case feeds one bad input and must fail with its own message.
if ((selftest)); then
  dir=$out/selftest
  rm -rf "$dir"
  mkdir -p "$dir"
  corner=${corners%% *}
  mode=${modes%% *}
  good_top=$(top_spef_of "$corner")
  good_slice=$(slice_spef_of "$corner")
  [[ -f $good_top && -f $good_slice ]] || fail "the self test needs the good SPEFs $good_top and $good_slice"
  awk '
    /^\*D_NET / { held = $0 "\n"; holding = 1; has_load = 0; next }
    holding && /^\*I .* I( |$)/ { has_load = 1 }
    holding { held = held $0 "\n" }
    holding && /^\*END/ {
      holding = 0
      if (has_load && !dropped) { dropped = 1; next }
      printf "%s", held
      next
    }
    !holding { print }
  ' "$good_slice" > "$dir/slice_missing_net.spef"

  # Slice 0 takes its clock pin from its reset net, in the netlist and in the SPEF alike, so no clock reaches it.
  reset_net=$(awk '$1 == "wvac_slice" && $2 == "u_slice0" { inside = 1 }
                   inside && match($0, /\.rst_n\([^)]*\)/) { print substr($0, RSTART + 7, RLENGTH - 8); exit }' "$top_netlist")
  [[ -n $reset_net ]] || fail "no reset net of u_slice0 in $top_netlist"
  awk -v net="$reset_net" '$1 == "wvac_slice" && $2 == "u_slice0" { inside = 1 }
       inside && /\.clk\(/ { sub(/\.clk\([^)]*\)/, ".clk(" net ")"); inside = 0 }
       { print }' "$top_netlist" > "$dir/top_unclocked_slice.v"
  # A SPEF with a name map names the instance by its number there.
  slice0=$(awk '/^\*D_NET / { exit } $1 ~ /^\*[0-9]+$/ && $2 == "u_slice0" { print $1; exit }' "$good_top")
  awk -v inst="${slice0:-u_slice0}" '
       { for (k = 1; k <= NF; k++) if ($k == inst ":clk") next }
       $1 == "*I" && $2 == inst ":rst_n" { print; print "*I " inst ":clk I *D wvac_slice"; joined = 1; next }
       joined && /^\*END/ { print "999999 " inst ":rst_n " inst ":clk 0.0154"; joined = 0 }
       { print }' "$good_top" > "$dir/top_unclocked_slice.spef"
  # Slice 0 loses its clock pin in the netlist only.
  awk '$1 == "wvac_slice" && $2 == "u_slice0" { inside = 1 }
       inside && /\.clk\(/ { sub(/\.clk\([^)]*\)/, ".clk()"); inside = 0 }
       { print }' "$top_netlist" > "$dir/top_open_clock.v"

  # The bank macros of the slice name a cell that no Liberty has.
  sed 's/^\( *\)fakeregfile_64x64 /\1fakeregfile_64x64_unknown /' "$slice_netlist" > "$dir/slice_unknown_cell.v"

  # The shift SDC no longer holds scan_en, so the flat timing could not hold it at the scan flops.
  grep -v '^set_case_analysis 1 \[get_ports scan_en\]$' constraints/wvac_shift.sdc > "$dir/shift_free_scan_en.sdc" || true

  cmp -s constraints/wvac_shift.sdc "$dir/shift_free_scan_en.sdc" && fail "constraints/wvac_shift.sdc holds no scan_en"
  cmp -s "$top_netlist" "$dir/top_open_clock.v" && fail "no clock pin of u_slice0 in $top_netlist"
  cmp -s "$slice_netlist" "$dir/slice_unknown_cell.v" && fail "no bank macro in $slice_netlist"
  cmp -s "$good_slice" "$dir/slice_missing_net.spef" && fail "no net could be dropped from $good_slice"
  cmp -s "$top_netlist" "$dir/top_unclocked_slice.v" && fail "no clock pin of u_slice0 in $top_netlist"
  cmp -s "$good_top" "$dir/top_unclocked_slice.spef" && fail "no clock pin of u_slice0 in $good_top"

  session missing_file "$mode" "$corner" "$top_netlist" "$good_top" "$slice_netlist" "$dir/no_such.spef"
  session missing_net "$mode" "$corner" "$top_netlist" "$good_top" "$slice_netlist" "$dir/slice_missing_net.spef"
  session unknown_cell "$mode" "$corner" "$top_netlist" "$good_top" "$dir/slice_unknown_cell.v" "$good_slice"
  session open_clock "$mode" "$corner" "$dir/top_open_clock.v" "$good_top" "$slice_netlist" "$good_slice"
  session read_order "$mode" "$corner" "$top_netlist" "$good_top" "$slice_netlist" "$good_slice" first
  session unclocked_slice "$mode" "$corner" "$dir/top_unclocked_slice.v" "$dir/top_unclocked_slice.spef" \
    "$slice_netlist" "$good_slice"
  session free_scan_en shift "$corner" "$top_netlist" "$good_top" "$slice_netlist" "$good_slice" after_top \
    "$dir/shift_free_scan_en.sdc"

  status=0
  check() {
    local name=$1 expected=$2
    if [[ $(cat "$dir/$name.rc") != 0 ]] && grep -q -- "$expected" "$dir/$name.log"; then
      echo "$name: fails as it must, exit $(cat "$dir/$name.rc"): $(grep -m1 -- "$expected" "$dir/$name.log")"
    else
      echo "$name: DID NOT FAIL as expected (exit $(cat "$dir/$name.rc")); see $dir/$name.log"
      status=1
    fi
  }
  check missing_file "slice SPEF $dir/no_such.spef is missing"
  check missing_net "nets are partly annotated\|loaded nets have no parasitics"
  check unknown_cell "cells with no Liberty: fakeregfile_64x64_unknown"
  check open_clock "read_spef gave .* warnings"
  check read_order "nets are partly annotated"
  check unclocked_slice "sections of .* failed"
  check free_scan_en "the shift SDC does not hold scan_en"
  exit $status
fi

# RUNS
dir=$out
mkdir -p "$dir"
for corner in $corners; do
  for mode in $modes; do
    rm -f "$dir/${mode}_$corner".{rpt,values,rc,time,log}
  done
done
rm -f "$dir/summary.txt"
[[ -f $top_netlist ]] || fail "top netlist $top_netlist is missing"
[[ -f $slice_netlist ]] || fail "slice netlist $slice_netlist is missing"
for corner in $corners; do
  [[ -f $(top_spef_of "$corner") ]] || fail "top SPEF $(top_spef_of "$corner") is missing"
  [[ -f $(slice_spef_of "$corner") ]] || fail "slice SPEF $(slice_spef_of "$corner") is missing"
done

running=0
for corner in $corners; do
  for mode in $modes; do
    echo "timing $mode at $corner"
    session "${mode}_$corner" "$mode" "$corner" "$top_netlist" "$(top_spef_of "$corner")" "$slice_netlist" \
      "$(slice_spef_of "$corner")" &
    running=$((running + 1))
    if ((running == jobs)); then
      wait
      running=0
    fi
  done
done
wait

# SUMMARY
value() {
  awk -v key="$2" '$1 == key { print $2; found = 1 } END { if (!found) print "-" }' "$dir/$1.values" 2> /dev/null || echo -
}

failed=()
summary=$dir/summary.txt
{
  if ((ideal)); then
    echo "Flat timing of wvac, IDEAL CLOCKS (development option, no clock tree: not figures for the records)"
  else
    echo "Flat timing of wvac, clocks propagated"
  fi
  echo "top: $top_netlist"
  echo "slice: $slice_netlist"
  echo
  printf "%-6s %-6s %12s %12s %8s %12s %12s %8s %10s %10s %10s %8s %9s\n" mode corner setup_wns_ps setup_tns_ps failing \
    hold_wns_ps hold_tns_ps failing slew_over slew_ps unclocked time_s peak_MB
  for corner in $corners; do
    for mode in $modes; do
      name=${mode}_$corner
      read -r seconds kilobytes < <(tail -n 1 "$dir/$name.time" 2> /dev/null) || { seconds=-; kilobytes=-; }
      printf "%-6s %-6s %12s %12s %8s %12s %12s %8s %10s %10s %10s %8s %9s\n" "$mode" "$corner" \
        "$(value "$name" setup_wns_ps)" "$(value "$name" setup_tns_ps)" "$(value "$name" setup_failing)" \
        "$(value "$name" hold_wns_ps)" "$(value "$name" hold_tns_ps)" "$(value "$name" hold_failing)" \
        "$(value "$name" slew_pins_over)" "$(value "$name" slew_worst_ps)" \
        "$(value "$name" unclocked_registers)" "$seconds" "$([[ $kilobytes == - ]] && echo - || echo $((kilobytes / 1024)))"
    done
  done

  echo
  if ((ideal)); then
    echo "Clock arrival not measured, because the clocks are ideal."
  else
    echo "Clock clk at the register clock pins, ps (midpoint of early and late arrival)"
    printf "%-6s %-6s %-9s %10s %10s %10s %10s\n" mode corner sinks min mean max skew
    for corner in $corners; do
      for mode in $modes; do
        name=${mode}_$corner
        for group in top u_slice0 u_slice1 u_slice2 u_slice3 slices all macros; do
          printf "%-6s %-6s %-9s %10s %10s %10s %10s\n" "$mode" "$corner" "$group" \
            "$(value "$name" clock_${group}_min_ps)" "$(value "$name" clock_${group}_mean_ps)" \
            "$(value "$name" clock_${group}_max_ps)" "$(value "$name" clock_${group}_skew_ps)"
        done
      done
    done
  fi

  echo
  negative=()
  slewed=()
  unclocked=()
  for corner in $corners; do
    for mode in $modes; do
      name=${mode}_$corner
      for key in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps; do
        number=$(value "$name" $key)
        [[ $number == -[0-9]* ]] && negative+=("$mode $corner $key $number")
      done
      number=$(value "$name" slew_pins_over)
      [[ $number == 0 || $number == - ]] || slewed+=("$mode $corner $number pins, worst $(value "$name" slew_worst_ps) ps")
      number=$(value "$name" unclocked_registers)
      [[ $number == 0 || $number == - ]] || unclocked+=("$mode $corner $number register clock pins")
      if [[ $(cat "$dir/$name.rc" 2> /dev/null) != 0 ]] || ! grep -q "^complete 1$" "$dir/$name.values" 2> /dev/null \
          || ! grep -q "^END OF REPORT$" "$dir/$name.rpt" 2> /dev/null; then
        failed+=("$name (exit $(cat "$dir/$name.rc" 2> /dev/null || echo none), see $dir/$name.log)")
      fi
    done
  done
  if ((${#negative[@]})); then
    echo "NEGATIVE:"
    printf "  %s\n" "${negative[@]}"
  elif ((${#failed[@]} == 0)); then
    echo "No slack figure is negative."
  fi
  if ((${#slewed[@]})); then
    echo "OVER THE SLEW LIMIT:"
    printf "  %s\n" "${slewed[@]}"
  fi
  if ((${#unclocked[@]})); then
    echo "UNCLOCKED (no clock reaches them, so their paths are not timed):"
    printf "  %s\n" "${unclocked[@]}"
  fi
  if ((${#failed[@]})); then
    echo "FAILED RUNS:"
    printf "  %s\n" "${failed[@]}"
  fi
} > "$summary"
cat "$summary"

if ((${#failed[@]})); then
  for name in "${failed[@]}"; do
    tail -n 5 "$dir/${name%% *}.log" >&2
  done
  fail "${#failed[@]} runs failed"
fi
if ((${#negative[@]} || ${#slewed[@]} || ${#unclocked[@]})); then
  fail "${#negative[@]} negative slack figures, ${#slewed[@]} runs with pins over the slew limit and ${#unclocked[@]} runs with unclocked registers"
fi
