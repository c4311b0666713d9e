Top: a trunk for the taps, trims at every stage, and the ECO on extracted parasitics
====================================================================================

The routed top of run r08 missed setup by 115.9 ps, hold by 19.2 ps, static
IR drop (3.14%), clock insertion and skew through the hierarchy, and idle
power (31.7%). Reading the paths and reports of r08 showed one cause behind
most of these: the top's clock distribution.

- Setup. The worst paths lost their slack to skew, not to logic. The counter
  readout path was launched at 560.5 ps and captured at 436.5 ps (124 ps
  against it), the merge column path lost 72 ps the same way.
- Skew. Between placement and extraction the tap heads moved by up to 160 ps
  (standard deviation 19.5 ps), while the trees below the taps moved by 3.9
  ps. The per-tap feed lines from the crossing, each up to 350 um long and
  trimmed on placement parasitics, carried the whole spread.
- IR drop. The 30 pins over 2.5% all lay within 6 x 3 um of the crossing,
  where 140 first feed buffers and ten BUFx24 roots stood at one point.
- Idle power. The feed lines were 50 mm of clock wire and 618 BUFx16f, 8.8 mW
  of the 22.4 mW idle power (runs r10).
- Hold. Of the 5,940 hold buffers at global route, 3,565 sat on paths from
  input ports, 747 on scan paths between registers, 887 on other register
  paths, 471 on paths from logic and 175 on paths from the lanes. An input's
  hold check counts from a reference register at the mean arrival; at FF the
  taps trimmed at SS were up to 50 ps later than it (rx_slice0 at 360 ps
  against 310 ps), because wire-heavy and cell-heavy taps scale apart.

The other misses had causes of their own: the 1.18 ns slew pins sat on the
test_mode net, which the resizer leaves alone because the flow constraints
hold it by case analysis; a 0.43 ns pin was a port buffer of a constant
event bit, placed by one tie cell far from its port; and the counter readout
path ran a 48-way select across the die in one cycle.

Changes
-------

- Counter readout registered by column of two lanes, counters behind clock
  gates (commit ``c652e1d``).
- A root for the eight block gates' lines and a second root for a trunk that
  feeds the taps, a buffer every 70 um along the row channel and up and down
  each column channel, at most six taps a trunk buffer; shared delay in front
  of either root after the tree; the stages common to the taps of one trunk
  buffer moved in front of its branch (commit ``2f71492``).
- The trim of gates and taps as one procedure, run after the tree, at global
  route and in the ECO; the gates' target fixed at the first round's latest
  pin (commit ``2f71492``); buffers edited with the resizer's commands, and
  the trim at global route after the electrical repair (commit ``dc9f04f``).
- A tie cell for each constant load of the top, test_mode freed for the
  electrical repair after placement, placement regions that follow a clock
  gate to its registers (commit ``2f71492``).
- The ECO on extracted parasitics (commit ``d8c3f3d``).

Trials
------

All trials below ran on the views of the lane of runs r05, from a placement
of the RTL with the readout and counter change, in scratch folders.

======================================  ============  ============  ============  ============
Figure (flow, SS, hold at FF)           r08           trunk 40 um   trunk 70 um   branches
======================================  ============  ============  ============  ============
placement WNS                           -3.2          +20.9         +20.9         +20.9
after tree: insertion, skew             542.4, 74.4   592.6, 76.9   569.7, 75.9   544.8, 75.6
after tree: hold buffers                5,249         3,997         3,748         3,641
global route before repair: insertion   n/r           628.5         575.6         555.7
global route before repair: skew        97.4          104.7         73.1          78.9
global route before repair: lane pins   n/r           35.6 apart    4.0 apart     8.2 apart
======================================  ============  ============  ============  ============

With the branches and the trim at global route, the global route stage ended
at:

.. code-block:: text

   global route: 37289 cells, 5981.0 um2, SLVT 2.2%, LVT 13.6%, hold buffers 4217, setup SS WNS -1.0 TNS -1.0,
                 hold FF WNS 11.1 TNS 0.0, hold SS WNS 24.9, clock insertion 580.3, skew 77.3,
                 own registers insertion 555.9 skew 35.7 mean 539.0, block registers mean 540.6, block pins spread 8.2

against -46.6 ps, 5,940 hold buffers, 42,778 cells, 573.1 ps and 97.3 ps, and
lane pins 28.2 ps apart, in run r08. The trim at global route had put a stage in front of the gates'
root, which took the insertion from 555.7 to 580.3 ps, so the shared delay
is now set after the tree only.

What failed on the way
----------------------

- The trunk at 40 um was slow: the latest taps came 95 ps after the blocks'
  registers, and without a shared delay in front of the gates' root the
  skew after the tree was 137.8 ps.
- The first trim, which added a stage per round to every early gate against a
  moving target, ratcheted the gates up: 37 gate buffers and an insertion of
  631.7 ps on the old star of lines.
- Freeing test_mode by a false path instead of case analysis exposed the
  core reset port's bypass path through every reset load (-1,643 ps at
  global route); it was reverted for the repair-only release of the port.
- Placement diverged (GPL-0307) once the counters sat behind clock gates,
  because their placement regions no longer reached the counter registers.
- Every repair after a trim made directly in the database during an
  incremental global route stopped with EST-0104, in five variants tried;
  the resizer's own insert_buffer and remove_buffers do not.
- An ECO trial on the routed top of r08 with one net changed and guides kept
  on that net alone: the router still worked over the whole die (30% of its
  first pass after 21 minutes at 4 threads) and was stopped. A hold repair on
  the extracted parasitics of the same top took hold at FF from -19.2 ps to
  -13.9 ps with 394 buffers in 50 iterations.
