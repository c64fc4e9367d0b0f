#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with the port buffers of two outputs taking "
                                                 "each other's input, for the ECO's bad-input checks.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", nargs=2, default=["hrdata[20]", "hrdata[19]"], metavar="PORT")
    args = parser.parse_args()

    text = open(args.netlist).read()
    inputs = []
    for port in args.swap:
        found = re.search(r"\.A\((\S+?)\),\s*\.Y\(%s\)\);" % re.escape(port), text)
        if not found:
            sys.exit("%s: no port buffer drives %s" % (args.netlist, port))
        inputs.append(found)
    first, second = inputs
    pieces = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
    for start, end, net in reversed(pieces):
        text = text[:start] + net + text[end:]
    open(args.output, "w").write(text)
    print("%s takes %s and %s takes %s" % (args.swap[0], second.group(1), args.swap[1], first.group(1)))


if __name__ == "__main__":
    sys.exit(main())
