#!/usr/bin/env python3
"""Utilization of both levels, channels between tiles, pin sides and macro orientation of pdm_top."""
import argparse
import re
import sys

from layout_files import read_def, read_macro_sizes

ROW_HEIGHT = 0.27
EDGE = 1.0
TILE = "pdm_tile"
SRAM = "fakeregfile_128x64"
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WEST_SIDE = {"clk", "rst_n", "hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
             "hrdata", "hreadyout", "hresp", "scan_en", "test_mode", "scan_in", "scan_out"}


def core_box(design):
    rows = design["rows"]
    return (min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["count"] * row["step"] for row in rows), max(row["y"] for row in rows) + ROW_HEIGHT)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def cell_areas(design, sizes):
    """Logic cells and taps of the standard-cell rows, in um2."""
    logic = taps = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if abs(height - ROW_HEIGHT) > 1e-6 or component["master"].startswith(("FILLER", "DECAP")):
            continue
        if NOT_LOGIC.match(component["master"]):
            taps += width * height
        else:
            logic += width * height
    return logic, taps


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def side(pin, die):
    x, y = pin["x"], pin["y"]
    if abs(y - die[1]) < EDGE:
        return "south"
    if abs(y - die[3]) < EDGE:
        return "north"
    if abs(x - die[0]) < EDGE:
        return "west"
    if abs(x - die[2]) < EDGE:
        return "east"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="top_def", required=True, help="the top's DEF, from the floorplan on")
    parser.add_argument("--tile-def", required=True, help="the placed tile's DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, tile and SRAM LEFs")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="the fixed die, um")
    parser.add_argument("--utilization", type=float, required=True, help="the plan's top utilization")
    parser.add_argument("--tile-utilization", type=float, required=True, help="the plan's tile utilization")
    parser.add_argument("--solid-utilization", type=float, required=True,
                        help="the floorplan's utilization with the tiles as solid macros, at the RTL freeze")
    parser.add_argument("--free-utilization", type=float, required=True,
                        help="the floorplan's share of the top's own cells in the area that the tiles and SRAMs leave, at the RTL freeze")
    parser.add_argument("--tolerance", type=float, default=0.03, help="allowed distance from the plan")
    parser.add_argument("--least-channel", type=float, default=1.0)
    parser.add_argument("--most-channel", type=float, default=10.0)
    parser.add_argument("--sram-channel", type=float, nargs=2, default=(7.0, 11.0), help="range of an SRAM pair's pin channel")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    top = read_def(args.top_def)
    tile = read_def(args.tile_def)
    failures = []

    # OUTLINE
    x0, y0, x1, y1 = top["die"]
    print("die %.3f x %.3f um, fixed at %.3f x %.3f um\n" % (x1 - x0, y1 - y0, args.die[0], args.die[1]))
    if abs(x1 - x0 - args.die[0]) >= 0.0005 or abs(y1 - y0 - args.die[1]) >= 0.0005:
        failures.append("the die is %.3f x %.3f um, not the fixed %.3f x %.3f um" % (x1 - x0, y1 - y0, args.die[0], args.die[1]))

    # UTILIZATION
    core = core_box(top)
    tile_core = core_box(tile)
    top_logic, top_taps = cell_areas(top, sizes)
    tile_logic, tile_taps = cell_areas(tile, sizes)
    tiles = {name: component for name, component in top["components"].items() if component["master"] == TILE}
    srams = {name: component for name, component in top["components"].items() if component["master"] == SRAM}
    tile_width, tile_height = sizes[TILE]
    sram_area = len(srams) * sizes[SRAM][0] * sizes[SRAM][1]
    plan = (top_logic + len(tiles) * tile_logic + sram_area) / area(core)
    solid = (top_logic + top_taps + len(tiles) * tile_width * tile_height + sram_area) / area(core)
    tile_plan = tile_logic / area(tile_core)
    free = top_logic / (area(core) - len(tiles) * tile_width * tile_height - sram_area)

    print("UTILIZATION")
    print("%-44s %10s %10s" % ("figure", "value", "plan"))
    print("%-44s %10.1f" % ("top core area, um2", area(core)))
    print("%-44s %10.1f" % ("top cells, um2", top_logic))
    print("%-44s %10.1f" % ("cells of one tile, um2", tile_logic))
    print("%-44s %10.1f" % ("SRAMs, um2", sram_area))
    print("%-44s %9.1f%% %9.1f%%" % ("top, every cell of both levels and the SRAMs", 100 * plan, 100 * args.utilization))
    print("%-44s %9.1f%% %9.1f%%" % ("top, tiles as solid macros (sign-off's count)", 100 * solid, 100 * args.solid_utilization))
    print("%-44s %9.1f%% %9.1f%%" % ("top's own cells, area left by tiles and SRAMs", 100 * free, 100 * args.free_utilization))
    print("%-44s %9.1f%% %9.1f%%" % ("tile, its cells over its core", 100 * tile_plan, 100 * args.tile_utilization))
    if abs(plan - args.utilization) > args.tolerance:
        failures.append("top utilization %.1f%% is more than %.0f points from %.0f%%"
                        % (100 * plan, 100 * args.tolerance, 100 * args.utilization))
    # The blended figure moves by only a point for 535 um2 of the top's own cells, so the top's own
    # share and sign-off's count are bounded on their own.
    if abs(solid - args.solid_utilization) > args.tolerance:
        failures.append("utilization with solid tiles %.1f%% is more than %.0f points from %.1f%%"
                        % (100 * solid, 100 * args.tolerance, 100 * args.solid_utilization))
    if abs(free - args.free_utilization) > args.tolerance:
        failures.append("the top's own cells fill %.1f%% of the area left by tiles and SRAMs, more than %.0f points from %.1f%%"
                        % (100 * free, 100 * args.tolerance, 100 * args.free_utilization))
    if abs(tile_plan - args.tile_utilization) > args.tolerance:
        failures.append("tile utilization %.1f%% is more than %.0f points from %.0f%%"
                        % (100 * tile_plan, 100 * args.tolerance, 100 * args.tile_utilization))

    # TILES
    indexed = {}
    for name, component in tiles.items():
        found = re.search(r"(\d+)$", name)
        if not found or component["x"] is None:
            failures.append("tile %s has no index or no place" % name)
            continue
        indexed[int(found.group(1))] = (name, component)
    if sorted(indexed) != list(range(8)):
        failures.append("the tiles are not T0 to T7: %s" % sorted(indexed))
        report(failures)
    boxes = {index: footprint(component, sizes) for index, (name, component) in indexed.items()}
    order = sorted(boxes, key=lambda index: boxes[index][0])
    if order != list(range(8)):
        failures.append("tiles run %s from west to east, not T0 to T7" % order)

    print("\nTILES")
    print("%-6s %-10s %10s %10s %8s" % ("tile", "instance", "x, um", "y, um", "orient"))
    for index in range(8):
        name, component = indexed[index]
        print("%-6s %-10s %10.3f %10.3f %8s" % ("T%d" % index, name, component["x"], component["y"], component["orient"]))
        wanted = "N" if index < 4 else "FN"
        if component["orient"] != wanted:
            failures.append("T%d is %s, not %s" % (index, component["orient"], "R0" if wanted == "N" else "MY"))
    if len({round(box[1], 3) for box in boxes.values()}) != 1:
        failures.append("the tiles do not share one row")

    print("\nCHANNELS")
    print("%-12s %10s" % ("between", "width, um"))
    for west, east in ((0, 1), (1, 2), (2, 3), (4, 5), (5, 6), (6, 7)):
        gap = boxes[east][0] - boxes[west][2]
        print("%-12s %10.3f" % ("T%d and T%d" % (west, east), gap))
        if not args.least_channel <= gap <= args.most_channel:
            failures.append("channel between T%d and T%d is %.3f um, outside %.1f to %.1f"
                            % (west, east, gap, args.least_channel, args.most_channel))
    centre = (boxes[3][2], boxes[4][0])
    print("%-12s %10.3f" % ("centre", centre[1] - centre[0]))

    # SRAMS
    print("\nSRAMS")
    placed = sorted(((footprint(component, sizes), component["orient"], name) for name, component in srams.items()),
                    key=lambda entry: (round(entry[0][1], 3), entry[0][0]))
    if len(placed) != 8:
        failures.append("%d SRAMs, not 8" % len(placed))
    for box, orient, name in placed:
        print("%-42s %10.3f %10.3f %4s" % (name, box[0], box[1], orient))
        if box[0] < centre[0] or box[2] > centre[1]:
            failures.append("%s lies outside the centre block" % name)
    for left, right in zip(placed[0::2], placed[1::2]):
        channel = right[0][0] - left[0][2]
        print("%-42s %10.3f" % ("pin channel of the pair at %.3f" % left[0][0], channel))
        if left[1] != "FN" or right[1] != "N":
            failures.append("the pair at %.3f is %s and %s, not MY and R0" % (left[0][0], left[1], right[1]))
        if not args.sram_channel[0] <= channel <= args.sram_channel[1]:
            failures.append("the pair at %.3f shares a pin channel of %.3f um" % (left[0][0], channel))

    # PINS
    die = top["die"]
    counts = {}
    for name, pin in top["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        where = side(pin, die) if pin["x"] is not None else "unplaced"
        counts[(base, where)] = counts.get((base, where), 0) + 1
        if base in ("in_data", "in_valid"):
            if where != "south" or not centre[0] <= pin["x"] <= centre[1]:
                failures.append("%s is on the %s edge at x %.3f, not south under the centre" % (name, where, pin["x"] or 0))
        elif base == "out_data":
            index = int(re.search(r"\[(\d+)\]$", name).group(1)) // 64
            box = boxes[index]
            if where != "north" or not box[0] <= pin["x"] <= box[2]:
                failures.append("%s is on the %s edge at x %.3f, not north above T%d" % (name, where, pin["x"] or 0, index))
        elif base == "out_valid":
            if where != "north":
                failures.append("out_valid is on the %s edge" % where)
        elif base in WEST_SIDE:
            if where != "west":
                failures.append("%s is on the %s edge, not west" % (name, where))
        else:
            failures.append("%s is a port that the plan gives no side" % name)
    print("\nPINS")
    print("%-12s %-8s %6s" % ("port", "edge", "bits"))
    for (base, where), count in sorted(counts.items()):
        print("%-12s %-8s %6d" % (base, where, count))

    report(failures)


def report(failures):
    print()
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
