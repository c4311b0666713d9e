Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding was worked through the plan as a concrete case and then fixed in
Architecture and Interface. No requirement was eased. Bench runs are those of
the top-level testbench, selected by ``+test=NAME``.

A finding is covered once its test or run exists and passes. Open marks a
check that does not exist yet or has not passed. The bench runs passed in
signoff's bench check at commit ``a6ea293`` and the models in ``make model``
at commit ``e74ec79``. The models check that
no memory sees a lookup and an update in one cycle; the top-level bench
cannot see inside the lanes.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
     - Status
   * - R1
     - serious
     - Pending entries matched by key. The host moves key K from way 0 to way 1 by ADD K way 1 and then DELETE K way 0. A later lookup of K finds the newest entry for K, which is the DELETE, and misses although K is in way 1. Two ADDs to one way leave the first key found until it retires.
     - Entries resolve by bucket and way. An accepted entry supersedes older entries on its bucket and way, and the newest one replaces that way's table word before the key compare (ADD gives key, scale code, ID and valid, DELETE gives invalid).
     - ``+test=ordering`` (moves, replacements and deletes at every cycle offset against lookups of the bucket), ``model/lane_pipeline.m``
     - covered
   * - R2
     - serious
     - The bitmap's lookup read falls three cycles after the way read, in a slot that was given to table writes. An UNSUBSCRIBE's read-modify-write and a lookup then address the single-port bitmap in one cycle, and a word of 64 subscriptions can be overwritten.
     - Each memory has its own fixed slot parity. The bitmap takes lookups in the parity in which the ID arrives and updates in the other. The subscription visibility bound is specified.
     - ``+test=subscription`` (changes at every offset against a lookup stream, with an assertion that no memory sees a lookup and an update in one cycle), ``model/lane_pipeline.m``
     - covered
   * - R3
     - serious
     - After core reset no term of a lane's clock gate enable is set (empty slice, no command, reset released, ``busy`` low). The gate closes one or two words into the memory clear, and the lane never raises ``rx_tready`` or ``cmd_ready``. A command to a sleeping lane also arrives before its clock runs.
     - ``busy`` is high from reset until the clear ends. The broadcast requests the clocks of the addressed lanes and issues only once they run.
     - ``+test=core_reset`` (release with no traffic, ``rx_tready`` and ``cmd_ready`` rise within the clear time), ``+test=commands`` (a command to a sleeping lane)
     - covered
   * - R4
     - serious
     - ``cmd_ready`` served both as handshake and as cover for commands in flight. Two register stages after the issue decision, commands sent on a ready seen high reach a lane whose ready has fallen. That lane drops them while the other lanes accept them.
     - The lane takes every ``cmd_valid``. ``cmd_ready`` is a registered credit, high only while the free entries exceed the in-flight window. The window and the add rate for each ``PENDING_ENTRIES`` value are specified.
     - ``+test=commands`` (bursts faster than the lanes retire, every lane takes every command), ``model/cmd_path.m``
     - covered
   * - R5
     - minor
     - Two AHB reads of a 48-bit counter took separate snapshots, so a carry out of bit 31 between them gave a value off by 2\ :sup:`32`.
     - A read of the low word snapshots all 48 bits, and the high word returns the held bits.
     - ``+test=registers`` (low and high reads while the counter runs)
     - partly: the carry out of bit 31 is not reached in simulation, so the high word is checked only at zero
   * - R6
     - serious
     - A reset of one domain cleared only its own side of the command FIFO. After a core reset alone the read pointer was 0 and the write pointer 5, so five old commands were broadcast into the cleared tables ahead of the reload. A pointer that jumps several Gray steps at once can also be sampled wrong.
     - Each reset is synchronized into the other domain, either reset clears both sides, and both stay cleared until both releases are seen. DOORBELL answers ERROR while the core side is in reset. Commands not yet broadcast are lost, as specified.
     - ``+test=core_reset`` and ``+test=fabric_reset`` (each reset alone in mid-traffic with commands queued, no stale command lands), ``model/cmd_path.m`` with resets
     - covered
   * - R7
     - serious
     - At ``core_rst_n`` assertion ``rxN_tready`` stayed high until the next edge of a synchronously reset flop, so the receive path completed a beat that was then discarded. An AHB transfer in the first cycle after ``fabric_rst_n`` release was sampled into registers still held in reset and completed OKAY, but was lost.
     - Reset synchronizers assert asynchronously, outside the chains and bypassed by ``test_mode``. ``rxN_tready`` is gated by the synchronizer output. An address phase in the first cycle after the release is held with ``ahb_hreadyout`` low until the release has passed the synchronizer, and then completes. While ``fabric_rst_n`` is asserted the slave drives ``ahb_hreadyout`` high with OKAY (runs r09).
     - ``+test=core_reset`` and ``+test=fabric_reset`` (a beat offered across each assertion, an access in the first cycle after each release)
     - covered
   * - R8
     - serious
     - A five-beat message of a type whose template puts the quantity at bytes 44 to 47 is legal under the four-beat minimum, and its event carried the previous message's quantity. A template write between the symbol beat and the price beat mixed two layouts in one event.
     - The template row is latched at beat 0 for the whole message and holds the end of its last field. A message that ends before it (by ``tlast`` and ``tkeep``) is a parse error. A template write applies from the next message.
     - ``+test=malformed`` (messages short for their type, ``tkeep`` cutting a field, a template write during a message)
     - covered
   * - R9
     - serious
     - The insertion budget left out the port's driver (about 47 ps) and gave 40 ps to root and gate, which take about 95 ps. With a 295 um branch the total was 592 ps, and 622 ps with the 5% late derate, over the 600 ps limit.
     - Lanes in columns 0 and 1 are placed MY, so every clock pin faces the centre and the longest branch falls to about 200 um. The top's clock cells are LVT on M6 and M7, and the lane keeps its own insertion within 200 ps. The budget is 482 ps, 506 ps with the derate.
     - ``make clock-tree-check`` and ``make flat-timing`` on both levels' final netlists and SPEF
     - covered: the lane's insertion is 198.5 ps from its pin (200 allowed); on the final top of runs r17 insertion through the hierarchy is 565.8 ps and skew 84.5 ps over the registers of both levels, each lane 196.1 to 197.1 ps from its pin (clock tree check passed), and flat timing passed at SS, TT and FF (runs r18). Before its ECO the top had 575.0 ps and 108.8 ps (runs r14)
   * - R10
     - serious
     - Power, idle power and IR drop were planned at TT, while every target is stated at SS, 0.63 V, 100 C. Leakage there is about 13 times TT's (SLVT about 96 nW a cell), so at the 28% SLVT cap leakage alone takes most of the 15% idle allowance, which a TT figure hides.
     - Power, idle power and IR drop are measured at SS, the power corner set in the limits. Cells are RVT unless a path needs faster, SLVT is planned well below the cap, and leakage is recovered by Vt swap after route. IR drop is shared as 3.15 mV in the lane and 15.75 mV in the top.
     - signoff power and ir at SS, ``make idle-power`` at SS with activity from the workload and a quiet window
     - covered: the lane passes power and IR drop in sign-off (0.357%); the final top of runs r17 passes IR drop in sign-off (2.39% on VDD, 2.33% on VSS) and idle power is 14.3% of full load at SS (``make idle-power``). The routed top of runs r08 had missed both (31.7% and 3.14%, runs r10)
   * - R11
     - minor
     - Three 42 um macros with a 10 um halo between them need 146 um in a 145 um lane.
     - Macros stand 48 nm apart within each column, because abutted pins broke the M4 spacing rule, and flush with the core edges, with a 2 um keep-out on the pin edge only.
     - CI floorplan check (``scripts/check_floorplan.py``)
     - covered

A second review of the plan gave the cases below. They were worked through
the plan and the RTL as it stood, and each was then shown by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 20 8

   * - Id
     - Severity
     - Failing case
     - Fix as built
     - Covered by
     - Status
   * - R12
     - serious
     - Way 0 holds key K with ID 5. The host moves K by ADD K to way 2 with ID 10 and then DELETE of way 0. A lookup between the two commands finds K in two ways, and the lower way gives the old ID 5, although an added entry must be returned from the cycle it is accepted.
     - An ADD of a key that is present names the way that holds it and replaces that way's word, so the new ID is returned from the accepting edge. A move is DELETE and then ADD, with the key absent in between. A key left in two ways by a host error reports the lower way.
     - ``+test=same_key`` (a second ADD to the same way, a key in two ways, a move by DELETE and ADD)
     - covered
   * - R13
     - serious
     - The FIFO is empty with both pointers at 5 when ``fabric_rst_n`` falls just before a core edge. The core-side copy of that reset asserted asynchronously into running logic, so the read pointer could clear one edge before its copy of the write pointer. The FIFO then looked non-empty for a cycle and an old command went to the lanes, which a fabric reset must leave untouched. A core reset reached the live AHB logic in the same way.
     - Each reset reaches the other domain only through a catching flop and two plain flops, so it asserts and releases at that domain's edges. Pops and pushes stop first, and the write side and then the read side of the FIFO are cleared by request and acknowledge.
     - ``+test=fabric_reset`` and ``+test=core_reset`` (each reset at set phases of the other clock and as short pulses, with the pointers away from zero). That the FIFO's resets change only at their own clock edges was shown by a probe outside the bench, which failed on the old RTL and passes on this one, because the bench may not look inside the design.
     - covered
   * - R14
     - serious
     - A DOORBELL is in its data phase when ``fabric_rst_n`` asserts, and its master, reset too, returns to IDLE. The capture was reloaded during reset, so a master that kept waiting instead was answered OKAY for a command that was never sent.
     - Any data phase whose address was taken before the fabric synchronizer released, and random power-up contents of the capture flops, end with a two-cycle ERROR and no side effect.
     - ``+test=abandoned_access`` (a DOORBELL and a staging write cut by reset, with the master reset and left waiting)
     - covered
   * - R15
     - minor
     - After a core reset the host reloads the tables while the lanes clear their memories for 256 core cycles. The ninth DOORBELL finds the FIFO full, and the plan did not say whether it waits, answers ERROR or is dropped.
     - A DOORBELL waits with ``ahb_hreadyout`` low while the FIFO is full or the link is being flushed, and answers ERROR only if a core reset clears the FIFO meanwhile. The RTL already did this, and the specification now states it.
     - ``+test=core_reset`` (twelve ADDs right after the release all complete OKAY and are found, and a DOORBELL held across a core reset answers ERROR)
     - covered
