#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import read_macros

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
AND_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICG")
STITCHED = re.compile(r"Scan chain (\d+): (\d+) flops")
NET = r"(\\\S+(?=\s)|[^\s(),]+)"


class Netlist:
    """Flat structural Verilog, with each assign taken as a buffer from its right side to its left."""

    def __init__(self, path, macros):
        self.macros = macros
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
            if instance and instance.group(1) not in ("module", "wire"):
                pins = dict(re.findall(r"\.(\w+)\s*\(\s*%s?\s*\)" % NET, instance.group(3)))
                self.add(instance.group(2), instance.group(1), {pin: net for pin, net in pins.items() if net})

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

    def clock_source(self, inst):
        """The port at which a flop's clock begins, through buffers, inverters and clock gates."""
        net = self.pin_net.get((inst, "CLK"))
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

    def next_stage(self, net, test_mode):
        """Scan inputs and scan output ports that a net reaches, each with the inversions on its way."""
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
                passes, inverts = self.through(inst, pin, test_mode)
                if passes and self.output_net(inst):
                    pending.append((self.output_net(inst), inverted ^ inverts))
        return found


def trace(netlist, chains, clock, test_mode, limit):
    failures = []
    flops = sorted(inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master))
    stitched = set()
    results = []
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        members, inversions, problem = [], 0, None
        step = netlist.next_stage(port, test_mode)
        while problem is None:
            if len(step) != 1:
                problem = "branches or stops after %d flops at %s" % (len(members), [entry[:2] for entry in step[:3]])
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
            members.append(inst)
            inversions += 1
            step = netlist.next_stage(netlist.pin_net.get((inst, "QN")), test_mode)
        stitched.update(members)

        clocks = {netlist.clock_source(inst) for inst in members}
        inverting = inversions % 2 == 1
        results.append({"length": len(members), "inverting": inverting})
        if problem:
            failures.append("chain %d: %s" % (chain, problem))
        if len(members) > limit:
            failures.append("chain %d: %d flops, more than %d" % (chain, len(members), limit))
        if clocks != {(clock, False)}:
            failures.append("chain %d: clocked by %s, not %s alone" % (chain, sorted(map(str, clocks)), clock))
        print("chain %d: %s to scan_out[%d], %d flops, %s, clock %s" % (
            chain, port, chain, len(members), "inverting" if inverting else "not inverting",
            ", ".join(sorted("%s%s" % (name, " inverted" if flipped else "") for name, flipped in clocks))))

    unstitched = sorted(set(flops) - stitched)
    if unstitched:
        failures.append("scan flops on no chain: %d (%s)" % (len(unstitched), " ".join(unstitched[:5])))
    print("scan flops: %d, on chains: %d" % (len(flops), len(stitched)))
    return results, failures


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist for the shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for the pin directions")
    parser.add_argument("--config", required=True, help="the tile's flow settings, with TILE_SCAN_CHAINS")
    parser.add_argument("--limit", type=int, default=1000, help="most flops in a chain")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--stitch-log", help="log with the stitcher's chain lengths, which then become the expected ones")
    parser.add_argument("--plusargs", required=True, help="expected length and polarity of each chain, for the bench")
    args = parser.parse_args()

    settings = dict(re.findall(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", open(args.config).read(), re.M))
    netlist = Netlist(args.netlist, read_macros(args.lef))
    results, failures = trace(netlist, int(settings["TILE_SCAN_CHAINS"]), args.clock, args.test_mode, args.limit)

    expected = [result["length"] for result in results]
    if args.stitch_log:
        stitched = {int(chain): int(length) for chain, length in STITCHED.findall(open(args.stitch_log).read())}
        for chain, result in enumerate(results):
            if stitched.get(chain) != result["length"]:
                failures.append("chain %d: %d flops traced, %s stitched" % (chain, result["length"], stitched.get(chain)))
            expected[chain] = stitched.get(chain, result["length"])

    with open(args.plusargs, "w") as plusargs:
        for chain, result in enumerate(results):
            plusargs.write("+length%d=%d +invert%d=%d\n" % (chain, expected[chain], chain, result["inverting"]))

    for failure in failures:
        print("FAIL %s" % failure)
    print("scan trace: %s" % ("%d failed" % len(failures) if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
