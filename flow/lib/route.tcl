source flow/lib/common.tcl
read_db $block_dir/5_1_global_route.odb
set design [ord::get_db_block]

# M4 TRACKS
# The bank macros stand on the row grid, which leaves their M4 pins halfway between the platform's
# M4 tracks, and the router then found no path out of some of them (DRT-0255). The M4 tracks are
# moved by half a pitch, so that one runs through every macro pin. No standard cell has a pin on
# M4, and the macros' supply vias are already in place.
# A block without bank macros, such as the top, whose M4 pins are its ports on the platform's
# tracks, keeps them.
set bank_macros 0
foreach inst [$design getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    incr bank_macros
  }
}
if {$bank_macros > 0} {
  set layer [[ord::get_db_tech] findLayer M4]
  odb::dbTrackGrid_destroy [$design findTrackGrid $layer]
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.036 -y_pitch 0.048
}

# DETAILED ROUTE
set drc_report $block_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
write_db $block_dir/5_route.odb

# Markers left by the router are counted for the record and left to sign-off's routing and DRC
# checks, so that a first pass reaches its GDS.
set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^violation type} [exec cat $drc_report]]
}
if {$markers > 0} {
  utl::warn FLW 81 "detailed routing left $markers markers, see $drc_report"
} else {
  utl::info FLW 80 "no routing markers left"
}

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing to repair, and the check confirms it.
check_antennas -report_file $block_dir/reports/route_antennas.rpt
