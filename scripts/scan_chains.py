#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import read_macros

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
STITCHED = re.compile(r"Scan chain (\d+): (\d+) flops")
SCAN_PIN = re.compile(r"^scan_in\[(\d+)\]$")
NET = r"(\\\S+(?=\s)|[^\s(),]+)"
TOKEN = re.compile(r"\\\S+|[^\s.(){},]+|[.(){},]")


class Netlist:
    """Flat structural Verilog, with each assign taken as a buffer from its right side to its left."""

    def __init__(self, path, macros):
        self.macros = macros
        self.module = None
        self.masters = {}
        self.pin_net = {}
        self.net_pins = {}
        self.ports = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        assigns = 0
        for statement in text.split(";"):
            statement = statement.strip()
            declared = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if declared:
                way, high, low, name = declared.groups()
                bits = ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)] if high else [name]
                for bit in bits:
                    self.ports[bit] = way
                continue
            assigned = re.match(r"^assign\s+%s\s*=\s*%s$" % (NET, NET), statement)
            if assigned:
                assigns += 1
                self.add("assign %d" % assigns, "assign", {"Y": assigned.group(1), "A": assigned.group(2)})
                continue
            instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) == "module":
                self.module = instance.group(2)
            elif instance and instance.group(1) != "wire":
                master = instance.group(1)
                self.add(instance.group(2), master, self.connections(master, instance.group(3)))

    def connections(self, master, body):
        """Pin to net, with a concatenation on a bus pin split into its bits, the first being the highest."""
        pins = {}
        tokens = TOKEN.findall(body)
        index = 0
        while index + 2 < len(tokens):
            if tokens[index] != "." or tokens[index + 2] != "(":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            nets = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] not in ("{", "}", ","):
                    nets.append(tokens[index])
                index += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif nets:
                pins.update(zip(self.bus_bits(master, pin, len(nets)), nets))
        return pins

    def bus_bits(self, master, pin, width):
        found = re.compile(r"^%s\[(\d+)\]$" % re.escape(pin))
        known = self.macros.get(master, {"pins": {}})["pins"]
        bits = sorted((int(match.group(1)) for match in map(found.match, known) if match), reverse=True)
        if len(bits) != width:
            bits = range(width - 1, -1, -1)
        return ["%s[%d]" % (pin, bit) for bit in bits]

    def add(self, inst, master, pins):
        self.masters[inst] = master
        for pin, net in pins.items():
            self.pin_net[(inst, pin)] = net
            self.net_pins.setdefault(net, []).append((inst, pin))

    def is_output(self, inst, pin):
        if self.masters[inst] == "assign":
            return pin == "Y"
        return self.macros.get(self.masters[inst], {"pins": {}})["pins"].get(pin) == "OUTPUT"

    def driver(self, net):
        if self.ports.get(net) == "input":
            return ("port", net)
        drivers = [(inst, pin) for inst, pin in self.net_pins.get(net, []) if self.is_output(inst, pin)]
        return drivers[0] if len(drivers) == 1 else None

    def output_net(self, inst):
        nets = [self.pin_net[(inst, pin)] for pin in ("Y", "GCLK") if (inst, pin) in self.pin_net]
        return nets[0] if nets else None

    def through(self, inst, pin, test_mode):
        """Whether a cell passes a scan bit from this pin to its output, and whether it inverts it."""
        master = self.masters[inst]
        if master == "assign" or BUFFER.match(master):
            return True, False
        if INVERTER.match(master):
            return True, True
        if AND_GATE.match(master) and pin in ("A", "B"):
            other = self.pin_net.get((inst, "B" if pin == "A" else "A"))
            return self.source(other) == ("port", test_mode), False
        return False, False

    def source(self, net):
        """The port or cell pin behind a net, through buffers and assigns."""
        for _ in range(64):
            found = self.driver(net)
            if found is None or found[0] == "port":
                return found
            inst, pin = found
            master = self.masters[inst]
            if master != "assign" and not BUFFER.match(master):
                return found
            net = self.pin_net.get((inst, "A"))
        return None

    def clock_source(self, inst, pin="CLK"):
        """The port at which a clock pin's clock begins, through buffers, inverters and clock gates."""
        net = self.pin_net.get((inst, pin))
        inverted = False
        for _ in range(64):
            found = self.driver(net) if net else None
            if found is None:
                return None, inverted
            cell, pin = found
            if cell == "port":
                return pin, inverted
            master = self.masters[cell]
            if CLOCK_GATE.match(master):
                net = self.pin_net.get((cell, "CLK"))
            elif master == "assign" or BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.pin_net.get((cell, "A"))
            else:
                return "%s/%s" % (cell, pin), inverted
        return None, inverted

    def next_stage(self, net, test_mode, blocks):
        """Scan inputs of flops and blocks, and scan output ports, that a net reaches, each with the
        inversions on its way."""
        found, seen, pending = [], set(), [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for inst, pin in self.net_pins.get(current, []):
                if self.is_output(inst, pin):
                    continue
                if SCAN_FLOP.match(self.masters[inst]):
                    if pin == "SI":
                        found.append((inst, pin, inverted))
                    continue
                if self.masters[inst] in blocks:
                    if SCAN_PIN.match(pin):
                        found.append((inst, pin, inverted))
                    continue
                passes, inverts = self.through(inst, pin, test_mode)
                if passes and self.output_net(inst):
                    pending.append((self.output_net(inst), inverted ^ inverts))
        return found


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def trace(netlist, chains, clocks, test_mode, limit, blocks=None, label=""):
    """Follows every chain from its scan_in port. A block is a hardened module whose own chains were
    traced before, and each of its chains enters a chain here as one segment."""
    blocks = blocks or {}
    failures = []
    flops = sorted(inst for inst, master in netlist.masters.items()
                   if SCAN_FLOP.match(master) and not inst.startswith(SPARE_PREFIX))
    spares = sorted(inst for inst, master in netlist.masters.items()
                    if SCAN_FLOP.match(master) and inst.startswith(SPARE_PREFIX))
    instances = sorted((inst for inst, master in netlist.masters.items() if master in blocks), key=natural)
    segments = {(inst, chain): result for inst in instances
                for chain, result in enumerate(blocks[netlist.masters[inst]]["chains"])}
    per_block = len(segments) // len(instances) if instances else 0
    stitched = set()
    results = []
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        members, passed, inversions, length, problem = [], [], 0, 0, None
        clock_set = set()
        step = netlist.next_stage(port, test_mode, blocks)
        while problem is None:
            if len(step) != 1:
                problem = "branches or stops after %d flops at %s" % (length, [entry[:2] for entry in step[:3]])
                break
            inst, pin, inverted = step[0]
            inversions += inverted
            if inst == "port":
                if pin != "scan_out[%d]" % chain:
                    problem = "ends at %s" % pin
                break
            if inst in stitched or inst in members:
                problem = "%s is reached twice" % inst
                break
            if netlist.masters[inst] in blocks:
                segment = (inst, int(SCAN_PIN.match(pin).group(1)))
                if segment not in segments or segment in stitched or segment in passed:
                    problem = "%s chain %d is reached twice or does not exist" % segment
                    break
                passed.append(segment)
                members.append(segment)
                length += segments[segment]["length"]
                inversions += segments[segment]["inverting"]
                clock_set.add(netlist.clock_source(inst, segments[segment]["clock"]))
                step = netlist.next_stage(netlist.pin_net.get((inst, "scan_out[%d]" % segment[1])), test_mode, blocks)
                continue
            members.append(inst)
            length += 1
            inversions += 1
            clock_set.add(netlist.clock_source(inst))
            step = netlist.next_stage(netlist.pin_net.get((inst, "QN")), test_mode, blocks)
        stitched.update(members)

        # BLOCK CHAINS
        # The first chains pass one block chain each, in the order of the block instances, and the
        # others hold flops of this level only.
        if chain < len(segments):
            expected = (instances[chain // per_block], chain % per_block)
            if members != [expected]:
                problem = problem or "holds %d flops and %s, not %s chain %d alone" % (
                    len(members) - len(passed), ["%s chain %d" % entry for entry in passed], *expected)
        elif passed:
            problem = problem or "passes %s" % ", ".join("%s chain %d" % entry for entry in passed)

        inverting = inversions % 2 == 1
        clock_names = sorted("%s%s" % (name, " inverted" if flipped else "") for name, flipped in clock_set)
        results.append({"length": length, "inverting": inverting, "passed": passed,
                        "own": len(members) - len(passed),
                        "clock": clock_names[0] if len(clock_names) == 1 else None})
        if problem:
            failures.append("%schain %d: %s" % (label, chain, problem))
        if length > limit:
            failures.append("%schain %d: %d flops, more than %d" % (label, chain, length, limit))
        if len(clock_set) != 1 or not clock_set <= {(clock, False) for clock in clocks}:
            failures.append("%schain %d: clocked by %s, not %s alone" % (label, chain, clock_names, " or ".join(clocks)))
        if members and isinstance(members[-1], str) and "first_stage" in members[-1]:
            failures.append("%schain %d: ends on the synchronizer stage %s" % (label, chain, members[-1]))
        print("%schain %d: %s to scan_out[%d], %d flops%s, %s, clock %s" % (
            label, chain, port, chain, length, "".join(" through %s chain %d" % entry for entry in passed),
            "inverting" if inverting else "not inverting", ", ".join(clock_names)))

    # FLOPS ON NO CHAIN
    # A block flop that none of the block's chains reaches is counted once for every instance.
    inner = sum(blocks[netlist.masters[inst]]["flops"] for inst in instances)
    left = sorted(set(flops) - stitched) + ["%s chain %d" % entry for entry in sorted(set(segments) - stitched)]
    left += ["%d in %s" % (blocks[netlist.masters[inst]]["unstitched"], inst) for inst in instances
             if blocks[netlist.masters[inst]]["unstitched"]]
    missing = len(set(flops) - stitched) + sum(segments[entry]["length"] for entry in set(segments) - stitched)
    missing += sum(blocks[netlist.masters[inst]]["unstitched"] for inst in instances)
    if missing:
        failures.append("%sscan flops on no chain: %d (%s)" % (label, missing, ", ".join(left[:5])))
    chained = sorted(set(spares) & stitched)
    if chained:
        failures.append("%sspare flops on a chain: %d (%s)" % (label, len(chained), ", ".join(chained[:5])))
    print("%sscan flops: %d%s, on chains: %d; spare flops, on no chain: %d" % (
        label, len(flops) + inner, " (%d here, %d in %d blocks)" % (len(flops), inner, len(instances)) if instances else "",
        len(flops) + inner - missing, len(spares) - len(chained)))
    return results, failures, len(flops) - len(set(flops) & stitched)


def stitched_lengths(path):
    return {int(chain): int(length) for chain, length in STITCHED.findall(open(path).read())} if path else {}


def compare_lengths(results, stitched, label=""):
    failures = []
    for chain, result in enumerate(results):
        if stitched.get(chain) != result["length"]:
            failures.append("%schain %d: %d flops traced, %s stitched" % (label, chain, result["length"], stitched.get(chain)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist for the shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for the pin directions")
    parser.add_argument("--config", required=True, help="the tile's flow settings, with TILE_SCAN_CHAINS")
    parser.add_argument("--limit", type=int, default=1000, help="most flops in a chain")
    parser.add_argument("--clock", action="append", help="clock port that a chain may run on, clk by default")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--stitch-log", help="log with the stitcher's chain lengths, which then become the expected ones")
    parser.add_argument("--tile-netlist", help="netlist of the tile, whose instances the netlist holds")
    parser.add_argument("--tile-stitch-log", help="log with the stitcher's chain lengths of the tile")
    parser.add_argument("--plusargs", required=True, help="expected length and polarity of each chain, for the bench")
    args = parser.parse_args()

    settings = dict(re.findall(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", open(args.config).read(), re.M))
    tile_chains = int(settings["TILE_SCAN_CHAINS"])
    macros = read_macros(args.lef)
    failures = []

    # TILE
    # Traced on its own, then entered at the top as a block of known chains
    blocks = {}
    tile_stitched = stitched_lengths(args.tile_stitch_log)
    if args.tile_netlist:
        tile = Netlist(args.tile_netlist, macros)
        label = "%s " % tile.module
        tile_results, tile_failures, tile_unstitched = trace(tile, tile_chains, ["clk"], args.test_mode, args.limit,
                                                             label=label)
        failures += tile_failures
        if args.tile_stitch_log:
            failures += compare_lengths(tile_results, tile_stitched, label)
        tile_flops = sum(1 for inst, master in tile.masters.items()
                         if SCAN_FLOP.match(master) and not inst.startswith(SPARE_PREFIX))
        blocks[tile.module] = {"chains": tile_results, "flops": tile_flops, "unstitched": tile_unstitched}
        macros[tile.module] = {"pins": {port: way.upper() for port, way in tile.ports.items()}}

    # NETLIST
    netlist = Netlist(args.netlist, macros)
    chains = len([port for port in netlist.ports if port.startswith("scan_in[")]) if blocks else tile_chains
    results, trace_failures, _ = trace(netlist, chains, args.clock or ["clk"], args.test_mode, args.limit, blocks)
    failures += trace_failures

    # EXPECTED LENGTHS
    # A chain that only passes a tile chain takes the tile stitcher's length where the top's log has none.
    expected = [result["length"] for result in results]
    if args.stitch_log:
        stitched = stitched_lengths(args.stitch_log)
        for chain, result in enumerate(results):
            inner = [tile_stitched.get(segment) for _, segment in result["passed"]]
            if chain not in stitched and result["own"] == 0 and inner and None not in inner:
                stitched[chain] = sum(inner)
        failures += compare_lengths(results, stitched)
        expected = [stitched.get(chain, result["length"]) for chain, result in enumerate(results)]

    with open(args.plusargs, "w") as plusargs:
        for chain, result in enumerate(results):
            plusargs.write("+length%d=%d +invert%d=%d\n" % (chain, expected[chain], chain, result["inverting"]))

    for failure in failures:
        print("FAIL %s" % failure)
    print("scan trace: %s" % ("%d failed" % len(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
