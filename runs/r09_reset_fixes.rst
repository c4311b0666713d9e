Top: AHB outputs in reset, and the core_reset run at gate level
==============================================================

Run r08 left two reset misses on the top. The four-state reset simulation
kept ``ahb_hreadyout`` and ``ahb_hresp`` unknown after reset, and the
``core_reset`` bench run failed at gate level from the seed2 and all-ones
initial states while it passed on the RTL.

The AHB slave held ``ahb_hreadyout`` low for as long as the fabric
synchronizer held reset, and took its address phase into flops without a
reset. The reset simulation holds ``ahb_hready`` low, so ``active_q`` never
loaded and the response stayed unknown. Low ``ahb_hreadyout`` in reset is
also against AHB-Lite, which requires it high. A one-stage reset flop now
gives the port reset as the bus sees it (asserted with ``fabric_rst_n``,
released at the first ``fabric_clk`` edge). While it is asserted
``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY, and ``active_q`` and
``kind_q`` are cleared whatever ``ahb_hready`` does. A transfer cut by the
reset ends at the next edge with OKAY and no effect. An address phase taken
at the first edge after the release is still held until the synchronizer
releases. The stale-phase flop and its ERROR response were removed. The
interface chapter (Resets, AHB slave) states the rule, and the testbench
checks it in every reset and in the ``abandoned_access`` run.

The gate-level ``core_reset`` failure was traced by clearing the initial
state of chosen flops in the flattened synthesized netlist of run r08 and
bisecting over all 7,724 state elements. Clearing ``u_ahb.active_q`` alone
made the seed2 and all-ones runs pass. Its power-up value decides whether
the slave answers a phantom stale transfer after the first fabric release,
which shifts the first AHB accesses by a few cycles. The bench draws its
keys at random from processes that run side by side, so that shift changes
the keys. The lost lookups were keys replaced by a later ADD of another key
in the same bucket and way. In the zero-start RTL run with the new AHB
slave, ID 1929 and ID 1933 share bucket 80 and way 1, and the old RTL fails
the same way with ``+seed=6``. The ordering table makes the later ADD win,
so the bench contradicted the specification. The reload and the three core
resets under traffic now expect a replaced key to miss, and leave it
unjudged when the later ADD is across the reset edge.

.. code-block:: text

   old, gate seed2:  BENCH FAIL cycle 3458: lane 0 message 146 ... a directed lookup, gave no event, expected ID 1806 in way 2
   old RTL, +seed=6: BENCH FAIL cycle 3473: lane 0 message 142 ... a directed lookup, gave no event, expected ID 1802 in way 2
   new RTL:          bench: core reset 2 under AHB traffic: 6 ADDs answered OKAY after the release and found, 4 lost as allowed,
                     1 across the edge, 1 replaced by a later ADD

==================================  ==================  ==================
Figure                              run r08             this run
==================================  ==================  ==================
synthesized cells, area um2         27,162, 4,046.4     27,279, 4,054.2
flops (plain, asynchronous reset)   7,655, 6            7,654, 6
reset-sim ``ahb_hreadyout``         X in 100 of 100     1
reset-sim ``ahb_hresp``             X in 100 of 100     0
==================================  ==================  ==================

The new reset flop is merged by synthesis with the first stage of the fabric
synchronizer, and the stale-phase flop is gone. ``make reset-sim
LEVEL=norm_top`` was run with the lane netlist of run r05 on both
synthesized netlists:

.. code-block:: text

   r08 netlist: FAIL ahb_hreadyout: x in 100 of 100 judged cycles
                FAIL ahb_hresp: x in 100 of 100 judged cycles
   this RTL:    INFO every control output known from core cycle 0 on, reset released at cycle 16
                reset simulation norm_top: PASS, 12 control outputs known (110 s)

``signoff run signoff/norm_top.toml --only gatesim`` was run with this RTL's
synthesized netlist and, for the final part, the routed database of run r08
(its netlist still has the old AHB slave). All 48 runs on the synthesized
netlist passed, ``core_reset`` included from seed2 and all ones. Every run
on the r08 final netlist fails the testbench's new in-reset check, as it
must until the top is routed again:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 999 s
         fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 9: ahb_hreadyout low or
              ahb_hresp high while fabric_rst_n is low

The top was not placed or routed again in this run, so timing, scan and
reset simulation of the routed netlist are unchecked for the new slave.
