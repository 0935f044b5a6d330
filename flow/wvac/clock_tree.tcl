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

source flow/wvac/clock_balance.tcl
read_slice_insertion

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

# FAR PCLK REGISTERS
# The pclk tree's root stands halfway between the APB registers in the east region and three
# registers in the west region, which hung on a 160 um wire and reached 149 ps of clock slew at TT.
source flow/lib/clock_far_registers.tcl
buffer_far_registers pclk $far_register_reach $far_register_buffer

# WIDE BRANCHES
# The capture registers' leaves hung on one branch net of about 100 um, whose wire delay left them
# about 12 ps before the mean at SS and 16 ps after it at FF in the routed layout, so wide branches
# are split, and registers far from their leaf buffer are moved to a nearer one.
source flow/wvac/clock_branches.tcl
split_wide_branches clk $clock_branch_diameter
move_far_leaf_registers clk $far_register_reach

# EARLY RESET LAUNCH
# See early_launch_registers in the block's cts.tcl.
move_to_gate_leaf clk $early_launch_registers $far_register_reach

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
repair_clock_nets -max_wire_length $clock_max_wire_length

# Port budgets follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
estimate_parasitics -placement

# PORT REGISTER BALANCE
set parasitics_source placement
balance_port_registers

# PAIR BALANCE
balance_pairs
estimate_parasitics -placement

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
set port_location [list [expr {double($port_x) / $dbu - 6}] [expr {double($port_y) / $dbu}]]
# A buffer ahead of the top's tree drives the whole tree and moves it by 50 to 75 ps, too coarse to
# set the lead. That chain is therefore rounded up by an allowance, so that the top's registers end
# late, and the feed's own buffers, about 33 ps each, then take up the rest.
if {[feed_error] < 0} {
  set top_allowance 40.0
  set top_error {expr {$::insertion + [pin_arrival $::slice_pins SS] - [mean_clock_arrival clk SS] + $::top_allowance}}
  delay_ahead top_tree $top_loads $port_location $top_error
  if {[feed_error] < 0} {
    utl::error FLW 108 [format "the top's registers still lead the slices by %.1f ps" [expr {-[feed_error]}]]
  }
}
balance_feed $port_location

# The port budgets count from the mean arrival, which the balance moved.
read_sdc $sdc_file
source flow/$block/groups.tcl
estimate_parasitics -placement

report_slice_clocks $block_dir/reports/cts_slice_clocks_before_repair.txt
report_corner_slack $block_dir/reports/cts_before_repair.txt $corners

# Clock buffers stand where the builder put them until legalized.
adopt_region_cells
detailed_placement {*}$detailed_placement_args
estimate_parasitics -placement

source flow/wvac/input_delay.tcl
file delete $block_dir/reports/cts_input_paths.txt
add_input_delays $block_dir/reports/cts_input_paths.txt
adopt_region_cells
detailed_placement {*}$detailed_placement_args
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The slices take most of the core, so the utilization limit is set above their share.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -max_utilization $max_utilization -verbose
estimate_parasitics -placement
source flow/wvac/hold_guard.tcl
set guarded [set_hold_guard]
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $hold_buffer_percent -verbose
release_hold_guard $guarded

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
