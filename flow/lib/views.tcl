source flow/lib/common.tcl
set corner $::env(CORNER)
set views_dir $block_dir/views_placed
read_db $block_dir/3_place.odb
read_timing_libraries $corner

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from the flow SDC with set_driving_cell left out.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_file
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

set_parasitics_model
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name ${block}_$corner -cell_name $block $views_dir/${block}_$corner.lib

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
  source flow/lib/abstract.tcl
  cover_abstract $views_dir/$block.lef
}
