#!/usr/bin/env python3
import argparse
import os
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
# All twelve fields zero, as KLayout writes them with timestamps turned off
FIXED = bytes(24)


def dated_records(data, path):
    """Offsets of the 24 date bytes of every BGNLIB and BGNSTR record, up to ENDLIB."""
    offsets = {BGNLIB: [], BGNSTR: []}
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position}")
        if kind in offsets:
            if length != 28:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            offsets[kind].append(position + 4)
        if kind == ENDLIB:
            break
        position += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    if len(offsets[BGNLIB]) != 1 or not offsets[BGNSTR]:
        raise ValueError(f"{path}: {len(offsets[BGNLIB])} libraries and {len(offsets[BGNSTR])} structures")
    return offsets


def date_text(data, offset):
    year, month, day, hour, minute, second = struct.unpack_from(">6h", data, offset)
    return f"{year:04d}-{month:02d}-{day:02d} {hour:02d}:{minute:02d}:{second:02d}"


def fix(args):
    with open(args.input, "rb") as handle:
        data = bytearray(handle.read())
    offsets = dated_records(data, args.input)
    for offset in offsets[BGNLIB] + offsets[BGNSTR]:
        data[offset:offset + 24] = FIXED

    # Written beside the output and renamed, so that a failed run leaves no half-written GDS.
    temporary = args.output + ".part"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, args.output)
    print(f"gds-dates: {args.output}, 1 library and {len(offsets[BGNSTR])} structures with fixed dates")
    return 0


def check(args):
    failed = 0
    for path in args.gds:
        try:
            with open(path, "rb") as handle:
                data = handle.read()
            offsets = dated_records(data, path)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed += 1
            continue
        libraries = [offset for offset in offsets[BGNLIB] if data[offset:offset + 24] != FIXED]
        structures = [offset for offset in offsets[BGNSTR] if data[offset:offset + 24] != FIXED]
        if libraries or structures:
            first = (libraries + structures)[0]
            print(f"FAIL {path}: {len(libraries)} library and {len(structures)} of {len(offsets[BGNSTR])} "
                  f"structure dates set, the first {date_text(data, first)}")
            failed += 1
        else:
            print(f"PASS {path}: library and {len(offsets[BGNSTR])} structure dates fixed")
    print(f"gds-dates: {len(args.gds) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Fixed dates in the library and structure headers of a GDS")
    commands = parser.add_subparsers(dest="command", required=True)
    fixing = commands.add_parser("fix", help="copy a GDS with every date set to the fixed one")
    fixing.add_argument("input")
    fixing.add_argument("output")
    checking = commands.add_parser("check", help="fail on any GDS that holds a date other than the fixed one")
    checking.add_argument("gds", nargs="+")
    args = parser.parse_args()
    try:
        return fix(args) if args.command == "fix" else check(args)
    except (OSError, ValueError) as error:
        print(f"gds-dates: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
