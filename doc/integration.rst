Integration
===========

NORM is delivered as the hardened block ``norm_top``, which holds eight
instances of the hardened partition ``norm_lane``. The chip sees only the
ports of ``norm_top`` (see Interface, Top ports). This chapter gives what the
chip needs to place, connect, time and power the block.

Views
-----

``make lane-final`` and ``make top-final`` build every view from a clean
checkout under ``build/norm_lane/`` and ``build/norm_top/``: ``6_final.gds``,
``6_final.v`` and ``6_final.spef`` beside the database, and the LEF, the
Liberty of each corner and the SDC of each mode under ``views/``. Each
Liberty view is written in an OpenROAD session of its own corner, from the
SDC without its driving cell, so that a fast view never carries slow
clock-to-output times. None of the views is kept in the repository. At this
revision the lane's views exist; the top is not yet routed.

=========  ===================================  =========================================
View       ``norm_top``                         ``norm_lane``
=========  ===================================  =========================================
GDS        final layout, lanes merged in        final layout
LEF        abstract with pins on M5 and M6      abstract for the top, pins on M5 and M6
Liberty    SS, TT and FF                        SS, TT and FF, read by the top's flow
netlist    final, with the lanes as instances   final
SPEF       routed top                           routed lane
SDC        ``func`` and ``shift``               ``func`` and ``shift``
=========  ===================================  =========================================

Liberty and timing figures that involve the memory macros rest on the
macro's typical-only view and are estimates (see Architecture, Clocks and
modes).

Lane instances
--------------

The top places ``u_lane0`` to ``u_lane7`` in four columns of two. Column k
holds ``u_lane2k`` in the bottom row and ``u_lane2k+1`` in the top row.
Lanes in columns 0 and 1 are placed MY and those in columns 2 and 3 R0. The
outline and the channels are derived in Architecture, Floorplan.

===================  ======================================================
Lane port            Connected to
===================  ======================================================
``core_clk``         the lane's clock gate at the clock root
``core_rst_n``       the core reset synchronizer's output
``rx_*``             the lane's receive slice in the south band
``ev_*``             the merge stage above the lane's column
``cmd_*``            the command broadcast register beside the column
``stat_*``           the lane's six counters in the north band
``busy``             the enable register of the lane's clock gate
``scan_in[3:0]``     ``scan_in[4L+3:4L]`` of the top, for lane L
``scan_out[3:0]``    ``scan_out[4L+3:4L]`` of the top, for lane L
``test_mode``        ``test_mode``
``scan_en``          ``scan_en``
===================  ======================================================

Clocks and resets
-----------------

``core_clk`` (1.000 ns) and ``fabric_clk`` (2.500 ns) are asynchronous to
each other and need no phase relation. Both run at 10 ns in ``shift``.
``core_clk`` enters at the south centre of the block and ``fabric_clk`` on
the west edge beside the AHB pins. The clock tree inside the block, from
the port to every register, is held to 600 ps insertion and 100 ps skew.

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at any
time. Each passes through a synchronizer in the top that asserts
asynchronously and releases after two edges of its clock. The synchronizers
are bypassed by ``test_mode`` and lie outside the scan chains. Every other
flop has a synchronous reset, so each clock must run while its reset is
released. What a reset of one domain alone does is given in Interface,
Resets.

Port budgets
------------

The block is timed with the budgets below, counted from the mean clock
arrival at the port registers. The chip must meet the rest of each path.

============================  ===========  ======================================
Ports                         Mode         Input and output delay
============================  ===========  ======================================
``rxN_*``                     ``func``     450 ps (receive blocks adjacent)
``evS_*``                     ``func``     550 ps (DMA across the die)
``ahb_*``                     ``func``     1.0 ns
``scan_*``                    ``func``     10% of the period
every port                    ``shift``    30% of the period
============================  ===========  ======================================

Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 5 fF. Paths between ``core_clk`` and ``fabric_clk`` are internal
to the block and bounded at 1.0 ns.

Power
-----

The block's supply layer is M9. Its straps run over the whole die and must
be fed at bumps 50 um apart for each rail, VDD and VSS. M8 straps below them
join the lanes' M6 supply pins through M7. The static drop inside the block
is held to 3% of 0.63 V at SS (see Architecture, Layers and power grid), so
the chip's grid above M9 must add no more than its own share.

Scan
----

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, with
``scan_en`` and ``test_mode`` at 1 in shift. Chains 0 to 31 are the lanes'
(chain 4L+c is chain c of lane L), 32 to 37 the top's ``core_clk`` flops and
38 and 39 its ``fabric_clk`` flops. Every chain is shorter than 1,300 flops
and inverts, because the scan flop has only a QN output. The lengths and
inversions of each chain are read from the final netlist. ``scan_en`` also
opens every clock gate. The ports sit on the east edge.

After a core reset
------------------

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

Open items
----------

The status of each of these is kept in the README.

- Cell counts, ``PENDING_ENTRIES`` and the lane size from the first synthesis.
- The project's clock tree script, which measures skew and insertion through
  the hierarchy.
- Sign-off of both levels.
- Timing and power figures that rest on the memory's typical-only view.
