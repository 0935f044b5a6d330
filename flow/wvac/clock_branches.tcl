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

# FAR REGISTERS ON LEAVES
# The tree builder can leave a register far from the rest of its sink cluster: in the fourth whole
# build drain_done hung 88 um east of its leaf buffer from the clock tree stage on, reached 92.8 ps
# of clock slew at TT against 60 ps and arrived 67 ps after the mean at SS. The repair after routing
# keeps port registers on their leaves, and drain_done is one (it is in the flush_ready cone). A
# register farther than the reach from its leaf buffer is therefore moved here, before the port
# registers are balanced, to the nearest leaf buffer of the same ungated tree within the reach whose
# loads are all registers, and where there is none, to a clone of its own leaf buffer.
proc move_far_leaf_registers {clock_port reach} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set leaves {}
  foreach net [buffer_tree [[$design findBTerm $clock_port] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![leaf_buffer [$driver getInst]]} {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock] \
          || [string match ICG* [[[$iterm getInst] getMaster] getName]])} {
        set registers_only 0
      }
    }
    if {$registers_only} {
      lassign [[$driver getInst] getLocation] x y
      lappend leaves [list $net $x $y]
    }
  }
  set changed {}
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [sink_point $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set best ""
      set best_distance $limit
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other_net ne $net && $distance <= $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
      set name [[$iterm getInst] getName]
      set from [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      if {$best eq ""} {
        # A clone of the leaf buffer, fed from the leaf's input net and placed halfway between that
        # net's driver and the register, keeps the tree's number of stages.
        set buffer [[$net getFirstOutput] getInst]
        set input [[$buffer findITerm A] getNet]
        lassign [[[$input getFirstOutput] getInst] getLocation] feed_x feed_y
        set clone [odb::dbInst_create $design [$buffer getMaster] "[$buffer getName]_far[llength $changed]"]
        [$clone findITerm A] connect $input
        set target [odb::dbNet_create $design "[$net getName]_far[llength $changed]"]
        $target setSigType CLOCK
        [$clone findITerm Y] connect $target
        $clone setLocation [expr {($feed_x + $x) / 2}] [expr {($feed_y + $y) / 2}]
        $clone setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $target
        lappend changed $net $input $target
        incr moved
        utl::info FLW 149 [format "%s: %.1f um from its leaf buffer on %s, no leaf within %.0f um, on clone %s" $name \
          $from [$net getName] $reach [$clone getName]]
        continue
      }
      $iterm disconnect
      $iterm connect $best
      lappend changed $net $best
      incr moved
      utl::info FLW 154 [format "%s: %.1f um from its leaf buffer on %s, moved to %s at %.1f um" $name $from \
        [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
  utl::info FLW 155 "$moved registers moved to a nearer leaf or a clone"
  return [lsort -unique $changed]
}

# EARLY LAUNCH
# A register that launches a wide net into the clock gates' enables is moved to the nearest leaf
# buffer of the ungated tree whose loads are all clock gates. Those leaves arrive one register leaf
# earlier than the registers do, since the gated registers sit a stage further down, so the move
# gives the register's paths that much more setup time. The hold that it takes from its short paths
# is left to the hold repair that follows.
proc move_to_gate_leaf {clock_port patterns reach} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set gate_leaves {}
  foreach net [buffer_tree [[$design findBTerm $clock_port] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![leaf_buffer [$driver getInst]]} {
      continue
    }
    set gates_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gates_only 0
      }
    }
    if {$gates_only} {
      lassign [[$driver getInst] getLocation] x y
      lappend gate_leaves [list $net $x $y]
    }
  }
  set changed {}
  foreach pattern $patterns {
    set found 0
    foreach inst [$design getInsts] {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      incr found
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 3 "[$inst getName] has no connected CLK pin to move"
      }
      lassign [sink_point $iterm] x y
      set best ""
      set best_distance [expr {$reach * $dbu}]
      foreach leaf $gate_leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance <= $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 4 [format "no clock gate leaf within %.0f um of %s" $reach [$inst getName]]
      }
      set from [$iterm getNet]
      $iterm disconnect
      $iterm connect $best
      lappend changed $from $best
      utl::info FLW 5 [format "%s: moved from %s to the clock gate leaf %s at %.1f um" [$inst getName] \
        [$from getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
    if {!$found} {
      utl::error FLW 6 "no register matches the early launch pattern $pattern"
    }
  }
  return [lsort -unique $changed]
}
