# laypnr options of the slice's layout stages, which flow/slice/settings.tcl
# reads after the flow's own settings.

# The tree builder spends skew on timing unless -max_skew bounds it, and may
# build with inverters unless told not to.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew -no_inverters]

# Hold repair pads only the ends that miss its margin. By default laypnr's
# repair also keeps slack in hand at ends that meet it narrowly, and a
# slice took 894 hold buffers where 372 served.
set hold_repair_options {-hold_missed_only}
