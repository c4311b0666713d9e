Idle power of the routed top by group and unit
==============================================

The idle power check of run r08 failed with idle at 31.7% of full load
against a limit of 15%. This run splits both cases of that check into cell
groups and units to find what still draws power when every lane is quiet. It
reads the routed top of run r08 and the lane of run r05 it was built on, with
the check's own simulation, activity annotation and SS corner.

Method
------

``make idle-power`` was run on copies of both databases, their SPEF and the
lane's SS view, and reproduced the recorded figures exactly:

.. code-block:: text

   full load: 8 x 5.212 + 28.856 = 70.550 mW
   idle:      8 x 0.273 + 20.178 = 22.366 mW
   idle over full load: 31.7% (limit 15%)

``make power-groups`` then loads each database with the same annotation
(``power_groups.tcl`` runs ``power_report.tcl`` first) and sums OpenSTA's
power of every instance. The clock network is traced forward from the roots
found behind the register clock pins. Buffers and inverters up to the first
gating cell form the network before the gates, the gating cells form their own
group, and the buffers behind them the network after the gates. Registers are
split by whether their clock passes a gate. Cells named ``hold*`` are the hold
buffers. A cell belongs to the unit of its top-level instance, to a unit by
name rule for registers that synthesis named after top-level nets (``counts``
to the counters, for example), or else to the unit that most of its loads
belong to. Each cell before the gates is also shared among the units of the
sinks it clocks, in proportion to their number. The instance sums must match
the design total within 0.1%, and they match to the microwatt.

Groups
------

Every figure is at SS. The lanes enter as eight times one lane, and the
memories are left out, as in the check itself.

==================================  ======  =======  =======  ==========
Group                                Cells  Idle mW  Full mW  Idle share
==================================  ======  =======  =======  ==========
Top clock before the gates           2,787   16.872   16.872       75.4%
Top registers on the ungated clock   2,661    2.482    2.537       11.1%
Top clock gates                        456    0.310    0.902        1.4%
Top registers behind gates           5,000    0.004    2.435        0.0%
Top combinational                   25,934    0.000    4.446        0.0%
Top hold buffers                     5,940    0.000    1.213        0.0%
Top leakage, all groups                       0.510    0.451        2.3%
Lanes, dynamic                                0.000   39.856        0.0%
Lanes, leakage                                2.188    1.838        9.8%
Design                                       22.367   70.550      100.0%
==================================  ======  =======  =======  ==========

In the idle case nothing toggles in the top except the clock network and the
clock pins behind it. Combinational and hold-buffer switching add up to less
than 1 uW. The gated registers and the lanes stop completely, and every lane
draws only its leakage (0.273 mW, of which 0.120 mW are its 433 SLVT clock
gates). The 5,940 hold buffers, 3,948 of them on the receive slices' input
paths, leak 0.012 mW and switch only under load (1.22 mW).

The network before the gates is the same in both cases and accounts for three
quarters of idle:

=====================  =====  =======  ============
Part                   Cells  Idle mW  Cell
=====================  =====  =======  ============
Tap feed lines           618    8.797  BUFx16f, L
Tree below the taps      670    4.670  CTS buffers
Tap delay lines        1,242    2.544  BUFx4, L
Root buffers              10    0.350  BUFx24, L
Dummy loads              215    0.292  CTS loads
Lane gate feeds           28    0.251
Spine and others           4    0.039
=====================  =====  =======  ============

The 232 taps each have their own feed line from the root, a buffer every
100 um along the channels, so the lines run side by side over 50 mm of clock
wire in all. The taps serve most of the 3,117 ungated sinks, about 13 each.

Units
-----

================  ======  =======  =======  ===============================
Unit              Cells   Idle mW  Full mW  Share of the ungated network mW
================  ======  =======  =======  ===============================
core_clk tree      2,736   16.789   16.789
u_counters*       10,943    2.331    2.393                            8.259
u_rx_slice*        7,959    0.235    4.431                            2.722
u_merge_column*    7,374    0.227    2.572                            2.218
fabric_clk tree       51    0.154    0.154
u_merge_stream*    4,992    0.100    2.097                            0.561
u_core_regs        3,958    0.093    0.119                            0.655
u_fifo             1,327    0.073    0.075                            0.180
u_broadcast        2,248    0.070    0.080                            1.218
u_ahb                969    0.067    0.073                            0.072
u_lane_clock*        158    0.026    0.060                            0.651
Resets, link          61    0.013    0.013                            0.115
Lanes, 8 x one              2.188   41.694
================  ======  =======  =======  ===============================

The last column shares the 16.9 mW of the network before the gates among the
units whose registers and gates it clocks. The dummy loads (0.29 mW) clock
nothing and are left out of it.

Causes
------

The counters are the largest single cause. Their 2,304 count registers (48
counters of 48 bits) sit on the ungated clock and draw 2.24 mW in their clock
pins. With their strobe registers they are 2,360 of the 3,117 sinks of the
ungated network and carry 8.26 mW of it. Synthesis gave them no clock gate,
because the counter resets ahead of its enable. Yosys then maps it to
``$_SDFFE_PN0P_``, which its ``clockgate`` pass leaves alone. A test of both codings with Yosys 0.69
gates the counter whose enable comes first (``$_SDFFCE_``, eight flops behind
one gate) and leaves the reset-first counter ungated.

The second cause is the shape of the top's tree. A feed line per tap, 618
BUFx16f cells in all, costs 8.8 mW. The delay lines that hold the top's
registers back to the lanes' register latency add 1,242 fast LVT BUFx4 cells
and 2.5 mW. Because the gates are placed at the leaves, every tap, delay line
and tree buffer runs in the idle case.

Leakage is the third. The 3,912 SLVT clock gates of the design (433 in each
lane, 448 in the top) leak 1.09 mW of the 2.70 mW of the design's leakage,
about 43 times what RVT gates of the same size would.

The hold buffers are no cause of idle power. Removing them all would lower
full load by 1.22 mW and raise the ratio to 32.2%.

Fixes
-----

None of these was built. Each figure is an estimate from the tables above,
and the network's share of a unit is assumed to scale with its number of
sinks. Because the network before the gates runs in both cases, a saving
there lowers full load by the same amount, so the ratio falls more slowly
than idle.

======================================================  =======  =======  =====
Fix, each on its own                                    Idle mW  Full mW  Ratio
======================================================  =======  =======  =====
None (run r08)                                            22.37    70.55  31.7%
A. Counters enabled ahead of reset, gated by synthesis    12.71    61.21  20.8%
B. Shared feed trunks per channel instead of per tap      16.21    64.39  25.2%
C. Delay lines of slower, lower-power cells               21.35    69.53  30.7%
D. RVT clock gates in top and lane                        21.30    69.47  30.7%
E. No CTS dummy loads                                     22.07    70.26  31.4%
======================================================  =======  =======  =====

A is a change to the counter RTL. Each counter is written with the single
enable ``!core_rst_n || strobe_q[c]``, under which it clears in reset and
increments otherwise. It saves the registers' 2.24 mW and 7.56 mW of the
network, less 0.14 mW for about 144 new gate copies at a fanout of 16. Under load the message and event counters still count at a
quarter of the cycles, so full load falls by a little less (9.34 mW).

B keeps one line per channel with a short branch to each tap. With the same
root, channels and 100 um spacing, the taps of run r08 need about 191
buffers and 11.7 mm of wire instead of 618 and 50 mm. With the feed power
taken to scale with buffers and wire, that saves about 70% of it. The taps nearest the root then arrive earlier, and their
delay lines must grow to match.

C and D cost timing. Slower delay cells cut the number of stages, and 40% is
assumed. RVT gates are slower than the SLVT ones the tree was balanced with,
and the lane's gates can only change with a new lane and new views.

Applied in order, and with B and C scaled to what A leaves of the network:

===============  =======  =======  =====
Fixes            Idle mW  Full mW  Ratio
===============  =======  =======  =====
A                 12.71    61.21   20.8%
A, B               9.30    57.80   16.1%
A, B, D            8.24    56.72   14.5%
A, B, D, C         7.67    56.15   13.7%
A, B, D, C, E      7.51    55.99   13.4%
===============  =======  =======  =====

A alone does not reach the 15% limit. A with the shared feed trunks and RVT
clock gates is estimated to reach it with 0.5 point of margin. The other
units' 301 ungated registers draw only 0.19 mW in their clock pins.

Not checked
-----------

No fix was implemented, synthesized or run through the flow, so the
estimates above carry the error of the per-sink scaling and of the feed
geometry model. The model reproduces the 618 feed buffers of run r08 exactly.
The lanes were taken from the lane report as eight times lane 0, as the check
does. The memories are left out of both cases, as in the check, and their
leakage of 0.773 mW per lane would add 6.19 mW to idle if they were counted.
Only SS was analysed.
