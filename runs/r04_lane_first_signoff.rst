First routed lane and its sign-off run
======================================

The lane was taken from its placed database through the clock tree, global
and detailed routing and stream-out with the back-end scripts then in
progress (``cts.tcl``, ``route.tcl``, ``finish.tcl``, not yet in ``make``),
and ``signoff run signoff/norm_lane.toml`` ran in full on the result. The RTL
was the lane's as it stood before the ID-word fix of commit ``6533c28``, so
the mutants check could not start. The run took 45 minutes on a shared machine.

.. code-block:: text

   PASS  placement, grid, size, macros, design, crossings, equiv, parasitics,
         corners, lvs, exceptions, constrained, sdc, bench, coverage, drc,
         rtl, gatesim, power, ir
   FAIL  structure    unread_input: test_mode
   FAIL  electrical   slew/func/SS: 31 pins over; worst u_rescale/level_d[59]$_DFF_P_/D 0.3948 ns (at most 0.32)
   FAIL  slack        hold/func/SS: -0.002605 ns, cmd_data[81] to u_pending/data[1341]$_DFF_P_/D; 4 of 11095 endpoints
   FAIL  routing      rules/Metal_Spacing/M4: 4, at the memories' rd_out[0] pins
   FAIL  clocks       slew/func/TT: 63.145 ps (at most 60), head_data[83]$_DFF_P_/CLK; 16 of 5191 pins over
   ERROR mutants      the workload run failed on the RTL as Yosys reads it
   SIGNOFF FAIL norm_lane

==============================  ===========================
Figure                          Value
==============================  ===========================
setup slack, func, SS           +18.0 ps
hold slack, func, SS / FF       -2.6 ps / -0.8 ps
clock latency (SS)              178 ps, limit 200 in the lane
clock skew                      46 ps
clock slew at TT                63.1 ps, limit 60
placed cells                    24,776 (SLVT 1.7%, LVT 4.2%)
utilization                     53.7%
power at SS, workload           33.6 mW, 30.4 mW of it the six memories at 3 mW each plus Liberty
static IR drop                  0.357% (2.25 mV), limit 0.5%
==============================  ===========================

The causes found so far: ``test_mode`` is unread in the lane by design and
is now listed under ``[[allow]]`` with its reason; the slew misses sit on
the rescale's prefix-adder nets, which the final repair left at 395 ps
against 320; the four M4 spacing markers lie where the router reaches each
memory's ``rd_out[0]`` pin at the bottom of its pin edge; the hold misses
are 2.6 ps on input paths into the pending buffer; and 16 clock pins see
63 ps of slew at TT against 60. These are the next work of the back end.

A second route of the lane from a later placement, with a 12 ps hold margin,
a 25% slew margin, port buffers and at most 16 registers for each cloned
clock gate, reached global route with no overflow, setup +16.8 ps at SS and
hold +12.0 ps at FF, and was stopped after 64 iterations of detailed routing
(1 h 59 min) with 53 markers. Two causes were found in the markers:

- The four M4 spacing markers come from each memory's ``rd_out[0]`` pin,
  which stands 48 nm from the wide M4 obstruction of the memory below when
  the memories abut, where M4 needs 72 nm. A gap of 0.048 um between the
  memories of a column (``macro_row_gap``) cleared all four in that run.
- The 53 markers (50 shorts, 3 spacing) all lie on M4 at x = 17.9 um, the
  pin edge of the west memory column. The routing keep-out there blocks M5
  and M6, and the lane's west ports (``core_clk``, ``core_rst_n``, scan) at
  y = 61 to 92 um lie behind ``way1``, so their wires can only come down at
  the memory's edge. Either the keep-out blocks only M1 to M3, or those
  pins move off the memory column.

Neither change is in the committed floorplan yet, so the committed flow does
not route the lane clean.
