# laypnr options of the top's ECO rounds (flow/top/eco.tcl), which the
# stage reads after the top's settings.

# Hold repair pads only the ends that miss the ECO's hold margin. By default
# laypnr's repair also keeps slack in hand at ends that meet it narrowly:
# in release 1.1 the first round added 4,420 hold buffers for 340 ends that
# missed, and the flat hold check found 4,319 of the rounds' buffers spare.
set eco_hold_options {-hold_missed_only}
