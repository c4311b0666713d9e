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
the edges, the logic between them, the M6 supply straps across. The top on
that lane after its ECO (runs/r17, 473.5 x 372.1 um) is in
`doc/images/norm_top_routed.png`, drawn by `flow/scripts/picture.tcl` from the
final database.

## Status

**Both levels pass sign-off** (runs/r17, `runs/signoff.csv`), built from an
empty build folder with the committed flow of commit `ba28915`, the top on
the lane of the same build:

- `signoff run signoff/norm_lane.toml --record`: SIGNOFF PASS, 28 checks
  passed, setup +29.8 ps and hold +7.7 ps (the same figures as runs/r14).
- `signoff run signoff/norm_top.toml --record`: SIGNOFF PASS, 29 checks
  passed, setup +10.8 ps and hold +4.7 ps, no pin over the slew limit, DRC,
  LVS, routing, IR drop (2.39%), crossings, equivalence, bench (16 of 16),
  gate-level runs (24 of 24), coverage, mutants, levels and the die-area
  goals passed.

**Release 1.0 is cut at commit `75686e7`** (see Release): from a clean
checkout of that commit in an empty build folder (runs/r18), `signoff run
--release` ended SIGNOFF PASS at both levels (lane 29 checks, top 30 checks),
with the figures of runs/r17 at every stage. Of the project's own checks,
scan shift, the reset simulation, the clock tree through the hierarchy, flat
timing across both levels (since commit `92c9c95`, runs/r18), the cell mix
and idle power (14.3% of full load) pass, and the stage margins at the lane.
The top's stage margins fail (its placement does not hold the lane's 60 and
30 ps) and stand in `signoff/pending` with their figures, as do the layer RC
correlation and the Murphi credit-window case. `make signoff` therefore does
not pass. Three attempts at the top's stage margins after the release
(`PLACE_CLOCK_MODEL=1`: placement timed with the tree's latencies, runs/r19;
the constraints read again after each trim and the last setup repairs on a
trial global route, runs/r20) reduced the endpoints over the margins but none
reached the 950 of 1,000 needed; they are not part of the release and the
flow builds without them by default. runs/r21 rebuilt the third attempt on a
new machine and took it through the ECO with no router marker for the first
time. A fourth attempt (runs/r22, flow of commit `786b928`) passes the top's
stage margins at global route for the first time (965 and 986 of 1,000) and
reaches 918 and 937 on its finished level, still short of 950; that level
also misses the slew limit at 18 pins, so it is not signed off. A fifth
attempt (runs/r23, flow of commit `b2fff70`: repairs split nets of more than
32 loads, and the ECO gets slew rounds after its reroute) passes the top's
stage margins on its finished level for the first time (993 and 981 of
1,000), but that level misses hold at SS by 8.4 ps at one receive slice
register and the slew limit at one pin, so `signoff run` fails it and it is
not signed off either (see Open items).

Figures come from the runs named in each row. "Lane run" is the lane built
from an empty build folder with the flow of commit `ba28915` and signed off
by `signoff run signoff/norm_lane.toml --record` (runs/r17), with the same
figures as the lane of runs/r14 (flow of commit `4290717`). "Top run" is the top
built on that lane in the same build folder, from the RTL of commit
`44353e5` and the flow of commit `ba28915` (runs/r17: placement, tree and
global route at eight threads, detailed route, ECO and finish at fourteen;
its ECO ran the script of commit `837b828`, which differs only where a level
has nothing to repair),
with the flow's figures unless the row says sign-off. "r16" is the same top
with the ECO's single far-load buffers (runs/r16), "r15" the top before the
RTL change (runs/r15).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (lane) | 1.0 GHz | +29.8 ps, TNS 0 | lane run, sign-off |
| hold at FF and SS (lane) | no violation | +7.7 ps at FF | lane run, sign-off |
| four-state reset simulation | control outputs known in reset | PASS at both levels (lane 10, top 12 outputs) | lane run, top run, `make reset-sim` |
| lane clock insertion from its pin, skew | 200 ps, 100 ps | 198.5 ps, 67.5 ps (SS, derated) | lane run, `make clock-tree-check` |
| top setup and hold, extracted | 1.0 GHz, no violation | sign-off: setup +10.8 ps, hold +4.7 ps (flow: +10.8 ps at SS, hold +4.7 ps at FF and +26.6 ps at SS after the ECO; -59.9 and -0.1 ps before it) | top run, sign-off |
| top setup and hold at global route | | +10.3 ps at SS, +12.0 ps at FF | top run |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | core_clk 565.8 ps and 84.5 ps, fabric_clk 278.9 and 71.2 ps; each lane 196.1 to 197.1 ps from its pin, PASS (r08: 609.4 and 126.5 ps) | top run, `make clock-tree-check` |
| flat timing across both levels | no violation | setup +4.4 ps at SS, +90.9 ps at TT; hold +26.8, +18.2 and +4.7 ps at SS, TT and FF; PASS, with the port references that sign-off takes (r17 before the fix: -10.5 ps at SS on 16 receive slice registers) | top run, `make flat-timing` at commit `92c9c95` (runs/r18) |
| lane DRC, LVS, routing | clean | clean; 0 router markers | lane run, sign-off |
| top DRC, LVS, routing | clean | clean: drc 3 of 3, lvs 7 of 7, routing 6 of 6; 0 router markers after the route and the ECO's reroute | top run, sign-off |
| slew, capacitance, fanout (lane) | Liberty limits | none over | lane run, sign-off |
| slew, capacitance, fanout (top) | Liberty limits | none over; electrical 13 of 13 (r16: two pins, worst 0.4266 ns; r15: five) | top run, sign-off |
| lane static IR drop | 0.5% | 0.357% | lane run, sign-off |
| top static IR drop | 2.5% | 2.39% on VDD, 2.33% on VSS (r08: 3.14% at the stacked clock roots) | top run, sign-off |
| power at SS, workload, memories included | for the record | lane 34.0 mW, top 283.8 mW | lane run, top run, sign-off |
| idle standard-cell power | at most 15% of full load | 14.3% (8.070 of 56.334 mW at SS), PASS (r15: 15.1%; r08: 31.7%) | top run, `make idle-power` |
| layer RC against OpenRCX, nets over 20 um | median 5%, 90% within 15% | stock table 4.9%, 84.2%; an estimate scaled by global-route usage gives 2.5%, 93.7% but is not adopted | lane run, runs/r12, pending |
| stage margins, 1,000 worst endpoints | 95% within the margin | lane: place 60 ps 999, tree 30 ps 991; top, against the same margins: place 609 (p95 173.5 ps), tree 896 (p95 45.7 ps), FAIL | lane run, top run, `make stage-margins` |
| top stage margins with the placement clock model | 95% within the margin | at global route: place 814 (p95 140.2 ps), tree 870 of 1,000 (the release's placement: 448 and 885); at detailed route before the ECO: place 643, tree 796 (release: 397 and 731); FAIL; its ECO stopped (GRT-0703 in the trim) | runs/r19, `make stage-margins STAGE_REFERENCE=grt` |
| top stage margins, third attempt (constraints read again after each trim, setup repairs of placement and tree on a trial global route) | 95% within the margin | at global route: place 848, tree 945 of 1,000; against its detailed route before the ECO: 735 and 841; FAIL. Its ECO completed: setup +10.3 ps at SS, hold +6.5 ps at FF (flow figures), one router marker; not finished or signed off | runs/r20, `PLACE_CLOCK_MODEL=1` |
| top stage margins, third attempt rebuilt on a new machine | 95% within the margin | on the finished level: place 866 (p95 187.5 ps), tree 932 of 1,000 (release: 609 and 896); at global route 529 and 745; FAIL. Routed with no marker after the ECO of commit `224c97a` and the fixes of `6172471`, finished: setup +7.2 ps at SS, hold -0.1 ps at FF, skew 100.6 ps (flow figures); no views or sign-off | runs/r21, `PLACE_CLOCK_MODEL=1` |
| top stage margins, fourth attempt (port budgets with the clock derate at placement, hold buffers behind the port buffers, electrical repairs on a trial global route) | 95% within the margin | at global route: place 965, tree 986 of 1,000, PASS; on the finished level: place 918 (p95 80.8 ps), tree 937 (p95 34.1 ps), FAIL. Finished with setup +27.1 ps at SS, hold +4.1 ps at FF, skew 80.0 ps, 5,822.5 um2, 0 router markers, but 18 pins over the slew limit (worst 358.5 ps): `signoff run` SIGNOFF FAIL on electrical (slew) and record, 27 checks passed | runs/r22, `PLACE_CLOCK_MODEL=1`, flow of commit `786b928` |
| top stage margins, fifth attempt (repairs split nets of more than 32 loads; ECO slew rounds after its reroute) | 95% within the margin | at global route: place 996, tree 822 of 1,000; on the finished level: place 993 (p95 25.4 ps), tree 981 (p95 18.6 ps), PASS. Finished with setup +18.6 ps at SS, hold +1.5 ps at FF but -7.0 ps at SS (flow figures), skew 96.2 ps, 5,867.8 um2, 0 router markers, 1 pin over the slew limit: `signoff run` SIGNOFF FAIL on slack (hold -8.4 ps at SS, -2.6 ps at TT, one register) and electrical (0.3215 ns) | runs/r23, `PLACE_CLOCK_MODEL=1`, flow of commit `b2fff70` |
| SLVT share, utilization | at most 28% | lane 2.5%, 54.6%; top 2.9%, 77.0% | lane run, top run, `make cell-mix` |
| die area | lane 16,000 um2, top 176,200 um2 | lane 15,956 um2, top 176,160 um2 | lane run sign-off, top floorplan |
| scan chains | under 1,300 flops each | lane 4 chains, 1,297 to 1,298 flops; top 40 chains, 49,375 flops, longest 1,298; scan shift PASS at both levels | lane run, top run, `make scan-sim` |
| lane latency, last beat to event | 14 cycles | 10 or 11 cycles | bench, every message without contention |
| events per 1,000 core cycles, both streams | at least 1995 | 2000 | bench `+test=workload` |
| wake-up from a stopped lane clock | for the record | first beat accepted after 1 core cycle, first event after 19 | bench `+test=idle_counters` |
| bench runs on RTL and netlists | every run passes | top 16 of 16, gate-level 24 of 24 (synthesized and final); lane 15 of 15, gate-level 24 of 24 | lane run, top run sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | runs/r15 |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.6% and 99.7% | runs/r13 |
| planned size | about 24,000 cells a lane, 207,000 in all | 26,183 a lane routed; top 37,203 routed with 4,283 hold buffers | lane run, top run |
| command path and lane pipeline models | no error, no deadlock | 844,236 and 2,555,472 states, no error | `make model` |

## Release

Release 1.0 is commit `75686e7`. Its build (runs/r18) made every hand-off
view from a clean checkout of that commit in an empty build folder; the flow
inputs of that commit are those of runs/r17. Release notes:
`doc/release-1.0.rst`.

| Step | Result | Run |
|---|---|---|
| `make lane-final` | the lane of runs/r17: 26,183 cells, 4,113.3 um2, setup +29.8 ps, hold +7.6 ps, no router marker | r18 |
| `signoff run signoff/norm_lane.toml --release` | SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults); setup +29.8 ps, hold +7.7 ps, 34.0 mW, die 15,956 um2 | r18 |
| top placement, tree, global route | the figures of runs/r17: +23.2, -104.6 and +10.3 ps | r18 |
| top detailed route | 0 markers; extracted setup -59.9 ps, hold -0.1 ps, as in runs/r17 | r18 |
| top ECO, finish, views | the ECO and finish of runs/r17: 37,203 cells, 5,993.3 um2, 4,283 hold buffers, setup +10.8 ps at SS, hold +4.7 ps at FF, 0 router markers; GDS, LEF, Liberty, SDC and manifest written | r18 |
| `signoff run signoff/norm_top.toml --release` | SIGNOFF PASS, 30 checks passed (not applicable: frozen, antenna, rebuilt, faults): setup +10.8 ps, hold +4.7 ps, DRC, LVS, routing, IR, bench 16 of 16, gatesim 24 of 24, coverage, mutants, levels and the die-area goals; 42 min | r18 |

Own checks on the release build: scan shift and reset simulation PASS at
both levels, flat timing PASS at SS, TT and FF, clock tree PASS, cell mix
PASS, idle power PASS (14.3%), lane stage margins PASS; the top's stage
margins FAIL (609 and 896 of 1,000) and the layer RC correlation FAIL (84.2%),
as in runs/r17. These are in `signoff/pending` with the Murphi credit-window
case, so `make signoff`, which needs every own check, does not pass on this
release:

- top stage margins, 609 and 896 of 1,000 within 60 and 30 ps (950
  needed): placement times the lanes' pins, the clock gates and the receive
  inputs with ideal clocks and without the tree's netlist (runs/r18);
- layer RC correlation, 84.2% of the lane's nets within 15% (90% needed):
  no per-layer table reaches 90%, and the estimate that does (93.7%) would
  change the kit's values (runs/r12);
- the Murphi credit window of 2: no port sequence is known that reaches the
  counterexample's state, so it has no directed bench run.

The build took 5 h 10 min on fifteen cores (the top's detailed route stage
1 h 50 min and its ECO 1 h 52 min at fourteen threads). The parts of `make
signoff` ran side by side rather than under `make signoff`, which was not run
as one command. The top's first release run on this build was cut off by the
end of a working session before its DRC had reported; the run was started
again on the same checkout and build folder, with nothing rebuilt in
between.

## RTL changes after the freeze

The RTL was frozen at commit `6bd4b09`. Four changes followed, each with its
reason:

- Commit `c652e1d`: the counter readout is registered by column of two lanes
  (the routed top's worst setup path, -115.9 ps, ran a 48-way select across
  the die), and each counter's reset is folded into its enable, so that
  synthesis gates its clock (the counters were 8.3 mW of idle clock power,
  runs/r10).
- Commit `c14235c`: `ahb_hreadyout` is high and `ahb_hresp` OKAY while
  `fabric_rst_n` is asserted, whatever `ahb_hready` does (the reset
  simulation left both unknown; AHB-Lite requires it), runs/r09. Its bus
  reset flop was merged by synthesis into the fabric reset synchronizer, a
  fault found by sign-off in runs/r15.
- Commit `44353e5`: the bus reset flop is `fabric_bus_in_reset`, a set flop
  whose inverse is the bus reset, so synthesis keeps it apart from the
  synchronizer's first stage; its function is unchanged (runs/r16).
- The bench follows the specification in three places: lookups of a key that
  a later ADD replaced in its slot (the gate-level core_reset failure,
  runs/r09), counter reads across a core reset, and new directed cases for a
  command to a stopping lane clock, early retire and the mutants that had
  survived (runs/r13). The pending run now also fills a lane's pending
  buffer to all 16 entries (runs/r15).

## Open items

- Stage margins of the top against the lane's: 609 of the 1,000 worst
  endpoints lose at most 60 ps from placement to route, 896 at most 30 ps
  from the tree; 950 are needed. The top's placement (+23.2 ps) and tree
  (-104.6 ps after its repair) do not reach the lane's margin (runs/r17).
  The placement clock model of runs/r19 (port buffers and gate copies at
  placement, the lanes', gates' and registers' clock latencies from the
  tree) took the tree stage's repair from -104.6 to -36.5 ps and placement
  to global route from 448 to 814 of 1,000 within 60 ps, and placement to
  detailed route (before the ECO) from 397 to 643; the receive inputs (hold
  buffers ahead of their port buffers, from taps trimmed at SS only) and the
  merge columns' long wires remain. Its routed level was 32 ps worse before
  the ECO (-92.2 ps), and its ECO stopped in the clock lines' trim with
  GRT-0703, for a reason not yet found (the same trim ran in runs/r18).
- Three attempts at the top's stage margins (runs/r19, r20) missed the
  950 of 1,000 needed; the best is 848 and 945 at global route (runs/r20).
  The same flow rebuilt on a new machine (runs/r21) placed identically but
  came out differently from the tree on, with 529 and 745 at global route;
  which of the two builds the flow gives is not settled. On runs/r21's
  finished level the margins are 866 and 932 of 1,000 (release: 609 and
  896), the best against a finished level and still a FAIL; the row stays
  in `signoff/pending`.
- The ECO of runs/r21 is the first on a top built with the placement clock
  model to end with no router marker: every net whose M6 and M7 guides meet
  in a tile where a lane's M6 shape ends gets both layers over that tile and
  its neighbours (commit `224c97a`; lane 1's M6 wall had shorted one net in
  runs/r15, r19, r20 and r21). It also exposed two defects, now fixed in
  the script: the net ahead of a clock stage that the trim takes out of a
  routed level was left without guides and so unrouted (commit `6172471`),
  and the session for such nets stopped on DRT-1231 with the other wires
  kept (commit `0979946`).
  On runs/r21 the two open tap lines were then given guides and the level
  routed again from its guides (0 violations) by a scratch script and
  finished: setup +7.2 ps at SS, but hold -0.1 ps at FF and skew 100.6 ps
  on the flow's figures, so it has no views or sign-off run.
- The fourth attempt at the top's stage margins (runs/r22) found three
  causes of the receive inputs' loss on runs/r21: hold buffers ahead of
  the port buffer that only the skid register's branch needed (91 ps), a
  wire across a lane that the tree stage buffered from the channel beside
  it (80 ps), and the clock derate on the port reference, which placement
  did not see (36 ps). With all three addressed and the electrical repairs
  on a trial global route, the margins pass at global route (965 and 986)
  and reach 918 and 937 on the finished level. The finished level is
  faster (worst 1,000 endpoints up to +141 ps), so the skid registers, which
  now carry the moved hold buffers, count among them. It has 18 pins over
  the slew limit (322 to 359 ps extracted), long wires over the lanes on M7;
  the six that were read had 165 to 239 ps on a global route, under the
  repairs' 240 ps, and the ECO's single slew pass left them. On the worst
  the extraction gives 1.8 times the flow's M7 capacitance, against a
  median of 1.15 over the top's 711 long M7 nets; the lane's RC
  correlation covers M1 to M6 only. Flat timing across both
  levels fails on that level at SS (-23.9 ps from `u_counters0/clock_runs`
  into lane 0's `rx_tready` register), while the clock tree and cell mix
  checks pass (runs/r22). Neither the new flow nor that level is in a release.
- The fifth attempt (runs/r23) caps fanout at 32 in every repair (the
  merge column's select had 114 loads on one buffer, which the ECO split at
  a cost of 48 ps) and repairs the pins still over the slew limit after the
  ECO's reroute in up to two rounds (15 pins over, then 5, then 1). Its
  finished level passes the stage margins (993 and 981 of 1,000) but fails
  sign-off on hold at SS (-8.4 ps, `rx7_tdata[54]` to its skid register,
  clocked 85.6 ps after the port reference) and one slew pin (0.3215 ns):
  the ECO repairs hold only before its reroute, and each reroute from the
  guides gives some long wires new neighbours. From the tree stage to
  global route, 822 of 1,000 stayed within 30 ps on that build (166 `counts` registers
  behind the core reset's buffer chain, 36 ps slower on the global route
  than on the tree stage's trial route, not read further).
- Most of the top's hold buffers at global route start at input ports,
  because the taps trimmed at SS come up to 50 ps after the input reference
  register at FF; the ECO takes those on failing setup paths off on
  extracted parasitics, and the cause before routing stands (runs/r15).
- The layer RC correlation (`signoff/pending`, runs/r12).
- The credit window of 2 from the Murphi model has no directed bench case
  (`signoff/pending`). Top mutant 105 needs a reset that reaches a lane for a
  single edge, which only `test_mode` high gives, outside the specified modes
  (runs/r15).
- `make signoff` does not pass while the top's stage margins and the layer
  RC correlation fail; it has not been run as one command on a clean build.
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

`make ... PLACE_CLOCK_MODEL=1` builds the top with the placement clock
model of runs/r19 (off by default, and not in release 1.0), and `make
stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt` judges the stage
margins at global route.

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
