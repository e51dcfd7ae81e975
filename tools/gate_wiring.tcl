# opens, dead ends and rings of the wires by metal, the router's own check
proc wiring_faults {} {
  check_wiring
}
