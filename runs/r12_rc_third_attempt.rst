Layer RC scaled by global route usage
=====================================

The layer RC correlation compares the flow's pre-route wire capacitance,
each layer's routed length times the kit's per-layer value, with OpenRCX on
the routed lane. It fails on the tie-per-load lane of run r07 with 84.2% of the
nets over 20 um within 15% against 90%. Neither the stock table nor a table
fitted to extraction (runs r07) passed, because the spread is from net to net.
This run tries an estimate that depends on each net's surroundings in the
global route instead. The flow was not changed and no stage was rerun.

Cause
-----

The nets at memory pins are the worst, with extraction 17.5% below the table at
the median. Their wires run beside the memories. The memories are placed
against the left and right edges of the core, and their M4 pins are reached
by M5 and M4 wires in the channel next to the macro, where there are no cells
and few other wires. An example from the report is ``net3003``, with a
19.8 um run on M5 at x = 85.2 um, just outside the memory at 85.66 um:

.. code-block:: text

   net3003: flow 5.050 fF, extracted 2.587 fF, +95.2%, pins 5.000 fF (M2:0.0 M3:0.6 M4:8.2 M5:19.8)

The extracted capacitance of a wire is mostly to its neighbours on the same
layer, so a wire in an empty channel has much less than the table's average.
The ratio of extracted to table capacitance follows the global route's track
usage around the net closely (correlation 0.76 over all nets, 0.73 over the
memory pin nets), while the layers above and below, the cell density and the
via count explain far less.

Estimate
--------

The global route database (``5_1_grt.odb``) holds every net's guides. The
usage of a gcell on a layer is the number of nets with a guide there, and a
net's usage on a layer is the mean over its own guide gcells, less itself,
divided by the layer's tracks per gcell and capped at 1. A layer that the
detailed route used without a guide of its own is read over all of the net's
gcells. Each layer's table capacitance is then scaled by
BASE + SLOPE * usage, with two coefficients for the whole lane.

``scripts/rc_correlation.py`` takes the estimate with ``--global-route`` and
judges it by the same limits. The coefficients are fitted on the lane, or
given with ``--density`` so that a fit on one route can be judged on another.
The fit on either route gives nearly the same values:

=====================  ======  ======
Route fitted on        BASE    SLOPE
=====================  ======  ======
tie per load (r07)     0.602   0.958
fanout cap (r05)       0.594   0.974
=====================  ======  ======

The table's value is reached at a usage of about 0.42, the median of the nets
away from the memories. The memory pin nets have a median usage of 0.21 and
are scaled by about 0.80.

Results
-------

Each figure is the total capacitance with input pins on both sides, the
check's own measure. The usage estimate on each route uses the coefficients
fitted on the other route.

==========================  =================  =================
Estimate                    r07 lane           r05 lane
==========================  =================  =================
stock table, all nets       4.9%, 84.2%        4.7%, 83.6%
stock table, memory pins    13.4%, 52.9%       12.8%, 53.9%
stock table, other nets     4.4%, 87.6%        4.3%, 86.9%
usage, all nets             2.5%, 93.7%        2.5%, 93.8%
usage, memory pins          7.0%, 84.6%        6.9%, 86.4%
usage, other nets           2.2%, 94.7%        2.3%, 94.6%
==========================  =================  =================

The first figure is the median error and the second the share of nets within
15%. The r07 lane has 2,326 judged nets, 227 of them at memory pins, and the
r05 lane 2,324 and 228. The check passes on both routes with the usage
estimate. Fitted on the same route, the r07 lane gives 2.6% and 93.8%, and a
fit on every other net judged on the rest gives 2.6% and 93.6%.

The commands were those of ``make rc-correlation`` with the lane's files, for
example:

.. code-block:: text

   openroad -python -exit scripts/rc_correlation.py --global-route norm_lane/5_1_grt.odb \
     --density 0.594 0.974 norm_lane/6_final.odb norm_lane/6_final.spef build/kit/rc.tcl REPORT LIBERTY...

Without ``--global-route`` the report is the same as before, byte for byte.
With ``--density 1 0`` the check reproduces the stock table's 84.2% and fails.
The global route of the r05 lane given with the r07 route fails on 331 nets
that are routed outside their guides, and a database without a gcell grid
fails as well.

Limits
------

The memory pin nets remain the weakest group at 84.6%. The largest remaining
wire errors are about 40% either way, at usages from 0.10 to 0.61, because
the mean over a gcell does not show the neighbours of every wire. Both routes share the floorplan,
the memory placement and the kit, so the coefficients have not been tried on
another floorplan or on the top. The check uses routed lengths. The length
error of the global route's guides is outside the check and has not been
measured.

Adopting the estimate would need a step after global route that reads the
guides, computes each net's usage and sets the scaled wire capacitance of
every net in place of ``estimate_parasitics``, since ``set_layer_rc`` holds one
value per layer. Placement and clock tree synthesis would still use
``set_wire_rc``. The scaling gives a net between 0.60 and 1.56 times the kit's
value for its layer, so it is a different RC model and not a restriction of
the kit. Adopting it would break the rule that the flow's set-up may only
restrict the kit. The flow and the kit set-up are therefore unchanged,
``make rc-correlation`` still fails on the stock table, and the effect on
timing of a flow run with the estimate has not been checked.
