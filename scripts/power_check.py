#!/usr/bin/env python3
"""Idle against full-load standard-cell power of the design, as lanes times one lane plus the top's own cells."""

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_NET_SHARE = 0.95
MIN_PIN_SHARE = 0.95


def read_report(path, failures):
    """Power groups in mW and the activity figures of one power_report.tcl report."""
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        failures.append(f"{path}: {error}")
        return None
    figures = {"path": path}
    for group in GROUPS:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            failures.append(f"{path}: no {group} row in the power report")
            return None
        internal, switching, leakage, total = (1e3 * float(value) for value in found.groups())
        figures[group] = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    for key, pattern in (("matched", r"^nets with activity (\d+)"), ("unmatched", r"^nets without activity (\d+)"),
                         ("foreign", r"^simulated nets not in the database (\d+)"),
                         ("cycles", r"^activity .*, (\d+) core_clk cycles")):
        found = re.search(pattern, text, re.M)
        if not found:
            failures.append(f"{path}: no '{pattern}' line")
            return None
        figures[key] = int(found.group(1))
    found = re.search(r"^parasitics (.*)$", text, re.M)
    figures["parasitics"] = found.group(1) if found else "unknown"
    counts = dict((name, int(count)) for name, count in re.findall(r"^(\w+)\s+(\d+)\s*$", text, re.M)
                  if name not in ("nets", "database"))
    if "unannotated" not in counts:
        failures.append(f"{path}: no activity annotation counts")
        return None
    pins = sum(counts.values())
    figures["pin_share"] = 1.0 - counts["unannotated"] / pins if pins else 0.0
    figures["cells"] = sum(figures[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    return figures


def judge_activity(name, figures, failures):
    nets = figures["matched"] + figures["unmatched"]
    share = figures["matched"] / nets if nets else 0.0
    if share < MIN_NET_SHARE:
        failures.append(f"{name}: {100 * share:.1f}% of nets have simulated activity, below {100 * MIN_NET_SHARE:.0f}%")
    if figures["pin_share"] < MIN_PIN_SHARE:
        failures.append(f"{name}: {100 * figures['pin_share']:.1f}% of pins annotated, below {100 * MIN_PIN_SHARE:.0f}%")
    if figures["foreign"] > 0.05 * max(figures["matched"], 1):
        failures.append(f"{name}: {figures['foreign']} simulated nets are not in the database")
    if not figures["parasitics"].startswith("extracted"):
        failures.append(f"{name}: parasitics {figures['parasitics']}, not extracted")
    return share


def check_log(path, idle, failures):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        failures.append(f"{path}: {error}")
        return
    if "power_window: done" not in text:
        failures.append(f"{path}: the simulation ended before its window")
    if idle and "power_quiet: rx and AHB held quiet" not in text:
        failures.append(f"{path}: the idle run did not hold its inputs quiet")
    if not idle and "power_quiet" in text:
        failures.append(f"{path}: the full-load run held its inputs quiet")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--lane-full", required=True)
    parser.add_argument("--lane-idle", required=True)
    parser.add_argument("--top-full", required=True)
    parser.add_argument("--top-idle", required=True)
    parser.add_argument("--full-log", required=True)
    parser.add_argument("--idle-log", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = []
    check_log(args.full_log, False, failures)
    check_log(args.idle_log, True, failures)
    reports = {}
    for name in ("lane_full", "lane_idle", "top_full", "top_idle"):
        reports[name] = read_report(getattr(args, name), failures)

    lines = ["Standard-cell power at SS (0.63 V, 100 C) from report_power, memories and pads left out. Clocks",
             "are virtual, so the clock tree cells take their activity from the simulation and count as",
             f"combinational. The design is {args.lanes} lanes, each taken as lane 0, plus the top's own cells.",
             ""]
    if all(reports.values()):
        lines.append(f"{'case':10} {'cycles':>7} {'nets sim':>9} {'pins':>7} {'seq mW':>8} {'comb mW':>8} "
                     f"{'leak mW':>8} {'cells mW':>9}")
        for name, figures in reports.items():
            share = judge_activity(name, figures, failures)
            leakage = sum(figures[group]["leakage"] for group in ("Sequential", "Combinational", "Clock"))
            lines.append(f"{name:10} {figures['cycles']:7d} {100 * share:8.1f}% {100 * figures['pin_share']:6.1f}% "
                         f"{figures['Sequential']['total']:8.3f} {figures['Combinational']['total']:8.3f} "
                         f"{leakage:8.3f} {figures['cells']:9.3f}")
        full = args.lanes * reports["lane_full"]["cells"] + reports["top_full"]["cells"]
        idle = args.lanes * reports["lane_idle"]["cells"] + reports["top_idle"]["cells"]
        ratio = 100 * idle / full if full > 0 else float("inf")
        lines.append("")
        lines.append(f"full load: {args.lanes} x {reports['lane_full']['cells']:.3f} + {reports['top_full']['cells']:.3f} = {full:.3f} mW")
        lines.append(f"idle:      {args.lanes} x {reports['lane_idle']['cells']:.3f} + {reports['top_idle']['cells']:.3f} = {idle:.3f} mW")
        lines.append(f"idle over full load: {ratio:.1f}% (limit {args.limit_pct:g}%)")
        if full <= 0:
            failures.append("no full-load power")
        elif ratio > args.limit_pct:
            failures.append(f"idle power is {ratio:.1f}% of full load, over {args.limit_pct:g}%")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("IDLE POWER PASS" if not failures else f"IDLE POWER FAIL ({len(failures)})")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as channel:
        channel.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
