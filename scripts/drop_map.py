#!/usr/bin/env python3
"""Draws the static IR drop of a supply net from the sign-off run's voltage file as a PNG map."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent at the top of the colour scale")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    columns = int(numpy.ceil(args.die[0] / args.bin))
    rows = int(numpy.ceil(args.die[1] / args.bin))
    worst = numpy.full((rows, columns), numpy.nan)
    count = 0
    with open(args.voltage) as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = volts if args.ground else args.volts - volts
            column = min(int(float(record["X location"]) / args.bin), columns - 1)
            row = min(int(float(record["Y location"]) / args.bin), rows - 1)
            percent = 100 * drop / args.volts
            if numpy.isnan(worst[row, column]) or percent > worst[row, column]:
                worst[row, column] = percent
            count += 1
    if count == 0:
        sys.exit("no voltage records in %s" % args.voltage)

    pixels = colour(numpy.nan_to_num(worst, nan=0) / args.scale)
    pixels[numpy.isnan(worst)] = (60, 60, 60)
    write_png(args.output, pixels[::-1].copy())
    peak = numpy.nanmax(worst)
    row, column = numpy.unravel_index(numpy.nanargmax(worst), worst.shape)
    print("%d terminals, worst drop %.2f%% at (%.0f, %.0f) um, scale 0 to %.1f%%, grey where no cell"
          % (count, peak, (column + 0.5) * args.bin, (row + 0.5) * args.bin, args.scale))


if __name__ == "__main__":
    main()
