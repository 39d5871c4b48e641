# the lane is hardened once at its default parameter, so its black box instances carry none;
# the netlist reader of the layout tools takes no parameter on a macro
setparam -unset LANE_MACS t:thp_lane
