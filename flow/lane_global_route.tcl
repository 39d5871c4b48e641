# the lane's hook before global routing: its layer reductions, then the repair on global routes
source $::env(THP_ROOT)/flow/global_route.tcl
source $::env(THP_ROOT)/flow/grt_repair.tcl
