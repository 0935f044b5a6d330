source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}

# REPAIR PROBE
# One repair round on the placed ECO, on placement estimates, to see how much of the lost slack
# sizing and buffering win back before the ECO is routed. Cells of the start database keep their
# places; new and repair cells are legalized around them.
read_db $block_dir/6_2_place.odb
set design [ord::get_db_block]
read_corner_libraries $corners
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
source flow/$block/cts.tcl
source flow/$block/repair.tcl
set_dont_use $dont_use_cells
set_parasitics_model
estimate_parasitics -placement

set added [dict create]
set edits [open $block_dir/eco_edits.txt]
while {[gets $edits line] >= 0} {
  lassign [split $line] kind name
  if {$kind eq "cell"} {
    dict set added $name 1
  }
}
close $edits
set masters [dict create]
set before [dict create]
foreach inst [$design getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

repair_design -slew_margin $repair_slew_margin -cap_margin 10
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization 70 -verbose
estimate_parasitics -placement

set locked {}
set resized 0
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr resized
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set buffers 0
foreach inst [$design getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr buffers
  }
}
utl::info FLW 185 "$resized start cells resized, $buffers repair cells added"
estimate_parasitics -placement
report_corner_slack $block_dir/reports/eco_repair_estimate.txt $corners
write_db $block_dir/6_2_repair.odb
