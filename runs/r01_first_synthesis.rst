First synthesis and the pending buffer size
===========================================

The lane was first synthesized with ``PENDING_ENTRIES`` at the plan's 8
(Yosys, RVT, SS Liberty, the ``1_synth.v`` stage of the flow). It gave 18,182
cells, six of them the memories, against the plan's 24,000 cells a lane.

.. code-block:: text

   18,176 standard cells, 2,694.5 um2 (sequential 1,312.5 um2, 48.7%)
   4,501 flops (DFFHQNx1), 64 clock gates (ICGx1), 1 tie cell

The pending buffer is the only sizing parameter, and each entry costs about
560 cells (its bucket, way, key, scale and ID fields and its share of the
per-way resolution). Generic synthesis of the lane at 4, 8 and 16 entries gave 16,210,
18,369 and 22,957 cells. ``PENDING_ENTRIES`` was set to 16, the end of the
accepted range, which comes nearest the lane's planned size. The synthesis of
the full lane then gave 23,533 cells and placement 23,890.

============================  ===========  ===========
Figure                        8 entries    16 entries
============================  ===========  ===========
synthesized cells (lane)      18,182       23,533
flops                         4,501        5,191
placed cells (lane)           19,216       23,890
placed cells, eight lanes     153,728      191,120
============================  ===========  ===========

The top synthesizes to 27,278 cells with the lanes as black boxes, against
the plan's estimate of 15,000. Its counters (6 x 48 bits for each lane) and
the merger's skid buffers (128-bit events in six stages) take most of it. So
the placed total is about 222,000 cells against the planned 207,000. A
smaller ``PENDING_ENTRIES`` would bring the total nearer (about 203,000 at
12 entries) but the lane further from its own estimate, and no logic was
added or removed to reach a size.

Four scan chains of 1,297 and 1,298 flops come out of the lane's 5,191 flops,
just under the limit of 1,300 a chain. Any growth of the lane's flop count
needs a fifth chain, which changes the partition's ports.
