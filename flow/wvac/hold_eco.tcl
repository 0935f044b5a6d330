source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
read_db $block_dir/5_2_repair.odb
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
read_corner_libraries $corners
source flow/$block/cts.tcl
source flow/$block/route.tcl

set_parasitics_model
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $block_dir/5_2_repair.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
report_corner_slack $block_dir/reports/hold_eco_before.txt $corners

# HOLD DELAY CELLS
# The post-route hold repair stalled at the east return station's registers, which u_slice3's drain
# data reaches through a few cells and which are clocked about 120 ps after the slice's drain
# registers. Flat timing read those paths about 15 ps worse than the slice's views do, so an endpoint
# whose worst hold path at FF starts in a slice gets delay cells at its D pin up to a target of 20 ps,
# and any other endpoint up to 0 ps, as long as its setup at SS keeps the reserve. A target of 20 ps
# for every endpoint would have taken 5,190 cells, nearly all for registers of the drain FIFO and the
# vector stations.
#
# Endpoints whose worst hold path starts at an input port are left alone. The first run of this stage
# put HB1 cells at four fragment capture registers with 50 to 56 ps of setup, the legalizer found room
# for them only 35 to 37 um away in the full input station, and the fragment inputs fell from -7.2 to
# -85.9 ps of setup at SS after the route.
set eco_hold_target 0.0
set eco_slice_hold_target 20.0
set eco_setup_reserve 30.0
set eco_delay_cell HB3xp67_ASAP7_75t_SL
set eco_delay_small_cell HB1xp67_ASAP7_75t_SL
set eco_passes 4

source flow/wvac/input_delay.tcl

set unchanged {}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend unchanged $inst
  }
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

set port_names [dict create]
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}
set changed_nets {}
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $eco_slice_hold_target] {
    set start [get_full_name [get_property $path startpoint]]
    set target [expr {[string match u_slice* $start] ? $eco_slice_hold_target : $eco_hold_target}]
    if {[dict exists $port_names $start]} {
      continue
    }
    if {[get_property $path slack] < $target} {
      lappend pins [list [get_property $path endpoint] [get_property $path slack] $target $start]
    }
  }
  set added 0
  set blocked 0
  foreach item $pins {
    lassign $item pin hold target start
    set cell [expr {$target - $hold <= 11.0 ? $eco_delay_small_cell : $eco_delay_cell}]
    set cost [expr {$cell eq $eco_delay_cell ? 42.0 : 20.0}]
    set setup [endpoint_slack $pin max SS]
    if {$setup < $eco_setup_reserve + $cost} {
      incr blocked
      continue
    }
    set name [string map {\\ {} / _ [ _ ] _ . _ $ _} [get_full_name $pin]]_$pass
    set load [sta::sta_to_db_inst [$pin instance]]
    lappend changed_nets [[sta::sta_to_db_pin $pin] getNet]
    set x [expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2.0 / $dbu}]
    set y [expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name hold_eco_$name -net_name hold_eco_${name}_net
    puts [format "hold eco pass %d: %s hold %.1f setup %.1f %s from %s" $pass [get_full_name $pin] $hold $setup $cell $start]
    incr added
  }
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $block_dir/5_2_repair.spef
  }
  utl::info FLW 170 "hold ECO pass $pass: $added delay cells added, $blocked endpoints held back by setup"
  if {$added == 0} {
    break
  }
}
report_corner_slack $block_dir/reports/hold_eco_after.txt $corners

# LEGALIZATION
# Only the new cells may move, so the routing of the rest stays as it is.
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set worst 0.0
foreach inst [$design getInsts] {
  if {![string match hold_eco_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set iterm [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
    lassign [[$iterm getInst] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
  }
}
utl::info FLW 171 [format "delay cells stand at most %.1f um from their loads" $worst]

# CHANGED NETS
set unwired {}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend unwired [$net getName]
  }
}
utl::info FLW 172 "[llength $unwired] nets lost their wires to delay cells"

global_route -end_incremental
write_db $block_dir/5_3_repair_placed.odb
