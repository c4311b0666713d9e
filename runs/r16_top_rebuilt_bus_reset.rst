Top: rebuilt with the bus reset flop kept apart
===============================================

Sign-off of the top of runs/r15 failed its crossings check on a design fault:
synthesis merged the AHB bus reset flop with the first stage of the fabric
reset synchronizer, since both were reset by ``fabric_rst_n`` and loaded 1 at
every ``fabric_clk`` edge. The flop is now ``fabric_bus_in_reset``, a set flop
whose inverse is the bus reset, so it stays a register of its own (commit
``44353e5``). Its function is unchanged. It is listed as a crossing of scheme
``other`` with its reason, since the reset scheme takes chains of two stages
or more:

.. code-block:: text

   error run: [[crossing]] reset/fabric_rst_n: stages is 2 or more, and the modes are func, shift
   PASS  crossings    15 of 15 items passed
         pass other/fabric_rst_n: 1 crossings
         pass reset/fabric_rst_n: 2 crossings

That is ``signoff run --only crossings`` on the floorplan of the new netlist,
first with a reset entry of one stage, then with the committed entry. On the
new RTL, ``signoff run signoff/norm_top.toml --only
lock,design,bench,mutants,coverage`` passed (bench 16 of 16, coverage 3 of 3,
mutants as in runs/r15 with survivor 105), and the reset simulation on the
synthesized netlist passed with 12 control outputs known.

The new layout carries three more changes, each from a cause found on the
layout of runs/r15:

- The lane's M6 shapes become routing obstructions at the top. A column of
  them 0.14 um wide in lane 1 took only part of its 0.57 um global-routing
  tile's tracks, so the global router sent wires across it, and the detailed
  router left a short there in every route and reroute of runs/r14 and r15.
  Each shape is now widened along M6 to whole tiles, within the lane and off
  its pins (``block_shape_tile``; 1,830 of 1,840 placed shapes widened).
- The ECO's threshold-swap session swaps by ``dbInst swapMaster`` and no
  longer calls the resizer, whose ``replace_cell`` had left seven nets
  without wires. Its setup repair is its own loop of flavour swaps along the
  worst paths, and it fails if a net loses its wires.
- Every ECO session and the finish stage read the constraints after the
  parasitics, as sign-off does, because the port budgets count from the
  register at the clock's mean arrival, chosen when the constraints are read.

The last two were tried on the final database of runs/r15 in a scratch build
folder. Read in the old order, setup at SS was +2.0 ps where sign-off had
-7.4 ps; read after the parasitics, -5.9 ps (hold at FF +5.4 against
sign-off's +5.1 ps). The new swap session then made five threshold swaps:

.. code-block:: text

   swap before: ... setup SS WNS -5.9 TNS -5.9, hold FF WNS 5.4 TNS 0.0, hold SS WNS 18.9
   eco: 5 threshold swaps for setup (0 taken back for hold), setup SS -5.9 to 11.5 ps
   eco: 5 cells swapped to another flavour, 7 nets without wires as before

Setting the cut layers' resistance before OpenRCX, as sign-off's extraction
script does, gave a SPEF identical to the one without it, so the via
resistance does not explain the difference, and the change was not kept.

Global route
------------

=====================================================  ===========  ==========  =========  ========
Run                                                    Tree WNS     GR WNS      GR TNS     Area um2
=====================================================  ===========  ==========  =========  ========
A: repeaters at most 120 um apart, tree and GR         -106.3       stopped     n/a        6,265.2
B: 120 um at the tree only                             -106.3       -29.3       -623.9     6,324.5
C: the repair's own wire length                        -104.6       -40.7       -321.1     5,952.2
D: as C, a second setup round after legalization       -104.6       see below
=====================================================  ===========  ==========  =========  ========

Runs A and B added a wire length limit to the electrical repair, since on
runs/r15 a BUFx8 had reached 435 ps of slew 230 um from its load. In A the
repair at global route reran the global router for every repeater it placed
(``updateDirtyRoutes`` under ``resizeToTargetSlew``) and had not finished
after 20 minutes; it was stopped. In B the limit at the tree added 2,587
buffers on 1,463 long wires, and the worst path at global route ran from a
BUFx3 into a BUFx16f long-wire repeater (110 ps). The limit was taken out.

In C the setup repair at global route reached -8.2 ps, and the hold repair's
legalization and the reroute of the moved nets took it to -40.7 ps, on a
lane's ``ev_tvalid`` to the enable of a clock gate copy through four
long-wire repeaters. The route stage's gate stopped both B and C. Run D repairs setup
once more after that legalization.

Run D reached +10.3 ps at SS with no negative slack and +12.0 ps of hold at
FF at global route, with no overflow, at 5,952.4 um2. The detailed route
ended with no marker.

ECO and finish
--------------

The figures below were read from the logs of the ECO and finish stages of
run D in the session that ran them; the machine was replaced afterwards, so
the logs are not kept, and runs/r17 builds the same flow again.

=========================================  =====================================
Step                                       Result
=========================================  =====================================
extracted, before the repair               setup -59.9 ps at SS (TNS -1,155 ps), hold -0.1 ps at FF
hold buffers off failing setup paths       38 removed
taps' line stages one size down            312, BUFx4 to BUFx2
trim of taps and lane gates                147 cells added
slew                                       678 drivers sized up, 94 far-load buffers (37 moved off halfway)
setup and hold repair                      87 hold buffers
reroute of the touched nets                0 markers
extracted, after the reroute               setup -48.6 ps at SS, hold +4.4 ps at FF
swap session                               6 slew drivers, 26 setup swaps, 0 nets without wires
final (flow, extracted)                    setup +0.3 ps at SS, hold +4.4 ps at FF and +24.6 ps at SS
final size                                 37,187 cells, 5,990.8 um2, 4,283 hold buffers, SLVT 2.8%
clock at the finish stage                  insertion 551.3 ps, skew 84.5 ps
pins over the slew limit (flow)            2
=========================================  =====================================

Sign-off
--------

``signoff run signoff/norm_top.toml --record`` on that final database was cut
off with the machine, so it has no record in ``runs/signoff.csv``. Before it
stopped it had passed lock, placement, size, structure, grid, design, equiv,
macros, corners, bench (16 of 16), clocks, exceptions, constrained, sdc,
coverage, power, gatesim (24 of 24), rtl and ir. Crossings, parasitics,
slack, lvs and routing failed only because ``signoff/pending`` still held
rows for items of runs/r15 that now passed (the fabric reset crossing, the
seven nets without wires, the setup miss and the M6 short). Electrical
failed on two pins over the slew limit:

.. code-block:: text

   eco_slew3216580/A   0.4266 ns   (limit 0.32 ns at SS)
   eco_slew5816606/A   0.3414 ns

Both are inputs of far-load buffers placed at about (123.4, 81) um, 223 um
from their drivers, two BUFx8 at about (260, 167) um: one buffer halfway
still leaves the first half of such a net too long. The ECO now places
repeaters along an L-shaped path, at most 100 um apart and off the blocks
(commit ``ba28915``). DRC, LVS, mutants, levels and the goals had not run
when the run stopped.

The project's own checks on the same database: ``make clock-tree-check``
passed (insertion 566.2 ps, skew 82.9 ps, each lane 196.1 to 197.1 ps from
its pin) and ``make cell-mix`` passed (SLVT 2.8%, utilization 77.0%). Idle
power and flat timing were cut off with the machine.
