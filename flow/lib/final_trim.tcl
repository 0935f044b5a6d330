source flow/lib/common.tcl
source flow/lib/corners.tcl
set corners {SS FF}
read_db $block_dir/6_final.odb
# The top's repair settings query the netlist, and the top keeps its trim margins in a file of their own.
source flow/$block/repair.tcl
if {[file exists flow/$block/trim.tcl]} {
  source flow/$block/trim.tcl
}
read_corner_libraries $corners
foreach corner $corners {
  read_spef -corner $corner $block_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/$block/groups.tcl
set design [ord::get_db_block]
report_corner_slack $block_dir/reports/final_before_trim.txt $corners

# THRESHOLD TRIM
# The last few picoseconds after the final route are taken by threshold swaps alone. The three
# flavours of a cell share their footprint and pins and differ only in the implant layer, so a swap
# leaves every wire and the extraction as they are. A setup miss at SS swaps the combinational cells
# of its path to a faster flavour, a hold miss at FF swaps them to a slower one, and a swap is kept
# only where it helps its endpoint and leaves the other check of every path through the cell
# within its margin.
set faster {R L L SL SL SL}
set slower {SL L L R R R}

proc flavour_of {inst direction} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
    return ""
  }
  set next [dict get [set ::$direction] $flavour]
  if {$next eq $flavour} {
    return ""
  }
  set cell [lindex [get_lib_cells -quiet */$stem$next] 0]
  if {$cell eq ""} {
    return ""
  }
  return $cell
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

proc path_cells {pin kind} {
  set cells {}
  set path [lindex [find_timing_paths -path_delay $kind -to $pin] 0]
  foreach point [get_property $path points] {
    set inst [[ord::get_db_block] findInst [get_full_name [[get_property $point pin] instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc failing_endpoints {kind margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max $margin] {
    lappend pins [get_property $path endpoint]
  }
  return [lsort -unique $pins]
}

# Swaps for the misses of one check
proc trim {kind margin other_margin direction} {
  set check [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  set other [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
  set swaps 0
  foreach endpoint [failing_endpoints $kind $margin] {
    foreach inst [path_cells $endpoint $kind] {
      set slack [get_property $endpoint $check]
      if {$slack >= $margin} {
        break
      }
      set cell [flavour_of $inst $direction]
      set pin [output_pin $inst]
      if {$cell eq "" || $pin eq ""} {
        continue
      }
      set old [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      set other_before [get_property $pin $other]
      replace_cell [$inst getName] $cell
      set other_after [get_property $pin $other]
      if {[get_property $endpoint $check] > $slack
          && ($other_after >= $other_margin || $other_after >= $other_before)} {
        incr swaps
      } else {
        replace_cell [$inst getName] $old
      }
    }
  }
  return $swaps
}

set setup_swaps [trim max $trim_setup_margin $trim_hold_margin faster]
set hold_swaps [trim min $trim_hold_margin $trim_setup_margin slower]
utl::info FLW 136 "threshold trim: $setup_swaps swaps for setup, $hold_swaps for hold"

# TRIMMED DATABASE
# The database and DEF are written again over the final ones; the extraction still holds.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $block_dir/6_final.odb
write_def $block_dir/6_final.def
write_verilog -remove_cells $fillers $block_dir/6_final.v
report_corner_slack $block_dir/reports/final_timing.txt $corners
