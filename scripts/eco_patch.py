#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

from layout_files import read_macros
from scan_chains import Netlist

REGISTER = re.compile(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$")
REGISTER_BASE = re.compile(r"^(?:.*\.)?([A-Za-z_]\w*)(?:\[\d+\])*\$")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}
WORD = 1024
ROUNDS = 16


# LIBERTY FUNCTIONS
def read_functions(paths):
    """Output pins of each combinational cell, with the function of each as a Python expression."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                if "cell (" in line:
                    cell = re.search(r"cell\s*\(\s*\"?([^\s\")]+)", line).group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}})
                    pin = None
                elif cell and re.match(r"\s*pin\s*\(", line):
                    pin = re.search(r"pin\s*\(\s*\"?([^\s\")]+)", line).group(1)
                elif cell and pin and "direction" in line:
                    direction = line.split(":")[1].strip(" ;\n\"")
                    if direction == "input":
                        cells[cell]["inputs"].append(pin)
                elif cell and pin and re.match(r"\s*function\s*:", line):
                    text = re.search(r"\"(.*)\"", line).group(1)
                    cells[cell]["outputs"][pin] = text
    compiled = {}
    for cell, found in cells.items():
        if not found["outputs"]:
            continue
        outputs = {}
        for pin, text in found["outputs"].items():
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b0\b", "0", expression)
            expression = re.sub(r"\b1\b", "MASK", expression)
            outputs[pin] = compile(expression, "%s/%s" % (cell, pin), "eval")
        compiled[cell] = {"inputs": found["inputs"], "outputs": outputs}
    return compiled


# NETLISTS
class Design:
    """A synthesized netlist with its registers, macros and gates told apart."""

    def __init__(self, path, macros, functions):
        self.netlist = Netlist(path, macros)
        self.functions = functions
        self.registers = {}
        self.gates = {}
        self.blocks = {}
        self.driver = {}
        for inst, master in self.netlist.masters.items():
            name = inst.lstrip("\\")
            if REGISTER.match(master):
                self.registers[name] = inst
            elif master in functions:
                self.gates[inst] = master
            elif master == "assign":
                self.gates[inst] = master
            elif master in macros:
                self.blocks[inst] = master
            else:
                sys.exit("%s: no function or view for %s (%s)" % (path, inst, master))
        for (inst, pin), net in self.netlist.pin_net.items():
            if self.is_output(inst, pin):
                if net in self.driver:
                    sys.exit("%s: net %s has two drivers" % (path, net))
                self.driver[net] = (inst, pin)

    def is_output(self, inst, pin):
        master = self.netlist.masters[inst]
        if master == "assign":
            return pin == "Y"
        if master in self.functions:
            return pin in self.functions[master]["outputs"]
        if REGISTER.match(master):
            return pin == "QN"
        return self.netlist.macros[master]["pins"].get(pin) == "OUTPUT"

    def pin(self, inst, pin):
        return self.netlist.pin_net.get((inst, pin))

    def leaf(self, net):
        """The leaf behind a net, or None where a gate drives it."""
        if net in CONSTANTS:
            return ("const", str(CONSTANTS[net]))
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        inst, pin = self.driver[net]
        if inst in self.gates:
            return None
        if inst.lstrip("\\") in self.registers:
            return ("register", inst.lstrip("\\"))
        return ("pin", inst.lstrip("\\"), pin)

    def endpoints(self):
        """Register data inputs, output ports and macro inputs, each with its net."""
        found = {}
        for name, inst in self.registers.items():
            found[("register", name)] = self.pin(inst, "D")
        for port, way in self.netlist.ports.items():
            if way == "output":
                found[("port", port)] = port
        for inst, master in self.blocks.items():
            for pin, way in self.netlist.macros[master]["pins"].items():
                if way == "INPUT" and (inst, pin) in self.netlist.pin_net:
                    found[("pin", inst.lstrip("\\"), pin)] = self.pin(inst, pin)
        return found

    def simulate(self, nets, values, mask):
        """Values of the nets by random leaves, evaluated through the gates."""
        known = {}
        for start in nets:
            pending = [start]
            while pending:
                net = pending[-1]
                if net in known:
                    pending.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    if leaf[0] == "const":
                        known[net] = mask if leaf[1] == "1" else 0
                    elif leaf[0] == "undriven":
                        known[net] = 0
                    else:
                        known[net] = values.setdefault(leaf, random.getrandbits(WORD))
                    pending.pop()
                    continue
                inst, pin = self.driver[net]
                master = self.gates[inst]
                inputs = ["A"] if master == "assign" else self.functions[master]["inputs"]
                missing = [self.pin(inst, name) for name in inputs if self.pin(inst, name) not in known]
                if missing:
                    pending.extend(missing)
                    continue
                if master == "assign":
                    known[net] = known[self.pin(inst, "A")]
                else:
                    scope = {name: known[self.pin(inst, name)] for name in inputs}
                    scope["MASK"] = mask
                    known[net] = eval(self.functions[master]["outputs"][pin], {}, scope) & mask
                pending.pop()
        return known

    def cone(self, net, cells, leaves):
        """Gates behind a net down to its leaves."""
        pending = [net]
        while pending:
            net = pending.pop()
            leaf = self.leaf(net)
            if leaf is not None:
                if leaf[0] == "undriven":
                    sys.exit("the patched netlist leaves %s undriven" % net)
                leaves[net] = leaf
                continue
            inst, _ = self.driver[net]
            if inst in cells:
                continue
            cells.add(inst)
            master = self.gates[inst]
            for name in ["A"] if master == "assign" else self.functions[master]["inputs"]:
                pending.append(self.pin(inst, name))


# RTL DIFF
def rtl_changes(patch_paths):
    """Files of rtl/ that the patches change, and the names on their added lines there."""
    files, added = set(), set()
    current = None
    for line in (line for path in patch_paths for line in open(path)):
        if line.startswith("+++ "):
            current = line.split()[1].split("/", 1)[1]
            if current.startswith("rtl/"):
                files.add(current)
        elif line.startswith("+") and current in files:
            for name in re.findall(r"\b([A-Za-z_]\w*)\b", line):
                added.add(name)
    return files, added


def declared_outputs(paths):
    outputs = set()
    for path in paths:
        for found in re.finditer(r"output\s+logic\s*(?:signed\s*)?(?:\[[^]]*\]\s*)?(\w+)", open(path).read()):
            outputs.add(found.group(1))
    return outputs


def base_name(register):
    found = REGISTER_BASE.match(register)
    return found.group(1) if found else register


def describe(endpoint):
    return "/".join(endpoint[1:])


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else "\\%s " % name


# PATCHED FROZEN NETLIST
def patch_frozen(frozen, patched, path, output, registers, endpoints, cells, leaves, gate_name, net_name):
    """The frozen synthesized netlist with the same patch as the layout: new cones and registers, rewired
    endpoints and the gates that then drive nothing removed. Returns the names of those gates."""
    raw = {inst.lstrip("\\"): inst for inst in frozen.netlist.masters}
    removed = set()
    pending = []
    rewired = {}
    for kind, *where, net in endpoints:
        if kind == "register":
            inst = raw[where[0]]
            rewired[inst] = ("D", frozen.pin(inst, "D"), net)
            pending.append(frozen.pin(inst, "D"))
        elif kind == "port":
            inst, _ = frozen.driver[where[0]]
            removed.add(inst)
            pending.extend(frozen.pin(inst, pin) for pin in frozen.functions[frozen.gates[inst]]["inputs"])
        else:
            sys.exit("macro input endpoints are not patched at the netlist level")

    # DEAD GATES
    def loads(net):
        return [(inst, pin) for inst, pin in frozen.netlist.net_pins.get(net, ())
                if inst not in removed and not frozen.is_output(inst, pin) and rewired.get(inst, (None,))[0] != pin]
    while pending:
        net = pending.pop()
        if net is None or frozen.netlist.ports.get(net) or net not in frozen.driver or loads(net):
            continue
        inst, _ = frozen.driver[net]
        if inst not in frozen.gates or inst in removed:
            continue
        if any(loads(frozen.pin(inst, pin)) or frozen.netlist.ports.get(frozen.pin(inst, pin))
               for pin in frozen.functions[frozen.gates[inst]]["outputs"] if frozen.pin(inst, pin)):
            continue
        removed.add(inst)
        pending.extend(frozen.pin(inst, pin) for pin in frozen.functions[frozen.gates[inst]]["inputs"])

    # LEAVES AND NEW NETS
    new_nets = set()

    def frozen_net(net):
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == "port":
                return leaf[1]
            if leaf[0] == "const":
                return "1'b%s" % leaf[1]
            if leaf[0] == "pin":
                return frozen.pin(raw[leaf[1]], leaf[2])
            if leaf[1] in frozen.registers:
                return frozen.pin(frozen.registers[leaf[1]], "QN")
            new_nets.add("eco_q_%s" % net_name(net))
            return "eco_q_%s" % net_name(net)
        if patched.netlist.ports.get(net) == "output":
            return net
        new_nets.add(net_name(net))
        return net_name(net)

    statements = []
    for name in registers:
        inst = patched.registers[name]
        outputs = [net for net, leaf in leaves.items() if leaf == ("register", name)]
        statements.append("  %s %s (\n    .QN(%s),\n    .CLK(%s),\n    .D(%s)\n  );" % (
            patched.netlist.masters[inst], verilog_name(name), frozen_net(outputs[0]) if outputs else "",
            patched.pin(inst, "CLK"), frozen_net(patched.pin(inst, "D"))))
    for inst in sorted(cells):
        master = patched.gates[inst]
        pins = [pin for pin in patched.functions[master]["inputs"] + list(patched.functions[master]["outputs"])
                if (inst, pin) in patched.netlist.pin_net]
        statements.append("  %s %s (\n%s\n  );" % (master, gate_name(inst), ",\n".join(
            "    .%s(%s)" % (pin, frozen_net(patched.pin(inst, pin))) for pin in pins)))

    # TEXT
    kept = []
    for statement in open(path).read().split(";"):
        found = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if found and found.group(2) in removed:
            continue
        if found and found.group(2) in rewired:
            pin, old, net = rewired[found.group(2)]
            statement, count = re.subn(r"\.%s\(%s\)" % (pin, re.escape(old)), ".%s(%s)" % (pin, frozen_net(net)), statement)
            if count != 1:
                sys.exit("%s: no pin %s on %s" % (path, pin, found.group(2)))
        kept.append(statement)
    # New nets are declared ahead of the first use of any of them, with the frozen netlist's own wires.
    text = ";".join(kept)
    declarations = "".join("  wire %s;\n" % net for net in sorted(new_nets))
    first = re.search(r"^\s*wire\b", text, re.M).start()
    text = text[:first] + declarations + text[first:]
    end = text.rindex("endmodule")
    text = text[:end].rstrip("\n") + "\n" + "\n".join(statements) + "\n" + text[end:]
    with open(output, "w") as handle:
        handle.write(text)
    return sorted(inst.lstrip("\\") for inst in removed)


def main():
    parser = argparse.ArgumentParser(description="Functional patch of the ECO: changed endpoints and their new cones.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for pin directions")
    parser.add_argument("--rtl-patch", action="append", required=True)
    parser.add_argument("--source", required=True, help="the patched copy of the sources, to which the RTL patch applies")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True, help="patch for the layout script")
    parser.add_argument("--netlist", help="the frozen synthesized netlist with the same patch")
    args = parser.parse_args()
    random.seed(args.seed)

    macros = read_macros(args.lef)
    functions = read_functions(args.liberty)
    frozen = Design(args.frozen, macros, functions)
    patched = Design(args.patched, macros, functions)

    # REGISTERS
    new_registers = sorted(set(patched.registers) - set(frozen.registers))
    lost_registers = sorted(set(frozen.registers) - set(patched.registers))
    failures = []
    if lost_registers:
        failures.append("registers of the frozen netlist missing from the patched one: %s" % lost_registers[:5])

    # CHANGED ENDPOINTS
    # Both netlists are simulated from the same random leaves. An endpoint whose value differs in any
    # pattern has new logic; one that agrees in every pattern keeps the frozen logic.
    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    common = sorted(set(frozen_ends) & set(patched_ends))
    only_frozen = sorted(set(frozen_ends) - set(patched_ends))
    if only_frozen:
        failures.append("endpoints of the frozen netlist missing from the patched one: %s" % only_frozen[:5])
    mask = (1 << WORD) - 1
    changed = set(endpoint for endpoint in patched_ends if endpoint not in frozen_ends)
    for _ in range(ROUNDS):
        values = {}
        frozen_values = frozen.simulate([frozen_ends[end] for end in common], values, mask)
        patched_values = patched.simulate([patched_ends[end] for end in common], values, mask)
        for endpoint in common:
            if frozen_values[frozen_ends[endpoint]] != patched_values[patched_ends[endpoint]]:
                changed.add(endpoint)

    # Every register clock must come from a clock port in the patched netlist.
    clocks = {}
    for name in new_registers:
        clock = patched.pin(patched.registers[name], "CLK")
        if patched.netlist.ports.get(clock) != "input":
            failures.append("new register %s is clocked by %s, not by a port" % (name, clock))
        clocks[name] = clock

    # CHECK AGAINST THE RTL DIFF
    # New and changed registers must be named on the patch's added lines, and changed ports must be outputs
    # of a patched file.
    files, added = rtl_changes(args.rtl_patch)
    outputs = declared_outputs(["%s/%s" % (args.source, path) for path in files])
    for endpoint in sorted(changed):
        if endpoint[0] == "register" and base_name(endpoint[1]) not in added:
            failures.append("register %s changes, but the RTL patch names no %s" % (endpoint[1], base_name(endpoint[1])))
        if endpoint[0] == "port" and endpoint[1].split("[")[0] not in outputs:
            failures.append("port %s changes, but no patched file has it as an output" % endpoint[1])
        if endpoint[0] == "pin":
            failures.append("macro input %s changes, which the RTL patch does not ask for" % describe(endpoint))

    # CONES
    cells, leaves = set(), {}
    for endpoint in sorted(changed):
        patched.cone(patched_ends[endpoint], cells, leaves)
    for leaf in leaves.values():
        if leaf[0] == "register" and leaf[1] not in patched.registers:
            failures.append("cone leaf %s is no register" % leaf[1])

    # REPORT
    changed_registers = [end[1] for end in sorted(changed) if end[0] == "register" and end[1] not in new_registers]
    changed_ports = sorted((end[1] for end in changed if end[0] == "port"), key=lambda name: [
        int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    print("new registers: %d" % len(new_registers))
    for name in new_registers:
        print("  %s on %s" % (name, clocks[name]))
    print("registers with new next-state logic: %d" % len(changed_registers))
    for name in changed_registers:
        print("  %s" % name)
    print("outputs with new logic: %d" % len(changed_ports))
    print("  %s" % " ".join(changed_ports))
    leaf_kinds = {}
    for leaf in leaves.values():
        leaf_kinds[leaf[0]] = leaf_kinds.get(leaf[0], 0) + 1
    print("cones: %d gates, leaves %s" % (len(cells), ", ".join("%s %d" % item for item in sorted(leaf_kinds.items()))))
    print("endpoints compared: %d in both netlists, %d random patterns" % (len(common), WORD * ROUNDS))

    # PATCH
    # Gates and nets of the cones get names of their own in the layout; leaves name what they meet there.
    def gate_name(inst):
        return "eco_g%s" % re.sub(r"\W", "", inst.lstrip("\\")).strip("_")

    net_names = {}

    def net_name(net):
        if net in leaves:
            return net_names.setdefault(net, "eco_leaf%d" % len(net_names))
        return net_names.setdefault(net, "eco_n%d" % len(net_names))

    lines = []
    for name in new_registers:
        inst = patched.registers[name]
        edge, drive, suffix = REGISTER.match(patched.netlist.masters[inst]).groups()
        lines.append("register %s SDF%sx%s_%s %s %s" % (name, edge, drive, suffix, clocks[name],
                                                      net_name(patched.pin(inst, "D"))))
    for endpoint in sorted(changed):
        if endpoint[0] == "register" and endpoint[1] in new_registers:
            continue
        lines.append("endpoint %s %s" % (" ".join(endpoint), net_name(patched_ends[endpoint])))
    for inst in sorted(cells):
        master = patched.gates[inst]
        if master == "assign":
            failures.append("assign %s in a cone" % inst)
            continue
        pins = [pin for pin in functions[master]["inputs"] + list(functions[master]["outputs"])
                if (inst, pin) in patched.netlist.pin_net]
        lines.append("cell %s %s %s" % (gate_name(inst), master,
                                        " ".join("%s %s" % (pin, net_name(patched.pin(inst, pin))) for pin in pins)))
    for net, leaf in sorted(leaves.items(), key=lambda item: net_name(item[0])):
        lines.append("leaf %s %s" % (net_name(net), " ".join(leaf)))
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("patch: %d registers, %d endpoints, %d gates, %d leaves in %s" % (
        len(new_registers), len(changed) - len(new_registers), len(cells), len(leaves), args.output))

    # The patched frozen netlist must agree with the patched synthesis at every endpoint.
    if args.netlist and not failures:
        endpoints = [(*endpoint, patched_ends[endpoint]) for endpoint in sorted(changed)
                     if not (endpoint[0] == "register" and endpoint[1] in new_registers)]
        removed = patch_frozen(frozen, patched, args.frozen, args.netlist, new_registers, endpoints, cells, leaves,
                               gate_name, net_name)
        result = Design(args.netlist, macros, functions)
        result_ends = result.endpoints()
        if set(result_ends) != set(patched_ends):
            failures.append("the patched frozen netlist has other endpoints than the patched synthesis")
        differ = set()
        for _ in range(ROUNDS):
            values = {}
            result_values = result.simulate(list(result_ends.values()), values, mask)
            patched_values = patched.simulate([patched_ends[end] for end in result_ends], values, mask)
            differ.update(end for end in result_ends if result_values[result_ends[end]] != patched_values[patched_ends[end]])
        if differ:
            failures.append("the patched frozen netlist differs at %d endpoints: %s" % (
                len(differ), ", ".join(describe(end) for end in sorted(differ)[:5])))
        print("patched frozen netlist: %d gates removed, %d endpoints agree with the patched synthesis in %s" % (
            len(removed), len(result_ends) - len(differ), args.netlist))

    for failure in failures:
        print("FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
