Lane rebuilt from the committed flow, and the top routed on it
==============================================================

The lane was built from the committed flow in a clean build folder, first at
commit ``2f71492`` and again at commit ``4290717`` after the flow's top-only
changes. Both builds gave the same netlist, DEF, LEF and Liberty views, byte
for byte (the SPEF differs in its date line only). The lane reached global
route at +16.7 ps of setup with 694 hold buffers, routed with no marker and
passed the ECO through unchanged.

``signoff run signoff/norm_lane.toml --record`` on that lane:

.. code-block:: text

   figures: ... synth_cells=23625 die_area_um2=15956 core_area_um2=15339 cell_area_um2=4113.3 power_mw=34.009
            period_ns=1 setup_slack_ns=0.029769 hold_slack_ns=0.00773 ...
   SIGNOFF PASS norm_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die area goal of 16,000 um2 is among the checks passed. The lane's own
checks on the same build: scan shift PASS (4 chains, 5,191 flops, longest
1,298), reset simulation PASS (10 control outputs known), clock tree PASS
(insertion 198.5 ps from its pin, skew 67.5 ps), stage margins PASS (999 and
991 of 1,000 endpoints within 60 and 30 ps), SLVT 2.5% and utilization 54.6%.

The top was then built from synthesis on this lane's views with the flow of
commit ``4290717``: the RTL with the counter readout registered by column,
the counters behind clock gates and the AHB reset rule, and the clock trunk,
shared delay and trims of runs r11.

===============================  ==================  ==================
Figure (flow, SS, hold at FF)    run r08             this run
===============================  ==================  ==================
placement WNS, cells             -3.2, 30,654        +20.2, 29,189
after tree: cells, hold buffers  41,187, 5,249       37,081, 4,131
after tree: insertion, skew      542.4, 74.4         570.0, 76.3
global route: setup, hold        -46.6, +11.0        +7.0, +9.7
global route: cells, area um2    42,778, 6,626.3     37,477, 5,986.5
global route: hold buffers       5,940               4,400
global route: insertion, skew    573.1, 97.3         584.6, 82.8
global route: lanes' pins        28.2 apart          12.7 apart
router markers                   0                   2
extracted: setup, hold           -115.9, -19.2       -62.8, -11.7
extracted: insertion, skew       596.8, 117.4        575.0, 108.8
extracted: lanes' pins           40.8 apart          38.7 apart
===============================  ==================  ==================

Detailed routing started from the global route at +7.0 ps, within the -15 ps
that the lane also uses, and ran in 1 h 20 min at 12 threads (16,490, 2,214,
1,754 and 60 markers after the first four iterations). Two markers remained,
M6 shorts against the lane's own M6 shapes, which the top carries as
obstructions.

.. code-block:: text

   eco before repair: 37477 cells, 5986.5 um2, SLVT 2.3%, LVT 13.1%, hold buffers 4400, setup SS WNS -62.8 TNS -4469.6,
                      hold FF WNS -11.7 TNS -131.2, hold SS WNS 12.9, clock insertion 575.0, skew 108.8,
                      own registers insertion 539.9 skew 68.1 mean 497.9, block registers mean 513.7, block pins spread 38.7

Setup at SS on extracted parasitics is half the miss of run r08, and the top's
own registers are 68.1 ps apart instead of 113.9 ps. The lanes' clock pins
spread from 12.7 ps at global route to 38.7 ps extracted: each block gate
still has a line of its own from the crossing, and those lines carry the
estimate's error as the taps' lines did in r08.

The first ECO stopped when its trim inserted a buffer: the resizer legalizes
each buffer it adds, and with no placement run in the session the placer
failed (a floating point exception in pointOffMacro). Commit ``2920dd0``
starts the placer once with every cell locked before the trim. The second ECO
trimmed the lanes' gates (seven buffers, pins 381.3 to 406.6 ps apart on the
estimate with the new buffers unextracted) and stopped in the taps' trim: the
resizer's parasitic update ran inside the incremental global route, which
found the routed top's resources full (GRT-0232), and the estimate was left
inconsistent (EST-0104). Commit ``c9c6e04`` starts the incremental global
route only before the legalization, with congestion allowed at its end. The
third ECO stopped at its first inserted buffer: with no global route in the
session the router's callback dereferenced an empty grid (a segmentation fault
in addDirtyNet). Commit ``4b95428`` opens and closes the global router once
before the edits. The fourth ECO trimmed the gates and the taps (251 tap
stages on estimates in which the new buffers have no parasitics) and stopped
in the electrical repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire108/Y' and net 'net108' at grid
                    (213465, 341145): found route to 1 pins, expected 2

The resizer builds its trees from the global routes, and the global route
rebuilt from the routed database's guides does not reach every pin. This is
the error that stopped the ECO of runs r05 too. Without any global route in
the session the electrical repair crashed in the router instead
(getPinGridPositions, from makeBufferedNetGroute). Commit ``a939ebb`` leaves
the trim and the electrical repair out of the ECO and repairs setup by sizing
and threshold swaps alone and hold with buffers, the repair that had worked on
extracted parasitics with no global route (runs r11). Without a global route
in the session, a cell swap of the setup repair then crashed in the router's
callback (addDirtyNet from swapMaster), and buffer removal in
getPinGridPositions. Commit ``06beb78`` starts the router on the routed level
and closes it again, trims the clock lines once, and keeps the setup repair to
sizing and threshold swaps. The seventh ECO got through its repairs:

.. code-block:: text

   eco: block clock pins from 381.3 to 406.6 ps after 7 gate buffers
   eco: 179 taps of 1 to 14 stages after 251 added and 0 taken, their registers from 18.3 ps before to 11.0 ps
        after the blocks' registers
   setup repair  final | 0 removed | 444 resized | 0 inserted | WNS 10.044 | column_data[441]/D
   [INFO RSZ-0051] Resized 444 instances: 151 up, 0 up match, 0 down, 293 VT
   hold repair   final | 36 resized or inserted | WNS 12.020 | u_lane7/rx_tlast
   eco: 1425 nets to route again, 38226 kept as routed

These figures are the resizer's, on extracted parasitics for every net it did
not touch and without parasitics for the new clock buffers, so they are not a
result. The router then worked over the whole die and stopped halfway through
its first pass, with 5,362 markers:

.. code-block:: text

   Completing 50% with 5362 violations.
   [ERROR DRT-1231] Pin u_fifo\/entries\[6\]\[55\]$_DFF_P_/SE does not have access point

So no ECO has completed on the routed top, and there are no figures after
one. The pin is on a register that the setup repair resized; a resized cell
needs pin access computed again before the router can reach it. The top has no
finish, views or sign-off run on this layout.