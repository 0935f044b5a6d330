# SCAN CHAINS
# Chain k of 0 to 15 is a top segment followed by chain k%4 of slice k/4 and one top flop beside
# scan_out[k], and chain 16 holds the pclk domain, so no chain crosses clocks. A segment starts at the flop nearest its scan_in port
# and ends at the flop nearest its slice's scan_in pin; no segment ends on a synchronizer's first
# stage.
set sync_first_stage {*stage1*}
set apb_flops {}
foreach register [all_registers -clock pclk -cells] {
  lappend apb_flops [string map {\\ {}} [get_full_name $register]]
}
set core_flops {}
set pclk_flops {}
foreach flop [scan_flops] {
  if {[lsearch -exact $apb_flops [string map {\\ {}} [$flop getName]]] >= 0} {
    lappend pclk_flops $flop
  } else {
    lappend core_flops $flop
  }
}

# Each of these chains ends on a top flop beside its scan_out port, so that the port is driven from
# a register near it and not from a slice across the die, which missed the port's functional
# output budget by 251 ps at global route.
set ends {}
set tails {}
for {set k 0} {$k < 16} {incr k} {
  set slice [$design findInst "u_slice[expr {$k / 4}]"]
  set first [take_nearest core_flops [port_center "scan_in\[$k\]"]]
  set last [take_nearest core_flops [pin_center $slice "scan_in\[[expr {$k % 4}]\]"] $sync_first_stage]
  lappend tails [take_nearest core_flops [port_center "scan_out\[$k\]"] $sync_first_stage]
  lappend ends $first $last
}

set report {}
set k 0
foreach middle [split_evenly [scan_flops_by_location $core_flops 10.8] 16] {
  lassign [lrange $ends [expr {2 * $k}] [expr {2 * $k + 1}]] first last
  set flops [concat [list $first] $middle [list $last]]
  set slice [$design findInst "u_slice[expr {$k / 4}]"]
  set last_net [stitch_segment [chain_source "scan_in\[$k\]"] $flops]
  connect_input [$slice findITerm "scan_in\[[expr {$k % 4}]\]"] $last_net
  set slice_out [net_of_pin $slice "scan_out\[[expr {$k % 4}]\]"]
  set tail [lindex $tails $k]
  set tail_net [stitch_segment $slice_out [list $tail]]
  connect_output_port "scan_out\[$k\]" $tail_net [$tail getLocation]
  lappend report $k [concat $flops [list $tail]]
  incr k
}

set first [take_nearest pclk_flops [port_center "scan_in\[16\]"]]
set last [take_nearest pclk_flops [port_center "scan_out\[16\]"] $sync_first_stage]
set flops [concat [list $first] [scan_flops_by_location $pclk_flops 10.8] [list $last]]
set last_net [stitch_segment [chain_source "scan_in\[16\]"] $flops]
connect_output_port "scan_out\[16\]" $last_net [$last getLocation]
lappend report 16 $flops

write_chain_report $block_dir/reports/scan_chains.txt $report
eliminate_dead_logic
