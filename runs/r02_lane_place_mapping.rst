Lane placement and the mapping script
=====================================

The first placements of the lane missed setup at SS by up to 252 ps. The
worst path ran from the rescale multiplier's second stage into the event
queue through a 64-bit add that ABC had mapped as a ripple chain of 20
gates:

.. code-block:: text

   Startpoint: u_rescale/stage2[0][67]$_DFF_P_
   Endpoint: queue_data[61]$_DFF_P_
     ...
     1    0.6   17.2   49.4  576.2 v _28177_/Y (AO221x1_ASAP7_75t_R)
     2    1.8   25.9   55.8  632.0 v _28178_/Y (OA211x2_ASAP7_75t_R)
     ...
     1    0.7   15.5   48.7 1181.3 ^ _28338_/Y (XNOR2x2_ASAP7_75t_R)
                            -252.3   slack (VIOLATED)

The RTL writes that add as a prefix adder, but Yosys's default ABC script
maps by structure and ignored the delay target, so the prefix structure was
lost. The synthesis stage now runs ``synth -noabc`` and an ABC script of the
flow's own that maps for delay (``&nf`` with the target, then ``upsize`` and
``dnsize``), for about 4% more area.

==================  ==============  ==============
Figure              default script  delay script
==================  ==============  ==============
WNS at SS           -252.3 ps       +32.2 ps
TNS at SS           -2,893.7 ps     0
placed cells        19,216          23,890
==================  ==============  ==============

The two runs differ in ``PENDING_ENTRIES`` as well (8 and 16), so the cell
counts are not comparable. The worst paths after the change are ``busy`` and
the pending view registers of the lookup (+32.2 to +40.7 ps). Hold at ideal
clocks is -8.6 ps, which the clock tree stage repairs.
