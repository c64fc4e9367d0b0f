foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

set resolution 0.1
if {[info exists ::env(TOP_RESOLUTION)]} { set resolution $::env(TOP_RESOLUTION) }

# The supply mesh on M8 and M9 covers most of the die, so it is hidden to show the floorplan below.
set options {}
foreach layer {M8 V8 M9} { lappend options -display_option [list Layers/$layer false] }
save_image -resolution $resolution {*}$options $::env(TOP_IMAGE)
