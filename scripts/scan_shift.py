import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

kit = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7")
kit_models = os.path.join(kit, "verilog/stdcell")
kit_liberty = os.path.join(kit, "lib/NLDM")
memory_model = "model/fakeram_256x64.sv"
lane_module = "norm_lane"
design_files = {"norm_lane": "designs/norm_lane.json", "norm_top": "design.json"}
flop_delay_ns = 0.01
simulation_limit_s = 1800
threads = 4

token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.declarations = []
        self.assigns = []
        self.instances = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


# structural netlist as OpenROAD and Yosys write it
def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = token_pattern.findall(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        part = tokens[position:end]
        position = end + 1
        return part

    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"{path}: unexpected '{tokens[position]}' outside a module")
        header = statement()
        module = Module(header[1])
        module.ports = [token for token in header[2:] if token not in ("(", ")", ",")]
        modules[module.name] = module
        while tokens[position] != "endmodule":
            part = statement()
            keyword = part[0]
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = part[1:]
                if names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                module.declarations.append(part)
            elif keyword == "assign":
                equal = part.index("=")
                module.assigns.append((part[1:equal], part[equal + 1:]))
            else:
                module.instances.append(Instance(keyword, part[1], parse_pins(part[2:], path)))
        position += 1
    return modules


def parse_pins(part, path):
    pins = {}
    if part[0] != "(" or part[-1] != ")":
        raise CheckError(f"{path}: cannot read pins '{' '.join(part[:8])}'")
    index = 1
    while index < len(part) - 1:
        if part[index] == ",":
            index += 1
            continue
        if part[index] != "." or part[index + 2] != "(":
            raise CheckError(f"{path}: cannot read pins near '{' '.join(part[index:index + 8])}'")
        pin = part[index + 1]
        depth = 0
        start = index + 3
        index = start
        while depth > 0 or part[index] != ")":
            depth += {"(": 1, ")": -1}.get(part[index], 0)
            index += 1
        pins[pin] = part[start:index]
        index += 1
    return pins


def bits_of(expression, module):
    bits = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if "'" in token:
            width, value = token.split("'")
            value = bin(int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            bits += ["1'b" + bit for bit in value.zfill(int(width))[-int(width):]]
            index += 1
            continue
        if index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                msb, lsb = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if msb >= lsb else 1
                bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
                index += 6
            else:
                bits.append(f"{token}[{expression[index + 2]}]")
                index += 4
            continue
        if token in module.ranges:
            msb, lsb = module.ranges[token]
            step = -1 if msb >= lsb else 1
            bits += [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits.append(token)
        index += 1
    return bits


def port_bits(module, port):
    if port in module.ranges:
        msb, lsb = module.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


# kit models: module name and output pins
def read_kit_models():
    files = sorted(glob.glob(os.path.join(kit_models, "asap7sc7p5t_*.v")))
    if not files:
        raise CheckError(f"no cell models under {kit_models}")
    cells = {}
    for path in files:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.S | re.M):
            name, ports, body = match.groups()
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                outputs |= {port.strip() for port in declaration.group(1).split(",")}
            cells[name] = {"ports": [port.strip() for port in ports.split(",") if port.strip()], "outputs": outputs}
    return files, cells


def read_memory_outputs():
    with open(memory_model) as file:
        text = file.read()
    return {match.group(1) for match in re.finditer(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)}


def kit_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def is_flop(cell):
    return re.match(r"(DFF|SDF)", cell) is not None


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_physical(cell):
    return re.match(r"(FILLER|DECAP|TAPCELL)", cell) is not None


# drivers of each net bit in one module
class Design:
    def __init__(self, modules, kit_cells, memory_outputs):
        self.modules = modules
        self.kit_cells = kit_cells
        self.memory_outputs = memory_outputs

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        if cell == "fakeram_256x64":
            return self.memory_outputs
        if kit_name(cell) in self.kit_cells:
            return self.kit_cells[kit_name(cell)]["outputs"]
        if is_physical(cell):
            return set()
        raise CheckError(f"cell {cell} has no model")

    def drivers(self, module):
        drivers = {}

        def add(bit, driver):
            if bit.startswith("1'b"):
                return
            drivers.setdefault(bit, []).append(driver)

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in port_bits(module, port):
                    add(bit, ("port", bit))
        for lhs, rhs in module.assigns:
            for target, source in zip(bits_of(lhs, module), bits_of(rhs, module)):
                add(target, ("assign", source))
        for instance in module.instances:
            outputs = self.outputs_of(instance.cell)
            for pin, expression in instance.pins.items():
                if pin in outputs:
                    for offset, bit in enumerate(reversed(bits_of(expression, module))):
                        add(bit, ("cell", instance, pin, offset))
        return drivers


def pin_bit(instance, pin, offset, module):
    if pin not in instance.pins:
        return None
    bits = list(reversed(bits_of(instance.pins[pin], module)))
    return bits[offset] if offset < len(bits) else None


# chains traced backward from each scan_out bit through buffers, inverters and scan flops
def trace_chains(design, module, block_chains):
    drivers = design.drivers(module)
    outputs = port_bits(module, "scan_out") if "scan_out" in module.ports else []
    inputs = port_bits(module, "scan_in") if "scan_in" in module.ports else []
    if not outputs or len(outputs) != len(inputs):
        raise CheckError(f"{module.name} has {len(inputs)} scan_in and {len(outputs)} scan_out bits")
    chains = {}
    breaks = []
    for chain in range(len(outputs)):
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        seen = set()
        problem = None
        while problem is None:
            if net in seen:
                problem = f"loops at {net}"
                break
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                problem = f"net {net} has {len(found)} drivers"
                break
            driver = found[0]
            if driver[0] == "port":
                if net != f"scan_in[{chain}]":
                    problem = f"reaches input port {net}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin, offset = driver[1:]
            cell = instance.cell
            if is_scan_flop(cell) and pin == "QN":
                flops.append(instance.name)
                inversions += 1
                net = pin_bit(instance, "SI", 0, module)
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = pin_bit(instance, "A", 0, module)
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = pin_bit(instance, "A", 0, module)
            elif cell in block_chains and pin == "scan_out":
                inner = block_chains[cell][offset]
                flops += [f"{instance.name}/{flop}" for flop in reversed(inner["flops"])]
                inversions += inner["inversions"]
                net = pin_bit(instance, "scan_in", offset, module)
            else:
                problem = f"net {net} is driven by {cell} {instance.name}/{pin}"
            if net is None:
                problem = f"{instance.name} has no input connected"
        if problem:
            breaks.append(f"chain {chain}: {problem} after {len(flops)} flops")
            continue
        chains[chain] = {"flops": list(reversed(flops)), "inversions": inversions}

    # every scan flop of this level, and every chain of each block, exactly once
    placed = {}
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            placed[flop] = placed.get(flop, 0) + 1
    for instance in module.instances:
        if is_scan_flop(instance.cell) and placed.get(instance.name, 0) != 1:
            breaks.append(f"scan flop {instance.name} is on {placed.get(instance.name, 0)} chains")
        if instance.cell in block_chains:
            for inner, entry in block_chains[instance.cell].items():
                first = f"{instance.name}/{entry['flops'][0]}"
                if placed.get(first, 0) != 1:
                    breaks.append(f"chain {inner} of {instance.name} is passed {placed.get(first, 0)} times")
    return chains, breaks


# run-time copy of the netlist: physical-only cells are dropped, and for Icarus each flop gets a
# small output delay so that no flop sees data launched on the same edge through a shorter clock
# path, because the clock tree has no delay here
def write_simulation_netlist(modules, path, rename):
    with open(path, "w") as file:
        for module in modules:
            file.write(f"module {module.name} ({join_tokens(' , '.join(module.ports).split())});\n")
            for part in module.declarations:
                file.write(" " + join_tokens(part) + ";\n")
            for lhs, rhs in module.assigns:
                file.write(f" assign {join_tokens(lhs)} = {join_tokens(rhs)};\n")
            for instance in module.instances:
                if is_physical(instance.cell) and not instance.pins:
                    continue
                pins = ",\n    ".join(f".{pin}({join_tokens(expression)})" for pin, expression in instance.pins.items())
                file.write(f" {rename.get(instance.cell, instance.cell)} {instance.name} ({pins});\n")
            file.write("endmodule\n")


# an escaped identifier ends at white space, so every token is followed by one
def join_tokens(tokens):
    return "".join(token + " " for token in tokens)


def declare_cell(file, name, ports, outputs):
    file.write(f"module {name} ({', '.join(ports)});\n")
    for port in ports:
        file.write(f"  {'output' if port in outputs else 'input'} {port};\n")


# Icarus: the kit's Verilog models, with wrappers for the L and SL cells and the delayed flops
def write_icarus_cells(used, kit_cells, path):
    rename = {}
    with open(path, "w") as file:
        file.write("`timescale 1ns/1ps\n")
        for cell in sorted(used):
            if cell in ("fakeram_256x64", lane_module) or is_physical(cell):
                continue
            model = kit_name(cell)
            if model not in kit_cells:
                raise CheckError(f"cell {cell} has no kit model")
            ports = kit_cells[model]["ports"]
            outputs = kit_cells[model]["outputs"]
            if is_flop(cell):
                rename[cell] = cell + "_sim"
                declare_cell(file, cell + "_sim", ports, outputs)
                for port in sorted(outputs):
                    file.write(f"  wire {port}_cell;\n  assign #{flop_delay_ns} {port} = {port}_cell;\n")
                connections = ", ".join(f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports)
                file.write(f"  {model} kit_cell ({connections});\nendmodule\n")
            elif model != cell:
                declare_cell(file, cell, ports, outputs)
                connections = ", ".join(f".{port}({port})" for port in ports)
                file.write(f"  {model} kit_cell ({connections});\nendmodule\n")
    return rename


# Verilator: cells from the kit's Liberty, which leaves out the clock gates
def write_verilator_cells(used, kit_cells, out):
    libraries = sorted(glob.glob(os.path.join(kit_liberty, "asap7sc7p5t_*_TT_nldm_2*.lib*")))
    libraries = [path for path in libraries if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_", path)]
    if len(libraries) != 15:
        raise CheckError(f"found {len(libraries)} of 15 Liberty files under {kit_liberty}")
    script = os.path.join(out, "liberty_cells.ys")
    path = os.path.join(out, "liberty_cells.v")
    with open(script, "w") as file:
        for library in libraries:
            file.write(f"read_liberty -ignore_miss_func {library}\n")
        file.write(f"write_verilog -noattr {path}\n")
    result = subprocess.run(["yosys", "-q", "-s", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise CheckError(f"yosys could not read the Liberty files: {result.stdout[-500:]}")
    with open(path) as file:
        defined = set(re.findall(r"^module\s+(\w+)", file.read(), re.M))
    gates = os.path.join(out, "clock_gates.v")
    with open(gates, "w") as file:
        for cell in sorted(used):
            if cell in defined or cell in ("fakeram_256x64", lane_module) or is_physical(cell):
                continue
            if not cell.startswith("ICG"):
                raise CheckError(f"cell {cell} has no Liberty function")
            declare_cell(file, cell, ["GCLK", "ENA", "SE", "CLK"], {"GCLK"})
            file.write("  reg open;\n  always_latch if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n")
    return [path, gates]


def load_design(level, netlist, lane_netlist):
    kit_files, kit_cells = read_kit_models()
    modules = read_netlist(netlist)
    if level not in modules:
        raise CheckError(f"{netlist} has no module {level}")
    if level == "norm_top":
        lane = read_netlist(lane_netlist)
        if lane_module not in lane:
            raise CheckError(f"{lane_netlist} has no module {lane_module}")
        modules.update(lane)
        print(f"INFO netlists: {netlist}, lane {lane_netlist}", flush=True)
    else:
        print(f"INFO netlist: {netlist}", flush=True)
    return kit_files, kit_cells, modules, Design(modules, kit_cells, read_memory_outputs())


def trace_level(design, level):
    block_chains = {}
    breaks = []
    if level == "norm_top":
        lane_chains, lane_breaks = trace_chains(design, design.modules[lane_module], {})
        block_chains[lane_module] = lane_chains
        breaks += [f"{lane_module} {text}" for text in lane_breaks]
        if lane_breaks:
            return {}, breaks
    chains, level_breaks = trace_chains(design, design.modules[level], block_chains)
    return chains, breaks + level_breaks


def simulation_netlist(modules, level, out, rename):
    order = [modules[level]] + ([modules[lane_module]] if level == "norm_top" else [])
    path = os.path.join(out, "netlist.v")
    write_simulation_netlist(order, path, rename)
    return path


def run_step(command, log, limit, what):
    try:
        with open(log, "a") as file:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=limit)
            file.write(result.stdout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} took more than {limit} s")
    if result.returncode != 0:
        raise CheckError(f"{what} failed (exit {result.returncode}), see {log}")
    return result.stdout


def simulate(simulator, kit_files, kit_cells, modules, level, bench, top, out):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    log = os.path.join(out, top + ".log")
    open(log, "w").close()
    started = time.time()
    if simulator == "icarus":
        rename = write_icarus_cells(used, kit_cells, os.path.join(out, "cells.v"))
        files = [bench, os.path.join(out, "cells.v"), simulation_netlist(modules, level, out, rename), memory_model] + kit_files
        binary = os.path.join(out, top + ".vvp")
        run_step(["iverilog", "-g2012", "-s", top, "-o", binary] + files, log, simulation_limit_s, "iverilog")
        compiled = time.time()
        output = run_step(["vvp", "-n", binary], log, simulation_limit_s, "vvp")
    else:
        files = [bench] + write_verilator_cells(used, kit_cells, out) + [simulation_netlist(modules, level, out, {}), memory_model]
        build = os.path.join(out, "verilator")
        run_step(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
                  "-Mdir", build, "-j", str(threads), "--build-jobs", str(threads)] + files, log, simulation_limit_s, "verilator")
        compiled = time.time()
        output = run_step([os.path.join(build, "V" + top)], log, simulation_limit_s, "simulation")
    print(f"INFO {simulator}: build {compiled - started:.0f} s, run {time.time() - compiled:.0f} s", flush=True)
    return output.splitlines()


def design_ports(modules, level):
    module = modules[level]
    return [(port, module.directions[port], module.ranges.get(port)) for port in module.ports]


def declare_ports(ports):
    lines = []
    for port, direction, width in ports:
        size = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{port}{' = 0' if direction == 'input' else ''};")
    connections = ",\n    ".join(f".{port}({port})" for port, _, _ in ports)
    return "\n".join(lines), connections


def read_design(level):
    with open(design_files[level]) as file:
        return json.load(file)


# the ports that the shift mode's constraints hold by case analysis
def shift_mode(level):
    path = f"constraints/{level}.shift.sdc"
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    held = {}
    for value, ports in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text):
        for port in ports.split():
            held[port] = int(value)
    if "scan_en" not in held:
        raise CheckError(f"{path} does not hold scan_en")
    return held


# scan shift bench: every chain shifts its own stream, scan_out is printed before each edge
def write_shift_bench(path, level, ports, chain_count, streams, cycles, out):
    declarations, connections = declare_ports(ports)
    clocks = [clock["port"] for clock in read_design(level)["clocks"]]
    memory = os.path.join(out, "streams.mem")
    with open(memory, "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    controls = "".join(f"    {port} = {value};\n" for port, value in shift_mode(level).items())
    design = read_design(level)
    for reset in [design["reset"]] + design.get("more_resets", []):
        controls += f"    {reset['port']} = {1 if reset['active'] == 'low' else 0};\n"
    toggles = "\n".join(f"  always #5 {clock} = ~{clock};" for clock in clocks)
    with open(path, "w") as file:
        file.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
{declarations}
  reg [{chain_count - 1}:0] streams [0:{cycles - 1}];
  integer cycle;

  {level} dut (
    {connections}
  );

  // both clocks run in phase at the shift period
{toggles}

  initial begin
    $readmemb("{memory}", streams);
{controls}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = streams[cycle];
      #4 $display("shift %0d %b", cycle, scan_out);
      #6;
    end
    $display("shift done");
    $finish;
  end
endmodule
""")


# broken copies for showing that the check fails
def break_netlist(design, level, kind):
    module = design.modules[level]
    flops = [instance for instance in module.instances if is_scan_flop(instance.cell)]
    if not flops:
        raise CheckError(f"{level} has no scan flops to break")
    victim = flops[len(flops) // 2]
    if kind == "si":
        # take the scan input from a flop far away in netlist order, mostly on another chain
        source = flops[len(flops) // 2 - len(flops) // 3]
        victim.pins["SI"] = list(source.pins["QN"])
        print(f"INFO broken copy: {victim.name}/SI now reads {source.name}/QN", flush=True)
    else:
        victim.pins["SE"] = ["1'b0"]
        print(f"INFO broken copy: {victim.name}/SE now tied low", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(design_files))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", default="build/norm_lane/6_final.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", choices=["si", "se"], help="check a broken copy of the netlist instead")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        kit_files, kit_cells, modules, design = load_design(arguments.level, arguments.netlist, arguments.lane_netlist)
        if arguments.bad:
            break_netlist(design, arguments.level, arguments.bad)
        chains, breaks = trace_level(design, arguments.level)
        for text in breaks[:20]:
            print(f"FAIL trace: {text}", flush=True)
        if len(breaks) > 20:
            print(f"FAIL trace: {len(breaks) - 20} more", flush=True)
        if breaks:
            raise CheckError(f"{len(breaks)} breaks in the chains")
        for chain, entry in sorted(chains.items()):
            polarity = "inverting" if entry["inversions"] % 2 else "non-inverting"
            print(f"INFO chain {chain}: {len(entry['flops'])} flops, {polarity}", flush=True)
        longest = max(len(entry["flops"]) for entry in chains.values())

        # a walking one, then a random stream, each longer than the longest chain
        generator = random.Random(arguments.seed)
        walk = [0] * 8 + [1] + [0] * (longest + 8)
        streams = {chain: walk + [generator.randint(0, 1) for _ in range(longest + 64)] for chain in chains}
        cycles = len(streams[0])

        bench = os.path.join(arguments.out, "scan_shift_tb.v")
        write_shift_bench(bench, arguments.level, design_ports(modules, arguments.level), len(chains), streams, cycles, arguments.out)
        lines = simulate(arguments.simulator, kit_files, kit_cells, modules, arguments.level, bench, "scan_shift_tb", arguments.out)

        samples = {}
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "shift":
                samples[int(fields[1])] = fields[2][::-1]
        if "shift done" not in lines or len(samples) != cycles:
            raise CheckError(f"simulation printed {len(samples)} of {cycles} samples")

        failed = 0
        for chain, entry in sorted(chains.items()):
            length = len(entry["flops"])
            inversion = entry["inversions"] % 2
            mismatches = [cycle for cycle in range(length, cycles)
                          if samples[cycle][chain] != str(streams[chain][cycle - length] ^ inversion)]
            if mismatches:
                failed += 1
                print(f"FAIL chain {chain}: {len(mismatches)} of {cycles - length} bits differ, first at cycle {mismatches[0]}", flush=True)
            else:
                print(f"PASS chain {chain}: {cycles - length} bits after {length} shifts", flush=True)
        if failed:
            raise CheckError(f"{failed} chains do not shift")
    except CheckError as error:
        print(f"FAIL scan shift: {error}", flush=True)
        print(f"scan shift {arguments.level}: FAIL ({time.time() - started:.0f} s)", flush=True)
        sys.exit(1)
    print(f"scan shift {arguments.level}: PASS, {len(chains)} chains, {sum(len(entry['flops']) for entry in chains.values())} flops, "
          f"longest {longest} ({time.time() - started:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
