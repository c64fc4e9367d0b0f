#!/usr/bin/env python3
import argparse
import re

GATE = re.compile(r"^ ICGx\w+\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
SRAM = re.compile(r"^ fakeregfile_128x64\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = r"\.%s\((\\\S+ |[^\s()]+)\)"


def main():
    parser = argparse.ArgumentParser(description="Moves one SRAM's clock pins behind the first clock gate.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    gate = GATE.search(text)
    gated = re.search(PIN % "GCLK", gate.group(2)).group(1)
    sram = SRAM.search(text)
    start, end = sram.span(2)
    body = text[start:end]
    for pin in ("rclk", "wclk"):
        body = re.sub(PIN % pin, lambda found, pin=pin: ".%s(%s)" % (pin, gated), body)
    open(args.output, "w").write(text[:start] + body + text[end:])
    print("moved the clock pins of %s behind %s" % (sram.group(1).strip(), gate.group(1).strip()))


if __name__ == "__main__":
    main()
