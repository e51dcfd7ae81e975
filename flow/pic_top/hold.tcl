set fast_hold_margin 8
set hold_buffer_percent 20
