include = "signoff/pdm_tile.limits.toml"
design = "designs/pdm_tile.json"

[files]
synth = "build/pdm_tile/synth/pdm_tile.v"
def = "build/pdm_tile/final/pdm_tile.def"
gds = "build/pdm_tile/final/pdm_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdm_tile_shift.sdc"]

# SAMPLE AND BROADCAST INPUTS
# They leave the top's launch register and cross up to three inner tiles' pass-through wiring.
# Shift mode keeps the same budgets, which the slower clock only relaxes.
[[timing.port]]
name = ["in_data", "in_valid", "coef_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

# PASS-THROUGH OUTPUTS
# The next tile outward captures them in the same cycle, so the tile keeps 150 ps for the wires.
[[timing.port]]
name = ["pass_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.34]
load_ff = 4.0

# RESULTS
# The FEC decoder's 423 ps plus the top's output buffer and north wire.
[[timing.port]]
name = ["out_data", "out_valid"]
modes = ["func", "shift"]
output_ns = [0.0, 0.5]
load_ff = 4.0

# CLOCK, RESET, POSITION AND SCAN
# Half of the clock's period in either mode, as at the top.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN IN THE LAYOUT
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
