# LEAF SPLIT
# The tree builder's sink clusters can leave a few registers far from every other cluster in one
# leaf, and such a leaf drives a long wire from a slow edge. Every leaf of the ungated tree whose
# registers spread wider than the sink cluster diameter is split at the widest gaps between them into
# groups of at least four registers. The leaf buffer keeps the group nearest to it. Another group
# joins a nearby leaf of the same tree where that leaf stays within the cluster size and diameter,
# and otherwise gets a clone of the leaf buffer, fed from the leaf's own input net and placed at the
# group (split_clone_place at) or beside the leaf buffer (beside).
proc sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spread {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [sink_point $sink] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_at_gaps {sinks limit smallest} {
  lassign [spread $sinks] width height
  if {max($width, $height) <= $limit || [llength $sinks] < 2 * $smallest} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index $index [lmap sink $sinks {list {*}[sink_point $sink] $sink}]]
  set cut $smallest
  set widest -1
  for {set i $smallest} {$i <= [llength $keyed] - $smallest} {incr i} {
    set gap [expr {[lindex $keyed $i $index] - [lindex $keyed [expr {$i - 1}] $index]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set ordered [lmap item $keyed {lindex $item 2}]
  return [concat [split_at_gaps [lrange $ordered 0 [expr {$cut - 1}]] $limit $smallest] \
    [split_at_gaps [lrange $ordered $cut end] $limit $smallest]]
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

# Nets reached from the clock port through buffers alone
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[buffer_tree [$output getNet]]
      }
    }
  }
  return $nets
}

# Clock pins of a leaf that drives registers alone, not clock gates
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
  }
  return $sinks
}

# Returns the clock nets that the split changed.
proc split_wide_leaves {clock_port diameter cluster_size clone_place} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set leaf_limit [expr {$diameter * $dbu}]
  set leaves {}
  foreach net [buffer_tree [[$design findBTerm $clock_port] getNet]] {
    if {[register_sinks $net] ne ""} {
      lappend leaves $net
    }
  }

  set changed {}
  foreach leaf $leaves {
    set sinks [register_sinks $leaf]
    lassign [spread $sinks] width height
    if {max($width, $height) <= $leaf_limit} {
      continue
    }

    set buffer [[$leaf getFirstOutput] getInst]
    set groups [split_at_gaps $sinks [expr {$leaf_limit / 2}] 4]
    lassign [$buffer getLocation] buffer_x buffer_y
    set distances [lmap group $groups {
      lassign [group_center $group] x y
      expr {abs($x - $buffer_x) + abs($y - $buffer_y)}
    }]
    set kept [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set input [[$buffer findITerm A] getNet]
    lappend changed $input $leaf
    set index 0
    set outcome {}
    foreach group $groups {
      if {$index == $kept} {
        lappend outcome "[llength $group] kept"
        incr index
        continue
      }

      # nearby leaf with room
      set host ""
      foreach other $leaves {
        if {$other eq $leaf} {
          continue
        }
        set other_sinks [register_sinks $other]
        if {[llength $other_sinks] + [llength $group] > $cluster_size} {
          continue
        }
        lassign [spread [concat $other_sinks $group]] joined_width joined_height
        lassign [[[$other getFirstOutput] getInst] getLocation] host_x host_y
        lassign [group_center $group] group_x group_y
        set reach [expr {abs($host_x - $group_x) + abs($host_y - $group_y)}]
        if {max($joined_width, $joined_height) <= $leaf_limit && $reach <= $leaf_limit / 2} {
          set host $other
          break
        }
      }

      if {$host ne ""} {
        set target $host
        lappend changed $host
        lappend outcome "[llength $group] to [$host getName]"
      } else {
        set clone [odb::dbInst_create $design [$buffer getMaster] "[$buffer getName]_split$index"]
        [$clone findITerm A] connect $input
        set target [odb::dbNet_create $design "[$leaf getName]_split$index"]
        $target setSigType CLOCK
        [$clone findITerm Y] connect $target
        lappend changed $target
        if {$clone_place eq "at"} {
          lassign [group_center $group] x y
          $clone setLocation $x $y
        } else {
          $clone setLocation $buffer_x $buffer_y
        }
        $clone setPlacementStatus PLACED
        lappend outcome "[llength $group] on [$clone getName]"
      }
      foreach sink $group {
        $sink disconnect
        $sink connect $target
      }
      incr index
    }
    utl::info FLW 124 [format "leaf %s: %d registers over %.1f by %.1f um split, groups of %s" [$buffer getName] \
      [llength $sinks] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [join $outcome {, }]]
  }
  set changed [lsort -unique $changed]
  utl::info FLW 125 "[llength $changed] clock nets changed by the leaf split"
  return $changed
}

# BRANCH SPLIT
# The tree builder puts its upper levels where most registers are, so a leaf in a sparse corner can
# hang on a branch net far from its driver, and that wire slows every leaf on the net. Leaf buffers
# farther than the reach from their branch driver get a clone of that driver of their own, fed from
# the same net and placed halfway between that net's driver and the far leaves, so that they keep
# the tree's number of stages.
proc split_far_branches {clock_port reach} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set changed {}
  foreach net [buffer_tree [[$design findBTerm $clock_port] getNet]] {
    if {[register_sinks $net] ne ""} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    set input_pin [$buffer findITerm A]
    if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $limit} {
        lappend far $iterm
      }
    }
    if {$far eq ""} {
      continue
    }

    set input [$input_pin getNet]
    lassign [[[$input getFirstOutput] getInst] getLocation] feed_x feed_y
    lassign [group_center $far] far_x far_y
    set clone [odb::dbInst_create $design [$buffer getMaster] "[$buffer getName]_far"]
    [$clone findITerm A] connect $input
    set target [odb::dbNet_create $design "[$net getName]_far"]
    $target setSigType CLOCK
    [$clone findITerm Y] connect $target
    $clone setLocation [expr {($feed_x + $far_x) / 2}] [expr {($feed_y + $far_y) / 2}]
    $clone setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $target
    }
    lappend changed $input $net $target
    utl::info FLW 133 [format "branch %s: %d leaves beyond %.0f um on clone %s" [$net getName] [llength $far] $reach [$clone getName]]
  }
  return [lsort -unique $changed]
}
