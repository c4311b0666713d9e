Top stage margins, fifth attempt: fanout-limited repairs and slew rounds in the ECO
===================================================================================

runs/r22 (attempt 4b) left the top at 918 and 937 of 1,000 endpoints within
the lane's 60 and 30 ps on its finished level, and 18 pins over the slew
limit after the ECO. This record reads two causes on that level, gives the
two changes of the fifth attempt (commit ``b2fff70``, on with
``PLACE_CLOCK_MODEL=1`` only, like attempts 1 to 4) and builds it.

The level was built from synthesis on the lane of runs/r21 (same netlist,
DEF, LEF and Liberty as runs/r17) in a build folder of its own, with
placement, the tree stage and global route at eight threads, detailed
routing and the ECO at fourteen.

Causes read on runs/r22's finished level
----------------------------------------

The endpoints over the margins there, by group (scratch script over the
stage-slack lists of ``make stage-margins``):

.. code-block:: text

   place to route, 82 over:  27 column_data, 14 lane_rx_tdata, 5 u_rx_slice0/skid_beat,
                             10 clock gate enables (_43661_ and its copies), others
   cts to route,   63 over:  29 column_data, 17 counts, 4 lane_rx_tdata, others

- Merge column 2's select, 48 ps from the tree to route at
  ``column_data[256]`` to ``[302]``. ``u_lane4/ev_tvalid`` reaches the
  column's multiplexer through ``place7878``, which after the tree was a
  ``BUFx10`` driving 114 loads (71.7 fF, 180 ps of slew at the far loads on
  the trial global route). Extracted, its far loads were over the ECO's slew
  margin, and the ECO split the net with ``eco_slew17915898``, a ``BUFx4f``
  for 26 of the loads at 76.1 ps:

  .. code-block:: text

     tree stage (trial global route), through _29286_/B
       114   71.7   79.2   44.4  989.6 v place7878/Y (BUFx10_ASAP7_75t_L)
                   180.3   57.1 1046.7 v _29286_/B (OA211x2_ASAP7_75t_R)
                                186.1   slack (MET)
     routed and extracted
        89   57.1   28.9   42.6 1005.1 v place7878/Y (BUFx24_ASAP7_75t_L)
                   130.0   41.9 1047.0 v eco_slew17915898/A (BUFx4f_ASAP7_75t_R)
        26   17.4   61.9   76.1 1123.1 v eco_slew17915898/Y (BUFx4f_ASAP7_75t_R)
                                123.4   slack (MET)

  The lane's flow constraints cap fanout at 32 for the same reason (nets
  of a hundred loads came out of extraction with three times the estimated
  resistance); the top's had no cap.
- The ECO's reroute and the slew limit. ``lane_rx_tdata[323]``'s net
  (``net7766``, a ``BUFx2`` across lane 4) had 166.8 um on M7 both before
  and after the ECO, and 162.7 ps of slew before it and 358.5 ps after it.
  Its extracted capacitance went from 20.0 to 44.7 fF: 39.7 fF of coupling,
  19.3 fF each to two nets that the reroute put on the tracks beside it for
  its whole length. The ECO repairs slew before its reroute, with a 25%
  margin, and its flavour swaps afterwards cannot mend a wire.
- The clock gates' enables, 76 to 92 ps from placement to the tree at
  ``_43661_/ENA`` and its copies: the path from ``ev1_tready`` got two hold
  buffers in the tree stage (68 ps), and the gate's clock pin came 105.7 ps
  before the port reference where the placement model has 80 ps. Not
  changed in this attempt.

Changes (commit ``b2fff70``)
----------------------------

- Key ``design_max_fanout`` (32 on the top with ``PLACE_CLOCK_MODEL=1``):
  every repair from placement on runs with ``set_max_fanout 32``, set after
  the flow constraints; sign-off does not read it. Placement's first
  electrical repair found 57 fanout violations.
- Up to two slew rounds at the end of the ECO, for pins still over the
  limit after the flavour swaps: a round extracts the level, sizes up the
  drivers of the pins over the limit, puts ``BUFx4f`` repeaters before loads
  still over it, legalizes the new and resized cells with the others locked,
  and routes the level again from its guides. Tried first on runs/r22's
  finished level (a copy of its build folder): the round sized up 14
  drivers (18 pins over to 6) and added one repeater; routing only the 27
  touched nets with every other wire kept stopped after the router's first
  pass with DRT-1231 on ``counts[1152]/SE``, 160 um from any changed cell
  (the router computed pin access for the touched nets' pins only), so the
  round routes the level again from every net's guides. That full reroute
  on the copy was stopped unfinished, to leave the cores to the build below.

Placement to global route
-------------------------

``make place``, ``make grt`` and ``make route`` with ``PLACE_CLOCK_MODEL=1``
(05:24 to 06:55):

.. code-block:: text

   place: 31534 cells, 5341.4 um2, utilization 76.6%, SLVT 2.2%, WNS -35.7 ps, TNS -120.0 ps
   cts: 133 hold buffers on 46 input ports moved behind their port buffers, setup SS WNS 11.2, hold FF WNS -6.5
   cts: setup on global-route parasitics WNS -37.8 ps TNS -312.2 ps, after its repair WNS 11.0 ps TNS 0.0 ps
   cts: 36210 cells, 5781.4 um2, hold buffers 3680, setup SS WNS 11.2, hold FF WNS 11.8, skew 77.3
   global route: 36657 cells, 5814.6 um2, hold buffers 4126, setup SS WNS 13.5, hold FF WNS 11.7,
                 hold SS WNS 14.5, clock insertion 549.6, skew 83.9

   make stage-margins STAGE_LEVEL=norm_top STAGE_REFERENCE=grt PLACE_CLOCK_MODEL=1 CHECK_THREADS=4
   place to grt   60 ps   p50 -20.1  p95 28.4   996 of 1000   pass
   cts to grt     30 ps   p50  12.1  p95 36.8   822 of 1000   FAIL

Placement now comes within 60 ps of global route at 996 of the 1,000
endpoints (attempt 4b: 965), and the tree stage falls to 822 (4b: 986). Of
the 178 over after the tree, 166 are ``counts`` registers, each about 36 ps
worse at global route than after the tree. The worst, ``counts[592]``,
starts at the core reset synchronizer ``u_core_reset/stages[1]`` and runs
through the reset's buffer chain (``place7704`` to ``place7649``) to the
counter's synchronous reset; two of its wires, into ``rebuffer11198`` and
``place7650``, are 18.5 and 24.2 ps slower on the global route of
``5_1_grt.odb`` than on the tree stage's trial global route (+35.7 ps after
the tree, -0.7 ps at global route). Why the two routes differ there was not
read; both are estimates, and the check's global route is a fresh one, which
differs from the stage's own after its incremental routes (see the
stage-margin section of the flow document).

Detailed route and ECO
----------------------

``make route`` ended with one router marker (a short of ``net10282``
against lane 1's M6 wall at x = 96.9 um, as in runs/r21 and r22). ``make
eco`` at fourteen threads (06:55 to about 09:25), in the order of its
sessions:

.. code-block:: text

   eco before repair: 36657 cells, 5814.6 um2, hold buffers 4126, setup SS WNS -11.4 TNS -20.9,
                      hold FF WNS -5.6 TNS -54.7, hold SS WNS -21.0, clock insertion 529.8, skew 85.2
   eco: 0 of 4126 hold buffers taken out, 1 of them on paths under the setup margin
   eco: block clock pins from 319.7 to 346.2 ps after 1 gate buffers
   eco: 175 taps of 1 to 13 stages after 57 added and 1 taken, ...
   eco: 1077 drivers sized up for slew, 195 pins left over the limit
   eco: 212 buffers on the way to loads still over the slew limit, 96 of them moved along their path to stay off the blocks
   eco: 2078 nets touched by the repair, 36698 untouched, all routed again from their guides
   eco: 0 router markers
   eco after repair: 37073 cells, 5867.4 um2, hold buffers 4273, setup SS WNS 19.3 TNS 0.0,
                     hold FF WNS 6.8 TNS 0.0, hold SS WNS -1.3, clock insertion 527.8, skew 96.3
   eco: 32 slew drivers swapped to a faster flavour, 15 pins left over the limit
   eco: slew round 1, 15 pins over the slew limit
   eco: 16 drivers sized up for slew, 0 pins left over the limit
   eco: slew round 1 touched 30 nets, which lose their wires
   (level routed again from every net's guides)
   eco: slew round 2, 5 pins over the slew limit
   slew round 2 before: 37073 cells, 5867.6 um2, setup SS WNS 18.7, hold FF WNS 7.0, hold SS WNS 1.2, skew 96.2
   eco: 7 drivers sized up for slew, 0 pins left over the limit
   eco: slew round 2 touched 10 nets, which lose their wires
   (level routed again from every net's guides)

The detailed route started from -11.4 ps extracted setup (attempt 4b:
+13.5 ps). The slew rounds took the pins over the limit from 15 to 5 after
the first round's reroute; each round's sizing cleared every pin on the
parasitics it read, and each reroute from the guides put some long wires
beside new neighbours again.

Finished level
--------------

``make final views`` (09:25 to 09:30):

.. code-block:: text

   final: 37073 cells, 5867.8 um2, SLVT 2.1%, LVT 13.7%, hold buffers 4273, setup SS WNS 18.6 TNS 0.0,
          hold FF WNS 1.5 TNS 0.0, hold SS WNS -7.0, clock insertion 527.7, skew 96.2,
          own registers insertion 501.8 skew 53.1, block pins spread 26.2
   finish: 2 misses: hold slack at ss, 1 pins over the slew limit

The level misses hold at SS and the slew limit at one pin, so it is not a
sign-off candidate. Read in a scratch session on the final database and
SPEF at SS:

.. code-block:: text

   rx7_tdata[54] -> u_rx_slice7/skid_beat[54]   hold -8.4 ps at SS
     port reference u_merge_column0/hold1_data[27]/CLK   407.4 ps (tap42)
     rx7_tdata[54] (in) 20.4 fF, 74.6 ps slew, 46.2 ps; wire6803 (BUFx12f) 46.1 ps
     capturing u_rx_slice7/skid_beat[54]/CLK              493.0 ps (tap91, branch25)
   _34344_/Y   slew 321.5 ps against 320 ps

The receive slice's register is clocked 85.6 ps after the port reference,
and its port path carries no hold buffer. The ECO repairs hold before its
reroute; after the reroute it was already -1.3 ps at SS, and neither the
flavour swaps nor the slew rounds repair hold, so the two rounds' reroutes
and driver sizing were left unchecked for hold at SS. Against attempt 4b,
the lanes' clock pins spread 26.2 ps after the ECO's gate trim (4b: 9.9 ps)
and the skew is 96.2 ps (4b: 80.0 ps); the cause was not read.

Stage margins on the finished level
-----------------------------------

.. code-block:: text

   make stage-margins STAGE_LEVEL=norm_top PLACE_CLOCK_MODEL=1 CHECK_THREADS=3
   place to route   60 ps   p50 -57.0  p90 13.0  p95 25.4  p99 40.4  max 228.2   993 of 1000   pass
   cts to route     30 ps   p50 -25.0  p90 11.7  p95 18.6  p99 39.4  max 118.6   981 of 1000   pass
   PASS

The first pass of the top's stage margins on a finished level (attempt 4b:
918 and 937; release 1.0: 609 and 896). The 1,000 worst endpoints are 648
``counts`` and 112 ``column_data`` registers among others; over the margins
are 7 after placement (4 ``column_data``, 3 ``lane_rx_tdata``) and 19 after
the tree (10 ``column_data``, 5 ``counts``). The check passes on a level
that misses hold at SS and the slew limit at one pin, so the pass is not a
sign-off of the top's stage margins: the pending row stays until a level
that passes sign-off also passes this check.

.. code-block:: text

   attempt                       place to route   cts to route   level signed off
   release 1.0 (runs/r17)             609              896        yes
   runs/r21, attempt 3 rebuilt        866              932        no (hold -0.1 ps FF)
   runs/r22, attempt 4b               918              937        no (18 slew pins)
   this run, attempt 5                993              981        no (hold -7.0 ps SS, 1 slew pin)

Own checks on the finished level
--------------------------------

Run in the level's build folder with ``PLACE_CLOCK_MODEL=1`` and
``CHECK_THREADS=3`` (09:30 to 09:41):

.. code-block:: text

   make clock-tree-check   PASS   core_clk 542.7 ps insertion, 94.1 ps skew; fabric_clk 203.6 and 31.6 ps;
                                  each lane 196.1 to 196.5 ps from its pin
   make cell-mix           PASS   top SLVT 2.1%, utilization 76.9%
   make flat-timing        FAIL   SS: setup +5.3 ps, hold -8.4 ps (rx7_tdata[54] to u_rx_slice7/skid_beat[54]);
                                  TT: setup +112.3 ps, hold -2.6 ps (same path); FF: hold +2.0 ps

The flat setup miss of attempt 4b (-23.9 ps into lane 0's ``rx_tready``
register) is gone; the worst flat setup path is again into a lane's
``rx_tready`` register (``u_rx_slice3/out_tlast`` to ``u_lane3/rx_tready``,
+5.3 ps). The flat hold miss is the one that sign-off reports. Scan shift,
the reset simulation and idle power were not run on this level.

Sign-off run
------------

``signoff run signoff/norm_top.toml -j 8`` in the level's build folder, with
the lane's sign-off run of runs/r22 (SIGNOFF PASS, 28 checks, same lane)
copied in for the ``levels`` check (09:30 to 10:06):

.. code-block:: text

   FAIL  electrical   11 of 13: slew/func/SS and slew/shift/SS, 1 pin over; worst _34344_/Y 0.3215 ns (at most 0.32)
   FAIL  slack        29 of 33: hold/func and hold/shift at SS -0.008446 ns and at TT -0.002625 ns,
                      rx7_tdata[54] to u_rx_slice7/skid_beat[54]$_DFF_P_/D, 1 endpoint
   FAIL  record       17 of 19: cell_area_um2 5867.8 against 5993.3, wire_length_um 6.2837e+05 against 6.7414e+05
   PASS  size, placement, structure, design, grid, equiv, macros, parasitics, crossings, corners, lvs,
         exceptions, clocks, constrained, sdc, power, bench (16 of 16), coverage, ir, routing,
         gatesim (24 of 24), rtl, mutants, drc, levels, goals
   setup_slack_ns=0.018619 hold_slack_ns=-0.008446 power_mw=282.87
   SIGNOFF FAIL norm_top (not signed off): 26 passed; failed: slack, electrical, record

The run was made without ``--record``, so ``runs/signoff.csv`` still holds
release 1.0's figures and the record check compares against them.

What is open after this run
---------------------------

- Hold at SS and TT after the ECO's reroutes: the ECO needs a hold repair
  after its last reroute (or hold kept in its slew rounds), on the same
  extracted parasitics as sign-off.
- One pin over the slew limit after two slew rounds (15, 5, 1): each reroute
  from the guides gives some long wires new neighbours.
- The tree stage's estimate of the core reset's buffer chain to the
  ``counts`` registers (36 ps faster than global route at 166 endpoints);
  on the finished level it did not break the margin.
