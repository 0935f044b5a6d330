# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps, and M6 straps that are the block's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# PAIRS AT THE MACRO ENDS OF THE BANK CHANNEL ROWS
# The rows between two bank macros are fed only where a core M5 pair crosses them, and the rails
# that run from that pair to a dead end at a macro carry the drop of the macro's clock buffer. A
# row end that faces a macro gets one more pair, half a pitch off the core pairs, where that
# position lies inside the row and nearer to the end than every core pair that crosses the row.
# The positions come from the lowest row's segments, so the rule follows the floorplan.
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core_x0 [expr {double([[$pdn_block getCoreArea] xMin]) / $pdn_dbu}]
set pdn_core_x1 [expr {double([[$pdn_block getCoreArea] xMax]) / $pdn_dbu}]
set pdn_pitch 5.4
set pdn_offset 0.3
set pdn_pair_width [expr {0.12 + 0.072 + 0.12}]
set pdn_low_y {}
foreach row [$pdn_block getRows] {
  set y [[$row getBBox] yMin]
  if {$pdn_low_y eq {} || $y < $pdn_low_y} { set pdn_low_y $y }
}
set pdn_segments {}
foreach row [$pdn_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $pdn_low_y} {
    lappend pdn_segments [list [expr {double([$box xMin]) / $pdn_dbu}] [expr {double([$box xMax]) / $pdn_dbu}]]
  }
}
# Pair k of a series starts at core x0 + offset + k * pitch and is pdn_pair_width wide.
proc pdn_pairs_in {x0 x1 offset} {
  upvar pdn_core_x0 core_x0 pdn_pitch pitch pdn_pair_width width
  set pairs {}
  set k [expr {int(ceil(($x0 - $core_x0 - $offset) / $pitch))}]
  while {[set left [expr {$core_x0 + $offset + $k * $pitch}]] + $width <= $x1} {
    if {$left >= $x0} { lappend pairs $left }
    incr k
  }
  return $pairs
}
set pdn_extra_offsets {}
foreach segment $pdn_segments {
  lassign $segment x0 x1
  set core_pairs [pdn_pairs_in $x0 $x1 $pdn_offset]
  set half_pairs [pdn_pairs_in $x0 $x1 [expr {$pdn_offset + $pdn_pitch / 2.0}]]
  if {[llength $half_pairs] == 0} { continue }
  # An end faces a macro where it stops short of the core's edge.
  foreach end [list $x0 $x1] facing [list [expr {$x0 > $pdn_core_x0 + 0.5}] [expr {$x1 < $pdn_core_x1 - 0.5}]] {
    if {!$facing} { continue }
    set best {}
    foreach left $half_pairs {
      set distance [expr {abs($left + $pdn_pair_width / 2.0 - $end)}]
      if {$best eq {} || $distance < [lindex $best 1]} { set best [list $left $distance] }
    }
    set core_distance 1e9
    foreach left $core_pairs {
      set core_distance [expr {min($core_distance, abs($left + $pdn_pair_width / 2.0 - $end))}]
    }
    if {[lindex $best 1] < $core_distance} {
      set offset [expr {round(([lindex $best 0] - $pdn_core_x0) * 1000.0) / 1000.0}]
      if {[lsearch -exact $pdn_extra_offsets $offset] < 0} { lappend pdn_extra_offsets $offset }
    }
  }
}
foreach offset [lsort -real $pdn_extra_offsets] {
  utl::info FLW 130 [format "M5 pair at a channel row end, %.3f um from the core's west edge" $offset]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_pitch -offset $offset \
    -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# BANK MACROS
# Their supply rails run east-west on M4 under the obstruction, so M5 straps cross them.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
