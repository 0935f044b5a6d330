# FRAGMENT INPUT WINDOW (report)
# For each capture register of the fragment inputs, its hold slack at FF and its setup slack at SS on
# the routed top (6_final.odb and 6_final.spef in BLOCK_DIR), and how many of the hold misses have the
# setup slack at SS that a delay cell would take. A delay cell adds about 1.7 times at SS what it adds
# at FF (the Liberty tables quoted in flow/wvac/input_delay.tcl), so a miss of H ps at FF can take one
# only with at least 1.7 H + 5 ps of setup at SS. Writes WINDOW_REPORT; fails on a missing file or
# when no fragment input path is found.
source flow/lib/common.tcl
source flow/lib/corners.tcl
set report $::env(WINDOW_REPORT)
foreach file [list $block_dir/6_final.odb $block_dir/6_final.spef] {
  if {![file exists $file]} {
    puts stderr "input_window: no $file"
    exit 1
  }
}
read_physical_libraries
read_db $block_dir/6_final.odb
set corners {SS FF}
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $block_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
set ports [get_ports {frag_valid frag_lane_en[*] frag_word[*] frag_pixel[*] frag_tile_end}]
# Slack is read in the libraries' time unit, ps.
set setup [dict create]
foreach path [find_timing_paths -from $ports -path_delay max -scenes SS -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set setup [get_full_name [get_property $path endpoint]] [expr {[get_property $path slack]}]
}
set out [open $report w]
puts $out [format "%-50s %12s %12s" endpoint hold_FF_ps setup_SS_ps]
set total 0
set misses 0
set room 0
foreach path [find_timing_paths -from $ports -path_delay min -scenes FF -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_full_name [get_property $path endpoint]]
  set hold [expr {[get_property $path slack]}]
  if {![dict exists $setup $pin]} {
    puts stderr "input_window: no setup path at SS to $pin"
    exit 1
  }
  set slack [dict get $setup $pin]
  incr total
  if {$hold < 0} {
    incr misses
    if {$slack >= 1.7 * -$hold + 5.0} {
      incr room
    }
  }
  puts $out [format "%-50s %12.1f %12.1f" $pin $hold $slack]
}
if {$total == 0} {
  puts stderr "input_window: no fragment input path found"
  exit 1
}
puts $out ""
puts $out "endpoints $total, hold misses at FF $misses, with setup room at SS for a delay cell $room, without [expr {$misses - $room}]"
close $out
puts "input_window: endpoints $total, hold misses at FF $misses, with setup room $room, without [expr {$misses - $room}]"
