#!/usr/bin/env python3
import argparse
import json
import os
import sys

COLUMNS = ("proof", "verdict", "points", "time", "memory", "note")
WIDTHS = (44, 16, 8, 8, 8, 0)


def row(values):
    return "".join(str(value).ljust(width) for value, width in zip(values, WIDTHS)).rstrip()


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        return {"verdict": "NO REPORT", "why": str(error)}


def judge(report, status, refused_at):
    verdict = report.get("verdict", "NO REPORT")
    why = report.get("why") or f"{verdict}, exit {report.get('exit_code')}"
    if status is not None and report.get("exit_code") is not None and status != report["exit_code"]:
        return False, f"exit status {status}, but the report says {report['exit_code']}"

    # PASS
    # eqcheck exits 0 only on EQUIVALENT, and its claim then starts with the checker's acceptance.
    if not refused_at:
        if verdict != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
            return False, why
        if "accepted the certificate" not in report.get("claim", ""):
            return False, "no checked certificate"
        return True, "certificate checked"

    # REFUSAL
    # A refusal counts only as NOT-EQUIVALENT with every reported difference at one of the named points.
    if verdict != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        return False, f"expected NOT-EQUIVALENT: {why}"
    differences = report.get("comparison", {}).get("differences", [])
    points = sorted({difference.get(side, "") for difference in differences for side in ("golden", "candidate")})
    if not points:
        return False, "not equivalent, but no difference is named"
    stray = [point for point in points if point not in refused_at]
    if stray:
        return False, "differs at " + ", ".join(stray) + ", not only at " + ", ".join(refused_at)
    return True, "differs at " + ", ".join(points)


def main():
    parser = argparse.ArgumentParser(description="Reads the report of one equivalence proof, adds its line to a "
                                                 "result table and passes only on the expected verdict.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--status", type=int, help="exit status of the proof, checked against its report")
    parser.add_argument("--refused-at", action="append", default=[], metavar="POINT",
                        help="expect NOT-EQUIVALENT, with differences at these compare points only")
    args = parser.parse_args()

    report = read_report(args.report)
    passed, note = judge(report, args.status, args.refused_at)
    comparison = report.get("comparison", {})
    resources = report.get("resources") or {}
    points = comparison.get("compare_points_compared", "-")
    wall = resources.get("wall_s")
    memory = resources.get("peak_rss_mb")
    line = row((args.label, report.get("verdict", "NO REPORT"), points,
                "-" if wall is None else f"{wall:.0f} s", "-" if memory is None else f"{memory / 1000:.1f} GB",
                ("" if passed else "FAIL ") + note))

    new = not os.path.exists(args.table)
    with open(args.table, "a") as table:
        if new:
            table.write(row(COLUMNS) + "\n")
        table.write(line + "\n")
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
