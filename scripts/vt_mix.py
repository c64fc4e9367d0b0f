#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
MASTER = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_flavours(path, macros):
    counts = {name: 0 for name in FLAVOURS.values()}
    other = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL.match(master) or master in macros:
                continue
            flavour = MASTER.search(master)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                other.append(master)
    return counts, other


def main():
    parser = argparse.ArgumentParser(description="Vt shares of the logic cells in a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--min-rvt", type=float, required=True, help="smallest RVT share in percent")
    parser.add_argument("--macro", action="append", default=[], help="master of a macro, left out of the count")
    args = parser.parse_args()

    counts, other = count_flavours(args.def_file, set(args.macro))
    cells = sum(counts.values()) + len(other)
    if cells == 0:
        print(f"FAIL cells: no logic cells in {args.def_file}")
        return 1

    shares = {name: 100.0 * count / cells for name, count in counts.items()}
    print(f"cells {cells}")
    for name in ("slvt", "lvt", "rvt"):
        print(f"{name}_cells {counts[name]}")
        print(f"{name}_pct {shares[name]:.1f}")

    failures = 0
    if other:
        print(f"FAIL flavour: {len(other)} cells of no known flavour, such as {sorted(set(other))[:5]}")
        failures += 1
    if shares["slvt"] > args.max_slvt:
        print(f"FAIL slvt: {shares['slvt']:.1f}% over the limit of {args.max_slvt}%")
        failures += 1
    else:
        print(f"PASS slvt: {shares['slvt']:.1f}% within {args.max_slvt}%")
    if shares["rvt"] < args.min_rvt:
        print(f"FAIL rvt: {shares['rvt']:.1f}% under the floor of {args.min_rvt}%")
        failures += 1
    else:
        print(f"PASS rvt: {shares['rvt']:.1f}% at least {args.min_rvt}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
