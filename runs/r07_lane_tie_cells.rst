Lane slew pins: a tie cell for each constant load
=================================================

The lane was rebuilt from synthesis on a new machine with the flow of commit
``f6dc344``. It reproduced run r05 to the figure: 24,236 cells and +21.3 ps at
placement, 26,156 cells routed with no marker, and the same two pins over the
slew limit in the final report. ``signoff run signoff/norm_lane.toml`` on it
ended OPEN with 26 checks passed and electrical on the pending list.

Both pins sat on one net, the constant-0 output of the single tie cell that
synthesis leaves (``hilomap -singleton``):

.. code-block:: text

   u_rescale/level_d[122]$_DFF_P_/D      320.00  332.03  -12.03 (VIOLATED)
   u_rescale/level_d[59]$_DFF_P_/D       320.00  328.31   -8.31 (VIOLATED)
   Net _20410_  Pin capacitance: 102.295-103.046  Wire capacitance: 45.211   Driver _38847_/L (TIELOx1_ASAP7_75t_R)

The tie cell stood in the north-west corner and its net ran 260 um to 20
memory data pins, the two register pins and four port buffers left unloaded
by scan stitching. Global route gave it 475 ps of slew. The route stage's
``repair_design`` with a 25% margin reported no remaining violation, because
the resizer does not buffer a net whose driver has no timing arc, and the 26
loads were under the fanout cap. A larger margin or a flow-only transition
limit would not have reached it either.

``place.tcl`` now runs ``repair_tie_fanout`` after scan stitching on a level
that sets ``place_tie_separation``, and the lane sets it to 0 (commit
``199dfc9``). It added 26 TIELO and one TIEHI cell, each within 2.5 um of its
load.

==============================  ================  ================
Figure (flow, SS and FF)        one tie cell      tie per load
==============================  ================  ================
placement WNS, cells            +21.3, 24,236     +21.3, 24,261
clock tree setup / hold FF      +4.8 / +12.0      +4.8 / +12.0
final cells, area um2           26,156, 4,111.9   26,183, 4,113.3
final setup SS / hold FF        +22.3 / +4.9      +35.3 / +4.2
router markers                  0                 0
pins over the slew limit        2                 0
layer RC median, within 15%     4.7%, 83.6%       4.9%, 84.2%
==============================  ================  ================

``signoff run signoff/norm_lane.toml --record`` then ran in full on the
tie-per-load lane, from a checkout of commit ``199dfc9`` (the lane was built
with the flow of ``f6dc344`` and this change; the flow commits between them
touch only the top's stages and split the route stage without changing its
commands):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS norm_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ===========================
Figure (sign-off)               Value
==============================  ===========================
setup slack, func, SS           +29.8 ps
hold slack, func, FF / SS       +7.7 ps / +25.0 ps
clock latency, skew (SS)        177.2 ps, 62.7 ps
port skew                       14.6 ps
clock slew at TT                41.7 ps, limit 60
power at SS, workload           34.0 mW, 30.3 mW of it the memories
static IR drop                  0.357% (2.25 mV), limit 0.5%
coverage, lines and branches    100%, 100%
mutants, all and control        29 of 30, 19 of 20
==============================  ===========================

Sign-off's own notes say what these checks left out: DRC ran on 36 of the
die's 176 windows, with 12,232 markers in rules that stock blocks break too;
the kit has no LVS deck, so metal and vias were traced to the cells' pins; the
memory's timing and power come from its typical view; and equivalence rests
on 20,000 random cycles for three compare points of the rescale stage
(``level_d[122]``, ``level_d[59]``, ``stage2[0][124]``), the rest being
proved. The project's own checks on this lane: scan shift PASS (4 chains,
1,297 and 1,298 flops), reset simulation PASS, clock insertion 198.5 ps from
the clock pin (limit 200) with 67.5 ps of skew, SLVT 2.5%, utilization 54.6%,
stage margins PASS (999 and 991 of 1,000 endpoints within 60 and 30 ps), and
layer RC FAIL (median 4.9%, 84.2% within 15%).

A per-layer capacitance table fitted to OpenRCX on the first lane was tried
on a second route built with it. It brought the layer RC median to 4.7% and
87.5% of nets within 15%, but cut setup at sign-off to +4.6 ps and left the
lane's insertion at 199.4 ps against 200 ps. A search over per-layer tables
reached no more than 88.8% on either lane, since the spread is from net to
net and the estimate is linear in each layer's length. The table was not
adopted, and the layer RC correlation stays in ``signoff/pending`` with the
figures of the tie-per-load lane.
