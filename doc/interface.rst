Interface
=========

NORM takes eight 64-bit AXI4-Stream inputs of fixed-offset binary market
data messages, one per venue feed, and delivers normalized 128-bit events on
two AXI4-Stream outputs. A 32-bit AHB-Lite slave on ``fabric_clk`` loads the
symbol tables, subscriptions and message templates, and reads the counters.
Everything else runs on ``core_clk``. This chapter gives what is seen at the
ports of ``norm_top`` and of its partition ``norm_lane``, fully enough to
verify the block from its ports.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 1.000 ns
     - lanes, receive slices, merger, command broadcast, counters, core side of the command FIFO
   * - ``fabric_clk``
     - 2.500 ns
     - AHB-Lite slave, command staging, write side of the command FIFO

The two clocks are asynchronous to each other. ``core_rst_n`` and
``fabric_rst_n`` are active low. Each is asserted asynchronously and
released through a two-flop synchronizer in its own domain, and the other
domain sees it only through a synchronizer (see Resets). At power-up both
resets must be held for at least 8 ``fabric_clk`` cycles with both clocks
running. In ``shift`` mode (``test_mode`` and ``scan_en`` at 1) both clocks
run at 10 ns and the synchronizers are bypassed.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rxN_tdata``
     - in
     - 64
     - ``core_clk``
     - lane N input data, N = 0 to 7, byte i of a beat in bits 8i+7 to 8i
   * - ``rxN_tkeep``
     - in
     - 8
     - ``core_clk``
     - byte enables, read on the last beat only
   * - ``rxN_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a message
   * - ``rxN_tuser``
     - in
     - 1
     - ``core_clk``
     - the receive path found the message bad, on any beat up to ``tlast``
   * - ``rxN_tvalid``
     - in
     - 1
     - ``core_clk``
     - beat valid
   * - ``rxN_tready``
     - out
     - 1
     - ``core_clk``
     - beat accepted when high with ``rxN_tvalid``
   * - ``evS_tdata``
     - out
     - 128
     - ``core_clk``
     - event stream S, S = 0 (lanes 0 to 3) and 1 (lanes 4 to 7)
   * - ``evS_tvalid``
     - out
     - 1
     - ``core_clk``
     - event valid
   * - ``evS_tready``
     - in
     - 1
     - ``core_clk``
     - event accepted when high with ``evS_tvalid``
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - transfer size, only 32-bit transfers are legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - this slave's transfer complete
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - read data
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     -
     - fabric clock and reset
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - both
     - scan chains. Chain 4L+c is chain c of lane L, chains 32 to 37 belong to the top's ``core_clk`` flops and 38 and 39 to its ``fabric_clk`` flops

Every input is read. ``scan_out`` is driven low until scan insertion
connects the chains.

Messages
--------

A message is a sequence of beats ending with ``tlast``. Byte i of beat b is
message byte 8b + i. The tkeep bits of the last beat give its length: the
message length is 8(n - 1) + h + 1, where n is the number of beats and h the
index of the highest set ``tkeep`` bit (8(n - 1) when ``tkeep`` is zero).
Byte 0 is the message type code. Only the first 64 bytes are read; later
beats are accepted and ignored.

Each lane has 16 template rows, one for each type code 0 to 15.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the type is known
   * - event
     - 1
     - messages of this type yield an event
   * - symbol offset
     - 6
     - first byte of the 8-byte symbol
   * - side offset
     - 6
     - the side byte
   * - price offset
     - 6
     - first byte of the 4-byte signed price, little-endian
   * - quantity offset
     - 6
     - first byte of the 4-byte unsigned quantity, little-endian
   * - end
     - 7
     - the end of the last field in bytes, 1 to 64

A row is stored as invalid when its symbol would pass byte 63 (offset above
56), its price or quantity would pass byte 63 (offset above 60), or its end
is below the end of any field or above 64. Every row is invalid after a core
reset.

The symbol packs to a 56-bit key, seven bits a character, first character in
the most significant bits: key[55:49] is symbol byte 0 bits 6 to 0 and
key[6:0] is symbol byte 7 bits 6 to 0. The bucket is
``norm_pkg::bucket_hash(key)``: the XOR of the key's seven bytes, byte i
rotated left by i, then XORed with {key[3:0], key[55:52]}.

Each message has exactly one outcome, taken in this order:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Condition
     - Strobe
   * - receive error
     - ``tuser`` on any beat
     - ``stat_rx_err``
   * - parse error
     - fewer than 4 beats, type code above 15 or an invalid row, length below the row's end, or a symbol byte above 0x7F
     - ``stat_parse_err``
   * - no event
     - the row's event bit is 0
     -
   * - miss
     - no valid way of the bucket holds the key
     - ``stat_miss``
   * - unsubscribed
     - the instrument's subscription bit is clear
     - ``stat_unsub``
   * - event
     - otherwise
     - ``stat_event``

``stat_msg`` counts every message. The template row is latched when beat 0
is accepted and serves the whole message. A message with ``tuser`` counts as
a receive error even when it is also malformed, and the symbol bytes are
checked for every known type, including those that yield no event.

Events
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - price, signed, in units of 10\ :sup:`-8`: the message price times 10\ :sup:`8-d` for a scale code d of 0 to 8
   * - 95:64
     - quantity
   * - 109:96
     - instrument ID
   * - 113:110
     - type code
   * - 121:114
     - side byte
   * - 122
     - unscaled: the scale code was above 8 and the price is the message price sign-extended
   * - 124:123
     - the way that held the key
   * - 127:125
     - lane number, added by the top

Events of one lane leave in message order. The merger alternates fairly
between lanes with events waiting: each 2:1 stage grants in turn when both of
its inputs wait, so at most three events of other lanes leave between two
events of a lane whose events wait. The order between lanes is free.

Latency and throughput
----------------------

From the cycle in which a message's last beat is accepted at the lane port
to the cycle in which its event is valid at the lane port, the latency is at
most 14 cycles when the lane's output queue is empty and ``ev_tready`` is
high. The lane takes 10 or 11 cycles, 11 when the lookup waits for its slot.
At the top the receive slice adds one cycle and the merger two, so the
bound from ``rxN`` to ``evS`` is 17 cycles without contention, and 18 when the
lane's clock was stopped as the first beat of the message arrived. Without
contention means that the lane's output queue is empty when the last beat is
accepted, and that from then on ``evS_tready`` is high and no event of
another lane of the stream waits.

Each lane accepts one beat every cycle while its output has room, and
starts at most one lookup every second cycle. With messages of four beats or
more, all eight lanes together yield two events per cycle, one on each stream.

Register map
------------

Only 32-bit transfers at word addresses are legal. The slave acts on NONSEQ
and SEQ transfers, and answers BUSY as IDLE, with a zero-wait OKAY and no
effect. A transfer with
``ahb_hsize`` other than 2, with ``ahb_haddr[1:0]`` not zero, or to an
unmapped address completes with a two-cycle ERROR response and has no
effect. Writes to read-only registers are ignored and answer OKAY, except
that a core register answers ERROR while the core side is in reset. Bits
outside the fields read as zero and ignore writes. Bit 11
of the address selects the counter page. Address bits 10 to 6 are not
decoded in the control page, and in the counter page bits 10 and 9 must be
zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Fields
   * - 0x000
     - CMD_CTRL
     - fabric
     - RW
     - [2:0] opcode, [15:8] lane mask
   * - 0x004
     - CMD_KEY0
     - fabric
     - RW
     - key[31:0]
   * - 0x008
     - CMD_KEY1
     - fabric
     - RW
     - [23:0] key[55:32]
   * - 0x00C
     - CMD_ARG
     - fabric
     - RW
     - [13:0] instrument ID, [19:16] scale code, [25:24] way
   * - 0x010
     - CMD_TEMPLATE0
     - fabric
     - RW
     - [5:0] symbol offset, [13:8] side offset, [21:16] price offset, [29:24] quantity offset
   * - 0x014
     - CMD_TEMPLATE1
     - fabric
     - RW
     - [6:0] end, [8] event, [9] valid, [19:16] type code
   * - 0x018
     - DOORBELL
     - fabric
     - WO
     - a write sends the staged command, reads return 0
   * - 0x01C
     - STATUS
     - fabric
     - RO
     - [3:0] commands in the FIFO, not counting the one that the command broadcast holds, [4] FIFO full, [8] core side in reset
   * - 0x020
     - CLOCK_FORCE
     - core
     - RW
     - [7:0] keep lane L's clock running
   * - 0x024
     - LANE_READY
     - core
     - RO
     - [7:0] lane L has finished its memory clear
   * - 0x800 + 0x40 L + 8 C
     - COUNTER_LO
     - core
     - RO
     - bits 31:0 of counter C of lane L; the read takes a snapshot of all 48 bits
   * - 0x804 + 0x40 L + 8 C
     - COUNTER_HI
     - core
     - RO
     - [15:0] bits 47:32 of the most recent snapshot, of whichever counter; the snapshot is zero after a core reset

Fabric registers reset to zero and complete without wait states. A fabric
register read returns the value of the last cycle of its data phase. The
counters C are 0 messages, 1 events, 2 misses, 3 unsubscribed, 4 parse
errors and 5 receive errors, each 48 bits, counting from zero after a core
reset and wrapping. C of 6 or 7 is unmapped.

An access to a core register crosses into ``core_clk`` by a request and
acknowledge handshake and holds ``ahb_hreadyout`` low until it returns, at
most 16 ``fabric_clk`` cycles once the command link is up (see Resets). An
access in progress when ``core_rst_n`` is asserted ends with ERROR or OKAY,
and a read's data then has no meaning. A read returns the value at one
instant during the access, so a strobe that falls in the access may or may
not be counted. CLOCK_FORCE resets to zero with the core. A lane's strobes
are counted only in cycles in which the lane's clock runs.

Commands
--------

The host keeps the table image and chooses the way. A command is staged in
CMD_CTRL, CMD_KEY0, CMD_KEY1, CMD_ARG and the template registers, and a write
to DOORBELL sends a copy into an 8-entry asynchronous FIFO. The staged
registers keep their values, so a command can be sent again to other lanes.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Uses
   * - 1
     - ADD
     - key, way, scale code, instrument ID
   * - 2
     - DELETE
     - key, way
   * - 3
     - SUBSCRIBE
     - instrument ID
   * - 4
     - UNSUBSCRIBE
     - instrument ID
   * - 5
     - TEMPLATE
     - the template registers

A DOORBELL write answers ERROR and sends nothing when the opcode is not 1 to
5 or STATUS bit 8 is set. Otherwise it completes with OKAY once its command
is in the FIFO. While the FIFO is full, or while the command link is flushed
after a reset, it holds ``ahb_hreadyout`` low for as long as that takes. A
reload written right after a core reset therefore waits for the lanes'
memory clear and loses nothing. If ``core_rst_n`` is asserted while the
write waits, it answers ERROR and its command is not sent. A command whose
lane mask is zero is discarded at the broadcast. A lane given an opcode of
0, 6 or 7 takes an entry and retires it without effect. The top never sends
one.

In the core domain the top hashes the key to the bucket and broadcasts the
command to every lane in its mask in the same cycle, so all lanes see one
order of commands. It first requests the clocks of those lanes and issues
only while they run. A command reaches its lanes within 48 core cycles of
the ``fabric_clk`` edge that ends the data phase of the DOORBELL write that
sent it, plus 4 cycles for each command ahead of it in the FIFO, while the
lanes have credit.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - ADD or DELETE and a lookup on one bucket and way
     - A lookup whose match cycle begins at or after the edge that accepts the ADD into the lane sees the ADD's key, scale code, ID and valid bit in place of that way's table word. After a DELETE the way is invalid to such lookups. Earlier lookups see the old word.
   * - Two commands on one bucket and way
     - The later one wins from its acceptance. An ADD over an occupied way removes the old key at once.
   * - ADD and DELETE on one bucket, other ways
     - Independent. Each way resolves to its own newest command.
   * - ADD of a key that a way of its bucket already holds
     - The ADD must name that way. It replaces the way's word at once, so lookups whose match cycle begins at or after its accepting edge return the new instrument ID and scale code.
   * - Moving a key to another way of its bucket
     - DELETE in the old way, then ADD in the new way. Lookups that fall between the two acceptances miss.
   * - One key valid in two ways of a bucket
     - This is a host error. The lower way is reported, with that way's instrument ID and scale code.
   * - SUBSCRIBE or UNSUBSCRIBE and a lookup of that instrument
     - Lookups whose subscription read comes before the command's acceptance see the old bit. Those that complete their match 4 x ``PENDING_ENTRIES`` + 8 cycles or more after acceptance see the new bit. In between the order is free: each lookup sees the old or the new bit, and once a lookup of a lane has seen the new one, every later lookup of that lane does.
   * - TEMPLATE and a message in flight
     - The message keeps the row latched at its beat 0. A message whose beat 0 reaches the lane 4 x ``PENDING_ENTRIES`` + 8 cycles or more after acceptance uses the new row. In between the order is free: each message uses the old or the new row, and once a message of a lane has used the new one, every later message of that lane does.
   * - Counter read and its strobes
     - The order is free within the access. Strobes in the lane before the access starts are counted. A message's strobes fire after its last beat is accepted at the lane and no later than the cycle in which its event, or the event of any later message of the lane, is valid at the lane port.
   * - Two DOORBELL writes
     - Commands reach every lane in DOORBELL order.

Command credit
--------------

Each lane takes every command on ``cmd_valid`` into its pending buffer of
``PENDING_ENTRIES`` entries, at the edge at which ``cmd_valid`` is high.
``cmd_ready`` is a registered credit: it is high in a cycle only if, after
the previous edge, at least ``CMD_WINDOW`` = 3 entries are free. The window
covers the top's ready register, its issue decision and its broadcast
register, which can deliver up to three commands after the lane's
``cmd_ready`` falls.

Entries retire in acceptance order once their memory writes are done. An ADD
or a subscription change holds the lane's update port for 4 cycles, a DELETE
for 2 and a TEMPLATE for 1, so a lane sustains one ADD every 4 cycles, which
is 250 million a second. A burst of ``PENDING_ENTRIES`` - 3 commands is taken
at one a cycle before ``cmd_ready`` falls.

.. list-table::
   :header-rows: 1

   * - ``PENDING_ENTRIES``
     - Burst at one a cycle
     - Sustained ADD rate
   * - 4
     - 1
     - one per 4 cycles
   * - 8
     - 5
     - one per 4 cycles
   * - 16
     - 13
     - one per 4 cycles

DOORBELL writes alone send a command every ``fabric_clk`` cycle, faster
than a lane takes ADDs. The FIFO then fills and holds DOORBELL, and no
command is lost.

Resets
------

After ``core_rst_n`` is released each lane clears its six memories, which
takes 256 cycles, and keeps ``rx_tready`` and ``cmd_ready`` low until then. At
the top, ``rxN_tready`` and the LANE_READY bits rise between 256 and 272
core cycles after the release.
``rxN_tready`` is low while the core synchronizer holds reset, and low until
lane N has finished its clear, so no beat is accepted into logic in reset.
``rxN_tready`` falls in the same cycle as ``core_rst_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Resets the lanes, receive slices, merger, counters, CLOCK_FORCE and the command broadcast, and flushes the command FIFO. Tables, subscriptions and templates are lost and must be loaded again. ``rxN_tready`` and ``evS_tvalid`` are low. STATUS bit 8 is set, and AHB accesses to core registers and DOORBELL writes answer ERROR until it falls.
   * - ``fabric_rst_n``
     - Resets the AHB slave and the staging registers, and flushes the command FIFO. Traffic, tables, templates, counters and CLOCK_FORCE are kept.

Each lane's ``core_rst_n`` is the core synchronizer's output delayed by one
register in the top, so the lanes enter and leave reset one cycle after the
top's core logic.

STATUS bit 8 is set as soon as ``core_rst_n`` is asserted and falls at the
third ``fabric_clk`` edge after the core synchronizer releases. While it is
set, STATUS reads zero commands and a clear full bit, because the commands
in the FIFO are lost.

Command link
~~~~~~~~~~~~

Each reset acts asynchronously only in its own domain. The other domain sees
it through a synchronizer, so there it asserts and releases at that domain's
clock edges, and a pulse of any length lasts at least one of its cycles.
Either reset flushes the command FIFO in this order:

#. Pushes stop on the fabric side and reads on the core side. After
   ``fabric_rst_n`` is asserted, the core side reads no command later than
   three ``core_clk`` cycles after the second ``fabric_clk`` edge.
#. Once the core side has stopped, the fabric side clears the write pointer
   and its copy of the read pointer.
#. The core side then clears the read pointer and its copy of the write
   pointer.
#. When both resets are released, the core side reads again, and then the
   fabric side takes pushes again.

Commands still in the FIFO when the core side stops are lost. After a fabric
reset, at most one command, which the core side has read and holds,
completes. No other command reaches a lane, and no command reaches a lane
twice. A command is pushed whole or not at all: the DOORBELL whose data
phase ends at the first ``fabric_clk`` edge after ``fabric_rst_n`` is
asserted pushes its whole command, as without the reset (see AHB slave), and
that command completes or is lost with the others. A DOORBELL write whose
data phase ends within two ``fabric_clk`` edges of the assertion of
``core_rst_n`` can still answer OKAY, and its command is lost with the
others.

The link is up again within 16 ``fabric_clk`` cycles of the release of
either reset. Until then a DOORBELL write holds ``ahb_hreadyout`` low, and
an access to a core register waits before its request is sent.

AHB slave
~~~~~~~~~

While ``fabric_rst_n`` is asserted, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY, as AHB-Lite requires of a slave in reset. A transfer
whose data phase is in progress when ``fabric_rst_n`` is asserted, or whose
address phase is sampled while it is asserted, therefore ends at the next
``fabric_clk`` edge with OKAY, and its read data has no meaning. The slave's
logic takes the reset at ``fabric_clk`` edges only, from the first edge after
the assertion on, so the transfer whose data phase ends at that first edge
has the effect it would have in that cycle without the reset: a DOORBELL
sends its whole command, a core register access makes its request, and a
staging register write is then cleared with the other staging registers.
Every other such transfer has no effect. It writes no register, sends no
command and makes no core register request. A master that was not reset and
still waits for its transfer sees it end this way. After the release, and while no transfer is in progress,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY whatever ``ahb_hready``
does.

The slave leaves reset at the third ``fabric_clk`` edge after
``fabric_rst_n`` is released, one edge after the fabric synchronizer
releases. An address phase sampled at the first or second edge after the
release is kept. Its data phase is held with ``ahb_hreadyout`` low until the slave
leaves reset, and then completes normally, so a master that starts in the first cycle
after the release loses nothing. With ``test_mode`` at 1 the synchronizer is
bypassed and such a transfer is taken without a wait state.

An access to a core register that is in progress at a fabric reset is
abandoned. A write in it takes effect, if at all, before the core side sees
the reset.

Clock gating
------------

Each lane's clock is gated by a clock gate beside the lane's clock pin. The gate is enabled from a
register that is set while the lane's receive slice holds a beat or a beat
is offered to it (``rxN_tvalid`` high), the lane is busy, the command broadcast requests the lane, the core is in reset, or
the lane's CLOCK_FORCE bit is set. ``scan_en`` opens every gate. A lane is
busy from reset until its clear ends, and afterwards while its pipeline,
output queue or pending buffer holds anything or a strobe is high.

Power
-----

Power is specified for two cases of the top-level testbench. Full load is
the ``workload`` run, with traffic on every lane and table updates during
it. Idle is the same run with every ``rxN_tvalid`` held low and the AHB
master idle from the release of the core reset on, so that no message and no
command reaches the block. Each case is taken over 4,000 core cycles. Under
full load the window starts 400 cycles after the first event. When idle it
starts 1,500 cycles after the release, long after every lane's memory clear
has ended.

Switching activity comes from the testbench's simulation of the routed
gate-level netlists (lane 0 and the top, the other lanes in RTL), as the
toggles and the time at 1 of every net over the window. Clock nets take their
activity from the same simulation, so a stopped lane clock draws no switching
power. Power is computed on the routed layout with extracted parasitics at SS
(0.63 V, 100 C). Only standard cells are counted, and the memories are left
out. The block's figure is eight times lane 0 plus the top's own cells. Idle
must be at most 15% of full load.

The figures below are those of the top of runs r17 after its ECO, on the
lane of the same build, split by cell group (``make power-groups``, run on
that build in runs r18).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Idle mW
     - Full load mW
   * - top clock network before the gates
     - 1,108
     - 4.667
     - 4.667
   * - top clock gates
     - 666
     - 0.462
     - 1.174
   * - top registers on the ungated clock
     - 359
     - 0.255
     - 0.295
   * - top registers behind gates
     - 7,495
     - 0.004
     - 2.554
   * - top combinational cells
     - 23,292
     - 0.000
     - 4.353
   * - top hold buffers
     - 4,283
     - 0.000
     - 1.000
   * - top leakage, all groups
     -
     - 0.487
     - 0.426
   * - lanes, dynamic
     -
     - 0.000
     - 40.021
   * - lanes, leakage
     -
     - 2.195
     - 1.844
   * - block
     -
     - 8.071
     - 56.334

Idle is therefore 8.07 mW against 56.33 mW at full load, or 14.3%, within
the limit of 15%. With every lane quiet the lanes and the registers behind
gates stop, and the top's clock network before the gates, 4.7 mW, is 58% of
what remains: its tree buffers draw 2.5 mW, the taps' delay buffers 0.8 mW
and the rest of the network 1.2 mW. Split by the units that it clocks, the
receive slices (1.1 mW) and the counters (1.1 mW) take the most. The lanes'
leakage is 27% of idle. The memories' leakage is not counted. In runs r15
the same split gave 8.59 mW idle against 56.88 mW (15.1%), with 5.19 mW in the
clock network before the gates; its taps' delay buffers drew 1.2 mW then
and 0.77 mW now, after the ECO's smaller tap line stages, which is 0.43 of
the 0.52 mW difference. In runs r08 it gave 22.4 mW idle against
70.6 mW (31.7%), 16.9 mW of it the clock network before the gates, before
the taps were hung off a shared trunk and the counters put behind clock
gates.

Between bursts the card's power budget can take the clock of every quiet
lane as stopped. A lane's clock stops once its receive slice is empty, the
lane is no longer busy and neither a command nor its CLOCK_FORCE bit needs
it (see Clock gating). It starts again without refusing a beat. In the
testbench's ``idle_counters`` run a four-beat message was offered to lane 5
after 300 quiet cycles, and measured in core cycles from the rise of
``rx5_tvalid``, a beat taken at the first edge counting as 1:

.. list-table::
   :header-rows: 1

   * - Lane clock
     - First beat accepted
     - Event taken on ``ev1``
   * - stopped
     - 1
     - 18
   * - forced on by CLOCK_FORCE
     - 1
     - 17

A stopped clock thus costs one core cycle on the first message of a burst
and nothing on its beats. CLOCK_FORCE keeps a lane's clock running where that
cycle matters, and the lane then draws its clock power while it is quiet.

Lane ports
----------

``norm_lane`` is the hardened partition, instantiated as ``u_lane0`` to
``u_lane7``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - the lane's gated clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tuser``, ``rx_tvalid``
     - in
     - 64, 8, 1, 1, 1
     - input beat from the receive slice
   * - ``rx_tready``
     - out
     - 1
     - beat accepted
   * - ``ev_tdata``
     - out
     - 125
     - event without the lane number
   * - ``ev_tvalid``, ``ev_tready``
     - out, in
     - 1, 1
     - event handshake
   * - ``cmd_valid``
     - in
     - 1
     - command, always taken
   * - ``cmd_op``
     - in
     - 3
     - opcode
   * - ``cmd_data``
     - in
     - 84
     - [55:0] key or template row, [63:56] bucket, [65:64] way, [69:66] scale code, [83:70] instrument ID
   * - ``cmd_ready``
     - out
     - 1
     - registered credit
   * - ``stat_msg``, ``stat_event``, ``stat_miss``, ``stat_unsub``, ``stat_parse_err``, ``stat_rx_err``
     - out
     - 1 each
     - one-cycle strobes, one for each counter
   * - ``busy``
     - out
     - 1
     - the lane needs its clock
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the lane's scan chains

A TEMPLATE command carries the row in ``cmd_data[36:0]``: [3:0] type code,
[9:4] symbol offset, [15:10] side offset, [21:16] price offset, [27:22]
quantity offset, [34:28] end, [35] event, [36] valid.

Tables
------

Each lane holds six 256-word by 64-bit memories.

.. list-table::
   :header-rows: 1

   * - Memory
     - Word at the bucket or index
   * - ``way0`` to ``way3``
     - [55:0] key, [59:56] scale code, [60] valid, [63:61] zero
   * - ``id``
     - bits 14w+13 to 14w hold way w's instrument ID, [63:56] zero
   * - ``bitmap``
     - word ``id[13:6]``, bit ``id[5:0]`` is the subscription of instrument ``id``

The way and ID memories take lookup reads in even cycles and update reads
and writes in odd cycles. The bitmap takes lookup reads in odd cycles and
updates in even ones. No memory sees a lookup and an update in one cycle.
An ADD writes the way word, then the ID word by read-modify-write. A DELETE
writes the way word with its valid bit clear and leaves the ID word. A
subscription change rewrites one bitmap word.
