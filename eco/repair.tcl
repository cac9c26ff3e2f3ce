# ============================================================================
# repair.tcl            ECO timing repair on extracted parasitics
# ============================================================================

source flow/kit.tcl
source flow/eco_route.tcl
source eco/legalize.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
set round   $::env(ECO_ROUND)
file mkdir $reports

# The shift step reads the scan shift mode's constraints; the others, the
# functional mode's
open_routed $::env(ECO_INPUT) [expr {$::env(ECO_STEP) eq "shift" ? "shift" : "func"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, so it
# runs in a session of its own ahead of the repair
set spef $build/eco_routed_$round.spef
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}
read_corner_spefs $spef

# The functional mode holds the scan enable by case analysis, so its checks
# leave out the nets that only the shift mode loads, the scan enable's
# fanout tree among them (v09: fanout9882/X of that tree at 305.3 fF
# against 300 fF at slow, from neighbouring ECO wires). The shift step
# lists the shift mode's electrical misses on the same parasitics, and the
# repair step sizes up their drivers.
set shift_list $reports/eco_shift_electrical_$round.txt
if {$::env(ECO_STEP) eq "shift"} {
  report_check_types -max_slew -max_capacitance -violators > $shift_list
  exit
}
if {$::env(ECO_STEP) ne "repair"} { error "unknown ECO_STEP $::env(ECO_STEP)" }
if {![file exists $shift_list]} { error "no shift mode list $shift_list: run ECO_STEP=shift first" }
report_slack "ECO round $round, routed"
report_checks -path_delay max -format end -group_path_count 40 -slack_max 0.0 > $reports/eco_setup_before_$round.txt
report_checks -path_delay min -format end -group_path_count 40 -slack_max 0.0 > $reports/eco_hold_before_$round.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before_$round.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental

# The start met every check, so the repairs act only where the new cells
# and wires broke one. Every repair keeps each cell's footprint (in this
# library the footprint names the function, so sizing can make a cell
# wider; see settle_resized). Repair buffers are buf_4 and larger. The hold
# margin stays below the start's worst hold slack at the fast corner
# (+0.076 ns), so that no endpoint of the start gets a buffer. Buffer
# removal is off: a removed start buffer would leave the start's placement.

# A slew miss that repair_design leaves, such as a start net whose slow
# input ramp sets its output ramp, and a slew or capacitance miss that only
# the shift mode shows get their net's driver one size up within the
# driver's footprint. Pads and SRAMs are left alone. The report is read,
# lines of the named sections only, and pins named in the skipped report
# (the functional mode's own misses, which its repair mends) are left; each
# driver is sized once.
proc violated_pins {report} {
  set pins {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match *VIOLATED* $line] && [regexp {^(\S+)\s} $line -> name]} { lappend pins $name }
  }
  close $channel
  return $pins
}

proc upsize_drivers {report sections tag {skipped ""}} {
  set skip [expr {$skipped eq "" ? {} : [violated_pins $skipped]}]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  set done {}
  set section ""
  foreach line $lines {
    if {[regexp {^max (\w+)} $line -> section]} continue
    if {$section ni $sections || ![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s} $line -> name]} { error "$tag: unparsed line '$line' in $report" }
    if {$name in $skip} continue
    # brackets in an instance's name are escaped; a macro's bus pin keeps
    # its index (A_DOUT[1])
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} {
      set slash [string last / $name]
      set pins [get_pins -quiet "[string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]][string range $name $slash end]"]
    }
    if {[llength $pins] != 1} { error "$tag: no single pin $name, from $report" }
    set term [sta::sta_to_db_pin $pins]
    if {$term eq "NULL" || $term eq ""} continue
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getType] ne "CORE" || $driver in $done} continue
    lappend done $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} continue
    foreach bigger {2 4 8 16} {
      if {$bigger <= $size} continue
      set candidate [$db findMaster ${base}_$bigger]
      if {$candidate eq "NULL"} continue
      $driver swapMaster $candidate
      puts "$tag: $section at $name, driver [$driver getName] $master to ${base}_$bigger"
      incr count
      break
    }
  }
  return $count
}

# A start cell that the repair sized stays where it is: fill under its new
# outline is taken out, and where a start cell stands there it goes back to
# its former master and is held for the rest of the round. New cells are
# made legal afterwards and are not counted. Returns the cells given back
# their master.
proc settle_resized {masters fill_cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend boxes [list $inst [$inst getBBox]]
    }
  }
  if {![llength $boxes]} { return {} }
  set overlaps [dict create]
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] eq "NONE"} continue
    set other_box [$other getBBox]
    foreach entry $boxes {
      lassign $entry inst box
      if {$other eq $inst} continue
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      dict lappend overlaps $inst $other
    }
  }
  set reverted {}
  dict for {inst others} $overlaps {
    set blocked 0
    foreach other $others {
      if {[[$other getMaster] getName] ni $fill_cells && [dict exists $masters [$other getName]]} { set blocked 1 }
    }
    if {$blocked} {
      $inst swapMaster [$db findMaster [dict get $masters [$inst getName]]]
      $inst setDoNotTouch 1
      lappend reverted $inst
      continue
    }
    foreach other $others {
      if {[[$other getMaster] getName] in $fill_cells} {
        odb::dbInst_destroy $other
        incr ::cleared
      }
    }
  }
  return $reverted
}

# An SRAM input whose ramp comes within 3% of the SRAM's limit gets a buf_4
# in front of the pin. Sizing the driver does not serve where the driver's
# own input ramp, from a long start net, sets its output ramp (v04: power_ram
# of beam 3, A_MEN at 0.5954 ns after finishing, against 0.5952). The SRAM
# views give every input a max_transition of 0.5952 ns. Clock pins and tied
# pins are left alone. Returns the count of buffers.
proc buffer_sram_inputs {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {0.97 * 0.5952}]
  set channel [open $report w]
  puts $channel [format "%-56s %8s" pin slew_ns]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq "" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
      set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
      if {[llength $pin] != 1} { error "slew: no single timing pin for [$inst getName]/[[$term getMTerm] getName]" }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew < $threshold} continue
      while {[$block findInst eco_slew_buf_$count] ne "NULL"} { incr count }
      lassign [$term getAvgXY] -> x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
      puts $channel [format "%-56s %8.4f" [get_full_name $pin] $slew]
      incr count
    }
  }
  close $channel
  return $count
}

set cleared 0
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -match_cell_footprint
report_check_types -max_slew -violators > $reports/eco_slew_left_$round.txt
set upsized [upsize_drivers $reports/eco_slew_left_$round.txt {slew} slew]
set shift_upsized [upsize_drivers $shift_list {slew capacitance} shift $reports/eco_electrical_before_$round.txt]
unset_dont_use {sg13g2_dlygate*}
report_slack "ECO round $round, after electrical repair ($upsized drivers sized up for slew, $shift_upsized for the shift mode)"
repair_timing -setup -match_cell_footprint -skip_buffer_removal -repair_tns 100 -max_passes 10 -verbose
report_slack "ECO round $round, after setup repair"

# Where a sized start cell had no room, the setup repair runs once more
# with it held at its former master
set reverted [settle_resized $masters $fill_cells]
if {[llength $reverted]} {
  report_slack "ECO round $round, [llength $reverted] sized start cells given back their master"
  repair_timing -setup -match_cell_footprint -skip_buffer_removal -repair_tns 100 -max_passes 10 -verbose
  report_slack "ECO round $round, after setup repair with them held"
  lappend reverted {*}[settle_resized $masters $fill_cells]
}
if {1e9 * [sta::worst_slack_cmd min] < 0.04} { repair_timing -hold -match_cell_footprint -hold_margin 0.04 -verbose }
lappend reverted {*}[settle_resized $masters $fill_cells]
foreach inst $reverted { $inst setDoNotTouch 0 }
report_slack "ECO round $round, after hold repair"
set sram_buffers [buffer_sram_inputs $reports/eco_sram_slew_$round.txt]
report_slack "ECO round $round, after $sram_buffers buffers at SRAM inputs"

# ----------------------------------------------------------------------------
# Legal places and routes
# ----------------------------------------------------------------------------

# New cells are the only ones to move; sized start cells stay where they
# are (settle_resized).
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend moved $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "ECO round $round: [llength $resized] start cells sized in place, [llength $reverted] given back their master, $cleared fill cells under them taken out"
lassign [legalize_among_locked $moved $fill_cells] removed_fill added_fill
puts "ECO round $round: [llength $moved] new cells, $removed_fill fill cells taken out around them, $added_fill put back"

set after [net_signatures]
set changed {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend changed $name
}
puts "ECO round $round nets changed: [llength $changed]"
set channel [open $reports/eco_nets_$round.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt

if {[llength $changed]} {
  detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40
  set channel [open $reports/eco_drc_$round.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    write_db $build/eco_unfinished_$round.odb
    error "ECO round $round: detailed routing ended with $markers violations, see $reports/eco_drc_$round.rpt"
  }
}
if {![design_is_routed]} { error "nets are left without a detailed route" }
set diodes [eco_antennas $reports/eco_antennas_$round.txt $fill_cells \
  [list -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 30]]
puts "ECO round $round: $diodes antenna diodes"
global_connect
write_db $::env(ECO_OUTPUT)
