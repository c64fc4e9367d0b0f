#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SIDES = ("west", "east", "south", "north")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def passed(self, text):
        print(f"PASS {text}")

    def failed(self, text):
        print(f"FAIL {text}")
        self.failures += 1

    def check(self, ok, text_pass, text_fail):
        if ok:
            self.passed(text_pass)
        else:
            self.failed(text_fail)

    def close(self):
        print(f"check-views {self.name}: {'FAIL' if self.failures else 'PASS'}")
        return 1 if self.failures else 0


# DEF
def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    ax, ay = turned(x1, y1)
    bx, by = turned(x2, y2)
    return (min(ax, bx) + ox, min(ay, by) + oy, max(ax, bx) + ox, max(ay, by) + oy)


def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        inside = False
        text = []
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        raise ValueError(f"{path} has no units, die area or pins")
    for entry in " ".join(text).split(" ;"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        name = fields[1]
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ValueError(f"pin {name} in {path} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        shapes = []
        for layer, *corners in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            rect = transform(tuple(int(value) for value in corners), origin, place.group(3))
            shapes.append((layer, tuple(value / units for value in rect)))
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "shapes": shapes,
        }
    return tuple(value / units for value in die), pins


# LEF
def read_lef(path, macro):
    size = None
    pins = {}
    obstructions = set()
    with open(path) as handle:
        lines = handle.read().split("\n")
    inside = False
    pin = None
    section = None
    layer = None
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            inside = fields[1] == macro
            continue
        if not inside:
            continue
        if fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
            break
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = {"use": "SIGNAL", "direction": "INPUT", "shapes": []}
            section = "pin"
        elif fields[0] == "OBS":
            section = "obs"
            pin = None
        elif fields[0] == "END" and len(fields) > 1 and pin is not None and fields[1] == pin:
            pin = None
            section = None
        elif fields[0] == "USE" and section == "pin":
            pins[pin]["use"] = fields[1]
        elif fields[0] == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
            if section == "obs":
                obstructions.add(layer)
        elif fields[0] == "RECT" and section == "pin":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in fields[1:5])))
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a size")
    return size, pins, obstructions


def sides_of(shapes, width, height, tolerance=0.0015):
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= tolerance:
            found.add("west")
        if x2 >= width - tolerance:
            found.add("east")
        if y1 <= tolerance:
            found.add("south")
        if y2 >= height - tolerance:
            found.add("north")
    return found


def check_lef(args):
    verdict = Verdict("lef")
    try:
        die, def_pins = read_def(args.def_file)
        size, lef_pins, obstructions = read_lef(args.lef, args.macro)
    except (OSError, ValueError) as error:
        verdict.failed(f"input: {error}")
        return verdict.close()

    # Size
    width = die[2] - die[0]
    height = die[3] - die[1]
    verdict.check(
        abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005 and die[0] == 0 and die[1] == 0,
        f"size: {size[0]:.3f} x {size[1]:.3f} um in both",
        f"size: {size[0]:.3f} x {size[1]:.3f} um in the LEF, die ({die[0]:.3f} {die[1]:.3f}) ({die[2]:.3f} {die[3]:.3f}) in the DEF",
    )

    # Signal pins
    signals = lambda pins: {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = signals(def_pins)
    lef_signals = signals(lef_pins)
    only_def = sorted(def_signals - lef_signals)
    only_lef = sorted(lef_signals - def_signals)
    verdict.check(
        not only_def and not only_lef,
        f"pins: the same {len(def_signals)} signal pins in both",
        f"pins: {len(only_def)} only in the DEF {only_def[:5]}, {len(only_lef)} only in the LEF {only_lef[:5]}",
    )
    wrong_side = []
    wrong_layer = []
    wrong_direction = []
    for name in sorted(def_signals & lef_signals):
        ours = def_pins[name]
        theirs = lef_pins[name]
        def_side = sides_of(ours["shapes"], width, height)
        lef_side = sides_of(theirs["shapes"], width, height)
        if not def_side or def_side != lef_side:
            wrong_side.append(f"{name} on the {'/'.join(sorted(lef_side)) or 'no'} edge in the LEF, "
                              f"{'/'.join(sorted(def_side)) or 'no'} edge in the DEF")
        def_layers = {layer for layer, _ in ours["shapes"]}
        lef_layers = {layer for layer, _ in theirs["shapes"]}
        if def_layers != lef_layers:
            wrong_layer.append(f"{name} on {'/'.join(sorted(lef_layers))} in the LEF, {'/'.join(sorted(def_layers))} in the DEF")
        if ours["direction"] != theirs["direction"]:
            wrong_direction.append(f"{name} {theirs['direction']} in the LEF, {ours['direction']} in the DEF")
    for label, faults in (("pins/side", wrong_side), ("pins/layer", wrong_layer), ("pins/direction", wrong_direction)):
        if faults:
            for fault in faults[:10]:
                verdict.failed(f"{label}: {fault}")
            if len(faults) > 10:
                verdict.failed(f"{label}: {len(faults) - 10} more")
        else:
            verdict.passed(f"{label}: every pin agrees")
    counts = defaultdict(int)
    for name in def_signals:
        for side in sides_of(def_pins[name]["shapes"], width, height):
            counts[side] += 1
    print("pins by edge: " + ", ".join(f"{side} {counts[side]}" for side in SIDES))

    # Supply pins
    for use in ("POWER", "GROUND"):
        lef_supply = {name: pin for name, pin in lef_pins.items() if pin["use"] == use}
        def_supply = {name: pin for name, pin in def_pins.items() if pin["use"] == use}
        layers = {layer for pin in lef_supply.values() for layer, _ in pin["shapes"]}
        shapes = sum(len(pin["shapes"]) for pin in lef_supply.values())
        ok = (sorted(lef_supply) == sorted(def_supply) and layers == {args.supply_layer}
              and shapes == sum(len(pin["shapes"]) for pin in def_supply.values()))
        verdict.check(
            ok,
            f"supply: {use.lower()} pin {'/'.join(sorted(lef_supply))} with {shapes} shapes on {args.supply_layer}",
            f"supply: {use.lower()} pins {sorted(lef_supply)} on {sorted(layers)} with {shapes} shapes in the LEF, "
            f"{sorted(def_supply)} in the DEF, {args.supply_layer} expected",
        )

    # Obstructions
    missing = [layer for layer in args.obstruct if layer not in obstructions]
    verdict.check(
        not missing,
        f"obstructions: {', '.join(args.obstruct)} blocked",
        f"obstructions: {', '.join(missing)} not blocked",
    )
    if args.free_supply_layer and args.supply_layer in obstructions:
        verdict.failed(f"obstructions: {args.supply_layer} blocked over the supply pins")
    return verdict.close()


# WRAPPER
def write_wrapper(args):
    _, pins = read_def(args.def_file)
    buses = defaultdict(list)
    directions = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BUS_BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append(bit)
        directions[base] = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"], "inout")
    names = sorted(buses)
    with open(args.output, "w") as stream:
        stream.write(f"module {args.macro}_wrapper ({', '.join(names)});\n")
        for base in names:
            bits = buses[base]
            width = "" if bits == [None] else f" [{max(bits)}:0]"
            stream.write(f"  {directions[base]}{width} {base};\n")
        stream.write(f"  {args.macro} u_macro ({', '.join(f'.{base}({base})' for base in names)});\n")
        stream.write("endmodule\n")
    return 0


# TIMING
def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}: unreadable line {line.strip()!r}")
            figures[(fields[0], fields[1])] = (fields[2], float(fields[3]))
    if not figures:
        raise ValueError(f"{path} holds no figures")
    return figures


def group_of(port):
    match = BUS_BIT.match(port)
    return match.group(1) if match else port


def check_timing(args):
    verdict = Verdict(f"liberty {args.corner}")
    try:
        flat = read_figures(args.flat)
        model = read_figures(args.model)
    except (OSError, ValueError) as error:
        verdict.failed(f"input: {error}")
        return verdict.close()

    # The worst of each figure over each group: the largest setup, hold and late clock-to-output, the
    # smallest early clock-to-output
    worst = {"setup": max, "hold": max, "clock_to_out_max": max, "clock_to_out_min": min}
    groups = defaultdict(lambda: {"flat": [], "model": []})
    for source, figures in (("flat", flat), ("model", model)):
        for (port, figure), (_, value) in figures.items():
            groups[(group_of(port), figure)][source].append((value, port))
    print(f"{args.corner} ports, model against flat (ps, margin {args.margin} ps)")
    print(f"  {'group':<12} {'figure':<17} {'ports':>5} {'flat':>8} {'model':>8} {'diff':>7}  worst port (flat)")
    for (group, figure), found in sorted(groups.items()):
        if not found["flat"] or not found["model"]:
            side = "model" if not found["model"] else "flat timing"
            verdict.failed(f"{args.corner} {group} {figure}: none in the {side}, "
                           f"{len(found['flat'])} ports in flat timing and {len(found['model'])} in the model")
            continue
        flat_value, flat_port = worst[figure](found["flat"])
        model_value, _ = worst[figure](found["model"])
        difference = model_value - flat_value
        print(f"  {group:<12} {figure:<17} {len(found['flat']):>5} {flat_value:>8.1f} {model_value:>8.1f} "
              f"{difference:>+7.1f}  {flat_port}")
        if abs(difference) > args.margin:
            verdict.failed(f"{args.corner} {group} {figure}: model {model_value:.1f} ps, flat {flat_value:.1f} ps, "
                           f"{difference:+.1f} ps outside {args.margin} ps")
    ports_flat = {port for port, _ in flat}
    ports_model = {port for port, _ in model}
    missing = sorted(ports_flat - ports_model)
    verdict.check(not missing, f"{args.corner} ports: every timed port of flat timing has arcs in the model",
                  f"{args.corner} ports: {len(missing)} timed flat have no arc in the model, such as {missing[:5]}")

    # Port by port, for the record
    spread = []
    for key in flat.keys() & model.keys():
        spread.append((abs(model[key][1] - flat[key][1]), model[key][1] - flat[key][1], *key))
    if spread:
        _, difference, port, figure = max(spread)
        within = sum(1 for entry in spread if entry[0] <= args.margin)
        print(f"  port by port: {within} of {len(spread)} figures within the margin, largest {difference:+.1f} ps "
              f"({port} {figure})")
    return verdict.close()


def main():
    parser = argparse.ArgumentParser(description="Checks of a macro's hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="LEF abstract against the DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--macro", required=True)
    lef.add_argument("--supply-layer", default="M9")
    lef.add_argument("--obstruct", nargs="+", default=[f"M{layer}" for layer in range(1, 8)])
    lef.add_argument("--free-supply-layer", action="store_true", help="the supply layer must not be blocked")
    lef.set_defaults(run=check_lef)

    wrapper = commands.add_parser("wrapper", help="Verilog wrapper around the macro's cell, with the DEF's ports")
    wrapper.add_argument("--def", dest="def_file", required=True)
    wrapper.add_argument("--macro", required=True)
    wrapper.add_argument("--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    timing = commands.add_parser("timing", help="port figures of the Liberty model against flat timing")
    timing.add_argument("--flat", required=True)
    timing.add_argument("--model", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--margin", type=float, required=True, help="largest difference in ps")
    timing.set_defaults(run=check_timing)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
