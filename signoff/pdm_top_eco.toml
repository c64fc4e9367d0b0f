include = "signoff/pdm_top.limits.toml"
name = "pdm_top-eco"
design = "designs/pdm_top_eco.json"
patience = 4

# The synthesized netlist is the frozen top's with the ECO's patch: the patched synthesis's cones of the changed
# registers and outputs replace their 1.1 logic, so its structure is the layout's. The patch stage holds it against
# the patched synthesis at every endpoint, and the rtl check holds the final netlist against the patched RTL.
[files]
synth = "build/pdm_top_eco/patch/pdm_top.v"
def = "build/pdm_top_eco/final/pdm_top.def"
gds = "build/pdm_top_eco/final/pdm_top.gds"

# RELEASE 1.2 ECO
# The drift alarm is patched into the routed 1.1 top. Its ports, pins, outline and placement stay as they were:
# new cells go into free sites, and only the logic that the patch replaces is removed.
[frozen]
start = "build/pdm_top/final/pdm_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The ECO removes the gates that only the replaced logic used: the read multiplexer of hrdata[0] to hrdata[15]
# and hrdata[20], and the next-state logic of u_slave.shadow_changed (build/pdm_top_eco/patch/removed.txt).
except = ["_081307_", "_083077_", "_083078_", "_083079_", "_083080_", "_083081_", "_089502_", "_089503_", "_089504_",
          "_089505_", "_089506_", "_089507_", "_089508_", "_089509_", "_089510_", "_089511_", "_089512_", "_089513_",
          "_089514_", "_089515_", "_089516_", "_089517_", "_089518_", "_089519_", "_089520_", "_089521_", "_089522_",
          "_089523_", "_089524_", "_089525_", "_089526_", "_089527_", "_089528_", "_089529_", "_090255_", "_090606_",
          "_090607_", "_090734_", "_099542_", "_099543_", "_100109_", "_100110_", "_100111_", "_100112_", "_100113_",
          "_100114_", "_100171_", "_100172_", "_100173_", "_100174_", "_110669_", "_110670_", "_111206_", "_111207_",
          "_111208_", "_111209_", "_111210_", "_111211_", "_111212_", "_111213_", "_111214_", "_111215_",
          "rebuffer13138", "rebuffer15118", "rebuffer15242", "remap18886", "remap26135"]
reason = "gates of the 1.1 read multiplexer and change mark that drive nothing once the patched cones replace them"

# Bounds from the plan of the change (Release 1.2 in the specification): 51 registers, their input logic, the
# alarm's comparator and 17 bits of the read multiplexer, with room for the buffers that repair adds.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "nets_rerouted"
max = 1500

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
# The supply model of the specification (Power grid): the chip's grid feeds each rail's M9 straps in
# groups of three points 7 um apart along one strap, groups 21.6 um apart along x and alternating
# between a south row (y 17.2 to 31.2 um) and a north row (y 65.5 to 79.5 um).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 8.55, 17.2], ["M9", 8.55, 24.2], ["M9", 8.55, 31.2],
  ["M9", 30.15, 65.5], ["M9", 30.15, 72.5], ["M9", 30.15, 79.5],
  ["M9", 51.75, 17.2], ["M9", 51.75, 24.2], ["M9", 51.75, 31.2],
  ["M9", 73.35, 65.5], ["M9", 73.35, 72.5], ["M9", 73.35, 79.5],
  ["M9", 94.95, 17.2], ["M9", 94.95, 24.2], ["M9", 94.95, 31.2],
  ["M9", 116.55, 65.5], ["M9", 116.55, 72.5], ["M9", 116.55, 79.5],
  ["M9", 138.15, 17.2], ["M9", 138.15, 24.2], ["M9", 138.15, 31.2],
  ["M9", 159.75, 65.5], ["M9", 159.75, 72.5], ["M9", 159.75, 79.5],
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
  ["M9", 397.35, 17.2], ["M9", 397.35, 24.2], ["M9", 397.35, 31.2],
  ["M9", 418.95, 65.5], ["M9", 418.95, 72.5], ["M9", 418.95, 79.5],
  ["M9", 440.55, 17.2], ["M9", 440.55, 24.2], ["M9", 440.55, 31.2],
  ["M9", 462.15, 65.5], ["M9", 462.15, 72.5], ["M9", 462.15, 79.5],
  ["M9", 483.75, 17.2], ["M9", 483.75, 24.2], ["M9", 483.75, 31.2],
  ["M9", 505.35, 65.5], ["M9", 505.35, 72.5], ["M9", 505.35, 79.5],
  ["M9", 526.95, 17.2], ["M9", 526.95, 24.2], ["M9", 526.95, 31.2],
  ["M9", 548.55, 65.5], ["M9", 548.55, 72.5], ["M9", 548.55, 79.5],
  ["M9", 570.15, 17.2], ["M9", 570.15, 24.2], ["M9", 570.15, 31.2],
]
sources.VSS = [
  ["M9", 5.35, 65.5], ["M9", 5.35, 72.5], ["M9", 5.35, 79.5],
  ["M9", 26.95, 17.2], ["M9", 26.95, 24.2], ["M9", 26.95, 31.2],
  ["M9", 48.55, 65.5], ["M9", 48.55, 72.5], ["M9", 48.55, 79.5],
  ["M9", 70.15, 17.2], ["M9", 70.15, 24.2], ["M9", 70.15, 31.2],
  ["M9", 91.75, 65.5], ["M9", 91.75, 72.5], ["M9", 91.75, 79.5],
  ["M9", 113.35, 17.2], ["M9", 113.35, 24.2], ["M9", 113.35, 31.2],
  ["M9", 134.95, 65.5], ["M9", 134.95, 72.5], ["M9", 134.95, 79.5],
  ["M9", 156.55, 17.2], ["M9", 156.55, 24.2], ["M9", 156.55, 31.2],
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
  ["M9", 394.15, 65.5], ["M9", 394.15, 72.5], ["M9", 394.15, 79.5],
  ["M9", 415.75, 17.2], ["M9", 415.75, 24.2], ["M9", 415.75, 31.2],
  ["M9", 437.35, 65.5], ["M9", 437.35, 72.5], ["M9", 437.35, 79.5],
  ["M9", 458.95, 17.2], ["M9", 458.95, 24.2], ["M9", 458.95, 31.2],
  ["M9", 480.55, 65.5], ["M9", 480.55, 72.5], ["M9", 480.55, 79.5],
  ["M9", 502.15, 17.2], ["M9", 502.15, 24.2], ["M9", 502.15, 31.2],
  ["M9", 523.75, 65.5], ["M9", 523.75, 72.5], ["M9", 523.75, 79.5],
  ["M9", 545.35, 17.2], ["M9", 545.35, 24.2], ["M9", 545.35, 31.2],
  ["M9", 566.95, 65.5], ["M9", 566.95, 72.5], ["M9", 566.95, 79.5],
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
