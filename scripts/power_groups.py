#!/usr/bin/env python3
"""Idle and full-load power by group and by unit, from the power_groups.tcl tables of the top and one lane."""

import argparse
import re
import sys

LEFT_OUT = ("blocks and memories", "physical cells")


def read(path):
    rows = {}
    total = None
    try:
        with open(path) as channel:
            for line in channel:
                found = re.match(r"# design total (\S+) mW", line)
                if found:
                    total = float(found.group(1))
                if line.startswith("#") or line.startswith("table\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    sys.exit(f"power_groups: {path}: unparsed line: {line.strip()}")
                table, name = fields[:2]
                cells = int(fields[2])
                internal, switching, leakage, whole = (float(value) for value in fields[3:])
                rows.setdefault(table, {})[name] = {"cells": cells, "dynamic": internal + switching,
                                                    "leakage": leakage, "total": whole}
    except OSError as error:
        sys.exit(f"power_groups: {error}")
    if total is None or "group" not in rows:
        sys.exit(f"power_groups: {path}: no design total or no group rows")
    return rows


def unit_class(name):
    return re.sub(r"\d+(?=$|/)", "", name)


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--top-idle", required=True)
    parser.add_argument("--top-full", required=True)
    parser.add_argument("--lane-idle", required=True)
    parser.add_argument("--lane-full", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--detail-mw", type=float, default=0.02)
    args = parser.parse_args()

    top = {"idle": read(args.top_idle), "full": read(args.top_full)}
    lane = {"idle": read(args.lane_idle), "full": read(args.lane_full)}

    def counted(rows, case, table_name="group"):
        return sum(entry["total"] for name, entry in rows[case][table_name].items() if name not in LEFT_OUT)

    design = {case: args.lanes * counted(lane, case) + counted(top, case) for case in ("idle", "full")}

    def share(value):
        return f"{100 * value / design['idle']:.1f}%"

    lines = [f"design idle {design['idle']:.3f} mW, full load {design['full']:.3f} mW, "
             f"idle over full load {100 * design['idle'] / design['full']:.1f}%", ""]

    # groups, dynamic power of the top's cells, then leakage and the lanes
    rows = []
    names = sorted(set(top["idle"]["group"]) | set(top["full"]["group"]), key=lambda name: -top["idle"]["group"].get(name, {"dynamic": 0})["dynamic"])
    for name in names:
        if name in LEFT_OUT:
            continue
        idle = top["idle"]["group"].get(name, {"dynamic": 0.0, "cells": 0})
        full = top["full"]["group"].get(name, {"dynamic": 0.0, "cells": 0})
        rows.append([f"top {name}", idle["cells"] or full["cells"], f"{idle['dynamic']:.3f}", f"{full['dynamic']:.3f}", share(idle["dynamic"])])
    leakage = {case: sum(entry["leakage"] for key, entry in top[case]["group"].items() if key not in LEFT_OUT) for case in top}
    rows.append(["top leakage, every group", "", f"{leakage['idle']:.3f}", f"{leakage['full']:.3f}", share(leakage["idle"])])
    for part in ("dynamic", "leakage"):
        values = {case: args.lanes * sum(entry[part] for key, entry in lane[case]["group"].items() if key not in LEFT_OUT) for case in lane}
        rows.append([f"lanes {part}, {args.lanes} x one lane", "", f"{values['idle']:.3f}", f"{values['full']:.3f}", share(values["idle"])])
    rows.append(["design", "", f"{design['idle']:.3f}", f"{design['full']:.3f}", "100.0%"])
    lines += table("Power by group (mW at SS)", ["group", "cells", "idle mW", "full mW", "idle share"], rows)

    # parts of the clock network before the gates
    rows = []
    parts = top["idle"].get("clock_part", {})
    for name in sorted(parts, key=lambda name: -parts[name]["total"]):
        idle = parts[name]
        full = top["full"].get("clock_part", {}).get(name, {"total": 0.0})
        rows.append([name, idle["cells"], f"{idle['dynamic']:.3f}", f"{idle['leakage']:.3f}", f"{idle['total']:.3f}", f"{full['total']:.3f}"])
    if rows:
        lines += table("Top clock network before the gates", ["part", "cells", "idle dynamic", "idle leakage", "idle mW", "full mW"], rows)

    # clock network before the gates, each cell shared among the units of the sinks it clocks
    shares = {}
    for case in ("idle", "full"):
        for name, entry in top[case].get("clock_unit", {}).items():
            shares.setdefault(unit_class(name), {"idle": 0.0, "full": 0.0})[case] += entry["total"]
    rows = [[name, f"{shares[name]['idle']:.3f}", f"{shares[name]['full']:.3f}", share(shares[name]["idle"])]
            for name in sorted(shares, key=lambda name: -shares[name]["idle"])]
    if rows:
        lines += table("Top clock network before the gates, by the units it clocks", ["unit", "idle mW", "full mW", "idle share"], rows)

    # units of the top, each class of numbered instances summed
    classes = {}
    for case in ("idle", "full"):
        for name, entry in top[case]["unit"].items():
            entry_class = classes.setdefault(unit_class(name), {"idle": [0, 0.0, 0.0], "full": [0, 0.0, 0.0]})[case]
            entry_class[0] += entry["cells"]
            entry_class[1] += entry["dynamic"]
            entry_class[2] += entry["leakage"]
    rows = []
    for name in sorted(classes, key=lambda name: -(classes[name]["idle"][1] + classes[name]["idle"][2])):
        idle = classes[name]["idle"]
        full = classes[name]["full"]
        rows.append([name, idle[0], f"{idle[1]:.3f}", f"{idle[2]:.3f}", f"{idle[1] + idle[2]:.3f}", f"{full[1] + full[2]:.3f}", share(idle[1] + idle[2])])
    lane_total = {case: args.lanes * counted(lane, case) for case in lane}
    rows.append([f"lanes, {args.lanes} x one lane", "", "", "", f"{lane_total['idle']:.3f}", f"{lane_total['full']:.3f}", share(lane_total["idle"])])
    lines += table("Power by unit (mW at SS)", ["unit", "cells", "idle dynamic", "idle leakage", "idle mW", "full mW", "idle share"], rows)

    # where the idle power of each unit goes
    pairs = {}
    for case in ("idle", "full"):
        for name, entry in top[case].get("unit_group", {}).items():
            pair = pairs.setdefault(unit_class(name), {"idle": [0, 0.0], "full": [0, 0.0]})[case]
            pair[0] += entry["cells"]
            pair[1] += entry["total"]
    rows = []
    for name in sorted(pairs, key=lambda name: -pairs[name]["idle"][1]):
        idle = pairs[name]["idle"]
        full = pairs[name]["full"]
        if idle[1] < args.detail_mw:
            continue
        unit, group = name.split("/", 1)
        rows.append([unit, group, idle[0], f"{idle[1]:.3f}", f"{full[1]:.3f}", share(idle[1])])
    lines += table(f"Top units by group, from {args.detail_mw:g} mW idle", ["unit", "group", "cells", "idle mW", "full mW", "idle share"], rows)

    text = "\n".join(lines)
    with open(args.output, "w") as channel:
        channel.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
