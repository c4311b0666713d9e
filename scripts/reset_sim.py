import argparse
import os
import sys
import time

from scan_shift import (CheckError, declare_ports, design_ports, is_flop, lane_module, load_design, pin_bit,
                        read_design, simulate)

control_outputs = {
    "norm_lane": ["rx_tready", "ev_tvalid", "cmd_ready", "busy", "stat_msg", "stat_event", "stat_miss",
                  "stat_unsub", "stat_parse_err", "stat_rx_err"],
    "norm_top": [f"rx{lane}_tready" for lane in range(8)] + ["ev0_tvalid", "ev1_tvalid", "ahb_hreadyout", "ahb_hresp"],
}

# core cycles
reset_cycles = 16
settle_cycles = 300
judged_cycles = 100


def memory_paths(modules, level):
    paths = []
    for instance in modules[level].instances:
        if instance.cell == "fakeram_256x64":
            paths.append(f"dut.{instance.name} ")
        elif instance.cell == lane_module:
            paths += [f"dut.{instance.name} .{inner.name} " for inner in modules[lane_module].instances
                      if inner.cell == "fakeram_256x64"]
    return paths


def write_reset_bench(path, level, ports, memories):
    design = read_design(level)
    resets = [design["reset"]] + design.get("more_resets", [])
    controls = control_outputs[level]
    missing = [port for port in controls if port not in {name for name, _, _ in ports}]
    if missing:
        raise CheckError(f"{level} has no port {', '.join(missing)}")
    data = [name for name, direction, _ in ports if direction == "output" and name not in controls]

    declarations, connections = declare_ports(ports)
    clocks = "\n".join(f"  always #{clock['period_ns'] / 2} {clock['port']} = ~{clock['port']};" for clock in design["clocks"])
    asserted = "\n".join(f"    {reset['port']} = {0 if reset['active'] == 'low' else 1};" for reset in resets)
    released = "\n".join(f"    {reset['port']} = {1 if reset['active'] == 'low' else 0};" for reset in resets)
    clear = "\n".join(f"    for (word = 0; word < 256; word = word + 1) {memory}.mem[word] = 64'bx;\n"
                      f"    {memory}.rd_out = 64'bx;" for memory in memories)
    core = design["clocks"][0]["port"]
    total = reset_cycles + settle_cycles + judged_cycles
    with open(path, "w") as file:
        file.write(f"""`timescale 1ns/1ps
module reset_sim_tb;
{declarations}
  integer cycle;
  integer word;

  {level} dut (
    {connections}
  );

{clocks}

  // the memory model starts from random words, so it is set to X here
  initial begin
    #0.001;
{clear}
  end

  initial begin
{asserted}
    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin
      @(negedge {core});
      if (cycle == {reset_cycles})
        begin
{released}
        end
      $display("control %0d %b", cycle, {{{', '.join(controls)}}});
    end
    $display("data %b", {{{', '.join(data)}}});
    $display("reset done");
    $finish;
  end
endmodule
""")
    return controls


# broken copy for showing that the check fails: the flop nearest to a control output keeps its X
def break_netlist(design, level):
    module = design.modules[level]
    drivers = design.drivers(module)
    for port in control_outputs[level]:
        queue = [port]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for driver in drivers.get(net, []):
                if driver[0] == "assign":
                    queue.append(driver[1])
                if driver[0] != "cell" or driver[1].cell == lane_module:
                    continue
                instance = driver[1]
                if is_flop(instance.cell):
                    instance.pins["D"] = list(instance.pins[driver[2]])
                    print(f"INFO broken copy: {instance.name} feeds {driver[2]} back to D, nearest flop to {port}", flush=True)
                    return
                queue += [pin_bit(instance, pin, 0, module) for pin in instance.pins
                          if pin not in design.outputs_of(instance.cell)]
    raise CheckError("no flop found behind the control outputs")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(control_outputs))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", default="build/norm_lane/6_final.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", choices=["flop"], help="check a broken copy of the netlist instead")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        kit_files, kit_cells, modules, design = load_design(arguments.level, arguments.netlist, arguments.lane_netlist)
        if arguments.bad:
            break_netlist(design, arguments.level)
        bench = os.path.join(arguments.out, "reset_sim_tb.v")
        memories = memory_paths(modules, arguments.level)
        controls = write_reset_bench(bench, arguments.level, design_ports(modules, arguments.level), memories)
        print(f"INFO bench: {len(memories)} memories set to X, {reset_cycles} cycles in reset, "
              f"{settle_cycles} to settle, {judged_cycles} judged", flush=True)
        lines = simulate("icarus", kit_files, kit_cells, modules, arguments.level, bench, "reset_sim_tb", arguments.out)

        samples = {}
        data = None
        for line in lines:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "control":
                samples[int(fields[1])] = fields[2]
            elif len(fields) == 2 and fields[0] == "data":
                data = fields[1]
        total = reset_cycles + settle_cycles + judged_cycles
        if "reset done" not in lines or len(samples) != total or data is None:
            raise CheckError(f"simulation printed {len(samples)} of {total} samples")

        unknown = [cycle for cycle in range(total) if any(bit not in "01" for bit in samples[cycle])]
        settled = unknown[-1] + 1 if unknown else 0
        if settled < total:
            print(f"INFO every control output known from core cycle {settled} on, reset released at cycle {reset_cycles}", flush=True)
        failed = 0
        for index, port in enumerate(controls):
            bad = [cycle for cycle in range(total - judged_cycles, total) if samples[cycle][index] not in "01"]
            values = "".join(sorted({samples[cycle][index] for cycle in range(total - judged_cycles, total)}))
            if bad:
                failed += 1
                print(f"FAIL {port}: {samples[bad[0]][index]} in {len(bad)} of {judged_cycles} judged cycles", flush=True)
            else:
                print(f"PASS {port}: {values}", flush=True)
        unknown_data = sum(1 for bit in data if bit not in "01")
        print(f"INFO data outputs: {unknown_data} of {len(data)} bits X or Z at the end", flush=True)
        if failed:
            raise CheckError(f"{failed} control outputs X or Z")
    except CheckError as error:
        print(f"FAIL reset simulation: {error}", flush=True)
        print(f"reset simulation {arguments.level}: FAIL ({time.time() - started:.0f} s)", flush=True)
        sys.exit(1)
    print(f"reset simulation {arguments.level}: PASS, {len(controls)} control outputs known "
          f"({time.time() - started:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
