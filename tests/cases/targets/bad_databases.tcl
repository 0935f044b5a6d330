read_db $env(IN)
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

proc box {x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init $x1 $y1 $x2 $y2
  return $rect
}

switch -- $env(FAULT) {
  stretch {
    # DIE A QUARTER WIDER
    set die [$design getDieArea]
    $design setDieArea [box [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.25 * [$die dx])}] [$die yMax]]
  }
  move {
    # SLICE 2 MOVED 3 UM EAST
    set inst [$design findInst u_slice2]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $dbu}] $y
    $inst setPlacementStatus $status
  }
  slvt {
    # LOGIC CELLS SWAPPED TO SLVT
    set swapped 0
    foreach inst [$design getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t)_(R|L)$} [$master getName] -> base]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  core {
    # CORE ONE ROW GROUP LOWER
    set core [$design getCoreArea]
    $design setCoreArea [box [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - round(2.16 * $dbu)}]]
  }
  default {
    error "no fault $env(FAULT) is known"
  }
}

write_db $env(OUT)
