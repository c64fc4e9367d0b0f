#!/usr/bin/env python3
import argparse
import os
import sys


def free_layer(args):
    # The abstract blocks every layer in use over the whole die. The supply layer holds nothing but the
    # supply pins, so its blockage goes, and the parent's grid can land on the pins.
    with open(args.input) as handle:
        lines = handle.read().split("\n")
    output = []
    inside = False
    skipping = False
    dropped = 0
    for line in lines:
        fields = line.split()
        if fields[:1] == ["OBS"]:
            inside = True
        elif inside and fields[:1] == ["END"]:
            inside = False
            skipping = False
        elif inside and fields[:1] == ["LAYER"]:
            skipping = fields[1] == args.layer
            dropped += skipping
        if inside and skipping:
            continue
        output.append(line)
    if dropped != 1:
        print(f"write_views: expected one blockage on {args.layer} in {args.input}, found {dropped}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    return 0


def black_boxes(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"write_views: top cells {tops} in {args.gds}, {args.top} expected")
        return 1
    empty = {cell.cell_index(): cell.name for cell in layout.each_cell() if cell.bbox().empty()}
    placed = {}
    top = layout.cell(args.top)
    for instance in top.each_inst():
        if instance.cell_index in empty:
            placement = instance.dcplx_trans
            placed.setdefault(empty[instance.cell_index], []).append(
                f"{placement.disp.x:.3f} {placement.disp.y:.3f} {placement.angle:g} {'mirrored' if placement.is_mirror() else 'upright'}")
    unexpected = sorted(set(empty.values()) - set(args.expect))
    missing = sorted(set(args.expect) - set(placed))
    with open(args.output, "w") as stream:
        stream.write(f"# cells of {os.path.basename(args.gds)} without layout, placed as empty boxes\n")
        stream.write("# cell origin_x_um origin_y_um rotation mirror\n")
        for name in sorted(placed):
            for origin in placed[name]:
                stream.write(f"{name} {origin}\n")
    if unexpected or missing:
        print(f"write_views: empty cells {unexpected} not expected, expected {missing} not found in {args.gds}")
        return 1
    print("black boxes: " + ", ".join(f"{name} x{len(origins)}" for name, origins in sorted(placed.items())))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off views: LEF blockages and the GDS's black boxes")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("free-layer", help="drop the blockage of one layer from a LEF abstract")
    lef.add_argument("--input", required=True)
    lef.add_argument("--output", required=True)
    lef.add_argument("--layer", required=True)
    lef.set_defaults(run=free_layer)

    gds = commands.add_parser("black-boxes", help="list the empty cells placed in a GDS")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--expect", nargs="*", default=[], help="cells known to have no layout")
    gds.add_argument("--output", required=True)
    gds.set_defaults(run=black_boxes)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
