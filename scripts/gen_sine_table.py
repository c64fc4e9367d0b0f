#!/usr/bin/env python3
"""Writes rtl/pdm_sine_table.sv, the quarter-wave table of the tone NCO."""
import math
import sys

ENTRIES = 1024


def main(path):
    values = [round(511 * math.sin(math.pi * (2 * a + 1) / 4096)) for a in range(ENTRIES)]
    lines = [
        "// Quarter-wave sine table, 1,024 entries of 9 bits. Written by scripts/gen_sine_table.py.",
        "module pdm_sine_table (",
        "  input  logic [9:0] address,",
        "  output logic [8:0] value",
        ");",
        "",
        "  localparam logic [8:0] TABLE [ENTRIES] = '{",
    ]
    lines[6] = lines[6].replace("ENTRIES", str(ENTRIES))
    for start in range(0, ENTRIES, 16):
        chunk = ", ".join(f"9'd{v}" for v in values[start:start + 16])
        tail = "," if start + 16 < ENTRIES else ""
        lines.append(f"    {chunk}{tail}")
    lines += [
        "  };",
        "",
        "  assign value = TABLE[address];",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "rtl/pdm_sine_table.sv")
