# NORM

NORM is the symbol lookup and event normalizer of the feed-handler ASIC. Eight
lanes, one for each venue feed, take 64-bit AXI4-Stream messages from the
25GbE receive paths, extract symbol, side, price and quantity, look the symbol
up in a 4-way hashed table, check the instrument's subscription, rescale the
price to 64-bit fixed point and emit a 128-bit event. The top merges the lanes
onto two event streams toward the host DMA, broadcasts table updates and holds
a 32-bit AHB-Lite slave. The block is built on the ASAP7 PDK at 1.0 GHz with
the team's own Yosys and OpenROAD flow: `norm_lane` is hardened once and placed
eight times in `norm_top`.

![norm_top placed](doc/images/norm_top_placed.png)

The picture is the placed top (a density map of its own cells between the
eight lane abstracts); `doc/images/norm_lane_placed.png` is the placed lane.

## Status

The design is **not signed off**. The full-size RTL passes its testbench and
both levels are placed on their planned floorplans with setup met at SS. The
lane has been routed and run through `signoff` once (runs/r04: DRC, LVS,
equivalence, gate-level simulation, coverage, power and IR drop pass; slew,
2.6 ps of hold, four M4 spacing markers and clock slew at TT fail). The top's
clock tree, routing and GDS, and the full `signoff run` at the top, are the
next work. The figures below come from commit `1db0532` unless a row says
otherwise. Items not yet met stand in `tb/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, placed setup WNS at SS (lane) | 1.0 GHz, WNS >= -50 ps at placement | +30.8 ps, TNS 0 | `make lane-place`, commit `e676e6a`, runs/index |
| core and fabric clock, placed setup WNS at SS (top) | 1.0 GHz and 400 MHz, WNS >= -50 ps at placement | +24.7 ps, TNS 0 | `make top-place`, runs/r03 |
| lane latency, last beat to event | 14 cycles | 10 or 11 cycles (lane); at most 14 at the top's ports, against 17 | bench, every message without contention |
| events per 1,000 core cycles, both streams | at least 1995 | 2000 | bench `+test=workload` |
| planned size | about 24,000 cells a lane, 207,000 placed in all | 24,010 a lane (`e676e6a`), 31,243 top, 223,323 in all | placement, runs/r01 |
| lane utilization, aspect | 52%, about 1.5:1 | 51.9% at floorplan, 52.8% placed; 103.7 x 153.9 um | `scripts/check_floorplan.py` |
| channels between partitions | at most 12 um | 12.000, 11.976 and 12.000 um; 11.988 um between rows | top placement |
| SLVT share | at most 28% at each level | 0% placed at both levels | placement report |
| scan chains | under 1,300 flops each | lane 1,297 to 1,298 (four chains) | `scripts/check_floorplan.py` |
| command path and lane pipeline models | no error, no deadlock | 844,236 and 2,555,472 states, no error | `make model` |
| bench runs on the RTL | every run passes | 12 of 12 at both levels | `signoff run --only bench`, commit `a35079f` |
| mutants caught, all modules and control | 26 of 30, 14 of 20 | lane 27 of 30 and control passing; top 21 of 30 (pending), control passing | `signoff run --only mutants`, commit `a35079f` |
| lane static IR drop | 0.5% | 0.357% on the first routed lane | runs/r04 |
| clock skew and insertion, IR drop, idle power, layer RC, stage margins, DRC, LVS | see the specification | not measured yet | open |

## Open items

- Clock trees, routing, GDS, the hand-off views and `signoff run` in full at
  both levels. `make lane-final` runs the first version of the back-end
  scripts (`flow/scripts/cts.tcl`, `route.tcl`, `finish.tcl`), which took the
  lane to GDS once (runs/r04); the top has not been routed.
- The top's mutants (21 of 30 caught, 26 needed) and the Murphi models'
  counterexamples as bench runs of their own, in `tb/pending`.
- The project's own scripts for scan shift, four-state reset simulation, flat
  timing, skew and insertion, idle power, layer RC and stage margins.
- Coverage at 90% of lines and branches (in CI from RTL freeze).
- The top synthesizes to about twice the plan's 15,000 cells; see runs/r01.

## Building

`make lane-place` and `make top-place` build the two levels to placement in
`build/` (synthesis, floorplan, power grid, scan swap, placement with chain
stitching; the top on the lane's abstract). `make model` runs the Murphi
models (outside CI; it installs nothing, so `apt-get install rumur` first).
A stage reruns only when the content of its inputs changes.

The test command is `make test`, which `.ci/run` calls. It runs the
function checks of `signoff` at both levels (lock, design, bench, mutants),
the lane's flow through placement, which fails on an unconstrained endpoint,
an unmatched constraint, an illegal macro or an unconnected supply, the
floorplan and scan check, and `signoff run --early` at both levels, and closes
with a count of passed and failed steps.

## Tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, KLayout, tcllib, and the ASAP7 kit as installed under `$FLOW_HOME`
and `$PDK_ROOT`. `make picture` needs `xvfb-run` (Debian's `xvfb`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `norm_pkg.sv`, the lane in `rtl/lane/`, the top in `rtl/top/` |
| `tb/` | the top-level testbench and the transaction-level reference model |
| `model/` | the memory's behavioural model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` for the flow) |
| `flow/` | kit set-up, one configuration per level, one script per stage |
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the specification: interface, architecture, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
