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
the edges, the logic between them, the M6 supply straps across. The top after
detailed routing on that lane, before its ECO (runs/r14, 473.5 x 372.1 um),
is in `doc/images/norm_top_routed.png`, drawn by `flow/scripts/picture.tcl`
from the routed database.

## Status

The design is **not signed off**. The lane is: `signoff run
signoff/norm_lane.toml --record` gave SIGNOFF PASS with 28 checks passed on
the lane built in a clean build folder from the flow of commit `4290717`
(runs/r14, `runs/signoff.csv`), and its own checks pass. The top has been
rebuilt on that lane with a new clock distribution (a trunk for the taps,
shared delay, trims after the tree, at global route and in the ECO; runs/r11)
and the counter readout registered by column. It reached global route at +7.0
ps of setup and +9.7 ps of hold with 4,400 hold buffers, and detailed routing
ended with two router markers. On extracted parasitics it misses setup by
62.8 ps at SS and hold by 11.7 ps at FF (115.9 and 19.2 ps in runs/r08); the
ECO repair on extracted parasitics does not yet complete on it (see Open
items), so the top has no sign-off run on this layout. Every miss stands in
`signoff/pending`.

Figures come from the runs named in each row. "Lane run" is the lane built
from the flow of commit `4290717` and signed off by `signoff run
signoff/norm_lane.toml --record` (runs/r14; its netlist, DEF and views are
identical to those of the build from commit `2f71492`). "Top run" is the top
built with the flow of commit `4290717` on that lane (runs/r14), its figures
from the flow's own reports; "r08" is the previous routed top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (lane) | 1.0 GHz | +29.8 ps, TNS 0 | lane run, sign-off |
| hold at FF and SS (lane) | no violation | +7.7 ps at FF | lane run, sign-off |
| lane clock insertion from its pin, skew | 200 ps, 100 ps | 198.5 ps, 67.5 ps (SS, derated) | lane run, `make clock-tree-check` |
| top setup and hold, extracted | 1.0 GHz, no violation | setup -62.8 ps at SS (TNS -4,470 ps), hold -11.7 ps at FF, before the ECO repair (r08: -115.9 and -19.2 ps) | top run, flow |
| top setup and hold at global route | | +7.0 ps at SS, +9.7 ps at FF (r08: -46.6 and +11.0 ps) | top run, flow |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | 575.0 ps and 108.8 ps extracted, 584.6 and 82.8 ps at global route; the lanes' pins 38.7 ps apart extracted (r08: 596.8 and 117.4 ps, 40.8 ps) | top run, flow |
| lane DRC, LVS, routing | clean | clean; 0 router markers | lane run, sign-off |
| top routing | clean | 2 router markers (M6 shorts against a lane obstruction) | top run |
| slew, capacitance, fanout (lane) | Liberty limits | none over | lane run, sign-off |
| lane static IR drop | 0.5% | 0.357% | lane run, sign-off |
| top static IR drop | 2.5% | 3.14% in r08 at the stacked clock roots, which the trunk removes; not yet measured on the new layout | r08 |
| lane power at SS, workload | for the record | 34.0 mW | lane run, sign-off |
| idle standard-cell power | at most 15% of full load | 31.7% on r08 (22.4 of 70.6 mW); the counters are now gated and the feed lines replaced, not yet measured | runs/r10 |
| layer RC against OpenRCX, nets over 20 um | median 5%, 90% within 15% | stock table 4.9%, 84.2%; an estimate scaled by global-route usage gives 2.5%, 93.7% but is not adopted | lane run, runs/r12, pending |
| stage margins, 1,000 worst lane endpoints | 95% within the margin | place 60 ps: 999; tree 30 ps: 991 | lane run, `make stage-margins` |
| SLVT share, utilization (lane) | at most 28% | 2.5%, 54.6% | lane run, `make cell-mix` |
| die area | lane 16,000 um2, top 176,200 um2 | lane 15,956 um2, top 176,160 um2 | lane run sign-off, top floorplan |
| scan chains | under 1,300 flops each | lane 1,297 to 1,298, scan shift PASS; top six core chains and two fabric chains | lane run `make scan-sim`, top placement |
| lane latency, last beat to event | 14 cycles | 10 or 11 cycles | bench, every message without contention |
| events per 1,000 core cycles, both streams | at least 1995 | 2000 | bench `+test=workload` |
| wake-up from a stopped lane clock | for the record | first beat accepted after 1 core cycle, first event after 19 | bench `+test=idle_counters` |
| bench runs on RTL and netlists | every run passes | 12 of 12 at both levels; gate-level 24 of 24 (lane) | lane run; top function runs of the helpers' branches |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 30 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | runs/r13 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.6% and 99.7% | runs/r13 |
| planned size | about 24,000 cells a lane, 207,000 in all | 26,183 a lane routed; top 29,189 placed, 37,477 at global route with 4,400 hold buffers (r08: 42,778 and 5,940) | lane run, top run |
| command path and lane pipeline models | no error, no deadlock | 844,236 and 2,555,472 states, no error | `make model` |

## RTL changes after the freeze

The RTL was frozen at commit `6bd4b09`. Three changes followed, each with its
reason:

- Commit `c652e1d`: the counter readout is registered by column of two lanes
  (the routed top's worst setup path, -115.9 ps, ran a 48-way select across
  the die), and each counter's reset is folded into its enable, so that
  synthesis gates its clock (the counters were 8.3 mW of idle clock power,
  runs/r10).
- Commit `c14235c`: `ahb_hreadyout` is high and `ahb_hresp` OKAY while
  `fabric_rst_n` is asserted, whatever `ahb_hready` does (the reset
  simulation left both unknown; AHB-Lite requires it), runs/r09.
- The bench follows the specification in three places: lookups of a key that
  a later ADD replaced in its slot (the gate-level core_reset failure,
  runs/r09), counter reads across a core reset, and new directed cases for a
  command to a stopping lane clock, early retire and the mutants that had
  survived (runs/r13).

## Open items

- The top's ECO repair on extracted parasitics (setup -62.8 ps at SS, hold
  -11.7 ps at FF, skew 108.8 ps with the lanes' pins 38.7 ps apart, 25 slew
  pins, two router markers) has not completed. It stopped six times on
  resizer and global-router faults, each avoided in turn, and the seventh run
  got through its repairs (444 cells resized, 36 hold buffers, the clock lines
  trimmed, 1,425 nets to route again) but its router stopped halfway through
  its first pass with 5,362 markers on a resized register without a pin access
  point (DRT-1231), runs/r14. The ECO repairs setup by sizing alone and leaves
  slew to the report, because the repairs that build on global routes cannot
  run on the routed top, and its router works over the whole die. `make
  final` on the top stops there, so the top has no finish, views, full
  sign-off or own checks (flat timing, clock tree, scan and reset simulation,
  idle power, IR drop) on this layout.
- Of the top's 4,400 hold buffers at global route, 3,450 start at input
  ports (3,565 of 5,940 in r08). An input is timed from a reference register
  at the mean arrival, and at FF the taps trimmed at SS come up to 50 ps after
  it, because lines of wire and lines of cells scale apart between corners.
  Scan paths between registers now take 353 (747 in r08), other register
  paths 176 (887), paths from logic 95 (471) and from the lanes 320 (175).
- The block gates' lines are still one line per lane from the crossing; their
  pins spread from 12.7 ps at global route to 38.7 ps extracted.
- A margin table for the top is not yet recorded; `make stage-margins
  STAGE_LEVEL=norm_top` measures it once the top is routed and extracted.
- The layer RC correlation (`signoff/pending`, runs/r12).
- The credit window of 2 from the Murphi model has no directed bench case
  (`signoff/pending`); a lane's sixteenth pending entry and a one-edge lane
  reset in test mode are not reached by the bench (runs/r13).
- The top synthesizes to about twice the plan's 15,000 cells; see runs/r01.

## Building

`make lane-final` builds the lane from RTL to GDS and its hand-off views in
`build/norm_lane/` (synthesis, floorplan, power grid, scan swap, placement with
chain stitching, clock tree, routing, ECO, finish, and LEF and Liberty for each
corner, each written in a session of its own). Global and detailed routing
are stages of their own (`grt`, `route`), so a detailed route starts again from
the saved global route. `make top-place` and
`make top-final` build the top on the routed lane's views; with
`LANE_VIEW=abstract` the top uses the lane's abstract from placement. The
netlist (`6_final.v`), SPEF (`6_final.spef`), GDS (`6_final.gds`), LEF and
Liberty (`views/`) and the SDC by mode (`views/sdc/`) are the hand-off views.
A stage reruns only when the content of its inputs changes.

The project's own checks: `make sim-checks` (scan shift through every chain
and the four-state reset simulation, both levels), `make timing-checks` (flat
timing across the hierarchy per corner, clock skew and insertion, stage
margins, SLVT share and utilization) and `make power-rc` (idle power and the
layer RC correlation). `make signoff` builds both levels to GDS, runs
`signoff run` in full on each and then those checks, and fails unless every
part passes. `make model` runs the Murphi models (outside CI; it
installs nothing, so `apt-get install rumur` first).

`make views` also writes `views/manifest.json` beside each level's hand-off
views, with each file's checksum and the commit it came from. `make
power-groups` splits idle and full-load power by group and unit (runs/r10).

The test command is `make test`, which `.ci/run` calls. It runs the
function checks of `signoff` at both levels (lock, design, bench, mutants,
coverage), the check that each side of the command FIFO is cleared only at
its own clock edge (`make fifo-reset-check`), the lane's flow through
placement, which fails on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply, the floorplan and scan check,
`signoff run --early` at both levels, and the check that no stage script names
a level or an instance (`make flow-generic-check`), and closes with a count of
passed and failed steps. The flow is described in `doc/flow.rst`.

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
