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

The design is **not signed off**. The lane is: `signoff run
signoff/norm_lane.toml` gave SIGNOFF PASS with 27 checks passed on the lane
built with a tie cell for each constant load (runs/r07). The top is placed,
clock-treed and globally routed on the routed lane's views with no overflow;
detailed routing ended with no marker, and its GDS (the lane's merged in) and hand-off views come from make (runs/r08). Its first full `signoff run` ended FAIL with 23 checks passed, among them DRC, LVS, routing, equivalence, crossings, bench, coverage and mutants; it misses setup by 115.9 ps at SS, hold by 19.2 ps at FF, 46 slew pins and static IR drop (3.14% against 2.5%), and the core_reset run fails at gate level. Every miss stands in `signoff/pending`. The RTL is frozen at commit `6bd4b09` (see below). Open
items stand in `signoff/pending`.

Figures come from the runs named in each row. "Lane run" is the lane built
with the flow of commit `199dfc9` and signed off by
`signoff run signoff/norm_lane.toml --record` (runs/r07, recorded in
`runs/signoff.csv`). "Top run" is the top built with the flow of commit
`cef68d8` on the views of the lane of commit `f6dc344`, the lane of runs/r05
with its single tie cell (runs/r08).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (lane) | 1.0 GHz | +29.8 ps, TNS 0 | lane run, sign-off |
| hold at FF and SS (lane) | no violation | +7.7 ps at FF, +25.0 ps at SS | lane run, sign-off |
| lane clock insertion from its pin, skew | 200 ps, 100 ps | 198.5 ps, 67.5 ps (SS, derated) | lane run, `make clock-tree-check` |
| clock skew and insertion through the hierarchy | 100 ps, 600 ps | 609.4 ps insertion and 126.5 ps skew on the routed top; 573.1 and 97.3 ps at global route (flow) | top run |
| top setup and hold | 1.0 GHz, no violation | setup -115.9 ps at SS, hold -19.2 ps at FF (sign-off, extracted); flat across both levels the same at SS and -19.5 ps hold at FF | top run |
| lane DRC, LVS, routing | clean | clean; 0 router markers | lane run, sign-off |
| top routing | clean | 0 router markers; DRC, LVS and routing pass at sign-off | top run |
| slew, capacitance, fanout (lane) | Liberty limits | none over | lane run, sign-off |
| lane static IR drop | 0.5% | 0.357% (2.25 mV) | lane run, sign-off |
| lane power at SS, workload | for the record | 34.0 mW, 30.3 mW of it the six memories | lane run, sign-off |
| idle standard-cell power | at most 15% of full load | 6.7% (estimate: routed lane, placed top) | `make idle-power`, commit `58fd343` |
| layer RC against OpenRCX, nets over 20 um | median 5%, 90% within 15% | median 4.9%, 84.2% within 15% | lane run, `make rc-correlation`, pending |
| stage margins, 1,000 worst lane endpoints | 95% within the margin | place 60 ps: 999; tree 30 ps: 991 | lane run, `make stage-margins` |
| SLVT share | at most 28% at each level | lane 2.5%; top 2.4% at global route | lane run `make cell-mix`, top run |
| lane utilization, aspect | 52%, about 1.5:1 | 51.9% at floorplan, 54.6% routed; 103.7 x 153.9 um | lane run |
| scan chains | under 1,300 flops each | lane 1,297 to 1,298 (four chains); top 1,124 to 1,125 (six core chains) and 455 (two fabric chains) | lane run `make scan-sim`, top run placement |
| lane latency, last beat to event | 14 cycles | 10 or 11 cycles | bench, every message without contention |
| events per 1,000 core cycles, both streams | at least 1995 | 2000 | bench `+test=workload` |
| bench runs on RTL and netlists | every run passes | 12 of 12 at both levels; gate-level 24 of 24 (lane) | sign-off bench and gatesim, lane run |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 29 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | sign-off mutants, lane run and top function run |
| coverage, lines and branches | 90% | lane 100% and 100%; top 100% and 100% | sign-off coverage, lane run and top function run |
| planned size | about 24,000 cells a lane, 207,000 in all | 26,183 a lane routed; top 30,654 placed, 42,778 at global route with 5,940 hold buffers | lane run, top run |
| command path and lane pipeline models | no error, no deadlock | 844,236 and 2,555,472 states, no error | `make model` |

"Top function run" is `signoff run signoff/norm_top.toml --only
lock,design,bench,mutants,coverage` on the RTL of commit `6bd4b09`, run with
the top run.

## RTL freeze

The RTL is frozen at commit `6bd4b09`, the reset and command-link change that
the second review of the plan called for. The lane's RTL has not changed since
commit `6533c28` but for a comment. From here on an RTL change needs a reason
from a report, a review finding or a failing test, and coverage runs in CI.

## Open items

- The top's sign-off (runs/r08): setup, hold, slew, static IR drop and the
  gate-level core_reset run fail, and the lane's check of the top (levels)
  stays open until the top is built on the signed-off lane. The top was built
  on the lane of commit `f6dc344`, before each constant load got its own tie
  cell. Its own checks fail on clock insertion and skew, idle power (31.7%),
  flat timing and the AHB outputs in the reset simulation; its scan shift
  simulation passes (40 chains, 49,183 flops).
- The top's clock through the hierarchy: the lanes' clock pins spread by 5 ps
  after the tree and by 28 ps at global route, because the gates and taps are
  trimmed on placement parasitics. Trimming them again on global-route
  parasitics is the next step.
- The top's hold buffers: 5,249 after the tree, against 11,520 before the
  chains were stitched by tap, and 5,940 at global route. Of the 2,455 chains
  of hold buffers after the tree, about 1,200 start at input ports or their
  port buffers and 760 at the top's registers.
- The top routes at -50 ps of setup at global route this pass (its
  configuration), and its ECO repair is off; the lane's ECO repair has not yet
  routed clean (runs/r05).
- The layer RC correlation (`signoff/pending`): a per-layer table fitted to
  extraction reached 87.5% of nets within 15% and no per-layer table more
  than 88.8% (runs/r07).
- The stage margins are recorded in `flow/config/norm_lane.margins.tcl`; the
  repairs after placement and after the tree still use 20 and 10 ps.
- The Murphi models' counterexamples are bench cases only in part
  (`signoff/pending`).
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
