# Removal checks that the hold repair leaves short. The resizer's hold repair mends hold at data
# pins; after round 4 of the top (run T7) sign-off read removal -0.001 ns at the fast corner on
# u_reg_bank/swap_refused's RESET_B, at the end of the core reset's tree. A delay cell goes in
# front of each asynchronous pin whose removal slack is under MARGIN, where its recovery slack
# has SPARE ns for it.

proc thp_removal_repair {{margin 0.05} {spare 1.0} {cell sg13g2_dlygate4sd1_1}} {
    set block [ord::get_db_block]
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if {![regexp {/(RESET_B|SET_B)$} $name]} continue
        lappend pins $name
    }
    set added 0
    foreach name [lsort -unique $pins] {
        set pattern [string map {[ \\[ ] \\]} $name]
        set recovery [get_property [get_pins $pattern] slack_max]
        if {$recovery eq "" || $recovery < $spare} {
            puts "removal repair: $name keeps its miss, recovery slack $recovery ns"
            continue
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [list $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name removal_delay -net_name removal_delay_net
        incr added
    }
    puts "removal repair: $added delay cells"
}
