# TAPS
# Taps every 25 um in each row keep every cell within the kit's 30 um of a tap along both wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
