# A net keeps its wires only while its pins, their cells' masters and places, and its ports stay as
# they were.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc net_signatures {design} {
  set signatures [dict create]
  foreach net [$design getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

# Nets whose signature changed lose their wires. Returns the names of the changed nets.
proc unwire_changed_nets {design signatures} {
  set changed {}
  foreach net [$design getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
      continue
    }
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $changed
}

proc wired_nets {design} {
  set count 0
  foreach net [$design getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
