"""Wire capacitance of the routed nets from the flow's per-layer RC against the extracted SPEF.

Run as: openroad -python -exit scripts/rc_correlation.py [--global-route GRT_ODB [--density BASE SLOPE]]
    ODB SPEF RC_TCL REPORT LIBERTY...

With --global-route the judged estimate scales each layer's capacitance by the global route's track usage
around the net, BASE + SLOPE * usage, with the coefficients fitted on this lane unless given.
"""

import argparse
import bisect
import re
import statistics
import sys

import numpy
import odb

MIN_LENGTH_UM = 20.0
MEDIAN_LIMIT = 0.05
TAIL_LIMIT = 0.15
TAIL_SHARE = 0.90
MIN_NETS = 100
DOMINANT_SHARE = 0.8


class Failure(Exception):
    pass


def flow_capacitance(path):
    """Per-layer capacitance in fF/um from set_layer_rc, and the set_wire_rc values."""
    layers = {}
    wires = {}
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_layer_rc" and "-layer" in options and "-capacitance" in options:
                layers[options["-layer"]] = float(options["-capacitance"])
            elif words[0] == "set_wire_rc":
                kind = "clock" if "-clock" in words else "signal"
                wires[kind] = float(words[words.index("-capacitance") + 1])
    if not layers:
        raise Failure(f"no set_layer_rc capacitance in {path}")
    return layers, wires


def pin_capacitance(paths):
    """Capacitance in fF of every cell pin or bus, as cell/pin, from the Liberty files."""
    pins = {}
    for path in paths:
        depth = 0
        cell = None
        pin = None
        scale = 1.0
        with open(path) as channel:
            for line in channel:
                group = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
                unit = re.match(r"\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
                value = re.match(r"\s*capacitance\s*:\s*([-0-9.eE+]+)", line)
                if unit:
                    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1e3}[unit.group(2).lower()]
                elif group and group.group(1) == "cell" and depth == 1:
                    cell = group.group(2)
                elif group and group.group(1) in ("pin", "bus") and depth == 2:
                    pin = group.group(2)
                elif value and depth == 3 and cell and pin:
                    pins[f"{cell}/{pin}"] = float(value.group(1)) * scale
                depth += line.count("{") - line.count("}")
    if not pins:
        raise Failure("no pin capacitance in the Liberty files")
    return pins


def routed_lengths(path, pins):
    """Centre-line length in um on each layer, and the input pin capacitance, of every routed net, with its extent in dbu."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    paths = odb.dbWirePathItr()
    wire_path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    nets = {}
    extents = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        lengths = {}
        corners = []
        paths.begin(wire)
        while paths.getNextPath(wire_path):
            while paths.getNextShape(shape):
                box = shape.shape
                corners.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                if box.isVia():
                    continue
                width = box.xMax() - box.xMin()
                height = box.yMax() - box.yMin()
                layer = shape.layer.getName()
                lengths[layer] = lengths.get(layer, 0.0) + (max(width, height) - min(width, height)) / dbu
        load = 0.0
        macro = any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms())
        for iterm in net.getITerms():
            if iterm.isInputSignal() or iterm.getIoType() == "INPUT":
                key = f"{iterm.getInst().getMaster().getName()}/{iterm.getMTerm().getName()}"
                key = key if key in pins else re.sub(r"\[\d+\]$", "", key)
                if key not in pins:
                    raise Failure(f"no Liberty capacitance for {key}")
                load += pins[key]
        kind = "clock" if net.getSigType() == "CLOCK" or net.getNonDefaultRule() is not None else "signal"
        nets[net.getName().replace("\\", "")] = (kind, lengths, load, macro)
        if corners:
            extents[net.getName().replace("\\", "")] = tuple(function(corner[index] for corner in corners)
                                                             for function, index in ((min, 0), (min, 1), (max, 2), (max, 3)))
    return block.getName(), nets, extents


def spef_capacitance(path):
    """Total capacitance in fF of every net, with each line of the file accounted for."""
    header_keys = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT"}
    units = {"PF": 1e3, "FF": 1.0}
    names = {}
    nets = {}
    scale = None
    section = "header"
    net = None
    header_total = 0.0
    listed = 0.0
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if section not in ("conn", "cap", "res"):
                if section == "header" and key in header_keys:
                    continue
                if section == "header" and key == "*C_UNIT" and len(words) == 3 and words[2].upper() in units:
                    scale = float(words[1]) * units[words[2].upper()]
                    continue
                if key == "*NAME_MAP":
                    section = "names"
                    continue
                if key == "*PORTS":
                    section = "ports"
                    continue
                if section == "names" and len(words) == 2 and re.fullmatch(r"\*\d+", key):
                    names[key] = words[1]
                    continue
                if section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                if key == "*D_NET" and len(words) == 3 and scale is not None:
                    net = names.get(words[1], words[1]).replace("\\", "")
                    header_total = float(words[2]) * scale
                    listed = 0.0
                    section = "net"
                    continue
            else:
                if key == "*CAP":
                    section = "cap"
                    continue
                if key == "*RES":
                    section = "res"
                    continue
                if section == "conn" and key in ("*I", "*P") and len(words) >= 3:
                    continue
                # ground capacitance has one node, coupling two
                if section == "cap" and key.isdigit() and len(words) in (3, 4):
                    listed += float(words[-1]) * scale
                    continue
                if section == "res" and key.isdigit() and len(words) == 4:
                    continue
                if key == "*END":
                    if abs(listed - header_total) > 1e-3 * header_total + 1e-6:
                        raise Failure(f"{path}:{number}: net {net} lists {listed:.6g} fF against {header_total:.6g} in its header")
                    nets[net] = header_total
                    section = "between"
                    continue
            if section == "net" and key == "*CONN":
                section = "conn"
                continue
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if section != "between":
        raise Failure(f"{path}: ends inside a net or holds no net")
    return nets


def weighted_fit(rows, layers):
    """Per-layer capacitance that best explains the extracted totals, each net weighted by its own total."""
    matrix = numpy.array([[lengths.get(layer, 0.0) for layer in layers] for lengths, _ in rows])
    target = numpy.array([extracted for _, extracted in rows])
    weights = 1.0 / target
    solution, _, _, _ = numpy.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    return dict(zip(layers, solution))


def track_usage(path):
    """Global-route usage by other nets as a share of each layer's tracks in every net's gcells, and its guides' extent."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        raise Failure(f"{path} holds no gcell grid")
    columns = list(grid.getGridX()) + [block.getDieArea().xMax()]
    rows = list(grid.getGridY()) + [block.getDieArea().yMax()]

    def span(lines, low, high):
        return range(max(bisect.bisect_right(lines, low) - 1, 0), min(bisect.bisect_left(lines, high), len(lines) - 1))

    guides = {}
    usage = {}
    reach = {}
    margin = max(max(numpy.diff(columns)), max(numpy.diff(rows)))
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        cells = {}
        boxes = [guide.getBox() for guide in net.getGuides()]
        for guide, box in zip(net.getGuides(), boxes):
            layer = guide.getLayer().getName()
            cells.setdefault(layer, set()).update(
                (column, row) for column in span(columns, box.xMin(), box.xMax()) for row in span(rows, box.yMin(), box.yMax()))
        for layer, held in cells.items():
            count = usage.setdefault(layer, numpy.zeros((len(columns) - 1, len(rows) - 1)))
            for cell in held:
                count[cell] += 1
        guides[net.getName().replace("\\", "")] = cells
        # a detailed route strays from its guides by less than a gcell, a route of another placement by far more
        if boxes:
            reach[net.getName().replace("\\", "")] = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                                                       max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
    if not guides or not usage:
        raise Failure(f"{path} holds no global route guides")

    tracks = {}
    for layer in database.getTech().getLayers():
        if layer.getName() not in usage or layer.getPitch() <= 0:
            continue
        across = numpy.diff(rows) if layer.getDirection() == "HORIZONTAL" else numpy.diff(columns)
        tracks[layer.getName()] = numpy.broadcast_to(across[None, :] if layer.getDirection() == "HORIZONTAL" else across[:, None],
                                                     usage[layer.getName()].shape) / layer.getPitch()

    # a layer the detailed route used without a guide of its own is read over all of the net's gcells
    density = {}
    for name, cells in guides.items():
        anywhere = set().union(*cells.values()) if cells else set()
        shares = {}
        for layer in usage:
            held = cells.get(layer) or anywhere
            if not held:
                continue
            others = [usage[layer][cell] - (1 if layer in cells else 0) for cell in held]
            shares[layer] = min(float(numpy.mean(others) / numpy.mean([tracks[layer][cell] for cell in held])), 1.0)
        density[name] = shares
    return density, reach


def density_terms(lengths, capacitance, shares):
    """Constant and usage-scaled parts of a net's wire capacitance."""
    constant = sum(length * capacitance[layer] for layer, length in lengths.items())
    scaled = sum(length * capacitance[layer] * shares[layer] for layer, length in lengths.items())
    return constant, scaled


def density_fit(terms, extracted):
    """BASE and SLOPE that best explain the extracted wire capacitance, each net weighted by its own total."""
    matrix = numpy.array(terms)
    target = numpy.array(extracted)
    solution, _, _, _ = numpy.linalg.lstsq(matrix / target[:, None], numpy.ones(len(target)), rcond=None)
    return tuple(float(value) for value in solution)


def agreement(pairs):
    """Median absolute error and the share of nets within the tail limit, estimate against extracted."""
    errors = [abs(estimate / extracted - 1.0) for estimate, extracted in pairs]
    return statistics.median(errors), sum(1 for error in errors if error <= TAIL_LIMIT) / len(errors)


def inside(inner, outer):
    return inner is not None and outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def judge(median, within, failures):
    if median > MEDIAN_LIMIT:
        failures.append(f"median absolute error {100 * median:.1f}% over {100 * MEDIAN_LIMIT:.0f}%")
    if within < TAIL_SHARE:
        failures.append(f"only {100 * within:.1f}% of nets within {100 * TAIL_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser(prog="rc_correlation.py")
    parser.add_argument("--global-route", metavar="GRT_ODB")
    parser.add_argument("--density", nargs=2, type=float, metavar=("BASE", "SLOPE"))
    parser.add_argument("odb")
    parser.add_argument("spef")
    parser.add_argument("rc_tcl")
    parser.add_argument("report")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    if arguments.density and not arguments.global_route:
        parser.error("--density needs --global-route")
    odb_path, spef_path, rc_path, report_path = arguments.odb, arguments.spef, arguments.rc_tcl, arguments.report
    lines = []
    failures = []
    density = None
    try:
        capacitance, wire_rc = flow_capacitance(rc_path)
        pins = pin_capacitance(arguments.liberty)
        design, routed, extents = routed_lengths(odb_path, pins)
        extracted = spef_capacitance(spef_path)
        if arguments.global_route:
            density, reach = track_usage(arguments.global_route)
    except (Failure, OSError, ValueError, KeyError) as error:
        failures.append(str(error))
        routed = {}
        extents = {}
        extracted = {}
        design = "?"
        capacitance = {}
        wire_rc = {}

    # nets over the length limit
    rows = {"signal": [], "clock": []}
    missing = []
    macro_nets = set()
    for name, (kind, lengths, load, macro) in sorted(routed.items()):
        if sum(lengths.values()) <= MIN_LENGTH_UM:
            continue
        if name not in extracted:
            missing.append(name)
            continue
        unknown = [layer for layer in lengths if layer not in capacitance]
        if unknown:
            failures.append(f"net {name} is routed on {', '.join(unknown)}, which has no set_layer_rc")
            continue
        estimate = sum(length * capacitance[layer] for layer, length in lengths.items())
        rows[kind].append((name, lengths, estimate, extracted[name], load))
        if macro:
            macro_nets.add(name)
    if missing:
        failures.append(f"{len(missing)} routed nets are missing from the SPEF (first {missing[0]})")

    signal = rows["signal"]
    layers = sorted({layer for _, lengths, _, _, _ in signal for layer in lengths}, key=lambda name: int(name[1:]))
    lines.append(f"rc correlation of {design}: {odb_path} against {spef_path}, flow RC from {rc_path}")
    lines.append("")
    if len(signal) < MIN_NETS:
        failures.append(f"{len(signal)} signal nets over {MIN_LENGTH_UM:g} um, fewer than {MIN_NETS}")

    if signal:
        total_median, total_within = agreement([(estimate + load, spef + load) for _, _, estimate, spef, load in signal])
        wire_median, wire_within = agreement([(estimate, spef) for _, _, estimate, spef, _ in signal])
        bias = statistics.median([estimate / spef - 1.0 for _, _, estimate, spef, _ in signal])
        total_estimate = sum(row[2] for row in signal)
        total_spef = sum(row[3] for row in signal)
        total_load = sum(row[4] for row in signal)
        lines.append(f"signal nets over {MIN_LENGTH_UM:g} um: {len(signal)}")
        lines.append(f"summed wire capacitance: flow {total_estimate / 1000:.2f} pF, extracted {total_spef / 1000:.2f} pF; "
                     f"input pins {total_load / 1000:.2f} pF")
        lines.append(f"median signed wire error, flow over extracted: {100 * bias:+.1f}%")
        lines.append("")
        lines.append(f"{'compared':28} {'median error':>12} {'within 15%':>11}")
        lines.append(f"{'total, pins on both sides':28} {100 * total_median:11.1f}% {100 * total_within:10.1f}%")
        lines.append(f"{'wire only':28} {100 * wire_median:11.1f}% {100 * wire_within:10.1f}%")
        for label, subset in (("memory pin nets, total", [row for row in signal if row[0] in macro_nets]),
                              ("other nets, total", [row for row in signal if row[0] not in macro_nets])):
            if subset:
                median, within = agreement([(estimate + load, spef + load) for _, _, estimate, spef, load in subset])
                label = f"{label} ({len(subset)})"
                lines.append(f"{label:28} {100 * median:11.1f}% {100 * within:10.1f}%")
        lines.append(f"{'limit':28} {100 * MEDIAN_LIMIT:11.0f}% {100 * TAIL_SHARE:10.0f}%")
        if density is None:
            judge(total_median, total_within, failures)

        # per layer
        fit = weighted_fit([(lengths, spef) for _, lengths, _, spef, _ in signal], layers)
        other = [row for row in signal if row[0] not in macro_nets]
        fit_other = weighted_fit([(lengths, spef) for _, lengths, _, spef, _ in other], layers) if other else fit
        lines.append("")
        lines.append("Per layer in fF/um, 'fitted' is the table that best explains the extracted wire capacitance of all")
        lines.append("signal nets at once, 'other' the same without the memory pin nets, and 'dominant' the median of")
        lines.append(f"extracted over flow wire capacitance for nets with {100 * DOMINANT_SHARE:.0f}% of their length on the layer.")
        lines.append("")
        lines.append(f"{'layer':6} {'length um':>10} {'flow':>8} {'fitted':>8} {'change':>8} {'other':>8} {'change':>8} {'nets':>6} {'dominant':>9}")
        for layer in layers:
            length = sum(lengths.get(layer, 0.0) for _, lengths, _, _, _ in signal)
            ratios = [spef / estimate for _, lengths, estimate, spef, _ in signal
                      if lengths.get(layer, 0.0) >= DOMINANT_SHARE * sum(lengths.values())]
            dominant = f"{statistics.median(ratios):9.3f}" if ratios else f"{'-':>9}"
            change = 100 * (fit[layer] / capacitance[layer] - 1.0)
            change_other = 100 * (fit_other[layer] / capacitance[layer] - 1.0)
            lines.append(f"{layer:6} {length:10.0f} {capacitance[layer]:8.4f} {fit[layer]:8.4f} {change:+7.1f}% "
                         f"{fit_other[layer]:8.4f} {change_other:+7.1f}% {len(ratios):6d} {dominant}")
        refit = [sum(length * fit[layer] for layer, length in lengths.items()) for _, lengths, _, _, _ in signal]
        refit_total = agreement([(estimate + row[4], row[3] + row[4]) for estimate, row in zip(refit, signal)])
        refit_wire = agreement([(estimate, row[3]) for estimate, row in zip(refit, signal)])
        lines.append("")
        lines.append(f"with the fitted table: total {100 * refit_total[0]:.1f}% and {100 * refit_total[1]:.1f}% within 15%, "
                     f"wire only {100 * refit_wire[0]:.1f}% and {100 * refit_wire[1]:.1f}%")
        if "signal" in wire_rc:
            length = sum(sum(lengths.values()) for _, lengths, _, _, _ in signal)
            lines.append(f"set_wire_rc -signal {wire_rc['signal']:.4f} fF/um against the extracted mean of {total_spef / length:.4f}")

        # worst nets
        lines.append("")
        lines.append("largest wire errors:")
        for name, lengths, estimate, spef, load in sorted(signal, key=lambda row: -abs(row[2] / row[3] - 1.0))[:10]:
            route = " ".join(f"{layer}:{lengths[layer]:.1f}" for layer in sorted(lengths, key=lambda name: int(name[1:])))
            lines.append(f"  {name}: flow {estimate:.3f} fF, extracted {spef:.3f} fF, {100 * (estimate / spef - 1):+.1f}%, "
                         f"pins {load:.3f} fF ({route})")

    # estimate scaled by the global route's track usage
    if density is not None and signal:
        unguided = [row[0] for row in signal if any(layer not in density.get(row[0], {}) for layer in row[1])]
        strays = [row[0] for row in signal if row[0] in reach and not inside(extents.get(row[0]), reach[row[0]])]
        if unguided:
            failures.append(f"{len(unguided)} signal nets have a routed layer without global route usage (first {unguided[0]})")
        if strays:
            failures.append(f"{len(strays)} signal nets are routed outside their global route guides (first {strays[0]})")
        if not unguided and not strays:
            terms = [density_terms(lengths, capacitance, density[name]) for name, lengths, _, _, _ in signal]
            spefs = [row[3] for row in signal]
            if arguments.density:
                base, slope = arguments.density
                origin = "given"
            else:
                base, slope = density_fit(terms, spefs)
                origin = "fitted on this lane"
            estimates = [base * constant + slope * scaled for constant, scaled in terms]
            usage = {row[0]: scaled / constant for row, (constant, scaled) in zip(signal, terms)}
            lines.append("")
            lines.append(f"Estimate scaled by global route usage, layer capacitance times {base:.3f} + {slope:.3f} * usage ({origin}),")
            lines.append(f"usage being the share of a layer's tracks taken by other nets in the net's gcells; median usage "
                         f"{statistics.median([usage[name] for name in usage if name in macro_nets] or [0]):.2f} on memory pin nets, "
                         f"{statistics.median([usage[name] for name in usage if name not in macro_nets] or [0]):.2f} on the others.")
            lines.append("")
            lines.append(f"{'compared':28} {'median error':>12} {'within 15%':>11}")
            pairs = [(estimate + row[4], row[3] + row[4], row[0]) for estimate, row in zip(estimates, signal)]
            judged = agreement([pair[:2] for pair in pairs])
            lines.append(f"{'total, pins on both sides':28} {100 * judged[0]:11.1f}% {100 * judged[1]:10.1f}%")
            wire = agreement([(estimate, row[3]) for estimate, row in zip(estimates, signal)])
            lines.append(f"{'wire only':28} {100 * wire[0]:11.1f}% {100 * wire[1]:10.1f}%")
            for label, subset in (("memory pin nets, total", [pair[:2] for pair in pairs if pair[2] in macro_nets]),
                                  ("other nets, total", [pair[:2] for pair in pairs if pair[2] not in macro_nets])):
                if subset:
                    median, within = agreement(subset)
                    label = f"{label} ({len(subset)})"
                    lines.append(f"{label:28} {100 * median:11.1f}% {100 * within:10.1f}%")
            if origin != "given":
                # fitted on every other net and judged on the rest, to show what the fit itself adds
                fold = density_fit(terms[0::2], spefs[0::2])
                held = agreement([(fold[0] * constant + fold[1] * scaled + row[4], row[3] + row[4])
                                  for (constant, scaled), row in zip(terms[1::2], signal[1::2])])
                label = f"held-out half ({len(signal[1::2])})"
                lines.append(f"{label:28} {100 * held[0]:11.1f}% {100 * held[1]:10.1f}%")
            lines.append(f"{'limit':28} {100 * MEDIAN_LIMIT:11.0f}% {100 * TAIL_SHARE:10.0f}%")
            judge(*judged, failures)
            lines.append("")
            lines.append("largest wire errors with usage:")
            worst = sorted(zip(estimates, signal), key=lambda pair: -abs(pair[0] / pair[1][3] - 1.0))[:10]
            for estimate, (name, lengths, _, spef, load) in worst:
                lines.append(f"  {name}: estimate {estimate:.3f} fF, extracted {spef:.3f} fF, {100 * (estimate / spef - 1):+.1f}%, "
                             f"usage {usage[name]:.2f}{', memory pin' if name in macro_nets else ''}")

    clock = rows["clock"]
    if clock:
        bias = statistics.median([estimate / spef - 1.0 for _, _, estimate, spef, _ in clock])
        lines.append("")
        lines.append(f"clock nets over {MIN_LENGTH_UM:g} um, not judged: {len(clock)}, median signed wire error {100 * bias:+.1f}%")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("RC CORRELATION PASS" if not failures else f"RC CORRELATION FAIL ({len(failures)})")
    text = "\n".join(lines) + "\n"
    with open(report_path, "w") as channel:
        channel.write(text)
    print(text, end="")
    sys.exit(1 if failures else 0)


main()
