#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOURS = {"SL": "slvt", "L": "lvt", "R": "rvt"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEFT_OUT = {"TAPCELL": "taps", "FILLER": "fillers", "DECAP": "decaps"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
MASTER = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count_flavours(path, macros, left_out=None):
    counts = {name: 0 for name in FLAVOURS.values()}
    other = []
    if left_out is None:
        left_out = {}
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
            physical = PHYSICAL.match(master)
            if physical or master in macros:
                kind = LEFT_OUT[physical.group(1)] if physical else master
                left_out[kind] = left_out.get(kind, 0) + 1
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
    parser.add_argument("--report", help="also write a report of the mix to this file")
    parser.add_argument("--design", help="name of the design in the report")
    args = parser.parse_args()

    left_out = {}
    counts, other = count_flavours(args.def_file, set(args.macro), left_out)
    cells = sum(counts.values()) + len(other)
    if cells == 0:
        print(f"FAIL cells: no logic cells in {args.def_file}")
        if args.report:
            with open(args.report, "w") as stream:
                stream.write(f"FAIL cells: no logic cells in {args.def_file}\n")
        return 1

    shares = {name: 100.0 * count / cells for name, count in counts.items()}
    print(f"cells {cells}")
    for name in ("slvt", "lvt", "rvt"):
        print(f"{name}_cells {counts[name]}")
        print(f"{name}_pct {shares[name]:.1f}")

    failures = 0
    verdicts = []
    if other:
        verdicts.append(f"FAIL flavour: {len(other)} cells of no known flavour, such as {sorted(set(other))[:5]}")
        print(verdicts[-1])
        failures += 1
    if shares["slvt"] > args.max_slvt:
        verdicts.append(f"FAIL slvt: {shares['slvt']:.1f}% over the limit of {args.max_slvt}%")
        failures += 1
    else:
        verdicts.append(f"PASS slvt: {shares['slvt']:.1f}% within {args.max_slvt}%")
    print(verdicts[-1])
    if shares["rvt"] < args.min_rvt:
        verdicts.append(f"FAIL rvt: {shares['rvt']:.1f}% under the floor of {args.min_rvt}%")
        failures += 1
    else:
        verdicts.append(f"PASS rvt: {shares['rvt']:.1f}% at least {args.min_rvt}%")
    print(verdicts[-1])
    if args.report:
        write_report(args, counts, other, shares, left_out, verdicts)
    return 1 if failures else 0


def write_report(args, counts, other, shares, left_out, verdicts):
    cells = sum(counts.values()) + len(other)
    lines = [
        f"Vt mix of {args.design or args.def_file}",
        f"source: {args.def_file}",
        "",
        f"{'flavour':<8} {'cells':>7} {'share':>7}",
    ]
    for name in ("slvt", "lvt", "rvt"):
        lines.append(f"{name.upper():<8} {counts[name]:>7} {shares[name]:>6.1f}%")
    if other:
        lines.append(f"{'other':<8} {len(other):>7} {100.0 * len(other) / cells:>6.1f}%")
    lines.append(f"{'total':<8} {cells:>7}")
    lines.append("")
    physical = ", ".join(f"{left_out.get(kind, 0)} {kind}" for kind in LEFT_OUT.values())
    macros = ", ".join(f"{left_out[name]} {name}" for name in sorted(left_out) if name not in LEFT_OUT.values())
    lines.append(f"left out: {physical}")
    lines.append(f"left out as macros: {macros or 'none'}")
    lines.append(f"bars: SLVT at most {args.max_slvt:g}%, RVT at least {args.min_rvt:g}%")
    lines.extend(verdicts)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
