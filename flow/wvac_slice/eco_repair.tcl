source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/eco_nets.tcl
set corners {SS FF}

# REPAIR ROUND
# The placed ECO is repaired on placement estimates, because its changed nets have no wires yet.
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
report_corner_slack $block_dir/reports/eco_repair_before.txt $corners

# UNCHANGED CELLS AND NETS
# Cells of the start database keep their places unless the repair resizes them. The copied cells
# and the repair's own cells are legalized around them.
set added [dict create]
set edits [open $block_dir/eco_edits.txt]
while {[gets $edits line] >= 0} {
  lassign [split $line] kind name
  if {$kind eq "cell"} {
    dict set added $name 1
  }
}
close $edits
set signatures [net_signatures $design]
set masters [dict create]
foreach inst [$design getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SIZING AND BUFFERING
# The setup repair works on the worst path alone and stops after a fixed number of iterations, so
# that the stage ends. -max_iterations bounds only that phase: with the total slack phase left on,
# the worst slack reached -29 ps at iteration 3,000 and fell back to -35 ps in the next 800
# iterations, which then changed only the total. Hold is repaired without a margin, so that the
# unchanged paths at +1 to +10 ps at FF keep their cells.
set repair_iterations 3000
repair_design -slew_margin $repair_slew_margin -cap_margin 10
report_corner_slack $block_dir/reports/eco_repair_design.txt $corners
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization 70 -max_iterations $repair_iterations \
  -repair_tns 0 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0 -max_utilization 70 -verbose

# LEGALIZATION
set locked {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && ![dict exists $added $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# COUNTS
set resized_start 0
set resized_copied 0
set new_cells 0
set present [dict create]
foreach inst [$design getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $masters $name]} {
    incr new_cells
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    if {[dict exists $added $name]} {
      incr resized_copied
    } else {
      incr resized_start
    }
  }
}
set removed 0
foreach name [dict keys $masters] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set wired [wired_nets $design]
set changed [unwire_changed_nets $design $signatures]
set unwired [expr {$wired - [wired_nets $design]}]
set out [open $block_dir/reports/eco_repair.txt w]
puts $out [format "start cells resized    %8d" $resized_start]
puts $out [format "copied cells resized   %8d" $resized_copied]
puts $out [format "cells added            %8d" $new_cells]
puts $out [format "cells removed          %8d" $removed]
puts $out [format "nets changed           %8d" [llength $changed]]
puts $out [format "nets that lost wires   %8d" $unwired]
close $out
puts [exec cat $block_dir/reports/eco_repair.txt]
utl::info FLW 190 "$resized_start start cells and $resized_copied copied cells resized, $new_cells cells added and $removed removed"
utl::info FLW 191 "[llength $changed] nets changed by the repair round, $unwired of them lost their wires"
set out [open $block_dir/reports/eco_repair_nets.txt w]
puts $out [join $changed "\n"]
close $out

estimate_parasitics -placement
report_corner_slack $block_dir/reports/eco_repair_after.txt $corners
write_db $block_dir/6_3_repair.odb
