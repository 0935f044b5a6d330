# ROUTING LAYERS
# The top routes signals up to M7 and leaves M8 and M9 to the supply.
set signal_layers M2-M7
set clock_layers M4-M7
# The spine's last overflows at 0.25 were single tracks on M2, M4 and M6 beside the core grid's M5
# strap columns, with the layers a quarter used, so the derating is 0.2.
set layer_adjustment 0.20

# The router gives up on overflow after these rounds and reports what is left, because each round
# over the spine takes about a minute.
set congestion_iterations 10

# REPAIR LIMIT
# Hold repair at the top's global route stalled at -125.5 ps on the fragment inputs, whose setup is
# at zero, and ran 47 minutes without progress, so here it stops after 500 iterations. It may add
# as many buffers as at the clock tree (see cts.tcl).
source flow/wvac/hold_guard.tcl
rename repair_timing flow_repair_timing
proc repair_timing {args} {
  set fences [lift_fences]
  if {"-hold" in $args} {
    lappend args -max_iterations 500 -max_buffer_percent $::hold_buffer_percent
    set guarded [set_hold_guard]
    flow_repair_timing {*}$args
    release_hold_guard $guarded
    repair_slew_after_hold
  } else {
    flow_repair_timing {*}$args
  }
  restore_fences $fences
}

# The design repair at the global route inserts buffers on the nets into the input station too, and
# stopped with DPL-0036 there once the station's reset and busy flag came from across the die.
rename repair_design flow_repair_design
proc repair_design {args} {
  set fences [lift_fences]
  flow_repair_design {*}$args
  restore_fences $fences
}

# FENCES DURING REPAIR
# The resizer legalizes its own new cells, and those cells join no group. At the third pass's global
# route, hold repair put 409 buffers on the capture registers' scan hops inside the input station's
# region, and the legalizer had to move them out of it, beyond its reach (DPL-0036), so the stage
# ended without a database. The regions are therefore taken away while the resizer runs, and set
# again after it with their surviving members; cells that it left inside a region then join its
# group (adopt_region_cells).
proc lift_fences {} {
  set design [ord::get_db_block]
  set fences {}
  foreach region [$design getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set groups {}
    foreach group [$region getGroups] {
      set members {}
      foreach inst [$group getInsts] {
        lappend members [$inst getName]
      }
      lappend groups [list [$group getName] $members]
      odb::dbGroup_destroy $group
    }
    lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }
  utl::info FLW 160 "[llength $fences] regions lifted for repair"
  return $fences
}

proc restore_fences {fences} {
  set design [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name type boxes groups
    set region [odb::dbRegion_create $design $name]
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    $region setRegionType $type
    foreach entry $groups {
      lassign $entry group_name members
      set group [odb::dbGroup_create $region $group_name]
      set kept 0
      foreach member $members {
        set inst [$design findInst $member]
        if {$inst ne "NULL"} {
          $group addInst $inst
          incr kept
        }
      }
      utl::info FLW 161 "region $name set again with $kept of [llength $members] members of $group_name"
    }
  }
  adopt_region_cells
}

# SLEW AFTER HOLD REPAIR
# Setup repair removed 24 of design repair's buffers and hold repair added 596 more, which left
# slews of up to 578 ps at the end of the first global route stage, and the final layout had 149
# pins over the limit at SS. Design repair is therefore run again after hold repair, with a wider
# margin for the extracted wires.
set slew_margin_after_hold 20
proc repair_slew_after_hold {} {
  repair_design -slew_margin $::slew_margin_after_hold -cap_margin 10
}

# ROUTE LIMIT
# On the routed slice's views the first global route was still removing overflow after 18 rounds of
# one to two minutes each, so here it stops after 12 and leaves what is left to the detailed router.
rename global_route flow_global_route
proc global_route {args} {
  if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
    lappend args -congestion_iterations 12 -allow_congestion
    flow_global_route {*}$args
    balance_slice_clocks_on_routes
    return
  }
  flow_global_route {*}$args
}

# CLOCK BALANCE ON ROUTED WIRES
# The top's tree came out about 90 ps slower on the global route's parasitics than on the estimate at
# the tree stage, while the short feed to the slice pins barely moved, so the slices ran early. The
# port registers, the pair balance and the feed are therefore set again after the first global
# route, ahead of repair, and the changed nets are routed incrementally.
proc balance_slice_clocks_on_routes {} {
  global block_dir
  source flow/wvac/clock_balance.tcl
  # A delay buffer taken out through the database leaves the routed estimate invalid, and the next
  # inserted buffer then stops with EST-0104, so here the resizer takes it out.
  proc remove_delay_buffer {buffer} {
    remove_buffers [$buffer getName]
  }
  read_slice_insertion
  find_slice_clock_pins
  estimate_parasitics -global_routing
  report_slice_clocks $block_dir/reports/global_route_slice_clocks_before.txt

  # insert_buffer legalizes each new buffer, which fails in a session whose detailed placer has not
  # run yet (a division by zero in Opendp::pointOffMacro), so the placement is legalized first.
  flow_global_route -start_incremental
  detailed_placement {*}$::detailed_placement_args
  set ::parasitics_source global_routing
  balance_port_registers
  balance_pairs
  balance_feed [location_of clkbuf_slice_root]
  adopt_region_cells
  detailed_placement {*}$::detailed_placement_args
  flow_global_route -end_incremental

  # The port budgets count from the mean arrival, which the balance moved.
  read_sdc $::sdc_file
  source flow/$::block/groups.tcl
  estimate_parasitics -global_routing

  # The new delay buffers' nets have no route while the balance runs, so it reads them without
  # wires. In the fourth whole build the feed was left 12.7 ps late at SS by that reading and 33.3 ps
  # late once routed, and the slices' registers arrived 34 ps after the top's mean at SS in the flat
  # timing. The pairs and the feed are therefore set once more on the routed estimate where the feed
  # is off by more than half a delay buffer.
  if {abs([feed_error]) > 16.0} {
    utl::info FLW 156 [format "slice feed %.1f ps off its target at SS on the routed estimate, balanced again" [feed_error]]
    flow_global_route -start_incremental
    balance_pairs
    balance_feed [location_of clkbuf_slice_root]
    adopt_region_cells
    detailed_placement {*}$::detailed_placement_args
    flow_global_route -end_incremental
    read_sdc $::sdc_file
    source flow/$::block/groups.tcl
    estimate_parasitics -global_routing
  }
  report_slice_clocks $block_dir/reports/global_route_slice_clocks.txt
}
