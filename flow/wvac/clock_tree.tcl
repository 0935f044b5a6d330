source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
read_db $block_dir/3_place.odb
read_corner_libraries $corners
read_sdc $sdc_file
set_parasitics_model
source flow/$block/groups.tcl
source flow/$block/cts.tcl
set_dont_use $dont_use_cells
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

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
foreach corner $corners {
  set slice_lib [lindex [split $::env(MACRO_LIBS_$corner)] 0]
  dict set corner_insertion $corner [slice_insertion $slice_lib]
  utl::info FLW 103 [format "slice insertion delay %.1f ps at %s from %s" [dict get $corner_insertion $corner] $corner $slice_lib]
}
set insertion [dict get $corner_insertion SS]

# SLICE CLOCK PINS
# The tree builder would put the slice pins on a macro tree of its own, balanced to the Liberty's
# clock tree paths only through an equivalent wire length, so they are taken off the clock and fed
# below from a tree of their own whose delay is set by hand.
set slices {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}
utl::info FLW 104 "clock pins of [llength $slices] slices taken off the clock"

source flow/lib/clock_gates.tcl
adopt_region_cells
detailed_placement {*}$detailed_placement_args

# CLOCK TREE SYNTHESIS
# The clk tree serves the top's registers and clock gates, and the pclk tree the APB registers.
repair_clock_inverters
# The builder finds no layout for its dummy loads when two corners are loaded, so none are used.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# SLICE CLOCK FEED
# The feed is built by hand: a root buffer beside the clk port, a buffer for each pair in the spine
# between its two slices' clock pins, and a leaf buffer beside each pin. The tree builder could not
# buffer the four pins alone (CTS-0065), because the placed slice's model gives its clock pin the
# whole unbuffered clock net, about 1.2 pF, which its characterization does not cover.
proc clock_buffer {name master x y input_net} {
  global design
  set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $design clknet_$name]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

set clock_port [$design findBTerm clk]
set port_net [$clock_port getNet]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_x [$port_box xMin]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [clock_buffer clkbuf_slice_root $feed_buffer [expr {$port_x - 4 * $dbu}] $port_y $port_net]
set spine_middle [expr {$port_y}]

set pairs [dict create west {u_slice0 u_slice1} east {u_slice2 u_slice3}]
set slice_pins {}
set pair_pins [dict create]
dict for {pair names} $pairs {
  set pair_x 0
  foreach name $names {
    set iterm [[$design findInst $name] findITerm [lindex $macro_clock_pins 0]]
    lassign [$iterm getAvgXY] found x y
    set pair_x [expr {$pair_x + $x / 2.0}]
  }
  set pair_net [clock_buffer clkbuf_slice_$pair $feed_buffer $pair_x $spine_middle $root_net]
  foreach name $names {
    set slice [$design findInst $name]
    set iterm [$slice findITerm [lindex $macro_clock_pins 0]]
    lassign [$iterm getAvgXY] found x y
    set leaf_y [expr {$y < $spine_middle ? $y + 1.5 * $dbu : $y - 1.5 * $dbu}]
    set leaf_net [clock_buffer clkbuf_$name $feed_buffer $x $leaf_y $pair_net]
    $iterm connect $leaf_net
    lappend slice_pins [get_pins $name/[lindex $macro_clock_pins 0]]
    dict lappend pair_pins $pair [get_pins $name/[lindex $macro_clock_pins 0]]
  }
}
utl::info FLW 109 "[llength $slice_pins] slice clock pins fed from clkbuf_slice_root"
repair_clock_nets

# Port budgets follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
estimate_parasitics -placement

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

# Puts delay buffers ahead of the loads until the error (ps at SS, positive while the loads are
# early) is within half a buffer's delay. The first buffer measures a buffer's delay, and the rest
# needed are then added at once and trimmed by one at a time. They stand together, so their wires
# are left out of the estimate until the end.
proc add_delay_buffer {name loads location} {
  global design delay_buffer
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

proc delay_ahead {name loads location error_command} {
  set error [eval $error_command]
  set chain {}
  if {$error > 0} {
    set buffer [add_delay_buffer clkbuf_delay_${name}_0 $loads $location]
    lappend chain $buffer
    set first_error $error
    set error [eval $error_command]
    set step_delay [expr {max($first_error - $error, 1.0)}]
    set more [expr {int(floor($error / $step_delay + 0.5))}]
    for {set k 0} {$k < $more && [llength $chain] < 60} {incr k} {
      lappend chain [add_delay_buffer clkbuf_delay_${name}_[llength $chain] [list [[lindex $chain end] findITerm A]] $location]
    }
    set error [eval $error_command]
    utl::info FLW 111 [format "%s: %d delay buffers of %.1f ps, %.1f ps left" $name [llength $chain] $step_delay $error]
    while {$error > $step_delay / 2 && [llength $chain] < 60} {
      lappend chain [add_delay_buffer clkbuf_delay_${name}_[llength $chain] [list [[lindex $chain end] findITerm A]] $location]
      set error [eval $error_command]
    }
    while {$error < -$step_delay / 2 && [llength $chain] > 0} {
      remove_delay_buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set error [eval $error_command]
    }
  }
  estimate_parasitics -placement
  set error [eval $error_command]
  utl::info FLW 110 [format "%d delay buffers ahead of %s, %.1f ps left" [llength $chain] $name $error]
  return $error
}

proc location_of {inst_name} {
  global dbu
  lassign [[[ord::get_db_block] findInst $inst_name] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# PAIR BALANCE
# The east pair is nearer the port, so its branch waits for the west pair's.
set pair_error {expr {[pin_arrival [dict get $::pair_pins west] SS] - [pin_arrival [dict get $::pair_pins east] SS]}}
delay_ahead east_pair [list [[$design findInst clkbuf_slice_east] findITerm A]] [location_of clkbuf_slice_east] $pair_error

# FEED DELAY
# The slice pins must lead the top's registers by the insertion delay. Buffers go ahead of the feed
# when the top's tree is the slower, or ahead of the top's tree when the slices need more lead than
# the two trees give.
set top_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_slice_root"} {
    lappend top_loads $iterm
  }
}
set feed_error {expr {[mean_clock_arrival clk SS] - $::insertion - [pin_arrival $::slice_pins SS]}}
set port_location [list [expr {double($port_x) / $dbu - 6}] [expr {double($port_y) / $dbu}]]
# A buffer ahead of the top's tree drives the whole tree and moves it by 50 to 75 ps, too coarse to
# set the lead. That chain is therefore rounded up by an allowance, so that the top's registers end
# late, and the feed's own buffers, about 33 ps each, then take up the rest.
if {[eval $feed_error] < 0} {
  set top_allowance 40.0
  set top_error {expr {$::insertion + [pin_arrival $::slice_pins SS] - [mean_clock_arrival clk SS] + $::top_allowance}}
  delay_ahead top_tree $top_loads $port_location $top_error
  if {[eval $feed_error] < 0} {
    utl::error FLW 108 [format "the top's registers still lead the slices by %.1f ps" [expr {-[eval $feed_error]}]]
  }
}
set error [delay_ahead slice_feed [list [[$design findInst clkbuf_slice_root] findITerm A]] $port_location $feed_error]
if {abs($error) > 20.0} {
  utl::error FLW 107 [format "slice pins off their target by %.1f ps" $error]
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
report_slice_clocks $block_dir/reports/cts_slice_clocks_before_repair.txt
report_corner_slack $block_dir/reports/cts_before_repair.txt $corners

# Clock buffers stand where the builder put them until legalized.
adopt_region_cells
detailed_placement {*}$detailed_placement_args
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The slices take most of the core, so the utilization limit is set above their share.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization -verbose
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $hold_buffer_percent -verbose

# DETAILED PLACEMENT
adopt_region_cells
detailed_placement {*}$detailed_placement_args
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $block_dir/4_cts.odb
write_verilog $block_dir/4_cts.v

# REPORTS
report_corner_slack $block_dir/reports/cts_corners.txt $corners
report_slice_clocks $block_dir/reports/cts_slice_clocks.txt
report_clock_skew -setup > $block_dir/reports/cts_skew.txt
report_clock_skew -hold >> $block_dir/reports/cts_skew.txt
report_cts -out_file $block_dir/reports/cts_tree.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/reports/cts_electrical.txt
set report_stage cts
source flow/lib/report.tcl
