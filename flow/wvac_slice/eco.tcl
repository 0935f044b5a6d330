source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/eco_nets.tcl
set corners {SS FF}
set start_dir $::env(ECO_START)
set step $::env(ECO_STEP)
if {$step ni {netlist edit global_route route final extract report}} {
  utl::error FLW 170 "ECO_STEP is netlist, edit, global_route, route, final, extract or report, not $step"
}

# NETLIST LISTING
# Every cell with its place and signal pins, and every port, as the cone finder reads them: the
# start database by default, or the edited one (ECO_LIST=6_2_place), which the cone finder must find
# equal to the patched netlist.
if {$step eq "netlist"} {
  set listed [expr {[info exists ::env(ECO_LIST)] ? $::env(ECO_LIST) : "start"}]
  read_db [expr {$listed eq "start" ? "$start_dir/6_final.odb" : "$block_dir/$listed.odb"}]
  set design [ord::get_db_block]
  set out [open $block_dir/6_0_$listed.txt w]
  foreach bterm [$design getBTerms] {
    if {[$bterm getNet] ne "NULL"} {
      puts $out "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
    }
  }
  foreach inst [$design getInsts] {
    lassign [$inst getLocation] x y
    puts $out "cell [$inst getName] [[$inst getMaster] getName] $x $y"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        puts $out "pin [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]"
      }
    }
  }
  close $out
  if {[info exists ::env(ECO_VERILOG)]} {
    write_verilog $block_dir/$listed.v
  }
  exit
}

# UNCHANGED CELLS AND NETS
# As in the post-route repair, a net whose pins change or move loses its wires, and a cell keeps
# its place unless it is new.
proc start_state {design} {
  set signatures [net_signatures $design]
  set cells [dict create]
  foreach inst [$design getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
  }
  return [list $signatures $cells]
}

proc read_timing {corners} {
  global block_dir sdc_file block path_groups
  read_corner_libraries $corners
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source flow/$block/groups.tcl
}

# EDIT AND PLACE
if {$step eq "edit"} {
  read_db $start_dir/6_final.odb
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  lassign [start_state $design] signatures start_cells
  remove_fillers

  # CONE COPY
  set edits [open $block_dir/eco_edits.txt]
  set added {}
  set removed 0
  set reconnected 0
  set targets [dict create]
  while {[gets $edits line] >= 0} {
    lassign [split $line] kind name argument value value2
    switch $kind {
      cell {
        set master [[ord::get_db] findMaster $argument]
        if {$master eq "NULL"} {
          utl::error FLW 171 "no master $argument for $name"
        }
        set inst [odb::dbInst_create $design $master $name]
        if {$inst eq "NULL"} {
          utl::error FLW 172 "cannot create $name, the name is taken"
        }
        $inst setLocation $value $value2
        $inst setPlacementStatus PLACED
        lappend added $inst
        dict set targets $name [list $value $value2]
      }
      net {
        odb::dbNet_create $design $name
      }
      connect {
        set net [$design findNet $value]
        if {$net eq "NULL"} {
          utl::error FLW 173 "no net $value for $name/$argument"
        }
        if {$name eq "port"} {
          set bterm [$design findBTerm $argument]
          $bterm disconnect
          $bterm connect $net
          incr reconnected
          continue
        }
        set inst [$design findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 174 "no instance $name"
        }
        set iterm [$inst findITerm $argument]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
          incr reconnected
        }
        $iterm connect $net
      }
      remove {
        set inst [$design findInst $name]
        if {$inst eq "NULL"} {
          utl::error FLW 175 "no instance $name to remove"
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      default {
        utl::error FLW 176 "unknown edit $kind"
      }
    }
  }
  close $edits

  set emptied 0
  foreach net [$design getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  utl::info FLW 177 "[llength $added] cells added, $removed removed, $reconnected pins reconnected, $emptied empty nets removed"
  write_db $block_dir/6_1_cones.odb

  # LEGALIZATION
  # Only the new cells may move: every other cell is locked, so the routing of the rest stays.
  set locked {}
  foreach inst [$design getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  set resized 0
  foreach inst [$design getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      }
      if {$location ne [$inst getLocation]} {
        incr moved
      }
    }
  }
  set distances {}
  foreach inst $added {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend distances [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  }
  set distances [lsort -real $distances]
  set out [open $block_dir/reports/eco_place.txt w]
  puts $out [format "cells added            %8d" [llength $added]]
  puts $out [format "cells removed          %8d" $removed]
  puts $out [format "cells resized          %8d" $resized]
  puts $out [format "cells moved            %8d" $moved]
  puts $out [format "displacement mean (um) %8.2f" [expr {[tcl::mathop::+ 0.0 {*}$distances] / max(1, [llength $distances])}]]
  puts $out [format "displacement 90%% (um)  %8.2f" [lindex $distances [expr {int(0.9 * [llength $distances])}]]]
  puts $out [format "displacement max (um)  %8.2f" [lindex $distances end]]
  close $out
  puts [exec cat $block_dir/reports/eco_place.txt]

  # CHANGED NETS
  set changed [unwire_changed_nets $design $signatures]
  set out [open $block_dir/reports/eco_changed_nets.txt w]
  puts $out [join $changed "\n"]
  close $out
  utl::info FLW 178 "[llength $changed] nets changed their pins and lost their wires"
  write_db $block_dir/6_2_place.odb

  # TIMING BEFORE ROUTING
  # Placement estimates for every net, for a first look only: the routed figures come from the
  # extracted database.
  read_timing $corners
  set_parasitics_model
  estimate_parasitics -placement
  report_corner_slack $block_dir/reports/eco_place_timing.txt $corners
  report_checks -path_group merge -format full_clock_expanded -digits 1 > $block_dir/reports/eco_place_paths.txt
  report_checks -path_group bank_loop -format full_clock_expanded -digits 1 >> $block_dir/reports/eco_place_paths.txt
  exit
}

# GLOBAL ROUTE
# The global router routes only the nets without wires. The wires and vias of all the others are
# taken off its capacity as obstructions before it reports its resources, so M3 starts at 382,709
# of the slice's 724,356. The slice's layer adjustment was then taken again from what was left, and
# the first route had not converged after 46 of its 50 iterations. Here the other nets' real wires
# stand in for the reserve, so the adjustment is 0. An incremental route (-start_incremental before
# the edits) crashed in -end_incremental after 75 minutes (signal 11 in updateDirtyRoutes).
if {$step eq "global_route"} {
  source flow/lib/eco_congestion.tcl
  read_db $block_dir/6_3_repair.odb
  set design [ord::get_db_block]
  read_timing_libraries SS
  read_sdc $sdc_file
  source flow/$block/route.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers 0

  # CONGESTED NEIGHBOURS
  # Even without the adjustment, the overflow of the placed ECO stayed at about 1,600 in some 900
  # gcells around the copied cones, where the unchanged wires leave too few tracks. After a short
  # first route, the unchanged nets through the gcells that still overflow lose their wires and are
  # routed again with the changed nets, so that both can go round. A second round takes the
  # neighbouring gcells as well.
  set rounds {{10 0} {50 1} {50 1}}
  set ripped_file $block_dir/reports/eco_ripped_nets.txt
  file delete $ripped_file
  set round 0
  foreach settings $rounds {
    lassign $settings iterations halo
    incr round
    set report $block_dir/reports/eco_congestion$round.rpt
    set route [list global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $report \
      -congestion_report_iter_step 5 -verbose]
    tee -variable route_log $route
    set overflow [route_overflow $route_log]
    utl::info FLW 192 "global route $round: overflow $overflow"
    if {$overflow == 0} {
      break
    }
    if {$round == [llength $rounds]} {
      utl::error FLW 193 "the ECO's global route still overflows by $overflow after $round rounds, see $report"
    }
    lassign [report_congestion $report [$design getDbUnitsPerMicron]] reported gcells
    set nets [unwire_nets_at $design $gcells $halo]
    set out [open $ripped_file a]
    puts $out [join $nets "\n"]
    close $out
    utl::info FLW 194 "[llength $nets] unchanged nets through [llength $gcells] overflowing gcells lost their wires"
  }
  write_db $block_dir/6_4_global_route.odb
  exit
}

# DETAILED ROUTE
# The incremental route of the changed nets began at 121,748 violations, the size of a whole route,
# and stopped with DRT-1231 in its third pass on an unchanged net whose old wire met a pin just inside
# a routing window that held none of the pin's access points (runs/eco_layout.rst), as the top's
# incremental repair routes did. Every signal net therefore loses its wires and is routed again on
# the guides of the ECO's global route, as after the top's post-route repair; the clock nets keep
# their wires, so the clock tree stays as signed off. Should the router still stop on pin access,
# the nets named are listed in eco_reroute.txt and the session ends with code 3 for another attempt.
if {$step eq "route"} {
  read_db $block_dir/6_4_global_route.odb
  set design [ord::get_db_block]
  set unwired 0
  foreach net [$design getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  utl::info FLW 145 "$unwired signal nets lost their wires for a full route"
  set reroute_file $block_dir/reports/eco_reroute.txt
  if {[file exists $reroute_file]} {
    set names [split [string trim [exec cat $reroute_file]] "\n"]
    foreach name $names {
      set net [$design findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 179 "no net $name to reroute"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 180 "[llength $names] unchanged nets lost their wires to pin access"
  }

  set drc_report $block_dir/reports/eco_drc.rpt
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
    utl::warn FLW 181 "pin access stopped the route on [join $nets {, }]"
    exit 3
  }
  write_db $block_dir/6_5_route.odb

  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    utl::warn FLW 182 "the ECO route left $markers markers, see $drc_report"
  } else {
    utl::info FLW 183 "no routing markers left after the ECO route"
  }
  exit
}

# FILL AND FINAL DATABASE
if {$step eq "final"} {
  read_db $block_dir/6_5_route.odb
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
      utl::error FLW 184 "$net is not connected to its grid ($connected)"
    }
  }
  write_db $block_dir/6_final.odb
  write_def $block_dir/6_final.def
  write_verilog -remove_cells $fillers $block_dir/6_final.v
  exit
}

# EXTRACTED PARASITICS
if {$step eq "extract"} {
  read_db $block_dir/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $block_dir/6_final.spef
  exit
}

# TIMING
# Setup at SS and hold at FF of the frozen slice and of the ECO, each on its own extraction. The merge
# stages and the bank loop were to keep 60 ps of setup slack for this change.
if {$step eq "report"} {
  set side [expr {[info exists ::env(ECO_SIDE)] ? $::env(ECO_SIDE) : "after"}]
  set source_dir [expr {$side eq "before" ? $start_dir : $block_dir}]

  # ECO_ESTIMATE=placement times the frozen slice and the placed ECO on placement estimates alone, so
  # that the two can be compared before the ECO is routed.
  if {[info exists ::env(ECO_ESTIMATE)]} {
    read_db [expr {$side eq "before" ? "$start_dir/6_final.odb" : "$block_dir/6_2_place.odb"}]
    read_timing $corners
    set_parasitics_model
    estimate_parasitics -placement
    report_corner_slack $block_dir/reports/eco_estimate_$side.txt $corners
    exit
  }

  read_db $source_dir/6_final.odb
  read_timing $corners
  set_parasitics_model
  foreach corner $corners {
    read_spef -corner $corner $source_dir/6_final.spef
  }
  report_corner_slack $block_dir/reports/eco_timing_$side.txt $corners
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/reports/eco_electrical_$side.txt
  set out [open $block_dir/reports/eco_paths_$side.txt w]
  close $out
  foreach group {merge bank_loop} {
    report_checks -path_group $group -path_delay max -scenes SS -format full_clock_expanded -fields {fanout capacitance slew} \
      -digits 1 >> $block_dir/reports/eco_paths_$side.txt
    report_checks -path_group $group -path_delay min -scenes FF -format full_clock_expanded -digits 1 \
      >> $block_dir/reports/eco_paths_$side.txt
  }
  report_design_area
  exit
}
