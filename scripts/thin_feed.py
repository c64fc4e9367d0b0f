#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]')

# Writes a sign-off configuration whose feed keeps every Nth group of each row of the given one.
parser = argparse.ArgumentParser(description="Sign-off configuration with a thinner supply feed.")
parser.add_argument("config")
parser.add_argument("--keep", type=int, default=2, help="keep every Nth group of each row, the westmost first")
args = parser.parse_args()


def thin(block):
    points = [(float(x), float(y)) for x, y in POINT.findall(block)]
    rows = {}
    for x, y in points:
        rows.setdefault(y < 48.3, []).append(x)
    kept = set()
    for xs in rows.values():
        kept.update(sorted(set(xs))[::args.keep])
    return [(x, y) for x, y in points if x in kept]


text = open(args.config).read()
first_table = re.search(r'^\[', text, flags=re.M).start()
preamble, tables = text[:first_table], text[first_table:]
preamble = re.sub(r'^name = .*\n', '', preamble, flags=re.M) + 'name = "pdm_top-thin-feed"\n'
text = preamble + tables
for rail in ("VDD", "VSS"):
    match = re.search(r'^sources\.%s = \[\n(.*?)^\]' % rail, text, flags=re.M | re.S)
    if not match:
        sys.exit("no sources.%s list" % rail)
    points = thin(match.group(1))
    if not points:
        sys.exit("sources.%s has no feed points" % rail)
    body = "".join('  ["M9", %s, %s],\n' % (repr(x), repr(y)) for x, y in points)
    text = text[:match.start(1)] + body + text[match.end(1):]
sys.stdout.write(text)
