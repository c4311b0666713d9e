Release 1.0
===========

Release 1.0 hands the block ``norm_top``, with its hardened partition
``norm_lane``, to chip integration, and the team's ASAP7 flow to later
blocks. This chapter says what the release holds, which build made each
figure, what is signed off and what stays open.

Build
-----

The release is commit ``75686e7``. That commit's flow inputs (RTL,
constraints, flow configuration and stage scripts, kit set-up) are those of
runs r17. Later commits are not part of the release; those up to the one
that added these notes change only documents and records. The release build
(runs r18) started from a clean checkout in an empty build folder and ran, in
order:

.. code-block:: text

   make lane-final                       lane, eight threads
   make top-synth
   make top-place                        top placement, eight threads
   make cts grt LEVEL=norm_top           eight threads
   make top-final BACKEND_THREADS=14     detailed route, ECO, finish and views
   signoff run signoff/norm_lane.toml --release   beside the top's placement
   signoff run signoff/norm_top.toml --release    after the finish, beside the own checks
   make sim-checks, make timing-checks, make power-rc, make port-slack

The parts of ``make signoff`` ran side by side rather than one after another
under it, so that they ended within the working session; ``make signoff``
itself has not been run as one command on this build. The build took 5 h 10
min on fifteen cores (runs r18), and at every stage both levels repeated the
figures of runs r17. The top's first ``signoff run --release`` on it was cut
off by the end of a working session before its DRC had reported; the run was
started again on the same build folder and checkout, with nothing rebuilt in
between, and took 42 minutes.

Hand-off views
--------------

``make views`` writes, for each level, the GDS (memories as named black
boxes), the LEF abstract, Liberty at SS, TT and FF, the netlist, SPEF and the
SDC by mode, and ``views/manifest.json`` with each file's checksum and the
commit it came from. Integration gives pins, budgets, clock, reset, scan and
power for each level. None of these files is kept in the repository; they
are rebuilt by make.

Sign-off
--------

.. code-block:: text

   signoff run signoff/norm_lane.toml --release   SIGNOFF PASS, 29 passed
   signoff run signoff/norm_top.toml --release    SIGNOFF PASS, 30 passed

Not applicable: frozen, antenna, rebuilt, levels and faults at the lane
(it has no hardened block below it), frozen, antenna, rebuilt and faults at
the top. The top's run passed, among the rest, setup +10.8 ps at SS and hold
+4.7 ps at FF, the slew, capacitance and fanout limits, DRC, LVS, routing,
IR drop, equivalence, crossings, the bench (16 of 16), the gate-level runs
(24 of 24), coverage, mutants, the die-area goals and ``levels``, which
judges the lane of the same build. Neither run wrote a record into the
repository; the figures they report are those of runs r17 in
``runs/signoff.csv``.

The project's own checks on the release build:

.. code-block:: text

   make sim-checks         PASS  scan shift, 40 chains, 49,375 flops; reset simulation, 12 outputs (top)
   make timing-checks      FAIL  only the top's stage margins, 609 and 896 of 1,000 (950 needed)
                                 flat timing PASS: setup +4.4 ps SS, +90.9 ps TT; hold +26.8/+18.2/+4.7 ps
                                 clock tree PASS: core_clk 565.8 ps insertion, 84.5 ps skew; lanes 196.1-197.1 ps
                                 cell mix PASS: SLVT 2.9%, utilization 77.0% (top)
                                 lane stage margins PASS
   make power-rc           FAIL  only the layer RC correlation, 84.2% within 15% (90% needed)
                                 idle power PASS: 14.3%, 8.070 of 56.334 mW
   make port-slack         worst slack of each port group at SS, TT and FF, both levels

Figures
-------

The README's table of targets names the run behind each figure. The
release build repeated runs r17 at every stage, so the figures of runs r17
and r18 are the same: lane 26,183 cells, 4,113.3 um2, setup +29.8 ps at SS,
hold +7.7 ps, 34.0 mW; top 37,203 cells, 5,993.3 um2, 4,283 hold buffers,
setup +10.8 ps at SS, hold +4.7 ps at FF, die 176,160 um2. The figures of
the own checks above come from the release build; port budgets, the power
split by group and the flat timing fix from runs r18 on the build of runs
r17.

Closed
------

- Both levels pass ``signoff run`` in full, the die-area goals included
  (runs r17 with ``--record``, runs r18 with ``--release``).
- The top is built on the signed-off lane; the ``levels`` check judges the
  lane that passed.
- Clock insertion and skew through the hierarchy at SS with OCV (``make
  clock-tree-check``), flat timing across both levels at SS, TT and FF
  (``make flat-timing``), scan shift through every chain and the four-state
  reset simulation at both levels (``make sim-checks``), idle power at most
  15% of full load (``make idle-power``), the cell mix at both levels and the
  lane's stage margins.
- Hand-off views and their manifest from ``make views``; integration notes
  (Integration) and the flow guide (Flow) from the final runs; the power
  analysis in Interface, Power.
- The directed bench runs from the Murphi counterexamples, except the credit
  window of 2, and the check that each side of the command FIFO is cleared
  only at its own clock edge (``make fifo-reset-check``), both in CI.

Open
----

Each open item stands in the pending list with its figure, and in the
README.

- Stage margins of the top: against the lane's margins of 60 and 30 ps, 609
  of the top's 1,000 worst endpoints lose at most 60 ps from placement to
  route and 896 at most 30 ps from the tree (950 needed). The causes are
  recorded in runs r18: placement times the receive inputs, the lanes'
  clock-to-output arcs and the clock gate enables fed from the lanes with
  ideal clocks. No fix is in the release; a first attempt after it is
  recorded in runs r19.
- Layer RC correlation: the stock table gives a median error of 4.9% and
  84.2% of the lane's nets over 20 um within 15%, against 90%. Three
  attempts were made (stock, fitted per layer, scaled by global-route
  usage); the third reaches 93.7% but would change the kit's values, which
  the kit set-up may only restrict.
- The Murphi credit-window-of-2 counterexample has no directed bench run: no
  port sequence is known that holds a lane at its credit threshold without
  retiring while a command to two lanes waits.
- Most of the top's hold buffers at global route sit behind input ports
  (the taps trimmed at SS come up to 50 ps after the input reference
  register at FF); the cause before routing stands.
- The top synthesizes to about twice the plan's estimate of 15,000 cells
  (runs r01).
- ``make signoff`` cannot pass while the stage margins of the top and the
  layer RC correlation fail.
