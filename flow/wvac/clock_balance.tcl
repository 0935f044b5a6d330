# SLICE INSERTION DELAY
# The slice's timing model takes its own tree into every arc, so each slice clock pin must be
# reached earlier than the top's registers by the slice's mean insertion delay. It is read from the
# model's clock tree paths at SS, the midpoint of the earliest and latest register. A model written
# with an ideal clock (the placed slice) has an earliest path of zero and no tree in its arcs, so
# its pins are balanced with the top's registers.
proc slice_insertion {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 100 "$file is not in ps"
  }
  set clock_start [string first {pin("clk")} $text]
  if {$clock_start < 0} {
    utl::error FLW 101 "$file has no clk pin"
  }
  set clock_text [string range $text $clock_start [expr {$clock_start + 2000}]]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $clock_text -> delay($side)]} {
      utl::error FLW 102 "$file gives no ${side}_clock_tree_path for clk"
    }
  }
  if {$delay(min) == 0.0} {
    return 0.0
  }
  return [expr {($delay(min) + $delay(max)) / 2.0}]
}

# The feed is set at SS, and the fast view's insertion is the target that the FF report is read against.
proc read_slice_insertion {} {
  global corners corner_insertion insertion
  foreach corner $corners {
    set slice_lib [lindex [split $::env(MACRO_LIBS_$corner)] 0]
    dict set corner_insertion $corner [slice_insertion $slice_lib]
    utl::info FLW 103 [format "slice insertion delay %.1f ps at %s from %s" [dict get $corner_insertion $corner] $corner $slice_lib]
  }
  set insertion [dict get $corner_insertion SS]
}

# SLICE CLOCK PINS
# Pins are listed for all slices and for each pair, west and east.
proc find_slice_clock_pins {} {
  global slice_pins pair_pins
  set pairs [dict create west {u_slice0 u_slice1} east {u_slice2 u_slice3}]
  set slice_pins {}
  set pair_pins [dict create]
  dict for {pair names} $pairs {
    foreach name $names {
      set pin [get_pins $name/clk]
      lappend slice_pins $pin
      dict lappend pair_pins $pair $pin
    }
  }
}

# Mean arrival in ps at one corner over a list of pins
proc pin_arrival {pins corner} {
  # Arrivals are read from the search, which the worst slack brings up to date.
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk $corner]} {
      utl::error FLW 105 "[get_full_name $pin] has no clk arrival at $corner"
    }
    set total [expr {$total + [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc location_of {inst_name} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  lassign [[$design findInst $inst_name] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# DELAY CHAINS
# A chain of delay buffers stands ahead of some loads. Buffer 0 drives the loads, and each further
# buffer drives the one before it.
proc add_delay_buffer {name loads location} {
  global delay_buffer
  set load_pins {}
  foreach iterm $loads {
    lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell $delay_buffer -load_pins $load_pins -location $location -buffer_name $name \
    -net_name ${name}_net
  return [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
}

proc remove_delay_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# The chain already ahead of the loads, traced up from them, nearest first. insert_buffer appends a
# number to the names it is given, so the chain is found by its place and not by its names.
proc delay_chain {name loads} {
  set chain {}
  set net [[lindex $loads 0] getNet]
  while {[set driver [driver_of $net]] ne "" && [string match clkbuf_delay_${name}_* [$driver getName]]} {
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Adds buffers to the chain, or takes them off its far end, until the error (ps at SS, positive
# while the loads are early) is within half a buffer's delay. The first change measures a buffer's
# delay, and the rest needed are then made at once and trimmed by one at a time. The buffers stand
# together, so their wires are left out of the estimate until the end.
proc delay_ahead {name loads location error_command} {
  set chain [delay_chain $name $loads]
  set error [eval $error_command]
  set step_delay 0.0
  if {$error > 0} {
    set inputs [expr {$chain eq "" ? $loads : [list [[lindex $chain end] findITerm A]]}]
    lappend chain [add_delay_buffer clkbuf_delay_${name}_[llength $chain] $inputs $location]
    set before $error
    set error [eval $error_command]
    set step_delay [expr {max($before - $error, 1.0)}]
  } elseif {$chain ne ""} {
    remove_delay_buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    set before $error
    set error [eval $error_command]
    set step_delay [expr {max($error - $before, 1.0)}]
  }
  if {$step_delay > 0} {
    set more [expr {int(floor(abs($error) / $step_delay + 0.5))}]
    for {set k 0} {$k < $more && [llength $chain] < 60} {incr k} {
      if {$error > 0} {
        set inputs [expr {$chain eq "" ? $loads : [list [[lindex $chain end] findITerm A]]}]
        lappend chain [add_delay_buffer clkbuf_delay_${name}_[llength $chain] $inputs $location]
      } elseif {$chain ne ""} {
        remove_delay_buffer [lindex $chain end]
        set chain [lrange $chain 0 end-1]
      }
    }
    set error [eval $error_command]
    utl::info FLW 111 [format "%s: %d delay buffers of %.1f ps, %.1f ps left" $name [llength $chain] $step_delay $error]
    while {$error > $step_delay / 2 && [llength $chain] < 60} {
      set inputs [expr {$chain eq "" ? $loads : [list [[lindex $chain end] findITerm A]]}]
      lappend chain [add_delay_buffer clkbuf_delay_${name}_[llength $chain] $inputs $location]
      set error [eval $error_command]
    }
    while {$error < -$step_delay / 2 && [llength $chain] > 0} {
      remove_delay_buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set error [eval $error_command]
    }
  }
  utl::info FLW 110 [format "%d delay buffers ahead of %s, %.1f ps left" [llength $chain] $name $error]
  return $error
}

# PAIR AND FEED BALANCE
# The east pair is nearer the port, so its branch waits for the west pair's. The slice pins must
# lead the top's registers by the insertion delay. Both are set at the tree stage and again on the
# global route's parasitics, where the top's tree came out about 90 ps slower than its estimate
# after the tree.
proc balance_pairs {} {
  set pair_error {expr {[pin_arrival [dict get $::pair_pins west] SS] - [pin_arrival [dict get $::pair_pins east] SS]}}
  delay_ahead east_pair [list [[[ord::get_db_block] findInst clkbuf_slice_east] findITerm A]] \
    [location_of clkbuf_slice_east] $pair_error
}

proc feed_error {} {
  return [expr {[mean_clock_arrival clk SS] - $::insertion - [pin_arrival $::slice_pins SS]}]
}

proc balance_feed {port_location} {
  set error [delay_ahead slice_feed [list [[[ord::get_db_block] findInst clkbuf_slice_root] findITerm A]] \
    $port_location {feed_error}]
  if {abs($error) > 20.0} {
    utl::error FLW 107 [format "slice pins off their target by %.1f ps" $error]
  }
}

# Slice pin arrivals against the top's mean arrival at each corner
proc report_slice_clocks {file} {
  global corners slice_pins corner_insertion
  set out [open $file w]
  puts $out [format "%-6s %12s %12s %12s %12s" corner top_mean_ps slice_pin_ps lead_ps target_ps]
  foreach corner $corners {
    set top [mean_clock_arrival clk $corner]
    set feed [pin_arrival $slice_pins $corner]
    puts $out [format "%-6s %12.1f %12.1f %12.1f %12.1f" $corner $top $feed [expr {$top - $feed}] [dict get $corner_insertion $corner]]
  }
  puts $out ""
  foreach pin $slice_pins {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts $out [format "%-16s %s" [get_full_name $pin] [dict get $arrivals clk]]
  }
  close $out
  puts [exec cat $file]
}

# PORT REGISTER BALANCE
# Port budgets count from the mean arrival of the clk registers, and every port register must stay
# within 5% of the period of it. The tree builder left them over 160 ps in the first final layout:
# the east leaves of the ungated tree about 80 ps early, its leaf at the fragment pins 80 ps late,
# and whole clock gates of the capture register up to 70 ps either way. Each port register is
# therefore traced up to the cell that takes it off the ungated tree (its clock gate, or else its
# leaf buffer), and such a cell whose port registers arrive early gets delay buffers ahead of it,
# while a late one is moved, at the tree stage, to a nearby ungated tree net that arrives earlier.
set ::port_balance_limit 20.0
set ::port_move_distance 80.0

# The clock input of a tree cell: a clock gate's CLK, or a buffer's or inverter's only input
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {![string match BUF* $master] && ![string match INV* $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  return [$driver getInst]
}

# Whether the way up from a net to the clk port has only buffers on it, so that a cell moved onto it
# keeps its clock's edge. The slices' own feed is not part of the registers' tree.
proc ungated_clk_net {net} {
  set clock_port [[ord::get_db_block] findBTerm clk]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[$clock_port getNet] eq $net} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || [string match clkbuf_slice_* [$driver getName]] \
        || [string match clkbuf_delay_slice_feed_* [$driver getName]] \
        || [string match clkbuf_delay_east_pair_* [$driver getName]]} {
      return 0
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set input [clock_input $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc clock_pin_of {register} {
  set iterm [$register findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# The cell through which a register leaves the ungated tree
proc tree_point {register} {
  set iterm [clock_pin_of $register]
  if {$iterm eq ""} {
    return ""
  }
  set point [driver_of [$iterm getNet]]
  set inst $point
  for {set depth 0} {$depth < 100 && $inst ne ""} {incr depth} {
    set input [clock_input $inst]
    if {$input eq ""} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[ungated_clk_net [$input getNet]]} {
      return $point
    }
    set inst [driver_of [$input getNet]]
  }
  return ""
}

proc port_register_points {} {
  set design [ord::get_db_block]
  set registers [dict create]
  set inputs [get_ports {frag_valid frag_lane_en[*] frag_word[*] frag_pixel[*] frag_tile_end flush_ready}]
  set outputs [get_ports {frag_ready flush_valid flush_data[*] flush_last}]
  set ends {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    if {[catch {$pin instance} instance] || $instance eq "" || $instance eq "NULL"} {
      continue
    }
    set clock_pin [lindex [get_pins -of_objects $instance -filter "direction==input && is_clock"] 0]
    if {$clock_pin ne ""} {
      dict set registers [sta::sta_to_db_inst $instance] $clock_pin
    }
  }
  set points [dict create]
  dict for {register clock_pin} $registers {
    set point [tree_point $register]
    if {$point eq ""} {
      utl::error FLW 112 "no ungated tree point above [$register getName]"
    }
    dict lappend points $point $clock_pin
  }
  return $points
}

# The mean is taken once for each pass, and a point's error is positive while it is early.
proc point_error {pins} {
  return [expr {$::port_target - [pin_arrival $pins SS]}]
}

# At the tree stage the placement estimate is made again after a move. After the global route the
# resizer routes changed nets itself, and a new estimate there stops with EST-0104, so moves are
# left to the tree stage.
proc estimate_parasitics_again {} {
  if {$::parasitics_source eq "placement"} {
    estimate_parasitics -placement
  }
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Moves a late point to the ungated net nearby whose arrival brings its registers nearest the mean,
# and moves it back if that was no better.
proc move_late_point {point pins candidates} {
  global port_move_distance
  set input [clock_input $point]
  set old_net [$input getNet]
  set error [point_error $pins]
  set input_arrival [pin_arrival [list [get_pins [string map {\\ {}} [$point getName]]/[[$input getMTerm] getName]]] SS]
  lassign [location_of [$point getName]] px py
  set best ""
  set best_miss 1e30
  foreach {net arrival x y} $candidates {
    if {$net eq $old_net || [driver_of $net] eq $point || abs($x - $px) + abs($y - $py) > $port_move_distance} {
      continue
    }
    set miss [expr {abs($error + $input_arrival - $arrival)}]
    if {$arrival < $input_arrival && $miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    utl::warn FLW 113 [format "%s: %.1f ps late, no earlier ungated net within %.0f um" [$point getName] [expr {-$error}] $port_move_distance]
    return
  }
  $input disconnect
  $input connect $best
  estimate_parasitics_again
  set new_error [point_error $pins]
  if {abs($new_error) < abs($error)} {
    utl::info FLW 114 [format "%s: moved to %s, %.1f ps late before, %.1f after" [$point getName] [$best getName] [expr {-$error}] [expr {-$new_error}]]
  } else {
    $input disconnect
    $input connect $old_net
    estimate_parasitics_again
    utl::info FLW 115 [format "%s: left in place, %.1f ps late, %.1f on %s" [$point getName] [expr {-$error}] [expr {-$new_error}] [$best getName]]
  }
}

proc balance_port_registers {} {
  global port_balance_limit
  set ::port_target [mean_clock_arrival clk SS]
  set points [port_register_points]
  utl::info FLW 116 "[dict size $points] tree points above the port registers"

  # Ungated clk nets driven by the tree's buffers, with their arrival at SS
  set candidates {}
  foreach net [expr {$::parasitics_source eq "placement" ? [[ord::get_db_block] getNets] : {}}] {
    if {([$net getSigType] ne "CLOCK" && $net ne [[[ord::get_db_block] findBTerm clk] getNet]) || ![ungated_clk_net $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [location_of [$driver getName]] x y
    lappend candidates $net [pin_arrival [list [output_pin $driver]] SS] $x $y
  }

  if {$::parasitics_source eq "placement"} {
    dict for {point pins} $points {
      if {[point_error $pins] < -$port_balance_limit} {
        move_late_point $point $pins $candidates
      }
    }
  }
  dict for {point pins} $points {
    if {[point_error $pins] > $port_balance_limit} {
      set name port_[regsub -all {[^A-Za-z0-9]+} [$point getName] _]
      delay_ahead $name [list [clock_input $point]] [location_of [$point getName]] [list point_error $pins]
    }
  }
  estimate_parasitics_again

  set errors {}
  dict for {point pins} $points {
    lappend errors [point_error $pins]
  }
  utl::info FLW 117 [format "port registers' tree points from %.1f to %.1f ps off the mean at SS" \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}
