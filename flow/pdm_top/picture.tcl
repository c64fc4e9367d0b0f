foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)
save_image -resolution 0.1 $::env(TOP_IMAGE)
