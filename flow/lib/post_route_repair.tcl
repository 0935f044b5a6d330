source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
set step $::env(REPAIR_STEP)
if {$step ni {extract repair route}} {
  utl::error FLW 127 "REPAIR_STEP is extract, repair or route, not $step"
}

# ROUNDS
# Round 1 repairs the routed database 5_route.odb into 5_2_repair.odb. The incremental route of a
# round gives its new and moved cells real wires, which costs some of the repair's slack, so round
# N reads the database of round N-1 and writes 5_<N+1>_repair.odb. Each round's files carry its number
# after the first.
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
if {![string is integer -strict $round] || $round < 1} {
  utl::error FLW 131 "REPAIR_ROUND is a round number from 1 on, not $round"
}
set repair_input [expr {$round == 1 ? "5_route" : "5_${round}_repair"}]
set repair_output "5_[expr {$round + 1}]_repair"
set repair_suffix [expr {$round == 1 ? "" : $round}]

# EXTRACTED PARASITICS
# Extraction orders every net's wire again in the database it reads and drops the router's patches.
# The router then sees shorts, spacing and min-area errors on nets that the repair never touched
# (2.4 million markers after its first pass over the unchanged slice), so the extraction runs in a
# session of its own and the repair reads its SPEF.
if {$step eq "extract"} {
  read_db $block_dir/$repair_input.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $block_dir/$repair_input.spef
  exit
}

# DETAILED ROUTE
# The router can stop with DRT-1231 on an unchanged net, whose old wire meets a pin just inside the
# edge of a routing window that holds none of the pin's access points. Such a net then loses its wire
# as well, and the route is run again in a new session: the session ends with code 3, and the nets
# are listed in repair_reroute.txt.
if {$step eq "route"} {
  read_db $block_dir/${repair_output}_placed.odb
  set design [ord::get_db_block]
  set reroute_file $block_dir/reports/repair${repair_suffix}_reroute.txt
  if {[file exists $reroute_file]} {
    foreach name [split [string trim [exec cat $reroute_file]] "\n"] {
      set net [$design findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 128 "no net $name to reroute"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 129 "[llength [split [string trim [exec cat $reroute_file]] "\n"]] unchanged nets lost their wires to pin access"
  }

  set drc_report $block_dir/reports/repair${repair_suffix}_drc.rpt
  set route [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  if {[catch {tee -variable route_log $route} message]} {
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      set inst [$design findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    if {$nets eq ""} {
      error $message
    }
    set out [open $reroute_file a]
    puts $out [join $nets "\n"]
    close $out
    utl::warn FLW 126 "pin access stopped the route on [join $nets {, }]"
    exit 3
  }
  write_db $block_dir/$repair_output.odb

  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    utl::warn FLW 121 "the post-route repair route left $markers markers, see $drc_report"
  } else {
    utl::info FLW 120 "no routing markers left after the post-route repair"
  }
  exit
}

# REPAIR
read_db $block_dir/$repair_input.odb
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
read_corner_libraries $corners
source flow/$block/groups.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
source flow/$block/repair.tcl
set_dont_use $dont_use_cells
if {![info exists max_utilization]} {
  set max_utilization 70
}
if {![info exists detailed_placement_args]} {
  set detailed_placement_args {}
}

set_parasitics_model
# WIRE ESTIMATE OF CHANGED NETS
# Unchanged nets keep their extracted wires; a net that the repair changes is estimated from its
# placement until it is routed. That estimate gave the changed nets of the slice's first round 60 to
# 71% of the RC that they had once routed and extracted (its worst net 63% of the resistance and
# 87% of the capacitance), and the route then took back all of the repair's setup slack. The
# signal wire estimate is therefore scaled by the factors in the block's repair.tcl.
if {[info exists repair_wire_scale]} {
  lassign $repair_wire_scale resistance_scale capacitance_scale
  set estimate_corner [sta::cmd_scene]
  # ohm/m to kohm/um and F/m to fF/um, the SDC's units
  set wire_resistance [expr {[est::wire_signal_resistance $estimate_corner] * 1e-9 * $resistance_scale}]
  set wire_capacitance [expr {[est::wire_signal_capacitance $estimate_corner] * 1e9 * $capacitance_scale}]
  set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
  utl::info FLW 162 [format "changed nets estimated at %.4g kohm/um and %.4g fF/um (x%s, x%s)" \
    $wire_resistance $wire_capacitance $resistance_scale $capacitance_scale]
}
# The resizer estimates a changed net only when its own parasitics source is set, and read_spef
# does not set it, so without this the new nets of the top's repair were timed with no wire at all
# (EST-0027): a BUFx2 that the repair put on a 165 um wire read -10.8 ps of setup in the repair
# and -166.0 ps in sign-off. The estimate is made first and the SPEF then replaces it on every net.
if {[info exists repair_estimate_changed_nets] && $repair_estimate_changed_nets} {
  estimate_parasitics -placement
}
foreach corner $corners {
  read_spef -corner $corner $block_dir/$repair_input.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
report_corner_slack $block_dir/reports/repair${repair_suffix}_before.txt $corners

# UNCHANGED CELLS AND NETS
# Only new and resized cells may move: every other cell is locked around the legalization, so the
# routing of the rest stays as it is. A net whose pins change or move loses its wires, and the
# router routes it again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$design getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

set masters [dict create]
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# LEAF SPLIT
# Clones stand beside the leaf buffer here: placed at their groups, the late leaf's clones lengthened
# the routed wire of the net above it, which feeds seven other leaves, and made every one of them later.
source flow/lib/clock_leaves.tcl
set leaf_limit [expr {$sink_cluster_diameter * $dbu}]
set split_nets {}
if {$repair_split_leaves} {
  set split_nets [split_wide_leaves clk $sink_cluster_diameter $sink_cluster_size beside]
}

# TIMING REPAIR
# The SPEF still gives the split nets their old wires, so they are estimated from the placement
# until they are routed. The estimator crashes on a single net until a repair has set it up, and a
# full estimate in its place made the global router stop in the setup repair (GRT-0703).
repair_design -slew_margin $repair_slew_margin -cap_margin 10
foreach net $split_nets {
  est::estimate_parasitic_net [get_nets [$net getName]]
}

# Nets reached from the clock port through buffers, inverters and clock gates
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter] || [string match ICG* $master])} {
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# The database keeps the netlist's escapes in its names, which the timer's patterns do not take.
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets {*}[clock_tree_nets [[$design findBTerm [get_full_name $source]] getNet]]
  }
}
set clock_changes {}

# CLOCK SLEW
# A clock pin over the slew limit is mended at the net whose long wire causes it. Where the pin's
# leaf buffer already receives a slow edge, the net above gets a repeater beside the slow loads,
# which then drives those loads alone, and the long wire ends on the repeater's input, whose slew the
# limit does not cover. The driver's size hardly matters on such a wire, so it is not resized.
# Where the leaf buffer's own edge is fast and the block asks for it, the leaf net itself gets a
# repeater for its loads near the slow load farthest from the buffer. Port registers stay on the
# leaf, because the port skew limit holds them near the mean arrival.
proc insert_clock_repeater {net loads x y} {
  global repair_clock_repeater clock_changes repeater_index
  set buffer_name clock_repeater_$repeater_index
  insert_buffer -buffer_cell $repair_clock_repeater \
    -load_pins [get_pins [lmap iterm $loads {pin_name $iterm}]] -location [list $x $y] \
    -buffer_name $buffer_name -net_name clknet_$buffer_name
  # insert_buffer appends a number to the names that it is given, so the new net is found from a load
  set repeater_net [[lindex $loads 0] getNet]
  $repeater_net setSigType CLOCK
  lappend clock_changes $net $repeater_net
  utl::info FLW 186 [format "clock net %s: repeater %s at (%.1f, %.1f) um for %d loads" [$net getName] \
    [[[$repeater_net getFirstOutput] getInst] getName] $x $y [llength $loads]]
  incr repeater_index
}

# FAR PORT REGISTERS
# Far port registers on a wide leaf can instead move to a nearby ungated leaf whose registers arrive
# near the mean at SS, within the block's reach, so that their wire shortens without a repeater's delay.
proc ungated_leaf {net} {
  global clock_nets design
  set port_nets [lmap port [all_clocks] {[$design findBTerm [get_full_name [lindex [get_property $port sources] 0]]] getNet}]
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[lsearch -exact $port_nets $net] >= 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc register_arrival {net corner} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
      set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [pin_name $iterm]] vertices] 0] rise]
      if {[dict exists $arrivals clk $corner]} {
        set total [expr {$total + [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
        incr count
      }
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc move_far_port_loads {net far_x far_y} {
  global clock_nets clock_changes leaf_limit dbu repair_clock_slew_port_move
  if {![ungated_leaf $net]} {
    return 0
  }
  set group {}
  foreach iterm [$net getITerms] {
    lassign [sink_point $iterm] x y
    if {[$iterm isInputSignal] && [is_register_clock $iterm] && abs($x - $far_x) + abs($y - $far_y) <= $leaf_limit / 2} {
      lappend group $iterm
    }
  }
  if {$group eq ""} {
    return 0
  }
  lassign [group_center $group] center_x center_y
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival clk SS]
  set best ""
  set best_miss 1e30
  foreach candidate $clock_nets {
    if {$candidate eq $net || [$candidate getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [sink_point [$candidate getFirstOutput]] x y
    if {abs($x - $center_x) + abs($y - $center_y) > $repair_clock_slew_port_move * $dbu} {
      continue
    }
    set leaf 1
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && ![is_register_clock $iterm]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set arrival [register_arrival $candidate SS]
    if {$arrival eq "" || ![ungated_leaf $candidate]} {
      continue
    }
    if {abs($arrival - $mean) < $best_miss} {
      set best $candidate
      set best_miss [expr {abs($arrival - $mean)}]
    }
  }
  if {$best eq ""} {
    return 0
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $best
  }
  lappend clock_changes $net $best
  utl::info FLW 142 [format "clock net %s: %d far port registers moved to %s, whose registers arrive %.1f ps from the mean at SS" \
    [$net getName] [llength $group] [$best getName] $best_miss]
  return 1
}

if {[info exists repair_clock_slew]} {
  set slow_loads [dict create]
  set far_loads [dict create]
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || !([is_register_clock $iterm] || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
        continue
      }
      if {[get_property [get_pins [pin_name $iterm]] slew_max] <= $repair_clock_slew} {
        continue
      }
      set slew [get_property [get_pins [pin_name $iterm]] slew_max]
      set driver_output [$net getFirstOutput]
      set driver_input [expr {$driver_output eq "NULL" ? "NULL" : [[$driver_output getInst] findITerm A]}]
      if {$driver_input ne "NULL" && [[$driver_input getNet] getFirstOutput] ne "NULL" \
          && [get_property [get_pins [pin_name $driver_input]] slew_max] > $repair_clock_slew_input} {
        dict lappend slow_loads [[$driver_input getNet] getName] $driver_input
      } elseif {[info exists repair_clock_slew_far_loads] && $repair_clock_slew_far_loads && $driver_output ne "NULL"} {
        dict lappend far_loads [$net getName] $iterm
      } else {
        utl::warn FLW 188 [format "clock pin %s at %.1f ps with a fast edge at its driver" [pin_name $iterm] $slew]
      }
    }
  }
  set repeater_index 0
  dict for {name loads} $slow_loads {
    set net [$design findNet $name]
    set loads [lsort -unique $loads]
    lassign [group_center $loads] load_x load_y
    foreach iterm [$net getITerms] {
      lassign [sink_point $iterm] x y
      if {[$iterm isInputSignal] && abs($x - $load_x) + abs($y - $load_y) <= $leaf_limit} {
        lappend loads $iterm
      }
    }
    insert_clock_repeater $net [lsort -unique $loads] [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]
  }

  if {[dict size $far_loads] > 0} {
    set port_registers [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {![$start is_top_level_port]} {
        dict set port_registers [get_full_name [$start instance]] 1
      }
    }
  }
  dict for {name loads} $far_loads {
    set net [$design findNet $name]
    lassign [sink_point [$net getFirstOutput]] driver_x driver_y
    set far ""
    set far_distance -1
    foreach iterm $loads {
      lassign [sink_point $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
        set far $iterm
        set far_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }
    }
    lassign [sink_point $far] far_x far_y
    set group {}
    foreach iterm [$net getITerms] {
      lassign [sink_point $iterm] x y
      if {[$iterm isInputSignal] && abs($x - $far_x) + abs($y - $far_y) <= $leaf_limit / 2 \
          && ![dict exists $port_registers [sta_name [[$iterm getInst] getName]]]} {
        lappend group $iterm
      }
    }
    if {$group eq ""} {
      if {[info exists repair_clock_slew_port_move] && [move_far_port_loads $net $far_x $far_y]} {
        continue
      }
      utl::warn FLW 139 [format "clock net %s: its far slow loads are port registers, left on the leaf" $name]
      continue
    }
    lassign [group_center $group] load_x load_y
    insert_clock_repeater $net $group [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]
  }
  foreach net $clock_changes {
    est::estimate_parasitic_net [get_nets [sta_name [$net getName]]]
  }
}

# USEFUL SKEW
# A leaf whose registers miss setup at their D pins, while every path that they launch has the
# block's launch margin to spare, gets a delay buffer between its own buffer and its registers. The
# hold that this takes is left to the hold repair below. Leaves with port registers are left alone,
# because the port skew limit holds them near the mean arrival. Inputs that reach registers only in
# scan or through a bypass that the mode settles are named in the block's repair.tcl and not traced.
if {[info exists repair_skew_buffer]} {
  set port_registers [dict create]
  set inputs {}
  foreach name [lmap port [all_inputs -no_clocks] {get_full_name $port}] {
    if {[lsearch -exact [lmap pattern $repair_skew_free_ports {string match $pattern $name}] 1] < 0} {
      lappend inputs $name
    }
  }
  set forward [lmap name $inputs {[$design findBTerm $name] getNet}]
  set backward [lmap port [all_outputs] {[$design findBTerm [get_full_name $port]] getNet}]
  set visited [dict create]
  while {$forward ne "" || $backward ne ""} {
    set next_forward {}
    foreach net $forward {
      if {$net eq "NULL" || [dict exists $visited f[$net getName]]} {
        continue
      }
      dict set visited f[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        } elseif {[[$inst getMaster] isSequential]} {
          dict set port_registers [$inst getName] 1
        } else {
          lappend next_forward {*}[lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? [$output getNet] : [continue]}}]
        }
      }
    }
    set next_backward {}
    foreach net $backward {
      if {$net eq "NULL" || [dict exists $visited b[$net getName]]} {
        continue
      }
      dict set visited b[$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set port_registers [$inst getName] 1
      } else {
        lappend next_backward {*}[lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
      }
    }
    set forward $next_forward
    set backward $next_backward
  }
  set index 0
  foreach net $clock_nets {
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {![is_register_clock $iterm]} {
          set registers {}
          break
        }
        lappend registers [[$iterm getInst] getName]
      }
    }
    if {$registers eq "" || [lsearch -exact [lmap name $registers {dict exists $port_registers $name}] 1] >= 0} {
      continue
    }
    set data_setup 1e9
    set launch 1e9
    foreach name [lmap register $registers {sta_name $register}] {
      set data [get_pins -quiet $name/D]
      if {$data ne ""} {
        set data_setup [expr {min($data_setup, [get_property $data slack_max])}]
      }
      foreach clock_pin [get_pins -quiet $name/CLK] {
        set launch [expr {min($launch, [get_property $clock_pin slack_max])}]
      }
    }
    if {$data_setup >= 0 || $launch < $repair_skew_launch} {
      continue
    }
    set buffer_name useful_skew_$index
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $repair_skew_buffer -net [get_nets [sta_name [$net getName]]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer_name -net_name clknet_$buffer_name
    set skew_net [[[$design findInst [lindex $registers 0]] findITerm CLK] getNet]
    $skew_net setSigType CLOCK
    foreach changed [list $net $skew_net] {
      est::estimate_parasitic_net [get_nets [sta_name [$changed getName]]]
    }
    utl::info FLW 187 [format "leaf %s: %d registers, D setup %.1f ps, launch %.1f ps, delay buffer %s" \
      [$net getName] [llength $registers] $data_setup $launch [[[$skew_net getFirstOutput] getInst] getName]]
    incr index
  }
}
set clock_period [get_property [get_clocks clk] period]
if {$headroom_endpoints ne ""} {
  set_max_delay [expr {$clock_period - $headroom}] -to $headroom_endpoints
}
# Buffer removal joins two nets' routes in the incremental global route, which stopped with GRT-0703
# at a pin without a segment once the resizer estimated the changed nets itself.
set setup_repair_args {}
if {[info exists repair_estimate_changed_nets] && $repair_estimate_changed_nets} {
  lappend setup_repair_args -skip_buffer_removal
}
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $max_utilization {*}$setup_repair_args -verbose
if {$headroom_endpoints ne ""} {
  unset_path_exceptions -to $headroom_endpoints
  source flow/$block/groups.tcl
}

# DELAY CELLS TAKEN FOR BUFFERS
# Once the top's fragment inputs had SLVT HB3 delay cells, the setup repair turned 12 buffers on the
# flush_ready fan-out into HB3 SLVT cells, which the dont-use list excludes (one took 102.5 ps at SS
# on 11 fF), and the top missed setup by 108.9 ps on that fan-out. Where a block names its delay cells
# (repair_delay_cells, instance name patterns), every other HB cell goes back to a buffer of its
# threshold voltage and at least its drive, before the hold repair.
if {[info exists repair_delay_cells]} {
  set restored 0
  foreach inst [$design getInsts] {
    if {![regexp {^HB(\d)xp67_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set kept 0
    foreach pattern $repair_delay_cells {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      replace_cell [$inst getName] BUFx[expr {max($size, 2)}]_ASAP7_75t_$vt
      incr restored
    }
  }
  utl::info FLW 146 "$restored delay cells that the setup repair had taken for buffers made buffers again"
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose

# HOLD LEFT OVER
# The hold repair can stop with an endpoint still short of its margin (RSZ-0064), and a port register
# of the slice was left at -0.8 ps at FF so. An endpoint still below zero gets a delay cell at its pin,
# where its setup at SS keeps room for the cell.
if {[info exists repair_hold_cell]} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    lappend pins [get_property $path endpoint]
  }
  set added 0
  foreach pin [lsort -unique $pins] {
    set setup [get_property $pin slack_max]
    if {$setup < $repair_hold_cell_setup} {
      utl::warn FLW 164 [format "hold at %s left, its setup has %.1f ps" [get_full_name $pin] $setup]
      continue
    }
    set name [string map {\\ {} / _ [ _ ] _ . _ $ _} [get_full_name $pin]]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell $repair_hold_cell -load_pins [list $pin] -buffer_name hold_left_$name \
      -net_name hold_left_${name}_net
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    incr added
  }
  utl::info FLW 163 "$added delay cells at hold endpoints that the repair left"
}
report_corner_slack $block_dir/reports/repair${repair_suffix}_repaired.txt $corners
report_check_types -max_slew -max_capacitance -violators > $block_dir/reports/repair${repair_suffix}_electrical.txt

# LEGALIZATION
set locked {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$detailed_placement_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# Nets that the repair buffered can be without wires already, so nets are counted by their pins,
# and those that still have wires lose them here.
set changed 0
set unwired 0
foreach net [$design getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  incr changed
  if {[$net getWire] eq "NULL"} {
    incr unwired
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 122 "$changed nets changed their pins, $unwired of them already without wires after the repair"
global_route -end_incremental
write_db $block_dir/${repair_output}_placed.odb
