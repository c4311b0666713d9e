Release build: flat timing on sign-off's port reference, both levels again from a clean checkout
================================================================================================

Three things were done on the build of runs/r17 and one new build was made:
the flat timing check takes its port reference as sign-off does, the worst
slack of every port group was measured for the integration notes, the top's
power was split by group, and both levels were built again from a clean
checkout of commit ``75686e7`` in an empty build folder for release 1.0.

Flat timing
-----------

In runs/r17 the flat timing check missed setup by 10.5 ps at SS on 16
receive slice registers behind the ``rx*_tdata`` inputs. The port budgets of
the top count from the register that ``at_mean_arrival`` takes nearest the
mean clock arrival. Sign-off reads the layout, in which the lanes are blocks,
and leaves their registers out of that mean; the flat session, which links
the lanes' netlists, counted them in, and they are four out of five of all
registers. It took ``u_lane0/u_parser/u_templates/row_symbol[15][1]`` at
534.7 ps as the reference, where sign-off takes ``counts[1718]`` at
513.3 ps.

While the constraints are read, ``scripts/timing_load.tcl`` now leaves the
register pins inside the lanes, and those of memories, out of the list that
the reference is taken from (commit ``92c9c95``, and for memories in the
lane's own session the commit after it). On the top of runs/r17 the flat
sessions then take the same registers as sign-off's effective SDC at every
corner:

.. code-block:: text

   corner  core_clk reference                               fabric_clk reference
   SS      counts[1718]$_SDFF_PN0_/CLK                      u_fifo/entries[3][47]$_DFF_P_/CLK
   TT      column_data[237]$_DFF_P_/CLK                     u_fifo/entries[7][80]$_DFF_P_/CLK
   FF      u_merge_stream1/g_skid.skid_data[94]$_DFF_P_/CLK core_wdata[5]$_DFF_P_/CLK

and the lane's own session takes ``u_update/word[61]``,
``u_pending/data[595]`` and ``u_pending/data[933]`` at SS, TT and FF, as the
lane's sign-off does (the first version, before memories were left out, took
``u_lookup/sub_quantity[28]`` at SS). ``make flat-timing`` on runs/r17 then
passed at every corner:

.. code-block:: text

   corner  setup WNS  hold WNS  worst setup path
   SS      +4.4 ps    +26.8 ps  u_lane_clock2/slice_holds -> u_lane2/rx_tready (top to lane)
   TT      +90.9 ps   +18.2 ps  rx5_tdata[25] -> lane_rx_tdata[345]
   FF      -          +4.7 ps   (hold) u_lane_clock0/slice_holds -> u_rx_slice0/lane_up

The receive inputs have +10.8 ps at SS, sign-off's own worst figure on the
top. The report now lists the worst paths of the whole design as well as
those across the lane boundary, and the reference registers. Run with
``FLAT_MIN_SLACK=5`` the check failed as it should (``setup WNS 4.4 ps below
5 ps``).

Port slack
----------

``make port-slack`` (new) writes the worst setup and hold slack of each port
group of both levels at SS, TT and FF. On runs/r17, setup at SS and hold at
FF, in ps:

.. code-block:: text

   norm_top                   setup   hold    norm_lane            setup   hold
   receive inputs             10.8    11.5    receive inputs        41.3   13.7
   receive ready              26.3    73.1    receive ready        256.2   83.2
   event ready                43.0    18.5    command inputs        29.5   13.2
   event outputs             145.0    53.7    command ready        255.5   81.4
   AHB inputs                892.8    20.8    event ready          107.7   32.9
   AHB outputs               577.3    76.6    event outputs        230.3   49.3
   core_rst_n                298.2    none    counters and busy     63.5   76.5
   fabric_rst_n              567.8    none    core_rst_n           171.3   37.4
   scan inputs, core_clk      54.3    57.6    scan inputs          394.7    7.7
   scan outputs, core_clk    170.9   149.3    scan outputs         208.9   75.9
   scan inputs, fabric_clk  1822.1   117.8
   scan outputs, fabric_clk 1623.5   264.4

The resets carry the crossing bound and no hold check. Its first version
failed on the top because it asked the resets for a hold path; they are now
marked as having none. The figures are in Integration, Port budgets.

Power by group
--------------

``make power-groups`` on runs/r17: idle 8.071 mW against 56.334 mW at full
load (14.3%); the top's clock network before the gates 4.667 mW of the idle
figure, its tap delay buffers 0.768 mW (1.2 mW in runs/r15), the lanes'
leakage 2.195 mW. Interface, Power has the table.

Stage margins of the top
------------------------

The top's stage margins stay open (609 and 896 of 1,000 within the lane's 60
and 30 ps). Timing the worst endpoints at placement and after the tree on
runs/r17 shows where the losses come from:

.. code-block:: text

   group                      endpoints  median loss, placement to tree
   column_data (merge columns)   343       68.0 ps
   clock gate enables (clones)   110       missing at placement
   lane_rx_tdata, lane_rx_tkeep   69      ~205 ps
   counts (counters)             375       12.0 ps

- Receive inputs: ``rx5_tdata[35]`` to ``lane_rx_tdata[355]`` goes from
  +246.0 ps at placement to +46.6 ps after the tree. The tree adds three hold
  buffers (92 ps), a port buffer and two wire repeaters, 178 ps of data path
  in all, and clocks the capture register 62.3 ps before the reference
  register; the smaller setup time gives back 41 ps.
- Merge column data: ``column_data[408]`` goes from +99.2 to +29.7 ps with an
  unchanged data path. With ideal clocks, the lane's clock-to-output arc is
  215.8 ps, the Liberty arc less the lane's internal clock tree path; after
  the tree it is 397.8 ps, and the lane's clock pin arrives only 70 ps ahead
  of the capture register.
- Clock gate enables from the lanes: ``_43685_/ENA`` goes from +281.4 ps to
  -104.6 ps (the tree stage's repair left it there; global route and the ECO
  mended it). The gate's clock pin is at 415 ps, the lane launches at
  764 ps, and four wire repeaters add 245 ps.

Each of these is a difference between what placement can see with ideal
clocks and what the tree builds; the top's placement repair at 20 ps does not
see it. A fix needs placement to time the lanes' pins, the clock gates and
the receive inputs with the latencies and hold buffers that the tree will
give them, and a new top run; it was not tried in this run.

Release build
-------------

Both levels were built for release 1.0 from a clean checkout of commit
``75686e7`` in an empty build folder. The flow inputs of that commit (RTL,
constraints, configurations, stage scripts, kit set-up) are those of
runs/r17; only the margin table of the top, which no stage reads, was added.
An earlier try at ``92c9c95`` reproduced the lane and the top's placement,
tree and global route exactly and was lost in its detailed route when the
machine was restarted; this build started over.

.. code-block:: text

   step                                      threads  started  ended
   make lane-final                                 8    19:59  20:48   beside a CI run
   make top-synth                                  -    19:59  19:59
   make top-place                                  8    20:48  21:02
   make cts LEVEL=norm_top                         8    21:02  21:09
   make grt LEVEL=norm_top                         8    21:09  21:22
   make top-final BACKEND_THREADS=14              14    21:22  01:08
   signoff run signoff/norm_lane.toml --release    -    20:53  21:16   beside the top's placement

Lane. The lane came out as in runs/r17: 26,183 cells, 4,113.3 um2, setup
+29.8 ps at SS and hold +7.6 ps at FF, no router marker, the ECO with
nothing to repair. ``signoff run signoff/norm_lane.toml --release`` ended
SIGNOFF PASS with 29 checks passed (not applicable: frozen, antenna, rebuilt,
levels, faults) and the figures of runs/r17: setup +29.769 ps, hold
+7.73 ps, 22,750 timed endpoints, power 34.009 mW, die 15,956 um2, bench 15
of 15, gate-level runs 24 of 24.

Top, up to global route. Synthesis gave 27,372 cells. Placement, tree and
global route repeated runs/r17: +23.2 ps at placement (29,178 cells, 4,959.8
um2), -104.6 ps after the tree and its repair (36,430 cells, 5,894.4 um2),
+10.3 ps at global route with hold +12.0 ps at FF and no overflow (36,891
cells, 5,952.4 um2, 4,234 hold buffers).

Top, route to finish. The detailed route stage took 1 h 50 min (the router
1 h 45 min, 16,169 markers after its first pass, none after its last) and
ended as in runs/r17: extracted setup -59.9 ps at SS (TNS -1,155.4 ps), hold
-0.1 ps at FF. The ECO (23:12 to 01:04) repeated runs/r17 step by step:

.. code-block:: text

   eco: 38 of 4234 hold buffers taken out, 123 of them on paths under the setup margin
   eco: 312 tap line stages from BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L
   eco: 678 drivers sized up for slew, 118 pins left over the limit
   eco: 110 buffers on the way to loads still over the slew limit, 10 of them moved along their path to stay off the blocks
   eco: 2025 nets touched by the repair, 36891 untouched, all routed again from their guides
   eco: 0 router markers
   eco: 18 threshold swaps for setup (0 taken back for hold), setup SS -37.3 to 10.8 ps
   final: 37203 cells, 5993.3 um2, SLVT 2.9%, LVT 12.6%, hold buffers 4283, setup SS WNS 10.8 TNS 0.0,
          hold FF WNS 4.7 TNS 0.0, hold SS WNS 26.6, clock insertion 550.8, skew 87.8

Its router took 16,094 markers after the first pass to none after the last.
Finish wrote the GDS, netlist and SPEF, and the views the LEF, Liberty at
SS, TT and FF, the SDC by mode and ``views/manifest.json`` at ``75686e7``.

Sign-off of the release build. After the finish, ``signoff run
signoff/norm_top.toml --release`` and the project's own checks (``make
sim-checks``, ``make timing-checks``, ``make power-rc``, then ``make
port-slack``) ran side by side, instead of one after another under ``make
signoff``, so that they could end before the session's landing.

At the landing (01:46) the top's release run had passed 26 checks (lock,
size, placement, structure, design, grid, crossings, equiv, parasitics,
electrical, slack, corners, macros, bench 16 of 16, coverage, lvs,
exceptions, clocks, constrained, sdc, routing, gatesim 24 of 24, rtl, power,
ir, mutants), none had failed, three were not applicable (rebuilt, frozen,
antenna), and drc, levels, goals and record had not reported: no verdict.
The end of the session stopped it.

The build folder and the checkout were left as they were, with nothing
rebuilt, and the next session ran the top's release run again on them (02:21
to 03:03, 42 minutes; ``signoff`` 1.6d, as for the lane's). It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2499 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=27364 die_area_um2=1.7616e+05 cell_area_um2=5993.3 power_mw=283.77
            period_ns=1 setup_slack_ns=0.010837 hold_slack_ns=0.004668 timed_endpoints=36113
   SIGNOFF PASS norm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The 26 checks that had passed before passed again with the same items, and
``levels`` judged the lane's release run of the same build. With both levels
passing ``signoff run --release`` from a clean checkout, release 1.0 is
commit ``75686e7``. Neither release run writes into the repository.

The own checks on this build repeated runs/r17: ``make sim-checks`` passed
(scan shift 40 chains, 49,375 flops; reset simulation 12 outputs), ``make
timing-checks`` failed only on the top's stage margins (609 and 896 of
1,000; flat timing passed at SS, TT and FF with setup +4.4 and +90.9 ps and
hold +26.8, +18.2 and +4.7 ps; clock tree 565.8 ps and 84.5 ps, lanes 196.1
to 197.1 ps; cell mix SLVT 2.9%, 77.0%; lane stage margins pass), and
``make power-rc`` failed only on the RC correlation (84.2% within 15%;
idle power 14.3%, 8.070 of 56.334 mW).

