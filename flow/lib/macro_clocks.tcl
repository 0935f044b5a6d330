# MACRO CLOCK FEEDS
# Each macro's clock pins get a buffer of their own, driven from the net of the ungated register
# tree whose arrival suits them best among those whose driver stands within reach. The macros are
# clocked ahead of the registers' mean by macro_clock_lead: their input pins need about 50 ps of
# hold, their inputs come from registers beside them, and their read data has a long way to go.
# The nearest leaf, taken before, clocked them 80 to 100 ps after the mean, because the leaves
# near the south edge are the tree's latest.
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

proc tree_nets {net} {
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
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Arrival (ps) of the clock's rise at a pin in the first corner, midway between early and late
set macro_clock_corner [lindex $corners 0]
proc clock_arrival_ps {pin_name} {
  global macro_clock_corner
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk $macro_clock_corner]} {
    utl::error FLW 74 "no clock arrival at $pin_name"
  }
  return [expr {[dict get $arrivals clk $macro_clock_corner] * 1e12}]
}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set target [expr {[dict get $means $macro_clock_corner] * 1e12 - $macro_clock_lead}]

# Candidate nets: those of the tree below the root that drive flops directly or buffers, with
# their driver's output arrival.
set candidates {}
foreach net [lrange [tree_nets [[$design findBTerm clk] getNet]] 1 end] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set arrival [clock_arrival_ps "[$inst getName]/[[$driver getMTerm] getName]"]
  lappend candidates [list $net $inst $x $y $arrival]
}
if {$candidates eq ""} {
  utl::error FLW 71 "no net of the register tree to clock the macros from"
}

# Each macro's feed is chosen twice: first with an assumed delay of its buffer and wire, then with
# the delay measured on the first choice.
proc choose_feed {px py delay} {
  global candidates dbu macro_clock_reach target
  set best ""
  set best_error 1e30
  foreach candidate $candidates {
    lassign $candidate net inst x y arrival
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    if {$distance > $macro_clock_reach} {
      continue
    }
    set error [expr {abs($arrival + $delay - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $candidate
    }
  }
  return $best
}

set feeds {}
set index 0
foreach macro $macros {
  lassign [[$macro findITerm [lindex $macro_clock_pins 0]] getAvgXY] found px py
  set best [choose_feed $px $py $macro_buffer_delay]
  if {$best eq ""} {
    utl::error FLW 75 "no tree net within $macro_clock_reach um of [$macro getName]"
  }
  lassign $best net inst x y arrival
  # The buffer is made in the database, because insert_buffer fails with estimated parasitics
  # loaded (EST-0104).
  set buffer [odb::dbInst_create $design [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
  [$buffer findITerm A] connect $net
  set feed [odb::dbNet_create $design clknet_macro_$index]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  foreach pin $macro_clock_pins {
    [$macro findITerm $pin] connect $feed
  }
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  lappend feeds [list $macro $buffer $px $py $arrival]
  incr index
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach item $feeds {
  lassign $item macro buffer px py arrival
  set delay [expr {[clock_arrival_ps [$macro getName]/[lindex $macro_clock_pins 0]] - $arrival}]
  lassign [choose_feed $px $py $delay] net inst x y arrival
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

estimate_parasitics -placement
sta::worst_slack_cmd max
foreach macro $macros {
  set pin_name [$macro getName]/[lindex $macro_clock_pins 0]
  utl::info FLW 76 [format "%s at %.1f ps, target %.1f ps" $pin_name [clock_arrival_ps $pin_name] $target]
}
