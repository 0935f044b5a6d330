source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
read_db $block_dir/5_route.odb
set design [ord::get_db_block]

# FILL
# Plain fillers close every row around the taps, in each flavour so that a gap takes its
# neighbours' implant. Decaps placed after routing can break spacing to the wires, so none are added.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# At each row height, the rows' width must be covered by the cells standing there and the macros over them.
set macros {}
set covered [dict create]
foreach inst [$design getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $box
  } else {
    dict incr covered [$box yMin] [$box getDX]
  }
}
set row_width [dict create]
foreach row [$design getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [$box dx]
  foreach macro $macros {
    if {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
      dict incr covered [$box yMin] [expr {max(0, min([$macro xMax], [$box xMax]) - max([$macro xMin], [$box xMin]))}]
    }
  }
}
set open_rows 0
dict for {y width} $row_width {
  if {![dict exists $covered $y] || [dict get $covered $y] < $width} {
    incr open_rows
  }
}
if {$open_rows > 0} {
  utl::error FLW 90 "$open_rows rows are not filled"
}
utl::info FLW 92 "[dict size $row_width] row heights filled"

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    utl::error FLW 91 "$net is not connected to its grid ($connected)"
  }
}

# NAMES
# The scan stitcher named its port buffers and their nets after the port bit (scan_in[0]_scan_buffer).
# A bracket inside a name is not read back from the SPEF, so those brackets become underscores.
set renamed 0
foreach object [concat [$design getInsts] [$design getNets]] {
  set name [$object getName]
  if {[regexp {^[^\\]*\[[0-9]+\].} $name]} {
    $object rename [string map {[ _ ] _} $name]
    incr renamed
  }
}
utl::info FLW 93 "$renamed instances and nets renamed"

# FINAL DATABASE
# Database and DEF are written ahead of extraction, which drops the router's patches.
write_db $block_dir/6_final.odb
write_def $block_dir/6_final.def
write_verilog -remove_cells $fillers $block_dir/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_dir/6_final.spef

# REPORTS
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $block_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
report_corner_slack $block_dir/reports/final_timing.txt $corners
report_clock_skew -setup > $block_dir/reports/final_skew.txt
report_clock_skew -hold >> $block_dir/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $block_dir/reports/final_electrical.txt
report_design_area
