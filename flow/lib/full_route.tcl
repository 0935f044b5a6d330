source flow/lib/common.tcl
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
set repair_output "5_[expr {$round + 1}]_repair"
set repair_suffix [expr {$round == 1 ? "" : $round}]
read_db $block_dir/${repair_output}_placed.odb
set design [ord::get_db_block]

# FULL ROUTE AFTER REPAIR
# Every signal net loses its wires and is routed again on the guides that the database keeps, the
# global route's for unchanged nets and the repair's incremental ones for the rest.
set unwired 0
foreach net [$design getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
utl::info FLW 137 "$unwired nets lost their wires for a full route"

set drc_report $block_dir/reports/repair${repair_suffix}_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
write_db $block_dir/$repair_output.odb

set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  utl::warn FLW 121 "the post-route repair route left $markers markers, see $drc_report"
} else {
  utl::info FLW 120 "no routing markers left after the post-route repair"
}
