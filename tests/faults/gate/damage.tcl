# deliberate test bug: one fault put into a copy of a routed layout, chosen by GATE_FAULT
read_db $::env(GATE_FAULT_INPUT)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
lassign [$first getLocation] x y
foreach inst [lrange $macros 0 1] {
  $inst setPlacementStatus PLACED
}

switch $::env(GATE_FAULT) {
  macro_overlap {
    [lindex $macros 1] setLocation $x $y
  }
  macro_off_grid {
    # At 1 nm database units the kit's 1 nm grid holds every position, so the copy takes a 4 nm grid
    # and the macro moves by one unit off it.
    [[ord::get_db] getTech] setManufacturingGrid 4
    $first setLocation [expr {4 * ($x / 4) + 1}] $y
  }
  macro_outside {
    $first setLocation 0 0
  }
  macro_unplaced {
    $first setPlacementStatus NONE
  }
  supply_pin {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
          puts "fault: [$iterm getName] taken off its net"
          $iterm disconnect
          break
        }
      }
      break
    }
  }
  unrouted {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        puts "fault: wire of [$net getName] removed"
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  default {
    error "unknown fault $::env(GATE_FAULT)"
  }
}
write_db $::env(GATE_FAULT_OUTPUT)
