set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# OUTLINE
# The core holds the cells and the eight bank macros at 48% and is twice as wide as high. Height
# steps by 2.16 um (8 rows, 45 M4 tracks) and width by 0.432 um (8 sites, 9 M5 tracks).
set cell_area 0.0
set macro_area 0.0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.48
set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / 2.0)}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set core_width [expr {ceil(2.0 * $core_height / 0.432) * 0.432}]
# A build that must keep the frozen outline (the re-placed ECO) names the core as "WIDTH HEIGHT" in um.
if {[info exists ::env(SLICE_CORE_UM)] && $::env(SLICE_CORE_UM) ne ""} {
  if {[llength $::env(SLICE_CORE_UM)] != 2} {
    utl::error FLW 158 "SLICE_CORE_UM must be a width and a height in um, not '$::env(SLICE_CORE_UM)'"
  }
  utl::info FLW 159 [format "core held at %s um, where the cells at 48%% would take %.3f x %.3f um" \
    $::env(SLICE_CORE_UM) $core_width $core_height]
  lassign $::env(SLICE_CORE_UM) core_width core_height
}
set margin_x 0.432
set margin_y 1.08
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
utl::info FLW 10 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANK MACROS
# Four bank groups stand along the south edge. Macro A is mirrored so that its pins face east,
# macro B keeps its pins on the west, and the bank's logic sits in the channel between them.
set bank_channel 12.096
set group_pitch [expr {$core_width / 4.0}]
set macro_width 8.36
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp $bank_macro_pattern [string map {\\ {}} $name] -> bank buffer]} {
    utl::error FLW 11 "bank macro $name does not match $bank_macro_pattern"
  }
  set group_center [expr {$margin_x + ($bank + 0.5) * $group_pitch}]
  if {$buffer eq $bank_macro_a} {
    set x [expr {$group_center - $bank_channel / 2.0 - $macro_width}]
    set orientation MY
  } else {
    set x [expr {$group_center + $bank_channel / 2.0}]
    set orientation R0
  }
  set x [expr {round($x / 0.432) * 0.432}]
  place_macro -macro_name $name -location [list $x $margin_y] -orientation $orientation -exact
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# PINS
# Every pin is on the north edge, on M5, in one row at two tracks' pitch. Lanes 0 to 7 run from
# the west end, lanes 8 to 15 from the middle on, and clock, control, drain and scan pins sit
# between the two halves, above the bank groups' drain multiplexers.
proc lane_pins {lane} {
  set pins {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend pins "vec_word\[[expr {64 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend pins "vec_pixel\[[expr {10 * $lane + $bit}]\]"
  }
  lappend pins "vec_lane_en\[$lane\]"
  return $pins
}
proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set pin_order {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend pin_order {*}[lane_pins $lane]
}
lappend pin_order {*}[bus_pins drain_data 64]
lappend pin_order vec_valid vec_tile_end {*}[bus_pins vec_cycles 5] {*}[bus_pins slice_id 2]
lappend pin_order rst_n clk drain_valid {*}[bus_pins drain_beat 7]
lappend pin_order scan_en scan_mode {*}[bus_pins scan_in 4] {*}[bus_pins scan_out 4]
for {set bit 64} {$bit < 128} {incr bit} {
  lappend pin_order "drain_data\[$bit\]"
}
for {set lane 8} {$lane < 16} {incr lane} {
  lappend pin_order {*}[lane_pins $lane]
}
if {[llength $pin_order] != [llength [$design getBTerms]]} {
  utl::error FLW 12 "pin order has [llength $pin_order] pins, the block has [llength [$design getBTerms]]"
}

set pin_pitch 0.096
set first_x [expr {$die_width / 2.0 - ([llength $pin_order] - 1) * $pin_pitch / 2.0}]
set first_x [expr {round(($first_x - 0.012) / 0.048) * 0.048 + 0.012}]
set index 0
foreach pin $pin_order {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$first_x + $index * $pin_pitch}] [expr {$die_height - 0.096}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}
