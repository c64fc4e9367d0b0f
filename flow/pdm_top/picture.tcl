foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)

set resolution 0.1
if {[info exists ::env(TOP_RESOLUTION)]} { set resolution $::env(TOP_RESOLUTION) }
save_image -resolution $resolution $::env(TOP_IMAGE)
