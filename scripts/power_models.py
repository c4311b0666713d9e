#!/usr/bin/env python3
"""Simulation models of the kit's standard cells, written from the slow-corner Liberty."""

import argparse
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    # yosys models every cell with a function or an ff or latch group
    cells = args.output + ".cells.v"
    command = ["yosys", "-q", "-p",
               f"read_liberty -ignore_miss_func -ignore_miss_dir {' '.join(args.libs)}; write_verilog -noattr {cells}"]
    subprocess.run(command, check=True, env=dict(os.environ, TMPDIR="/tmp"))

    # clock gates are statetables, which yosys skips
    gates = set()
    for lib in args.libs:
        with open(lib) as channel:
            name = None
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    name = found.group(1)
                elif name and "clock_gating_integrated_cell" in line:
                    gates.add(name)
    if not gates:
        sys.exit("power_models: no clock gate cell in the libraries")

    with open(cells) as channel:
        text = channel.read()
    with open(args.output, "w") as channel:
        channel.write("/* verilator lint_off LATCH */\n")
        channel.write(text)
        for name in sorted(gates):
            channel.write(f"""
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""")
    os.remove(cells)
    print(f"power_models: {text.count('endmodule')} cells and {len(gates)} clock gates in {args.output}")


if __name__ == "__main__":
    main()
