#!/usr/bin/env python3
import argparse
import re
import sys

EDGE_ORDER = ["south", "north", "west", "east", "area"]


def fail(message):
    sys.exit(f"pin_table: {message}")


# DEF READING
def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        fail(f"{path}:{number}: DIEAREA is not a rectangle")
                    die = values
                elif words[0] == "PINS":
                    in_pins = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                pin = {"name": words[1], "special": "SPECIAL" in words, "shapes": [], "place": None}
                if "DIRECTION" not in words:
                    fail(f"{path}:{number}: pin {words[1]} has no direction")
                pin["direction"] = words[words.index("DIRECTION") + 1]
                pins.append(pin)
                continue
            if pin is None:
                fail(f"{path}:{number}: line outside a pin: {line.strip()}")
            if words[:2] == ["+", "PORT"]:
                continue
            if words[:2] == ["+", "LAYER"]:
                box = [int(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                if len(box) != 4:
                    fail(f"{path}:{number}: unreadable shape of {pin['name']}")
                pin["shapes"].append((words[2], box))
                continue
            if words[:2] in (["+", "FIXED"], ["+", "PLACED"]):
                values = re.findall(r"-?\d+", line)
                if len(values) != 2 or words[-2] != "N":
                    fail(f"{path}:{number}: {pin['name']} is not placed in orientation N")
                pin["place"] = (int(values[0]), int(values[1]))
                continue
            fail(f"{path}:{number}: unparsed line in PINS: {line.strip()}")
        else:
            fail(f"{path}: no complete PINS section")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of PINS")
    if len(pins) != expected:
        fail(f"{path}: PINS declares {expected} pins and holds {len(pins)}")
    for pin in pins:
        if pin["place"] is None or not pin["shapes"]:
            fail(f"{path}: pin {pin['name']} has no placed shape")
    return units, die, pins


# LEF READING
# A block's abstract, taken as a die at the origin with every pin placed there, in the DEF's units.
def read_lef_pins(path, units=1000):
    die = None
    pins = []
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                die = [0, 0, round(float(words[1]) * units), round(float(words[3]) * units)]
            elif words[0] == "PIN":
                pin = {"name": words[1], "special": False, "shapes": [], "place": (0, 0), "direction": None}
                pins.append(pin)
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["special"] = words[1] in ("POWER", "GROUND")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None or len(words) != 5:
                    fail(f"{path}:{number}: unreadable shape of {pin['name']}")
                pin["shapes"].append((layer, [round(float(value) * units) for value in words[1:]]))
            elif pin is not None and words[:2] == ["END", pin["name"]]:
                if not pin["shapes"] or pin["direction"] is None:
                    fail(f"{path}:{number}: pin {pin['name']} has no shape or direction")
                pin = None
                layer = None
    if die is None or not pins:
        fail(f"{path}: no SIZE or no pins")
    return units, die, pins


# EDGES
def absolute_shapes(pin):
    x, y = pin["place"]
    return [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in pin["shapes"]]


def edge_of(box, die):
    left, bottom, right, top = box
    touched = []
    if left <= die[0]:
        touched.append("west")
    if right >= die[2]:
        touched.append("east")
    if bottom <= die[1]:
        touched.append("south")
    if top >= die[3]:
        touched.append("north")
    if len(touched) > 1:
        return None
    return touched[0] if touched else "area"


# GROUPING
def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def ranges(indices):
    indices = sorted(indices)
    spans = []
    start = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            spans.append((start, previous))
            start = index
        previous = index
    spans.append((start, previous))
    return ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans))


def signal_rows(pins, die, units):
    groups = {}
    for pin in pins:
        if pin["special"]:
            continue
        for layer, box in absolute_shapes(pin):
            edge = edge_of(box, die)
            if edge is None or edge == "area":
                fail(f"signal pin {pin['name']} does not sit on exactly one edge of the die")
            base, index = split_name(pin["name"])
            along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
            group = groups.setdefault((edge, base, layer), {"indices": [], "along": [], "direction": pin["direction"]})
            group["indices"].append(index)
            group["along"].append(along / units)
    rows = []
    for (edge, base, layer), group in groups.items():
        if None in group["indices"]:
            port = base
        else:
            port = f"{base}[{ranges(group['indices'])}]"
        span = f"{min(group['along']):.1f}"
        if len(group["along"]) > 1:
            span += f" to {max(group['along']):.1f}"
        rows.append((EDGE_ORDER.index(edge), min(group["along"]), edge, port, group["direction"].lower(), layer,
                     str(len(group["indices"])), span))
    rows.sort()
    return [row[2:] for row in rows]


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = [box for shape_layer, box in absolute_shapes(pin) if shape_layer == layer]
            # Straps that run east to west are read turned by a quarter, so that x and y swap.
            across = all(box[2] - box[0] > box[3] - box[1] for box in boxes)
            if across:
                boxes = [(box[1], box[0], box[3], box[2]) for box in boxes]
            widths = {box[2] - box[0] for box in boxes}
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            steps = {round(second - first) for first, second in zip(centres, centres[1:])}
            if len(widths) != 1 or len(steps) > 1:
                fail(f"supply pin {pin['name']} on {layer} is not a set of equal straps at one pitch")
            pitch = f"{steps.pop() / units:.1f}" if steps else "-"
            rows.append((pin["name"], layer, str(len(boxes)), f"{widths.pop() / units:.2f}", pitch,
                         f"{centres[0] / units:.2f} to {centres[-1] / units:.2f}",
                         f"{min(box[1] for box in boxes) / units:.2f} to {max(box[3] for box in boxes) / units:.2f}",
                         across))
    return rows


# TABLE
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin tables of a placed DEF or a LEF abstract, in reStructuredText.")
    parser.add_argument("def_file")
    parser.add_argument("--supply", action="store_true", help="print the supply straps instead of the signal pins")
    parser.add_argument("--lef", action="store_true", help="read a block's LEF abstract instead of a DEF")
    arguments = parser.parse_args()

    units, die, pins = read_lef_pins(arguments.def_file) if arguments.lef else read_pins(arguments.def_file)
    if arguments.supply:
        rows = supply_rows(pins, units)
        if not rows:
            fail("no supply pins in the DEF")
        # Straps that run north to south keep the header of the top's tables.
        if any(row[-1] for row in rows):
            header = ["net", "layer", "straps", "width (um)", "pitch (um)", "centres (um)", "extent (um)"]
            rows = [row[:5] + (("y " if row[-1] else "x ") + row[5], ("x " if row[-1] else "y ") + row[6]) for row in rows]
        else:
            header = ["net", "layer", "straps", "width (um)", "pitch (um)", "x of centres (um)", "y (um)"]
            rows = [row[:-1] for row in rows]
        print(table(header, rows))
    else:
        rows = signal_rows(pins, die, units)
        print(table(["edge", "ports", "dir", "layer", "count", "position along the edge (um)"], rows))


if __name__ == "__main__":
    main()
