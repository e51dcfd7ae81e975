if {[dict size $flops_by_root] != 1 || ![dict exists $flops_by_root core_clk]} {
  error "partition scan flops must all be on core_clk: [dict keys $flops_by_root]"
}

set chain 0
foreach order [order_chains [dict get $flops_by_root core_clk] $scan_chains] {
  set order [protect_end $order $roots]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  stitch scan$chain $source $order [$block findBTerm "scan_out\[$chain\]"]
  incr chain
}
