NORM
====

NORM is the symbol lookup and event normalizer of the feed-handler ASIC. It
takes market data messages from eight receive paths, looks up each symbol,
and delivers normalized events to the host DMA on two streams.

The specification has four chapters:

- Interface (``interface.rst``): ports, messages, events, registers, commands, ordering and resets.
- Architecture (``plan.rst``): the levels, the lane pipeline, the top, clocks, floorplan, power and scan.
- Design review (``design_review.rst``): the findings of the plan's review and what covers each.
- Integration (``integration.rst``): the hand-off views and how the block joins the chip.

The flow that builds the block is a chapter of its own:

- Flow (``flow.rst``): the stages, make targets, configuration keys, kit set-up, stage margins, manifest and the bring-up of a new block.

The release notes:

- Release 1.0 (``release-1.0.rst``): what the release holds, the build behind each figure, what is signed off and what stays open.
