#!/usr/bin/env python3
import argparse
import math
import re

from layout_files import read_macro_sizes, read_netlist_masters

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 5 * ROW_HEIGHT
FLOP = re.compile(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$")


def scan_twin(master):
    found = FLOP.match(master)
    return found and "SDF%sx%s_%s" % found.groups()


def main():
    parser = argparse.ArgumentParser(description="Writes the fixed outline and measures the synthesized area with scan flops in its core.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="fixed die, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef)
    masters = read_netlist_masters(args.netlist, sizes)
    area = sum(sizes[master][0] * sizes[master][1] for master in masters.values())
    flops = [master for master in masters.values() if scan_twin(master)]
    scan_area = sum((sizes[scan_twin(master)][0] - sizes[master][0]) * sizes[master][1] for master in flops)

    # The margins keep rows on the M2 track pattern, which repeats every row from the die's origin.
    die_width, die_height = args.die
    core_width = die_width - 2 * MARGIN
    core_height = die_height - 2 * MARGIN
    sites = core_width / SITE_WIDTH
    rows = core_height / ROW_HEIGHT
    if abs(sites - round(sites)) > 1e-3 or abs(rows - round(rows)) > 1e-3:
        raise SystemExit("the core of a %.3f x %.3f um die is not a whole number of sites and rows" % (die_width, die_height))

    with open(args.output, "w") as out:
        out.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (die_width, die_height))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height))
        out.write("TILE_CELLS = %d\n" % len(masters))
        out.write("TILE_FLOPS = %d\n" % len(flops))
        out.write("TILE_SYNTH_AREA = %.3f\n" % area)
        out.write("TILE_SCAN_AREA = %.3f\n" % scan_area)
        out.write("TILE_CORE_UTILIZATION = %.4f\n" % ((area + scan_area) / (core_width * core_height)))
    print("%d cells, %d flops, %.1f um2 with %.1f um2 of scan: core %.3f x %.3f um, die %.3f x %.3f um"
          % (len(masters), len(flops), area, scan_area, core_width, core_height, die_width, die_height))


if __name__ == "__main__":
    main()
