# ============================================================================
# sram_clock.tcl            SRAM clock arrival, lead and slack at one corner
# ============================================================================

# One corner per session, the func mode, parasitics from that corner's own
# SPEF. Settings come from the environment:
#   SRAM_CORNER  slow, typ or fast
#   SRAM_ODB     routed database
#   SRAM_SPEF    SPEF of the corner, already scaled (final_CORNER.spef)
#   SRAM_REPORT  report file, read by scripts/sram_clock.py

proc fail {message} {
  puts "FAIL sram_clock: $message"
  exit 1
}

if {[catch {
  set corner      $::env(SRAM_CORNER)
  set database    $::env(SRAM_ODB)
  set spef        $::env(SRAM_SPEF)
  set report_file $::env(SRAM_REPORT)
  set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
} message]} { fail $message }

# ----------------------------------------------------------------------------
# Views and parasitics of the one corner
# ----------------------------------------------------------------------------

if {[catch {
  source scripts/corner_views.tcl
  source flow/parasitics.tcl
  read_db $database
  set views [read_corner_views $platform $corner]
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
} message]} { fail $message }

# The corner's SPEF carries the corner's capacitance scale in its unit line.
# A nominal or wrong-corner file is refused, because read_spef would take it
# without complaint.
if {[catch {
  set channel [open $spef]
  set header [read $channel 4000]
  close $channel
} message]} { fail $message }
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF$} $header -> c_unit]} { fail "$spef has no *C_UNIT line in PF" }
set scale [dict get $::corner_cap_scale $corner]
if {abs($c_unit - $scale) > 1e-6} { fail "$spef has C_UNIT $c_unit PF, the $corner corner needs $scale" }
if {[catch { read_spef $spef } message]} { fail $message }

# ----------------------------------------------------------------------------
# Core flop arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  return $value
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {![llength $srams]} { fail "no RM_IHPSG13_1P_* instance in $database" }

set flop_times {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set time [arrival $pin]
  if {$time eq ""} { fail "[get_full_name $pin] sees no core_clk arrival" }
  lappend flop_times $time
}
if {![llength $flop_times]} { fail "no core flop is clocked by core_clk" }
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

# ----------------------------------------------------------------------------
# SRAM arrival, lead and worst slacks
# ----------------------------------------------------------------------------

# Worst slack over the paths that find_timing_paths returns; each path is
# read out at once, since a later query can drop the path objects
proc worst_slack {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set rows {}
foreach inst $srams {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set cell [get_cells $name]
  set time [arrival [get_pins $name/A_CLK]]
  if {$time eq ""} { fail "$name/A_CLK sees no core_clk arrival" }

  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} { lappend inputs $pin }
  }
  set slacks {}
  foreach {delay ends} [list max [list -to $inputs] min [list -to $inputs] max [list -from $cell] min [list -from $cell]] {
    set slack [worst_slack -path_delay $delay {*}$ends]
    if {$slack eq ""} { fail "$name has no timed $delay path [lindex $ends 0] it" }
    lappend slacks $slack
  }
  lappend rows [list [string map {\\ ""} $name] $master $time [expr {$flop_mean - $time}] {*}$slacks]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines "sram_clock    func"
lappend lines "corner        $corner"
lappend lines "database      $database"
lappend lines "spef          $spef"
lappend lines "c_unit_pf     $c_unit"
foreach file $views { lappend lines "view          $file" }
lappend lines [format "core_flops    %d" [llength $flop_times]]
lappend lines [format "flop_mean_ns  %.3f" $flop_mean]
lappend lines ""
lappend lines [format "%-6s %-36s %-32s %10s %8s %8s %8s %8s %8s" columns instance master arrival_ns lead_ns \
  in_setup in_hold out_setup out_hold]
foreach row [lsort -index 0 $rows] {
  lassign $row name master time lead in_setup in_hold out_setup out_hold
  lappend lines [format "%-6s %-36s %-32s %10.3f %8.3f %8.3f %8.3f %8.3f %8.3f" sram $name $master $time $lead \
    $in_setup $in_hold $out_setup $out_hold]
}

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
