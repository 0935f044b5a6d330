source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
read_db $block_dir/5_route.odb
read_corner_libraries $corners
set design [ord::get_db_block]
source flow/$block/groups.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
set_dont_use $dont_use_cells

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $block_dir/5_route.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics_model
source flow/$block/groups.tcl
report_corner_slack $block_dir/reports/eco_before.txt $corners

# REPAIR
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
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set clock_period [get_property [get_clocks clk] period]
set_max_delay [expr {$clock_period - $headroom}] -to $headroom_endpoints
repair_timing -setup -setup_margin $setup_margin -max_utilization 70 -verbose
unset_path_exceptions -to $headroom_endpoints
source flow/$block/groups.tcl
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -verbose
set locked {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach net [$design getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 122 "$changed nets lost their wires to the ECO"
global_route -end_incremental

# DETAILED ROUTE
set drc_report $block_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_db $block_dir/5_2_eco.odb

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
}
if {$markers > 0} {
  utl::warn FLW 121 "the ECO route left $markers markers, see $drc_report"
} else {
  utl::info FLW 120 "no routing markers left after the ECO"
}
