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
