#!/usr/bin/env python3
import argparse
import re

FLOP = re.compile(r"^ (SDF[HL]x\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = r"\.%s\((\\\S+ |[^\s()]+)\)"


def main():
    parser = argparse.ArgumentParser(description="Swaps the scan inputs of two neighbouring flops of a chain.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    for found in FLOP.finditer(text):
        body = found.group(3)
        flops.append({"name": found.group(2), "span": found.span(3), "body": body,
                      "si": re.search(PIN % "SI", body), "qn": re.search(PIN % "QN", body)})

    # The first flop whose scan input is the direct output of another flop. Swapping the two scan
    # inputs closes the first flop on itself and shortens its chain by one.
    driver = {flop["qn"].group(1): flop for flop in flops if flop["qn"]}
    follower = next(flop for flop in flops if flop["si"] and driver.get(flop["si"].group(1), flop) is not flop)
    leader = driver[follower["si"].group(1)]

    edits = []
    for flop, other in ((leader, follower), (follower, leader)):
        start, _ = flop["span"]
        net_start, net_end = flop["si"].span(1)
        edits.append((start + net_start, start + net_end, other["si"].group(1)))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(args.output, "w").write(text)
    print("swapped the scan inputs of %s and %s" % (leader["name"], follower["name"]))


if __name__ == "__main__":
    main()
