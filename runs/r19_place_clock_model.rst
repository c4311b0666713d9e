Top placement timed with the tree's latencies: stage margins judged at global route
===================================================================================

The top's stage margins fail on the release build (runs/r18): 609 of its
1,000 worst endpoints lose at most 60 ps from placement to route and 896 at
most 30 ps from the tree, against 950 needed. This run is the first attempt
at the cause: placement timed the top with ideal clocks and without the
netlist that the clock tree stage adds (port buffers, copies of the clock
gates), so it could not see what the tree does to the lanes' pins, the gates
and the registers. Two variants were built from the top's synthesis to
global route on the lane of runs/r18 and judged there; the second was then
routed (see the end of this record).

What the tree does that placement did not see
---------------------------------------------

Measured on the routed top of runs/r18 at SS with its extracted parasitics:

- The tree balances the top's registers to the middle of the lane's own
  clock tree, between its shortest and longest path behind the lane's clock
  pin (111.9 and 182.0 ps in the lane's SS view), as the tap trimming is
  written. The lanes' clock pins arrive at 356.6 to 374.3 ps, the top's
  registers at 483.7 to 526.3 ps (median 507.0 ps). A lane's latest register
  therefore launches about 35 ps after the top's registers, and its earliest
  captures about 35 ps before them. With ideal clocks OpenSTA leaves the
  block's internal tree out of both.
- A clock gate's clock pin leads its registers by the gate's own delay:
  median 29.5 ps, 16.1 to 39.5 ps over the 658 gates. A lane's gate leads
  the top's registers by that and by the middle of the lane's tree.
- The top's own registers spread over 42.6 ps after the tree (the tree
  stage's summary), half of it early and half late.
- The clock tree stage added the port buffers and 554 copies of the gates.
  The copies' enable pins did not exist at placement: 110 of the 1,000
  endpoints were missing there.
- Three of the six hold buffers of ``rx5_tdata[35]`` stood ahead of its port
  buffer, and so on the setup path to ``lane_rx_tdata[355]`` as well.

The flow change
---------------

``place.tcl`` gained a placement clock model, on with the configuration key
``place_clock_model`` (see Flow, Placement):

- after global placement and the scan stitching, the port buffers and the
  swap and copies of the clock gates that the clock tree stage makes
  otherwise (the same procedure, moved to ``backend.tcl``);
- ideal latencies from the start of the stage: on each lane's clock pin
  +35.0 ps late and -35.0 ps early (half the span of the lane's tree, from
  its view); on each gate's clock pin -``place_gate_clock_lead`` (30 ps), on
  each lane gate's clock pin that and the middle of the lane's tree; with
  ``place_register_clock_spread`` (43 ps) on each register's clock pin +21.5
  ps late and -21.5 ps early. Each gate's output is set back to no latency,
  since an ideal latency on a pin holds for the network behind it.

``timing_stage_slack.tcl`` times placement with the same model, and can now
compare the earlier stages on the worst endpoints at global route
(``make stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt``). The
saved global-route database holds no routes, so that stage routes the nets
again from scratch; on runs/r18 this gave -36.8 ps at the worst endpoint
(``_43710__clone6/ENA``) against the stage's own +10.3 ps after its
incremental routes, so the figures at global route below are comparable
with each other, not with the stage's log.

The top's configuration sets the keys only when make is given
``PLACE_CLOCK_MODEL=1``, which it keeps in ``build/norm_top/options.txt`` so
that the stages rerun when it changes. Without it the flow builds release
1.0: with this commit the top's placement and tree databases and the lane's
databases up to global route came out byte for byte as in runs/r18, and the
lane's final netlist, DEF, LEF and Liberty views as well (its SPEF differs
only in the date line).

Variant 1: lanes and gates, input port nets fixed
-------------------------------------------------

The first variant had the lanes' and the gates' latencies but not the
registers' spread, and marked each input port's net to its port buffer
do-not-touch (a key that was then dropped), so that the hold repairs would
put their buffers behind the port buffer.

.. code-block:: text

   place: 104 clock gates swapped to ICGx4_ASAP7_75t_SL, 555 copies added
   place: 30800 cells, 5243.8 um2, ..., WNS 14.1 ps, TNS 0.0 ps
   cts:   36965 cells, 5948.9 um2, ..., hold buffers 4332, setup SS WNS -67.6 TNS -761.2, hold FF WNS 11.9
   global route: 37405 cells, 6006.2 um2, ..., hold buffers 4629, setup SS WNS 10.2 TNS 0.0,
                 hold FF WNS -12.3, hold SS WNS -42.9

Hold failed at global route: at ``rx7_tdata[37]`` the port's only load is a
repeater, so the repair could not buffer the port's net, and behind the
repeater the same net feeds the setup-critical path to ``lane_rx_tdata``.
The fixed port nets were taken out. Placement to global route improved
(602 of 1,000 within 60 ps, against 448 for runs/r18 on the same measure),
and the tree to global route got worse (813 within 30 ps, against 885).

Variant 2: lanes, gates and the registers' spread
-------------------------------------------------

.. code-block:: text

   place: 30834 cells, 5244.7 um2, utilization 76.5%, WNS 7.6 ps, TNS 0.0 ps, hold WNS -8.0 ps
   cts before repair: setup SS WNS -354.2 TNS -17685.2 (runs/r18: -333.7, -36779.4)
   cts:   36653 cells, 5932.6 um2, hold buffers 3884, setup SS WNS -36.5 TNS -70.9, hold FF WNS 11.8
          (runs/r18: 36430 cells, 5894.4 um2, 3915 hold buffers, -104.6 ps, TNS -3528.6)
   global route: 37136 cells, 5995.4 um2, hold buffers 4256, setup SS WNS 10.2 TNS 0.0,
                 hold FF WNS 11.8, hold SS WNS 15.7, clock insertion 579.5 ps, skew 82.7 ps
          (runs/r18: 36891 cells, 5952.4 um2, 4234 hold buffers, +10.3 ps, hold FF +12.0 ps, 542.6 ps)

The tree stage's repair now ends at -36.5 ps instead of -104.6 ps, and
global route at the same slack with 43 um2 more cells. The clock insertion
rose by 29 ps: the taps were trimmed to later lane pins (381.8 to 389.0 ps
after the tree, against 353.2 to 360.3 ps).

Stage losses on the 1,000 worst endpoints at global route
---------------------------------------------------------

.. code-block:: text

   top                                  placement to global route     tree to global route
                                        within 60 ps   p50    p95     within 30 ps   p50    p95
   runs/r18, ideal clocks (release)          448       53.5  213.3         885       -6.8   40.2
   variant 1                                 602       41.5  149.5         813       18.7   58.9
   variant 2                                 814        5.7  140.2         870       -1.1   39.0

On runs/r18, 160 of the 1,000 endpoints (gate copies' enables) do not exist
at placement and count as over; its percentiles are over the other 840.
Variant 2 and runs/r18 were measured by ``make stage-margins
STAGE_LEVEL=norm_top STAGE_REFERENCE=grt`` (runs/r18 on the release build
folder, given as ``TOP_BUILD``); variant 1 by the same commands before they
were committed, since its placement was overwritten afterwards. The check
fails at both stages on all three.

Left in variant 2, by group of endpoints (loss in ps, median):

.. code-block:: text

   group                            endpoints  placement>60  tree>30  placement  tree
   counts (counters)                      437             0       56      -13.3   4.0
   column_data (merge columns)            274            88       19       49.1 -11.5
   gate copies' enables                   153            33       24        9.0   6.1
   lane_rx_tdata, lane_rx_tkeep            55            49        3      180.4  -1.1
   other gates' enables                    24             4        9      -21.8   9.7

- The receive inputs keep most of their loss. At ``rx5_tdata[27]`` to
  ``lane_rx_tdata[347]`` placement gives +201.4 ps and the tree +0.1 ps:
  four hold buffers (139 ps) stand ahead of the port buffer, and the capture
  register is clocked 59 ps before the port reference register. The hold
  buffers serve the registers behind the same port on other taps
  (``u_rx_sliceN/skid_beat``): in variant 1 at global route
  ``u_rx_slice7/skid_beat[37]`` was clocked at 364.0 ps at FF against 313.2
  ps for the reference register. The taps are trimmed at SS only (the open
  item on the hold buffers at the top's inputs). Placement cannot see
  either, and fixing the port nets moved the conflict instead of removing it
  (variant 1). On the finished top of runs/r18 the receive slices' registers
  lie between 28.4 ps before and 10.0 ps after the FF reference, after the
  later stages trimmed the taps again, while most hold buffers from the tree
  stage stay (38 of 4,234 were taken out by the ECO).
- The merge columns lose less (median 49.1 ps, was 89.6), but their worst
  paths change after the tree: at ``column_data[299]`` the path at
  placement starts in ``u_lane4``, after the tree in
  ``u_merge_column2/hold0_valid``, whose wires placement underestimates.
- The counters lose up to 56 ps from the tree to global route, where the
  taps are trimmed again on routed wires (2 stages added, 25 taken).

Variant 2 at 814 of 1,000 does not reach the 950 that the check needs even
at global route, and detailed routing adds its own loss. What would still
be needed: the taps trimmed against both corners, so that the receive
inputs need no hold buffers ahead of their port buffers, and a placement
estimate of the merge columns' long wires.

Routing variant 2
-----------------

Detailed routing, the ECO and finish of variant 2 were started at 03:51 at
fourteen threads (``make route eco final LEVEL=norm_top BACKEND_THREADS=14
PLACE_CLOCK_MODEL=1``), beside a CI run and the lane's check build for the
first hour.

- Detailed route (03:51 to 06:02): 15,711 markers after the first pass,
  one left after the last (runs/r18: 16,169 and none): a short of one
  net against a lane's M6 obstruction. Extracted by the ECO before its repair: setup -92.2 ps
  at SS (TNS -2,870.0 ps), hold -5.5 ps at FF, against -59.9 ps, -1,155.4 ps
  and -0.1 ps for runs/r18.
- The ECO stopped with ``GRT-0703`` (no routed segment found at a pin
  position) inside its trim of the clock lines, two minutes in: after
  routing, the lanes' clock pins spread from 364.6 to 401.1 ps, the trim
  inserted two buffers ahead of the early lane gates, and the error came
  before the taps' part of the trim reported. The ECO of runs/r18 inserted
  six gate buffers and 147 tap stages in the same trim without it, so the
  cause is not known; the error names no net. One trial with the trim's
  edits bracketed by an incremental global route (``global_route
  -start_incremental`` and ``-end_incremental``, an uncommitted copy of the
  ECO script) stopped at the same point with the same error. The ECO,
  finish and sign-off of variant 2 were not reached.

Stage margins against the detailed route before the ECO, with the committed
scripts (the routed database ``5_route.odb`` with the ECO's extraction
``5_2_eco_input.spef`` in place of the finished level; the check itself
reads the level after the ECO):

.. code-block:: text

   top                                  placement to route            tree to route
                                        within 60 ps   p50    p95     within 30 ps   p50    p95
   runs/r18, ideal clocks (release)          397       69.5  205.9         731        1.4   60.5
   variant 2                                 643       41.4  185.7         796       -3.6   79.3

   variant 2 by group            endpoints  placement>60  tree>30  median loss placement  tree
   column_data (merge columns)         422           206      124                   58.1   4.3
   counts (counters)                   229             0       30                  -40.0 -19.4
   gate copies' enables                170            43       22                   41.6 -11.1
   lane_rx_tdata, lane_rx_tkeep         96            85       14                  170.2   9.6

On runs/r18, 116 endpoints (gate copies' enables) were missing at
placement. Variant 2 gains 246 endpoints from placement and 65 from the
tree, and is still far from the 950 needed. Most of what is left is the
merge columns, which lose from the tree on through detailed routing (124
over 30 ps), and the receive inputs.

Conclusion
----------

Timing placement with the tree's latencies is kept as an option
(``PLACE_CLOCK_MODEL=1``), not as the default: it makes the tree stage's
repair far easier (-36.5 against -104.6 ps) and roughly halves the
endpoints over the margins, but it does not close the stage margins, its
routed level came out 32 ps worse before the ECO, and its ECO stopped in the
clock lines' trim for a reason not yet found. The next attempts, in order: find why the
ECO's trim stops on this level; the taps trimmed against both corners, so that the receive
inputs get no hold buffers ahead of their port buffers; and placement of the
merge columns' long wires (their paths after the tree start at
``u_merge_columnN/hold0_valid``, whose wires placement underestimates).
