source $::env(THP_ROOT)/flow/scan_stitch.tcl

# tie cells shared by nearby loads (flow/tie_merge.tcl), where the level asks for it
if {[env_var_equals THP_TIE_MERGE 1]} {
    source $::env(THP_ROOT)/flow/tie_merge.tcl
    thp_tie_merge
}

# port, repair and scan buffers onto the supply nets
global_connect
