# Total overflow in the last congestion table of a global route's log. The congestion report file
# cannot stand in for it: after a route without overflow, a second route in the same session wrote
# the first one's congested gcells again.
proc route_overflow {log} {
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ / +\d+ / +(\d+)$} $log]
  if {$totals eq ""} {
    utl::error FLW 195 "no congestion table in the global route's log"
  }
  return [lindex $totals end]
}

# Total overflow and overflowing gcells of a congestion report, each gcell as its corners in
# database units
proc report_congestion {file dbu} {
  set overflow 0
  set gcells {}
  set text [exec cat $file]
  foreach {match excess x1 y1 x2 y2} [regexp -all -inline \
      {overflow:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    incr overflow $excess
    lappend gcells [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  return [list $overflow $gcells]
}

# Signal nets with wires that run through the gcells, with a margin of HALO gcells around each, lose
# their wires. Clock nets and nets with a non-default rule keep theirs.
proc unwire_nets_at {design gcells halo} {
  set tile [tcl::mathfunc::min {*}[lmap box $gcells {expr {[lindex $box 2] - [lindex $box 0]}}]]
  set die [$design getDieArea]
  set last_x [expr {[$die xMax] / $tile - 1}]
  set last_y [expr {[$die yMax] / $tile - 1}]
  set hot [dict create]
  foreach box $gcells {
    lassign $box x1 y1 x2 y2
    set column [expr {min($last_x, (($x1 + $x2) / 2) / $tile)}]
    set row [expr {min($last_y, (($y1 + $y2) / 2) / $tile)}]
    for {set x [expr {$column - $halo}]} {$x <= $column + $halo} {incr x} {
      for {set y [expr {$row - $halo}]} {$y <= $row + $halo} {incr y} {
        dict set hot $x,$y 1
      }
    }
  }

  set unwired {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$design getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set through 0
    $paths begin $wire
    while {!$through && [$paths getNextPath $path]} {
      while {!$through && [$paths getNextShape $path_shape]} {
        set box [[odb::dbWirePathShape_shape_get $path_shape] getBox]
        set x1 [expr {min($last_x, [$box xMin] / $tile)}]
        set x2 [expr {min($last_x, [$box xMax] / $tile)}]
        set y1 [expr {min($last_y, [$box yMin] / $tile)}]
        set y2 [expr {min($last_y, [$box yMax] / $tile)}]
        for {set x $x1} {!$through && $x <= $x2} {incr x} {
          for {set y $y1} {$y <= $y2} {incr y} {
            if {[dict exists $hot $x,$y]} {
              set through 1
              break
            }
          }
        }
      }
    }
    if {$through} {
      lappend unwired [$net getName]
      odb::dbWire_destroy $wire
    }
  }
  return $unwired
}
