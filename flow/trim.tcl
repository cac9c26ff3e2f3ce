# ============================================================================
# trim.tcl            last electrical and setup misses on the ECO's database
# ============================================================================

# The ECO's two rounds leave a few misses that its repairs do not reach
# (s06 on e11): one setup endpoint at -0.007 ns behind an o21ai_1 that
# drives 166 fF of wire (2.14 ns), two SRAM data inputs over their slew
# limit at the far end of long wires, two SRAM outputs over their 64 fF
# load, and fanout buffers that only the shift mode loads over 300 fF. This
# stage, a third round on the ECO's database, mends each at its driver:
#   - a weak buffer (buf_1, buf_2, buf_4) becomes a buf_8;
#   - an SRAM output gets a buf_8 at its pin, which then drives the wire;
#   - an SRAM input over its slew limit gets a buf_8 beside it;
#   - any other driver gets a buf_8 beside it that drives the wire;
#   - on each setup path within 0.05 ns of its limit, the slowest stage
#     that drives over 80 fF is mended the same way.
# Extraction comes from the ECO's own step (ECO_STEP=extract, ECO_ROUND=3);
# TRIM_STEP=shift lists the shift mode's electrical misses, and
# TRIM_STEP=repair makes the changes and routes them.

source flow/kit.tcl
source flow/eco_route.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
set round   3
set spef    $build/eco/routed_$round.spef
set shift_list $build/eco/trim_shift_electrical.txt
file mkdir $reports

open_routed $::env(ECO_INPUT) [expr {$::env(TRIM_STEP) eq "shift" ? "shift" : "func"}]
read_corner_spefs $spef

if {$::env(TRIM_STEP) eq "shift"} {
  report_check_types -max_slew -max_capacitance -violators > $shift_list
  exit
}

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
report_slack "trim, routed"

# ----------------------------------------------------------------------------
# What to mend
# ----------------------------------------------------------------------------

report_check_types -max_slew -max_capacitance -violators > $reports/trim_electrical_before.txt
set electrical_pins {}
foreach file [list $reports/trim_electrical_before.txt $shift_list] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} { lappend electrical_pins $pin_name }
  }
  close $channel
}

# The slowest data stage over 80 fF on each path within the margin, from
# the launching flop's clock pin to the data arrival; a flop's own output is
# left, since only the loads it drives can change.
set setup_margin 0.05
report_checks -path_delay max -group_path_count 50 -slack_max $setup_margin -fields {cap slew fanout} \
  -digits 3 > $reports/trim_setup_before.txt
set setup_pins {}
set paths 0
set channel [open $reports/trim_setup_before.txt]
set worst ""
set worst_delay 0.0
set in_data 0
foreach line [split [read $channel] \n] {
  if {[regexp {^Startpoint:} $line]} {
    set worst ""
    set worst_delay 0.0
    set in_data 0
  } elseif {[regexp {/(A_)?CLK \(} $line]} {
    set in_data 1
  } elseif {[regexp {data arrival time} $line]} {
    set in_data 0
  } elseif {$in_data && [regexp {^\s*\d+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> cap delay pin master]} {
    if {$cap > 0.08 && $delay > $worst_delay && ![regexp {/Q$} $pin]} {
      set worst $pin
      set worst_delay $delay
    }
  } elseif {[regexp {slack \((VIOLATED|MET)\)} $line]} {
    # a path whose stages all drive 80 fF or less, such as the lockup
    # latch's time-borrowing path at 0.000 ns, has nothing to mend
    incr paths
    if {$worst ne ""} {
      lappend setup_pins $worst
      puts [format "trim: setup path stage %s, %.3f ns" $worst $worst_delay]
    }
  }
}
close $channel
puts "trim: [llength $setup_pins] stages to mend on $paths setup paths within $setup_margin ns"
if {$paths == 0 && [sta::worst_slack_cmd max] < 1e-9 * $setup_margin} {
  error "trim: setup paths within $setup_margin ns, but none parsed from $reports/trim_setup_before.txt"
}

# ----------------------------------------------------------------------------
# Mending
# ----------------------------------------------------------------------------

lassign [eco_begin] before masters

set edits 0
set done_nets {}
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
foreach pin_name [lsort -unique [concat $electrical_pins $setup_pins]] {
  # brackets in the instance's name are escaped; a macro's bus pin keeps its
  # index (A_DOUT[1])
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] != 1} {
    set slash [string last / $pin_name]
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]][string range $pin_name $slash end]"]
  }
  if {[llength $pin] != 1} { error "trim: pin $pin_name not found" }
  set term [sta::sta_to_db_pin $pin]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
    puts "trim: $pin_name left, on a supply, clock or held net"
    continue
  }
  if {[$net getName] in $done_nets} continue
  lappend done_nets [$net getName]
  set inst [$term getInst]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver eq ""} { puts "trim: $pin_name left, its net has no cell driver"; continue }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  if {[$term isInputSignal] && [[$inst getMaster] isBlock]} {
    lassign [$term getAvgXY] -> x y
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] \
      -buffer_name trim_drive_$edits -net_name trim_net_$edits
    puts "trim: buf_8 beside SRAM input $pin_name"
  } elseif {[[$driver_inst getMaster] isBlock]} {
    lassign [$driver getAvgXY] -> x y
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [string map {\\ ""} [$net getName]]]] \
      -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] -buffer_name trim_drive_$edits -net_name trim_net_$edits
    puts "trim: buf_8 at SRAM output [$driver_inst getName]/[[$driver getMTerm] getName]"
  } elseif {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
    replace_cell [get_cells [string map {[ \\[ ] \\]} [string map {\\ ""} [$driver_inst getName]]]] sg13g2_buf_8
    puts "trim: [$driver_inst getName] $master made buf_8"
  } elseif {[$driver_inst isDoNotTouch] || [[$driver_inst getMaster] isPad]} {
    puts "trim: $pin_name left, driven by a held cell or a pad"
    continue
  } else {
    lassign [$driver getAvgXY] -> x y
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [string map {\\ ""} [$net getName]]]] \
      -buffer_cell sg13g2_buf_8 -location [list [um $x] [um $y]] -buffer_name trim_drive_$edits -net_name trim_net_$edits
    puts "trim: buf_8 beside [$driver_inst getName] ($master)"
  }
  incr edits
}
puts "trim: $edits nets mended"
report_slack "trim, after the edits"

eco_route $before $masters $fill_cells $reports $build $round $::env(ECO_OUTPUT)
