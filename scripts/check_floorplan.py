import os
import re
import subprocess
import sys

import odb

usage = "usage: openroad -python scripts/check_floorplan.py DATABASE norm_lane|norm_top [floorplan|place]"

# targets
utilization_target = 52.0
utilization_band = 3.0
lane_aspect = 1.5
aspect_band = 0.1
halo_um = 2.0
keepout_um = 2.0
lane_chains = 4
chain_limit = 1300
channel_limit_um = 12.0
routing_layer = {"norm_lane": "M6", "norm_top": "M7"}

# lane macros by column, bottom to top, pin edges facing the centre
lane_columns = {
    "west": (["way0", "way1", "way2"], "MY"),
    "east": (["way3", "id", "bitmap"], "R0"),
}

# top: lane 2k below and 2k+1 above in column k, clock pins toward the centre
top_column_orient = ["MY", "MY", "R0", "R0"]

failures = []


def report(passed, item, text):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}", flush=True)
    if not passed:
        failures.append(item)


def note(item, text):
    print(f"INFO {item}: {text}", flush=True)


def finish():
    print(f"{len(failures)} failed" + (": " + ", ".join(failures) if failures else ""), flush=True)
    os._exit(1 if failures else 0)


if len(sys.argv) not in (3, 4) or sys.argv[2] not in routing_layer:
    print(usage, flush=True)
    os._exit(2)
database_path = sys.argv[1]
level = sys.argv[2]
stage = sys.argv[3] if len(sys.argv) == 4 else "place"
if stage not in ("floorplan", "place"):
    print(usage, flush=True)
    os._exit(2)

# inputs
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
config_path = os.path.join(root, "flow", "config", f"{level}.tcl")
if not os.path.isfile(database_path):
    report(False, "database", f"{database_path} does not exist")
    finish()
if not os.path.isfile(config_path):
    report(False, "settings", f"{config_path} does not exist")
    finish()

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
chip = db.getChip()
block = chip.getBlock() if chip else None
if block is None:
    report(False, "database", f"{database_path} holds no block")
    finish()
if block.getName() != level:
    report(False, "database", f"block is {block.getName()}, not {level}")
    finish()

setting_names = ("core_utilization", "max_routing_layer")
settings_script = f"source {{{config_path}}}\n" + "".join(
    f"if {{[info exists {name}]}} {{ puts [list {name} ${name}] }}\n" for name in setting_names)
result = subprocess.run(["tclsh"], input=settings_script, capture_output=True, text=True, cwd=root)
if result.returncode != 0:
    report(False, "settings", f"{config_path} does not source: {result.stderr.strip()}")
    finish()
settings = dict(line.split(" ", 1) for line in result.stdout.splitlines() if " " in line)

micron = block.getDbUnitsPerMicron()


def um(value):
    return value / micron


core = block.getCoreArea()
die = block.getDieArea()
core_area = um(core.dx()) * um(core.dy())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
unplaced_cells = [inst for inst in cells if not inst.isPlaced()]

# outline
if level == "norm_lane":
    aspect = um(core.dy()) / um(core.dx())
    report(abs(aspect - lane_aspect) <= aspect_band, "outline",
           f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, height over width {aspect:.2f}, target {lane_aspect} +- {aspect_band}")
else:
    note("outline", f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um")

# utilization
def area(master):
    return um(master.getWidth()) * um(master.getHeight())


# plain flops count at their scan twin's area, because the core is sized for scan flops
def scan_area(master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master.getName())
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}") if match else None
    return area(twin) if twin else area(master)


cell_area = sum(scan_area(inst.getMaster()) for inst in cells)
plain_area = sum(area(inst.getMaster()) for inst in cells)
macro_area = sum(area(inst.getMaster()) for inst in macros)
utilization = 100.0 * (cell_area + macro_area) / core_area
figures = f"{utilization:.1f}% ({cell_area:.0f} um2 cells with scan flops and {macro_area:.0f} um2 macros in {core_area:.0f} um2"
if plain_area != cell_area:
    figures += f", {100.0 * (plain_area + macro_area) / core_area:.1f}% before the scan swap"
figures += ")"
setting = settings.get("core_utilization")
if level == "norm_lane" and stage == "floorplan":
    report(abs(utilization - utilization_target) <= utilization_band, "utilization",
           f"{figures} at floorplan, target {utilization_target:.0f} +- {utilization_band:.0f}, flow setting {setting}")
else:
    note("utilization", f"{figures} at {stage}, flow setting {setting}")
if stage == "place":
    report(not unplaced_cells, "placement", f"{len(cells) - len(unplaced_cells)} of {len(cells)} cells placed")


# macro pin edge: the side of the instance that most of its signal pins touch
def pin_edge(inst):
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        gaps = {
            "west": pin.xMin() - box.xMin(),
            "east": box.xMax() - pin.xMax(),
            "south": pin.yMin() - box.yMin(),
            "north": box.yMax() - pin.yMax(),
        }
        counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get)


def keepout_strip(inst, edge, width):
    box = inst.getBBox()
    if edge == "east":
        return (box.xMax(), box.yMin(), box.xMax() + width, box.yMax())
    if edge == "west":
        return (box.xMin() - width, box.yMin(), box.xMin(), box.yMax())
    if edge == "north":
        return (box.xMin(), box.yMax(), box.xMax(), box.yMax() + width)
    return (box.xMin(), box.yMin() - width, box.xMax(), box.yMin())


# routing layers whose obstructions, together, cover the whole strip
def covering_layers(strip):
    x0, y0, x1, y1 = strip
    vertical = (x1 - x0) < (y1 - y0)
    spans = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        layer = shape.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        if vertical and shape.xMin() <= x0 and shape.xMax() >= x1:
            spans.setdefault(layer.getName(), []).append((shape.yMin(), shape.yMax()))
        if not vertical and shape.yMin() <= y0 and shape.yMax() >= y1:
            spans.setdefault(layer.getName(), []).append((shape.xMin(), shape.xMax()))
    low, high = (y0, y1) if vertical else (x0, x1)
    covered = []
    for name, intervals in spans.items():
        reach = low
        for start, end in sorted(intervals):
            if start > reach:
                break
            reach = max(reach, end)
        if reach >= high:
            covered.append(name)
    return covered


# routing layers below the lowest layer of the instance's signal pins
def keepout_layers(inst):
    pin_layers = set()
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.getTechLayer() is not None:
                    pin_layers.add(shape.getTechLayer().getName())
    pin_level = min(db.getTech().findLayer(name).getRoutingLevel() for name in pin_layers)
    return [layer.getName() for layer in db.getTech().getLayers()
            if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() < pin_level]


# placement keep-out on the pin edge, from the instance halo or from placement blockages
def halo_on(inst, edge):
    box = inst.getBBox()
    widths = [0.0]
    if inst.getHalo() is not None:
        # the halo holds the widths beyond the west, south, east and north edges
        halo = inst.getTransformedHalo()
        gaps = {"west": halo.xMin(), "south": halo.yMin(), "east": halo.xMax(), "north": halo.yMax()}
        widths.append(um(gaps[edge]))
    for blockage in block.getBlockages():
        if blockage.isSoft() or blockage.getMaxDensity() > 0:
            continue
        shape = blockage.getBBox()
        if edge in ("east", "west") and (shape.yMin() > box.yMin() or shape.yMax() < box.yMax()):
            continue
        if edge in ("north", "south") and (shape.xMin() > box.xMin() or shape.xMax() < box.xMax()):
            continue
        if edge == "east" and shape.xMin() <= box.xMax():
            widths.append(um(shape.xMax() - box.xMax()))
        if edge == "west" and shape.xMax() >= box.xMin():
            widths.append(um(box.xMin() - shape.xMin()))
        if edge == "north" and shape.yMin() <= box.yMax():
            widths.append(um(shape.yMax() - box.yMax()))
        if edge == "south" and shape.yMax() >= box.yMin():
            widths.append(um(box.yMin() - shape.yMin()))
    return max(widths)


# macros
if level == "norm_lane":
    rams = {}
    for inst in macros:
        match = re.search(r"mem_(way[0-3]|id|bitmap)\b", inst.getName())
        if match and inst.getMaster().getName() == "fakeram_256x64":
            rams[match.group(1)] = inst
    expected = [name for names, _ in lane_columns.values() for name in names]
    missing = [name for name in expected if name not in rams]
    report(not missing and len(macros) == len(expected), "macros",
           f"{len(macros)} macros, memories found: {', '.join(sorted(rams))}" + (f", missing {', '.join(missing)}" if missing else ""))
    centre = (core.xMin() + core.xMax()) / 2
    for column, (names, orient) in lane_columns.items():
        present = [rams[name] for name in names if name in rams]
        if not present:
            continue
        sides = {inst.getName(): ("west" if (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < centre else "east") for inst in present}
        wrong_side = [name for name, side in sides.items() if side != column]
        rising = all(present[i].getBBox().yMin() < present[i + 1].getBBox().yMin() for i in range(len(present) - 1))
        report(not wrong_side and rising, f"macro column {column}",
               f"{', '.join(names)} bottom to top" + (f", on the wrong side: {', '.join(wrong_side)}" if wrong_side else "")
               + ("" if rising else ", out of order"))
        flush = [inst.getName() for inst in present
                 if (column == "west" and inst.getBBox().xMin() != core.xMin()) or (column == "east" and inst.getBBox().xMax() != core.xMax())]
        report(not flush, f"macro column {column} edge", f"flush with the {column} core edge" if not flush else f"not flush: {', '.join(flush)}")
        for inst in present:
            edge = pin_edge(inst)
            facing = "east" if column == "west" else "west"
            report(inst.getOrient() == orient and edge == facing, f"orientation {inst.getName()}",
                   f"{inst.getOrient()}, pins on its {edge} edge, want {orient} with pins facing {facing}")
            halo = halo_on(inst, edge)
            report(halo >= halo_um - 1e-6, f"halo {inst.getName()}", f"{halo:.2f} um free of cells along the pin edge, want {halo_um}")
            # every routing layer up to the level's top is blocked, except the pins' own for access
            layers = covering_layers(keepout_strip(inst, edge, int(round(keepout_um * micron))))
            open_layers = sorted(name for name in keepout_layers(inst) if name not in layers)
            report(bool(layers) and not open_layers, f"keep-out {inst.getName()}",
                   f"routing blockage {keepout_um} um along the pin edge on {', '.join(sorted(layers))}" if layers and not open_layers
                   else f"no routing blockage covers {keepout_um} um along the {edge} pin edge on {', '.join(open_layers)}")
else:
    lanes = {}
    for inst in macros:
        match = re.fullmatch(r"u_lane(\d)", inst.getName())
        if match and inst.getMaster().getName() == "norm_lane":
            lanes[int(match.group(1))] = inst
    missing = [f"u_lane{n}" for n in range(8) if n not in lanes]
    report(not missing and len(macros) == 8, "macros",
           f"{len(macros)} macros, lanes found: {len(lanes)}" + (f", missing {', '.join(missing)}" if missing else ""))
    for number, inst in sorted(lanes.items()):
        orient = top_column_orient[number // 2]
        report(inst.getOrient() == orient, f"orientation {inst.getName()}",
               f"{inst.getOrient()} in column {number // 2}, want {orient}")
    if not missing:
        order = []
        for column in range(4):
            lower, upper = lanes[2 * column].getBBox(), lanes[2 * column + 1].getBBox()
            if not (lower.yMax() <= upper.yMin() and lower.xMin() == upper.xMin()):
                order.append(f"column {column} is not lane {2 * column} below lane {2 * column + 1}")
            if column < 3 and lower.xMax() >= lanes[2 * column + 2].getBBox().xMin():
                order.append(f"column {column} is not west of column {column + 1}")
        report(not order, "lane columns", "lane 2k below lane 2k+1 in column k, columns west to east" if not order else "; ".join(order))
        gaps = [um(lanes[2 * c + 2].getBBox().xMin() - lanes[2 * c].getBBox().xMax()) for c in range(3)]
        gaps += [um(lanes[2 * c + 1].getBBox().yMin() - lanes[2 * c].getBBox().yMax()) for c in range(4)]
        report(max(gaps) <= channel_limit_um + 1e-6 and min(gaps) >= 0, "channels",
               f"{min(gaps):.2f} to {max(gaps):.2f} um between lanes, limit {channel_limit_um}")


# pins
def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box)
    return boxes


def side_of(box):
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


if level == "norm_lane":
    pin_groups = [
        ("receive", r"rx_t\w+", "south"),
        ("events", r"ev_t\w+", "north"),
        ("commands", r"cmd_\w+", "north"),
        ("strobes", r"stat_\w+|busy", "north"),
        ("clock, reset and test", r"core_clk|core_rst_n|test_mode|scan_en|scan_in|scan_out", "west"),
    ]
else:
    pin_groups = [(f"lane {n} input", rf"rx{n}_t\w+", "south") for n in range(8)]
    pin_groups += [
        ("core clock and reset", r"core_clk|core_rst_n", "south"),
        ("event stream 0", r"ev0_t\w+", "north"),
        ("event stream 1", r"ev1_t\w+", "north"),
        ("ahb slave", r"ahb_\w+", "west"),
        ("fabric clock and reset", r"fabric_clk|fabric_rst_n", "west"),
        ("test", r"test_mode|scan_en|scan_in|scan_out", "east"),
    ]

group_boxes = {}
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    base = re.sub(r"\[\d+\]$", "", bterm.getName())
    group = next((name for name, pattern, _ in pin_groups if re.fullmatch(pattern, base)), None)
    if group is None:
        report(False, "pins", f"{bterm.getName()} belongs to no planned group")
        continue
    boxes = pin_boxes(bterm)
    if not boxes:
        unplaced.append(bterm.getName())
        continue
    group_boxes.setdefault(group, []).append((bterm.getName(), boxes[0]))
report(not unplaced, "pins placed", f"{len(unplaced)} unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))

for name, _, edge in pin_groups:
    members = group_boxes.get(name, [])
    astray = [pin for pin, box in members if side_of(box) != edge]
    report(bool(members) and not astray, f"pin side {name}",
           f"{len(members)} pins, want the {edge} edge" + (f", elsewhere: {', '.join(astray[:5])}" if astray else ""))


def span(group, axis):
    values = [(box.xMin(), box.xMax()) if axis == "x" else (box.yMin(), box.yMax()) for _, box in group_boxes.get(group, [])]
    return (min(v[0] for v in values), max(v[1] for v in values)) if values else None


if level == "norm_lane":
    west = group_boxes.get("clock, reset and test", [])
    off_layer = [pin for pin, box in west if box.getTechLayer().getName() != "M6"]
    report(bool(west) and not off_layer, "west pins on M6", "every clock, reset and test pin" if not off_layer else f"elsewhere: {', '.join(off_layer[:5])}")
    low, high = span("clock, reset and test", "y") or (0, 0)
    middle = die.yMin() + die.dy() / 4 <= low and high <= die.yMax() - die.dy() / 4
    report(middle, "west pins in the middle", f"{um(low):.2f} to {um(high):.2f} um, middle half {um(die.yMin() + die.dy() / 4):.2f} to {um(die.yMax() - die.dy() / 4):.2f} um")
    rams_west = [inst.getBBox().xMax() for inst in macros if (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < (die.xMin() + die.xMax()) / 2]
    rams_east = [inst.getBBox().xMin() for inst in macros if (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 >= (die.xMin() + die.xMax()) / 2]
    receive = span("receive", "x")
    if receive and rams_west and rams_east:
        report(max(rams_west) <= receive[0] and receive[1] <= min(rams_east), "receive pins in the centre span",
               f"{um(receive[0]):.2f} to {um(receive[1]):.2f} um, between the macro columns at {um(max(rams_west)):.2f} and {um(min(rams_east)):.2f} um")
    else:
        report(False, "receive pins in the centre span", "no receive pins or no macro columns to compare with")
else:
    spans = [span(f"lane {n} input", "x") for n in range(8)]
    clock = span("core clock and reset", "x")
    if all(spans) and clock:
        ordered = all(spans[n][1] < spans[n + 1][0] for n in range(7))
        report(ordered, "lane input order", "lane 0 to 7 from west to east" if ordered else "groups overlap or are out of order")
        between = spans[3][1] < clock[0] and clock[1] < spans[4][0]
        report(between, "core clock pins", f"{um(clock[0]):.2f} to {um(clock[1]):.2f} um, between lane 3 and lane 4 inputs")
    else:
        report(False, "lane input order", "a lane input group or the core clock pins are missing")
    stream0, stream1 = span("event stream 0", "x"), span("event stream 1", "x")
    if stream0 and stream1 and not missing:
        over = lanes[2].getBBox().xMax() >= stream0[1] and lanes[4].getBBox().xMin() <= stream1[0]
        report(over, "event stream columns", f"ev0 {um(stream0[0]):.2f} to {um(stream0[1]):.2f} um over columns 0 and 1, ev1 {um(stream1[0]):.2f} to {um(stream1[1]):.2f} um over columns 2 and 3")
    else:
        report(False, "event stream columns", "an event stream group or a lane is missing")
    ahb = span("ahb slave", "y")
    fabric = span("fabric clock and reset", "y")
    north_end = ahb and fabric and min(ahb[0], fabric[0]) >= (die.yMin() + die.yMax()) / 2
    report(bool(north_end), "ahb pins at the north end", "ahb slave, fabric clock and reset above the middle of the west edge" if north_end else "ahb or fabric pins missing or below the middle")


# routing layers
wanted = routing_layer[level]
tech = db.getTech()
wanted_level = tech.findLayer(wanted).getRoutingLevel()
setting = settings.get("max_routing_layer")
report(setting == wanted, "routing layer setting",
       f"max_routing_layer is {setting}, want {wanted}" if setting else f"{config_path} sets no max_routing_layer")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for box in pin_boxes(bterm) if box.getTechLayer().getRoutingLevel() > wanted_level]
report(not high_pins, "pin layers", f"every signal pin on {wanted} or below" if not high_pins else f"above {wanted}: {', '.join(high_pins[:5])}")
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireShapeItr()
    decoder.begin(net.getWire())
    shape = odb.dbShape()
    while decoder.next(shape):
        layer = shape.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > wanted_level:
            high_wires.add(net.getName())
            break
report(not high_wires, "wire layers", f"no signal wire above {wanted}" if not high_wires else f"{len(high_wires)} nets above {wanted}: {', '.join(sorted(high_wires)[:5])}")


# scan chains
def is_flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master.getName()) is not None


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def has_async_clear(master):
    return any(master.findMTerm(pin) is not None for pin in ("RESETN", "SETN", "RESET", "SET"))


def signal_mterms(master, direction):
    return [mterm for mterm in master.getMTerms() if mterm.getIoType() == direction and mterm.getSigType() not in ("POWER", "GROUND")]


def is_buffer(master):
    return not master.isBlock() and not is_flop(master) and len(signal_mterms(master, "INPUT")) == 1 and len(signal_mterms(master, "OUTPUT")) == 1


def is_lockup(master):
    return re.match(r"(DLL|DHL)x", master.getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
            return iterm.getNet()
    return None


# the next chain elements behind a net: scan inputs, lane scan inputs and scan output ports
def chain_sinks(net, seen):
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst, master, pin = iterm.getInst(), iterm.getInst().getMaster(), iterm.getMTerm().getName()
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", inst))
        elif master.isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("lane", iterm))
        elif is_buffer(master) or (is_lockup(master) and pin == "D"):
            found += chain_sinks(output_net(inst), seen)
    return found


def clock_source(iterm, depth=0):
    net = iterm.getNet() if iterm is not None else None
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for driver in net.getITerms():
        if driver.getIoType() != "OUTPUT":
            continue
        inst = driver.getInst()
        master = inst.getMaster()
        if master.getName().startswith("ICG"):
            return clock_source(inst.findITerm("CLK"), depth + 1)
        if is_buffer(master):
            inputs = [term for term in inst.getITerms() if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND")]
            return clock_source(inputs[0], depth + 1)
        return None
    return None


flops = [inst for inst in cells if is_flop(inst.getMaster())]
scan_flops = [inst for inst in flops if is_scan_flop(inst.getMaster())]
port_count = len([bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())])
chain_count = lane_chains if level == "norm_lane" else port_count
if stage == "floorplan":
    note("scan chains", f"not judged at floorplan, {len(scan_flops)} of {len(flops)} flops are scan flops")
else:
    on_chain = set()
    chain_problems = []
    lengths = {}
    for chain in range(chain_count):
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None:
            chain_problems.append(f"no port scan_in[{chain}]")
            continue
        net = start.getNet()
        length = 0
        last = None
        while True:
            sinks = chain_sinks(net, set())
            if len(sinks) != 1:
                where = last.getName() if last else f"scan_in[{chain}]"
                chain_problems.append(f"chain {chain} has {len(sinks)} successors after {where}")
                break
            kind, item = sinks[0]
            if kind == "port":
                if item.getName() != f"scan_out[{chain}]":
                    chain_problems.append(f"chain {chain} ends on {item.getName()}")
                break
            if kind == "lane":
                lane_inst = item.getInst()
                index = re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1)
                net = lane_inst.findITerm(f"scan_out[{index}]").getNet()
                last = lane_inst
                continue
            if item.getId() in on_chain:
                chain_problems.append(f"chain {chain} meets {item.getName()} twice")
                break
            on_chain.add(item.getId())
            length += 1
            last = item
            net = item.findITerm("QN").getNet() if item.findITerm("QN") else item.findITerm("Q").getNet()
        lengths[chain] = length
    report(not chain_problems, "scan chains", f"{chain_count} chains from scan_in to scan_out" if not chain_problems else "; ".join(chain_problems[:6]))
    own_chains = [chain for chain in lengths if lengths[chain] > 0]
    longest = max(lengths.values()) if lengths else 0
    report(bool(own_chains) and longest < chain_limit, "chain length",
           f"{len(own_chains)} chains through this level's flops, longest {longest}, limit under {chain_limit}")
    left_out = [inst for inst in flops if inst.getId() not in on_chain and not has_async_clear(inst.getMaster())]
    synchronizers = [inst for inst in flops if has_async_clear(inst.getMaster())]
    report(not left_out, "flops on chains",
           f"{len(on_chain)} of {len(flops)} flops, {len(synchronizers)} asynchronous-clear synchronizer flops left out"
           + (f", also left out: {', '.join(inst.getName() for inst in left_out[:5])}" if left_out else ""))
    if level == "norm_top":
        mixed = []
        for chain in range(32, chain_count):
            want = "fabric_clk" if chain >= 38 else "core_clk"
            start = block.findBTerm(f"scan_in[{chain}]")
            net = start.getNet() if start else None
            members = []
            while net is not None:
                sinks = chain_sinks(net, set())
                if len(sinks) != 1 or sinks[0][0] != "flop" or sinks[0][1] in members:
                    break
                members.append(sinks[0][1])
                net = sinks[0][1].findITerm("QN").getNet()
            others = [inst.getName() for inst in members if clock_source(inst.findITerm("CLK")) != want]
            if not members:
                mixed.append(f"chain {chain} holds no flops")
            elif others:
                mixed.append(f"chain {chain} has flops off {want}: {', '.join(others[:3])}")
        report(not mixed, "chain clocks", "chains 32 to 37 on core_clk, 38 and 39 on fabric_clk" if not mixed else "; ".join(mixed))

finish()
