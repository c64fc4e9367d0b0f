#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

# PIN TABLES
# The signal and supply tables that scripts/pin_table.py writes from a final DEF must stand in the
# integration notes word for word, so the macro keeps the pins that the notes publish.
parser = argparse.ArgumentParser(description="Compare the pin tables of a DEF or a LEF abstract with the integration notes.")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", dest="lef_file")
parser.add_argument("--notes", required=True)
arguments = parser.parse_args()
if bool(arguments.def_file) == bool(arguments.lef_file):
    parser.error("give one of --def and --lef")
source = ["--lef", arguments.lef_file] if arguments.lef_file else [arguments.def_file]

notes = Path(arguments.notes).read_text()
script = Path(__file__).with_name("pin_table.py")
failed = 0
for label, options in (("signal pins", []), ("supply straps", ["--supply"])):
    result = subprocess.run([sys.executable, str(script), *options, *source], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        print(f"FAIL {label}: the table could not be written: {result.stderr.strip()}")
        failed += 1
        continue
    table = result.stdout.strip()
    if table in notes:
        print(f"PASS {label}: {len(table.splitlines()) - 4} rows as in {arguments.notes}")
    else:
        missing = [line for line in table.splitlines() if line not in notes.splitlines()]
        print(f"FAIL {label}: {len(missing)} rows differ from {arguments.notes}, first: {missing[0] if missing else '(order)'}")
        failed += 1
sys.exit(1 if failed else 0)
