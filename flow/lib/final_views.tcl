source flow/lib/common.tcl
set corner $::env(CORNER)
# VIEW_STAGE = final (the default) writes the routed block's views from its extracted parasitics. cts writes
# timing models of the block with its clock tree built, on placement parasitics, for the stages of the top
# that run beside the slice's routing; it writes no abstract.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
if {$view_stage eq "final"} {
  set views_dir $block_dir/views
  read_db $block_dir/6_final.odb
  read_timing_libraries $corner
  read_spef $block_dir/6_final.spef
} elseif {$view_stage eq "cts"} {
  set views_dir $block_dir/views_cts
  read_db $block_dir/4_cts.odb
  read_timing_libraries $corner
} else {
  utl::error FLW 135 "VIEW_STAGE must be final or cts, not $view_stage"
}

# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written from the flow SDC with set_driving_cell left out.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
if {$view_stage eq "cts"} {
  set_parasitics_model
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name ${block}_$corner -cell_name $block $views_dir/${block}_$corner.lib

# ABSTRACT
if {$corner eq "SS" && $view_stage eq "final"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef
  source flow/lib/abstract.tcl
  cover_abstract $views_dir/$block.lef
}
