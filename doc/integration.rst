Integration
===========

NORM is delivered as the hardened block ``norm_top``, which holds eight
instances of the hardened partition ``norm_lane``. The chip sees only the
ports of ``norm_top`` (see Interface, Top ports), and the top's flow is the
only user of the lane's views. This chapter gives, for each level, what its
parent needs to place, connect, time, test and power it. Every figure names
the run it comes from. The hand-off views are those of runs r25. The lane
was built in runs r24 from the RTL and flow inputs of runs r17 and has the
figures of the lane of runs r17, and the top was built on it in runs r25.
Both levels passed ``signoff run --record`` in runs r25.

Views
-----

``make lane-final`` and ``make top-final`` build every view from a clean
checkout under ``build/norm_lane/`` and ``build/norm_top/``: ``6_final.gds``,
``6_final.v`` and ``6_final.spef`` beside the database, and the LEF, the
Liberty of each corner and the SDC of each mode under ``views/``. Each
Liberty view is written in an OpenROAD session of its own corner, from the
SDC without its driving cell, so that a fast view never carries slow
clock-to-output times. None of the views is kept in the repository.

=========  ===================================  =========================================
View       ``norm_top``                         ``norm_lane``
=========  ===================================  =========================================
GDS        final layout, lanes merged in        final layout
LEF        abstract, pins on M5 and M6          abstract, pins on M5 and M6
Liberty    SS, TT and FF                        SS, TT and FF, read by the top's flow
netlist    final, with the lanes as instances   final
SPEF       routed top                           routed lane
SDC        ``func`` and ``shift``               ``func`` and ``shift``
=========  ===================================  =========================================

Release 1.0 (commit ``75686e7``, runs r18) is the last release made with
``signoff run --release``, and its views are described in Release 1.0. The
memories have no layout and stay black boxes in both GDS files. Liberty and
timing figures that involve the memory rest on its typical-only view and are
estimates (see Architecture, Clocks and modes).

The obstructions of each abstract are widened to the whole outline, so that
a parent's straps and wires keep off its margins. The lane's abstract
obstructs M1 to M6 and leaves M7 free for the top's signals across it.

Pins
----

Pins sit on the die edge, M5 on the south and north edges and M6 on the
west and east edges. Positions are in um from the lower left corner of the
level's own die.

``norm_top``
~~~~~~~~~~~~

The die is 473.472 by 372.060 um (runs r06, and the final top of runs r25).

================  =========================================================  ====  =====  ==================
Edge              Ports                                                      Pins  Layer  Span, um
================  =========================================================  ====  =====  ==================
south             ``rx0_*`` to ``rx3_*``, in lane order west to east         304   M5     x 49.84 to 224.56
south, centre     ``core_clk``, ``core_rst_n``                               2     M5     x 236.75, 236.84
south             ``rx4_*`` to ``rx7_*``, in lane order west to east         304   M5     x 242.80 to 417.52
north             ``ev0_*``                                                  130   M5     x 218.32 to 230.70
north             ``ev1_*``                                                  130   M5     x 257.68 to 270.06
west, north end   ``ahb_*``                                                  86    M6     y 236.05 to 246.93
west, above AHB   ``fabric_clk``, ``fabric_rst_n``                           2     M6     y 247.06, 247.18
east              ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``      82    M6     y 173.33 to 183.70
================  =========================================================  ====  =====  ==================

Each receive group has 76 pins, and groups 2k and 2k+1 lie under column k.
Within a group and within each event stream the pins run west to east in
name order, at a pitch of 96 nm.

=========  ==================  =========  ==================
Group      Span, um            Group      Span, um
=========  ==================  =========  ==================
``rx0_*``  x 49.84 to 57.04    ``rx4_*``  x 242.80 to 250.00
``rx1_*``  x 101.68 to 108.88  ``rx5_*``  x 294.64 to 301.84
``rx2_*``  x 165.52 to 172.72  ``rx6_*``  x 358.48 to 365.68
``rx3_*``  x 217.36 to 224.56  ``rx7_*``  x 410.32 to 417.52
=========  ==================  =========  ==================

The flow places the pins from the edge rules of the top's configuration; the
spans above were read from the top's LEF of runs r25, which is the
reference.

``norm_lane``
~~~~~~~~~~~~~

The die is 103.680 by 153.900 um (runs r07 and r25). Positions are given
before the lane is mirrored in the top.

===========  =================================================================  ====  =====  ==================
Edge         Ports                                                              Pins  Layer  Span, um
===========  =================================================================  ====  =====  ==================
south        ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tready``,           76    M5     x 52.43 to 59.63
             ``rx_tuser``, ``rx_tvalid``
north        ``busy``, ``cmd_data``, ``cmd_op``, ``cmd_ready``, ``cmd_valid``   90    M5     x 41.20 to 49.74
north        ``ev_tdata``, ``ev_tready``, ``ev_tvalid``                         127   M5     x 49.84 to 61.93
north        ``stat_event``, ``stat_miss``, ``stat_msg``, ``stat_parse_err``,   6     M5     x 62.03 to 62.51
             ``stat_rx_err``, ``stat_unsub``
west         ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``,            12    M6     y 75.54 to 76.94
             ``scan_out``, ``test_mode``
===========  =================================================================  ====  =====  ==================

The north pins run west to east in the order of the table, and within each
row in name order.

Supply pins
~~~~~~~~~~~

======  ==========  ==============================================================
Level   Layer       Shapes
======  ==========  ==============================================================
top     M9          vertical straps 1.6 um wide at a pitch of 25.0 um for each rail, over the whole die
lane    M6          horizontal straps 0.288 um wide at a pitch of 5.4 um for each rail, x 1.296 to 102.384
======  ==========  ==============================================================

Lane instances
--------------

The top places ``u_lane0`` to ``u_lane7`` in four columns of two. Column k
holds ``u_lane2k`` in the bottom row and ``u_lane2k+1`` in the top row.
Lanes in columns 0 and 1 are mirrored (MY) and those in columns 2 and 3 are
placed R0, so every lane's west-edge pins face the central channel. The
outline and the channels are derived in Architecture, Floorplan.

===========  ================  ===========  ================
Instance     Origin, um        Instance     Origin, um
===========  ================  ===========  ================
``u_lane0``  11.400, 11.136    ``u_lane4``  242.736, 11.136
``u_lane1``  11.400, 177.024   ``u_lane5``  242.736, 177.024
``u_lane2``  127.080, 11.136   ``u_lane6``  358.416, 11.136
``u_lane3``  127.080, 177.024  ``u_lane7``  358.416, 177.024
===========  ================  ===========  ================

The origins are the lower left corners of the placed lanes in the final top
of runs r25.

===================  ======================================================
Lane port            Connected to
===================  ======================================================
``core_clk``         the output of the lane's clock gate beside its clock pin
``core_rst_n``       the core reset, one register after the core synchronizer
``rx_*``             the lane's receive slice in the south band
``ev_*``             the merge stage above the lane's column
``cmd_*``            the command broadcast register beside the column
``stat_*``           the lane's six counters in the north band
``busy``             the enable register of the lane's clock gate
``scan_in[3:0]``     ``scan_in[4L+3:4L]`` of the top, for lane L
``scan_out[3:0]``    ``scan_out[4L+3:4L]`` of the top, for lane L
``test_mode``        ``test_mode``, unread inside the lane
``scan_en``          ``scan_en``
===================  ======================================================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Setup and hold uncertainty
   * - ``core_clk`` of the top
     - south centre, M5
     - 1.000 ns
     - 10 ns
     - 30 ps, 10 ps
   * - ``fabric_clk`` of the top
     - west edge, M6
     - 2.500 ns
     - 10 ns
     - 75 ps, 10 ps
   * - ``core_clk`` of the lane
     - west edge, M6
     - 1.000 ns
     - 10 ns
     - 30 ps, 10 ps

``core_clk`` and ``fabric_clk`` are asynchronous to each other and need no
phase relation. Every path between them is internal to the block and bounded
at 1.0 ns without a hold check.

The port budgets below are counted from the mean clock arrival inside the
level, not from its clock pin. The chip therefore sees the block's insertion
between the pin and the registers, which the Liberty views carry. The tree
of each level is held to the limits in the table, at SS with the 5% late
derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - lane, insertion from its clock pin
     - 200 ps
     - 198.5 ps
     - runs r25, clock tree check
   * - lane, skew
     - 100 ps
     - 67.5 ps
     - runs r25, clock tree check
   * - lane, clock latency and skew at sign-off
     -
     - 177.2 ps, 62.7 ps
     - runs r25, sign-off
   * - top, insertion from ``core_clk`` through the hierarchy
     - 600 ps
     - 536.3 ps
     - runs r25, clock tree check
   * - top, skew over the registers of both levels
     - 100 ps
     - 91.3 ps
     - runs r25, clock tree check
   * - top, ``fabric_clk`` insertion and skew
     - 600 ps, 100 ps
     - 190.6 ps, 20.2 ps
     - runs r25, clock tree check
   * - top, lanes from their clock pins
     - 200 ps
     - 196.1 to 197.2 ps
     - runs r25, clock tree check

In the top the lanes' registers are balanced with the top's own registers
through the hierarchy, not at the lanes' clock pins. The flow trims the lane
gates so that the lanes' clock pins arrive together, and the taps of the
top's registers to the mean arrival at the lanes' registers, after the tree,
at global route and once more in the ECO on extracted parasitics. After the
ECO's last reroute, threshold swaps on the extracted level bring the lanes'
clock pins together again (see Flow, ECO). The lane gates are ICGx4 cells in
the routed top (the RTL instantiates ICGx2, and the ECO swaps them). On the
final database of runs r25 the lanes' clock pins spread over 3.5 ps, and the
lanes' registers are reached at a mean of 483.1 ps from ``core_clk`` and the
top's own registers at a mean of 478.8 ps (flow figures, extracted). The
clock tree check of that layout passes.

Port budgets
------------

Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 5 fF. Each delay is a maximum, and every minimum is 0. The chip
or the top must meet the rest of each path. The slack columns give the worst
setup slack at SS and the worst hold slack at FF of each group in ``func``,
on the final layouts of runs r25 with the flow's SPEF, as ``make port-slack``
measured them (runs r25). Hold is worst at FF for every group, and the reports
give SS and TT too. The top is timed flat, with the lanes' netlists, and its
budgets count from the same registers as in sign-off (see Flow, Flat timing
and port slack).

``norm_top``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Setup at SS
     - Hold at FF
   * - ``rxN_tdata``, ``rxN_tkeep``, ``rxN_tlast``, ``rxN_tuser``, ``rxN_tvalid``
     - ``core_clk``
     - 450 ps
     - 
     - +52.3 ps
     - +8.1 ps
   * - ``rxN_tready``
     - ``core_clk``
     - 
     - 450 ps
     - +99.9 ps
     - +61.2 ps
   * - ``evS_tready``
     - ``core_clk``
     - 550 ps
     - 
     - +39.6 ps
     - +21.3 ps
   * - ``evS_tdata``, ``evS_tvalid``
     - ``core_clk``
     - 
     - 550 ps
     - +139.2 ps
     - +45.6 ps
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - ``fabric_clk``
     - 1,000 ps
     - 
     - +1,029.4 ps
     - +15.8 ps
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     - 
     - 1,000 ps
     - +638.4 ps
     - +107.5 ps
   * - ``scan_in[37:0]``
     - ``core_clk``
     - 100 ps
     - 
     - +88.1 ps
     - +33.7 ps
   * - ``scan_out[37:0]``
     - ``core_clk``
     - 
     - 100 ps
     - +181.9 ps
     - +144.9 ps
   * - ``scan_in[39:38]``
     - ``fabric_clk``
     - 250 ps
     - 
     - +1,848.1 ps
     - +118.4 ps
   * - ``scan_out[39:38]``
     - ``fabric_clk``
     - 
     - 250 ps
     - +1,616.5 ps
     - +270.5 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 0, with at most 1,000 ps from the pin
     - 
     - +348.8 ps
     - no hold check
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 0, with at most 1,000 ps from the pin
     - 
     - +652.6 ps
     - no hold check

In ``func`` ``test_mode`` and ``scan_en`` are held at 0, so no path starts at
them, and the test ports' budgets are 10% of the period of their clock. The
resets are asserted asynchronously and released through synchronizers, so
their pins carry the 1.0 ns crossing bound instead of a cycle budget and have
no hold check. The worst receive input, +52.3 ps, is ``rx5_tvalid`` to the
enable register of lane 5's clock gate. Sign-off's worst setup slack of the
top, +10.2 ps at SS, lies inside the top, at an output register of merge
column 0.

In ``shift`` every port but the resets has 3,000 ps of each 10 ns period
outside the block, both clocks run at 10 ns, ``test_mode`` and ``scan_en`` are
held at 1 and both resets are held inactive. Sign-off's slack check in
``shift`` on the top of runs r25 gave +469.9 ps of setup and +6,138.4 ps at
the outputs at SS, and +6.4 ps of hold at FF, over all groups. No figure by
group was taken.

``norm_lane``
~~~~~~~~~~~~~

The lane's ports face registers of the top a short distance away. Inputs
leave 40% of the period outside the lane and outputs 50%.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Setup at SS
     - Hold at FF
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tuser``, ``rx_tvalid``
     - 400 ps
     - 
     - +41.6 ps
     - +13.7 ps
   * - ``rx_tready``
     - 
     - 500 ps
     - +255.9 ps
     - +83.2 ps
   * - ``cmd_valid``, ``cmd_op``, ``cmd_data``
     - 400 ps
     - 
     - +29.8 ps
     - +13.2 ps
   * - ``cmd_ready``
     - 
     - 500 ps
     - +255.2 ps
     - +81.4 ps
   * - ``ev_tready``
     - 400 ps
     - 
     - +108.0 ps
     - +32.9 ps
   * - ``ev_tdata``, ``ev_tvalid``
     - 
     - 500 ps
     - +230.0 ps
     - +49.3 ps
   * - ``stat_*``, ``busy``
     - 
     - 500 ps
     - +63.2 ps
     - +76.5 ps
   * - ``core_rst_n``
     - 400 ps
     - 
     - +171.6 ps
     - +37.4 ps
   * - ``scan_in``
     - 400 ps
     - 
     - +395.0 ps
     - +7.7 ps
   * - ``scan_out``
     - 
     - 500 ps
     - +208.6 ps
     - +75.9 ps

In ``shift`` every port has 4,000 ps of input and 5,000 ps of output delay.
Sign-off's slack check in ``shift`` gave +5,429.8 ps of setup and +4,563.2 ps
at the outputs at SS, and +7.7 ps of hold at FF, over all groups (runs r25). In ``func`` ``scan_en`` is held at 0 and in ``shift`` at 1.
Sign-off gave the lane +29.8 ps of setup at SS and +7.7 ps of hold at FF
(runs r25). ``make port-slack`` reads the flow's SPEF, not sign-off's
extraction, and its figures can differ from sign-off's by a fraction of a
picosecond.

Resets
------

Each domain has its own active-low reset pin and its own synchronizer in the
top. A synchronizer clears asynchronously when its pin is asserted and
releases after two edges of its clock. Its flops have an asynchronous clear,
lie outside the scan chains and are bypassed by ``test_mode``. Every other
reset in the block is synchronous, so each clock must run while its reset is
asserted and released. At power-up both resets must be held for at least 8
``fabric_clk`` cycles with both clocks running. The reset behaviour seen at
the ports is specified in Interface, Resets.

Core domain
~~~~~~~~~~~

#. ``core_rst_n`` clears the core synchronizer at once. ``rxN_tready`` falls
   in the same cycle, because it is gated by the synchronizer's output.
#. At the next ``core_clk`` edges the receive slices, the merger, the command
   broadcast, the counters, CLOCK_FORCE and the core side of the command link
   are reset. ``evS_tvalid`` is low from the first edge.
#. Each lane's ``core_rst_n`` is the synchronizer's output delayed by one
   register, so the lanes enter and leave reset one cycle after the top's
   core logic. The lane's clock gate is held open while the top's core
   reset or the lane's own reset is asserted, so the lane sees clock edges
   throughout.
#. The synchronizer releases at the second ``core_clk`` edge after the pin is
   released, and the lanes one cycle later.
#. Each lane then clears its six memories in 256 cycles. ``rxN_tready`` and
   the lane's LANE_READY bit rise between 256 and 272 core cycles after the
   release.

The fabric side sees the core reset through a catch flop, which is cleared
asynchronously by the core reset and so catches a pulse of any length,
followed by two plain flops. STATUS bit 8 is set directly by the core reset,
so a read shows it at once, and it falls at the third ``fabric_clk`` edge
after the core synchronizer releases.

Fabric domain
~~~~~~~~~~~~~

#. ``fabric_rst_n`` clears the fabric synchronizer and a one-stage bus reset
   flop at once. While the bus reset is asserted ``ahb_hreadyout`` is high
   and ``ahb_hresp`` is OKAY, and the state that decides the response is
   cleared even when ``ahb_hready`` stays low.
#. A transfer cut by the reset ends at the next ``fabric_clk`` edge with OKAY.
   Its read data has no meaning. The slave's logic takes the reset from a
   plain flop behind the synchronizer, so at ``fabric_clk`` edges only: the
   transfer whose data phase ends at the first edge after the assertion has
   the effect it would have without the reset (a DOORBELL sends its whole
   command), and any later one has none.
#. The bus reset releases at the first ``fabric_clk`` edge after the pin is
   released, the synchronizer at the second and the slave's logic at the
   third. An address phase sampled at the first or second edge after the
   release is kept, and its data phase is held with ``ahb_hreadyout`` low
   until the slave leaves reset.
#. The staging registers and the fabric side of the command link are reset.
   Tables, templates, counters and CLOCK_FORCE are kept.

High ``ahb_hreadyout`` and OKAY during a fabric reset is the AHB-Lite rule
for a slave in reset. ``ahb_hresp`` stays OKAY until the slave's logic leaves
reset, so an ERROR response under way when the reset is asserted does not go
on after it. The reset simulation passes on the routed top of runs r25. The
bus reset flop is ``fabric_bus_in_reset``, a set flop kept apart from the
fabric reset synchronizer's first stage, and sign-off's crossings check
passes on the top of runs r25.

Command link
~~~~~~~~~~~~

Either reset flushes the command FIFO by a request and acknowledge
handshake between the domains:

#. The core side stops reading, at the first ``core_clk`` edge of a core
   reset. A fabric reset
   reaches it through a flag that the fabric side holds until the core side
   has requested the flush, read through two flops.
#. The core side raises the request, which the fabric side reads through two
   flops. The fabric side clears its write pointer and its copy of the read
   pointer while it sees the request, and acknowledges.
#. The core side reads the acknowledge through two flops and clears the read
   pointer and its copy of the write pointer.
#. Once both resets are released the core side reads again, and then the
   fabric side takes pushes again.

A request rises only after the previous acknowledge has fallen, so a late
acknowledge never starts a read from pointers that are not yet clear. The
link is up again within 16 ``fabric_clk`` cycles of the release of either
reset. Until then a DOORBELL write holds ``ahb_hreadyout`` low and an access
to a core register waits. Commands still in the FIFO when the core side
stops are lost (see Interface, Resets, Command link).

Outputs in reset
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - During reset
     - After release
   * - ``rxN_tready``
     - core
     - low from the cycle in which ``core_rst_n`` is asserted
     - low until lane N has cleared its memories, 256 to 272 core cycles
   * - ``evS_tvalid``
     - core
     - low from the first ``core_clk`` edge
     - high with the first event
   * - ``evS_tdata``
     - core
     - no meaning while ``evS_tvalid`` is low
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - core
     - a core register access or DOORBELL write answers ERROR while STATUS bit 8 is set, other accesses complete as usual
     - as usual once STATUS bit 8 falls
   * - ``ahb_hreadyout``
     - fabric
     - high
     - high, or low for a transfer taken at the first or second edge until the slave leaves reset
   * - ``ahb_hresp``
     - fabric
     - OKAY
     - OKAY but for the errors of Interface, Register map
   * - ``ahb_hrdata``
     - fabric
     - no meaning
     - valid in the data phase of a read
   * - lane ``rx_tready``, ``cmd_ready``
     - lane
     - low
     - low until the memory clear ends, 256 cycles
   * - lane ``ev_tvalid``, ``stat_*``
     - lane
     - low
     - as in operation
   * - lane ``busy``
     - lane
     - high
     - high until the memory clear ends

After a core reset
~~~~~~~~~~~~~~~~~~

A core reset clears the lanes' memories and template rows. The host must
wait until STATUS bit 8 is low and LANE_READY shows every lane ready, and
then load again:

- the template rows (TEMPLATE),
- the symbol tables (ADD),
- the subscriptions (SUBSCRIBE).

The order is free. Until all three are loaded, messages are dropped as
parse errors, misses or unsubscribed. A fabric reset alone keeps the tables,
but the commands still in the FIFO are lost, and the host must send again
every command that may not yet have been broadcast.

Scan
----

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, on the
east edge of the top. Every flop but the reset synchronizers' is on a chain.
Each chain runs from ``scan_in[i]`` through its flops and a buffer to
``scan_out[i]``. Each flop inverts, because the scan flop has only a QN
output, so a chain with an odd number of flops inverts.

=============  ===============  =======================  ==================  ==========================
Chains         Clock            Flops                    Chain length        Run
=============  ===============  =======================  ==================  ==========================
0 to 31        ``core_clk``     chain 4L+c is chain c    1,297 to 1,298      runs r25, lane scan shift
               (lane's gated)   of lane L
32 to 37       ``core_clk``     the top's core flops     1,156 to 1,157      runs r25, top scan shift
38 and 39      ``fabric_clk``   the top's fabric flops   455                 runs r25, top scan shift
=============  ===============  =======================  ==================  ==========================

The top's scan shift simulation passed on the final netlist of runs r25 with
49,376 flops on the 40 chains. Every chain is under the limit of
1,300 flops. The lane's four chains come from its 5,191 flops (runs r01), so
any growth of the lane's flop count needs a fifth chain and new partition
ports. The flow stitches the chains in placement order and, in the top,
again tap by tap after the clock tree, so the lengths and inversions of the
hand-off netlist are those of the final run (runs r25).

Shift follows the ``shift`` mode:

- ``test_mode`` at 1, which bypasses the reset synchronizers,
- ``scan_en`` at 1, which shifts every chain and opens every clock gate, the
  lanes' gates in the top included,
- ``core_rst_n`` and ``fabric_rst_n`` held inactive,
- ``core_clk`` and ``fabric_clk`` at 10 ns (100 MHz), with 30% of the period
  for the scan ports outside the block.

In ``func`` both test controls must be held at 0.

Power
-----

Power is taken at SS (0.63 V, 100 C). Full load is the bench's workload run,
and idle is the same run with every lane quiet, as defined in Interface,
Power.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``norm_lane``
     - ``norm_top``
   * - power on the workload, memories included, sign-off
     - 34.0 mW, 30.4 mW of it the six memories (runs r25)
     - 283.7 mW (runs r25)
   * - standard cells at full load
     - 5.235 mW (runs r25)
     - 14.155 mW the top's own cells, 56.038 mW with eight lanes (runs r25)
   * - standard cells at idle
     - 0.274 mW, leakage only (runs r25)
     - 5.912 mW the top's own cells, 8.106 mW with eight lanes (runs r25)
   * - idle over full load, standard cells, eight lanes and the top
     -
     - 14.5% against a limit of 15% (runs r25, ``make idle-power``)

Interface, Power splits the figures by cell group and shows what still draws
power when every lane is quiet. That split was taken on the top of runs r17
and has not been taken on the top of runs r25. The memories' leakage,
0.773 mW a lane (runs r25), is outside the idle figures.

The block's supply layer is M9. Its straps run over the whole die and must
be fed at bumps 50 um apart for each rail, VDD and VSS. M8 straps below them
join the lanes' M6 supply pins through M7.

IR drop
~~~~~~~

Static IR drop inside the block is limited to 3% of 0.63 V (18.9 mV) on
each rail, with each memory taken at 3 mW. The drops of the two levels add,
so the lane is held to 0.5% (3.15 mV) and the top to 2.5% (15.75 mV). The
drop in the chip's grid above M9 comes on top of it.

=====  =======  ================================================  =========
Level  Limit    Measured                                          Run
=====  =======  ================================================  =========
lane   0.5%     0.357% (2.25 mV)                                  runs r25
top    2.5%     2.39% on VDD (15.1 mV), 2.33% on VSS (14.7 mV)    runs r25
=====  =======  ================================================  =========

Register map
------------

The registers, their addresses, domains and access rules are given in
Interface, Register map. The clocking of each register domain and the
counters' snapshot rule are given there as well.

Size
----

The plan sized the lane at about 24,000 cells and the top at 15,000 cells of
its own, 207,000 in all. The lane came out near its estimate once
``PENDING_ENTRIES`` was set to 16, the end of its accepted range (runs r01).
The top synthesizes to about twice its estimate, 27,278 cells with the lanes
as black boxes. Its counters (six of 48 bits for each lane) and the merger's
skid buffers (128-bit events in six stages) take most of it, so the placed
total is about 222,000 cells (runs r01). No logic was added or removed to
reach a size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - As built
     - Run
   * - lane, cells
     - 24,000
     - 23,533 synthesized, 23,890 placed
     - runs r01
   * - lane, cells routed
     - 24,000
     - 26,183, 4,113.3 um\ :sup:`2`
     - runs r07, r25
   * - lane, flops
     -
     - 5,191
     - runs r01
   * - lane, outline
     - core of 97 x 145 um at 52%
     - core of 101.088 x 151.740 um in a die of 103.680 x 153.900 um, 51.9% used at floorplan and 54.6% routed
     - runs r07, r25
   * - top, own cells synthesized
     - 15,000
     - 27,278
     - runs r01
   * - top, own cells placed
     - 15,000
     - 31,243
     - runs r03
   * - top, own cells routed
     - 15,000
     - 36,941, 3,905 of them hold buffers, 5,940.8 um\ :sup:`2` (runs r08: 42,778 with 5,940 hold buffers)
     - runs r25
   * - top, die
     - 444 x 334 um
     - 473.472 x 372.060 um, 76.9% used routed
     - runs r06, r25
   * - eight lanes and the top, placed
     - 207,000
     - about 222,000
     - runs r01

The top's die follows from the lanes as built, and its north band was
raised from 22 to 40 um because its centre overflowed the global router
(runs r06).

Open items
----------

What stays open stands in the pending list with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Run
   * - stage margins
     - 950 of a level's 1,000 worst endpoints must lose no more than the setup margin that each stage repairs to, 20 ps from placement to route and 10 ps from the tree to route. The top has 455 within 20 ps (172 of its endpoints at route are not found at placement, 95th percentile 98.7 ps) and 854 within 10 ps (95th percentile 36.7 ps). The lane, unchanged, has 556 and 815 (95th percentiles 52.2 and 24.2 ps).
     - runs r25, stage margins
   * - layer RC correlation
     - median error 4.9% and 84.2% of the lane's nets over 20 um within 15%, against 90%. No per-layer table reached more than 88.8%, and an estimate scaled by global-route usage reached 93.7% and is not adopted. The correlation has not been run again since.
     - runs r07, r12
   * - command-path model counterexample
     - the counterexample for a credit window of 2 is covered by bench runs only at other offsets. No port sequence is known that holds a lane at its credit threshold without retiring while a command to two lanes waits. The other counterexamples have directed bench cases. The models have not been run on the RTL of the top of runs r25.
     - command-path model
   * - mutant survivor at the top
     - 29 of 30 mutants and 19 of 20 control mutants are caught. The survivor of the 30 is ``test_mode`` stuck at 0 in the bypass of the fabric reset synchronizer. The bypass reaches only the D input of ``fabric_run_n``, so only a scan capture would observe the mutant, and no test for it is written. The control survivor is a lane's template reset stuck at 1, as in runs r15.
     - runs r25, sign-off
   * - hold buffers at the top's inputs
     - most of the top's hold buffers at global route sit behind input ports, because the taps trimmed at SS come up to 50 ps after the input reference register at FF. The ECO takes those on failing setup paths off on extracted parasitics, and the cause before routing stands. The split has not been measured on the top of runs r25.
     - runs r15
