import os

from pyosys import libyosys as ys

sources = os.environ["PROOF_SOURCES"].split()
output = os.environ["PROOF_NETLIST"]
scan_from = int(os.environ["PROOF_SCAN_FROM"])

VECTOR = ["\\u_loops.vector_re", "\\u_loops.vector_im"]
TARGET = "\\bundle_tone_im"


def fail(message):
    ys.log_error(message + "\n")


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def param(cell, name):
    return cell.getParam(ys.IdString("\\" + name))


design = ys.yosys_get_design()
ys.run_pass(f"read_slang -G SCAN_FROM={scan_from} --top tone_alignment {' '.join(sources)}", design)
ys.run_pass("hierarchy -check -top tone_alignment", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("memory", design)
ys.run_pass("opt_expr -mux_undef -mux_bool", design)
ys.run_pass("opt_clean", design)

module = design.top_module()

# CLOCK GATES TO ENABLES
# A gated register loads when ENA | SE was high before the edge, as the kit's latch holds it.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        enable = module.Or(ys.IdString(f"$gate_enable${len(gates)}"), port(cell, "ENA"), port(cell, "SE"))
        gates[port(cell, "GCLK").as_bit()] = (port(cell, "CLK"), enable, cell)

for index, cell in enumerate(list(module.cells_.values())):
    if not cell.hasPort(ys.IdString("\\CLK")) or cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        continue
    clock = port(cell, "CLK").as_bit()
    if clock not in gates:
        continue
    source, enable, _ = gates[clock]
    if cell.type.str() == "$dffe":
        own_enable = port(cell, "EN")
        if not param(cell, "EN_POLARITY").as_bool():
            own_enable = module.Not(ys.IdString(f"$own_enable${index}"), own_enable)
        enable = module.And(ys.IdString(f"$both_enables${index}"), enable, own_enable)
    elif cell.type.str() != "$dff":
        fail(f"gated register {cell.name.str()} is a {cell.type.str()}")
    cell.type = ys.IdString("$dffe")
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\CLK"), source)
    cell.setPort(ys.IdString("\\EN"), enable)

for _, _, cell in gates.values():
    module.remove(cell)

# Enables and synchronous resets out of the next-state logic, so D holds data alone
ys.run_pass("opt_expr", design)
ys.run_pass("opt_dff", design)
ys.run_pass("opt_clean", design)
ys.log(f"{len(gates)} clock gates turned into enables\n")

# NETS
parent = {}


def key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def find(item):
    while parent.get(item, item) != item:
        parent[item] = parent.get(parent[item], parent[item])
        item = parent[item]
    return item


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        root_a, root_b = find(key(a)), find(key(b))
        if root_a != root_b:
            parent[root_a] = root_b


def bits(signal):
    return [find(key(bit)) for bit in signal.to_sigbit_vector()]


registers = {}
drivers = {}
for cell in module.cells_.values():
    if cell.is_builtin_ff():
        for bit in bits(port(cell, "Q")):
            registers[bit] = cell
        continue
    inputs = []
    for name, signal in cell.connections().items():
        if cell.input(name):
            inputs.extend(bits(signal))
    for name, signal in cell.connections().items():
        if cell.output(name):
            for bit in bits(signal):
                drivers[bit] = inputs


def fanin(cell):
    found = set()
    seen = set()
    stack = bits(port(cell, "D"))
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in registers:
            found.add(registers[bit].name.str())
            continue
        if bit in drivers:
            stack.extend(drivers[bit])
        elif bit[0] != "const":
            found.add("input " + bit[0])
    return found


def cells_of(name):
    wire = module.wire(ys.IdString(name))
    if wire is None:
        fail(f"no net {name}")
    found = {}
    for bit in bits(ys.SigSpec(wire)):
        if bit not in registers:
            fail(f"{name} is not driven by a register")
        found[registers[bit].name.str()] = registers[bit]
    return found


vectors = {}
for name in VECTOR:
    vectors.update(cells_of(name))
targets = cells_of(TARGET)
cells = {cell.name.str(): cell for cell in module.cells_.values() if cell.is_builtin_ff()}

# DATA REGISTERS
# Every register between the tracker's vector and the tone amplitude. Each must read data registers
# alone, and never itself, so that its value is the pipeline's function of one vector.
data = {}
stack = list(targets)
while stack:
    name = stack.pop()
    if name in data or name in vectors:
        continue
    reads = fanin(cells[name])
    if name in reads:
        fail(f"{name} reads itself")
    if not reads:
        fail(f"{name} reads no register")
    data[name] = sorted(reads)
    stack.extend(reads)

for name, reads in data.items():
    ys.log(f"data register {name} reads {', '.join(reads)}\n")
ys.log(f"{len(vectors)} vector registers, {len(data)} data registers\n")

# SHADOWS
# Each data register has a shadow {whole, tag} that loads with it. The vector takes a free tag at
# every load. A register is whole when all that it read was whole and carried one tag. A reset
# value is not whole. Since the tags are free, a load that mixes two vector loads is seen by some
# choice of them.
free_tag = module.Anyseq(ys.IdString("$free_tag"), 1)
shadows = {}
for name in list(vectors) + list(data):
    shadows[name] = module.addWire(ys.IdString(f"\\shadow.{name[1:]}"), 2)

next_states = {}
for name, shadow in shadows.items():
    cell = cells[name]
    if name in vectors:
        next_state = ys.SigSpec(free_tag)
        next_state.append(ys.SigSpec(ys.Const(1, 1)))
    else:
        reads = data[name]
        for read in reads:
            if read not in shadows:
                fail(f"{name} reads {read}, which is not a data register")
        first_tag = ys.SigSpec(shadows[reads[0]], 0, 1)
        whole = ys.SigSpec(ys.Const(1, 1))
        for index, read in enumerate(reads):
            whole = module.And(ys.IdString(f"$whole${name}${index}"), whole, ys.SigSpec(shadows[read], 1, 1))
            same = module.Eq(ys.IdString(f"$same_tag${name}${index}"), ys.SigSpec(shadows[read], 0, 1), first_tag)
            whole = module.And(ys.IdString(f"$whole_tag${name}${index}"), whole, same)
        next_state = ys.SigSpec(first_tag)
        next_state.append(whole)
    next_states[name] = next_state

    copy = module.addCell(ys.IdString(f"$shadow${name}"), cell.type)
    for parameter in ("CLK_POLARITY", "EN_POLARITY", "SRST_POLARITY"):
        if cell.hasParam(ys.IdString("\\" + parameter)):
            copy.setParam(ys.IdString("\\" + parameter), param(cell, parameter))
    copy.setParam(ys.IdString("\\WIDTH"), ys.Const(2, 32))
    if cell.hasParam(ys.IdString("\\SRST_VALUE")):
        copy.setParam(ys.IdString("\\SRST_VALUE"), ys.Const(0, 2))
    for pin in ("CLK", "EN", "SRST"):
        if cell.hasPort(ys.IdString("\\" + pin)):
            copy.setPort(ys.IdString("\\" + pin), port(cell, pin))
    if cell.type.str() not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
        fail(f"{name} is a {cell.type.str()}")
    copy.setPort(ys.IdString("\\D"), next_state)
    copy.setPort(ys.IdString("\\Q"), ys.SigSpec(shadow))


# CHECK
# The tone amplitude loads data only when that data is whole.
def active(cell, pin, polarity):
    signal = port(cell, pin)
    if param(cell, polarity).as_bool():
        return signal
    return module.Not(ys.IdString(f"$active${cell.name.str()}${pin}"), signal)


for name, cell in targets.items():
    load = ys.SigSpec(ys.Const(1, 1))
    if cell.hasPort(ys.IdString("\\EN")):
        load = active(cell, "EN", "EN_POLARITY")
    if cell.hasPort(ys.IdString("\\SRST")):
        load = module.And(ys.IdString(f"$data_load${name}"), load,
                          module.Not(ys.IdString(f"$no_reset${name}"), active(cell, "SRST", "SRST_POLARITY")))
    ys.log(f"target {name} is a {cell.type.str()}\n")
    module.addAssert(ys.IdString(f"\\whole_load.{name[1:]}"), next_states[name].extract(1, 1), load)

ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)

ys.log_flush()
os._exit(0)
