include = "signoff/pdm_top.limits.toml"
design = "designs/pdm_top.json"
patience = 4

[files]
synth = "build/pdm_top/synth/pdm_top.v"
def = "build/pdm_top/final/pdm_top.def"
gds = "build/pdm_top/final/pdm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdm_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name = "pdm_tile"
lef = "build/pdm_tile/abstract/pdm_tile.lef"
gds = "build/pdm_tile/final/pdm_tile.gds"
lib = { slow = "build/pdm_tile/abstract/pdm_tile_slow.lib", typical = "build/pdm_tile/abstract/pdm_tile_typical.lib", fast = "build/pdm_tile/abstract/pdm_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
