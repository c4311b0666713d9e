Top stage margins, fourth attempt: the port paths and the long wires seen at placement
======================================================================================

runs/r21 left the third attempt at the top's stage margins at 866 and 932
of 1,000 endpoints within 60 and 30 ps on its finished level, with 529 and
745 at global route. This record reads where the remaining loss came from,
gives the changes of the fourth attempt in two steps ("4a" and "4b"), and
routes, repairs and finishes step 4b. Both steps are on with
``PLACE_CLOCK_MODEL=1`` only; without it the flow builds release 1.0 as
before.

Both steps were built from synthesis on the lane of runs/r21 (same
netlist, DEF, LEF and Liberty as runs/r17), in build folders of their own,
with placement at eight threads. Synthesis and scan insertion came out byte
for byte as in runs/r21.

Where runs/r21 lost its margin
------------------------------

On the finished level of runs/r21, 134 endpoints lost more than 60 ps from
placement (48 ``lane_rx_tdata``, 41 ``column_data``, 14 ``lane_rx_tkeep``)
and 68 more than 30 ps from the tree (52 ``column_data``).

The worst, ``rx5_tdata[43]`` to ``lane_rx_tdata[363]``, had +255.6 ps at
placement and +7.0 ps routed. Three causes, read from the reports of both
stages:

.. code-block:: text

   placement (ideal clocks with the model's latencies, trial global route)
                      0.0    0.0   clock network delay (ideal)
                    450.0  450.0 ^ input external delay
     1   25.4  165.5   79.6  592.5 ^ place7793/Y (BUFx2_ASAP7_75t_L)
                    -21.5  978.5   clock network delay (ideal)
                           255.6   slack (MET)

   routed and extracted
                    522.9  522.9   clock network delay (propagated)
                    450.0  972.9   input external delay
     1    1.1   12.9   33.3 1012.2 v hold15783/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.8   29.1 1041.5 v hold12511/Y (BUFx2_ASAP7_75t_R)
     1    0.8   11.7   29.0 1070.5 v hold15784/Y (BUFx2_ASAP7_75t_R)
     1   14.1   12.1   27.1 1201.4 v wire12026/Y (BUFx16f_ASAP7_75t_L)
     1   25.0   38.0   40.7 1321.9 v wire12025/Y (BUFx6f_ASAP7_75t_L)
                    465.2 1465.2   clock network delay (propagated)
                             7.0   slack (MET)

- Hold buffers ahead of the port buffer, 91 ps. The port buffer
  ``input9802`` feeds both the skid register ``u_rx_slice5/skid_beat[43]``,
  whose clock at FF comes 49.8 ps after the port reference, and the bypass
  to ``lane_rx_tdata[363]``. The hold repair delays a failing path at its
  first driver, which is the port, so the three buffers delay both
  branches, while the bypass alone keeps 185.3 ps of hold slack at FF.
- The wire across lane 4, 80 ps. The register stands at (298.0, 174.2) um
  under lane 5, 174 um north of its port. Placement's estimate put 280.6 ps
  of slew at its pin, under the 320 ps limit that placement repairs to but
  over the 240 ps of the tree stage's margin, so the tree stage buffered the
  wire from ``wire12025`` at (348.6, 101.5) um in the channel beside lane 4,
  50 um off the straight line: 109 ps at placement, 190 ps after the tree.
  The tree stage's repair found 957 slew violations that placement had
  passed.
- The port reference, 36 ps. A port's budget counts from a register's clock
  pin at its late arrival, and the capturing register's early one, with no
  common path credit: 522.9 ps against 465.2 ps here, where placement's
  ideal clocks gave 0 against -21.5 ps. The derates are 5% each way on about
  500 ps of insertion.

Attempt 4a
----------

Three changes (commit ``7b66404``):

- placement's electrical repair keeps the later stages' slew and
  capacitance margin (key ``place_design_margins``);
- the clocks' own ideal latency is 50 ps late and 50 ps early at placement
  (key ``place_port_clock_derate``). Every register and gate clock pin has
  a latency of its own in the model, so this reaches only the port budgets;
  on the placed level of runs/r21 it took ``lane_rx_tdata[363]`` from
  +201.2 to +151.2 ps and left ``column_data[362]`` at +112.5 ps;
- after the tree stage's hold repair, a chain of hold buffers between an
  input port and its port buffer moves behind the port buffer, onto the
  branches whose hold slack less the chain's delay and 3 ps is under the
  hold margin, and the port's net becomes do-not-touch, so that the later
  hold repairs also go behind it (key ``cts_port_hold_behind_buffers``).
  On the tree stage's database of runs/r21 this moved 134 buffers on 42
  ports and took ``lane_rx_tdata[363]`` from +52.7 to +137.3 ps, with the
  worst hold at FF unchanged (+11.2 to +11.8 ps).

.. code-block:: text

   place: 31930 cells, 5547.9 um2, ..., WNS -29.4 ps, TNS -64.1 ps
   cts: 126 hold buffers on 42 input ports moved behind their port buffers, setup SS WNS 12.5, hold FF WNS 9.3
   cts: setup on global-route parasitics WNS -139.4 ps TNS -4504.5 ps, after its repair WNS 10.3 ps TNS 0.0 ps
   global route: 37107 cells, 6067.6 um2, ..., hold buffers 3846, setup SS WNS 11.3 TNS 0.0, hold FF WNS 12.0,
                 clock insertion 577.5, skew 83.5

   make stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt PLACE_CLOCK_MODEL=1 CHECK_THREADS=4
   place to grt   60 ps   p50 16.2  p95 84.9   900 of 1000   FAIL
   cts to grt     30 ps   p50  2.2  p95 26.6   965 of 1000   pass

No receive input was over the placement margin any more. Of the 100 over,
69 were ``column_data``. The worst, ``column_data[19]``, lost 163.0 ps: the
net from ``place8915`` at (64.6, 341.3) um to ``place8911`` at (60.9, 174.4)
um crosses lane 1. Placement's estimate gave its load 296.6 ps of slew, a
trial global route 132.9 ps, since the router takes it over the lane on M7.
Placement left it (its margin repair found 1,027 violations on its estimate
and added 1,278 buffers, 300 um2, but this net was not among them) and the
tree stage buffered it from ``wire12441`` at (118.4, 247.6) um in the channel
east of lane 1, 55 um off its line: 222.6 ps from ``place8916`` to
``place8911`` at placement, 353.5 ps after the tree. Attempt 4a's detailed
route was started and stopped in its first pass when attempt 4b passed at
global route.

Attempt 4b
----------

Attempt 4a, with both electrical repairs of placement and the tree stage's
electrical repair run on a trial global route, and placement's repeated
after its setup repairs (key ``design_repair_on_route``, commit
``786b928``). The tree stage and global route ran at four threads here,
against eight in 4a.

.. code-block:: text

   place: 31141 cells, 5307.1 um2, ..., WNS -33.2 ps, TNS -1734.5 ps
   cts: 129 hold buffers on 44 input ports moved behind their port buffers, setup SS WNS 12.0, hold FF WNS -2.8
   cts: setup on global-route parasitics WNS -36.1 ps TNS -310.2 ps, after its repair WNS 10.4 ps TNS 0.0 ps
   global route before repair: ..., setup SS WNS 5.9 TNS 0.0, hold FF WNS -5.4
   global route: 36015 cells, 5763.1 um2, ..., hold buffers 3882, setup SS WNS 10.5 TNS 0.0, hold FF WNS 12.0,
                 hold SS WNS 12.3, clock insertion 545.6, skew 80.5

   make stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt PLACE_CLOCK_MODEL=1 CHECK_THREADS=4
   place to grt   60 ps   p50 -4.6  p95 53.9   965 of 1000   pass
   cts to grt     30 ps   p50  0.8  p95 20.5   986 of 1000   pass

Placement's repair on the trial global route found 354 slew violations
(1,027 on its estimate in 4a) and added 475 buffers. The level is 224.9 um2
smaller than runs/r21 at global route. What is left over the margins is
spread thinly: after placement 3 ``column_data``, 3 ``lane_rx_tdata``, 3
``u_rx_slice7/skid_beat`` and clock gates' enables; after the tree 4
``lane_rx_tdata`` and 3 ``u_rx_slice7/skid_beat``.

.. code-block:: text

   attempt                               place to grt   cts to grt
   runs/r20, attempt 3                       848            945
   runs/r21, attempt 3 rebuilt               529            745
   4a                                        900            965
   4b                                        965            986

Routing, ECO and finish of attempt 4b
-------------------------------------

``make route`` (01:36 to 02:17) and ``make final views`` (02:22 to 03:23)
with ``PLACE_CLOCK_MODEL=1`` at fourteen threads, views at four, in the
build folder of attempt 4b, with the flow of commit ``786b928`` (the ECO
script is that of commit ``0979946``):

.. code-block:: text

   route: 1 router markers        (net9405, M6 short at lane 1's wall at x = 96.9 um, as in runs/r21)
   eco before repair: 36015 cells, 5763.1 um2, hold buffers 3882, setup SS WNS 13.5 TNS 0.0,
                      hold FF WNS -16.9 TNS -85.5, hold SS WNS -27.0, clock insertion 538.9, skew 94.3
   eco: 0 of 3882 hold buffers taken out, 2 of them on paths under the setup margin
   eco: 171 taps of 1 to 17 stages after 112 added and 0 taken, ...
   eco: 1071 drivers sized up for slew, 356 pins left over the limit
   eco: 213 buffers on the way to loads still over the slew limit, 96 of them moved along their path to stay off the blocks
   eco: 0 nets without wires or guides get guides over their pins
   eco: 2012 nets touched by the repair, 36165 untouched, all routed again from their guides
   eco: 309 guide tiles widened on M7 and M6 at ends of M6 obstructions, on 27 nets
   eco: 0 router markers
   eco after repair: 36468 cells, 5822.5 um2, hold buffers 4005, setup SS WNS 27.1 TNS 0.0,
                     hold FF WNS 4.3 TNS 0.0, hold SS WNS 13.6, clock insertion 534.6, skew 80.0
   eco: 40 slew drivers swapped to a faster flavour, 18 pins left over the limit
   eco: 0 router markers at the end
   final: 36468 cells, 5822.5 um2, SLVT 2.2%, LVT 13.0%, hold buffers 4005, setup SS WNS 27.1 TNS 0.0,
          hold FF WNS 4.1 TNS 0.0, hold SS WNS 10.9, clock insertion 534.6, skew 80.0
   finish: 1 misses: 18 pins over the slew limit

The detailed route started from +13.5 ps extracted setup (runs/r21:
-38.3 ps, release 1.0: -59.9 ps), the first routed top with positive setup
before the ECO. The ECO ran in one ``make eco`` with the guide fixes of
runs/r21 and ended with no router marker. The level is the smallest top so
far (5,822.5 um2, runs/r17: 5,993.3 um2), with +27.1 ps setup, +4.1 ps
hold at FF and 80.0 ps skew on the flow's figures.

It misses the slew limit at 18 pins, worst 358.5 ps at
``lane_rx_tdata[323]``, driven by a ``BUFx2`` at (292.6, 5.9) um across
lane 4 to (292.8, 173.1) um with no repeater. Attempt 4b's repairs before
routing saw these wires on a trial global route, which gives them far less
slew than the extraction does:

.. code-block:: text

   pin                         global route   extracted
   lane_rx_tdata[323]/D            187.7        358.5
   place8946/A                     228.8        340.9
   _30142_/A2                      177.2        337.9
   _29616_/A2                      165.4        337.4
   _34342_/Y                       238.6        334.4
   _28940_/A2                      167.6        333.8

(global route: a fresh global route of ``5_1_grt.odb`` with its parasitics,
as the stage-margin check times it). The repairs before routing keep a 25%
margin, 240 ps, which these nets passed; extracted they come out 1.5 to 1.9
times slower. The router took ``lane_rx_tdata[323]``'s net on M7 for 166.8
of its 171.9 um, as the global route did, so the difference lies between
the flow's per-layer RC and the extraction on M7 (the layer RC correlation
of the pending list), not in the layers taken. The extraction gives that
net 44.7 fF and 2.31 kOhm, where the flow's M7 values (0.147 fF and 12.5
ohm a um) give about 25 fF and 2.1 kOhm: the capacitance of M7 over the
lanes comes out 1.8 times the flow's on that net. Over all 711 signal nets
of more than 100 um with at least 80% of their length on M7, the extracted
total capacitance is a median 1.15 times the flow's per-layer estimate
(10th and 90th percentiles 0.65 and 1.34; the extraction's total includes
pin capacitance, the estimate does not), so the worst net is not typical of
M7. These figures come from a scratch script over this run's
``6_final.odb`` and ``6_final.spef``, which is not committed. The lane's
correlation, which the pending list judges, covers M1 to M6 only.
The ECO's slew repair left these pins because it sizes drivers and adds
repeaters once, before its reroute.

Stage margins on the finished level
-----------------------------------

``make stage-margins STAGE_LEVEL=norm_top PLACE_CLOCK_MODEL=1
CHECK_THREADS=4`` on the finished level (03:30 to 03:36):

.. code-block:: text

   stage          margin (ps)      p50      p90      p95      p99      max  missing within margin   result
   place to route          60    -25.8     49.2     80.8    210.1    311.8        0   918 of 1000     FAIL
   cts to route            30      1.0     21.4     34.1     50.9    170.8        0   937 of 1000     FAIL

The best against a finished level (runs/r21: 866 and 932, release 1.0: 609
and 896), and still short of the 950 needed. The finished level is faster
than any before it, so its 1,000 worst endpoints reach up to +141.1 ps
(runs/r21: +101.4 ps) and take in paths that lose much but keep a large
slack. Over the placement margin are 27 ``column_data``, 14
``lane_rx_tdata`` and 5 ``u_rx_slice0/skid_beat``; the skid registers now
carry the hold buffers that moved behind their port buffers, 250 ps of loss
at +130 to +140 ps routed. Over the tree's margin are 29 ``column_data`` and
17 ``counts``. The worst, ``u_lane0/scan_in[2]``, loses 311.8 ps to +127.8
ps.

Sign-off run
------------

The lane of this build folder (a copy of runs/r21's) was run first, since
the top's ``levels`` check needs the lane's run: ``signoff run
signoff/norm_lane.toml`` (02:24 to 02:39) ended SIGNOFF PASS, 28 checks
passed, setup +29.8 ps, hold +7.7 ps, as in runs/r17. Then ``signoff run
signoff/norm_top.toml`` on the finished top of attempt 4b (03:30 to 03:59),
without ``--record``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst lane_rx_tdata[323]$_DFF_P_/D 0.3585 ns (at most 0.32)
         fail slew/func/FF: 6 pins over; worst place8946/A 0.3404 ns (at most 0.32)
   FAIL  record       17 of 19 items passed
         fail cell_area_um2: 5822.5, recorded as 5993.3 (within 120)
         fail wire_length_um: 6.2798e+05, recorded as 6.7414e+05 (within 1.35e+04)
   SIGNOFF FAIL norm_top (not signed off): 27 passed; failed: electrical, record

Setup +27.1 ps and hold +2.7 ps on sign-off's figures, 283.0 mW, and DRC,
LVS, routing, IR, crossings, equivalence, bench 16 of 16, gatesim 24 of 24,
coverage, mutants, levels and the die-area goals passed. The slew at FF
nearly equals that at SS (0.340 against 0.341 ns at ``place8946/A``), so the
wires, not the drivers, set it. The ``record`` check compares with the
figures of release 1.0 (``runs/signoff.csv``), which were not renewed for a
level that fails.

Own checks on the same level (``make clock-tree-check``, ``make cell-mix``
and ``make flat-timing`` in the build folder of attempt 4b, 04:00 to 04:12):

.. code-block:: text

   clock tree   core_clk insertion 549.6 ps, skew 90.7 ps; fabric_clk 216.0 and 30.7 ps;
                each lane 196.1 to 196.4 ps from its pin                         PASS
   cell mix     SLVT 2.2%, utilization 76.9%                                      PASS
   flat timing  SS setup -23.9 ps, 1 violation:
                  u_counters0/clock_runs$_SDFF_PN1_/QN -> u_lane0/rx_tready$_SDFF_PN0_/D
                SS hold +10.9 ps; TT setup +107.0, hold +5.1 ps; FF hold +2.7 ps    FAIL

The flat timing miss is a path from the top's counters into a lane, which
the top's own timing sees only through the lane's Liberty, where it has at
least +27.1 ps. In the flat path a ``NOR2x1`` (``_43325_``) takes 182.5 ps
to drive the wire to lane 0's pin, a long wire left unbuffered as the slew
misses are; why the lane's Liberty gives the top some 50 ps more on it was
not read. The second worst, the same path of lane 6, has +1.4 ps. Scan
shift, the reset simulation and idle power were not run on this level.

What is open
------------

- The top's stage margins: 918 and 937 of 1,000 on the finished level of
  attempt 4b, FAIL; the row stays in ``signoff/pending``.
- The 18 pins over the slew limit on attempt 4b's level: the repairs before
  routing judge the long M7 wires over the lanes on a global route that gives
  them about half the extracted slew, and the ECO repairs slew once, before
  its reroute.
- The flat timing miss of attempt 4b's level, -23.9 ps at SS from
  ``u_counters0/clock_runs`` to ``u_lane0/rx_tready``.
- Attempt 4b is on with ``PLACE_CLOCK_MODEL=1`` only; the default flow still
  builds release 1.0, which remains the signed-off build at both levels.
- Attempt 4a's detailed route was stopped in its first pass and has no
  figures after global route.
