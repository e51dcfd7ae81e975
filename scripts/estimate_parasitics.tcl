# Placement-based parasitics of one level, for the flat reports before routed extraction exists.

foreach name {CHECK_PLATFORM CHECK_LEFS CHECK_LIBS CHECK_DEF CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF)] {
  if {![file readable $path]} {
    puts "ERROR missing input $path"
    exit 1
  }
}

read_lef $::env(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(CHECK_PLATFORM)/setRC.tcl

# Unbuffered clock nets of a placed level carry thousands of pins, and their estimated trees take
# the timer many minutes to reduce. They are written without parasitics until the tree is built.
set pin_limit 1000
set kept {}
set skipped {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > $pin_limit} {
    lappend skipped "[$net getName] ($pins pins)"
  } else {
    lappend kept [$net getName]
  }
}
puts "nets left without parasitics: [llength $skipped] [join $skipped {, }]"

file mkdir [file dirname $::env(CHECK_SPEF)]
set full $::env(CHECK_SPEF).all
estimate_parasitics -placement -spef_file $full

# drop the skipped nets from the written file
set leave [dict create]
foreach entry $skipped {
  dict set leave [lindex $entry 0] 1
}
set input [open $full]
set output [open $::env(CHECK_SPEF) w]
set copying 1
set dropped 0
set in_map 0
set mapped [dict create]
while {[gets $input line] >= 0} {
  # a writer may name the nets by index through the name map
  if {[string match {\*NAME_MAP*} $line]} {
    set in_map 1
  } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set mapped $index $name
  } elseif {[regexp {^\*[A-Z]} $line]} {
    set in_map 0
  }
  if {[regexp {^\*D_NET (\S+)} $line -> name]} {
    if {[dict exists $mapped $name]} {
      set name [dict get $mapped $name]
    }
    set copying [expr {![dict exists $leave $name]}]
    incr dropped [expr {!$copying}]
  }
  if {$copying} {
    puts $output $line
  }
  if {!$copying && [string match {\*END*} $line]} {
    set copying 1
  }
}
close $input
close $output
file delete $full
if {$dropped != [llength $skipped]} {
  puts "ERROR $dropped of [llength $skipped] skipped nets found in the parasitics"
  exit 1
}
puts "parasitics estimated from placement: $::env(CHECK_SPEF)"
