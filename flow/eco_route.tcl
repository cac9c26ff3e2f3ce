# ============================================================================
# eco_route.tcl            shared steps of the ECO rounds on a routed database
# ============================================================================

# A routed database with the kit's settings and one mode's constraints
proc open_routed {database mode} {
  read_db $database
  kit_dont_use
  corner_rc $::platform
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
}

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

# A net's signature: its pins, their cells' masters and where they stand. A net whose
# signature changes loses its wires and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins "[$inst getName]:[[$inst getMaster] getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach term [$net getBTerms] { lappend pins [$term getName] }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Start of a round's edits: the nets' signatures, fill taken out, the
# masters of every cell, and the incremental global route opened. Returns
# the signatures and the masters.
proc eco_begin {} {
  set block [ord::get_db_block]
  set before [net_signatures]
  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  # The clock tree's wide rule is taken off before the incremental route: in a
  # trial ECO the global router dropped the rule on one clock net (GRT-0273)
  # and then stopped with a heap underflow (GRT-0183). The trunk's wires keep
  # the width and spacing they were routed with.
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL; incr ndr_nets }
  }
  puts "ECO: wide rule taken off $ndr_nets clock nets"
  global_route -start_incremental
  return [list $before $masters]
}

# End of a round's edits: legalization of the new and resized cells, the
# changed nets routed again, antenna rounds, and the database written, or a
# stop with the count of routing violations.
proc eco_route {before masters fill_cells reports build round output} {
  set block [ord::get_db_block]
  # Only new and resized cells move: every other cell is locked while the
  # rows are legalized, so that their nets keep their wires (e04: 4,659 nets
  # were routed again after an unlocked legalization).
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "ECO: [llength $locked] cells held in place during legalization"
  check_placement -verbose
  set after [net_signatures]
  set changed 0
  foreach name [dict keys $after] {
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "ECO: $changed nets changed and lose their wires"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  filler_placement $fill_cells
  check_placement -verbose
  global_connect

  if {$changed > 0} {
    # Bounded, so that a route that stalls ends with a count (t05 sat at 98
    # markers at the notch's inner corner)
    set route_args [list -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$route_args -droute_end_iter 40
    # The antenna rounds' routes are bounded to 30 iterations: in e04 the
    # route after the first round sat at 2 violations for over 20 minutes.
    # What such a route leaves stands in the sign-off's DRC count.
    antenna_rounds $reports/eco_antennas_$round.txt $fill_cells [concat $route_args -droute_end_iter 30]
  }
  if {![design_is_routed]} { error "nets are left without a detailed route" }
  set markers 0
  if {$changed > 0} {
    set channel [open $reports/eco_drc_$round.rpt]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  if {$markers > 0} {
    write_db $build/eco_unfinished_$round.odb
    error "ECO round $round: detailed routing ended with $markers violations, see $reports/eco_drc_$round.rpt and eco_unfinished_$round.odb"
  }
  puts "ECO round $round nets changed: $changed"
  global_connect
  write_db $output
}
