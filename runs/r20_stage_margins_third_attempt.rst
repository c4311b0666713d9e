Top stage margins, second and third attempts, and the ECO's trim on a routed level
==================================================================================

runs/r19 left the top's stage margins failing with the placement clock
model (variant 2, ``PLACE_CLOCK_MODEL=1``) and its ECO stopped in the clock
lines' trim with ``GRT-0703``. This record gives the cause and fix of that
stop, what the routed variant 2 lost and why, and two further attempts at the
stage margins, built in this run from the lane up:

- attempt 2, "re-read": the constraints read again after each trim of the
  clock lines (key ``cts_trim_reads_sdc``);
- attempt 3, "route repair": the re-read, and the last setup repair of
  placement and of the tree stage on a trial global route (keys
  ``place_route_repair`` and ``cts_route_repair``).

Both are on with ``PLACE_CLOCK_MODEL=1`` only. Without it the flow builds
release 1.0 as before: the keys are unset, the new procedure is not called,
and the ECO's new removal path runs only where a removed clock stage has
wires (see below).

The ECO's trim on a routed level
--------------------------------

The resizer's ``remove_buffers`` on the routed top hands the removed stage's
loads to the net ahead of it, whose wires do not reach them, and the global
router then stops with ``GRT-0703``. Clearing the wires and guides of both
nets before ``remove_buffers`` stopped the same way. Commit ``47601a8``
takes a clock stage that has wires out in the database instead (the loads
move to the input net, the stage and its output net are destroyed, the
wires and guides of the input net are dropped), so that both nets are
routed again with the other touched nets. Where the nets have no wires, as
in every stage before detailed routing, ``remove_buffers`` is kept.

On the routed variant 2 of runs/r19, a run of the ECO with this removal (a
scratch copy of the script with one added debug line) got through the trim,
where the committed script had stopped:

.. code-block:: text

   eco: 176 taps of 1 to 15 stages after 110 added and 1 taken, ...
   eco: 1953 nets touched by the repair, 37237 untouched, all routed again from their guides
   eco: 1 nets with router markers get wider guides

Its detailed route was cut off by a restart of the machine before its first
pass ended, so that run has no figures after the ECO. In the ECO of attempt
3 below the trim took no stage out (112 added, 0 taken), so the new removal
path was not exercised there either.

What the routed variant 2 lost, and why
---------------------------------------

Read on the routed variant 2 of runs/r19 at SS (placement estimate against
the detailed route with the ECO's extraction), before this run's changes:

- Merge columns, ``column_data[341]``: the data path took 659 ps at
  placement and 863 ps routed (-92.2 ps slack). The driver ``place7418`` at
  (301, 167) um drives ``_28872_`` at (301, 345) um. Placement's estimate
  runs the 178 um straight over a lane of the lower row, whose obstruction
  covers M1 to M6; the router took a channel round it through the repeater
  ``wire11699`` at (350, 251) um, with nets of 132 and 143 um, 48 and 49 um
  of them on M2 and 83 and 94 um on M3: 135 ps more in that part. The select
  net ``place8939`` of fanout 100 has about 110 ps of wire delay routed
  against 26 ps estimated. Placement's wire estimate does not know the
  lanes' obstruction.
- Receive inputs, ``lane_rx_tdata[337]``: slack +396 ps at placement,
  +115.7 ps after the tree and +93.6 ps routed; nine hold buffers, four
  ahead of the port buffer, three behind it and one on the branch to
  ``u_rx_slice5/skid_beat[17]``, about 290 ps at SS. After the tree both
  loads had hold slack to spare at FF against the reference register
  (+57.5 and +34.3 ps). The tree stage reads the constraints before its two
  trims and the repair comes after them, so the port budgets count from a
  reference register (the one at the clock's mean arrival) that the trims
  had moved; the global route and ECO stages do the same. This is the cause
  that attempt 2 removes.
- The inputs' hold requirement itself: the input's minimum delay is 0 and
  the reference pin gets no reconvergence credit, so the 5% derates (about
  32 ps) and the 10 ps hold uncertainty leave about 40 ps to make up at FF on
  every receive input whatever the trim does.

Build of this run
-----------------

One build folder, from an empty one, on the committed flow with the changes
of this record: ``make lane-final NUM_THREADS=8``, then ``make place`` (eight
threads), ``make cts`` and ``make grt`` with ``PLACE_CLOCK_MODEL=1`` for
attempt 3, and ``make route ... BACKEND_THREADS=14``. The lane came out as in
runs/r17 and r18: 26,183 cells, 4,113.3 um2, setup +29.8 ps, hold +7.6 ps at
FF, no router marker, the ECO with nothing to repair. Attempt 2 was built in
a second build folder on copies of the lane and of the top up to the scan
stage, placement at eight threads and the tree and global route at seven;
its placement is byte for byte that of runs/r19 variant 2 (30,834 cells,
5,244.7 um2, +7.6 ps), since the re-read starts at the tree.

.. code-block:: text

   attempt 2, re-read
   cts:          36495 cells, 5921.1 um2, hold buffers 3726, setup SS WNS -42.5 TNS -80.6, hold FF WNS 11.8
   global route: 36882 cells, 5975.8 um2, hold buffers 3985, setup SS WNS 10.7 TNS 0.0, hold FF WNS 12.0,
                 hold SS WNS 14.6, clock insertion 578.9, skew 79.8

   attempt 3, re-read and route repair
   place: setup on global-route parasitics WNS -48.7 ps TNS -295.4 ps, after its repair WNS -41.6 ps TNS -177.4 ps
   place: 30840 cells, 5246.2 um2, utilization 76.5%, WNS -12.2 ps, TNS -18.9 ps, hold WNS -8.0 ps
   cts: setup on global-route parasitics WNS -76.5 ps TNS -695.4 ps, after its repair WNS 10.2 ps TNS 0.0 ps
   cts:          36501 cells, 5924.2 um2, hold buffers 3724, setup SS WNS -6.8 TNS -34.3, hold FF WNS 11.8
   global route: 36881 cells, 5978.0 um2, hold buffers 3970, setup SS WNS 10.5 TNS 0.0, hold FF WNS 12.0,
                 hold SS WNS 12.9, clock insertion 578.7, skew 80.9

   runs/r19 variant 2, for comparison
   cts:          36653 cells, 5932.6 um2, hold buffers 3884, setup SS WNS -36.5 TNS -70.9, hold FF WNS 11.8
   global route: 37136 cells, 5995.4 um2, hold buffers 4256, setup SS WNS 10.2 TNS 0.0, hold FF WNS 11.8

The re-read takes 158 hold buffers off at the tree and 271 at global route
(3,985 against 4,256). The route repair at placement could not reach its
margin: on the trial global route the worst paths are the core reset's
wire from ``u_core_reset/stages[1]`` across the die to the receive slices'
``lane_up`` registers (-42.0 ps, eleven BUFx16f and BUFx12f repeaters),
which LVT cells, the fastest that placement uses, cannot close; the tree
stage's repair with SLVT cells closed them (+10.2 ps on its trial route).

Stage losses on the 1,000 worst endpoints at global route
---------------------------------------------------------

``make stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt
PLACE_CLOCK_MODEL=1``, in each build folder. In attempt 3 the placement and
tree stages are timed on a global route of their databases, as their last
setup repair was (``scripts/timing_stage_slack.tcl``); in attempt 2 and
runs/r19 on placement parasitics.

.. code-block:: text

   top                                  placement to global route     tree to global route
                                        within 60 ps   p50    p95     within 30 ps   p50    p95
   runs/r18, ideal clocks (release)          448       53.5  213.3         885       -6.8   40.2
   runs/r19 variant 2                        814        5.7  140.2         870       -1.1   39.0
   attempt 2, re-read                        795        5.7  102.2         820        1.7   46.0
   attempt 3, re-read and route repair       848       25.9  134.8         945       -7.6   31.5

   attempt 3 by group            endpoints  placement>60  tree>30  median loss placement  tree
   counts (counters)                   403             0        0                   25.7  -18.3
   column_data (merge columns)         274            21       16                   14.6    1.7
   gate copies' enables                183            60       18                   28.9    3.7
   lane_rx_tdata, lane_rx_tkeep         56            47        3                  214.8   -0.4
   other                                43            15       16                   43.2   20.8
   other gates' enables                 41             9        2                   20.7    7.2

   attempt 2 by group            endpoints  placement>60  tree>30  median loss placement  tree
   counts (counters)                   519             0       86                   -6.4   11.0
   column_data (merge columns)         208           117       23                   61.4  -10.8
   gate copies' enables                153            29       49                   -4.3    9.7
   lane_rx_tdata, lane_rx_tkeep         56            47        3                  172.6   17.9
   other                                35             9        9                   28.8   12.0
   other gates' enables                 29             3       10                  -10.7   11.0

Attempt 2 on its own does not improve the margins at global route (attempt
2's tree and global route ran at seven threads, runs/r19's at eight, so the
two differ by more than the change). Attempt 3 takes the merge columns from
88 endpoints over the placement margin (runs/r19) to 21, and the tree stage
to 945 of the 950 needed. Both stay below 950 at global route.

What is left at placement is mostly the receive inputs: at global route
their median slack is +29.4 ps, after the tree +29.6 ps and at placement
+247.8 ps. The whole loss comes at the tree stage, from the hold buffers that
the inputs' hold requirement at FF needs (see above); placement repairs
setup only and cannot see them, and the re-read removes only the part that
came from the stale reference. The gate copies' enables lose from placement
too (60 over), from the trunk and taps that the tree builds behind the gate
copies.

Attempt 3 routed
----------------

Detailed route of attempt 3 at fourteen threads (14:43 to 15:24, the router
40 min; 15,835 markers after its first pass, one after the last): the same
short against a lane's M6 obstruction as in runs/r19 (``net9949``, at
(96.90, 254.98) um). Extracted by the ECO before its repair: setup -30.4 ps
at SS (TNS -373.7 ps), hold -7.2 ps at FF, against -92.2 ps and -5.5 ps for
runs/r19 variant 2 and -59.9 ps and -0.1 ps for runs/r18.

Stage margins against that detailed route before the ECO (``make
stage-margins STAGE_LEVEL=norm_top PLACE_CLOCK_MODEL=1`` on a folder that
gives ``5_route.odb`` and ``5_2_eco_input.spef`` as the finished level):
placement to route 735 of 1,000 within 60 ps (p50 42.8, p95 145.3 ps), tree
to route 841 within 30 ps (p95 47.8 ps); FAIL. runs/r19 variant 2 on the
same measure: 643 and 796; release: 397 and 731.

The ECO of attempt 3 (``eco.tcl`` run directly at fourteen threads, 15:31
to about 17:05) completed:

.. code-block:: text

   eco: 18 of 3970 hold buffers taken out, 96 of them on paths under the setup margin
   eco: 176 taps of 1 to 15 stages after 112 added and 0 taken
   eco: 1951 nets touched by the repair, 37017 untouched, all routed again from their guides
   eco after repair: 37259 cells, 6016.6 um2, hold buffers 4105, setup SS WNS -4.6 TNS -8.3, hold FF WNS 6.5,
                     clock insertion 568.0, skew 99.7
   eco: 13 threshold swaps for setup (0 taken back for hold), setup SS -4.6 to 10.3 ps
   eco: 1 router markers

Setup +10.3 ps at SS and hold +6.5 ps at FF on the flow's extracted
figures, with the one M6 short of the detailed route still marked. Finish,
views, sign-off and the stage margins on the finished level were not run:
the session's landing came first.

Conclusion
----------

Three attempts at the top's stage margins have now been made (the
placement clock model of runs/r19, the re-read and the route repair of this
record); none reaches the 950 of 1,000 needed. The best figures are attempt
3's: 848 and 945 at global route, 735 and 841 against its detailed route.
What limits them is the receive inputs' hold buffers, which the tree stage
adds for the inputs' hold requirement at FF and which placement cannot see,
and the gate copies' enables behind the tree's trunk. The row stays in
``signoff/pending``. Attempt 3 also halves the routed level's setup miss
before the ECO (-30.4 against -59.9 ps for the release), but its level has
one router marker and no sign-off run, so the release flow stays the
default.
