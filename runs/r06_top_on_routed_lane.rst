Top on the routed lane: clock tree and global route
===================================================

The top was rebuilt from synthesis of the RTL of commit ``6bd4b09`` on the
routed lane's views (commit ``fcd1282`` flow): its Liberty for each corner,
each written in a session of its own, and a copy of its abstract without the
M6 obstruction, whose shapes the floorplan puts back over each lane. With the
whole lane obstructed on M6 the global router also closed M7 over the lanes.
The north band was raised from 22 to 40 um, because its centre overflowed
horizontally.

The top's tree is built by ``cts.tcl`` from its own trunk: a spine from
``core_clk`` to a root at the channel crossing, lines of buffers along the
channels to the eight lane gates beside the lanes' clock pins, and 232 taps
that group the top's registers and clock gates by location. Each tap is then
trimmed until the mean arrival at its registers lies within half a stage of
the lanes' registers.

.. code-block:: text

   cts: block clock pins from 355.4 to 360.8 ps after 12 gate buffers
   cts: 232 taps of 2 to 11 stages, their registers from 14.9 ps before to 10.5 ps after the blocks' registers
   cts: 47422 cells, 6866.1 um2, ... hold buffers 11520, setup SS WNS -119.5 TNS -4457.2, hold FF WNS 11.3
   global route: 50216 cells, 7162.8 um2, ... hold buffers 13404, setup SS WNS -11.9 TNS -23.5, hold FF WNS -4.2,
                 clock insertion 590.0, skew 114.7

==============================  ==============  ==============  ==============
Figure (flow, SS and FF)        placement       clock tree      global route
==============================  ==============  ==============  ==============
cells                           30,654          47,422          50,216
standard-cell area, um2         5,052.2         6,866.1         7,162.8
setup WNS / TNS, SS             -3.2 / -5.9     -119.5 / -4,457 -11.9 / -23.5
hold WNS, FF                    -8.3 (ideal)    +11.3           -4.2
hold buffers                    0               11,520          13,404
clock insertion / skew, ps      n/a             542.4 / 74.4    590.0 / 114.7
overflow                        n/a             n/a             0
==============================  ==============  ==============  ==============

The die is 473.5 x 372.1 um at 75.9% utilization. Most hold buffers sit on
scan paths (``SI`` pins) between registers behind different taps, which the
flow SDC times at the functional period because ``scan_en`` is left free.
Insertion through the hierarchy (590 ps at global route, 600 allowed) and skew
(114.7 ps, 100 allowed) are over or near their limits at global route, and the
setup misses are on the lanes' event outputs through the merge logic to the
top's clock gates. Detailed routing was started from this state and had not
finished when this record was written; the top has no GDS and no sign-off
run yet.
