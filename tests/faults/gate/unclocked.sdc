# deliberate test bug: the partition's loads without its clock, so that no path is timed
set_load 5.0 [all_outputs]
