source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$level/power_grid.tcl

pdngen
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
checkpoint 2_power_grid
