# LATE INPUT CONES
# flush_ready arrives 400 ps into the cycle and selects, through the drain FIFO's load enable, what
# each of the 512 flush_data registers takes. In the fourth whole build the worst setup path
# (flush_ready to flush_data[335], -49.7 ps at SS) carried three hold buffers, 113 ps at SS: one on
# the enable net ahead of its fan-out tree and two on the AND-OR nodes that the enable shares with the
# FIFO entries' words. Those hold misses were the FIFO words' (the entries' gated clocks lead the
# flush_data registers by up to 60 ps at FF), and the flush_ready path itself met hold by about 12 ps
# at FF without the buffers. The hold repair buffers the first driver on a failing path whose loads'
# best setup slack covers the buffer, and its check of the result looks at the design's worst slack
# alone, so a path that is not yet the worst can lose its slack to buffers on a shared node.
#
# While the hold repair runs, the nets by which a late input reaches the registers named for it
# (its fan-out cone, cut to the fan-in of those registers' data pins) are set dont_touch, which the
# repair does not buffer, and it delays the paths that share those nets ahead of the shared node
# instead, on the FIFO words' own nets. The guard is lifted after the repair. A trial that guarded
# the whole cone also kept the hold buffers off the event counters' enables, which flush_ready
# reaches too, and the repair put them on the counters' outputs, ahead of their carry chains, where
# setup fell to -81 ps at SS on the global route.

# The late inputs whose cones are guarded, each with the registers (instance name patterns) up to
# whose data pins it is guarded
set hold_guard_ports {flush_ready {flush_data*}}

proc hold_guard_cone {port_name patterns} {
  set design [ord::get_db_block]
  set bterm [$design findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 147 "no port $port_name for the hold guard"
  }
  # Forward: the combinational fan-out of the port, and the data pins of the named registers in it
  set cone [dict create]
  set ends {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $cone [$net getName]]} {
      continue
    }
    dict set cone [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        foreach pattern $patterns {
          if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend ends $net
            break
          }
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  # Backward from those data pins, within the cone
  set kept [dict create]
  set queue $ends
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $kept [$net getName]]} {
      continue
    }
    dict set kept [$net getName] $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $cone [[$input getNet] getName]]} {
        lappend queue [$input getNet]
      }
    }
  }
  if {![dict size $kept]} {
    utl::error FLW 157 "$port_name reaches no data pin of $patterns"
  }
  return [dict values $kept]
}

# Sets the guard and returns the guarded nets' timer names, for release_hold_guard.
proc set_hold_guard {} {
  set names {}
  foreach {port patterns} $::hold_guard_ports {
    foreach net [hold_guard_cone $port $patterns] {
      lappend names [string map {\\ {}} [$net getName]]
    }
  }
  set names [lsort -unique $names]
  set_dont_touch [get_nets $names]
  utl::info FLW 148 "[llength $names] nets from [dict keys $::hold_guard_ports] kept from hold buffers"
  return $names
}

proc release_hold_guard {names} {
  # Hold repair may have moved some of the cone's loads to new nets; the old names stand.
  set nets [get_nets -quiet $names]
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
}
