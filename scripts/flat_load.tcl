# Both levels linked flat: the top's netlist with four copies of the partition's, at one corner.

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "ERROR $name is not set"
      exit 1
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts "ERROR missing input $path"
      exit 1
    }
  }
}

require_env {CHECK_CORNER CHECK_LIBS CHECK_PART_NETLIST CHECK_TOP_NETLIST CHECK_PART_SPEF CHECK_TOP_SPEF CHECK_SDC CHECK_PARASITICS}
set corner $::env(CHECK_CORNER)
set partitions {u_part0 u_part1 u_part2 u_part3}
require_files [concat $::env(CHECK_LIBS) $::env(CHECK_PART_NETLIST) $::env(CHECK_TOP_NETLIST) \
  $::env(CHECK_PART_SPEF) $::env(CHECK_TOP_SPEF) $::env(CHECK_SDC)]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_PART_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
if {![link_design pic_top]} {
  puts "ERROR the top did not link"
  exit 1
}
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq "" || [get_property [get_cells $partition] ref_name] ne "pic_part"} {
    puts "ERROR $partition is not a pic_part instance"
    exit 1
  }
}

# each copy takes the partition's own parasitics under its instance path
read_spef $::env(CHECK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(CHECK_PART_SPEF)
}

read_sdc $::env(CHECK_SDC)

# A placed netlist has no clock tree, so its clocks stay ideal; after the tree they are propagated.
set propagated [expr {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)}]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
puts "flat design: [llength [get_cells -hierarchical *]] instances, corner $corner, parasitics $::env(CHECK_PARASITICS),\
 clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts "netlists: $::env(CHECK_PART_NETLIST) (4 copies), $::env(CHECK_TOP_NETLIST)"
puts "parasitics: $::env(CHECK_PART_SPEF), $::env(CHECK_TOP_SPEF)"
set flat_loaded 1
