# Timing views and abstract of a level, for one corner (CORNERS) in a session of its own.
# THP_VIEW_SOURCE names the database: 6_final (the default; the routed level after its ECO, with
# its extraction) or 4_cts (the lane after its tree, with placement parasitics), from which the
# top is placed and routed while the lane is routed.
#
# The flow's views of the lane, which the top's stages read, are written from the flow's own
# constraints ($source.sdc), which leave the test controls free so that the top repairs its
# shift paths into the lanes too. The hand-off's views (make handoff) give instead
#   THP_VIEW_SDC   constraints in the results folder to write the views from: the functional
#                  mode's, as flow/handoff_sdc.tcl writes them
#   THP_VIEW_NAME  name of the views, NAME_CORNER.lib (default: the design's name)
#   THP_VIEW_LEF   0 to leave the abstract out (default 1)
source $::env(SCRIPTS_DIR)/load.tcl
set source 6_final
if {[env_var_exists_and_non_empty THP_VIEW_SOURCE]} {
    set source $::env(THP_VIEW_SOURCE)
}
set view_name $::env(DESIGN_NAME)
if {[env_var_exists_and_non_empty THP_VIEW_NAME]} {
    set view_name $::env(THP_VIEW_NAME)
}
if {[env_var_exists_and_non_empty THP_VIEW_SDC]} {
    # write_timing_model counts a clock port's driving cell into every arc of the model (25 ps),
    # which the chip's clock tree does not have: the functional constraints drive every input
    # with a buffer, so the views are written from a copy without the drivers of the clock ports
    set in [open $::env(RESULTS_DIR)/$::env(THP_VIEW_SDC)]
    set lines [split [read $in] \n]
    close $in
    set clock_ports {}
    foreach line $lines {
        if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
            lappend clock_ports $port
        }
    }
    if {[llength $clock_ports] == 0} {
        error "lane_views: no clock on a port in $::env(THP_VIEW_SDC)"
    }
    set kept {}
    set dropped 0
    foreach line $lines {
        if {[string match set_driving_cell* $line]} {
            if {![regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
                error "lane_views: unread driver line in $::env(THP_VIEW_SDC): $line"
            }
            if {$port in $clock_ports} {
                incr dropped
                continue
            }
        }
        lappend kept $line
    }
    if {$dropped != [llength $clock_ports]} {
        error "lane_views: $dropped clock port drivers found for the clock ports $clock_ports"
    }
    set view_sdc ${view_name}_views_$::env(CORNERS).sdc
    set out [open $::env(RESULTS_DIR)/$view_sdc w]
    puts -nonewline $out [join $kept \n]
    close $out
    load_design $source.odb $view_sdc
} else {
    load_design $source.odb $source.sdc
}

set corner $::env(CORNERS)
if {$source eq "6_final"} {
    # write_timing_model reads one extraction, and the final one is nominal, while sign-off scales
    # the capacitance by 1.12 at the slow corner and 0.88 at the fast one: the slow view's
    # clock-to-output read 33 to 128 ps short of flat timing at the lanes' outputs (run T7)
    set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
    set in [open $::env(RESULTS_DIR)/6_final.spef]
    set text [read $in]
    close $in
    set spef $::env(RESULTS_DIR)/6_final_view_$corner.spef
    set out [open $spef w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write_timing_model leaves out the constraints' 5% derates (a view written with derates of 2.0
# and 0.5 equals one written with 1.0), while the top derates only the views' delay arcs, not
# their setup and hold checks. The checks at the lane's inputs then missed the derated internal
# data and clock paths: flat timing read -0.157 ns from u_retri/send_turn into
# u_lane0/u_store/word_data[6] where the top's sign-off on the views read +0.046 ns (runs T14
# and L14). Each input's setup and hold check is raised by the difference between its worst
# slack to the lane's registers without derates and with them.
proc thp_input_slacks {registers} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -from $port -to $registers]
            if {[llength $paths] > 0} {
                dict set slacks $name $side [get_property [lindex $paths 0] slack]
            }
        }
    }
    return $slacks
}

set registers [all_registers]
set derated [thp_input_slacks $registers]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [thp_input_slacks $registers]
set raise {}
dict for {name sides} $derated {
    dict for {side slack} $sides {
        set step [expr {[dict get $plain $name $side] - $slack}]
        if {$step < 0} { set step 0.0 }
        dict set raise $name [dict get {max setup_rising min hold_rising} $side] $step
    }
}
# the model itself is written without derates, as before
write_timing_model -scene $corner $::env(RESULTS_DIR)/${view_name}_$corner.lib

# the views also carry no slew limit at the lane's inputs, so that the top's repairs saw none there
# and left 2.86 ns at the antenna diodes beside u_lane3's inputs (run T14). Each input drives the
# kit's cells, so it takes their library's limit, the least default_max_transition among them.
set limit ""
foreach lib $::env(LIB_FILES) {
    if {![string match *sg13g2_stdcell* [file tail $lib]]} continue
    set in [open $lib]
    set text [read $in]
    close $in
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
}
if {$limit eq ""} {
    error "lane_views: no default_max_transition in the cell libraries of LIB_FILES"
}

# raise the check arcs and add the limit, pin by pin
set file $::env(RESULTS_DIR)/${view_name}_$corner.lib
set in [open $file]
set lines [split [read $in] \n]
close $in
set out [open $file w]
set pin ""
set type ""
set raised 0
set limited 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*direction\s*:\s*input\s*;} $line] && $pin ne "" && [dict exists $derated $pin]} {
        puts $out $line
        regexp {^\s*} $line indent
        puts $out "${indent}max_transition : $limit;"
        incr limited
        continue
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] &&
              [dict exists $raise $pin $type]} {
        set step [dict get $raise $pin $type]
        set values {}
        foreach value [split $numbers ,] {
            lappend values [format %.5f [expr {[string trim $value] + $step}]]
        }
        set line "$head[join $values ,]$tail"
        incr raised
    }
    puts $out $line
}
close $out
set most 0.0
dict for {name types} $raise {
    dict for {type step} $types { if {$step > $most} { set most $step } }
}
puts [format "lane_views: %s corner from %s, %d check tables raised by the derates (at most %.3f ns), %d inputs limited to %s ns" \
    $corner $source $raised $most $limited $limit]
if {$raised == 0 || $limited == 0} {
    error "lane_views: no check arc raised or no input limited in $file"
}
if {![env_var_exists_and_non_empty THP_VIEW_LEF] || $::env(THP_VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
