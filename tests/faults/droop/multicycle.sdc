source [file join [file dirname [info script]] .. .. .. constraints pic_top_func.sdc]

# a second cycle on the sensor stage, which the check must see as a late capture edge
set_multicycle_path 2 -setup -from [get_cells u_sensor] -to [get_pins {u_sensor_if.droop$_*/D}]
