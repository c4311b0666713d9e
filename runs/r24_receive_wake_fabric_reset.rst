Both levels on the RTL of issue 24: a stopped lane clock refuses no beat, the fabric reset acts at fabric_clk edges only, stage margins judged as applied
====================================================================================================================================================

Three changes, built once from an empty build folder on a new machine and
signed off at both levels with ``--record``:

- RTL (commit ``77a3183``): the receive slice requests the lane clock from
  the offered beat, and the AHB slave and the fabric side of the command
  link take the fabric reset from ``fabric_run_n``, a plain flop behind the
  fabric reset synchronizer.
- The stage-margin check (commit ``bd661f9``) judges each stage's loss
  against the setup margin that the stage repairs to, read from the level's
  flow configuration (20 ps after placement, 10 ps after the tree), instead
  of the 60 and 30 ps of a table that no stage read.
- The specification states the new behaviour (commit ``71357ca``).

The lane's RTL and flow are those of runs/r17, so the lane came out as
there. The top was built with the default flow (``PLACE_CLOCK_MODEL=0``),
placement, tree and global route at eight threads, detailed route, ECO and
finish at fourteen.

Tests that fail on the RTL before the change
--------------------------------------------

Both were run on the RTL of commit ``28f1421`` (a worktree at that commit,
with the new bench and check) and on the new RTL:

.. code-block:: text

   idle_counters run, directed_wake_beats   28f1421: BENCH FAIL, rx0 to rx7 each refused 1 beat
                                            77a3183: a four-beat message taken in 4 cycles on 8 lanes, PASS
   make fifo-reset-check                    28f1421: 200 of 400 enable changes off the fabric_clk edge, FAIL
                                            (wr_push went 0 at 92353.493 ns, 0.693 ns after the last edge)
                                            77a3183: 0 off the edge, 100 pushes and 100 core requests cut, PASS

Wake-up in the idle_counters run (lane 5, 300 quiet cycles): first beat
accepted 1 and event 18 core cycles after ``rx5_tvalid`` rose with the
clock stopped, 1 and 17 with it forced on.

The first top build of this run had ``holds = main_valid | in_fire``. Its
global route stopped the flow before detailed routing (setup -22.1 ps at SS,
TNS -158.3 ps, against the route stage's floor of -15 ps): the worst path ran
from ``rx5_tvalid`` through the slice's ``in_fire`` NAND, a 25 fF wire
(``wire11583``, 60.3 ps), an OR3 beside the lane (97.4 ps with the wire's
load) and back over a second long wire (``wire11311``, 73.0 ps) to the
clock gate of ``u_rx_slice5``'s skid registers. The net that enables the
skid registers had gained a load at the lane's clock gate register. With
``holds = main_valid | in_tvalid`` the request branches at the port, and
the second build's global route had +10.8 ps.

The bench also had a latent fault that the new case's shift of the random
stream exposed: ``directed_stopped_clock`` drew its 16 keys without regard
to their slots, and from seed 3 (RTL) and seed 2 (gate level, the lane's
final netlist) two keys of the same way drew the same bucket (IDs 1500 and
1512, bucket 194, way 0), so the later ADD replaced the earlier key, as the
specification says, while the bench expected a hit. Each key now gets a
slot of its own; idle_counters passes from seeds 1 to 6.

Build
-----

.. code-block:: text

   step                                    threads  start  end
   make lane-final                         8        18:52  19:21
   top, first build (in_fire)              8        19:35  19:55   stopped at global route
   make top-place                          8        20:32  20:38
   make cts grt LEVEL=norm_top             8        20:38  20:51
   make top-final BACKEND_THREADS=14       14       20:51  22:36   route to 21:44, ECO to 22:35
   signoff run norm_lane.toml --record     4        21:29  22:00
   signoff run norm_top.toml --record      8        22:37  23:17

Top, by stage (flow figures; setup at SS, hold at FF):

.. code-block:: text

   synthesis       27,281 cells, 4,112.3 um2
   placement       29,112 cells, 4,950.6 um2, WNS +17.9 ps, hold -8.3 ps (ideal clocks)
   clock tree      36,051 cells, 5,892.3 um2, WNS -57.6 ps (TNS -481.6), hold +12.0 ps, skew 77.1 ps
   global route    36,732 cells, 5,963.5 um2, WNS +10.8 ps, hold +12.0 ps, skew 80.6 ps
   detailed route  0 router markers; extracted WNS -45.5 ps (TNS -1,122.1), hold -5.8 ps, skew 96.8 ps
   ECO             121 hold buffers out, lane gates trimmed (block clock pins 332.7 to 362.3 ps), 641 drivers
                   sized for slew, 2,244 nets touched, every net routed again from its guides, 0 markers;
                   then 11 slew swaps, 27 threshold swaps (setup -25.8 to +10.4 ps), slew round 1: 0 pins over
   final           36,973 cells, 5,999.5 um2, WNS +10.4 ps, hold +3.7 ps at FF and +14.2 ps at SS,
                   insertion 554.4 ps, skew 121.7 ps, block clock pins spread 51.6 ps

Sign-off
--------

.. code-block:: text

   signoff run signoff/norm_lane.toml --record   SIGNOFF PASS, 28 passed (n/a: frozen, antenna, rebuilt, levels,
                                                 faults, record); setup +29.8 ps, hold +7.7 ps, 34.02 mW,
                                                 bench 15 of 15, gatesim 24 of 24
   signoff run signoff/norm_top.toml --record    SIGNOFF PASS, 29 passed (n/a: frozen, antenna,
                                                 rebuilt, faults, record); setup +10.0 ps, hold +3.7 ps
                                                 (FF; +12.0 SS, +11.0 TT), 283.93 mW, IR 2.39%, bench 16
                                                 of 16, gatesim 24 of 24, mutants 29 of 30 and 19 of 20,
                                                 coverage 99.6% and 99.7%, levels, goals; 22:37 to 23:17

Mutant survivors at the top: mutant 5, ``test_mode`` stuck at 0 in the
bypass of ``u_fabric_reset`` (new: the bypass now reaches only the D input of
``fabric_run_n``, since the slave's logic takes the pin directly when
``test_mode`` is 1, so only a scan capture would observe it; the bench has no
such case), and control mutant 105 (as in runs/r15).

A first lane run in this session, on the RTL with ``in_fire``, failed
gatesim on the seed-2 fault above; it was run again on the final RTL and
bench.

Own checks
----------

.. code-block:: text

   make sim-checks          PASS   scan shift: lane 4 chains, 5,191 flops; top 40 chains, 49,376 flops, longest 1,298;
                                   reset simulation: lane and top (12 control outputs known)
   make clock-tree-check    FAIL   top core_clk insertion 570.0 ps, skew 119.5 ps over 100 (earliest u_lane3,
                                   latest u_lane1); fabric_clk 191.3 and 17.7 ps; lanes 196.1 to 196.8 ps from
                                   their pins, 67.5 ps inside; lane PASS
   make flat-timing         FAIL   SS setup +5.2 ps, hold +12.0 ps; TT +94.1 and +11.0 ps; FF hold -2.5 ps
                                   (6 endpoints, lane_rx_tkeep[8] to u_lane1/u_parser/beat_keep[0])
   make cell-mix            PASS   top SLVT 3.1%, utilization 77.0%; lane SLVT 2.5%
   make idle-power          PASS   8.066 of 56.462 mW, 14.3%
   make stage-margins       FAIL   lane: place 556 of 1,000 within 20 ps (p95 52.2 ps), tree 815 within 10 ps
                                   (p95 24.2 ps); top: 161 (p95 198.0 ps, 174 not found at placement) and 652
                                   (p95 50.2 ps)

The layer RC correlation and the Murphi models (``make model``) were not run
in this session; whether the command-path model needs the new fabric reset
timing was not examined.

The clock-tree and flat-timing misses have one cause. After the detailed
route the top had 96.8 ps of skew; the ECO trims the lane gates and taps on
those parasitics (block clock pins 332.7 to 362.3 ps) and then routes every
net again from its guides, after which the lanes' clock pins spread 51.6 ps
(u_lane3 earliest, u_lane1 latest) and nothing trims again. The hold misses
at FF are the top's receive registers into u_lane1, the latest lane.
Sign-off times the top with the lane's Liberty views and passes hold there.
Next: trim the lane gates on the extracted parasitics after the ECO's last
reroute, as a scripted ECO stage on the routed database.
