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

# port, repair, scan and spare cells onto the supply nets
global_connect

# The spares' gates and ties are held only now: a held tie stops the merge above, and
# global_connect leaves a held cell's supply pins open (576 pins in run L17).
if {[env_var_exists_and_non_empty THP_SPARE_GRID]} {
    thp_spare_dont_touch
}
