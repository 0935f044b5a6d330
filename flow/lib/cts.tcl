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

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, balanced apart from the flops and
# clocked well ahead of them. They are taken off the clock here and joined to the register tree below.
set macros {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}
utl::info FLW 70 "clock pins of [llength $macros] macros taken off the clock"

if {[info exists gate_cluster_size]} {
  source flow/lib/clock_gates.tcl
  adopt_region_cells
  detailed_placement
}

# CLOCK TREE SYNTHESIS
repair_clock_inverters
# The builder finds no layout for its dummy loads when two corners are loaded, so none are used.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# LEAF AND BRANCH SPLIT
if {[info exists clock_branch_reach]} {
  source flow/lib/clock_leaves.tcl
  split_wide_leaves clk $sink_cluster_diameter $sink_cluster_size at
  split_far_branches clk $clock_branch_reach
}

# PROPAGATED CLOCK
# Port budgets follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
source flow/lib/macro_clocks.tcl
estimate_parasitics -placement
report_corner_slack $block_dir/reports/cts_before_repair.txt $corners
adopt_region_cells
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# The merge stages and the bank loop are repaired against a period shortened by their headroom.
set clock_period [get_property [get_clocks clk] period]
set_max_delay [expr {$clock_period - $headroom}] -to $headroom_endpoints
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization 70 -verbose
unset_path_exceptions -to $headroom_endpoints
source flow/$block/groups.tcl

# HOLD REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization 70 -verbose

# DETAILED PLACEMENT
adopt_region_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $block_dir/4_cts.odb
write_verilog $block_dir/4_cts.v

# REPORTS
report_corner_slack $block_dir/reports/cts_corners.txt $corners
set out [open $block_dir/reports/cts_macro_clocks.txt w]
foreach inst [$design getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set sta_pin [get_pins [$inst getName]/$pin]
    puts $out "[get_full_name $sta_pin] [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]"
  }
}
close $out
report_clock_skew -setup > $block_dir/reports/cts_skew.txt
report_clock_skew -hold >> $block_dir/reports/cts_skew.txt
report_cts -out_file $block_dir/reports/cts_tree.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/reports/cts_electrical.txt
set report_stage cts
source flow/lib/report.tcl
