#!/usr/bin/env python3
import argparse
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)
KEPT_GROUPS = ("cell", "pin", "bus", "timing", "memory", "memory_read", "memory_write")
GROUP_HEADER = re.compile(r"\b(\w+)\s*\([^()]*\)\s*\{")


def masked(text):
    # Comments and strings become blanks of the same length, so that positions still match the text.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))

    return re.sub(r'/\*.*?\*/|"(?:[^"\\\n]|\\.)*"', blank, text, flags=re.S)


def groups(text):
    plain = masked(text)
    found = []
    opened = []
    headers = {match.end() - 1: match for match in GROUP_HEADER.finditer(plain)}
    for index, char in enumerate(plain):
        if char == "{":
            opened.append(index)
        elif char == "}":
            if not opened:
                raise ValueError(f"a closing brace without its group at line {text.count(chr(10), 0, index) + 1}")
            start = opened.pop()
            if start in headers:
                found.append((headers[start].group(1), headers[start].start(), index + 1))
    if opened:
        raise ValueError(f"{len(opened)} groups are not closed, the first at line {text.count(chr(10), 0, opened[0]) + 1}")
    return found


def whole_lines(text, start, end):
    # Widen a span to its lines where nothing else stands on them.
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[end:line_end].strip() == "":
        end = line_end
    return start, end


def strip_power(text):
    spans = [whole_lines(text, start, end) for name, start, end in groups(text) if name in POWER_GROUPS]
    attribute = re.compile(r"^[ \t]*(?:" + "|".join(POWER_ATTRIBUTES) + r")\s*:[^;\n]*;[ \t]*\n", re.M)
    spans += [(match.start(), match.end()) for match in attribute.finditer(masked(text))]
    kept = []
    last = 0
    for start, end in sorted(spans):
        if start < last:
            continue
        kept.append(text[last:start])
        last = end
    kept.append(text[last:])
    return "".join(kept), len(spans)


def census(text):
    counts = {name: 0 for name in KEPT_GROUPS + POWER_GROUPS}
    for name, _, _ in groups(text):
        if name in counts:
            counts[name] += 1
    counts["power attributes"] = len(re.findall(r"\b(?:" + "|".join(POWER_ATTRIBUTES) + r")\s*:", masked(text)))
    return counts


def main():
    parser = argparse.ArgumentParser(description="Copy of a macro's Liberty without its power groups")
    parser.add_argument("source", help="the kit's Liberty file")
    parser.add_argument("output", help="the copy to write")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        before = census(text)
        copy, removed = strip_power(text)
        after = census(copy)
    except ValueError as error:
        print(f"FAIL {args.source}: {error}")
        return 1

    # CHECKS
    # A view with nothing to strip is not the one we expect, and every timing and pin group must survive.
    problems = []
    if before["cell"] != 1:
        problems.append(f"{before['cell']} cell groups, where one is expected")
    if removed == 0:
        problems.append("no power group or attribute to remove")
    for name in POWER_GROUPS + ("power attributes",):
        if after[name]:
            problems.append(f"{after[name]} {name} left in the copy")
    for name in KEPT_GROUPS:
        if after[name] != before[name]:
            problems.append(f"{name} groups went from {before[name]} to {after[name]}")
    if problems:
        for problem in problems:
            print(f"FAIL {args.source}: {problem}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(copy)
    print(f"wrote {args.output}: removed {before['internal_power']} internal_power and {before['leakage_power']} "
          f"leakage_power groups and {before['power attributes']} leakage attributes; kept {after['pin']} pins, "
          f"{after['bus']} buses and {after['timing']} timing groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
