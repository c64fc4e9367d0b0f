import os
import re

from pyosys import libyosys as ys

sources = os.environ["PROOF_SOURCES"].split()
output = os.environ["PROOF_NETLIST"]
reset_edges = int(os.environ["PROOF_RESET_EDGES"])
window_edges = int(os.environ["PROOF_WINDOW_EDGES"])
reassert_step = int(os.environ.get("PROOF_REASSERT_STEP", "0"))
from_equal = os.environ["PROOF_START"] == "equal"

ORIGINAL = "u_original."
MUTANT = "u_mutant."

# Registers that a stage bit of their own copy loads or selects for. Only these may differ when a reset
# has flushed the mutant's pipeline.
STAGE_LOADED = [
    r"stage",
    r"u_tracker\.(vector|low|high_y)_(re|im)",
    r"u_tracker\.held_[ab]_(re|im)",
    r"u_tracker\.array_[pq]_(re|im)",
    r"u_tracker\.[ab]1_(re|im)",
    r"u_tracker\.[ab]1_digits_(re|im)",
    r"u_tracker\.gain",
    r"u_cordic\.g_hold\[\d\]\.held",
    r"u_carrier\.held_(re|im)",
    r"u_carrier\.turn_(cos|sin)",
]

# Word-level operators replaced by a free value in each copy
CUT_TYPES = {
    "$add", "$sub", "$mul", "$neg", "$macc", "$alu", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$gt", "$ge", "$bmux",
}
WIDE_LOGIC_TYPES = {"$and", "$or", "$xor", "$xnor", "$not"}


def fail(message):
    ys.log_error(message + "\n")


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def identifier(name):
    return ys.IdString("\\" + name)


design = ys.yosys_get_design()
ys.run_pass(f"read_slang -G RESET_EDGES={reset_edges} -G WINDOW_EDGES={window_edges} -G REASSERT_STEP={reassert_step} "
            f"--top reset_flush_miter {' '.join(sources)}", design)
ys.run_pass("hierarchy -check -top reset_flush_miter", design)
ys.run_pass("proc", design)

ys.run_pass("flatten", design)

# The reader writes x for an index out of range, such as a table read whose bounds check the cut below
# frees. Such a branch is dropped, and any other x is 0 in both copies alike.
ys.run_pass("opt_expr -mux_undef -mux_bool -fine", design)
ys.run_pass("opt_clean", design)
ys.run_pass("setundef -zero", design)
ys.run_pass("opt_expr", design)
ys.run_pass("opt_clean", design)

module = design.top_module()

# CLOCK GATES TO ENABLES
# A gated register loads when ENA | SE was high before the edge, which the kit cell's latch holds.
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
        if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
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

# Duplicate cells are merged first, so that each cell has at most one twin. One pass can leave a
# duplicate in one copy that it merged in the other, so the merge is repeated.
for _ in range(6):
    ys.run_pass("opt_merge", design)
    ys.run_pass("opt_clean", design)
ys.log(f"{len(gates)} clock gates, {converted} registers given enables\n")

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

# REGISTER PAIRS
# Each register of the original is matched by name to the same register of the mutant.
registers = {}
for cell in module.cells_.values():
    if cell.is_builtin_ff():
        for bit in port(cell, "Q").to_sigbit_vector():
            registers[find(key(bit))] = cell


def signal_of(item):
    return ys.SigSpec(ys.SigBit(module.wire(ys.IdString(item[0])), item[1]), 1)


pairs = []
unmatched = []
for cell in module.cells_.values():
    if not cell.is_builtin_ff():
        continue
    for bit in port(cell, "Q").to_sigbit_vector():
        if bit.wire is None or not bit.wire.name.isPublic():
            fail(f"register {cell.name.str()} has an output without a name")
        if not bit.wire.name.str().startswith("\\" + ORIGINAL):
            continue
        local = bit.wire.name.str()[1 + len(ORIGINAL):]
        partner_wire = module.wire(identifier(MUTANT + local))
        if partner_wire is None or find(key(ys.SigBit(partner_wire, bit.offset))) not in registers:
            unmatched.append(bit.wire.name.str())
            continue
        pairs.append((local, (bit.wire.name.str(), bit.offset), (partner_wire.name.str(), bit.offset)))

if unmatched:
    fail(f"{len(unmatched)} register bits of the original have no partner, first {unmatched[0]}")
if not pairs:
    fail("no register pairs found")

# OPERATOR TWINS
# The reader flattens the design, so a cell's name does not tell its copy. Each cell of the original is
# matched to the mutant's cell of the same type and parameters whose inputs are the twins of its own,
# starting from the register pairs, and cells that read neither copy are shared.
SHARED, FIRST, SECOND = "shared", "original", "mutant"

twin_bit = {}
side = {}
for local, original_bit, mutant_bit in pairs:
    original_key, mutant_key = find(original_bit), find(mutant_bit)
    twin_bit[original_key] = mutant_key
    side[original_key] = FIRST
    side[mutant_key] = SECOND

combinational = []
driver = {}
for cell in module.cells_.values():
    if cell.is_builtin_ff():
        for bit in port(cell, "Q").to_sigbit_vector():
            side.setdefault(find(key(bit)), SHARED)
        continue
    combinational.append(cell)
    for name, signal in cell.connections().items():
        if cell.output(name):
            for bit in signal.to_sigbit_vector():
                driver[find(key(bit))] = cell


def input_keys(cell):
    keys = []
    for name in sorted(cell.connections().keys(), key=lambda item: item.str()):
        if cell.input(name):
            keys.extend(find(key(bit)) for bit in cell.getPort(name).to_sigbit_vector())
    return keys


def output_keys(cell):
    keys = []
    for name in sorted(cell.connections().keys(), key=lambda item: item.str()):
        if cell.output(name):
            keys.extend(find(key(bit)) for bit in cell.getPort(name).to_sigbit_vector())
    return keys


COMMUTATIVE = {"$add", "$mul", "$and", "$or", "$xor", "$xnor", "$eq", "$ne", "$logic_and", "$logic_or"}


def signature(cell, keys):
    # The optimizer may swap the operands of a commutative cell in one copy and not in the other.
    parameters = {name.str(): value.as_string() for name, value in cell.parameters.items()}
    if cell.type.str() in COMMUTATIVE and "\\A_WIDTH" in parameters:
        width = port(cell, "A").size()
        sides = []
        for prefix, part in (("A", keys[:width]), ("B", keys[width:width + port(cell, "B").size()])):
            sides.append((parameters.pop(f"\\{prefix}_SIGNED", ""), parameters.pop(f"\\{prefix}_WIDTH"), tuple(part)))
        return (cell.type.str(), tuple(sorted(parameters.items())), tuple(sorted(sides)))
    return (cell.type.str(), tuple(sorted(parameters.items())), tuple(keys))


def swapped(cell, twin):
    # Whether the twin takes the cell's A operand at its B port
    if cell.type.str() not in COMMUTATIVE or not cell.hasPort(ys.IdString("\\B")):
        return False
    original = [twin_bit.get(item, item) for item in input_keys(cell)]
    return original != input_keys(twin)


cell_side = {}


def side_of(cell):
    # Iterative, since adder chains are deeper than Python's recursion allows
    stack = [cell]
    while stack:
        top = stack[-1]
        if top.name.str() in cell_side:
            stack.pop()
            continue
        pending = [driver[item] for item in input_keys(top)
                   if item not in side and item in driver and driver[item].name.str() not in cell_side]
        if pending:
            stack.extend(pending)
            continue
        sides = {side.get(item, SHARED) for item in input_keys(top)}
        sides.discard(SHARED)
        result = sides.pop() if len(sides) == 1 else (SHARED if not sides else "both")
        cell_side[top.name.str()] = result
        for item in output_keys(top):
            side[item] = result
        stack.pop()
    return cell_side[cell.name.str()]


for cell in combinational:
    side_of(cell)

by_signature = {}
for cell in combinational:
    if cell_side[cell.name.str()] == SECOND:
        by_signature[signature(cell, input_keys(cell))] = cell

twins = {}
unpaired = []
progress = True
while progress:
    progress = False
    for cell in combinational:
        if cell_side[cell.name.str()] != FIRST or cell.name.str() in twins:
            continue
        keys = input_keys(cell)
        if any(side.get(item, SHARED) == FIRST and item not in twin_bit for item in keys):
            continue
        mapped = [twin_bit.get(item, item) if side.get(item, SHARED) == FIRST else item for item in keys]
        twin = by_signature.get(signature(cell, mapped))
        if twin is None:
            continue
        twins[cell.name.str()] = twin
        for item, twin_item in zip(output_keys(cell), output_keys(twin)):
            twin_bit[item] = twin_item
        progress = True

for cell in combinational:
    if cell_side[cell.name.str()] == FIRST and cell.name.str() not in twins:
        unpaired.append(cell)
ys.log(f"{len(twins)} cells of the original paired, {len(unpaired)} without a twin\n")
for cell in unpaired:
    ys.log(f"without a twin: {cell.type.str()} {cell.name.str()}\n")

# ARITHMETIC CUT
# Both copies run the same operators, so an operator needs no more than this: equal operands in the two
# copies give equal results. Each operator of the original gives a free value, and its twin in the
# mutant gives the same value where its operands equal the original's and a second free value where
# they do not. Multiplexers and single-bit logic stay as they are, because they carry the schedule.
def cut_kind(cell):
    kind = cell.type.str()
    if kind in CUT_TYPES:
        return True
    return kind in WIDE_LOGIC_TYPES and port(cell, "Y").size() > 1


def operands(cell, swap=False):
    signal = ys.SigSpec()
    names = sorted((name for name in cell.connections().keys() if cell.input(name)), key=lambda item: item.str())
    if swap:
        names = [ys.IdString("\\B"), ys.IdString("\\A")]
    for name in names:
        signal.append(cell.getPort(name))
    return signal


for cell in unpaired:
    if cut_kind(cell):
        fail(f"operator {cell.name.str()} of the original has no twin")

cuts = [(cell, twins[cell.name.str()]) for cell in combinational if cell.name.str() in twins and cut_kind(cell)]
free_bits = 0
for index, (cell, twin) in enumerate(cuts):
    result = port(cell, "Y")
    twin_result = port(twin, "Y")
    same = module.Eq(ys.IdString(f"$same_operands${index}"), operands(cell), operands(twin, swapped(cell, twin)))
    original_value = module.addWire(ys.IdString(f"\\cut_original.{index}"), result.size())
    mutant_value = module.addWire(ys.IdString(f"\\cut_mutant.{index}"), result.size())
    original_value.port_input = True
    mutant_value.port_input = True
    free_bits += 2 * result.size()
    module.remove(cell)
    module.remove(twin)
    module.connect(result, ys.SigSpec(original_value))
    module.addMux(ys.IdString(f"$cut_choice${index}"), ys.SigSpec(mutant_value), ys.SigSpec(original_value),
                  same, twin_result)

module.fixup_ports()
ys.log(f"{len(cuts)} operator pairs cut, {free_bits} free bits a cycle\n")

stage_loaded = re.compile("^(" + "|".join(STAGE_LOADED) + r")(_\$dff_Q)?$")
for pattern in STAGE_LOADED:
    if not any(re.fullmatch(pattern + r"(_\$dff_Q)?", local) for local, _, _ in pairs):
        fail(f"no register matches {pattern}")

by_register = {}
for local, original_bit, mutant_bit in pairs:
    by_register.setdefault(local, []).append((original_bit, mutant_bit))

loaded_names = sorted(name for name in by_register if stage_loaded.match(name))
loaded_bits = sum(len(by_register[name]) for name in loaded_names)
ys.log(f"{len(pairs)} register bits paired, {loaded_bits} of them in {len(loaded_names)} stage-loaded registers\n")
for name in loaded_names:
    ys.log(f"stage-loaded: {name}\n")


def equal_over(names, label):
    original = ys.SigSpec()
    mutant = ys.SigSpec()
    for name in names:
        for original_bit, mutant_bit in by_register[name]:
            original.append(signal_of(original_bit))
            mutant.append(signal_of(mutant_bit))
    return module.Eq(ys.IdString(f"$equal_{label}"), original, mutant)


def control(name):
    wire = module.wire(identifier(name))
    if wire is None:
        fail(f"no wire {name}")
    return ys.SigSpec(wire)


def all_of(label, signals):
    result = signals[0]
    for index, signal in enumerate(signals[1:]):
        result = module.And(ys.IdString(f"$all_{label}${index}"), result, signal)
    return result


def is_value(label, name, value):
    signal = control(name)
    return module.Eq(ys.IdString(f"$value_{label}"), signal, ys.SigSpec(ys.Const(value, signal.size())))


outside_names = sorted(name for name in by_register if not stage_loaded.match(name))
all_equal = equal_over(sorted(by_register), "all")

# After a reset edge the original's pipeline, the word counter and the carrier's schedule hold their
# reset values. With the registers outside the stage-loaded ones equal, this is where a reset edge
# leaves the two copies.
reset_state = all_of("reset_state", [
    is_value("stage", ORIGINAL + "stage", 0),
    is_value("word_index", "u_feeder.word_index", 0xffff),
    is_value("word_valid", "u_feeder.word_valid", 0),
    is_value("tone_load", ORIGINAL + "u_carrier.tone_load", 0),
    is_value("fold_load", ORIGINAL + "u_carrier.fold_load", 0),
    is_value("bundle_load", ORIGINAL + "u_carrier.bundle_load", 0),
])

# START
# The entry run starts both copies in one arbitrary state before a reset edge. The window run starts
# one edge into a reset, from a state that every reset edge leaves: the registers outside the
# stage-loaded ones agree, and the original's pipeline, the word counter and the carrier's schedule
# hold their reset values. Each register shows a free start value in the first step, and registers
# that start alike show one value in both copies, so that equal logic of the two copies gives the
# same nodes in the solver's graph.
first = module.Initstate(ys.IdString("$first_step"))
start_wires = {}


def start_wire(prefix, wire):
    name = prefix + wire.name.str()[1:]
    if name not in start_wires:
        start_wires[name] = module.addWire(identifier(name), wire.width)
        start_wires[name].port_input = True
    return start_wires[name]


# Reset values that the window run starts from, given as constants rather than assumptions
RESET_VALUES = {
    ORIGINAL + "stage": 0,
    "u_feeder.word_index": 0xffff,
    "u_feeder.word_valid": 0,
    ORIGINAL + "u_carrier.tone_load": 0,
    ORIGINAL + "u_carrier.fold_load": 0,
    ORIGINAL + "u_carrier.bundle_load": 0,
}


def start_bit(prefix, wire, offset):
    name = wire.name.str()[1:]
    if not from_equal and prefix == "start." and name in RESET_VALUES:
        return ys.SigSpec(ys.Const((RESET_VALUES[name] >> offset) & 1, 1))
    return ys.SigSpec(start_wire(prefix, wire), offset, 1)


flops = [cell for cell in module.cells_.values() if cell.is_builtin_ff()]
for index, cell in enumerate(flops):
    state = port(cell, "Q")
    start = ys.SigSpec()
    for bit in state.to_sigbit_vector():
        name = bit.wire.name.str()[1:]
        if name.startswith(MUTANT):
            local = name[len(MUTANT):]
            if stage_loaded.match(local) and not from_equal:
                start.append(start_bit("start_mutant.", bit.wire, bit.offset))
            else:
                start.append(start_bit("start.", module.wire(identifier(ORIGINAL + local)), bit.offset))
        elif name.startswith(ORIGINAL) or not bit.wire.has_attribute(ys.IdString("\\init")):
            start.append(start_bit("start.", bit.wire, bit.offset))
        else:
            break
    else:
        raw = module.addWire(ys.IdString(f"$raw${index}"), state.size())
        raw.attributes[ys.IdString("\\init")] = ys.Const(0, state.size())
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
        module.addMux(ys.IdString(f"$start_mux${index}"), ys.SigSpec(raw), start, first, state)
        # A register that holds in the first step holds its start value, not the raw flop's.
        if cell.type.str() == "$dffe":
            enable = port(cell, "EN")
            if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
                enable = module.Not(ys.IdString(f"$start_enable_low${index}"), enable)
            cell.setPort(ys.IdString("\\D"), module.Mux(ys.IdString(f"$start_hold${index}"), state,
                                                           port(cell, "D"), enable))
            cell.setPort(ys.IdString("\\EN"), module.Or(ys.IdString(f"$start_load${index}"), enable, first))
            cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        elif cell.type.str() != "$dff":
            fail(f"register {cell.name.str()} is a {cell.type.str()}")

module.fixup_ports()
ys.log(f"{len(start_wires)} start values\n")

# CHECKS
# Every register outside the stage-loaded ones agrees in every cycle, and after each reset edge the
# copies are where a reset edge leaves them. So every reset edge of the run can start a run of its own.
for name in outside_names:
    module.addAssert(identifier(f"same.{name}"), equal_over([name], f"same_{name}"), ys.SigSpec(ys.Const(1, 1)))
module.addAssert(identifier("reset_state"), reset_state, control("reset_edge_before"))

# At the end of the window every register agrees, so the copies agree from then on.
module.addAssert(identifier("window_equal"), all_equal, control("window_end"))

ys.run_pass("check -assert", design)
ys.run_pass("opt_clean", design)
ys.run_pass(f"write_rtlil {output}", design)

# Leave before the interpreter's teardown, which crashes once the design has been edited.
ys.log_flush()
os._exit(0)
