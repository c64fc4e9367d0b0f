#!/usr/bin/env python3
"""Writes the top's fixed outline and its row split, and measures the utilization that it gives."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_files import read_macro_sizes, read_netlist_masters  # noqa: E402

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 5 * ROW_HEIGHT
FLOP = re.compile(r"^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$")


def scan_twin(master):
    found = FLOP.match(master)
    return found and "SDF%sx%s_%s" % found.groups()


def cell_area(path, sizes):
    """Standard-cell area of a netlist, with every flop counted as its scan twin, and its macros."""
    masters = read_netlist_masters(path, sizes)
    area = 0.0
    macros = {}
    for master in masters.values():
        width, height = sizes[scan_twin(master) or master]
        if abs(height - ROW_HEIGHT) > 1e-6:
            macros[master] = macros.get(master, 0) + 1
            continue
        area += width * height
    return area, len(masters), macros


def rows(length):
    return int(math.ceil(length / ROW_HEIGHT - 1e-6))


def read_settings(path):
    """The exported numbers of a make include, by name."""
    settings = {}
    for line in open(path):
        found = re.match(r"^export\s+(\w+)\s*=\s*(-?[\d.]+)\s*$", line)
        if found:
            settings[found.group(1)] = float(found.group(2))
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--tile", default="pdm_tile")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="fixed die, um")
    parser.add_argument("--config", required=True, help="the flow's settings, for the margins and channels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    settings = read_settings(args.config)

    sizes = read_macro_sizes(args.lef)
    top_area, top_cells, macros = cell_area(args.netlist, sizes)
    tile_area, tile_cells, _ = cell_area(args.tile_netlist, sizes)
    tiles = macros.get(args.tile, 0)
    srams = macros.get(args.sram, 0)
    if tiles != 8 or srams != 8:
        sys.exit("expected 8 tiles and 8 SRAMs, found %d and %d" % (tiles, srams))
    tile_width, tile_height = sizes[args.tile]
    sram_width, sram_height = sizes[args.sram]
    total = top_area + tiles * tile_area + srams * sram_width * sram_height

    # The tiles fill the band between the south margin and the north strip.
    south_rows = rows(settings["TOP_SOUTH_MARGIN"])
    tile_rows = rows(tile_height)
    north_rows = rows(settings["TOP_NORTH_STRIP"])
    core_height = (south_rows + tile_rows + north_rows) * ROW_HEIGHT

    # Two columns of two mirrored pairs are the narrowest arrangement of the SRAMs.
    pair_width = 2 * sram_width + settings["TOP_SRAM_CHANNEL"]
    centre_least = 2 * pair_width + 2 * settings["TOP_LAUNCH_GAP"]
    least_width = settings["TOP_WEST_WIDTH"] + tiles * tile_width + (tiles - 2) * settings["TOP_CHANNEL"] + centre_least
    die_width, die_height = args.die
    core_width = die_width - 2 * MARGIN
    if abs(die_height - 2 * MARGIN - core_height) > 1e-3:
        sys.exit("a %.3f um die does not hold the %.3f um of rows that the margins and the tiles need"
                 % (die_height, core_height))
    if abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-3:
        sys.exit("the core of a %.3f um die is not a whole number of sites" % die_width)
    if core_width < least_width:
        sys.exit("a %.3f um core is narrower than the %.3f um that the tiles and SRAMs need" % (core_width, least_width))
    centre = core_width - settings["TOP_WEST_WIDTH"] - tiles * tile_width - (tiles - 2) * settings["TOP_CHANNEL"]

    with open(args.output, "w") as out:
        out.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (core_width + 2 * MARGIN, core_height + 2 * MARGIN))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n"
                  % (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height))
        out.write("export TOP_SOUTH_ROWS = %d\n" % south_rows)
        out.write("export TOP_NORTH_ROWS = %d\n" % north_rows)
        out.write("TOP_CELLS = %d\n" % top_cells)
        out.write("TOP_CELL_AREA = %.1f\n" % top_area)
        out.write("TOP_TILE_CELLS = %d\n" % tile_cells)
        out.write("TOP_TILE_CELL_AREA = %.1f\n" % tile_area)
        out.write("TOP_SRAM_AREA = %.1f\n" % (srams * sram_width * sram_height))
        out.write("TOP_CENTRE_WIDTH = %.3f\n" % centre)
        out.write("TOP_UTILIZATION = %.4f\n" % (total / (core_width * core_height)))


if __name__ == "__main__":
    main()
