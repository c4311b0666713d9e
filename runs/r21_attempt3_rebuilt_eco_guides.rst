Top of the third stage-margin attempt rebuilt, the ECO's guides at lane 1's M6 wall, and its finish
=====================================================================================================

runs/r20 left the third attempt at the top's stage margins (``PLACE_CLOCK_MODEL=1``:
the placement clock model, the constraints read again after each trim and the
setup repairs of placement and of the tree on a trial global route) through
its ECO with one router marker, and without finish, sign-off or stage margins
on the finished level. Its build folder was lost with the machine. This
record rebuilds it from an empty build folder, removes the cause of the
marker, finds and fixes a second ECO defect, and finishes the level.

Build
-----

On a new machine of the same kind, from an empty build folder, with the
flow of commit ``bc32167`` (that of runs/r20):

- ``make lane-final NUM_THREADS=8`` (17:57 to 18:20): 26,183 cells,
  4,113.3 um2, setup +29.8 ps at SS, hold +7.6 ps at FF, no router marker,
  as in runs/r17, r18 and r20.
- ``make place``, ``make grt`` (eight threads) and ``make route``
  (fourteen threads) with ``PLACE_CLOCK_MODEL=1``, 18:20 to 19:26.

.. code-block:: text

   place: setup on global-route parasitics WNS -48.7 ps TNS -295.4 ps, after its repair WNS -41.6 ps TNS -177.4 ps
   place: 30840 cells, 5246.2 um2, utilization 76.5% with macros and taps, SLVT 2.1%, WNS -12.2 ps, TNS -18.9 ps, hold WNS -8.0 ps
   cts: setup on global-route parasitics WNS -80.2 ps TNS -655.8 ps, after its repair WNS 10.1 ps TNS 0.0 ps
   cts: 36503 cells, 5924.8 um2, ..., hold buffers 3727, setup SS WNS -6.8 TNS -34.3, hold FF WNS 11.2
   global route: 37002 cells, 5988.0 um2, ..., hold buffers 4093, setup SS WNS 10.8 TNS 0.0, hold FF WNS 12.0,
                 hold SS WNS 16.4, clock insertion 578.9, skew 78.6
   route: 1 router markers

Placement is the same as runs/r20's attempt 3 to the cell. From the tree on
the figures differ a little (runs/r20: 36,501 cells and 3,724 hold buffers
after the tree, 36,881 cells and 3,970 hold buffers at global route); the
cause was not found. The stage margins at global route differ much more:

.. code-block:: text

   make stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt PLACE_CLOCK_MODEL=1 CHECK_THREADS=1
   place to grt   60 ps   p50 57.7  p95 126.8   529 of 1000   FAIL   (runs/r20 attempt 3: 848)
   cts to grt     30 ps   p50 19.8  p95  43.4   745 of 1000   FAIL   (runs/r20 attempt 3: 945)

The check's own global route of the saved global-route database gives a
worst setup of -12.0 ps where the stage printed +10.8 ps. The tree stage's
endpoints timed again at two threads gave the same slacks to the last digit
as at one, so the check does not depend on its thread count. The figures of
runs/r20 and this run are from two builds of the same flow that differ from
the tree on; which of them the flow gives is not settled by two builds.

The router marker of the detailed route
---------------------------------------

.. code-block:: text

   violation type: Short
   	srcs: obstruction:  net:net9941
   	bbox = (96.9000, 263.2960) - (97.1950, 263.3280) on Layer M6

The same wall of lane 1's M6 shapes at x = 96.9 um as in runs/r15, r19 and
r20, with another AHB net. Its guides on the routed database:

.. code-block:: text

   M6 94050 262770 97470 263340
   M6 96900 262770 97470 263340
   M7 96900 262770 97470 269040

The net runs east on M6 and meets its M7 guide only in the tile from 96.90
to 97.47 um, which starts where the lane's M6 shapes (widened to whole tiles
by the floorplan) start: the via from M6 to M7 can only stand inside the
obstruction. Widening the marked net's guides over their whole span (the
ECO's step since runs/r15) cleared the marked nets each time, and another
net took the same wall.

Two fixes were tried on a copy of the routed database:

1. M6 closed by an obstruction one tile round the marker for an incremental
   global route of the net (one load taken off and put back inside it to
   mark the net): the net's guides came out unchanged, so this was dropped.
2. Where any net's M6 and M7 guides meet in a tile that holds an end of an
   M6 obstruction along M6, both layers get a guide over that tile and its
   two neighbours along M6 (``widen_guides_at_obstruction_edges``, commit
   ``224c97a``): on the routed database 56 tiles on 34 nets, ``net9941``
   among them, in 2 s.

The ECO applies fix 2 to every net before its reroute; a last session, run
only when markers are left, applies it to the marked nets and routes them
again.

ECO
---

The ECO of commit ``224c97a`` at fourteen threads (``make eco``, 20:02 to
21:07 for its main session and the swap session):

.. code-block:: text

   eco before repair: 37002 cells, 5988.0 um2, hold buffers 4093, setup SS WNS -38.3 TNS -1028.7,
                      hold FF WNS -11.1 TNS -23.9, hold SS WNS 6.3, clock insertion 572.5, skew 87.4
   eco: 17 of 4093 hold buffers taken out, 85 of them on paths under the setup margin
   eco: 176 taps of 1 to 15 stages after 103 added and 2 taken, ...
   eco: 2118 nets touched by the repair, 36917 untouched, all routed again from their guides
   eco: 435 guide tiles widened on M7 and M6 at ends of M6 obstructions, on 38 nets
   eco: 0 router markers
   eco after repair: 37326 cells, 6022.1 um2, hold buffers 4187, setup SS WNS -15.1 TNS -15.1,
                     hold FF WNS 0.8 TNS 0.0, hold SS WNS 7.4, clock insertion 577.6, skew 100.6
   eco: 8 threshold swaps for setup (0 taken back for hold), setup SS -17.1 to 10.4 ps
   eco: 14 cells swapped to another flavour, 2 nets without wires as before
   eco: 2 nets without wires after the swaps: core_clk_tap128_line0_out core_clk_tap45_line0_out

The reroute ended with no router marker, the first time on a top built
with the placement clock model. It left two nets without wires: the trim
took two clock stages out (the first ECO to exercise the removal of commit
``47601a8``), which hands a stage's loads to the net ahead of it and drops
that net's wires and guides. The incremental global route did not route
that net again, and the detailed router leaves a net without guides
unrouted with no warning. On a copy of the database after the swap session,
taking a load off such a net and putting it back inside an incremental
global route gave it no guides either. The ECO now gives a net with two or
more pins and neither wires nor guides one guide over its pins' box, grown
by a tile, on M2 to M4, and one over each pin's tile on M1
(``guide_unguided_nets``), after its incremental global route and in its
session that routes nets left without wires (here: 0.7 x 14.8 um and
0.2 x 0.5 um).

The make target of the ECO was stopped when its session for nets without
wires started, and the database of the swap session was kept. That session
was then run by hand with ``guide_unguided_nets`` added (21:17 to 21:52, at
fourteen threads): with every other wire kept, its router stopped after 35
minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ahb\/key_low\[15\]$_SDFFE_PN0P_/SI does not have access point

on a net that no session had touched, and wrote no database. The session
for router markers that followed read an empty report (emptied by hand
before the run), so its "0 router markers" is no figure. Since commit
``0979946`` both sessions route the whole level again from every net's
guides, as the ECO's main session does, which routed without that stop.

A scratch script did the same on the database of the swap session (the two
tap lines given guides with ``guide_unguided_nets`` as committed, every wire
dropped, the level routed from its guides, fourteen threads, 22:02 to
23:01, beside a CI run for its last hour): 0 violations after the last
pass, no net without wires. ``finish.tcl`` was then run directly at fourteen
threads (23:01 to 23:06), since the make target of the ECO was stale:

.. code-block:: text

   final: 37326 cells, 6022.1 um2, SLVT 2.5%, LVT 13.2%, hold buffers 4187, setup SS WNS 7.2 TNS 0.0,
          hold FF WNS -0.1 TNS -0.1, hold SS WNS 9.0, clock insertion 577.4, skew 100.6, ...
   finish: 2 misses in build/norm_top/6_final_misses.txt
     hold slack at ff
     clock skew 100.6 ps over 100

The reroute took the setup from +10.4 to +7.2 ps and the hold at FF from
+0.8 to -0.1 ps on the flow's figures. The level misses hold at FF by
0.1 ps and the flow's skew limit by 0.6 ps, so it is not a candidate for
sign-off as it stands; views and ``signoff run`` were not run on it.

Stage margins on the finished level
-----------------------------------

``make stage-margins STAGE_LEVEL=norm_top PLACE_CLOCK_MODEL=1
CHECK_THREADS=4`` on this run's ``6_final.odb`` and ``6_final.spef`` (the
reference the check uses by default), 23:06 to 23:13:

.. code-block:: text

   stage          margin (ps)      p50      p90      p95      p99      max  missing within margin   result
   place to route          60     17.4     76.1    187.5    228.3    248.6        0   866 of 1000     FAIL
   cts to route            30    -16.0     25.3     31.8     53.7     67.7        0   932 of 1000     FAIL

The first figures of the placement clock model against a finished level,
and the best so far on that measure (release 1.0, runs/r17: 609 and 896);
both still below the 950 needed. The 95th percentile after placement,
187.5 ps, is that of the receive inputs, which lose about 215 ps through the
hold buffers that the tree stage adds (runs/r20); the group breakdown of
runs/r20 was not repeated on this level.

What is open
------------

- The top's stage margins: 866 and 932 of 1,000 on this run's finished
  level, FAIL; the row stays in ``signoff/pending``.
- This run's finished level: hold -0.1 ps at FF and skew 100.6 ps on the
  flow's figures; no views, no sign-off run.
- The spread between two builds of the same flow from the tree on (runs/r20
  against this run) is not explained.
