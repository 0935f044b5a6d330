# Uses the leaf split's helpers (spread, split_at_gaps, group_center, buffer_tree).
source flow/lib/clock_leaves.tcl

# WIDE BRANCH SPLIT
# The tree builder's last branch level can drive a dozen leaf buffers over 100 um from one buffer,
# and the wire delay of such a net does not scale with the corner as the cells do, so the leaves on
# it arrive early at SS and late at FF against the mean. Every net of the ungated tree that drives a
# leaf buffer (one whose loads are all registers, clock gates or macros) and whose loads spread wider
# than the diameter is split at the widest gaps between its loads. The group nearest the driver
# stays, and every other group gets a clone of the driver, fed from the driver's own input net and
# placed halfway between that net's driver and the group, so that the tree keeps its number of stages.
proc leaf_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc split_wide_branches {clock_port diameter} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set limit [expr {$diameter * $dbu}]
  set changed {}
  foreach net [buffer_tree [[$design findBTerm $clock_port] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set input_pin [$buffer findITerm A]
    if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL" || [[$input_pin getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    set leaves 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        incr leaves [leaf_buffer [$iterm getInst]]
      }
    }
    if {$leaves == 0} {
      continue
    }
    lassign [spread $loads] width height
    if {max($width, $height) <= $limit} {
      continue
    }

    set groups [split_at_gaps $loads $limit 1]
    lassign [$buffer getLocation] buffer_x buffer_y
    set distances [lmap group $groups {
      lassign [group_center $group] x y
      expr {abs($x - $buffer_x) + abs($y - $buffer_y)}
    }]
    set kept [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set input [$input_pin getNet]
    lassign [[[$input getFirstOutput] getInst] getLocation] feed_x feed_y
    lappend changed $input $net
    set outcome {}
    set index 0
    foreach group $groups {
      if {$index == $kept} {
        lappend outcome "[llength $group] kept"
        incr index
        continue
      }
      lassign [group_center $group] group_x group_y
      set clone [odb::dbInst_create $design [$buffer getMaster] "[$buffer getName]_branch$index"]
      [$clone findITerm A] connect $input
      set target [odb::dbNet_create $design "[$net getName]_branch$index"]
      $target setSigType CLOCK
      [$clone findITerm Y] connect $target
      $clone setLocation [expr {($feed_x + $group_x) / 2}] [expr {($feed_y + $group_y) / 2}]
      $clone setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $target
      }
      lappend changed $target
      lappend outcome "[llength $group] on [$clone getName]"
      incr index
    }
    utl::info FLW 143 [format "branch %s: %d loads over %.1f by %.1f um split, groups of %s" [$net getName] \
      [llength $loads] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [join $outcome {, }]]
  }
  set changed [lsort -unique $changed]
  utl::info FLW 144 "[llength $changed] clock nets changed by the branch split"
  return $changed
}
