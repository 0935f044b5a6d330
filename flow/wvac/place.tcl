# GLOBAL PLACEMENT
set place_density 0.60

# DETAILED PLACEMENT
# Repair buffers on long spine nets can land on a slice and need to move up to half its height.
set detailed_placement_args {-max_displacement {120 120}}

# TIMING REPAIR
set setup_margin 0
set headroom_endpoints {}
set headroom 0

# SCAN ENABLE
# The timing repair inside global placement stopped while rebuffering the scan enable, which
# reaches every scan flop and clock gate (RSZ-2008, wire step options empty). Its net is kept from
# buffering and repair until the cells are placed, and the place stage's electrical repair then
# buffers it.
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set cells_placed 0
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set cells_placed 1
    break
  }
}
$scan_net setDoNotTouch [expr {!$cells_placed}]
