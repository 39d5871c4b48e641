# Wire parasitics of the flow's estimates (LAYER_PARASITICS_FILE), one set for each corner.
#
# The platform's values (its setRC.tcl, read here and not copied) are a correlation on small
# designs. On this project's routed databases, extraction read more wire capacitance than the
# placement estimate on the same cells: 1.22 times on the top (run T11, 1.28 on the nets over
# 50 fF) and 1.20 times on the lane (run L12, 1.44 on the nets over 50 fF). Sign-off then scales
# the extraction by 1.12 at the slow corner and 0.88 at the fast one. With the nominal values the
# flow repaired against loads a third below the routed ones: the top read -0.88 ns after its tree
# and -3.08 ns once routed and extracted (run T11), with sg13g2_xor2_1 and sg13g2_nor2_2 left on
# nets of 80 to 120 fF at slews near 1 ns.
#
# THP_WIRE_CAP_SCALE holds "corner factor" pairs, the product of the level's ratio and sign-off's
# scale at that corner. Each capacitance of the platform's file is multiplied by its corner's
# factor, and resistance stays as it is. A corner that the session loads and the list lacks stops
# the step, since a silent nominal corner would undo the point.

set thp_rc_file $::env(PLATFORM_DIR)/setRC.tcl
set thp_rc_in [open $thp_rc_file]
set thp_rc_text [read $thp_rc_in]
close $thp_rc_in

if {![info exists ::env(THP_WIRE_CAP_SCALE)] || $::env(THP_WIRE_CAP_SCALE) eq ""} {
  error "set_rc.tcl: THP_WIRE_CAP_SCALE is not set"
}
set thp_rc_scales $::env(THP_WIRE_CAP_SCALE)

set thp_rc_commands 0
foreach thp_rc_scene [sta::scenes] {
  if {![dict exists $thp_rc_scales $thp_rc_scene]} {
    error "set_rc.tcl: no wire capacitance factor for corner $thp_rc_scene in THP_WIRE_CAP_SCALE"
  }
  set thp_rc_factor [dict get $thp_rc_scales $thp_rc_scene]
  foreach thp_rc_line [split $thp_rc_text "\n"] {
    set thp_rc_line [string trim $thp_rc_line]
    if {$thp_rc_line eq "" || [string index $thp_rc_line 0] eq "#"} continue
    set thp_rc_words [regexp -inline -all {\S+} $thp_rc_line]
    set thp_rc_cmd [lindex $thp_rc_words 0]
    if {$thp_rc_cmd ni {set_layer_rc set_wire_rc}} {
      error "set_rc.tcl: unexpected line in $thp_rc_file: $thp_rc_line"
    }
    set thp_rc_args {}
    set thp_rc_words [lrange $thp_rc_words 1 end]
    for {set thp_rc_i 0} {$thp_rc_i < [llength $thp_rc_words]} {incr thp_rc_i} {
      set thp_rc_key [lindex $thp_rc_words $thp_rc_i]
      if {$thp_rc_key in {-signal -clock -data}} {
        lappend thp_rc_args $thp_rc_key
        continue
      }
      if {$thp_rc_key ni {-layer -via -layers -resistance -capacitance -h_resistance -h_capacitance -v_resistance -v_capacitance}} {
        error "set_rc.tcl: unexpected option $thp_rc_key in $thp_rc_file"
      }
      incr thp_rc_i
      set thp_rc_value [lindex $thp_rc_words $thp_rc_i]
      if {$thp_rc_key in {-capacitance -h_capacitance -v_capacitance}} {
        set thp_rc_value [expr {$thp_rc_value * $thp_rc_factor}]
      }
      lappend thp_rc_args $thp_rc_key $thp_rc_value
    }
    $thp_rc_cmd {*}$thp_rc_args -corner $thp_rc_scene
    incr thp_rc_commands
    # the signal wire capacitance of each corner, for the ECO's estimate of the nets it adds
    if {$thp_rc_cmd eq "set_wire_rc" && "-signal" in $thp_rc_args} {
      set ::thp_signal_wire_cap($thp_rc_scene) [dict get [lsearch -inline -all -not -exact $thp_rc_args -signal] -capacitance]
    }
  }
  puts "set_rc.tcl: corner $thp_rc_scene, wire capacitance x $thp_rc_factor"
}
if {$thp_rc_commands == 0} {
  error "set_rc.tcl: no parasitics set from $thp_rc_file"
}
