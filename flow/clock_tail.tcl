# ============================================================================
# clock_tail.tcl            late leaves of the core clock on extracted arrivals
# ============================================================================

# The trees are built and balanced on placement estimates. Routed, a few
# leaf buffers come out late: e09 read the core flops from 2.159 to
# 2.826 ns at the slow corner, 0.690 ns of skew against the limit of 0.6,
# and only five flops lay more than 0.56 ns after the earliest: an estimator
# flop behind an early-leaf delay buffer (2.826 ns) and four read registers
# of beam 2's histogram memory behind a leaf fed by a 216 um detour
# (2.770 ns). The tree above each such leaf passes closer to it, earlier.
#
# Every leaf buffer that drives a flop more than tail_window after the
# earliest flop takes its clock from an ancestor net of its own tree instead
# of its own input net: the nearest one, so that the least wire is added to
# a net whose other loads are timed already, that puts the leaf's latest
# flop at least 0.05 ns inside the window and its earliest no earlier than
# the earliest flop. The prediction is the ancestor's driver arrival, 0.25 ps a micron of
# clock wire to the leaf buffer, and the leaf's own cell and wire delays
# unchanged, which holds while the added wire is short against the
# ancestor's own: so an ancestor takes at most one leaf or SRAM tap (the
# tap moves of flow/sram_taps.tcl run first), over no more than 500 um. An
# ancestor keeps the fanout limit of 8, trunk nets are left alone, and a
# flop keeps 0.1 ns of setup slack beyond the advance. Clock
# gates bound a tree, so a gated flop stays behind its gate. Both nets of a
# move lose their wires and are routed again with the ECO's other changes.

# The ancestor nets of a clock buffer's input net, nearest first, each as
# {net parent parent_driver loads}: the net, the buffer that drives it, that
# buffer's output term and the net's load count. The walk ends at a clock
# gate or any other cell that is not a buffer, at the trunk and at a net
# marked do-not-touch. The net that the buffer hangs on now is not listed.
proc clock_ancestors {input_net} {
  set found {}
  set net $input_net
  while {1} {
    set driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_trunk* [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
    set parent_driver ""
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { set parent_driver $term } }
    if {$parent_driver eq ""} break
    set parent [$parent_driver getInst]
    if {[string match clk_trunk* [$parent getName]] || [$net isDoNotTouch]} break
    set loads 0
    foreach term [$net getITerms] { if {[$term isInputSignal]} { incr loads } }
    lappend found [list $net $parent $parent_driver $loads]
  }
  return $found
}

proc clock_tail {flop_pins window report_file} {
  set per_um 0.00025
  set sta_name {{name} { return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]] }}
  set arrivals [dict create]
  foreach pin $flop_pins { dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise] }
  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set limit [expr {$earliest + $window}]
  set report [open $report_file w]
  puts $report [format "core flops %d, earliest %.3f ns, mean %.3f ns, latest %.3f ns, window %.3f ns" \
    [llength $times] $earliest $mean [tcl::mathfunc::max {*}$times] $window]

  # leaf buffers of the late flops
  set leaves [dict create]
  foreach pin $flop_pins {
    set time [dict get $arrivals [get_full_name $pin]]
    if {$time <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          if {![dict exists $leaves [$inst getName]] || [dict get $leaves [$inst getName]] < $time} {
            dict set leaves [$inst getName] $time
          }
        } else {
          puts $report "  [get_full_name $pin] at $time ns is driven by [$inst getName], not a buffer: left"
        }
      }
    }
  }

  set moved 0
  if {![info exists ::clock_taken]} { set ::clock_taken [dict create] }
  foreach {name latest} [lsort -stride 2 -index 1 -real -decreasing $leaves] {
    set leaf [[ord::get_db_block] findInst $name]
    set input [$leaf findITerm A]
    set output_net [[$leaf findITerm X] getNet]
    set input_net [$input getNet]
    set in_time [get_property [get_pins [apply $sta_name "$name/A"]] arrival_max_rise]
    # the leaf's flops, their arrivals and their setup slack
    set flop_times {}
    set worst_setup 1e9
    foreach term [$output_net getITerms] {
      if {![$term isInputSignal]} continue
      set pin_name [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {![dict exists $arrivals $pin_name]} continue
      lappend flop_times [dict get $arrivals $pin_name]
      foreach data [get_pins -of_objects [get_cells [apply $sta_name [[$term getInst] getName]]] -filter "direction == input"] {
        set slack [get_property $data slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst_setup} { set worst_setup $slack }
      }
    }
    if {![llength $flop_times]} continue
    set leaf_max [tcl::mathfunc::max {*}$flop_times]
    set leaf_min [tcl::mathfunc::min {*}$flop_times]
    lassign [$leaf getLocation] leaf_x leaf_y
    # ancestors up to the gate or the trunk
    set best ""
    set best_distance 1e9
    foreach ancestor [clock_ancestors $input_net] {
      lassign $ancestor net parent parent_driver loads
      if {$loads >= 8 || [dict exists $::clock_taken [$net getName]]} continue
      lassign [$parent getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
      set out_name [string map {\\ ""} "[$parent getName]/[[$parent_driver getMTerm] getName]"]
      set predicted [expr {[get_property [get_pins [apply $sta_name $out_name]] arrival_max_rise] + $per_um * $distance}]
      set advance [expr {$in_time - $predicted}]
      set verdict ""
      if {$leaf_max - $advance > $limit - 0.05} { set verdict "still late" }
      if {$leaf_min - $advance < $earliest} { set verdict "too early" }
      if {$worst_setup < $advance + 0.1} { set verdict [format "setup slack %.3f ns" $worst_setup] }
      if {$distance > 500} { set verdict "too far" }
      puts $report [format "  %s: from %s (%d loads, %.0f um) advance %.3f ns, flops %.3f..%.3f ns -> %.3f..%.3f %s" \
        $name [$net getName] $loads $distance $advance $leaf_min $leaf_max [expr {$leaf_min - $advance}] [expr {$leaf_max - $advance}] $verdict]
      if {$verdict eq "" && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts $report "  $name: no ancestor fits, left at $leaf_max ns"
      continue
    }
    $input disconnect
    $input connect $best
    dict set ::clock_taken [$best getName] 1
    puts $report "  $name: moved from [$input_net getName] to [$best getName]"
    incr moved
  }
  puts $report "clock tail: $moved of [dict size $leaves] late leaf buffers moved"
  close $report
  return $moved
}
