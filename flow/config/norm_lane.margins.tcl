# stage margins
# setup slack in ps that at least 95% of the lane's 1,000 worst endpoints may lose from each stage
# to the routed and extracted level, set from the losses of the lane routed at commit 1aa33a9
# (95th percentile 54.0 ps after placement and 24.5 ps after the tree)
set stage_margin_place 60
set stage_margin_cts 30
