include = "signoff/pdm_top.limits.toml"
design = "designs/pdm_top.json"
name = "pdm_top-sparse-feed"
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

# MACROS
# Power is measured at the typical corner, which reads a copy of the kit's SRAM view without its power
# groups (make sram-power-lib), so that each SRAM draws only the 2 mW of the limits. The copy's timing
# groups are the kit's, and the slow and fast corners read the kit's file itself.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "build/signoff_inputs/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[macro]]
name = "pdm_tile"
lef = "build/pdm_tile/abstract/pdm_tile.lef"
gds = "build/pdm_tile/final/pdm_tile.gds"
lib = { slow = "build/pdm_tile/abstract/pdm_tile_slow.lib", typical = "build/pdm_tile/abstract/pdm_tile_typical.lib", fast = "build/pdm_tile/abstract/pdm_tile_fast.lib" }
report = "build/signoff/pdm_tile/report.json"

# SCAN IN THE LAYOUT
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "compute reset port, asynchronous to both clocks, with a synchronizer into each domain"

# The fabric domain takes hresetn as a synchronous input, so only its path into the compute domain is listed.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_reset.u_fabric_rst_sync.first_stage*"]
modes = ["func"]
reason = "fabric reset, in step with hclk, synchronized into the compute domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_transfer.req*", "u_transfer.ack*"]
reason = "request and acknowledge toggles of the register transfer"

[[crossing]]
scheme = "qualified"
from = ["u_transfer.bank_*"]
reason = "register bank, held from its copy until the acknowledge returns and applied on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.sreq*", "u_status.sack*"]
reason = "request and acknowledge toggles of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot_*"]
reason = "status snapshot, held until the fabric side copies it on the synchronized request"

# In operation scan_en is 0 inside every tile, so no tile flop takes its scan input. The SDC cuts these
# paths for that reason, and the tiles' muxes are out of sight at this level.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in*"]
modes = ["func"]
reason = "scan inputs of the tiles, read only while shifting"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and never responds with an error"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
         "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ and NONSEQ transfers are taken alike, and no register has a field above bit 15"

# POWER AND DROP
# The least feed that the specification (Power grid) allows: every group over the centre block and its
# edges, from x = 178 to 376 um, and every second group of each row outside it, the westmost included,
# both rows kept. Only the drop is judged with this file (--only ir); every other check runs on
# signoff/pdm_top.toml.
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 8.55, 17.2], ["M9", 8.55, 24.2], ["M9", 8.55, 31.2],
  ["M9", 30.15, 65.5], ["M9", 30.15, 72.5], ["M9", 30.15, 79.5],
  ["M9", 94.95, 17.2], ["M9", 94.95, 24.2], ["M9", 94.95, 31.2],
  ["M9", 116.55, 65.5], ["M9", 116.55, 72.5], ["M9", 116.55, 79.5],
  ["M9", 181.35, 17.2], ["M9", 181.35, 24.2], ["M9", 181.35, 31.2],
  ["M9", 202.95, 65.5], ["M9", 202.95, 72.5], ["M9", 202.95, 79.5],
  ["M9", 224.55, 17.2], ["M9", 224.55, 24.2], ["M9", 224.55, 31.2],
  ["M9", 246.15, 65.5], ["M9", 246.15, 72.5], ["M9", 246.15, 79.5],
  ["M9", 267.75, 17.2], ["M9", 267.75, 24.2], ["M9", 267.75, 31.2],
  ["M9", 289.35, 65.5], ["M9", 289.35, 72.5], ["M9", 289.35, 79.5],
  ["M9", 310.95, 17.2], ["M9", 310.95, 24.2], ["M9", 310.95, 31.2],
  ["M9", 332.55, 65.5], ["M9", 332.55, 72.5], ["M9", 332.55, 79.5],
  ["M9", 354.15, 17.2], ["M9", 354.15, 24.2], ["M9", 354.15, 31.2],
  ["M9", 375.75, 65.5], ["M9", 375.75, 72.5], ["M9", 375.75, 79.5],
  ["M9", 440.55, 17.2], ["M9", 440.55, 24.2], ["M9", 440.55, 31.2],
  ["M9", 462.15, 65.5], ["M9", 462.15, 72.5], ["M9", 462.15, 79.5],
  ["M9", 526.95, 17.2], ["M9", 526.95, 24.2], ["M9", 526.95, 31.2],
  ["M9", 548.55, 65.5], ["M9", 548.55, 72.5], ["M9", 548.55, 79.5],
]
sources.VSS = [
  ["M9", 5.35, 65.5], ["M9", 5.35, 72.5], ["M9", 5.35, 79.5],
  ["M9", 26.95, 17.2], ["M9", 26.95, 24.2], ["M9", 26.95, 31.2],
  ["M9", 91.75, 65.5], ["M9", 91.75, 72.5], ["M9", 91.75, 79.5],
  ["M9", 113.35, 17.2], ["M9", 113.35, 24.2], ["M9", 113.35, 31.2],
  ["M9", 178.15, 65.5], ["M9", 178.15, 72.5], ["M9", 178.15, 79.5],
  ["M9", 199.75, 17.2], ["M9", 199.75, 24.2], ["M9", 199.75, 31.2],
  ["M9", 221.35, 65.5], ["M9", 221.35, 72.5], ["M9", 221.35, 79.5],
  ["M9", 242.95, 17.2], ["M9", 242.95, 24.2], ["M9", 242.95, 31.2],
  ["M9", 264.55, 65.5], ["M9", 264.55, 72.5], ["M9", 264.55, 79.5],
  ["M9", 286.15, 17.2], ["M9", 286.15, 24.2], ["M9", 286.15, 31.2],
  ["M9", 307.75, 65.5], ["M9", 307.75, 72.5], ["M9", 307.75, 79.5],
  ["M9", 329.35, 17.2], ["M9", 329.35, 24.2], ["M9", 329.35, 31.2],
  ["M9", 350.95, 65.5], ["M9", 350.95, 72.5], ["M9", 350.95, 79.5],
  ["M9", 372.55, 17.2], ["M9", 372.55, 24.2], ["M9", 372.55, 31.2],
  ["M9", 437.35, 65.5], ["M9", 437.35, 72.5], ["M9", 437.35, 79.5],
  ["M9", 458.95, 17.2], ["M9", 458.95, 24.2], ["M9", 458.95, 31.2],
  ["M9", 523.75, 65.5], ["M9", 523.75, 72.5], ["M9", 523.75, 79.5],
  ["M9", 545.35, 17.2], ["M9", 545.35, 24.2], ["M9", 545.35, 31.2],
]

# COVERAGE
# The register transfer limits both averaging shifts to 12 before they are loaded, so the second limit in
# each consumer never acts.
[[coverage.exclude]]
module = "pdm_delay_loop"
text = ["(loop_avg_shift > 4'd12) ? 4'd12"]
reason = "the register transfer already limits LOOP_AVG_SHIFT to 12, so this second limit never acts"

[[coverage.exclude]]
module = "pdm_tone_estimator"
text = ["(avg_shift > 4'd12) ? 4'd12"]
reason = "the register transfer already limits AVG_SHIFT to 12, so this second limit never acts"
