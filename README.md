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
that lane after its ECO (runs/r25, 473.5 x 372.1 um) is in
`doc/images/norm_top_routed.png`, drawn by `flow/scripts/picture.tcl` from the
final database.

## Status

Figures come from runs/r25, whose views are the hand-off: the lane of
runs/r24 (its RTL and flow inputs unchanged since runs/r17) and the top
rebuilt on it from the RTL of commit `eee079c` with the flow of commit
`26a5fc3`, both signed off with `--record` (`runs/signoff.csv`) with the
bench of commit `615f746` (record: `runs/r25_hresp_reset_pin_trim.rst`):

- `signoff run signoff/norm_lane.toml --record`: SIGNOFF PASS, 28 checks
  passed, setup +29.8 ps and hold +7.7 ps.
- `signoff run signoff/norm_top.toml --record`: SIGNOFF PASS, 29 checks
  passed, setup +10.2 ps and hold +6.4 ps, no pin over the slew limit, DRC,
  LVS, routing, IR drop (2.39%), crossings, equivalence, bench (16 of 16),
  gate-level runs (24 of 24), coverage, mutants, levels and the die-area
  goals passed.

Of the project's own checks on that build, scan shift, the reset
simulation, flat timing at SS, TT and FF, the clock tree at both levels
(core_clk skew 91.3 ps), the cell mix and idle power (14.5%) pass. These
fail and stand in `signoff/pending` with their figures:

- the stage margins at both levels, judged against the margins that the
  stages repair to (20 ps after placement, 10 ps after the tree): lane 556
  and 815 of 1,000 within them, top 455 and 854 (950 needed);
- the layer RC correlation (runs/r12) and the Murphi credit-window case,
  as before; neither was run again on this build.

`make signoff` therefore does not pass. Release 1.0 (commit `75686e7`,
runs/r18) is the last build signed off with `--release`; it has the RTL
before commit `77a3183`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV (lane) | 1.0 GHz | +29.8 ps, TNS 0 | r25, lane sign-off |
| hold at FF and SS (lane) | no violation | +7.7 ps at FF, +25.0 ps at SS | r25, lane sign-off |
| top setup and hold, extracted | 1.0 GHz, no violation | sign-off: setup +10.2 ps, hold +6.4 ps at FF, +31.3 and +17.6 ps at SS and TT (flow: setup +10.2 ps at SS after the ECO, -78.5 ps before it) | r25, top sign-off |
| top setup and hold at global route | | +10.8 ps at SS, +11.9 ps at FF | r25, flow |
| four-state reset simulation | control outputs known in reset | PASS at both levels (top 12 outputs) | r25, `make sim-checks` |
| scan chains | under 1,300 flops each | lane 4 chains, 5,191 flops, longest 1,298; top 40 chains, 49,376 flops, longest 1,298; scan shift PASS at both levels | r25, `make sim-checks` |
| lane clock insertion from its pin, skew | 200 ps, 100 ps | 198.5 ps, 67.5 ps (SS, derated) | r25, `make clock-tree-check` |
| clock insertion and skew through the hierarchy | 600 ps, 100 ps | core_clk 536.3 ps and 91.3 ps; fabric_clk 190.6 and 20.2 ps; each lane 196.1 to 197.2 ps from its pin; PASS | r25, `make clock-tree-check` |
| flat timing across both levels | no violation | setup +10.2 ps at SS, +142.0 ps at TT; hold +31.3, +17.6 and +3.2 ps at SS, TT and FF; PASS | r25, `make flat-timing` |
| DRC, LVS, routing (both levels) | clean | clean at both levels (drc 3 of 3, lvs 7 of 7, routing 6 of 6 each); 0 router markers after the ECO's reroute (1 after the top's detailed route, cleared there) | r25, sign-off |
| slew, capacitance, fanout | Liberty limits | none over at either level (electrical 13 of 13 each); the top's worst slew 0.317 of 0.32 ns at SS | r25, sign-off |
| static IR drop | lane 0.5%, top 2.5% | lane 0.357%; top 2.39% | r25, sign-off |
| power at SS, workload, memories included | for the record | lane 34.0 mW, top 283.7 mW | r25, sign-off |
| idle standard-cell power | at most 15% of full load | 14.5% (8.106 of 56.038 mW at SS), PASS | r25, `make idle-power` |
| stage margins, 1,000 worst endpoints | 95% within the margin that each stage repairs to (20 ps after placement, 10 ps after the tree) | lane: place 556 (p95 52.2 ps), tree 815 (p95 24.2 ps); top: place 455 (p95 98.7 ps, 172 endpoints not found at placement), tree 854 (p95 36.7 ps); FAIL | r25, `make stage-margins`, pending |
| layer RC against OpenRCX, nets over 20 um | median 5%, 90% within 15% | stock table 4.9%, 84.2%; an estimate scaled by global-route usage gives 2.5%, 93.7% but is not adopted | runs/r12, pending |
| SLVT share, utilization | at most 28% | lane 2.5%, 54.6%; top 2.4%, 76.9% | r25, `make cell-mix` |
| die area | lane 16,000 um2, top 176,200 um2 | lane 15,956 um2, top 176,160 um2 | r25, sign-off goals |
| lane latency, last beat to event | 14 cycles | 10 or 11 cycles | bench, every message without contention |
| events per 1,000 core cycles, both streams | at least 1995 | 2000 | r25, bench `+test=workload` |
| wake-up from a stopped lane clock | no beat refused; latency for the record | four-beat message taken in 4 cycles on every lane; first beat accepted after 1 core cycle, first event after 18 (17 with the clock forced on) | r25, bench `+test=idle_counters` |
| fabric reset within a DOORBELL or core register access | a command whole or not at all | FIFO write enable and core request capture enable change only at `fabric_clk` edges (100 DOORBELLs and 100 core writes cut), PASS | r25, `make fifo-reset-check` |
| bench runs on RTL and netlists | every run passes | top 16 of 16, gate-level 24 of 24; lane 15 of 15, gate-level 24 of 24 | r25, sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | lane 30 of 30 and 20 of 20; top 29 of 30 and 19 of 20. Survivors: the fabric synchronizer's `test_mode` bypass stuck at 0, which since commit `77a3183` reaches only the D input of `fabric_run_n` (observable through a scan capture, not by the bench; no test yet), and control mutant 105 (runs/r15) | r25, sign-off |
| coverage, lines and branches | 90% | lane 100% and 100%; top 99.6% and 99.7% (not covered: the address phase cleared by the bus reset while `ahb_hready` is low) | r25, sign-off |
| planned size | about 24,000 cells a lane, 207,000 in all | 26,183 a lane routed; top 36,941 routed with 3,905 hold buffers | r25 |
| command path and lane pipeline models | no error, no deadlock | 844,236 and 2,555,472 states, no error (not run on the RTL since commit `77a3183`) | `make model`, runs/r13 |

The stage-margin attempts on the top with the placement clock model
(`PLACE_CLOCK_MODEL=1`, runs/r19 to r23, judged then against 60 and 30 ps)
are recorded in those runs; none of their levels was signed off, and the
flow builds without the model by default.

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
PASS, idle power PASS (14.3%), lane stage margins PASS against the 60 and
30 ps that the check then held; the top's stage margins FAIL (609 and 896 of
1,000) and the layer RC correlation FAIL (84.2%), as in runs/r17. These were
pending with the Murphi credit-window case, so `make signoff`, which needs
every own check, did not pass on this release:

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

The RTL was frozen at commit `6bd4b09`. Six changes followed, each with its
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
- Commit `77a3183` (runs/r24): a receive slice requests its lane's clock
  from the offered beat, so a stopped lane clock starts without refusing a
  beat (it refused beat 2 of the first message on every lane); the AHB slave
  and the fabric side of the command link take the fabric reset from a
  plain flop behind its synchronizer, so the FIFO's write enable and the
  core request's capture enable change only at `fabric_clk` edges (the pin
  reached them through logic between edges, so a command could be pushed
  torn). The bench and the FIFO reset check have a case for each that fails
  on the RTL before it.
- Commit `eee079c` (runs/r25): `ahb_hresp` is gated by the slave's own
  reset as well as by the bus reset, so an ERROR response whose first cycle
  is cut by a fabric reset pulse shorter than a cycle does not go on (the
  slave answered ERROR with no transfer, or a false first ERROR cycle, in
  the cycle after the pulse). The bench's AHB response monitor and its case
  in the abandoned_access run fail on the RTL before it.
- The bench follows the specification in three places: lookups of a key that
  a later ADD replaced in its slot (the gate-level core_reset failure,
  runs/r09), counter reads across a core reset, and new directed cases for a
  command to a stopping lane clock, early retire and the mutants that had
  survived (runs/r13). The pending run now also fills a lane's pending
  buffer to all 16 entries (runs/r15).

## Open items

- Stage margins at both levels, judged against the margins that the stages
  repair to (20 and 10 ps): lane 556 and 815 of 1,000, top 455 and 854 (950
  needed), runs/r25. The stages would have to repair to about the lane's
  95th-percentile losses (55 and 25 ps), which no build has tried; the top's
  placement with the tree's latencies (`PLACE_CLOCK_MODEL=1`, runs/r19 to
  r23) reached 993 and 981 within 60 and 30 ps on a level that failed
  sign-off on hold at SS.
- Most of the top's hold buffers at global route start at input ports,
  because the taps trimmed at SS come up to 50 ps after the input reference
  register at FF; the ECO takes those on failing setup paths off on
  extracted parasitics, and the cause before routing stands (runs/r15).
- The layer RC correlation (`signoff/pending`, runs/r12).
- The credit window of 2 from the Murphi model has no directed bench case
  (`signoff/pending`). The Murphi models were not run on the RTL since
  commit `77a3183`.
- Top mutant survivors: the fabric synchronizer's `test_mode` bypass stuck
  at 0, which since commit `77a3183` reaches only the D input of
  `fabric_run_n` and would be seen only by a scan capture (no test written),
  and control mutant 105, which needs a reset that reaches a lane for a
  single edge, given only by `test_mode` high, outside the specified modes
  (runs/r15).
- The bench's AHB monitor counts an address phase that its master drops
  exactly at the edge after a fabric reset pulse, a race that RTL and
  netlist resolve differently, so a wrong response right after such an
  edge could be missed (runs/r25).
- A flop that samples the bus's `ahb_hready` while `ahb_hreadyout` is forced
  high by the port reset may see it change near the edge; the address phase
  it captures then has no effect, since the slave's logic is in reset from
  that edge on, unless the reset falls within a flop's setup window of the
  edge, where `fabric_run_n` itself may resolve either way. This residue of
  an asynchronous reset was reasoned about, not simulated with delays.
- `make signoff` does not pass while the pending checks fail; it has not
  been run as one command on a clean build.
- The top synthesizes to about twice the plan's 15,000 cells; see runs/r01.

## Building

`make lane-final` builds the lane from RTL to GDS and its hand-off views in
`build/norm_lane/` (synthesis, floorplan, power grid, scan swap, placement with
chain stitching, clock tree, routing, ECO, flat swaps (at a level with hardened
blocks), finish, and LEF and Liberty for each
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
| `flow/` | kit set-up, one configuration per level (with the stages' setup margins), one script per stage |
| `scripts/` | the project's own checks: floorplan, scan, reset, timing, power, RC |
| `tests/cases/` | inputs that the checks use |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification: interface, architecture, review table, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures |
