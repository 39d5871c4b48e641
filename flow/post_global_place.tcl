source $::env(THP_ROOT)/flow/scan_stitch.tcl

# port, repair and scan buffers onto the supply nets
global_connect
