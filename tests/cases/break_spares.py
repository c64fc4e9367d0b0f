#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cluster", required=True)
parser.add_argument("--fault", choices=("missing", "untied", "driving"), required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

prefix = "spare_%s_" % args.cluster
text = open(args.def_file).read()
if prefix not in text:
    raise SystemExit("no cluster %s in %s" % (args.cluster, args.def_file))

if args.fault == "missing":
    # Its components and every connection to them go, and the component count follows.
    lines = [line for line in text.split("\n") if not re.match(r"^\s*- %s\S+ " % prefix, line)]
    text = "\n".join(lines)
    removed = len(re.findall(r"^\s*- %s\S+ \S+ \+" % prefix, open(args.def_file).read(), re.M))
    text = re.sub(r"\( %s\S+ \S+ \)" % prefix, "", text)
    text = re.sub(r"^(COMPONENTS )(\d+)", lambda found: found.group(1) + str(int(found.group(2)) - removed), text,
                  flags=re.M)
elif args.fault == "untied":
    # The first NAND2 input A comes off the tie net.
    text, count = re.subn(r"\( %snand20 A \)" % prefix, "", text, count=1)
    if count != 1:
        raise SystemExit("no tied input A on %snand20" % prefix)
else:
    # The first NAND2 output joins the tie net.
    text, count = re.subn(r"(- %stie \( %stielo L \))" % (prefix, prefix), r"\1 ( %snand20 Y )" % prefix, text, count=1)
    if count != 1:
        raise SystemExit("no tie net for %s" % prefix)
open(args.output, "w").write(text)
