foreach root [dict keys $flops_by_root] {
  if {$root ni {core_clk hclk}} {
    error "scan flops on an unknown clock root '$root': [llength [dict get $flops_by_root $root]]"
  }
}

# The band is wide and low, so the shared strip order would cross it in long hops. Here the flops
# are cut into one horizontal strip a chain, with equal counts, and each strip into thin rows walked
# east and west in turn. A segment that follows the last partition takes an odd number of rows from
# the north, so that it starts at the east end under that partition and ends at the west end next to
# the scan ports. The fabric clock's chain takes an even number and starts and ends in the west.
set scan_row_height 1.08
set dbu [$block getDbUnitsPerMicron]

proc serpentine_chains {flops count from_east} {
  set placed {}
  foreach inst $flops {
    lappend placed [list {*}[inst_center $inst] $inst]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set low [lindex $strip 0 1]
    set high [lindex $strip end 1]
    set height [expr {($high - $low) / double($::dbu)}]
    set rows [expr {max(2, 2 * round($height / (2.0 * $::scan_row_height)))}]
    if {$from_east} {
      incr rows -1
    }
    set step [expr {max(1.0, ($high - $low + 1) / double($rows))}]
    set buckets [dict create]
    foreach item $strip {
      dict lappend buckets [expr {min($rows - 1, int(([lindex $item 1] - $low) / $step))}] $item
    }
    set order {}
    for {set step 0} {$step < $rows} {incr step} {
      set row [expr {$from_east ? $rows - 1 - $step : $step}]
      if {![dict exists $buckets $row]} {
        continue
      }
      set direction [expr {($step % 2) != $from_east ? "-decreasing" : "-increasing"}]
      foreach item [lsort -integer $direction -index 0 [dict get $buckets $row]] {
        lappend order [lindex $item 2]
      }
    }
    lappend chains $order
  }
  return $chains
}

# the netlist links the partitions' chains; a missing link is made here
proc join_scan {source sink} {
  set net [$source getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_join_[[$source getInst] getName]_[[$source getMTerm] getName]]
    $source connect $net
  }
  if {[$sink getNet] eq $net} {
    return
  }
  if {[string match *dbBTerm* $sink]} {
    set old_net [$sink getNet]
    if {$old_net ne "NULL"} {
      free_output_net $old_net
      $sink disconnect
    }
  } else {
    free_input $sink
  }
  $sink connect $net
  puts "scan link made: [[$source getInst] getName]/[[$source getMTerm] getName]"
}

# Chains 0 to 7 run as the RTL connects them, from scan_in[i] through chain i of each partition west
# to east, and then through a segment of the top's core_clk flops to scan_out[i]. Only the scan
# outputs are then rewired, and the late chain ends inside the partitions drive a top flop in shift
# mode alone.
set partition_chains [expr {$scan_chains - 1}]
set chain 0
foreach order [serpentine_chains [dict get $flops_by_root core_clk] $partition_chains 1] {
  set order [protect_end $order $roots]
  join_scan [$block findBTerm "scan_in\[$chain\]"] [[$block findInst u_part0] findITerm "scan_in\[$chain\]"]
  for {set index 1} {$index < $partition_count} {incr index} {
    set previous [[$block findInst u_part[expr {$index - 1}]] findITerm "scan_out\[$chain\]"]
    join_scan $previous [[$block findInst u_part$index] findITerm "scan_in\[$chain\]"]
  }
  set last_out [[$block findInst u_part[expr {$partition_count - 1}]] findITerm "scan_out\[$chain\]"]
  set source [$last_out getNet]
  if {$source eq "NULL"} {
    set source [new_net scan_join_u_part[expr {$partition_count - 1}]_$chain]
    $last_out connect $source
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] eq $source} {
    $port disconnect
    $port connect [new_net scan_port_$chain]
  }
  # the partition's net keeps the port's name from the netlist, which would then name two nets
  if {[$source getName] eq [$port getName]} {
    $source rename scan_join_u_part[expr {$partition_count - 1}]_$chain
  }
  stitch scan$chain $source $order $port
  incr chain
}

# chain 8: the hclk flops
set order [lindex [serpentine_chains [dict get $flops_by_root hclk] 1 0] 0]
set order [protect_end $order $roots]
set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
stitch scan$chain $source $order [$block findBTerm "scan_out\[$chain\]"]

# scan wire estimate, from flop to flop
set length 0.0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    continue
  }
  lassign [inst_center $inst] x y
  lassign [inst_center [$driver getInst]] source_x source_y
  set length [expr {$length + (abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
}
puts [format "scan chains: %.0f um from flop to flop" $length]
