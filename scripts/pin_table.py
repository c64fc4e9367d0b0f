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
            widths = {box[2] - box[0] for box in boxes}
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            steps = {round(second - first) for first, second in zip(centres, centres[1:])}
            if len(widths) != 1 or len(steps) > 1:
                fail(f"supply pin {pin['name']} on {layer} is not a set of equal straps at one pitch")
            pitch = f"{steps.pop() / units:.1f}" if steps else "-"
            rows.append((pin["name"], layer, str(len(boxes)), f"{widths.pop() / units:.2f}", pitch,
                         f"{centres[0] / units:.2f} to {centres[-1] / units:.2f}",
                         f"{min(box[1] for box in boxes) / units:.2f} to {max(box[3] for box in boxes) / units:.2f}"))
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
    parser = argparse.ArgumentParser(description="Pin tables of a placed DEF, in reStructuredText.")
    parser.add_argument("def_file")
    parser.add_argument("--supply", action="store_true", help="print the supply straps instead of the signal pins")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    if arguments.supply:
        rows = supply_rows(pins, units)
        if not rows:
            fail("no supply pins in the DEF")
        print(table(["net", "layer", "straps", "width (um)", "pitch (um)", "x of centres (um)", "y (um)"], rows))
    else:
        rows = signal_rows(pins, die, units)
        print(table(["edge", "ports", "dir", "layer", "count", "position along the edge (um)"], rows))


if __name__ == "__main__":
    main()
