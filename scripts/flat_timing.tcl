proc fail {message} {
  puts stderr "flat_timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    fail "$what $path is missing or empty"
  }
  return $path
}

proc ps {value} {
  return [format %.1f $value]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc progress {step} {
  puts "flat_timing: [format %6.1f [expr {([clock milliseconds] - $::start_time) / 1000.0}]] s $step"
}

# SETTINGS
set start_time [clock milliseconds]
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS]
set report_file [setting FLAT_REPORT]
set values_file [setting FLAT_VALUES]
set slice_read_order [setting FLAT_SLICE_READ_ORDER]
if {$slice_read_order ni {after_top first}} {
  fail "FLAT_SLICE_READ_ORDER is after_top or first, not $slice_read_order"
}
set lib_dir [setting FLAT_LIB_DIR]
set top_netlist [need_file [setting FLAT_TOP_NETLIST] "top netlist"]
set top_spef [need_file [setting FLAT_TOP_SPEF] "top SPEF"]
set slice_netlist [need_file [setting FLAT_SLICE_NETLIST] "slice netlist"]
set slice_spef [need_file [setting FLAT_SLICE_SPEF] "slice SPEF"]
set sdc_file [need_file [setting FLAT_SDC] "SDC"]
need_file /opt/signoff/sdc.tcl "sign-off SDC procedures"
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set regions [concat top $slices]
set physical_cells {TAPCELL_* FILLER* DECAP*}

# LIBRARIES
# One corner a session, because with several corners loaded OpenSTA mixes their delays.
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]]
    if {$found eq ""} {
      fail "no $group $vt Liberty for corner $corner under $lib_dir"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries [need_file [setting FLOW_HOME]/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib "bank macro Liberty"]
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
progress "read Liberty"

# NETLISTS
# Physical cells have no Liberty and become black boxes, one warning each. The check below allows no other.
suppress_msg 198 199
read_verilog $slice_netlist
read_verilog $top_netlist
link_design wvac
progress "linked wvac"

set missing {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance cell]
  if {[$cell liberty_cell] ne "NULL"} {
    continue
  }
  set name [$cell name]
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {!$physical} {
    dict incr missing $name
  }
}
if {[dict size $missing]} {
  fail "cells with no Liberty: $missing"
}

set slice_instances [get_cells -hier -quiet -filter "ref_name == wvac_slice" *]
if {[llength $slice_instances] != [llength $slices]} {
  fail "[llength $slice_instances] instances of wvac_slice, expected [llength $slices]"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {$instance eq "" || [get_property $instance ref_name] ne "wvac_slice" || ![get_property $instance is_hierarchical]} {
    fail "$slice is not a linked wvac_slice"
  }
}
set macros [get_cells -hier -quiet -filter "ref_name == fakeregfile_64x64" *]
foreach slice $slices {
  set inside 0
  foreach macro $macros {
    if {[string match $slice/* [get_full_name $macro]]} {
      incr inside
    }
  }
  if {$inside != 8} {
    fail "$slice holds $inside bank macros, expected 8"
  }
}
if {[llength $macros] != 32} {
  fail "[llength $macros] bank macros, expected 32"
}

# PARASITICS
# The top's SPEF is read first. OpenSTA joins a slice's networks only to top networks that already reach the
# slice's pins. In the other order read_spef gives no warning, but the top wires into a slice get no delay and the
# annotation report below lists their nets as partly annotated.
proc read_slice_parasitics {} {
  global slices slice_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

sta::redirect_string_begin
set failed [catch {
  if {$slice_read_order eq "first"} {
    read_slice_parasitics
  }
  read_spef $top_spef
  if {$slice_read_order eq "after_top"} {
    read_slice_parasitics
  }
} error]
set messages [sta::redirect_string_end]
if {$failed} {
  fail "read_spef: $error"
}
set warnings [regexp -all -inline -line {^Warning.*$} $messages]
if {[llength $warnings]} {
  fail "read_spef gave [llength $warnings] warnings, first: [lrange $warnings 0 4]"
}

proc load_count {pin} {
  set loads 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  return $loads
}

proc find_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      set pin [sta::get_port_pin $port]
    }
  }
  if {[llength $pin] != 1} {
    fail "report_parasitic_annotation names $name, which is not one pin or port"
  }
  return $pin
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
set listed {unannotated {} partial {}}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    dict lappend listed $section $name
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    fail "report_parasitic_annotation: unparsed line '$line'"
  }
}
foreach section {unannotated partial} {
  if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $listed $section]]} {
    fail "report_parasitic_annotation: the $section drivers could not be read"
  }
}
if {[dict get $counts partial]} {
  fail "[dict get $counts partial] nets are partly annotated: [lrange [dict get $listed partial] 0 9]"
}
set unloaded {}
set loaded {}
foreach name [dict get $listed unannotated] {
  if {[load_count [find_driver $name]]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded nets have no parasitics: [lrange $loaded 0 9]"
}

progress "read parasitics"

# CONSTRAINTS
# The SDC puts its port budgets against the mean clock arrival, which exists only once the tree is built.
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
# The shift SDC holds scan_en at its port, and OpenSTA then passes no clock edge through a clock
# gate whose test enable is held, which would leave the gated registers untimed. Here scan_en is
# held at the scan flops' SE pins instead, and the gates' test enables are left free. This is done
# while the SDC is read, because the SDC takes its port budgets against the mean clock arrival when
# it is read: held at the port, the mean counted the ungated registers alone, and the fourth whole
# build's flat shift timing measured the APB outputs against a far APB register (u_apb_regs.busy)
# that arrives about 150 ps after the APB data registers at FF.
if {$mode eq "shift"} {
  set scan_enables [get_pins -hierarchical -quiet -filter "direction == input" */SE]
  set scan_enables [lmap pin $scan_enables {expr {[string match SDFH* [get_property [$pin instance] ref_name]] ? $pin : [continue]}}]
  if {$scan_enables eq ""} {
    fail "no scan flop SE pin found for shift mode"
  }
  set scan_en_held 0
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    global scan_enables scan_en_held
    set names [lmap object $objects {get_full_name $object}]
    if {"scan_en" in $names} {
      if {$names ne "scan_en" || $value ne "1"} {
        fail "the shift SDC holds scan_en as '$value' together with '$names'"
      }
      sdc_set_case_analysis 1 $scan_enables
      set scan_en_held 1
      return
    }
    sdc_set_case_analysis $value $objects
  }
}
read_sdc $sdc_file
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename sdc_set_case_analysis set_case_analysis
  if {!$scan_en_held} {
    fail "the shift SDC does not hold scan_en"
  }
  # scan_en is static through the whole shift, as the port's case analysis had it, so the paths that
  # now start at the free port are not timed.
  set_false_path -from [get_ports scan_en]
  progress "scan_en held at [llength $scan_enables] scan flop SE pins"
}
foreach clock [all_clocks] {
  if {[get_property $clock is_propagated] == $ideal_clocks} {
    fail "clock [get_name $clock] is not [expr {$ideal_clocks ? "ideal" : "propagated"}]"
  }
}
if {[get_clocks -quiet clk] eq ""} {
  fail "the SDC defines no clock clk"
}
progress "read $sdc_file"

# REPORT
set report [open $report_file w]
set values [open $values_file w]
set failures {}

proc section {title body} {
  global report failures
  puts $report "\n$title"
  if {[catch {uplevel 1 $body} error] == 1} {
    puts $report "SECTION FAILED: $error"
    lappend failures "$title: $error"
  }
}

proc value {key number} {
  global values
  puts $values "$key $number"
}

proc region_of {name} {
  global slices
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

if {$ideal_clocks} {
  puts $report "Flat timing of wvac, mode $mode, corner $corner, IDEAL CLOCKS (development option, no clock tree: not a figure for the records)"
} else {
  puts $report "Flat timing of wvac, mode $mode, corner $corner, clocks propagated"
}
value ideal_clocks $ideal_clocks

section "INPUTS" {
  puts $report [format "  %-16s %s" "top netlist" $top_netlist]
  puts $report [format "  %-16s %s" "top SPEF" $top_spef]
  puts $report [format "  %-16s %s" "slice netlist" $slice_netlist]
  puts $report [format "  %-16s %s (read with -path [join $slices {, }])" "slice SPEF" $slice_spef]
  puts $report [format "  %-16s %s" "SDC" $sdc_file]
  foreach library $libraries {
    puts $report [format "  %-16s %s" "Liberty" $library]
  }
  puts $report "  The bank macro has a typical view only. The SDC derates it by 10%, and the figures resting on it are estimates."
  puts $report "  [sta::network_leaf_instance_count] leaf instances, [llength $macros] bank macros"
}

section "PARASITICS" {
  puts $report "  Every loaded net is annotated. [llength $unloaded] drivers have no load and no parasitics:"
  foreach name $unloaded {
    puts $report "    $name"
  }
}

section "CLOCKS" {
  puts $report [format "  %-8s %12s %12s" clock period_ps propagated]
  foreach clock [all_clocks] {
    puts $report [format "  %-8s %12s %12s" [get_name $clock] [ps [get_property $clock period]] \
      [expr {[get_property $clock is_propagated] ? "yes" : "no"}]]
  }
}

# Worst, total and count of negative slack at every endpoint, by the level that holds the endpoint
proc slack_section {check property delay} {
  global report regions
  foreach region [concat $regions all] {
    set endpoints($region) 0
    set failing($region) 0
    set total($region) 0.0
    set worst($region) ""
    set worst_pin($region) ""
  }
  set unconstrained 0
  set negative {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin $property]
    if {$slack in {INF Inf}} {
      incr unconstrained
      continue
    }
    if {![string is double -strict $slack]} {
      error "slack '$slack' at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    if {$slack < 0} {
      lappend negative [list $slack $name]
    }
    foreach region [list [region_of $name] all] {
      incr endpoints($region)
      if {$worst($region) eq "" || $slack < $worst($region)} {
        set worst($region) $slack
        set worst_pin($region) $name
      }
      if {$slack < 0} {
        incr failing($region)
        set total($region) [expr {$total($region) + $slack}]
      }
    }
  }

  puts $report [format "  %-9s %10s %10s %12s %9s   %s" level endpoints failing tns_ps wns_ps "worst endpoint"]
  foreach region [concat $regions all] {
    if {$worst($region) eq ""} {
      error "no constrained endpoint in $region"
    }
    puts $report [format "  %-9s %10d %10d %12s %9s   %s%s" $region $endpoints($region) $failing($region) \
      [ps $total($region)] [ps $worst($region)] $worst_pin($region) [expr {$worst($region) < 0 ? "   NEGATIVE" : ""}]]
  }
  puts $report "  $unconstrained endpoints have no $check check."
  if {[llength $negative]} {
    puts $report "\n  Endpoints with negative slack, worst first[expr {[llength $negative] > 50 ? " (50 of [llength $negative])" : ""}]"
    foreach entry [lrange [lsort -real -index 0 $negative] 0 49] {
      puts $report [format "  %9s   %s" [ps [lindex $entry 0]] [lindex $entry 1]]
    }
  }
  value ${check}_wns_ps [ps $worst(all)]
  value ${check}_tns_ps [ps $total(all)]
  value ${check}_failing $failing(all)
  value ${check}_endpoints $endpoints(all)
  value ${check}_unconstrained $unconstrained

  set sta_wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set sta_failing [sta::endpoint_violation_count $delay]
  if {abs($sta_wns - $worst(all)) > 0.05 || $sta_failing != $failing(all)} {
    error "OpenSTA gives WNS [ps $sta_wns] and $sta_failing failing endpoints, the endpoint scan [ps $worst(all)] and $failing(all)"
  }

  puts $report "\n  Worst path of each level"
  foreach region $regions {
    sta::redirect_string_begin
    set failed [catch {
      report_checks -path_delay $delay -to [get_pins_or_ports $worst_pin($region)] -format full_clock_expanded \
        -fields {slew cap fanout input_pin} -digits 1
    } error]
    set text [sta::redirect_string_end]
    if {$failed || ![regexp {slack \((MET|VIOLATED)\)} $text]} {
      error "no path report for $worst_pin($region): $error"
    }
    puts $report "\n  $region"
    puts $report $text
  }
}

# Each sink counts at the midpoint of its early and late arrival of the active edge, derates included.
proc clock_arrival_section {} {
  global report regions
  set groups {}
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -${edge}_clock clk] {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![finite $early] || ![finite $late]} {
        continue
      }
      set arrival [expr {($early + $late) / 2.0}]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} {
        dict lappend groups macros $arrival
        continue
      }
      set region [region_of [get_full_name $pin]]
      dict lappend groups $region $arrival
      if {$region ne "top"} {
        dict lappend groups slices $arrival
      }
      dict lappend groups all $arrival
    }
  }

  puts $report [format "  %-9s %8s %10s %10s %10s %10s" sinks count min_ps mean_ps max_ps skew_ps]
  foreach group [concat $regions slices all macros] {
    if {![dict exists $groups $group]} {
      error "clk reaches no register of $group"
    }
    set arrivals [dict get $groups $group]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "  %-9s %8d %10s %10s %10s %10s" $group [llength $arrivals] [ps $low] [ps $mean] [ps $high] \
      [ps [expr {$high - $low}]]]
    foreach {key number} [list min $low mean $mean max $high skew [expr {$high - $low}]] {
      value clock_${group}_${key}_ps [ps $number]
    }
  }
  puts $report "  Every row counts flip-flops only, except the last, which holds the clock pins of the bank macros."
}

proc get_pins_or_ports {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "$name is not one pin or port"
  }
  return $pin
}

section "SETUP" {
  slack_section setup slack_max max
}
progress "reported setup"

section "HOLD" {
  slack_section hold slack_min min
}
progress "reported hold"

# Pins over their Liberty slew limit, by level. The slices' views give their input pins no limit, so the top
# judges no wire into a slice by the cells behind the pin, and only the flat netlist shows them.
section "SLEW" {
  foreach region [concat $regions all] {
    set over($region) 0
    set worst($region) ""
    set worst_pin($region) ""
  }
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators -digits 1} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_check_types: $error"
  }
  set listed {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} [string trim $line] -> name limit slew slack]} {
      continue
    }
    if {[dict exists $listed $name]} {
      continue
    }
    dict set listed $name [list $slew $limit]
    foreach region [list [region_of $name] all] {
      incr over($region)
      if {$worst($region) eq "" || $slew > $worst($region)} {
        set worst($region) $slew
        set worst_pin($region) $name
      }
    }
  }
  if {$over(all) == 0 && [regexp {VIOLATED} $text]} {
    error "a slew violation that the report's lines do not give"
  }
  puts $report [format "  %-9s %10s %10s   %s" level pins_over worst_ps "worst pin"]
  foreach region [concat $regions all] {
    puts $report [format "  %-9s %10d %10s   %s" $region $over($region) \
      [expr {$worst($region) eq "" ? "-" : [ps $worst($region)]}] $worst_pin($region)]
  }
  if {$over(all)} {
    set entries {}
    dict for {name figures} $listed {
      lappend entries [list [lindex $figures 0] [lindex $figures 1] $name]
    }
    puts $report "\n  Pins over the limit, worst first[expr {$over(all) > 50 ? " (50 of $over(all))" : ""}]"
    foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 49] {
      puts $report [format "  %9s %9s   %s" [ps [lindex $entry 0]] [ps [lindex $entry 1]] [lindex $entry 2]]
    }
  }
  value slew_pins_over $over(all)
  value slew_worst_ps [expr {$worst(all) eq "" ? 0 : [ps $worst(all)]}]
}
progress "reported slew"

section "CLOCK REACH" {
  # A clock gate whose test enable is held at 1 by case analysis passes no active edge in OpenSTA.
  set reached {}
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        if {[finite [get_property $pin arrival_max_$edge]]} {
          dict set reached [get_full_name $pin] 1
        }
      }
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  set count [llength $unclocked]
  puts $report "  $count of [llength [all_registers -clock_pins]] register clock pins are reached by no clock[expr {$count ? "   UNCLOCKED" : "."}]"
  foreach name [lrange $unclocked 0 9] {
    puts $report "    $name"
  }
  if {$count > 10} {
    puts $report "    ..."
  }
  value unclocked_registers $count
}

section "CLOCK ARRIVAL OF clk" {
  if {$ideal_clocks} {
    puts $report "  Not measured, because the clocks are ideal."
  } else {
    clock_arrival_section
  }
}

if {[llength $failures]} {
  puts $report "\nINCOMPLETE: [llength $failures] sections failed"
  close $report
  close $values
  fail "[llength $failures] sections of $report_file failed: [join $failures {; }]"
}
progress "reported the clock"
puts $report "\nEND OF REPORT"
close $report
puts $values "complete 1"
close $values
