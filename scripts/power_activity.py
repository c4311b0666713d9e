#!/usr/bin/env python3
"""Toggle counts and time at one of every net in chosen scopes of a VCD file.

Each output file lists, for the nets declared directly in its scope, the name without escapes, the
number of 0-1 and 1-0 transitions and the time at 1 in ps, after a header with the window in ps.
"""

import argparse
import sys


def parse(path, wanted):
    codes = {}
    scope = []
    high = {}
    level = {}
    toggles = {}
    since = {}
    start = None
    now = None
    units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    scale = None

    def change(bit, value):
        previous = level.get(bit)
        if previous == value:
            return
        if previous == "1":
            high[bit] += now - since[bit]
        if previous in ("0", "1") and value in ("0", "1"):
            toggles[bit] += 1
        level[bit] = value
        since[bit] = now

    with open(path) as channel:
        header = True
        pending = ""
        for line in channel:
            if header:
                pending += line
                if "$end" not in line:
                    continue
                words = pending.split()
                pending = ""
                if not words:
                    continue
                if words[0] == "$timescale":
                    text = "".join(words[1:-1])
                    number = text.rstrip("afpnumsAFPNUMS")
                    scale = float(number) * units[text[len(number):]]
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    where = ".".join(scope)
                    if where not in wanted:
                        continue
                    width = int(words[2])
                    code = words[3]
                    name = words[4].replace("\\", "")
                    if width == 1:
                        bits = [(where, name)]
                    else:
                        if len(words) < 7 or not words[5].startswith("["):
                            sys.exit(f"power_activity: {path}: vector {name} without a range")
                        msb, lsb = (int(value) for value in words[5].strip("[]").split(":"))
                        step = -1 if msb >= lsb else 1
                        bits = [(where, f"{name}[{index}]") for index in range(msb, lsb + step, step)]
                    for bit in bits:
                        high[bit] = 0
                        toggles[bit] = 0
                    codes.setdefault(code, []).append(bits)
                elif words[0] == "$enddefinitions":
                    header = False
                    if scale is None:
                        sys.exit(f"power_activity: {path}: no timescale")
                continue

            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:]) * scale
                if start is None:
                    start = now
            elif first in "01xzXZ":
                for bits in codes.get(line[1:], ()):
                    change(bits[0], first.lower())
            elif first in "bB":
                value, code = line[1:].split()
                for bits in codes.get(code, ()):
                    padded = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                    for bit, digit in zip(bits, padded[-len(bits):]):
                        change(bit, digit.lower())
            elif first in "rR" or line.startswith("$"):
                continue
            else:
                sys.exit(f"power_activity: {path}: unparsed line: {line}")

    if start is None or now is None or now <= start:
        sys.exit(f"power_activity: {path}: no time window")
    for bit, value in level.items():
        if value == "1":
            high[bit] += now - since[bit]
    return now - start, toggles, high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("outputs", nargs="+", metavar="SCOPE=FILE", help="scope with dots, e.g. norm_tb.dut.u_lane0")
    args = parser.parse_args()
    targets = dict(output.split("=", 1) for output in args.outputs)

    window, toggles, high = parse(args.vcd, set(targets))
    for scope, path in targets.items():
        nets = sorted(bit for bit in toggles if bit[0] == scope)
        if not nets:
            sys.exit(f"power_activity: no net in scope {scope} of {args.vcd}")
        moving = sum(1 for bit in nets if toggles[bit] > 0)
        with open(path, "w") as channel:
            channel.write(f"# window_ps {window:.0f} from {args.vcd} scope {scope}\n")
            for bit in nets:
                channel.write(f"{bit[1]}\t{toggles[bit]}\t{high[bit]:.0f}\n")
        print(f"power_activity: {scope}: {len(nets)} nets, {moving} toggling, window {window / 1000:.1f} ns, to {path}")


if __name__ == "__main__":
    main()
