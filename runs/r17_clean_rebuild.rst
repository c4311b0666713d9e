Both levels rebuilt from the committed flow, with the ECO's far-load repeaters
================================================================================

The machine that held the builds of runs/r14 to r16 was replaced, so both
levels were built again from an empty build folder with the committed flow of
commit ``ba28915``: the flow of runs/r16 plus the ECO's far-load repeaters
along an L-shaped path (see runs/r16, sign-off). ``make lane-final`` and then
``make top-final``, eight threads for placement and the stages after it.

Lane
----

The lane came out as in runs/r14: 26,183 cells, 4,113.3 um2, setup +29.8 ps at
SS and hold +7.6 ps at FF before its ECO, which found nothing to repair.
``signoff run signoff/norm_lane.toml --record`` gave SIGNOFF PASS with 28
checks passed (bench 15 of 15, gatesim 24 of 24) and the same 16 figures as
runs/r14 in ``runs/signoff.csv``. Its own checks pass:

.. code-block:: text

   scan shift norm_lane: PASS, 4 chains, 5191 flops, longest 1298
   reset simulation norm_lane: PASS, 10 control outputs known
   stage          margin (ps)      p50      p90      p95      p99      max  missing within margin   result
   place to route          60     18.5     50.5     52.2     54.0     66.6        0   999 of 1000     pass
   cts to route            30    -15.5     21.3     24.2     28.1     43.6        0   991 of 1000     pass
   cell-mix PASS, clock-tree-check PASS (norm_lane)

Top
---

The top's placement and tree repeated runs/r16 exactly: placement +23.2 ps
at SS (4,959.8 um2), after the tree -104.6 ps, TNS -3,528.6 ps, 5,894.4 um2,
insertion 542.6 ps and skew 76.9 ps.
Global route repeated runs/r16 as well: +10.3 ps at SS with no negative
slack, hold +12.0 ps at FF, no overflow, 36,891 cells and 5,952.4 um2.

The first detailed route, at eight threads, was stopped after 83 minutes by a
faulty command that was meant to wait for it, and the top's route, ECO and
finish then ran at fourteen threads (``make top-final BACKEND_THREADS=14``).
The top's ECO ran the script of commit ``837b828``,
which differs from that of ``ba28915`` only where a level has nothing to
repair (the copied database gets the current time, so make does not run the
stage again). That route also ended with no violation, and its extracted figures equalled
those of runs/r16: setup -59.9 ps at SS (TNS -1,155.4 ps), hold -0.1 ps at
FF, insertion 560.8 ps and skew 107.3 ps before the ECO.

ECO
---

The ECO's steps up to the slew repair repeated runs/r16 (38 hold buffers
taken out, 312 tap line stages from BUFx4 to BUFx2, 147 trim cells, 678
drivers sized up for slew with 118 pins left over the limit). The far-load
step then placed 110 repeaters, where runs/r16 placed 94 single buffers:

.. code-block:: text

   eco: 678 drivers sized up for slew, 118 pins left over the limit
   eco: 110 buffers on the way to loads still over the slew limit, 10 of them moved along their path to stay off the blocks
   eco: 2025 nets touched by the repair, 36891 untouched, all routed again from their guides

Setup repair on the extracted parasitics then found 187 endpoints under the
margin (worst -35.5 ps, ``column_data[408]``) and resized 300 cells (68 up,
232 threshold swaps) to an estimate of +30.1 ps; hold repair added 87
buffers. The reroute of the whole top from its guides ended with no router
marker. After it, and after the swap session:

.. code-block:: text

   eco after repair: 37203 cells, 5993.3 um2, SLVT 2.9%, LVT 12.5%, hold buffers 4283, setup SS WNS -37.3 TNS -266.5, hold FF WNS 4.7 TNS 0.0, hold SS WNS 36.2, clock insertion 550.8, skew 87.8
   eco: 3 slew drivers swapped to a faster flavour, 0 pins left over the limit
   eco: 18 threshold swaps for setup (0 taken back for hold), setup SS -37.3 to 10.8 ps
   eco: 21 cells swapped to another flavour, 0 nets without wires as before
   final: 37203 cells, 5993.3 um2, SLVT 2.9%, LVT 12.6%, hold buffers 4283, setup SS WNS 10.8 TNS 0.0, hold FF WNS 4.7 TNS 0.0, hold SS WNS 26.6, clock insertion 550.8, skew 87.8
   finish: 0 misses in build/norm_top/6_final_misses.txt

No pin is left over the slew limit, where runs/r16 ended with two (0.4266 and
0.3414 ns at the inputs of halfway buffers): the repeaters every 100 um took
the long nets' first halves under the limit. The views and their manifest
were written (15 views of norm_top).

The project's own checks on the top
-----------------------------------

==========================  ====================================================================
Check                       Result on the top of runs/r17
==========================  ====================================================================
scan shift                  PASS, 40 chains, 49,375 flops, longest 1,298
reset simulation            PASS, 12 control outputs known
clock tree                  PASS: core_clk insertion 565.8 ps, skew 84.5 ps; fabric_clk 278.9
                            and 71.2 ps; each lane 196.1 to 197.1 ps from its pin
cell mix                    PASS: SLVT 2.9%, utilization 77.0%
flat timing                 FAIL at SS: setup -10.5 ps, TNS -78.4 ps, 16 endpoints; TT and FF
                            pass (setup +79.3 ps at TT; hold +41.3, +22.5 and +4.7 ps)
stage margins               FAIL against the lane's margins: place to route 609 of 1,000
                            within 60 ps (p95 173.5 ps), tree to route 896 within 30 ps
                            (p95 45.7 ps)
==========================  ====================================================================

Every setup miss of the flat run is a receive slice register
(``lane_rx_tdata``) behind an ``rx*_tdata`` input port, led by
``rx5_tdata[35]`` to ``lane_rx_tdata[355]`` at -10.5 ps. The port's input
delay counts from the register that ``at_mean_arrival`` picks, and in the
flat session, which holds the lanes' registers too, that is a lane register
clocked at 534.7 ps:

.. code-block:: text

   534.7 ^ u_lane0/u_parser/u_templates/row_symbol[15][1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   984.7 v input external delay
  1374.4 v lane_rx_tdata[355]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  -10.5   slack (VIOLATED)

Sign-off's slack check on the top, which reads the lanes as Liberty views,
passed these ports. The paths that cross the lane boundary between registers
keep +4.4 ps (top to lane, ``u_lane_clock2/slice_holds`` to
``u_lane2/rx_tready``) and +5.7 ps (lane to top, ``u_lane4/ev_tvalid`` to a
merge column clock gate) at SS. Which register a flat session should take as
the ports' reference is not settled, and the check stays failed.

``make idle-power`` passed: idle standard-cell power is 14.3% of full load
at SS (8.070 of 56.334 mW; runs/r15: 15.1%), the top's own cells 5.876 mW
idle against 6.396 mW in runs/r15. The ECO's smaller tap line stages (commit
``dfd891f``) are among the changes since runs/r15; the split by group (``make
power-groups``) was not run on this top:

.. code-block:: text

   case        cycles  nets sim    pins   seq mW  comb mW  leak mW  cells mW
   lane_full     4000    100.0%   99.7%    1.143    4.090    0.231     5.233
   lane_idle     4000    100.0%   99.7%    0.023    0.251    0.274     0.274
   top_full      4000    100.0%   99.1%    2.877   11.592    0.426    14.469
   top_idle      4000    100.0%   99.1%    0.290    5.586    0.487     5.876
   idle over full load: 14.3% (limit 15%)

Sign-off of the top
-------------------

The first ``signoff run signoff/norm_top.toml --record`` failed electrical
only because ``signoff/pending`` still held the slew row of runs/r16, under
which nothing failed any more. It was stopped, the row removed and the run
started again; it ended in SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        33 of 33 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS norm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures (``runs/signoff.csv``): setup slack +10.8 ps, hold
slack +4.7 ps, 5,993.3 um2 of cells, 283.8 mW at SS on the workload with the
memories, 674,140 um of wire. IR drop was 2.39% on VDD and 2.33% on VSS;
mutant 105 survives as in runs/r15.

``signoff run --release`` was not run at either level, and ``make signoff``
was not run, since flat timing, the top's stage margins and the layer RC
correlation fail and would fail it.
