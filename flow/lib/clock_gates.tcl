# CLOCK GATE CLONES
# A gate from synthesis drives every register of its enable, which placement spreads over up to
# 108 um, and the tree builder balances such long gated subtrees only coarsely (125 to 150 ps of
# skew in the first pass). Each gate is therefore split by location into clones that share its
# enable and each drive one compact group of registers, and every gate stands at the centre of
# its group, so all gated registers hang one gate below the main tree.
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves a list of sinks at the median of its longer side until no part exceeds the size.
proc split_by_location {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list {*}[sink_point $sink] $sink]
  }
  set xs [lmap item $keyed {lindex $item 0}]
  set ys [lmap item $keyed {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set ordered [lmap item [lsort -integer -index $index $keyed] {lindex $item 2}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [split_by_location [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $ordered $half end] $size]]
}

proc group_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [sink_point $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

proc place_gate {gate sinks} {
  lassign [group_center $sinks] x y
  set master [$gate getMaster]
  $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}

set gate_master [[ord::get_db] findMaster $clock_gate_cell]
if {$gate_master eq "NULL"} {
  utl::error FLW 80 "no clock gate cell $clock_gate_cell"
}
set gates [lmap inst [$design getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {$gates eq ""} {
  utl::error FLW 81 "the block has no clock gates"
}

set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    utl::error FLW 82 "clock gate [$gate getName] drives nothing"
  }
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_by_location $sinks $gate_cluster_size]
  place_gate $gate [lindex $groups 0]

  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $design $gate_master "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $design "[$gated_net getName]_clone$index"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      $sink disconnect
      $sink connect $clone_net
    }
    place_gate $clone $group
    incr clones
  }
}
utl::info FLW 83 "[llength $gates] clock gates, $clones clones, at most $gate_cluster_size registers each"
