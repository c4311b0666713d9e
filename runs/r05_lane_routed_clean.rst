Lane routed clean, and its second sign-off run
==============================================

The lane was rebuilt from synthesis with the floorplan of commit ``8da388d``:
memories in a column stand 48 nm apart, and the keep-out beside each memory's
pin edge blocks only M1 to M3. Detailed routing then finished with no marker
in 33 minutes, against 53 markers after 64 iterations before.

Extraction took the first of these runs from +13.2 ps of setup slack at global
route to -27.4 ps, with 65 pins over the slew limit:

.. code-block:: text

   global route: 25729 cells, ... setup SS WNS 13.2 TNS 0.0, hold FF WNS 12.0
   final: 25729 cells, ... setup SS WNS -27.4 TNS -489.2, hold FF WNS -1.6
     111   94.4   26.4   50.5  917.6 v place2158/Y (BUFx24_ASAP7_75t_L)
       1    0.7   70.2  171.6 1089.2 ^ _26469_/Y (NAND2x1_ASAP7_75t_R)

The worst paths ran through nets of about a hundred loads that placement
repair had given one large buffer. The extracted tree of ``net2158`` has
14.4 fF of wire and 8.06 kOhm of resistance summed over 288 segments, about
three times what the flow's 32 Ohm/um estimate gives for its length, most of
it in the vias down to the pins. The flow SDC now caps fanout at 32
(commit ``bb40ed6``), and the rerun met setup and hold on extracted
parasitics.

An ECO stage (``flow/scripts/eco.tcl``) was added between routing and
finishing. Its repair could not yet be used: on global-route parasitics the
resizer stopped with RSZ-0074, because the incremental router does not
rebuild every route of a routed level, and after a repair on placement
parasitics (two slew pins, 311 hold buffers from the optimistic estimate) the
router stopped on a broken net (checkConnectivity, segmentation fault). The
stage now passes a level that meets setup and hold through unchanged. A first
sign-off run on that database failed DRC, routing and LVS on 6,802 M2
Min_Area markers and more, because extraction had dropped the router's
patches before the database was written; the stage now copies the routed
file (commit ``e1d2a74``).

==============================  ==============  ==============
Figure                          fanout free     fanout cap 32
==============================  ==============  ==============
placed setup WNS, SS            +32.2 ps        +21.3 ps
setup WNS after the tree        +10.6 ps        +4.8 ps
setup WNS at global route       +13.2 ps        +15.3 ps
global-route overflow           0               0
detailed-route markers          0               0
setup WNS extracted, SS         -27.4 ps        +22.3 ps
hold WNS extracted, FF          -1.6 ps         +4.9 ps
pins over the slew limit        65              2
clock insertion / skew          199.8 / 68.9    197.2 / 66.5 ps
cells, area                     25,729          26,156, 4,111.9 um2
SLVT, LVT share                 2.5%, 5.5%      2.5%, 6.8%
==============================  ==============  ==============

The flow's own figures use the flow SDC at SS and FF with the 5% derates.

``signoff run signoff/norm_lane.toml --record`` then ran in full on the
second lane with the patches kept (24 minutes):

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, parasitics, slack,
         corners, crossings, lvs, exceptions, constrained, clocks, sdc,
         macros, routing, equiv, power, bench, ir, coverage, gatesim, drc,
         rtl, mutants
   FAIL  electrical   slew/func/SS: 2 pins over; worst u_rescale/level_d[122]$_DFF_P_/D 0.3309 ns (at most 0.32)
   SIGNOFF FAIL norm_lane (not signed off): 26 passed; failed: electrical

==============================  ===========================
Figure (sign-off)               Value
==============================  ===========================
setup slack, func, SS           +17.7 ps
hold slack, func, FF / SS       +7.7 ps / +21.6 ps
clock latency, skew (SS)        176.8 ps, 61.8 ps
port skew                       15.8 ps
clock slew at TT                41.9 ps, limit 60
power at SS, workload           34.0 mW, 30.4 mW of it the memories
static IR drop                  0.357% (2.25 mV), limit 0.5%
==============================  ===========================

The two slew pins stand in ``signoff/pending``. The project's own checks on
this lane: clock insertion 197.2 ps from the clock pin (limit 200), SLVT
2.5%, utilization 54.6%, and the stage margins of 60 and 30 ps hold for 997
and 991 of the 1,000 worst endpoints (``make stage-margins``). The scan shift
and four-state reset simulations passed on the netlist of the first of the
two runs, which has the same scan structure. The layer RC correlation fails
(83.6% of nets within 15%) and is listed as pending.
