source flow/lib/clock_leaves.tcl

# FAR REGISTERS
# With few sinks the tree builder drives registers straight from a branch, and a small group far from
# the rest then hangs on a long wire whose edge reaches it too slow. Registers beyond the reach from
# their net's driver get a leaf buffer of their own, placed at them.
proc buffer_far_registers {clock_port reach master} {
  set design [ord::get_db_block]
  set dbu [$design getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set changed {}
  set index 0
  foreach net [buffer_tree [[$design findBTerm $clock_port] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [sink_point $iterm] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far $iterm
      }
    }
    if {$far eq ""} {
      continue
    }

    set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $master] "clkbuf_far_${clock_port}_$index"]
    [$buffer findITerm A] connect $net
    set target [odb::dbNet_create $design "clknet_far_${clock_port}_$index"]
    $target setSigType CLOCK
    [$buffer findITerm Y] connect $target
    lassign [group_center $far] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $target
    }
    lappend changed $net $target
    utl::info FLW 134 [format "clock net %s: %d registers beyond %.0f um on %s at (%.1f, %.1f) um" [$net getName] \
      [llength $far] $reach [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  return $changed
}
