#!/usr/bin/env python3
import argparse
import sys

# Mirrors one pin of a LEF abstract about the die's horizontal centre line, which takes a pin on the
# north edge to the south edge on the same layer.
parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--pin", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.lef) as handle:
    lines = handle.read().split("\n")
height = None
inside = False
moved = 0
for number, line in enumerate(lines):
    fields = line.replace(";", " ").split()
    if fields[:1] == ["SIZE"] and height is None:
        height = float(fields[3])
    elif fields[:2] == ["PIN", args.pin]:
        inside = True
    elif fields[:2] == ["END", args.pin]:
        inside = False
    elif inside and fields[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[number] = f"{indent}RECT  {x1:g} {height - y2:g} {x2:g} {height - y1:g} ;"
        moved += 1
if not moved:
    sys.exit(f"no pin {args.pin} with shapes in {args.lef}")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
