set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster wvac_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# OUTLINE
# The spine between the two rows of slices carries one copy of the vector (1,207 bits), the 256
# drain bits of the west pair and the control and scan signals, about 1,500 wires. M2, M4 and
# M6 give about 33 usable tracks per um, so it is 45 um high. The west region holds the input
# station under the fragment pins and the east region the flush engine and APB registers.
# Widths step by 0.432 um and heights by 2.16 um, so slices stay on the site, row and track grids.
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set spine_height [snap 45.0 2.16]
set west_width [snap 40.0 0.432]
set east_width [snap 40.0 0.432]
set pair_gap [snap 8.0 0.432]
set edge_gap [snap 4.0 2.16]
set slice_width [snap $slice_width 0.432]
set slice_height [snap $slice_height 2.16]
set die_width [expr {$west_width + 2 * $slice_width + $pair_gap + $east_width}]
set die_height [expr {2 * $edge_gap + 2 * $slice_height + $spine_height}]
set spine_bottom [expr {$edge_gap + $slice_height}]
set spine_middle [expr {$spine_bottom + $spine_height / 2.0}]
utl::info FLW 20 [format "slice %.3f x %.3f um, die %.3f x %.3f um" \
  $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.432 1.08 [expr {$die_width - 0.432}] [expr {$die_height - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
set west_x $west_width
set east_x [expr {$west_width + $slice_width + $pair_gap}]
set north_y [expr {$spine_bottom + $spine_height}]
set slice_places [list \
  u_slice0 $west_x $edge_gap \
  u_slice1 $west_x $north_y \
  u_slice2 $east_x $edge_gap \
  u_slice3 $east_x $north_y]
foreach {name x y} $slice_places {
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [dict get $macro_orientations $name] -exact
}

# FRAGMENT PORT BUFFERS
# The fragment ports are buffered here, before the station's fence is drawn, so that their buffers
# join it. Buffered later with the other ports, they were free cells, and global placement pushed
# about 500 of them out of the crowded west region into the spine's mouth, where each of their
# nets crossed the mouth twice. Other ports are held back and buffered in global placement as
# before (the scan enable must stay unbuffered until then).
set held_nets {}
foreach bterm [$design getBTerms] {
  set net [$bterm getNet]
  if {![string match frag_* [$bterm getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach net $held_nets {
  $net setDoNotTouch 0
}

# INPUT STATION REGION
# The input station is fenced into the west region under its pins. Its members are the registers
# and clock gates found by name (with the station's output registers, which take the top's names)
# and the logic of their input cones, traced back to the registers and ports that start them.
# Without the fence, frag_ready and the capture valid bit were drawn towards the flush engine on
# the east.
set station_pattern {^(u_input_station\.|frag_ready|issue_|bubble_|cleared|core_reset_status|drain_wait_event|parity)}
set station_cells {}
foreach inst [$design getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $station_pattern $name]} {
    lappend station_cells $inst
  }
}
set station_registers {}
foreach register [all_registers -cells] {
  set name [string map {\\ {}} [get_full_name $register]]
  if {[regexp $station_pattern $name]} {
    lappend station_registers $register
  }
}
set station_inputs [get_pins -of_objects $station_registers -filter "direction == input"]
foreach cell [get_fanin -to $station_inputs -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    continue
  }
  lappend station_cells $inst
}
foreach bterm [$design getBTerms] {
  if {![string match frag_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend station_cells [$iterm getInst]
  }
}
set station_cells [lsort -unique $station_cells]
set station_region [odb::dbRegion_create $design input_station]
odb::dbBox_create $station_region 0 0 [expr {round($west_width * $dbu)}] [expr {round($die_height * $dbu)}]
$station_region setRegionType INCLUSIVE
set station_group [odb::dbGroup_create $station_region input_station]
foreach inst $station_cells {
  $station_group addInst $inst
}
utl::info FLW 22 "[llength $station_cells] cells fenced into the input station region"

# CHANNELS
# The clearances between the slices and the die edge, and the gap between the pairs, are channels
# only. Cells placed there, mostly repair buffers of nets that cross a slice, could be reached only
# through the slices' corners, where global routing overflowed. Rows outside the spine's height
# therefore stop at the end regions, and the channels get no rows.
set spine_top [expr {$spine_bottom + $spine_height}]
set east_start [expr {$west_width + 2 * $slice_width + $pair_gap}]
set cut_rows 0
foreach row [$design getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= round($spine_bottom * $dbu) && [$row_box yMax] <= round($spine_top * $dbu)} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set row_end [$row_box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {(round($west_width * $dbu) - $row_x) / $site_width}]
  odb::dbRow_create $design ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $spacing
  set east_x [expr {round($east_start * $dbu)}]
  set east_sites [expr {($row_end - $east_x) / $site_width}]
  odb::dbRow_create $design ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
  incr cut_rows
}
utl::info FLW 26 "$cut_rows rows outside the spine stop at the end regions"

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# ISSUE REGISTER
# The issue register, which feeds the west spine station, is placed by hand at the spine's west
# end, level with the spine. Fenced with the rest of the station it spread over the whole height of
# the west region, and its 1,207 wires all turned east in the spine's mouth, where global routing
# overflowed. A region of its own inside the station's stopped global placement (GPL-0307), which
# takes each region as its bounding box. Here the vector turns east before the mouth, and the
# capture and count registers reach it on the vertical layers inside the west region.
# Its rows follow the fragment pins from south to north: lanes 15 to 8, the pixels, lane enables
# and tile end, then lanes 7 to 0. Every other row is left to the logic beside it.
set issue_width [snap 24.0 0.432]
set issue_x [expr {$west_width - $issue_width}]
set issue_rank {}
foreach inst $station_cells {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^issue_vector\[(\d+)\]} $name -> bit]} {
    set lane [expr {$bit / 75}]
    set group [expr {$lane >= 8 ? 15 - $lane : 25 - $lane}]
    set order [expr {$bit % 75}]
  } elseif {[regexp {^issue_pixel\[(\d+)\]} $name -> bit]} {
    set group 8
    set order [expr {200 - $bit}]
  } elseif {[regexp {^issue_lane_en\[(\d+)\]} $name -> bit]} {
    set group 8
    set order [expr {20 - $bit}]
  } elseif {[regexp {^issue_tile_end} $name]} {
    set group 8
    set order 0
  } else {
    continue
  }
  lappend issue_rank [list $group $order $inst]
}
# The vector's cycle count comes from the station's own register, so 1,201 of its bits are found here.
if {[llength $issue_rank] != 1201} {
  utl::error FLW 24 "found [llength $issue_rank] issue registers, expected 1,201"
}
# Slots on every other row, clear of the taps, in the row's own orientation
set issue_y_max [expr {$spine_bottom + $spine_height}]
set taps [dict create]
foreach inst [$design getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict lappend taps [[$inst getBBox] yMin] [$inst getBBox]
  }
}
set slot_pitch [expr {28 * 0.054}]
set slots {}
foreach row [$design getRows] {
  set row_box [$row getBBox]
  set y [expr {double([$row_box yMin]) / $dbu}]
  if {$y < $spine_bottom - 1e-6 || $y + 0.27 > $issue_y_max + 1e-6} {
    continue
  }
  if {round(($y - $spine_bottom) / 0.27) % 2} {
    continue
  }
  set row_taps [expr {[dict exists $taps [$row_box yMin]] ? [dict get $taps [$row_box yMin]] : {}}]
  for {set column 0} {$column < int($issue_width / $slot_pitch)} {incr column} {
    set x0 [expr {round(($issue_x + $column * $slot_pitch) * $dbu)}]
    set x1 [expr {$x0 + round(1.35 * $dbu)}]
    set clear [expr {$x0 >= [$row_box xMin] && $x1 <= [$row_box xMax]}]
    foreach tap $row_taps {
      if {[$tap xMin] < $x1 && [$tap xMax] > $x0} {
        set clear 0
      }
    }
    if {$clear} {
      lappend slots [list [$row_box yMin] $x0 [$row getOrient]]
    }
  }
}
set slots [lsort -integer -index 0 [lsort -integer -index 1 $slots]]
if {[llength $slots] < [llength $issue_rank]} {
  utl::error FLW 25 "[llength $slots] slots for [llength $issue_rank] issue registers"
}
set index 0
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $issue_rank]] {
  lassign [lindex $slots $index] y x orient
  set inst [lindex $item 2]
  $inst setLocation $x $y
  $inst setOrient $orient
  $inst setPlacementStatus FIRM
  incr index
}
lassign [lindex $slots [expr {$index - 1}]] last_y
utl::info FLW 23 [format "%d issue registers placed at x %.2f to %.2f um, y %.2f to %.2f um" \
  $index $issue_x $west_width $spine_bottom [expr {double($last_y) / $dbu + 0.27}]]

# PINS
proc bus_pins {name first last} {
  set pins {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Places a column of M4 pins on the west (x = 0) or east edge: pins of the list before the anchor
# run south of the given height and the rest, anchor first, north of it.
proc place_column {edge pins anchor anchor_y pitch} {
  global die_width
  set x [expr {$edge eq "west" ? 0.096 : $die_width - 0.096}]
  set anchor_index [lsearch -exact $pins $anchor]
  set index 0
  foreach pin $pins {
    set y [expr {$anchor_y + ($index - $anchor_index) * $pitch}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    incr index
  }
}

# West edge: control, lane enables and pixels at the middle beside the count logic, lanes 0 to 7 of
# frag_word above them and lanes 8 to 15 below.
set west_pins {}
for {set lane 15} {$lane >= 8} {incr lane -1} {
  lappend west_pins {*}[bus_pins frag_word [expr {64 * $lane + 63}] [expr {64 * $lane}]]
}
lappend west_pins {*}[bus_pins frag_pixel 159 0] {*}[bus_pins frag_lane_en 15 0]
lappend west_pins frag_tile_end frag_ready frag_valid
for {set lane 7} {$lane >= 0} {incr lane -1} {
  lappend west_pins {*}[bus_pins frag_word [expr {64 * $lane + 63}] [expr {64 * $lane}]]
}
set west_pitch [expr {floor(($die_height - 8.0) / [llength $west_pins] / 0.048) * 0.048}]
set west_first_y [expr {($die_height - ([llength $west_pins] - 1) * $west_pitch) / 2.0}]
place_column west $west_pins [lindex $west_pins 0] $west_first_y $west_pitch

# East edge: the clock at the spine's height, the flush stream around it, then scan, APB and the
# APB clock and reset to the north.
set east_pins [bus_pins flush_data 0 255]
lappend east_pins flush_last flush_valid flush_ready rst_n clk scan_en scan_mode
lappend east_pins {*}[bus_pins scan_in 0 16] {*}[bus_pins scan_out 0 16]
lappend east_pins {*}[bus_pins flush_data 256 511]
lappend east_pins apb_psel apb_penable apb_pwrite {*}[bus_pins apb_paddr 0 11]
lappend east_pins {*}[bus_pins apb_pwdata 0 31] {*}[bus_pins apb_prdata 0 31]
lappend east_pins apb_pready apb_pslverr presetn pclk
set clock_index [lsearch $east_pins clk]
set east_reach [expr {max($clock_index, [llength $east_pins] - $clock_index)}]
set east_pitch [expr {floor(($die_height / 2.0 - 4.0) / $east_reach / 0.048) * 0.048}]
place_column east $east_pins clk $spine_middle $east_pitch

set placed [expr {[llength $west_pins] + [llength $east_pins]}]
if {$placed != [llength [$design getBTerms]]} {
  utl::error FLW 21 "pin lists hold $placed pins, the top has [llength [$design getBTerms]]"
}

