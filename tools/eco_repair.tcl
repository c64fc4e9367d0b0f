# Settings of laypnr for the repair steps of the release 1.2 ECO (flow/pdm_top_eco), sourced after the
# design is read. The layout scripts add the two lists to their extract_parasitics and repair_timing calls.

# At the normal effort repair_timing set the drift alarm's path apart (RSZ-9934, 385 ps short at SS with
# every start cell under dont_touch) and changed nothing. The high effort closed it with 26 buffers.
set_effort high

# Before detailed routing the nets that the patch changed have no metal, which extraction takes as opens
# and otherwise refuses (RCX-0577).
set ::eco_extract_args {-allow_connection_faults}

# Hold repair otherwise pads ends that meet hold narrowly (RSZ-9495), some 140 start paths of the top.
set ::eco_hold_args {-hold_missed_only}
