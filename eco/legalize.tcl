# ============================================================================
# legalize.tcl            ECO cells made legal among locked start cells
# ============================================================================

# Fill is taken out only beside the given cells and put back once they are
# legal. Each cell, in the order given, gets the part of a run of adjacent
# fill cells nearest to it, in a row within 600 um, at least as wide as
# itself and on the site grid. Every other placed cell is locked meanwhile,
# so that only the given cells move. Returns the counts of fill cells taken
# out and put back.
proc legalize_among_locked {cells fill_cells} {
  set removed [claim_fill_runs $cells $fill_cells]
  return [list $removed [legalize_claimed $cells $fill_cells]]
}

# Takes out the fill for each cell and puts the cell on it; returns the
# count of fill cells taken out
proc claim_fill_runs {cells fill_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Runs of adjacent fill cells in each row
  set by_row [dict create]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ni $fill_cells} continue
    lassign [$other getLocation] x y
    dict lappend by_row $y [list $x [[$other getBBox] xMax] $other]
  }
  set runs {}
  dict for {y members} $by_row {
    set run {}
    foreach member [lsort -integer -index 0 $members] {
      if {[llength $run] && [lindex $run end 1] != [lindex $member 0]} {
        lappend runs [list $y $run]
        set run {}
      }
      lappend run $member
    }
    if {[llength $run]} { lappend runs [list $y $run] }
  }

  set removed 0
  set reach [expr {600 * $dbu}]
  set site [[lindex [$block getRows] 0] getSpacing]
  foreach inst $cells {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [$box getDX]
    set best ""
    set index 0
    foreach entry $runs {
      lassign $entry row run
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start >= $width && abs($row - $y) <= $reach} {
        set near [expr {$start + $site * int(round((min(max($x, $start), $end - $width) - $start) / double($site)))}]
        if {$near + $width > $end} { incr near -$site }
        set distance [expr {abs($near - $x) + abs($row - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} { set best [list $index $distance $near] }
      }
      incr index
    }
    if {$best eq ""} { error "no run of fill $width dbu wide within 600 um of [$inst getName]" }
    lassign $best index distance near
    lassign [lindex $runs $index] row run
    set kept_left {}
    set kept_right {}
    foreach member $run {
      lassign $member left right other
      if {$right <= $near} {
        lappend kept_left $member
      } elseif {$left >= $near + $width} {
        lappend kept_right $member
      } else {
        odb::dbInst_destroy $other
        incr removed
      }
    }
    set runs [lreplace $runs $index $index]
    foreach part [list $kept_left $kept_right] {
      if {[llength $part]} { lappend runs [list $row $part] }
    }
    $inst setLocation $near $row
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# Detailed placement of cells that have claimed fill runs, with every other
# placed cell locked, and the fill put back; returns the count of fill
# cells put back
proc legalize_claimed {cells fill_cells} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst $cells { dict set names [$inst getName] 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $names [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  set before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
  filler_placement $fill_cells
  set after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
  check_placement -verbose
  global_connect
  return [expr {$after - $before}]
}

# Antenna repair of the ECO's routes. A diode goes beside each gate pin
# that check_antennas reports, into fill that is taken out for it, and the
# nets with a new diode are routed again. $route_args are those of the
# ECO's detailed routes. Returns the diodes added.
proc eco_antennas {report fill_cells route_args} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  set index 0
  for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $report]} { return $added }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set pins {}
    set net ""
    set pin ""
    foreach line $lines {
      if {[regexp {^Net: (\S+)} $line -> net]} continue
      if {[regexp {^\s+Pin:\s+(\S+) } $line -> pin]} continue
      if {[string match *VIOLATED* $line] && $pin ne "" && [lsearch -exact $pins [list $net $pin]] < 0} {
        lappend pins [list $net $pin]
      }
    }
    if {![llength $pins]} { error "antenna: violations reported in $report, but no pin parsed" }

    global_route -start_incremental
    set diodes {}
    foreach entry $pins {
      lassign $entry net_name pin_name
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set db_net [$block findNet $net_name]
      if {$inst eq "NULL" || $db_net eq "NULL"} { error "antenna: $pin_name on $net_name not found" }
      set term [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$term eq "NULL"} { error "antenna: no pin $pin_name" }
      # Names go on from the last diode of an earlier stage
      while {[$block findInst eco_antenna_$index] ne "NULL"} { incr index }
      set diode [odb::dbInst_create $block $master eco_antenna_$index]
      [$diode findITerm A] connect $db_net
      lassign [$term getAvgXY] -> x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend diodes $diode
      set wire [$db_net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    legalize_among_locked $diodes $fill_cells
    global_route -end_incremental
    detailed_route {*}$route_args
    incr added [llength $diodes]
    puts "antenna round $round: [llength $diodes] diodes"
    set channel [open [lindex $route_args [expr {[lsearch -exact $route_args -output_drc] + 1}]]]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$markers > 0} { error "antenna round $round: detailed routing ended with $markers violations" }
  }
  if {[check_antennas -report_file $report]} { puts "antenna: violations remain after three rounds, see $report" }
  return $added
}
