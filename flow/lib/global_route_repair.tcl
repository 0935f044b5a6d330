source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
read_db $block_dir/4_cts.odb
read_corner_libraries $corners
set ::clock_tree_built 1
read_sdc $sdc_file
set_parasitics_model
source flow/$block/groups.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
set_dont_use $dont_use_cells
# Settings that only the top gives: its slices take most of the core, and its repair buffers may
# need to move far to be legalized.
if {![info exists max_utilization]} {
  set max_utilization 70
}
if {![info exists detailed_placement_args]} {
  set detailed_placement_args {}
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
pin_access
global_route -congestion_report_file $block_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $block_dir/reports/global_route_before_repair.txt $corners

# REPAIR ON ROUTED PARASITICS
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
adopt_region_cells
detailed_placement {*}$detailed_placement_args
global_route -end_incremental -congestion_report_file $block_dir/reports/route_congestion_design.rpt

estimate_parasitics -global_routing
set clock_period [get_property [get_clocks clk] period]
if {$headroom_endpoints ne ""} {
  set_max_delay [expr {$clock_period - $headroom}] -to $headroom_endpoints
}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization -verbose
if {$headroom_endpoints ne ""} {
  unset_path_exceptions -to $headroom_endpoints
  source flow/$block/groups.tcl
}
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization -verbose
global_route -start_incremental
adopt_region_cells
detailed_placement {*}$detailed_placement_args
global_route -end_incremental -congestion_report_file $block_dir/reports/route_congestion_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
write_db $block_dir/5_1_global_route.odb
report_corner_slack $block_dir/reports/global_route_timing.txt $corners
