# ============================================================================
# eco.tcl            electrical and hold repair on the routed, extracted database
# ============================================================================

# The trees are balanced and hold is repaired on placement and global-route
# estimates; routing moves arrivals by tenths of a nanosecond. This stage
# extracts the routed database, repairs slew, capacitance, fanout and hold,
# and routes only the nets that the repair changed. With nothing changed it
# passes the routing on unchanged. Setup is repaired here by resizing and pin
# swaps only: buffering moves rebuild nets from global routes, which a routed
# database read afresh does not hold (RSZ-0074 on a first trial).
#
# Extraction drops the router's patches from the wires in memory, so it runs
# in a session of its own (ECO_STEP=extract) ahead of the repair
# (ECO_STEP=repair), which reads the database afresh and the SPEF. A third
# session (ECO_STEP=shift) times the shift mode on the same SPEF and lists
# the hold and removal endpoints that the repair then delays.
#
# The stage runs two rounds (ECO_ROUND 1 and 2), each on its own input and
# output (ECO_INPUT, ECO_OUTPUT). The nets that a round changes have no
# extracted wire in that round, so its estimate is optimistic: e09's single
# round read -0.007 ns after its repair and -1.504 ns extracted afterwards.
# The second round extracts the first round's result and repairs what the
# new wires show.

source flow/kit.tcl
source flow/clock_tail.tcl
source flow/sram_taps.tcl
source flow/eco_route.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
set round   $::env(ECO_ROUND)
file mkdir $reports

open_routed $::env(ECO_INPUT) [expr {$::env(ECO_STEP) eq "shift" ? "shift" : "func"}]

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------

file mkdir $build/eco
set spef $build/eco/routed_$round.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

# As in the finishing stage, the timer reads the SPEF back from its file.
read_corner_spefs $spef
report_slack "round $round, routed"

# ----------------------------------------------------------------------------
# Shift-mode hold and removal
# ----------------------------------------------------------------------------

# The shift mode's hold repair runs after the tree on placement estimates
# with 0.10 ns of margin; routed, e09 missed hold by 0.027 ns at the SPI
# request synchronizer and removal by 0.014 ns at an SPI status flop (s05,
# fast). Every shift-mode hold or removal endpoint under the margin is
# listed with the delay cells it needs: a dlygate4sd3_1 adds about 0.3 ns at
# the fast corner and 0.7 ns at the slow one. A port cannot be delayed here
# and stops the stage.
set shift_margin 0.08
set shift_list $build/eco/shift_hold_$round.txt
if {$::env(ECO_STEP) eq "shift"} {
  set ::sta_recovery_removal_checks_enabled 1
  set needs [dict create]
  foreach {corner step} {slow 0.7 fast 0.3} {
    set report $build/eco/shift_hold_${corner}_$round.rpt
    report_checks -scenes $corner -path_delay min -format end -group_path_count 200 \
      -slack_max $shift_margin -digits 4 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {![regexp {^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> pin cell - - slack]} continue
      if {$cell in {input output inout}} { error "shift hold: port $pin misses hold by $slack ns" }
      set count [expr {int(ceil(($shift_margin - $slack) / $step))}]
      if {![dict exists $needs $pin] || [dict get $needs $pin] < $count} { dict set needs $pin $count }
      puts [format "shift %s: %s slack %.4f ns, %d delay cells" $corner $pin $slack $count]
    }
  }
  set channel [open $shift_list w]
  dict for {pin count} $needs { puts $channel "$pin $count" }
  close $channel
  puts "shift hold: [dict size $needs] endpoints under $shift_margin ns"
  exit
}

report_checks -path_delay min -format end -group_path_count 40 -slack_max 0.0 > $reports/eco_hold_before_$round.txt
report_checks -path_delay max -format end -group_path_count 40 -slack_max 0.0 > $reports/eco_setup_before_$round.txt

# ----------------------------------------------------------------------------
# Repair and incremental routing
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout are repaired too: extracted wires load the
# SRAM outputs (64 fF in their views) and long nets beyond the estimates
# (a trial sign-off of the b01 layout found 157 pins over their limit).
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before_$round.txt
lassign [eco_begin] before masters

# SRAM clock taps on extracted arrivals (flow/sram_taps.tcl): every tap is
# sized again, and in the first round a late one takes an earlier tree net
set flop_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend flop_pins $pin }
}
foreach name [sram_taps $flop_pins $round $reports/eco_sram_taps_$round.txt] {
  # a moved tap is legalized with the new cells
  dict unset masters $name
}

# Late leaves of the core clock, in the first round only, so that the
# second round extracts the moved leaves and repairs hold and setup on them
if {$round == 1} { clock_tail $flop_pins 0.53 $reports/eco_clock_tail.txt }


# A clock gate roots its unit's subtree and sits where that subtree starts,
# away from the logic of its enable; the gating check sees the clock about
# 2 ns early, and repair_timing does not work on gating checks. A gate
# whose enable misses setup gets a buf_8 beside the enable's driver, which
# then drives the long wire (e02 after the tree: a nand4_1 took 2.46 ns on
# it at the estimator's gate).
set gate_buffers 0
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= 0.0} continue
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach term [[sta::sta_to_db_net $net] getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] -> x y
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
    -buffer_name eco_gate_buffer_${round}_$gate_buffers -net_name eco_gate_net_${round}_$gate_buffers
  puts [format "clock gate %s: enable slack %.3f ns, buffer beside %s" [get_full_name $gate] $slack [[$driver getInst] getName]]
  incr gate_buffers
}

# A weak driver that the router joined to its loads by a long detour keeps
# its slew miss through repair_design, which buffers by the Steiner estimate
# and sees a short net (e05: o21ai_1 cells 335 um from their load took 300 fF
# and 4.4 ns, and a buf_1 fanout buffer 552 fF). Each driver over its slew or
# capacitance limit in the extracted figures is replaced by a buf_8 where it
# is a weaker buffer, and otherwise gets a buf_8 beside it that drives the
# long wire.
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_pins_$round.txt
set channel [open $reports/eco_electrical_pins_$round.txt]
set violating_pins {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} { lappend violating_pins $pin_name }
}
close $channel
set strong_drivers 0
set driver_buffers 0
set done_nets {}
foreach pin_name [lsort -unique $violating_pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} continue
  set net [$db_pin getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  if {[$net getName] in $done_nets} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || [$inst isDoNotTouch]} continue
  lappend done_nets [$net getName]
  if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_8
    incr strong_drivers
    continue
  }
  lassign [$driver getAvgXY] -> x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
    -buffer_name eco_drive_${round}_$driver_buffers -net_name eco_drive_net_${round}_$driver_buffers
  incr driver_buffers
}
puts "ECO: [llength $done_nets] nets over their slew or capacitance limit, $strong_drivers buffers made buf_8, $driver_buffers buf_8 placed beside their drivers"

# Delay cells ahead of the shift-mode endpoints that the shift session
# listed, where the function mode leaves room: a cell adds about 0.7 ns at
# the slow corner, and the endpoint's function-mode setup or recovery slack
# must keep 0.3 ns beyond that. An endpoint without that room is reported
# and left, and sign-off shows its miss. An endpoint that also misses the
# margin in the function mode is left to that mode's hold repair below,
# which buffers by the need: the core flops share one tree in both modes.
# (e10's ECO put a delay cell on each of about 40 such endpoints.)
set channel [open $shift_list]
set shift_cells 0
foreach line [split [read $channel] \n] {
  if {[llength $line] != 2} continue
  lassign $line pin_name count
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} { error "shift hold: pin $pin_name not found" }
  set hold [get_property $pin slack_min]
  if {$hold ne "INF" && $hold ne "" && $hold < $shift_margin} {
    puts [format "shift hold: %s left to the function-mode hold repair (%.3f ns)" $pin_name $hold]
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack ne "" && $slack < 0.7 * $count + 0.3} {
    puts [format "shift hold: %s left, function-mode slack %.3f ns is short of %d delay cells" $pin_name $slack $count]
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  for {set cell 0} {$cell < $count} {incr cell} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_shift_delay_${round}_$shift_cells -net_name eco_shift_net_${round}_$shift_cells
    incr shift_cells
  }
  puts "shift hold: $count delay cells ahead of $pin_name"
}
close $channel
puts "ECO: $shift_cells delay cells for shift-mode hold and removal"

# New nets have no extracted parasitics, so the timer sees them without
# wire. In e08 this stage split nets that antenna diodes had taken past the
# fanout limit with buf_1 cells, timed them at 0.000 ns, and the routed
# result read -3.170 ns with 163 and 285 fF on two of those buf_1 cells.
# The repair buffers here are buf_4 and larger. The delay cells are barred
# too: with only buf_1 and buf_2 barred, e09's ECO split 29 nets with a
# dlygate4sd3_1, one of which took 2.62 ns on the worst path of s05.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design
unset_dont_use {sg13g2_dlygate*}
strengthen_reset_trees
report_slack "after electrical repair"
# Setup by resizing and pin swaps alone: buffering, cloning and buffer
# removal rebuild nets from global routes, which a routed database read
# afresh does not hold (RSZ-0074). On the e03 database this took the
# extracted slack from -1.68 to -0.64 ns after the electrical repair.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -max_passes 4 -verbose
report_slack "after setup repair"
# The hold margin covers the rerouting of the changed nets: with 0.03 ns,
# s03 found -0.127 ns at the fast corner on SRAM read registers' scan inputs.
if {1e9 * [sta::worst_slack_cmd min] < 0.08} { repair_timing -hold -hold_margin 0.08 -verbose }
eco_route $before $masters $fill_cells $reports $build $round $::env(ECO_OUTPUT)
