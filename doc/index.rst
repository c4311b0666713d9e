NORM
====

NORM is the symbol lookup and event normalizer of the feed-handler ASIC. It
takes market data messages from eight receive paths, looks up each symbol,
and delivers normalized events to the host DMA on two streams.

.. toctree::
   :maxdepth: 2

   interface
   plan
   design_review
   integration
