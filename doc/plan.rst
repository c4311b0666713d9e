Architecture
============

NORM is the symbol lookup and event normalizer of the feed-handler ASIC. It
sits between the eight 25GbE receive paths and the host DMA, one lane for
each venue feed. A lane takes the fixed-offset binary messages of its feed,
extracts symbol, side, price and quantity, looks the symbol up in a 4-way
hashed table, checks the instrument's subscription bit, rescales the price to
64-bit fixed point and emits a 128-bit event. The top merges the eight lanes
onto two event streams, broadcasts table updates to the lanes and holds a
32-bit AHB-Lite slave for configuration and counters. What is seen at the
ports and registers is given in Interface.

The design is built on the ASAP7 PDK with the cells of asap7sc7p5t in RVT,
LVT and SLVT and the memory ``fakeram_256x64``.

Levels
------

``norm_lane`` is hardened once and placed eight times in ``norm_top`` as
``u_lane0`` to ``u_lane7``. The top holds its own logic in bands and channels
around the lanes. Both levels are built by the same stage scripts and differ
only in their configuration.

=============  ================================================================================================  ======================  ===================
Level          Contents                                                                                          Cells (first estimate)  Memories
=============  ================================================================================================  ======================  ===================
``norm_lane``  parser, key hash, lookup, pending buffer, subscription check, rescale, event queue                24,000                  6
``norm_top``   reset synchronizers, receive slices, lane clock gates, merger, AHB slave, command path, counters  15,000 of its own       48 inside the lanes
=============  ================================================================================================  ======================  ===================

Lane pipeline
-------------

A lane accepts one beat every cycle into a 64-byte message buffer. The
template row of the message type is latched when beat 0 is accepted and
serves the whole message, so a template write takes effect from the next
message. The table below counts clock edges from the edge that accepts the
last beat, and gives the edge at which each stage's result is registered.

================  ===================  ==============================
Stage             Edge                 Work
================  ===================  ==============================
parse             1, 2                 The row's offsets select the symbol, side, price and quantity from the buffer. Then the length is checked against the row's end and the symbol bytes against 0x7F, and a failed message is dropped with its strobe.
key and hash      2                    The symbol packs to the 56-bit key and ``norm_pkg::bucket_hash`` gives the bucket.
issue and read    3 or 4               The lookup waits for an even cycle and for room in the output queue, and the four way memories and the ID memory then sample the bucket.
capture           4 or 5               Read data is registered in flops at each macro's pin edge.
match             5 or 6               Each way's word is replaced by the newest pending entry on that bucket and way. The key is compared with the four resolved words, and the hit selects instrument ID and scale code.
subscription      6 to 8, or 7 to 9    The bitmap memory samples ``id[13:6]`` three cycles after the way read, its word is captured, and bit ``id[5:0]`` is selected. A miss or a clear bit drops the message.
rescale           6 to 8, or 7 to 9    In parallel with the subscription check, a three-stage multiplier forms price times 10\ :sup:`8-d` for a scale code d of 0 to 8 and flags other codes.
format and queue  9, or 10             The event is assembled and written to the 8-entry output queue, into its output register when the queue is empty.
================  ===================  ==============================

The event is valid from edge 9, or 10 when the lookup waits for its slot, so
the lane takes 10 or 11 cycles, against the limit of 14 (see Interface,
Latency and throughput).
The match stage holds the one-cycle path that the architecture fixes, from
five macros' registered words through the pending-entry select, the 56-bit
compares and the hit select. The bucket and way comparisons against older
pending entries can be made in the capture cycle to shorten it. An entry
accepted at the edge that starts the match cycle must still be seen there.

A lookup is issued only when the queue has room for every event in flight,
so the pipeline never stalls after the memory read. With ``ev_tready`` low
the lane stops issuing, the message buffer fills and ``rx_tready`` falls.

Throughput follows from the message size. A lane takes one beat a cycle and
a message has at least four beats, so a lane needs at most one lookup every
fourth cycle. The lookup slot comes every second cycle, which leaves the
other parity free for table updates and bounds the wait for a slot to one
cycle. Eight lanes at one event in four cycles give two events a cycle,
which the two streams carry at one event a cycle each.

Memories
--------

Each lane holds six ``fakeram_256x64`` macros, 48 in all, each behind a
wrapper. Four hold the ways' packed keys, scale codes and valid bits, one the
four ways' 14-bit instrument IDs and one the subscription bitmap over 16,384
IDs. The word layouts are given in Interface, Tables.

Every memory has a fixed slot parity. The way and ID memories take lookup
reads in even cycles and update reads and writes in odd ones. The bitmap's
lookup read comes three cycles after the way read, so it takes lookups in
odd cycles and updates in even ones. A lookup and an update therefore never
address one memory in the same cycle.

The macro has no write mask, so every update of a part of a word is a
read-modify-write in two update slots. Its output is unknown in the cycle
after a cycle without ``ce_in``, so read data is only captured in the cycle
that follows a read. The kit's behavioural model ORs writes into the array,
and the project keeps its own model of the macro for simulation.

Memory contents are random at power-up. After every core reset the lane
writes zero to all six memories in 256 cycles, and ``rx_tready`` and
``cmd_ready`` stay low until the clear ends.

Table updates and ordering
--------------------------

The host keeps the table image and chooses the way. ADD carries key, way,
scale code and ID, DELETE key and way, SUBSCRIBE and UNSUBSCRIBE an ID, and
TEMPLATE one template row. The top computes the bucket with the same hash as
the lanes.

A lane takes every command on ``cmd_valid`` into its pending buffer of
``PENDING_ENTRIES`` entries. ``cmd_ready`` is a registered credit that covers
the commands the top can still deliver after it falls (see Interface,
Command credit). ``PENDING_ENTRIES`` was planned at 8 and is set to 16 after
the first synthesis, which brings the lane nearest its planned size. The burst taken at one command a cycle grows with
it, while the sustained rate is set by the update slots.

Pending entries resolve by bucket and way. An entry supersedes every older
entry on the same bucket and way when it is accepted, and the match stage
uses the newest one in place of that way's table word. Entries are written
in acceptance order. An ADD writes the way word and then the ID word by
read-modify-write. An entry retires after its last write and after every
lookup that read its bucket before that write has passed its match cycle.
The outcome of each pair of requests that can meet is given in Interface,
Ordering.

Top
---

The core and fabric resets each pass through a synchronizer that asserts
asynchronously and releases through two flops. The synchronizer flops have
an asynchronous clear, lie outside the scan chains and are bypassed by
``test_mode``. ``rxN_tready`` is gated by the core synchronizer's output, so
no beat is accepted while the logic behind it is in reset. While
``fabric_rst_n`` is asserted the AHB slave drives ``ahb_hreadyout`` high with
an OKAY response, as AHB-Lite requires, and a transfer cut by the reset ends
with OKAY. The slave's logic sees the reset through a plain flop behind the
synchronizer, at ``fabric_clk`` edges only, so that no write enable of the
command FIFO changes between edges: the transfer whose data phase ends at
the first edge after the assertion completes as without the reset, and any
later one has no effect. An address phase taken in the first cycle after the
release is held until the slave leaves reset, one edge after the fabric
synchronizer, and then completes.

A reset acts asynchronously only on its own domain, whose logic stops. The
other domain keeps running and sees the reset only at its own clock edges.
The core reset reaches the fabric side through a reset-crossing
synchronizer, a first flop cleared asynchronously by the reset, which
catches a pulse of any length, followed by two plain flops. The fabric reset
sets a fabric-side flag that is held until the core side has requested the
flush, and the core side reads it through two flops. The command FIFO is
flushed by a request and acknowledge handshake. The core side stops reading
and raises the request, the fabric side clears its pointer and
acknowledges, and the core side then clears its own. The request rises only
after the previous acknowledge has fallen, so a late acknowledge cannot
start a read from pointers that are not yet clear. STATUS bit 8 alone is
set directly by the core reset, so that a read shows it at once, and no
fabric logic uses that flop.

An AXI4-Stream register slice for each lane input sits in the south band
below its column. It passes one beat a cycle, keeps ``rxN_tready`` low during
core reset and the lane's memory clear, and hands a beat to the lane only in
a cycle in which the lane's clock runs.

Each lane's clock is gated at the clock root by an ``ICGx*_ASAP7_75t_L``
cell. The gate's enable is a register, set by a beat in the lane's slice,
the lane's ``busy``, a request from the command broadcast, core reset or the
lane's CLOCK_FORCE bit. A lane holds ``busy`` from reset until its memory
clear ends, and afterwards while anything is in its pipeline, queue or
pending buffer (see Interface, Clock gating). The enable registers are
balanced with the other leaves of the tree.

The merger is a tree of 2:1 round-robin stages with skid buffers. The stage
above column k takes lanes 2k and 2k+1 and adds the lane number, and one
stage for each stream takes two columns. Each stream carries one event every
cycle without a bubble, and ``evS_tready`` reaches only the output skid
register.

AHB writes stage a command in fabric-domain registers, and a DOORBELL write
pushes it into an 8-entry asynchronous FIFO with Gray pointers and two-flop
synchronizers. Either reset flushes the FIFO as described above, so no stale
command is replayed after a reset of one domain. In the core domain the key
is hashed and the command broadcast through two register stages, one in the
north band and one beside each column. Before a command issues, the
broadcast requests the clocks of the addressed lanes and waits until they
run. A command in flight keeps them on.

Each lane has six 48-bit counters in the core domain, fed by its ``stat_*``
strobes. An AHB access to a core register crosses by a request and
acknowledge handshake. Reading a counter's low word snapshots all 48 bits,
and the high word returns the held upper bits.

Clocks and modes
----------------

==============  ===============  ================  =================  ================
Clock           ``func`` period  ``shift`` period  Setup uncertainty  Hold uncertainty
==============  ===============  ================  =================  ================
``core_clk``    1.000 ns         10 ns             30 ps              10 ps
``fabric_clk``  2.500 ns         10 ns             75 ps              10 ps
==============  ===============  ================  =================  ================

The two clocks are asynchronous. In ``shift`` mode ``scan_en`` and
``test_mode`` are 1. Paths between the clocks cross only through the command
FIFO and its flush handshake, the register access handshake and the reset
synchronizers, and each crossing is bounded by a maximum delay of at most
1.0 ns with its hold check removed.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV derates on cells and nets. Power, idle power and static IR drop
are also taken at SS. The memory has only a typical timing view (clock to
output 218 ps, setup and hold 50 ps), so paths through it carry a 10% derate
and every figure that rests on it is an estimate.

Floorplan
---------

Lane size
~~~~~~~~~

The lane's core is sized from its cells and macros at a starting
utilization of 52%. The plan's estimate was derived again from the first
synthesis with ``PENDING_ENTRIES`` at 16, the flops counted at the area of
the scan flops that replace them.

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - First synthesis
   * - cells
     - 24,000, 3,100 um\ :sup:`2`
     - 23,533, 3,742 um\ :sup:`2`
   * - macros
     - 6 x 16.72 x 42.0 um, 4,213 um\ :sup:`2`
     - 4,213 um\ :sup:`2`
   * - core at 52%
     - 14,060 um\ :sup:`2`
     - 15,300 um\ :sup:`2`
   * - core outline
     - 97 x 145 um
     - 101.088 x 151.740 um (51.9%)
   * - die
     -
     - 103.680 x 153.900 um

The die is rounded up to a grid of 1.728 um in width and 0.27 um in height,
with a core margin of 1.296 by 1.08 um, so that the macros and pins land on
tracks. Three macros of 42.0 um stand 126 um high in each column, which leaves
about 26 um of the core's height for the parser at the south and the
rescale and queue at the north.

Top outline
~~~~~~~~~~~

The top places the lanes in four columns of two. Column k holds lane 2k
below and lane 2k+1 above, so each column's two input groups lie under it in
lane order. The plan's width was four lanes of 97 um, three vertical
channels of 12 um and two side margins of 10 um, 444 um in all, and its
height a 10 um south band, two rows of 145 um, a 12 um horizontal channel and
a 22 um north band, 334 um in all. With the synthesized lane of 103.68 by
153.9 um the die is 473.472 by 353.970 um, with channels of 12.0 um (11.976
um for one, after snapping to the placement grid) and bands of 10.06 um at
the south and 21.97 um at the north. The top's own cells took 5,019
um\ :sup:`2` after placement (31,243 cells, twice the estimate of 15,000),
13.6% of the area outside the lanes, so the outline is still set by the
lanes and the channel width.

::

                 ev0 pins                   ev1 pins
       +-----------------------------------------------------+
  AHB  | AHB slave  column merges, stream merges,            |
  pins | and FIFO   counters, command broadcast              |
       |  +-------+    +-------+  :  +-------+    +-------+  |
       |  | lane1 |    | lane3 |  :  | lane5 |    | lane7 |  |
       |  |  MY  c|    |  MY  c|  :  |c  R0  |    |c  R0  |  |
       |  +-------+    +-------+  :  +-------+    +-------+  | test
       |  . . . . . . . . . . . . X . . . . . . . . . . . .  | pins
       |  +-------+    +-------+  :  +-------+    +-------+  |
       |  | lane0 |    | lane2 |  :  | lane4 |    | lane6 |  |
       |  |  MY  c|    |  MY  c|  :  |c  R0  |    |c  R0  |  |
       |  +-------+    +-------+  :  +-------+    +-------+  |
       |  slices 0, 1  slices 2, 3  slices 4, 5  slices 6, 7 |
       +-----------------------------------------------------+
          rx0 rx1      rx2 rx3       rx4 rx5      rx6 rx7
                              core_clk

The sketch is not to scale. X marks the clock root at the channel crossing,
the dotted lines the central channels and c each lane's clock pin.

Lanes in columns 0 and 1 are placed MY and those in columns 2 and 3 R0, so
every lane's clock pin lies on its edge nearer the die's vertical centre
line. Channels hold only buffers and clock cells. Signals between the bands
and the far row cross the lanes on M7, which the lanes leave free, or run in
the vertical channels. A lane has no room for repeaters, so a net that
crosses one is driven from the channel or band on one side and received on
the other, over a run of about 160 um.

Macro placement
~~~~~~~~~~~~~~~

Inside a lane the six macros stand in two columns of three, abutted within
each column and standing on the south core edge. The west column is flush
with the west core edge and placed MY, and the east column is flush with the
east core edge in R0, so both pin edges face the centre. A 2 um keep-out
along each pin edge holds no cells and leaves room for the pin routing.

========  ===========  ===========
Position  West column  East column
========  ===========  ===========
top       ``way2``     ``bitmap``
middle    ``way1``     ``id``
bottom    ``way0``     ``way3``
========  ===========  ===========

The columns take 126 um of the 145 um height, which leaves a 19 um strip
across the full width at the north. The logic between the columns, 59.6 um
wide, follows the data from the south to the north. The parser sits at the
south beside the input pins, the issue and capture flops along the macro pin
edges, the match block at mid height between the ways, and the subscription
select, rescale and output queue at the north, next to the bitmap and the
output pins.

Pins
~~~~

Lane pins, before the MY placement of columns 0 and 1:

==================  ===================================================================================  ====  =====
Edge                Ports                                                                                Pins  Layer
==================  ===================================================================================  ====  =====
south, centre span  ``rx_*``                                                                             76    M5
north               ``ev_tdata``, ``ev_tvalid``, ``ev_tready``                                           127   M5
north               ``cmd_valid``, ``cmd_op``, ``cmd_data``, ``cmd_ready``                               89    M5
north               ``stat_*``, ``busy``                                                                 7     M5
west, middle        ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``  12    M6
==================  ===================================================================================  ====  =====

Top pins:

=========================  ==========================================================================  ====  =====
Edge                       Ports                                                                       Pins  Layer
=========================  ==========================================================================  ====  =====
south                      ``rx0`` to ``rx7`` in lane order west to east, each group under its column  608   M5
south, centre              ``core_clk``, ``core_rst_n``, between the lane 3 and lane 4 groups          2     M5
north                      ``ev0`` over columns 0 and 1, ``ev1`` over columns 2 and 3                  260   M5
west, north end            ``ahb_*``                                                                   86    M6
west, beside the AHB pins  ``fabric_clk``, ``fabric_rst_n``                                            2     M6
east                       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``                       82    M6
=========================  ==========================================================================  ====  =====

At the M5 pitch of 48 nm the 223 pins of the lane's north edge need 43 um
of its 97 um with a pin every four tracks, and the 610 pins of the top's
south edge need 117 um of 444 um.

Layers and power grid
---------------------

Lane signals use M1 to M6, and top signals M1 to M7. M8 and M9 carry only
power.

The lane's grid has M1 and M2 rails under the cell rows, vertical M5 straps,
which also reach the macros' M4 supply stripes, and horizontal M6 straps,
which are the lane's supply pins. The top has its own rails and M5
and M6 straps in the bands and channels, M7 straps that join the lanes' M6
pins to M8, and M8 and M9 straps over the whole die. M9 is the block's
supply layer and is fed at bumps 50 um apart for each rail.

Static IR drop is limited to 3% of 0.63 V (18.9 mV) on each rail. The drops
of the two levels add, so the budget is shared out as 0.5% (3.15 mV) inside
the lane and 2.5% (15.75 mV) in the top. Each macro is taken at 3 mW.

Clock tree
----------

``core_clk`` enters at the south centre and runs as a trunk up the central
vertical channel to the root at the channel crossing. The eight lane gates
stand at the root. From there branches run along the channels to each lane's
clock pin and to the two bands. Because columns 0 and 1 are mirrored, every
clock pin faces the centre and the longest branch, to the middle of a lane
in an outer column, is about 200 um. The top's clock buffers and gates are
LVT and routed on M6 and M7. ``fabric_clk`` enters on the west edge and
serves only the AHB slave, the staging registers and the FIFO's write side
at the west end of the north band.

===================================  ===============
Segment                              Insertion delay
===================================  ===============
port driver (``BUFx4_ASAP7_75t_R``)  47 ps
trunk, about 160 um                  60 ps
root buffer and lane gate            95 ps
longest branch, about 200 um         80 ps
inside the lane, at most             200 ps
total                                482 ps
total with the 5% late derate        506 ps
limit                                600 ps
===================================  ===============

Skew is held to 100 ps over every register of both levels. The top's own
registers are balanced against the lanes' registers through the hierarchy,
not against the lane clock pins.

Scan and clock gating
---------------------

Every flop but the reset synchronizers is scanned. The ASAP7 scan flop
(``SDFH``) has no asynchronous reset and only a QN output, so every other
reset is synchronous and the chains invert. Each lane has four chains and
the top has six chains on ``core_clk`` and two on ``fabric_clk`` (see
Interface, Top ports, for their numbering). No chain holds more than 1,300
flops, so a lane may hold up to 5,200 scanned flops. The lane's flop count
comes from the first synthesis.

The flow swaps the flops to scan flops after floorplan and stitches the
chains in placement order after global placement. No chain ends on the first
stage of a synchronizer. Placement order keeps the chain wires short, which
lowers shift power and keeps the scan path away from the functional timing.
Scan-shift power and scan-cell ordering are treated in Research on Low-Power
Testing Methods for Integrated Circuits (master's thesis, abstract and
chapter 1) and in Research on DSP Testability, Test Methods and Platform
(doctoral thesis, abstract and section 1.3.2). They are background to this
order and set no requirement.

Register banks with enables are clock gated in synthesis. Every clock gate
has its test enable on ``scan_en``, so every gate is open in shift.

Threshold voltage
-----------------

Cells are RVT unless a path needs a faster one. SLVT is capped at 28% of the
cells at each level but planned well below it, because leakage at 100 C
decides the idle-power target. At SS an SLVT cell leaks about 96 nW, about
13 times its TT figure, so at the cap leakage alone would take most of the
idle allowance. Leakage is recovered by a Vt swap after route.

Targets
-------

Every target is met at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at
FF.

==========================  =====================================================================================================================================  ==============================
Target                      Value                                                                                                                                  Checked by
==========================  =====================================================================================================================================  ==============================
core clock                  1.0 GHz, setup uncertainty 30 ps, hold 10 ps                                                                                           signoff sdc and slack
fabric clock                400 MHz, asynchronous to core, setup uncertainty 75 ps, hold 10 ps                                                                     signoff sdc, slack, crossings and constrained
modes                       ``func``, and ``shift`` at 100 MHz                                                                                                     signoff slack and corners in both modes
full scan and clock gating  every flop but the synchronizers on a chain, every gate open in shift                                                                  project scan shift simulation through every chain, CI floorplan check
lane inputs                 450 ps input and output delay                                                                                                          signoff sdc, slack and clocks
event outputs               550 ps input and output delay                                                                                                          signoff sdc, slack and clocks
AHB-Lite                    1.0 ns input and output delay                                                                                                          signoff sdc, slack and clocks
edges                       lane inputs south in lane order, events north, AHB-Lite west                                                                           CI floorplan check
top outline                 two rows of four lanes, channels at most 12 um                                                                                         CI floorplan check
lane outline                rectangle about 1.5:1, starting utilization 52%                                                                                        CI floorplan check
layers                      lane M1 to M6, top M1 to M7, M8 and M9 for power                                                                                       signoff routing, CI floorplan check
SLVT share                  at most 28% of cells at each level                                                                                                     project script
clock tree                  skew 100 ps and insertion 600 ps through the hierarchy                                                                                 project clock tree script
idle power                  at most 15% of full load, standard cells, all lanes without traffic                                                                    project idle-power script, with signoff power for full load
static IR drop              at most 3% on each rail, 3 mW for each macro                                                                                           signoff ir at each level
layer RC                    pre-route RC against OpenRCX for the routed lane's nets over 20 um, median total-capacitance error within 5%, 90% of nets within 15%   project RC correlation script
stage margins               slack lost from placement to route and from clock tree to route within the stage's margin for 95% of the lane's 1,000 worst endpoints  project margin script
lane latency                at most 14 cycles without contention                                                                                                   top-level testbench
throughput                  at least 1,995 events per 1,000 cycles on the workload                                                                                 signoff goals, from the workload run
==========================  =====================================================================================================================================  ==============================

The project's own scripts also time both levels flat, shift through every
chain and run a four-state reset simulation in which no control output is
unknown after reset.
