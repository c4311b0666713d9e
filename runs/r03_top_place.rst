Top placement
=============

The first placement of the top missed setup at SS by 801.9 ps, with 338
failing endpoints in the constraint group and 130 on ``core_clk``.

.. code-block:: text

   ahb_hresp          -801.9 (VIOLATED)
   ahb_hrdata[8]      -799.9 (VIOLATED)
   ahb_hreadyout      -776.1 (VIOLATED)
   rx6_tready         -299.9 (VIOLATED)
   counts[2152]        -85.1 (VIOLATED)
   place: 31251 cells, WNS -801.9 ps, TNS -15,194 ps

Three causes were found in the paths.

1. The flow's constraints left ``test_mode`` free, so the crossing bound from
   ``core_clk`` to ``fabric_clk`` covered a path from ``test_mode`` through
   the reset synchronizer's bypass into the AHB outputs, whose 1.0 ns output
   delay leaves a required time of zero. ``test_mode`` only bypasses the reset
   synchronizers and is static in operation, so the flow constraints now hold
   it at 0 by case analysis, as the sign-off modes do. ``scan_en`` stays free
   for hold repair of the shift paths.
2. ``rxN_tready`` must fall in the cycle in which ``core_rst_n`` asserts, so
   the path from the reset pin through the synchronizer's clear to each
   ready output is real. The synchronizer had been pulled to the centre of
   its 2,300 loads at (118, 236). It is now held at the ``core_rst_n`` pin,
   and each ``rxN_tready`` driver at its own pin, through global placement.
   ``rx6_tready`` went from 849.9 ps to 363.8 ps against its 550 ps.
3. The 48-bit counter increments were spread along the channels by the
   readout multiplexer (a chain of OR gates from x = 353 to x = 104 um). Each
   column's counters are now fenced into a 10 um strip at the bottom of the
   north band above the column through global placement. The same chain now
   lies within 46 by 5 um and arrives at 695.9 ps.

Setup repair at placement (RVT and LVT, 20 ps margin, SLVT not used) then
took the top from -185.9 ps to +24.7 ps with 89 resizes and 4 buffers. The
remaining worst path is the ready register of the receive slice of lane 7,
whose slice stands 170 um from the lane.

===========================  ==========  ==========
Figure                       first run   final run
===========================  ==========  ==========
WNS at SS                    -801.9 ps   +24.7 ps
TNS at SS                    -15,194 ps  0
hold WNS (ideal clocks)      -8.3 ps     -8.3 ps
placed cells                 31,251      31,243
utilization                  80.2%       80.3%
SLVT share                   0%          0%
===========================  ==========  ==========

Hold is left to the clock tree stage. The figures rest on the lane's
abstract written from its placed database, so they are estimates until the
top is built on the routed lane's views.
