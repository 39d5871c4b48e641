# spare cell groups, ahead of the chains so that their flops are stitched
source $::env(THP_ROOT)/flow/spare_cells.tcl
if {[env_var_exists_and_non_empty THP_SPARE_GRID]} {
    thp_spare_cells
}

source $::env(THP_ROOT)/flow/scan_stitch.tcl

# tie cells shared by nearby loads (flow/tie_merge.tcl), where the level asks for it
if {[env_var_equals THP_TIE_MERGE 1]} {
    source $::env(THP_ROOT)/flow/tie_merge.tcl
    thp_tie_merge
}

# the spares' gates and ties held only now, since a held tie stops the merge above
if {[env_var_exists_and_non_empty THP_SPARE_GRID]} {
    thp_spare_dont_touch
}

# port, repair, scan and spare cells onto the supply nets
global_connect
