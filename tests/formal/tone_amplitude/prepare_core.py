import os

from pyosys import libyosys as ys

sources = os.environ["PROOF_SOURCES"].split()
output = os.environ["PROOF_SMT2"]
threshold = int(os.environ["PROOF_THRESHOLD"])
flip = int(os.environ["PROOF_FLIP"])


def fail(message):
    ys.log_error(message + "\n")


design = ys.yosys_get_design()
ys.run_pass(f"read_slang -G FLIP_ANGLE={flip} --top tone_amplitude_core {' '.join(sources)}", design)
ys.run_pass("hierarchy -check -top tone_amplitude_core", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("memory", design)
ys.run_pass("opt_expr -mux_undef -mux_bool", design)
ys.run_pass("opt_clean", design)

module = design.top_module()

# PIPELINE TO LOGIC
# With every stage enabled and the vector held, each register settles to its next-state value, so
# a register becomes a wire from D to Q. A loop left by this would be caught by the check below.
gates = 0
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        module.remove(cell)
        gates += 1

registers = 0
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    if cell.type.str() not in ("$dff", "$dffe"):
        fail(f"register {cell.name.str()} is a {cell.type.str()}")
    module.connect(cell.getPort(ys.IdString("\\Q")), cell.getPort(ys.IdString("\\D")))
    module.remove(cell)
    registers += 1

ys.log(f"{gates} clock gates removed, {registers} registers turned into wires\n")
if gates == 0 or registers == 0:
    fail("no pipeline found")

# BOUND
tone = module.wire(ys.IdString("\\tone_im"))
angle = module.wire(ys.IdString("\\angle"))
if tone is None or angle is None:
    fail("the core has no tone_im or angle")
above = module.addWire(ys.IdString("\\above"), 1)
above.port_output = True
module.addGt(ys.IdString("$above"), ys.SigSpec(tone), ys.SigSpec(ys.Const(threshold, tone.width)),
             ys.SigSpec(above), True)
module.fixup_ports()

ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_smt2 -wires -stbv {output}", design)

ys.log_flush()
os._exit(0)
