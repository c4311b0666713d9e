Top on the mended AHB slave: ERROR response after a short fabric reset, lane clock pins trimmed after the ECO's reroute, flat swaps
===================================================================================================================================

Four changes, built and signed off at both levels with ``--record``:

- RTL (commit ``eee079c``): ``ahb_hresp`` is gated by the slave's own reset
  (``fabric_run_n``) as well as by the bus reset. After a fabric reset pulse
  shorter than a cycle inside the first cycle of an ERROR response,
  ``error_q`` was set at the first edge after the assertion, when the bus
  reset had already released, and reached the port in the next cycle.
- ECO (commit ``3d6adb8``): the swap session, which runs on the extracted
  level after the ECO's last reroute, first brings the lanes' clock pins
  within 4 ps of each other by threshold swaps on the cells that clock one
  lane alone. The trim before the reroute works on parasitics that the
  reroute changes (runs/r24: 29.6 ps as trimmed, 51.6 ps after).
- Top placement (commit ``d96f297``): each receive slice's control
  registers are held at its ``rxN_tvalid`` pin through global placement.
- Flow (commit ``6a4c749``): a stage between the ECO and the finish times
  the top flat with the lanes' netlists and SPEF and swaps top cells one
  flavour faster on paths under 10 ps.

The lane's RTL, constraints and flow inputs are those of runs/r24 (its
bench files include the AHB slave and the testbench), so its layout was not
rebuilt; its sign-off was run again on the new RTL and bench.

Test that fails on the RTL before the change
--------------------------------------------

The bench (commit ``615f746``) has an AHB response monitor in every run and
a directed case in the abandoned_access run: the first ERROR cycle of a read
of 0x03C and of a DOORBELL with opcode 0 is cut by a fabric reset pulse of
0.3 to 0.8 ns at five points in the cycle, with the bus idle next or a
STATUS read sampled at the edge that ends the transfer. It was run in a
scratch copy with the sign-off bench's Verilator command:

.. code-block:: text

   abandoned_access, AHB slave of bd2ac89   BENCH FAIL, 40 errors on seeds 1, 2 and 3
       read of 03c cut 0.3 ns into its first ERROR cycle by a 0.3 ns fabric reset, bus idle next:
         ahb_hresp high at edge 2 after the release, with no transfer      (OKAY ERROR OKAY OKAY OKAY)
       DOORBELL with opcode 0 cut 1.9 ns into its first ERROR cycle by a 0.5 ns fabric reset, STATUS
         read next: first ERROR cycle followed by wait, not by the second  (OKAY error wait OKAY OKAY)
   abandoned_access, eee079c                (a) OKAY OKAY OKAY OKAY OKAY; (b) OKAY wait wait OKAY OKAY,
                                            read completes OKAY; PASS on seeds 1 to 3
   all 12 runs, eee079c                     PASS (seed 1)

The monitor's rule against a second ERROR cycle without the first did not
fire on either RTL; it was seen to fail on a scratch mutant that answers
unmapped addresses with a single ERROR cycle (30 failures in the registers
run). The monitor counts an address phase that the bench's master drops
exactly at the edge after a reset pulse, a race that RTL and netlist
resolve differently, so a wrong response right after such an edge could be
missed.

Layout
------

The first top build on the new RTL (placement +23.4 ps, tree -79.5 ps)
stopped at global route at -56.3 ps (TNS -323.5 ps): slice 7's skid enable
logic (an INV, OR3 and NOR2 fed by ``rx7_tvalid``) sat beside lane 7's pins
at y = 171 um, while six of its nine skid clock gates sat at the pin at the
south edge, so the enable ran from the pin to the middle channel and back
(wire buffers of 74, 63 and 115 ps). The other seven slices had their
enable logic and gates at their pins. Holding all 74 skid registers of each
slice at its pin through global placement crowded the south band: the tree
read -180.2 ps and global route stopped at -56.6 ps on merge column logic
(``u_lane4/ev_tvalid`` to ``column_data[379]``). Holding only each slice's
control registers (``main_valid``, ``skid_valid``, ``ready_q``) beside its
ready gate kept the enable logic at the pin, and global route had +10.8 ps.

The ECO's trim before its reroute left the lanes' clock pins 333.9 to
349.0 ps apart; after the reroute and extraction they spread 22.9 ps
(321.8 to 344.7 ps), and the new pin trim took them to 334.9 to 338.4 ps
with five swaps:

.. code-block:: text

   eco after repair        setup -42.4 ps, hold +6.4 ps FF, insertion 526.7 ps, skew 93.0 ps, pins spread 22.9 ps
   swap after the pin trim setup -42.4 ps, hold +6.4 ps FF, insertion 520.4 ps, skew 75.4 ps, pins spread 3.5 ps
   swap after              setup +10.2 ps after 7 slew and 9 setup swaps

The own flat-timing check on that finished level failed setup at SS by
6.6 ps at one endpoint, ``u_rx_slice5/main_valid`` into
``u_lane5/rx_tready`` (the next worst path +10.2 ps), through a wire
buffer of 112 ps on the way from the pin, where the control register now
sits, to the lane. The flow, which times the lanes by their Liberty views,
read the path above its own worst. The new flat stage swapped that buffer
(``wire9834``, BUFx16f R to L): flat setup at SS -6.6 to +10.2 ps. A
sign-off run started on the level before that stage was stopped before its
DRC; the records below are of the level after it.

Build
-----

The top was built in the build folder of runs/r24, whose stage hashes made
every top stage run again from synthesis; the lane's stages were up to date
and did not run, but its finish and views ran again when the finish took
the new stage's database (same layout).

.. code-block:: text

   step                                          threads  start  end
   top, first build (placement to global route)  8        00:56  01:10   stopped at global route, -56.3 ps
   top, skid registers held                      8        01:24  01:48   route stage stopped at -56.6 ps
   make top-place                                8        01:49  01:55
   make cts grt LEVEL=norm_top                   8        01:55  02:03
   make route LEVEL=norm_top                     12       02:03  02:48
   make top-final (ECO, finish, views)           12       02:48  03:46
   make top-final (flat stage, finish, views)    8        04:07  04:15   lane finish and views first
   signoff run norm_lane.toml --record           3        04:18  04:59
   signoff run norm_top.toml --record            8        04:18  04:58   levels FAIL (beside the lane run)
   signoff run norm_top.toml --record            12       05:02  05:30

Top, by stage (flow figures; setup at SS, hold at FF):

.. code-block:: text

   synthesis       27,458 cells, 4,126.2 um2
   placement       29,290 cells, 4,942.5 um2, WNS +20.4 ps, hold -8.4 ps (ideal clocks)
   clock tree      36,252 cells, 5,850.8 um2, WNS -76.4 ps (TNS -2,135.6), hold +12.0 ps, skew 76.4 ps
   global route    36,554 cells, 5,896.5 um2, WNS +10.8 ps, hold +11.9 ps, skew 77.7 ps
   detailed route  1 router marker; extracted WNS -78.5 ps (TNS -2,122.7), hold -0.9 ps, skew 106.3 ps
   ECO             lane gates trimmed (block clock pins 333.9 to 349.0 ps), 646 drivers sized for slew,
                   1,656 nets touched, every net routed again from its guides, 0 markers; extracted
                   setup -42.4 ps, skew 93.0 ps, pins spread 22.9 ps; pin trim by 5 swaps (spread 3.5 ps,
                   skew 75.4 ps), 7 slew swaps, 9 setup swaps (setup -42.4 to +10.2 ps)
   flat swaps      1 swap, flat setup at SS -6.6 to +10.2 ps
   final           36,941 cells, 5,940.8 um2, 3,905 hold buffers, WNS +10.2 ps, hold +6.4 ps at FF and
                   +31.4 ps at SS, insertion 520.4 ps, skew 75.4 ps, block clock pins spread 3.5 ps

Sign-off
--------

.. code-block:: text

   signoff run signoff/norm_lane.toml --record   SIGNOFF PASS, 28 passed (n/a: frozen, antenna, rebuilt, levels,
                                                 faults, record); setup +29.8 ps, hold +7.7 ps, 34.02 mW,
                                                 bench 15 of 15, gatesim 24 of 24; 04:18 to 04:59
   signoff run signoff/norm_top.toml --record    SIGNOFF PASS, 29 passed (n/a: frozen, antenna, rebuilt, faults,
                                                 record); setup +10.2 ps, hold +6.4 ps (FF; +31.3 SS, +17.6 TT),
                                                 283.66 mW, IR 2.39%, bench 16 of 16, gatesim 24 of 24, mutants
                                                 29 of 30 and 19 of 20, coverage 99.6% and 99.7%, levels, goals;
                                                 05:02 to 05:30 at twelve jobs

The lane was signed off three times in this session: on the RTL of
``eee079c`` with the earlier bench (01:49 to 02:17), on the new bench
(02:44 to 03:22), and after its finish ran again for the flat stage
(04:18 to 04:59), each SIGNOFF PASS with the same figures. The top's first
``--record`` run on the finished level ran beside the lane's last run, whose
start empties the lane's sign-off folder, so its levels check found no
lane run and failed, and its power and IR drop counted no lane power
(11.49 mW, 0.76%); it was run again after the lane's run had ended, and
that run is the record above.

Own checks
----------

.. code-block:: text

   make sim-checks          PASS   scan shift: lane 4 chains, 5,191 flops; top 40 chains, 49,376 flops, longest 1,298;
                                   reset simulation: lane (10 outputs) and top (12 outputs)
   make clock-tree-check    PASS   top core_clk insertion 536.3 ps, skew 91.3 ps; fabric_clk 190.6 and 20.2 ps;
                                   lanes 196.1 to 197.2 ps from their pins, 67.5 ps inside; lane 198.5 and 67.5 ps
   make flat-timing         PASS   SS setup +10.2 ps, hold +31.3 ps; TT +142.0 and +17.6 ps; FF hold +3.2 ps
   make cell-mix            PASS   top SLVT 2.4%, utilization 76.9%; lane SLVT 2.5%
   make idle-power          PASS   8.106 of 56.038 mW, 14.5%
   make port-slack          PASS   every group has a path at SS, TT and FF
   make stage-margins       FAIL   lane: place 556 of 1,000 within 20 ps (p95 52.2 ps), tree 815 within 10 ps
                                   (p95 24.2 ps); top: 455 (p95 98.7 ps, 172 not found at placement) and 854
                                   (p95 36.7 ps)
   make fifo-reset-check    PASS   1,100 reset pulses, 400 enable changes (100 pushes, 100 core requests), 0 off
                                   their clock edge

On the level before the flat stage, flat timing failed at SS (-6.6 ps,
one endpoint, see Layout), hold at FF was +3.2 ps and the clock tree
check passed with the same figures.

The layer RC correlation, the Murphi models (``make model``) and ``make
power-groups`` were not run in this session.

Mutant survivors at the top are those of runs/r24: mutant 5, ``test_mode``
stuck at 0 in the bypass of ``u_fabric_reset``, which reaches only the D
input of ``fabric_run_n`` and would be seen only by a scan capture (no test
written), and control mutant 105 (runs/r15). Coverage leaves out
``norm_ahb_slave.sv`` lines 112 to 114, the address phase cleared by the bus
reset while ``ahb_hready`` is low.
