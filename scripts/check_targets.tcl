# LIMITS
# The ratio may lie from 1.8 to 2.2, because outlines step by whole rows and sites and the top's spine and end
# regions are sized by wires and pins, and a tenth either way still tells 2:1 apart from 3:2 or 5:2.
set ratio_range {1.8 2.2}
set channel_limit 10.0                 ;# um
set slvt_limit 0.32                    ;# share of the level's own standard cells
set planned_utilization 0.48           ;# slice, cells and macros over the core

set passed 0
set failed 0

proc item {name ok figure {wanted ""}} {
  global passed failed block
  if {$wanted ne ""} {
    append figure " ($wanted)"
  }
  if {$ok} {
    incr passed
    puts [format "PASS  %-24s %s" $block/$name $figure]
  } else {
    incr failed
    puts [format "FAIL  %-24s %s" $block/$name $figure]
  }
}

# An item whose input is missing or can't be read fails on its own, and the other items are still judged.
proc judge {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "could not run: $message"
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc size {box} {
  return [format "%.3f x %.3f um" [microns [$box dx]] [microns [$box dy]]]
}

# INPUTS
set block $env(BLOCK)
set level_items {wvac_slice {outline slvt_share utilization} wvac {outline channels slvt_share}}
if {![dict exists $level_items $block]} {
  puts "FAIL  targets could not run: BLOCK is $block, not wvac_slice or wvac"
  exit 1
}

# Without a database every item of the level fails.
proc cannot_run {message} {
  global level_items block passed failed
  foreach name [dict get $level_items $block] {
    item $name 0 "could not run: $message"
  }
  puts "$block targets: $passed passed, $failed failed"
  exit 1
}

set odb_file $env(ODB)
if {![file isfile $odb_file] || [catch {read_db $odb_file} message]} {
  cannot_run "no database $odb_file"
}
set design [ord::get_db_block]
if {$design eq "NULL" || [$design getName] ne $block} {
  cannot_run "$odb_file holds no block $block"
}
set dbu [$design getDbUnitsPerMicron]
set die [$design getDieArea]
puts "INFO  $block targets on $odb_file"

# OUTLINE
judge outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  lassign $ratio_range low high
  item outline [expr {$ratio >= $low && $ratio <= $high}] [format "die %s, ratio %.3f" [size $die] $ratio] \
    "width over height $low to $high"
}

# CHANNELS
# Channels lie between the west and the east slice of each row and between each slice and the die edge beyond
# it. The spine between the rows and the west and east end regions hold logic and are not channels.
if {$block eq "wvac"} {
  judge channels {
    set slices {}
    foreach inst [$design getInsts] {
      if {[[$inst getMaster] getName] eq "wvac_slice"} {
        if {![$inst isPlaced]} {
          error "[$inst getName] is not placed"
        }
        lappend slices $inst
      }
    }
    if {[llength $slices] != 4} {
      error "[llength $slices] slice instances, not 4"
    }
    set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
    set by_y {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
    lassign [lsort -command $by_y [lrange $by_x 0 1]] west_south west_north
    lassign [lsort -command $by_y [lrange $by_x 2 3]] east_south east_north
    set gaps {}
    foreach {west east} [list $west_south $east_south $west_north $east_north] {
      dict set gaps "[$west getName]-[$east getName]" [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    }
    foreach inst [list $west_south $east_south] {
      dict set gaps "[$inst getName]-south edge" [expr {[[$inst getBBox] yMin] - [$die yMin]}]
    }
    foreach inst [list $west_north $east_north] {
      dict set gaps "[$inst getName]-north edge" [expr {[$die yMax] - [[$inst getBBox] yMax]}]
    }
    set widest 0.0
    set faults {}
    set shown {}
    dict for {name gap} $gaps {
      set gap [microns $gap]
      set widest [expr {max($widest, $gap)}]
      lappend shown [format "%s %.3f" $name $gap]
      if {$gap < 0 || $gap > $channel_limit} {
        lappend faults $name
      }
    }
    set figure [format "widest %.3f um: %s" $widest [join $shown ", "]]
    if {[llength $faults]} {
      append figure ", outside the limit: [join $faults ", "]"
    }
    item channels [expr {![llength $faults]}] $figure "every channel 0 to $channel_limit um"
  }
}

# THRESHOLD VOLTAGES
# Every standard-cell instance of the level counts, physical-only cells (taps, fillers, decaps, end caps) and
# tie cells included. Macros and slices are left out, since a slice is counted in its own run.
judge slvt_share {
  set counts {R 0 L 0 SL 0}
  set logic_counts {R 0 L 0 SL 0}
  set unknown {}
  foreach inst [$design getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $flavour
    set type [$master getType]
    if {$type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} && ![string match ENDCAP* $type]} {
      dict incr logic_counts $flavour
    }
  }
  if {[llength $unknown]} {
    error "no threshold flavour in [join [lrange [lsort -unique $unknown] 0 2] ", "]"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set logic_total [tcl::mathop::+ {*}[dict values $logic_counts]]
  if {!$total || !$logic_total} {
    error "no standard cells in $odb_file"
  }
  set share [expr {double([dict get $counts SL]) / $total}]
  set logic_share [expr {double([dict get $logic_counts SL]) / $logic_total}]
  item slvt_share [expr {$share <= $slvt_limit}] \
    [format "SLVT %d of %d cells (%.1f%%), LVT %.1f%%, RVT %.1f%%; without physical-only cells %d of %d (%.1f%%)" \
      [dict get $counts SL] $total [expr {100 * $share}] \
      [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
      [dict get $logic_counts SL] $logic_total [expr {100 * $logic_share}]] \
    [format "SLVT at most %.0f%% of all cells" [expr {100 * $slvt_limit}]]
}

# UTILIZATION
# The figure is the floorplan check's own, run on this database. The item fails only when the core is not the
# one that the floorplan stage derived from the planned utilization.
if {$block eq "wvac_slice"} {
  judge utilization {
    if {[info exists env(PLAN_ODB)]} {
      set plan_file $env(PLAN_ODB)
    } else {
      set plan_file [file join [file dirname $odb_file] 2_floorplan.odb]
    }
    if {![file isfile $plan_file]} {
      error "no floorplan database $plan_file"
    }
    set plan [odb::dbDatabase_create]
    odb::read_db $plan $plan_file
    set plan_design [[$plan getChip] getBlock]
    if {[$plan_design getName] ne $block || [$plan_design getDbUnitsPerMicron] != $dbu} {
      error "$plan_file holds no block $block in the same units"
    }
    set planned_core [$plan_design getCoreArea]
    set core [$design getCoreArea]

    catch {exec timeout 600 openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl 2>@1} report
    if {![regexp -line {^\S+\s+utilization_setting\s+([0-9.]+)%} $report -> setting]} {
      error "the floorplan check gave no utilization setting: [lindex [split [string trim $report] "\n"] end]"
    }
    if {![regexp -line {^\S+\s+utilization\s+([0-9.]+)%} $report -> utilization]} {
      error "the floorplan check gave no utilization: [lindex [split [string trim $report] "\n"] end]"
    }
    set same_core [expr {[$core xMin] == [$planned_core xMin] && [$core yMin] == [$planned_core yMin] \
      && [$core xMax] == [$planned_core xMax] && [$core yMax] == [$planned_core yMax]}]
    set planned_setting [expr {abs($setting - 100 * $planned_utilization) < 0.05}]
    item utilization [expr {$same_core && $planned_setting}] \
      "$utilization% on a core of [size $core], flow setting $setting%" \
      "core [size $planned_core] as planned for [expr {round(100 * $planned_utilization)}]% in $plan_file"
  }
}

puts "$block targets: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
