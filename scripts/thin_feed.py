#!/usr/bin/env python3
import re
import sys

POINT = re.compile(r'\["M9", ([0-9.]+), ([0-9.]+)\]')


def thin(line_block):
    points = [(float(x), float(y)) for x, y in POINT.findall(line_block)]
    rows = {}
    for x, y in points:
        rows.setdefault(y < 48.3, []).append(x)
    kept = set()
    for xs in rows.values():
        groups = sorted(set(xs))
        kept.update(groups[::2])
    return [(x, y) for x, y in points if x in kept]


def main():
    text = open(sys.argv[1]).read()
    text = re.sub(r'^name = .*$', 'name = "pdm_top-thin-feed"', text, count=1, flags=re.M)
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


if __name__ == "__main__":
    main()
