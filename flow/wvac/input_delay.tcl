# FRAGMENT INPUT DELAY
# The fragment inputs may change from 0 ps after the registers' mean clock, into capture registers
# beside their pins, and the 5% derate acts on the whole clock latency of both the reference and the
# capture register, so at FF every input misses hold by some 35 ps without added delay. Each capture
# register gets delay cells at its D pin until its hold at FF reaches the target, as long as its setup
# at SS keeps the reserve. The window between setup at SS and hold at FF is what a delay cell spends,
# so the cells are the SLVT ones, whose delay changes least with the corner: an HB3 SLVT adds about
# 20 to 25 ps at FF for 33 to 42 ps at SS (the RVT HB2 took about 41 ps at SS for 20 ps at FF), an HB1
# SLVT about 10 to 13 ps for 16 to 23 ps (Liberty tables at 10 to 20 ps input slew and 0.4 to 1.4 fF).
set input_delay_cell HB3xp67_ASAP7_75t_SL
set input_delay_small_cell HB1xp67_ASAP7_75t_SL
set input_hold_target 20.0
set input_setup_reserve 15.0
set input_delay_passes 5

proc endpoint_slack {pin delay corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay -scenes $corner] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [get_property $path slack]
}

proc add_input_delays {report} {
  global input_delay_cell input_delay_small_cell input_hold_target input_setup_reserve input_delay_passes
  set ports [get_ports {frag_valid frag_lane_en[*] frag_word[*] frag_pixel[*] frag_tile_end}]
  foreach corner {SS FF} {
    report_checks -from $ports -path_delay min -scenes $corner -format full_clock_expanded -fields {slew capacitance fanout} \
      -digits 1 >> $report
    report_checks -from $ports -path_delay max -scenes $corner -format full_clock_expanded -digits 1 >> $report
  }
  set total 0
  for {set pass 1} {$pass <= $input_delay_passes} {incr pass} {
    set added 0
    set blocked 0
    # The endpoints are listed before any cell is added, because an insertion leaves the paths stale.
    set pins {}
    foreach path [find_timing_paths -from $ports -path_delay min -scenes FF -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $input_hold_target] {
      lappend pins [list [get_property $path endpoint] [get_property $path slack]]
    }
    foreach item $pins {
      lassign $item pin hold
      set cell [expr {$input_hold_target - $hold <= 11.0 ? $input_delay_small_cell : $input_delay_cell}]
      set cost [expr {$cell eq $input_delay_cell ? 42.0 : 20.0}]
      if {[endpoint_slack $pin max SS] < $input_setup_reserve + $cost} {
        incr blocked
        continue
      }
      set name [string map {\\ {} / _ [ _ ] _ . _ $ _} [get_full_name $pin]]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name input_delay_$name \
        -net_name input_delay_${name}_net
      incr added
    }
    estimate_parasitics -placement
    incr total $added
    utl::info FLW 140 "input delay pass $pass: $added delay cells added, $blocked inputs held back by setup"
    if {$added == 0} {
      break
    }
  }
  utl::info FLW 141 "$total input delay cells at the fragment capture registers"
}
