import os

from pyosys import libyosys as ys

sources = os.environ["PROOF_SOURCES"].split()
output = os.environ["PROOF_NETLIST"]
reset_cycles = int(os.environ["PROOF_RESET_CYCLES"])
settle_cycles = int(os.environ["PROOF_SETTLE_CYCLES"])

ORIGINAL = "u_original."
MUTANT = "u_mutant."


def fail(message):
    ys.log_error(message + "\n")


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


design = ys.yosys_get_design()
ys.run_pass(f"read_slang -G RESET_CYCLES={reset_cycles} -G SETTLE_CYCLES={settle_cycles} "
            f"--top reset_stage_miter {' '.join(sources)}", design)
ys.run_pass("hierarchy -check -top reset_stage_miter", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("memory", design)
for _ in range(2):
    ys.run_pass("opt_expr -mux_undef -mux_bool -fine", design)
    ys.run_pass("opt_muxtree", design)
    ys.run_pass("opt_clean", design)

module = design.top_module()

# CLOCK GATES TO ENABLES
# A gated register takes ENA | SE at the edge, which is what the gate's latch holds while the clock is high.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        gated = port(cell, "GCLK")
        if gated.size() != 1:
            fail(f"clock gate {cell.name.str()} has no single output")
        enable = module.Or(ys.IdString(f"$gate_enable${len(gates)}"), port(cell, "ENA"), port(cell, "SE"))
        gates[gated.as_bit()] = (port(cell, "CLK"), enable, cell)

converted = 0
for cell in list(module.cells_.values()):
    if not cell.hasPort(ys.IdString("\\CLK")) or cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        continue
    clock = port(cell, "CLK").as_bit()
    if clock not in gates:
        continue
    source, enable, _ = gates[clock]
    if cell.type.str() == "$dffe":
        own_enable = port(cell, "EN")
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool() is False:
            own_enable = module.Not(ys.IdString(f"$own_enable${converted}"), own_enable)
        enable = module.And(ys.IdString(f"$both_enables${converted}"), enable, own_enable)
    elif cell.type.str() != "$dff":
        fail(f"gated register {cell.name.str()} is a {cell.type.str()}, not a flop")
    cell.type = ys.IdString("$dffe")
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    cell.setPort(ys.IdString("\\CLK"), source)
    cell.setPort(ys.IdString("\\EN"), enable)
    converted += 1

for _, _, cell in gates.values():
    module.remove(cell)
ys.run_pass("opt_clean", design)

ys.log(f"{len(gates)} clock gates, {converted} registers given enables\n")

ys.run_pass("opt_expr", design)
ys.run_pass("opt_dff -nosdff", design)
ys.run_pass("opt_clean", design)

# NET ALIASES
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
driving_cells = {}
for cell in module.cells_.values():
    if cell.is_builtin_ff():
        for bit in bits(port(cell, "Q")):
            registers[bit] = cell
        continue
    sources = []
    for name, signal in cell.connections().items():
        if cell.input(name):
            sources.extend(bits(signal))
    for name, signal in cell.connections().items():
        if cell.output(name):
            for bit in bits(signal):
                drivers[bit] = sources
                driving_cells[bit] = cell

# REGISTER PAIRS
# Each bit of the original's state is matched by name to the same bit of the mutant's.
def partner_bit(bit):
    name, offset = bit
    if not name.startswith("\\" + ORIGINAL):
        return None
    wire = module.wire(ys.IdString("\\" + MUTANT + name[len(ORIGINAL) + 1:]))
    if wire is None:
        return None
    return find(key(ys.SigBit(wire, offset)))


def signal_of(bit):
    return ys.SigSpec(ys.SigBit(module.wire(ys.IdString(bit[0])), bit[1]), 1)


partners = {}
unmatched = []
for cell in module.cells_.values():
    if not cell.is_builtin_ff():
        continue
    for bit in port(cell, "Q").to_sigbit_vector():
        if bit.wire is None or not bit.wire.name.str().startswith("\\" + ORIGINAL):
            continue
        partner = partner_bit(key(bit))
        if partner is None or partner not in registers:
            unmatched.append(bit.wire.name.str())
            continue
        partners[find(key(bit))] = partner

if unmatched:
    fail(f"{len(unmatched)} register bits of the original have no partner, first {unmatched[0]}")
if not partners:
    fail("no register pairs found")
ys.log(f"{len(partners)} register bits paired\n")

# DATA REGISTERS CUT FREE
# A data register of both copies takes one shared free value in place of its next-state logic.
# That stands for both loads only where the logic reads equal registers in the two copies, so
# every simultaneous load asserts that its fanin registers agree. Registers of eight bits or
# fewer, the update pipeline among them, keep their logic. A wider register is cut in every slice.
def fanin_registers(signal):
    found = set()
    seen = set()
    stack = bits(signal)
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in registers:
            found.add(bit)
            continue
        stack.extend(drivers.get(bit, ()))
    return found


inverted = []


def active(cell, name, polarity):
    if not cell.hasPort(ys.IdString("\\" + name)):
        return None
    signal = port(cell, name)
    if cell.getParam(ys.IdString("\\" + polarity)).as_bool():
        return signal
    inverted.append(name)
    return module.Not(ys.IdString(f"$active${len(inverted)}"), signal)


# RESET BRANCHES
# A register that loads a constant under a select driven by no register takes that select as its
# synchronous reset, so that the cut below keeps the reset value. Saturation to a constant is data,
# which is why the flop optimizer does not look for resets here.
found_resets = 0
for cell in list(module.cells_.values()):
    if cell.type.str() not in ("$dff", "$dffe"):
        continue
    next_bits = bits(port(cell, "D"))
    source = driving_cells.get(next_bits[0])
    if source is None or source.type.str() != "$mux" or bits(port(source, "Y")) != next_bits:
        continue
    select = port(source, "S")
    if fanin_registers(select):
        continue
    for value_port, data_port, polarity in (("B", "A", 1), ("A", "B", 0)):
        if port(source, value_port).is_fully_const():
            break
    else:
        continue
    cell.type = ys.IdString("$sdff" if cell.type.str() == "$dff" else "$sdffce")
    cell.setParam(ys.IdString("\\SRST_POLARITY"), ys.Const(polarity, 1))
    cell.setParam(ys.IdString("\\SRST_VALUE"), port(source, value_port).as_const())
    cell.setPort(ys.IdString("\\SRST"), select)
    cell.setPort(ys.IdString("\\D"), port(source, data_port))
    found_resets += 1
ys.log(f"{found_resets} registers given their reset\n")

cuts = []
kept = 0
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    q_bits = bits(port(cell, "Q"))
    if not all(bit in partners for bit in q_bits):
        continue
    register_wire = port(cell, "Q").to_sigbit_vector()[0].wire
    if register_wire.width <= 8 or cell.type.str() not in ("$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"):
        kept += 1
        continue
    twin = registers[partners[q_bits[0]]]
    if bits(port(twin, "Q")) != [partners[bit] for bit in q_bits] or twin.type.str() != cell.type.str():
        kept += 1
        continue
    cuts.append((cell, twin, fanin_registers(port(cell, "D")), fanin_registers(port(twin, "D"))))

load_checks = []
for index, (cell, twin, fanin, twin_fanin) in enumerate(cuts):
    shared_fanin = sorted(bit for bit in fanin if bit in partners)
    if any(partners[bit] not in twin_fanin for bit in shared_fanin):
        fail(f"{cell.name.str()} and its twin read different registers")
    loads = []
    for ff in (cell, twin):
        enable = active(ff, "EN", "EN_POLARITY")
        reset = active(ff, "SRST", "SRST_POLARITY")
        load = enable if enable is not None else ys.SigSpec(ys.Const(1, 1))
        if reset is not None:
            load = module.And(ys.IdString(f"$load${index}${len(loads)}"), load,
                              module.Not(ys.IdString(f"$not_reset${index}${len(loads)}"), reset))
        loads.append(load)
    first_bit = port(cell, "Q").to_sigbit_vector()[0]
    register_name = f"{first_bit.wire.name.str()[1 + len(ORIGINAL):]}.{first_bit.offset}"
    value_wire = module.addWire(ys.IdString(f"\\cut_value.{register_name}"), port(cell, "D").size())
    value_wire.port_input = True
    value = ys.SigSpec(value_wire)
    if shared_fanin:
        original_fanin = ys.SigSpec()
        mutant_fanin = ys.SigSpec()
        for bit in shared_fanin:
            original_fanin.append(signal_of(bit))
            mutant_fanin.append(signal_of(partners[bit]))
        both = module.And(ys.IdString(f"$both_load${index}"), loads[0], loads[1])
        agree = module.Eq(ys.IdString(f"$fanin_agree${index}"), original_fanin, mutant_fanin)
        module.addAssert(ys.IdString(f"\\same_fanin.{register_name}"), agree, both)
        load_checks.append(cell.name.str())
    cell.setPort(ys.IdString("\\D"), value)
    twin.setPort(ys.IdString("\\D"), value)

# SHARED REGISTERS
# A cut pair whose load never waits on the update pipeline is kept once for both copies. Its two
# load conditions are asserted equal at every edge, which is all that keeps a cut pair equal.
stage_bits = {bit for bit in registers if bit[0] == "\\" + ORIGINAL + "stage"}
merged = set()
for cell, twin, _, _ in cuts:
    kind = cell.type.str()
    if kind != "$sdffe" and cell.hasPort(ys.IdString("\\EN")) and fanin_registers(port(cell, "EN")) & stage_bits:
        continue
    for parameter in ("SRST_VALUE", "EN_POLARITY", "SRST_POLARITY"):
        name = ys.IdString("\\" + parameter)
        if cell.hasParam(name) and cell.getParam(name).as_string() != twin.getParam(name).as_string():
            fail(f"{cell.name.str()} and its twin differ in {parameter}")
    enables = [active(ff, "EN", "EN_POLARITY") for ff in (cell, twin)]
    resets = [active(ff, "SRST", "SRST_POLARITY") for ff in (cell, twin)]
    first_bit = port(cell, "Q").to_sigbit_vector()[0]
    register_name = f"{first_bit.wire.name.str()[1 + len(ORIGINAL):]}.{first_bit.offset}"
    same = None
    if kind == "$dffe":
        same = module.Eq(ys.IdString(f"$same_enable.{register_name}"), enables[0], enables[1])
    elif kind == "$sdff":
        same = module.Eq(ys.IdString(f"$same_reset.{register_name}"), resets[0], resets[1])
    elif kind == "$sdffe":
        same = module.And(ys.IdString(f"$same_rule.{register_name}"),
                          module.Eq(ys.IdString(f"$same_reset.{register_name}"), resets[0], resets[1]),
                          module.Or(ys.IdString(f"$reset_first.{register_name}"), resets[0],
                                    module.Eq(ys.IdString(f"$same_enable.{register_name}"), enables[0], enables[1])))
    elif kind == "$sdffce":
        same = module.And(ys.IdString(f"$same_rule.{register_name}"),
                          module.Eq(ys.IdString(f"$same_enable.{register_name}"), enables[0], enables[1]),
                          module.Or(ys.IdString(f"$enable_first.{register_name}"),
                                    module.Not(ys.IdString(f"$idle.{register_name}"), enables[0]),
                                    module.Eq(ys.IdString(f"$same_reset.{register_name}"), resets[0], resets[1])))
    if same is not None:
        module.addAssert(ys.IdString(f"\\same_load.{register_name}"), same, ys.SigSpec(ys.Const(1, 1)))
    twin_output = port(twin, "Q")
    module.remove(twin)
    module.connect(twin_output, port(cell, "Q"))
    merged.update(bits(port(cell, "Q")))

ys.log(f"{len(merged)} register bits kept once for both copies\n")

original_state = ys.SigSpec()
mutant_state = ys.SigSpec()
for bit, partner in sorted(partners.items()):
    if bit in merged:
        continue
    original_state.append(signal_of(bit))
    mutant_state.append(signal_of(partner))
ys.log(f"{original_state.size()} register bits left in two copies\n")

module.fixup_ports()
ys.log(f"{len(cuts)} register pairs cut free, {len(load_checks)} with a fanin check, {kept} kept whole\n")
ys.run_pass("opt_clean", design)

state_equal = module.Eq(ys.IdString("$state_equal"), original_state, mutant_state)

# Both copies start from the same state.
first = module.Initstate(ys.IdString("$first_step"))
module.addAssume(ys.IdString("$same_start"), state_equal, first)

# Both update pipelines agree outside the first edges of a reset.
original_stage = module.wire(ys.IdString("\\" + ORIGINAL + "stage"))
mutant_stage = module.wire(ys.IdString("\\" + MUTANT + "stage"))
flushed = module.wire(ys.IdString("\\stage_flushed"))
if original_stage is None or mutant_stage is None or flushed is None:
    fail("the update pipelines or their check are missing")
same_stage = module.Eq(ys.IdString("$same_stage"), ys.SigSpec(original_stage), ys.SigSpec(mutant_stage))
module.addAssert(ys.IdString("\\same_stage"), same_stage, ys.SigSpec(flushed))

expected = module.wire(ys.IdString("\\expected_stage"))
known = module.wire(ys.IdString("\\stage_known"))
if expected is None or known is None:
    fail("the expected update pipeline is missing")
module.addAssert(ys.IdString("\\stage_as_expected"),
                 module.Eq(ys.IdString("$expected_stage"), ys.SigSpec(original_stage), ys.SigSpec(expected)),
                 ys.SigSpec(known))

# Once settled, the two copies hold the same state.
settled = module.wire(ys.IdString("\\settled"))
if settled is None:
    fail("the miter has no settled signal")
module.addAssert(ys.IdString("\\same_state"), state_equal, ys.SigSpec(settled))

# A gated clock left with a reader is now undriven, which this check refuses.
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {output}", design)

# Leave before the interpreter's teardown, which crashes once the design has been edited.
ys.log_flush()
os._exit(0)
