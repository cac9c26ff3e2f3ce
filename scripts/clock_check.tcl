# ============================================================================
# clock_check.tcl            core clock insertion, skew and SRAM clock table
# ============================================================================

# One corner per session, so that no view of another corner mixes into the
# latencies. Settings come from the environment:
#   CLOCK_CORNER  slow, typ or fast
#   CLOCK_ODB     routed database, build/flow/final.odb by default
#   CLOCK_SPEF    nominal parasitics of the database; without it the
#                 database is extracted here with the kit's OpenRCX rules.
#                 Either is scaled to the corner (flow/parasitics.tcl).
#   CLOCK_REPORT  report file, build/flow/reports/clock_CORNER.txt by default
#   CLOCK_PLACED  1 to judge an unrouted database from placement estimates

set insertion_limit 3.5
set skew_limit      0.6
set lead_target     0.20
set lead_tolerance  0.05

proc fail {message} {
  puts "FAIL clock_check: $message"
  exit 1
}

if {[catch {
  set corner   $::env(CLOCK_CORNER)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
} message]} { fail $message }
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/final.odb"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/flow/reports/clock_$corner.txt"}]
set placed [expr {[info exists ::env(CLOCK_PLACED)] && $::env(CLOCK_PLACED)}]
file mkdir [file dirname $report_file]

# ----------------------------------------------------------------------------
# Views of the one corner
# ----------------------------------------------------------------------------

switch $corner {
  slow {
    set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    set pads  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    set macro_corner slow_1p08V_125C
  }
  typ {
    set cells $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    set pads  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
    set macro_corner typ_1p20V_25C
  }
  fast {
    set cells $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    set pads  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    set macro_corner fast_1p32V_m55C
  }
  default { fail "unknown corner $corner" }
}

if {[catch {
  read_db $database
  read_liberty $cells
  read_liberty $pads
  foreach macro {512x64 64x64 256x64} {
    read_liberty $platform/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_corner.lib
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
} message]} { fail $message }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch { source flow/parasitics.tcl } message]} { fail $message }
if {[info exists ::env(CLOCK_SPEF)]} {
  if {[catch { read_spef [corner_spef $::env(CLOCK_SPEF) $corner] } message]} { fail $message }
  set source "SPEF $::env(CLOCK_SPEF)"
} elseif {$placed} {
  if {[catch { corner_rc $platform $corner } message]} { fail $message }
  estimate_parasitics -placement
  set source "placement estimate"
} else {
  if {![design_is_routed]} { fail "$database is not routed; give CLOCK_SPEF or CLOCK_PLACED=1" }
  # The timer is read from a written SPEF: straight after extraction the
  # session's slacks did not match a fresh read of the same parasitics.
  define_process_corner -ext_model_index 0 nominal
  set spef [file rootname $report_file].spef
  if {[catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef [corner_spef $spef $corner]
  } message]} { fail $message }
  set source "OpenRCX, kit rules scaled to the corner"
}

# ----------------------------------------------------------------------------
# Arrivals at the core flops and the SRAM clock pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams [$inst getName] }
}
if {[llength $srams] != 9} { fail "[llength $srams] SRAMs in $database, 9 expected" }

set flops {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} { lappend flops $pin }
}
if {![llength $flops]} { fail "no flop is clocked by core_clk" }

# late arrival of the rising edge, in ns
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
  return $value
}

set flop_times {}
set unclocked 0
foreach pin $flops {
  set time [arrival $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  lappend flop_times $time
}
if {$unclocked} { fail "$unclocked core flops see no core_clk arrival" }
set flop_min  [tcl::mathfunc::min {*}$flop_times]
set flop_max  [tcl::mathfunc::max {*}$flop_times]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

set table {}
set all_times $flop_times
foreach sram $srams {
  set clock_pin [get_pins "$sram/A_CLK"]
  set time [arrival $clock_pin]
  if {$time eq ""} { fail "$sram/A_CLK sees no core_clk arrival" }
  lappend all_times $time

  # worst slack over the macro's signal pins: its inputs end paths, its
  # outputs start the read paths to the capture registers
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects [get_cells $sram]] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[string match A_CLK [get_property $pin lib_pin_name]]} continue
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "" || $slack eq "INF"} continue
      set $side [expr {min([set $side], $slack)}]
    }
  }
  lappend table [list [string map {\\ ""} $sram] $time [expr {$flop_mean - $time}] $setup $hold]
}
set insertion [tcl::mathfunc::max {*}$all_times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set misses {}
if {$insertion > $insertion_limit} { lappend misses [format "insertion %.3f ns over %.1f" $insertion $insertion_limit] }
if {$skew > $skew_limit} { lappend misses [format "skew %.3f ns over %.1f" $skew $skew_limit] }
foreach row $table {
  lassign $row name time lead setup hold
  if {$setup >= 1e29 || $hold >= 1e29} { lappend misses "$name has no timed path" }
  if {$setup < 0.0} { lappend misses [format "%s setup slack %.3f ns" $name $setup] }
  if {$hold < 0.0} { lappend misses [format "%s hold slack %.3f ns" $name $hold] }
  if {$corner eq "slow" && abs($lead - $lead_target) > $lead_tolerance} {
    lappend misses [format "%s leads the flops by %.3f ns, not %.2f +- %.2f" $name $lead $lead_target $lead_tolerance]
  }
}

set lines {}
lappend lines "corner $corner, $database, parasitics from $source"
lappend lines ""
lappend lines [format "%-22s %10d" core_flops [llength $flop_times]]
lappend lines [format "%-22s %10.3f" insertion_ns $insertion]
lappend lines [format "%-22s %10.3f" skew_ns $skew]
lappend lines [format "%-22s %10.3f" flop_min_ns $flop_min]
lappend lines [format "%-22s %10.3f" flop_mean_ns $flop_mean]
lappend lines [format "%-22s %10.3f" flop_max_ns $flop_max]
lappend lines [format "%-22s %10.3f" flop_spread_ns [expr {$flop_max - $flop_min}]]
lappend lines ""
lappend lines [format "%-36s %10s %8s %10s %10s" sram arrival_ns lead_ns setup_ns hold_ns]
foreach row $table {
  lassign $row name time lead setup hold
  set setup [if {$setup >= 1e29} { list - } else { format %.3f $setup }]
  set hold [if {$hold >= 1e29} { list - } else { format %.3f $hold }]
  lappend lines [format "%-36s %10.3f %8.3f %10s %10s" $name $time $lead $setup $hold]
}
lappend lines ""
foreach miss $misses { lappend lines "MISS $miss" }

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $misses]} { fail "[llength $misses] misses at the $corner corner, see $report_file" }
puts "PASS clock_check: $corner corner"
exit 0
