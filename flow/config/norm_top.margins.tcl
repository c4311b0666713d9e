# stage margins
# setup slack in ps that at least 95% of the top's 1,000 worst endpoints may lose from each stage to the
# routed and extracted level; the top is held to the lane's margins (flow/config/norm_lane.margins.tcl),
# since both levels run the same stages and the same repairs
set stage_margin_place 60
set stage_margin_cts 30
