# ============================================================================
# worst_paths.tcl            worst setup paths split into logic, wire and clock
# ============================================================================

# One corner and mode per session, as clock_check.tcl loads them:
#   PATHS_ODB     database, build/flow/final.odb by default
#   PATHS_SPEF    nominal SPEF of the database, scaled to the slow corner; without
#                 it the placement or global-route estimate is used
#   PATHS_COUNT   endpoints to list, 20 by default
#   PATHS_REPORT  report file

proc fail {message} {
  puts "FAIL worst_paths: $message"
  exit 1
}

set database [expr {[info exists ::env(PATHS_ODB)] ? $::env(PATHS_ODB) : "build/flow/final.odb"}]
set count    [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 20}]
if {[catch {
  set report_file $::env(PATHS_REPORT)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source scripts/corner_views.tcl
  read_db $database
  read_corner_views $platform slow
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source flow/parasitics.tcl
  if {[info exists ::env(PATHS_SPEF)]} {
    read_spef [corner_spef $::env(PATHS_SPEF) slow]
    set source "SPEF $::env(PATHS_SPEF)"
  } else {
    corner_rc $platform slow
    estimate_parasitics -placement
    set source "placement estimate"
  }
} message]} { fail $message }

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# A step between two pins of one instance is cell delay, any other step is
# wire. The clock term is the launch clock's late arrival at the start flop
# less the capture clock's late arrival at the end flop, so positive is a
# late launch; a port counts as 0.
# A path is classed by the term that exceeds its share of the period budget
# of the specification (section 9.1): clock when the term is over the
# 0.35 ns spread window, wire when wire takes over 1.5 ns or one cell over
# 1.0 ns (a weak driver on a long or detoured net), else logic.
proc pin_inst {pin} { return [get_full_name [get_cells -of_objects $pin]] }

set lines {}
lappend lines "worst $count setup endpoints, func mode, slow corner, $database, parasitics from $source"
lappend lines ""
lappend lines [format "%3s %8s %7s %7s %7s %7s %7s  %-6s %s" "" slack logic wire slowest launch capture class "startpoint -> endpoint"]
if {[catch {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
} message]} { fail $message }
if {![llength $paths]} { fail "no timed path" }
# The path objects are read out before any pin is asked for its arrival,
# since that query drops them (signal 11 otherwise)
set rows {}
foreach path $paths {
  set steps {}
  foreach point [get_property $path points] {
    lappend steps [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend rows [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] $steps]
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set classes {}
set index 0
foreach row $rows {
  lassign $row slack start end steps
  incr index
  set logic 0.0
  set wire 0.0
  set slowest 0.0
  set previous ""
  foreach step $steps {
    lassign $step pin time
    if {$previous ne ""} {
      lassign $previous previous_pin previous_time
      set delay [expr {$time - $previous_time}]
      if {[get_property $previous_pin is_port] || [get_property $pin is_port] || [pin_inst $pin] ne [pin_inst $previous_pin]} {
        set wire [expr {$wire + $delay}]
      } else {
        set logic [expr {$logic + $delay}]
        set slowest [expr {max($slowest, $delay)}]
      }
    }
    set previous $step
  }
  set launch 0.0
  set capture 0.0
  foreach {pin name} [list $start launch $end capture] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    set clock_pins [get_pins -quiet [list $cell/CLK $cell/A_CLK]]
    if {[llength $clock_pins]} { set $name [get_property [lindex $clock_pins 0] arrival_max_rise] }
  }
  set skew [expr {$launch - $capture}]
  if {$skew > 0.35} {
    set class clock
  } elseif {$wire > 1.5 || $slowest > 1.0} {
    set class wire
  } else {
    set class logic
  }
  dict incr classes $class
  lappend lines [format "%3d %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %-6s %s -> %s" $index $slack \
    $logic $wire $slowest $launch $capture $class [get_full_name $start] [get_full_name $end]]
}
lappend lines ""
dict for {class number} $classes { lappend lines "$class: $number" }

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit 0
