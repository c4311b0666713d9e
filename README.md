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

![norm_lane routed](doc/images/norm_lane_routed.png)

The picture is the routed lane (103.7 x 153.9 um): the two memory columns at
the edges, the logic between them, the M6 supply straps across. The placed
top is in `doc/images/norm_top_placed.png`.

## Status

The design is **not signed off**. The lane is routed and passes every check of
`signoff run` but one: two pins in the rescale stand 11 ps over the 0.32 ns
slew limit (runs/r05). The top is placed, clock-treed and globally routed on
the routed lane's views with no overflow, 11.9 ps short of setup at SS and
4.2 ps of hold at FF (runs/r06); its detailed routing, GDS and full sign-off
run are the open work. The RTL is
frozen at commit `6bd4b09` (see below). Open items stand in `signoff/pending`.

Figures come from the runs named in each row. "Lane run" is the lane built
with the flow of commit `e1d2a74` and signed off by
`signoff run signoff/norm_lane.toml --record` (runs/r05, recorded in
`runs/signoff.csv`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (lane) | 1.0 GHz | +17.7 ps, TNS 0 | lane run, sign-off |
| hold at FF and SS (lane) | no violation | +7.7 ps at FF, +21.6 ps at SS | lane run, sign-off |
| lane clock insertion from its pin, skew | 200 ps, 100 ps | 197.2 ps, 66.5 ps (SS, derated) | lane run, `make clock-tree-check` |
| clock skew and insertion through the hierarchy | 100 ps, 600 ps | 114.7 ps and 590.0 ps at the top's global route (flow figures) | runs/r06, open |
| lane DRC, LVS, routing | clean | clean; 0 router markers | lane run, sign-off |
| slew, capacitance, fanout (lane) | Liberty limits | 2 pins over slew (0.331 ns against 0.32) | lane run, pending |
| lane static IR drop | 0.5% | 0.357% (2.25 mV) | lane run, sign-off |
| lane power at SS, workload | for the record | 34.0 mW, 30.4 mW of it the six memories | lane run, sign-off |
| idle standard-cell power | at most 15% of full load | 6.7% (estimate: routed lane, placed top) | `make idle-power`, commit `58fd343` |
| layer RC against OpenRCX, nets over 20 um | median 5%, 90% within 15% | median 4.7%, 83.6% within 15% | lane run, `make rc-correlation`, pending |
| stage margins, 1,000 worst lane endpoints | 95% within the margin | place 60 ps: 997; tree 30 ps: 991 | lane run, `make stage-margins` |
| SLVT share | at most 28% at each level | lane 2.5%; top 1.9% at global route | lane run `make cell-mix`, runs/r06 |
| lane utilization, aspect | 52%, about 1.5:1 | 51.9% at floorplan, 54.6% routed; 103.7 x 153.9 um | lane run |
| scan chains | under 1,300 flops each | lane 1,297 to 1,298 (four chains); top 1,123 and 451 to 452 | `make scan-sim` |
| lane latency, last beat to event | 14 cycles | 10 or 11 cycles | bench, every message without contention |
| events per 1,000 core cycles, both streams | at least 1995 | 2000 | bench `+test=workload` |
| bench runs on RTL and netlists | every run passes | 12 of 12 at both levels; gate-level 24 of 24 (lane) | sign-off bench and gatesim, lane run |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 29 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | sign-off mutants, lane run and commit `a6ea293` |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.3% and 98.2% (before `a6ea293`) | sign-off coverage |
| planned size | about 24,000 cells a lane, 207,000 in all | 26,156 a lane routed; top 30,654 placed, 50,216 at global route with 13,404 hold buffers | lane run, runs/r06 |
| command path and lane pipeline models | no error, no deadlock | 844,236 and 2,555,472 states, no error | `make model` |

## RTL freeze

The RTL is frozen at commit `6bd4b09`, the reset and command-link change that
the second review of the plan called for. The lane's RTL has not changed since
commit `6533c28` but for a comment. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and coverage runs in CI.

## Open items

- The top's routing, GDS, hand-off views and full `signoff run`. The top is
  clock-treed on the routed lane's views with the eight lane gates at the root;
  its setup and the number of hold buffers on the scan paths are still being
  closed.
- Two slew pins in the lane's rescale (`signoff/pending`). The ECO stage
  passes a level that meets setup and hold through unchanged; its repair has
  not yet routed clean (runs/r05).
- The layer RC correlation: the flow's M4 and M5 capacitance is 29% and 17%
  high, and nets at memory pins scatter most (`signoff/pending`).
- The stage margins are recorded in `flow/config/norm_lane.margins.tcl`; the
  repairs after placement and after the tree still use 20 and 10 ps.
- Flat timing, the clock check through the hierarchy, idle power and the
  scan and reset simulations at the top wait for the routed top.
- The Murphi models' counterexamples are bench cases only in part
  (`signoff/pending`).
- The top synthesizes to about twice the plan's 15,000 cells; see runs/r01.

## Building

`make lane-final` builds the lane from RTL to GDS and its hand-off views in
`build/norm_lane/` (synthesis, floorplan, power grid, scan swap, placement with
chain stitching, clock tree, routing, ECO, finish, and LEF and Liberty for each
corner, each written in a session of its own). `make top-place` and
`make top-final` build the top on the routed lane's views; with
`LANE_VIEW=abstract` the top uses the lane's abstract from placement. The
netlist (`6_final.v`), SPEF (`6_final.spef`), GDS (`6_final.gds`), LEF and
Liberty (`views/`) and the SDC by mode (`views/sdc/`) are the hand-off views.
A stage reruns only when the content of its inputs changes.

The project's own checks: `make sim-checks` (scan shift through every chain
and the four-state reset simulation, both levels), `make timing-checks` (flat
timing across the hierarchy per corner, clock skew and insertion, stage
margins, SLVT share and utilization) and `make power-rc` (idle power and the
layer RC correlation). `make model` runs the Murphi models (outside CI; it
installs nothing, so `apt-get install rumur` first).

The test command is `make test`, which `.ci/run` calls. It runs the
function checks of `signoff` at both levels (lock, design, bench, mutants,
coverage), the lane's flow through placement, which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected supply,
the floorplan and scan check, and `signoff run --early` at both levels, and
closes with a count of passed and failed steps.

## Tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. The flow needs Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, tcllib, and the ASAP7 kit as installed
under `$FLOW_HOME` and `$PDK_ROOT`. The pictures need `xvfb-run` (Debian's
`xvfb`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `norm_pkg.sv`, the lane in `rtl/lane/`, the top in `rtl/top/` |
| `tb/` | the top-level testbench and the transaction-level reference model |
| `model/` | the memory's behavioural model and the Murphi models |
| `constraints/` | SDC by level and mode (`func`, `shift`, and `flow` for the flow) |
| `flow/` | kit set-up, one configuration per level, the margin table, one script per stage |
| `scripts/` | the project's own checks: floorplan, scan, reset, timing, power, RC |
| `tests/cases/` | inputs that the checks use |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification: interface, architecture, review table, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures |
