source constraints/pdm_tile_func.sdc

# coef_gain is no port of the tile.
set_input_delay -clock clk -max 450 [get_ports coef_gain]
