#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import read_def, read_macros

PIN_SIDES = [
    (r"in_data\[\d+\]|in_valid|coef_\w+?(\[\d+\])?", "east"),
    (r"pass_\w+?(\[\d+\])?", "west"),
    (r"out_data\[\d+\]|out_valid", "north"),
    (r"clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]|tile_index\[\d+\]", "south"),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
PASSIVE = re.compile(r"^(TAPCELL|FILLER|DECAP)")
THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"(^|\.)first_stage(\[\d+\])?(\$\S*)?$")
TILE_MASTER = "pdm_tile"
SPARE_PREFIX = "spare_"
ROW_HEIGHT = 0.27


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        self.failed += not ok


def read_make_variables(path):
    variables = {}
    for line in open(path):
        found = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            variables[found.group(1)] = found.group(2)
    return variables


def layer_number(name):
    found = re.match(r"^M(\d+)$", name or "")
    return int(found.group(1)) if found else None


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def partner(name):
    found = re.match(r"^pass_data\[(\d+)\]$", name)
    if found:
        return "in_data[%d]" % (int(found.group(1)) + 64)
    if name == "pass_valid":
        return "in_valid"
    return name[len("pass_"):]


def check_settings(report, config):
    top_layer = config.get("MAX_ROUTING_LAYER")
    report.item("settings/max_routing_layer", top_layer == "M6", "MAX_ROUTING_LAYER = %s" % top_layer)
    chains = int(config.get("TILE_SCAN_CHAINS", "0"))
    length = int(config.get("TILE_SCAN_CHAIN_LENGTH", "0"))
    report.item("settings/scan_chains", 1 <= chains <= 5, "TILE_SCAN_CHAINS = %d" % chains)
    report.item("settings/scan_chain_length", 1 <= length <= 1000, "TILE_SCAN_CHAIN_LENGTH = %d" % length)
    return chains, length


def check_size(report, design, macros, utilization, synth_area, die):
    x0, y0, x1, y1 = design["die"]
    report.item("floorplan/die", abs(x1 - x0 - die[0]) < 0.0005 and abs(y1 - y0 - die[1]) < 0.0005,
                "die %.3f x %.3f um, fixed at %.3f x %.3f um" % (x1 - x0, y1 - y0, die[0], die[1]))
    rows = design["rows"]
    if not rows:
        report.item("floorplan/rows", False, "no rows")
        return
    core = (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if PASSIVE.match(master) and not master.startswith("TAPCELL"):
            continue
        if master not in macros:
            unknown.add(master)
            continue
        width, height = macros[master]["size"]
        area += width * height
    report.item("floorplan/known_cells", not unknown, "cells without a LEF: %s" % (sorted(unknown)[:5] or "none"))
    placed = area / core_area
    report.item("floorplan/placed_utilization", placed <= 0.75,
                "%.1f%% of the %.1f um2 core with taps, at most 75%%" % (100 * placed, core_area))
    if synth_area:
        sized = float(read_make_variables(synth_area)["TILE_CORE_UTILIZATION"])
        report.item("floorplan/utilization", abs(sized - utilization) <= 0.03,
                    "synthesized and scan area fill %.1f%% of the fixed core, %.0f%% at the RTL freeze"
                    % (100 * sized, 100 * utilization))


def check_pins(report, design, top_layer):
    pins = design["pins"]
    die = design["die"]
    x0, x1 = die[0], die[2]
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_side, unknown, misaligned, high, off_middle = [], [], [], [], []
    for name, pin in sorted(signal.items()):
        if pin["x"] is None:
            unknown.append(name)
            continue
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        edge = pin_edge(pin, die)
        if side is None:
            unknown.append(name)
        elif side != edge:
            wrong_side.append("%s on the %s edge, not %s" % (name, edge, side))
        if side == "south" and abs(pin["x"] - (x0 + x1) / 2) > (x1 - x0) / 6:
            off_middle.append(name)
        if layer_number(pin["layer"]) is None or layer_number(pin["layer"]) > top_layer:
            high.append("%s on %s" % (name, pin["layer"]))
        if name.startswith("pass_"):
            other = signal.get(partner(name))
            if other is None or other["y"] is None or abs(other["y"] - pin["y"]) > 0.001:
                misaligned.append(name)
    report.item("pins/placed", not unknown, "%d signal pins; unplaced or unknown: %s" % (len(signal), unknown[:5] or "none"))
    for line in wrong_side:
        report.item("pins/side", False, line)
    if not wrong_side:
        report.item("pins/side", True, "every pin on its edge")
    report.item("pins/south_middle", not off_middle, "outside the middle third: %s" % (off_middle[:5] or "none"))
    report.item("pins/pass_level", not misaligned, "pass pins off their input's level: %s" % (misaligned[:5] or "none"))
    report.item("pins/layers", not high, "above M%d: %s" % (top_layer, high[:5] or "none"))

    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = {pin["use"] for pin in supply.values()}
    off_layer = sorted("%s on %s" % (name, layer) for name, pin in supply.items() for layer in pin["layers"]
                       if layer != "M%d" % top_layer)
    report.item("supply/pins", uses == {"POWER", "GROUND"} and not off_layer,
                "supply pins %s; off M%d: %s" % (sorted(supply), top_layer, off_layer[:5] or "none"))
    special = sorted(layer for layer in design["special_layers"] if (layer_number(layer) or 99) > top_layer)
    report.item("supply/layers", not special, "grid wires above M%d: %s" % (top_layer, special or "none"))


class Netlist:
    def __init__(self, design, macros):
        self.components = design["components"]
        self.macros = macros
        self.pin_net = {}
        self.net_pins = design["nets"]
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
        self.ports = design["pins"]

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin, {}).get("direction"), "INOUT")
        return self.macros.get(self.master(inst), {"pins": {}})["pins"].get(pin, "INOUT")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.net_pins.get(net, []) if self.direction(inst, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def outputs(self, inst):
        pins = self.macros[self.master(inst)]["pins"]
        return [self.pin_net[(inst, pin)] for pin, way in pins.items() if way == "OUTPUT" and (inst, pin) in self.pin_net]

    def scan_successors(self, net):
        """Scan inputs and scan ports that a net reaches through buffers and the scan output gates."""
        found, seen, pending = [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = self.master(inst)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin))
                elif THROUGH.match(master) or (inst.startswith("scan_out_gate") and pin == "A"):
                    pending.extend(self.outputs(inst))
        return found

    def clock_source(self, inst):
        """The port or pin at which a flop's clock begins, through buffers and clock gates."""
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return pin
            master = self.master(cell)
            if THROUGH.match(master):
                net = self.pin_net.get((cell, "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((cell, "CLK"))
            else:
                return "%s/%s" % (cell, pin)
        return None


def check_scan(report, design, macros, chains, length):
    netlist = Netlist(design, macros)
    flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])}
    spares = {name for name in flops if name.startswith(SPARE_PREFIX)}
    flops -= spares
    plain = sorted(name for name, component in design["components"].items() if PLAIN_FLOP.match(component["master"]))
    report.item("scan/flops", not plain and flops, "%d scan flops; flops without scan: %s" % (len(flops), plain[:5] or "none"))

    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    report.item("scan/chains", len(inputs) == chains, "%d scan inputs for %d chains" % (len(inputs), chains))
    stitched = set()
    for port in inputs:
        members, domains, problem = [], set(), None
        step = netlist.scan_successors(design["pins"][port]["net"])
        while True:
            if len(step) != 1:
                problem = "branches or stops after %d flops: %s" % (len(members), step[:3])
                break
            inst, pin = step[0]
            if inst == "PIN":
                break
            if inst in stitched or inst in members:
                problem = "%s is in a chain already" % inst
                break
            members.append(inst)
            domains.add(netlist.clock_source(inst))
            step = netlist.scan_successors(netlist.pin_net.get((inst, "QN")))
        stitched.update(members)
        ending = step[0][1] if not problem else None
        report.item("scan/%s" % port, problem is None and 0 < len(members) <= length,
                    problem or "%d flops to %s" % (len(members), ending))
        report.item("scan/%s/clock" % port, len(domains) == 1 and None not in domains,
                    "clock domains %s" % sorted(str(domain) for domain in domains))
        last = members[-1] if members else ""
        report.item("scan/%s/end" % port, not FIRST_STAGE.search(last), "ends on %s" % (last or "nothing"))
    unstitched = sorted(flops - stitched)
    report.item("scan/coverage", not unstitched, "scan flops in no chain: %s" % (unstitched[:5] or "none"))
    chained = sorted(spares & stitched)
    report.item("scan/spares", not chained, "%d spare flops, on a chain: %s" % (len(spares), chained[:5] or "none"))


def check_top(report, path, macros):
    design = read_def(path)
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    tiles = 0
    for name, component in sorted(design["components"].items()):
        master = component["master"]
        if component["orient"] is None:
            continue
        if master == TILE_MASTER:
            tiles += 1
            # The tile's inner edge is east in N. West of the middle it stays so, east of it the tile is
            # mirrored, and north always stays north.
            width = macros[master]["size"][0] if master in macros else 0.0
            wanted = "N" if component["x"] + width / 2 < middle else "FN"
            report.item("top/%s" % name, component["orient"] == wanted,
                        "%s at x %.1f, wanted %s" % (component["orient"], component["x"], wanted))
        elif re.search(r"sram|fakeram|fakeregfile", master, re.I):
            report.item("top/%s" % name, component["orient"] in ("N", "FN", "S", "FS"),
                        "%s, rotated macros have their rows across" % component["orient"])
    report.item("top/tiles", tiles > 0, "%d tiles placed" % tiles)


def main():
    parser = argparse.ArgumentParser(description="Checks a placed tile against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed tile")
    parser.add_argument("--config", required=True, help="the tile's flow settings")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="utilization of the core at the RTL freeze")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="fixed die, um")
    parser.add_argument("--synth-area", help="the sizing record of the floorplan")
    parser.add_argument("--top-def", help="a placed top level")
    args = parser.parse_args()

    report = Report()
    config = read_make_variables(args.config)
    macros = read_macros(args.lef)
    design = read_def(args.def_file)
    chains, length = check_settings(report, config)
    top_layer = layer_number(config.get("MAX_ROUTING_LAYER")) or 0
    check_size(report, design, macros, args.utilization, args.synth_area, args.die)
    check_pins(report, design, top_layer)
    check_scan(report, design, macros, chains, length)
    if args.top_def:
        check_top(report, args.top_def, macros)
    print("%s: %d failed" % ("FLOORPLAN CHECK FAILED" if report.failed else "FLOORPLAN CHECK PASSED", report.failed))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
