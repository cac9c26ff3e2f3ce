# ============================================================================
# sram_taps.tcl            SRAM clock taps on extracted arrivals
# ============================================================================

# The tree stage joins each SRAM clock pin to the tree by one tap buffer,
# chosen on placement estimates so that the pin arrives 0.20 ns ahead of the
# mean core flop. Routed and extracted, e12 read beam 0's two SRAMs only
# 0.018 ns ahead at the slow corner, at the strongest tap drive, and
# hist_ram[3] 0.236 ns ahead, 0.035 ns before the earliest flop, so that the
# SRAM pin, not a flop, set the skew (0.625 ns against 0.590 over the flops).
#
# Each ECO round sets every tap again on the extracted arrivals at the slow
# corner:
#
# - The lead aimed at is 0.20 ns, or less where the earliest flop lies less
#   than 0.21 ns ahead of the mean, so that no SRAM pin arrives within
#   0.01 ns of the earliest flop; it stays inside the goal of 0.15 to
#   0.25 ns.
# - The tap buffer takes the drive, from buf_2 to buf_16, whose arrival
#   comes closest to that aim. A drive that gives the SRAM pin more than
#   0.18 ns of slew at the slow corner is not taken: the sign-off limit is
#   0.15 ns at typical, and a buf_1 tap gave 0.218 ns there (t07).
# - In the first round, a tap still more than 0.03 ns off the aim, or ahead
#   of the earliest flop, takes its clock from another net of the free
#   tree below the trunk: the net, within 150 um of the SRAM pin, nearest
#   among those whose predicted arrival lies within 0.03 ns of the aim, or
#   else the one that comes closest if that halves the error. In e14 four
#   taps moved: two within 120 um arrived within 0.015 ns of the
#   prediction, and two of beam 0's, 333 and 394 um from nets across the
#   SRAM stack, 0.09 and 0.175 ns late with 0.29 and 0.51 ns of slew at the
#   clock pin (record e13 and e14); so the reach is 150 um.
#   The tap buffer moves to 25 um from the net's driver towards the SRAM
#   and drives the long wire itself, so that the net's other loads see only
#   its input. The prediction is the driver's arrival, 0.25 ps a micron of
#   clock wire from that driver to the SRAM pin, and the tap's own delay
#   from its input to the SRAM pin, less the 0.25 ps a micron of the wire it
#   drives now. The net keeps the fanout limit of 8 and takes no other
#   move; the SRAM pin stays 0.005 ns behind the earliest flop; an earlier
#   clock leaves 0.1 ns of setup slack at the SRAM's inputs beyond the
#   advance, and a later one 0.1 ns of hold at its inputs and of setup on
#   its read paths beyond the delay. The moved taps are returned, so that
#   the ECO legalizes them with its new cells.
#   The second round extracts the moved taps and sizes them again.
#
# The SRAMs hang on the free core clock, so no tap crosses a clock gate.

# The nets of the free tree below a net, each as {net driver driver_term
# loads}: the walk goes down through buffers and stops at clock gates, flops
# and the SRAM taps.
proc free_tree_nets {top} {
  set found {}
  set queue [list $top]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        continue
      }
      if {![$term isInputSignal]} continue
      incr loads
      set inst [$term getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sram_clk_tap* [$inst getName]]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend queue $out }
    }
    if {$driver ne "" && ![$net isDoNotTouch]} { lappend found [list $net [$driver getInst] $driver $loads] }
  }
  return $found
}

proc sram_taps {flop_pins round report_file} {
  set per_um 0.00025
  set tolerance 0.03
  set slew_limit 0.18
  set sta_name {{name} { return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]] }}
  set times [lmap pin $flop_pins { get_property $pin arrival_max_rise }]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead [expr {max(0.15, min(0.20, $mean - $earliest - 0.01))}]
  set target [expr {$mean - $lead}]
  if {![info exists ::clock_taken]} { set ::clock_taken [dict create] }

  set report [open $report_file w]
  puts $report [format "core flops %d, earliest %.3f ns, mean %.3f ns; lead aimed at %.3f ns, SRAM arrival %.3f ns" \
    [llength $times] $earliest $mean $lead $target]
  puts $report [format "%-32s %-14s %-14s %8s %8s %8s" tap before after lead_before lead_after slew_ns]
  set moves {}
  foreach tap [get_cells -quiet sram_clk_tap_*] {
    set output [get_pins -of_objects $tap -filter "direction == output"]
    set sram_pin ""
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] eq "A_CLK"} { set sram_pin $load }
    }
    if {$sram_pin eq ""} { error "SRAM tap [get_full_name $tap] drives no SRAM clock pin" }
    set original [get_property $tap ref_name]
    set arrival_before [get_property $sram_pin arrival_max_rise]
    set best $original
    set best_error [expr {abs($arrival_before - $target)}]
    foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      if {$master eq $original} continue
      replace_cell $tap $master
      if {[get_property $sram_pin slew_max] > $slew_limit} continue
      set error [expr {abs([get_property $sram_pin arrival_max_rise] - $target)}]
      if {$error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    replace_cell $tap $best
    set arrival [get_property $sram_pin arrival_max_rise]
    puts $report [format "%-32s %-14s %-14s %8.3f %8.3f %8.3f" [get_full_name $tap] $original $best \
      [expr {$mean - $arrival_before}] [expr {$mean - $arrival}] [get_property $sram_pin slew_max]]
    if {$round == 1 && (abs($arrival - $target) > $tolerance || $arrival < $earliest)} {
      lappend moves [list $tap $sram_pin $arrival]
    }
  }

  # Taps off the aim take their clock from another net of the free tree
  set tree {}
  if {[llength $moves]} {
    set top [lindex [clock_ancestors [[[sta::sta_to_db_inst [lindex $moves 0 0]] findITerm A] getNet]] end 0]
    set tree [free_tree_nets $top]
    puts $report "free tree below [$top getName]: [llength $tree] nets"
  }
  set moved {}
  foreach move $moves {
    lassign $move tap sram_pin arrival
    set name [get_full_name $tap]
    set db_tap [sta::sta_to_db_inst $tap]
    set input [$db_tap findITerm A]
    set input_net [$input getNet]
    set tail [expr {$arrival - [get_property [get_pins [apply $sta_name "$name/A"]] arrival_max_rise]}]
    # worst slacks at the SRAM: setup and hold at its inputs, setup of its read paths
    set slacks [dict create in_setup 1e9 in_hold 1e9 out_setup 1e9]
    foreach pin [get_pins -of_objects [get_cells -of_objects $sram_pin]] {
      set direction [get_property $pin direction]
      foreach {key property wanted} {in_setup slack_max input in_hold slack_min input out_setup slack_max output} {
        if {$direction ne $wanted} continue
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < [dict get $slacks $key]} { dict set slacks $key $slack }
      }
    }
    lassign [$db_tap getLocation] tap_x tap_y
    lassign [[sta::sta_to_db_pin $sram_pin] getAvgXY] -> pin_x pin_y
    set tail [expr {$tail - $per_um * [ord::dbu_to_microns [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}]]}]
    set error [expr {abs($arrival - $target)}]
    puts $report [format "  %s: arrival %.3f ns, tap delay less its wire %.3f ns; slack in setup %.3f, in hold %.3f, out setup %.3f" \
      $name $arrival $tail [dict get $slacks in_setup] [dict get $slacks in_hold] [dict get $slacks out_setup]]
    set fits {}
    set closest ""
    set closest_error $error
    foreach candidate $tree {
      lassign $candidate net parent parent_driver loads
      if {$net eq $input_net} continue
      lassign [$parent getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {$distance > 150} continue
      set out_name [string map {\\ ""} "[$parent getName]/[[$parent_driver getMTerm] getName]"]
      set predicted [expr {[get_property [get_pins [apply $sta_name $out_name]] arrival_max_rise] + $per_um * $distance + $tail}]
      set advance [expr {$arrival - $predicted}]
      set verdict ""
      if {$loads >= 8} { set verdict "fanout" }
      if {[dict exists $::clock_taken [$net getName]]} { set verdict "taken" }
      if {$predicted < $earliest + 0.005} { set verdict "ahead of the earliest flop" }
      if {$advance > 0 && [dict get $slacks in_setup] < $advance + 0.1} { set verdict "input setup" }
      if {$advance < 0 && min([dict get $slacks in_hold], [dict get $slacks out_setup]) < 0.1 - $advance} { set verdict "input hold or read setup" }
      if {abs($predicted - $target) > 2 * $tolerance} continue
      puts $report [format "    %s (%d loads, %.0f um) predicted %.3f ns, lead %.3f %s" \
        [$net getName] $loads $distance $predicted [expr {$mean - $predicted}] $verdict]
      if {$verdict ne ""} continue
      if {abs($predicted - $target) <= $tolerance} { lappend fits [list [list $net $x $y] $distance] }
      if {abs($predicted - $target) < $closest_error} {
        set closest [list $net $x $y]
        set closest_error [expr {abs($predicted - $target)}]
      }
    }
    set choice ""
    if {[llength $fits]} {
      set choice [lindex [lsort -real -index 1 $fits] 0 0]
    } elseif {$closest ne "" && $closest_error <= $error / 2} {
      set choice $closest
    }
    if {$choice eq ""} {
      puts $report [format "  %s: no tree net fits, left %.3f ns off the aim" $name [expr {$arrival - $target}]]
      continue
    }
    lassign $choice net x y
    set distance [expr {max(1.0, abs($pin_x - $x) + abs($pin_y - $y))}]
    set step [expr {min(1.0, [ord::microns_to_dbu 25.0] / $distance)}]
    $db_tap setLocation [expr {round($x + $step * ($pin_x - $x))}] [expr {round($y + $step * ($pin_y - $y))}]
    $db_tap setPlacementStatus PLACED
    $input disconnect
    $input connect $net
    dict set ::clock_taken [$net getName] 1
    lappend moved [$db_tap getName]
    puts $report "  $name: moved from [$input_net getName] to [$net getName], placed beside its driver"
  }
  close $report
  return $moved
}
