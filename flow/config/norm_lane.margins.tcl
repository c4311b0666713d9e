# stage margins
# setup slack in ps that at least 95% of the lane's 1,000 worst endpoints may lose from each stage
# to the routed and extracted level, set from the losses of the lane routed at commit 1aa33a9
# (95th percentile 54.0 ps after placement and 24.5 ps after the tree)
set stage_margin_place 60
set stage_margin_cts 30

# The repairs keep smaller margins (20 ps after placement, 10 ps after the tree and at global route),
# because each later stage repairs again on its own parasitics, so no endpoint carries the whole loss
# from placement to the routed level unrepaired. On the lane of runs/r07 the worst slack went from
# +21.3 ps at placement and +4.8 ps after the tree to +35.3 ps extracted, and +29.8 ps at sign-off.
