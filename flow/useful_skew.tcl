# Registers within 0.3 ns of missing setup after the timing repair are clocked later, through a
# chain of buffers on their own clock pin, where the paths that they start have the time to
# spare. The lane's complex multipliers end 0.1 to 0.4 ns short at the product registers after
# every sizing once the resized cells are routed again (run L9), and the paths from those
# registers have 3.8 ns of slack.

# a register that a top-level input reaches or that reaches a top-level output: a port's full
# name has no hierarchy separator
proc thp_on_port_path {register} {
  foreach start [get_fanin -to [get_pins $register/D] -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] < 0} { return 1 }
  }
  foreach end [get_fanout -from [get_pins $register/Q] -endpoints_only -flat] {
    if {[string first / [get_full_name $end]] < 0} { return 1 }
  }
  return 0
}

proc thp_useful_skew {} {
  set block [ord::get_db_block]
  set step 0.12
  set guard 0.3
  set delayed 0
  set added 0
  # endpoints first, since each insertion frees the timer's paths
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $guard] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end name slack
    # the database escapes the brackets of a bus register's name
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    if {$inst eq "NULL"} continue
    set clock [$inst findITerm CLK]
    set output [$inst findITerm Q]
    if {$clock eq "NULL" || $output eq "NULL"} continue
    set buffers [expr {int(ceil(($guard - $slack) / $step))}]
    if {$buffers > 5} continue

    # a register on a port path keeps its clock: sign-off holds those within 0.5 ns of the
    # clock's mean arrival, and a chain of five buffers here adds up to 0.6 ns
    if {[thp_on_port_path [file dirname $name]]} continue

    # the paths from the register must keep what the later clock takes from them
    set downstream [get_property [get_pins [file dirname $name]/Q] slack_max]
    if {$downstream eq "" || $downstream < $buffers * $step + 0.5} continue

    lassign [$inst getLocation] x y
    for {set i 0} {$i < $buffers} {incr i} {
      while {[$block findInst "skew_buf_$added"] ne "NULL" || [$block findNet "skew_net_$added"] ne "NULL"} {
        incr added
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [file dirname $name]/CLK] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name "skew_buf_$added" -net_name "skew_net_$added"
      incr added
    }
    incr delayed
  }
  puts "useful skew: $delayed registers clocked later through $added buffers"
}
