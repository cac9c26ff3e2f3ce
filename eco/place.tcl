# ============================================================================
# place.tcl            ECO cells clocked, stitched, placed and routed
# ============================================================================

source flow/kit.tcl
source flow/eco_route.tcl
source eco/legalize.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

open_routed $build/patch/patched.odb func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The functional patch was applied in a session of its own, so the nets that
# it changed are found by their signatures against the start database
set channel [open $build/start_signatures.txt]
set before [dict create]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} { dict set before {*}$line }
}
close $channel
if {![dict size $before]} { error "no net signatures in $build/start_signatures.txt" }

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# The patch's lists are split at tabs: their names hold escaped brackets
set channel [open $build/patch/added.txt]
set added {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set name [lindex [split $line \t] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "added cell $name is not in the patched database" }
  lappend added $inst
}
close $channel
if {![llength $added]} { error "no added cells listed in $build/patch/added.txt" }
set new_flops [lmap inst $added { expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]} }]
puts "ECO: [llength $added] added cells, [llength $new_flops] of them scan flops"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# A cell's aim is the mean of the placed pins on its nets. The new flops
# need runs of free sites 16.8 um wide, which are rare among the start's
# cells, so they are made legal first; the other new cells then aim at the
# flops' legal places and are made legal after them. Several passes let
# cells joined only to new cells follow them.
proc pin_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
      lassign [$other getAvgXY] -> x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc aim_cells {cells placed} {
  foreach inst $cells { dict unset placed [$inst getName] }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cells {
      set place [pin_mean $inst $placed]
      if {$place eq ""} continue
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $cells {
    if {![dict exists $placed [$inst getName]]} { error "[$inst getName] has no placed neighbour" }
  }
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER FIXED}} { dict set placed [$inst getName] 1 }
}
set logic [lmap inst $added { expr {$inst in $new_flops ? [continue] : $inst} }]
set targets [dict create]
set fill_removed 0
set fill_added 0
proc claim_group {cells} {
  foreach inst $cells { dict set ::targets [$inst getName] [$inst getLocation] }
  incr ::fill_removed [claim_fill_runs $cells $::fill_cells]
}

aim_cells $added $placed
claim_group $new_flops
foreach inst $new_flops { dict set placed [$inst getName] 1 }
aim_cells $logic $placed
claim_group $logic
incr fill_added [legalize_claimed $added $fill_cells]
puts "ECO: [llength $new_flops] flops and [llength $logic] other cells made legal"

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { incr loads }
  }
  return $loads
}

# The nets of the buffer tree that holds a net, each with its depth below
# the tree's root net
proc buffer_tree {net} {
  set root $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $root]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set nets [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry member depth
    dict set nets $member $depth
    foreach term [$member getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "A"} continue
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} { lappend queue [list $below [expr {$depth + 1}]] }
    }
  }
  return $nets
}

# Hangs a pin of each new flop on the nearest net of the tree that it is on
# now, at the same depth, with room under the fanout limit of 8, if that
# net's driver is within $reach um. The others get new buffers, up to
# eight pins to a buffer (see below). Returns the new buffers; their places
# are the mean of their pins.
proc hang_on_tree {flops mterm reach prefix report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trees [dict create]
  set pins {}
  foreach flop $flops {
    set term [$flop findITerm $mterm]
    set net [$term getNet]
    if {$net eq "NULL"} { error "$prefix: [$flop getName]/$mterm is not connected" }
    set key [$net getName]
    if {![dict exists $trees $key]} { dict set trees $key [list [buffer_tree $net] [dict get [buffer_tree $net] $net]] }
    lappend pins [list $flop $term $key]
  }
  foreach entry $pins { [lindex $entry 1] disconnect }
  set far {}
  foreach entry $pins {
    lassign $entry flop term key
    lassign [dict get $trees $key] tree level
    lassign [$term getAvgXY] -> x y
    set best ""
    set nearest ""
    dict for {net depth} $tree {
      set driver [net_driver $net]
      if {$depth != $level || $driver eq ""} continue
      lassign [$driver getAvgXY] -> driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $net $distance] }
      if {[net_loads $net] >= 8} continue
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    if {$best ne "" && [lindex $best 1] <= $reach * $dbu} {
      $term connect [lindex $best 0]
      puts $report [format "%-52s %-8s %-40s %8.1f %6d" [$flop getName] $mterm [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}] [net_loads [lindex $best 0]]]
    } elseif {$nearest ne ""} {
      lappend far [list $term $key [lindex $nearest 0]]
    } else {
      error "$prefix: no net at depth $level in the tree of $key"
    }
  }
  # Far pins are grouped by place: each group takes up to seven more far
  # pins within 2 x reach of its first, nearest first. A group's buffer has
  # the master of the full net nearest to the group's first pin and hangs on
  # the net one level up nearest to the group with room, or higher up
  # where that level is full.
  set buffers {}
  set left [lsort -command {apply {{a b} {
    lassign [[lindex $a 0] getAvgXY] -> ax ay
    lassign [[lindex $b 0] getAvgXY] -> bx by
    expr {$ax != $bx ? $ax - $bx : $ay - $by}
  }}} $far]
  while {[llength $left]} {
    set left [lassign $left first]
    lassign $first term key leaf
    lassign [$term getAvgXY] -> x y
    set others {}
    foreach entry $left {
      if {[lindex $entry 1] ne $key} continue
      lassign [[lindex $entry 0] getAvgXY] -> other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= 2 * $reach * $dbu} { lappend others [list $distance $entry] }
    }
    set group [list $term]
    foreach pair [lrange [lsort -real -index 0 $others] 0 6] {
      set entry [lindex $pair 1]
      lappend group [lindex $entry 0]
      set left [lsearch -all -inline -not -exact $left $entry]
    }
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign [$member getAvgXY] -> member_x member_y
      incr sum_x $member_x
      incr sum_y $member_y
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    set driver [[net_driver $leaf] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { error "$prefix: [$leaf getName] is full and its driver [$driver getName] is no buffer" }
    lassign [dict get $trees $key] tree level
    set parent ""
    for {set up [expr {$level - 1}]} {$up >= 0 && $parent eq ""} {incr up -1} {
      set best ""
      dict for {net depth} $tree {
        if {$depth != $up || [net_loads $net] >= 8} continue
        set source [net_driver $net]
        if {$source eq ""} {
          set distance 0
        } else {
          lassign [$source getAvgXY] -> source_x source_y
          set distance [expr {abs($source_x - $center_x) + abs($source_y - $center_y)}]
        }
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
      }
      if {$best ne ""} { set parent [lindex $best 0] }
    }
    if {$parent eq ""} { error "$prefix: no net above [$leaf getName] has room for a buffer" }
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType [$leaf getSigType]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    foreach member $group {
      $member connect $net
      lassign [$member getAvgXY] -> member_x member_y
      puts $report [format "%-52s %-8s %-40s %8.1f %6d" [[$member getInst] getName] $mterm [$net getName] \
        [expr {(abs($member_x - $center_x) + abs($member_y - $center_y)) / double($dbu)}] [llength $group]]
    }
    puts "$prefix: ${prefix}_$index ([[$driver getMaster] getName]) on [$parent getName] (depth [dict get $tree $parent]), beside [$leaf getName], for [llength $group] pins"
  }
  return $buffers
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------

# Each new flop takes the clock of the register named for it in the patch
# (clocks.txt): it goes on the nearest leaf net of that register's tree with
# room under the fanout limit of 8, if its driver is within 60 um, or on a
# new leaf buffer beside the nearest leaf, so that it sees a leaf's arrival.
# The reset and scan enable that the patch took from a sibling register go
# the same way onto their own trees, within 100 um. Every hookup is made at
# the flops' legal places.
set channel [open $build/patch/clocks.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  set flop [$block findInst [lindex $fields 0]]
  set peer [$block findInst [lindex $fields 3]]
  if {$flop eq "NULL" || $peer eq "NULL"} { error "clock of [lindex $fields 0]: [lindex $fields 0] or [lindex $fields 3] missing" }
  [$flop findITerm CLK] connect [[$peer findITerm CLK] getNet]
}
close $channel

set tree_report [open $reports/eco_clock_leaves.txt w]
puts $tree_report [format "%-52s %-8s %-40s %8s %6s" flop pin net dist_um loads]
set tree_buffers {}
lappend tree_buffers {*}[hang_on_tree $new_flops CLK 60 eco_clk_leaf $tree_report]
lappend tree_buffers {*}[hang_on_tree $new_flops RESET_B 100 eco_reset_buf $tree_report]
lappend tree_buffers {*}[hang_on_tree $new_flops SCE 100 eco_se_buf $tree_report]
close $tree_report
if {[llength $tree_buffers]} {
  claim_group $tree_buffers
  incr fill_added [legalize_claimed $tree_buffers $fill_cells]
  lappend added {*}$tree_buffers
}
puts "ECO: [llength $tree_buffers] new clock, reset and scan-enable buffers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# A new flop joins a chain ahead of that chain's nearest flop of the same
# shift clock and edge, so that no lockup latch is needed. The chains must
# end within one flop of each other (the floorplan check's chain lengths),
# so each chain takes new flops up to the longer of the final lengths, and
# once the flops left are just enough to bring the short chains up to the
# shorter final length, only those chains take them. The chain order of the
# start is written again with the new flops.
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return [list [$net getName] $inversions] }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$driver findITerm A] getNet] }
      sg13g2_inv_* {
        set net [[$driver findITerm A] getNet]
        incr inversions
      }
      default { return [list [$driver getName] [expr {$inversions % 2}]] }
    }
  }
  error "clock net [$net getName] is deeper than 64 cells"
}

set channel [open $::env(ECO_START_REPORTS)/scan_chain_order.txt]
set order {}
set chain_of [dict create]
foreach line [split [read $channel] \n] {
  set fields [split $line " "]
  if {[llength $fields] != 2 || [string index $line 0] eq "#"} continue
  lappend order $line
  dict set chain_of [lindex $fields 1] [lindex $fields 0]
}
close $channel

# The clock that a flop shifts on: the root of its tree, or for a gated
# tree the root of the gate's own clock
proc shift_domain {flop} {
  lassign [clock_root [[$flop findITerm CLK] getNet]] root inversions
  set inst [[ord::get_db_block] findInst $root]
  if {$inst ne "NULL" && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root gate_inversions
    set inversions [expr {($inversions + $gate_inversions) % 2}]
  }
  return [list $root $inversions]
}

set chain_length [dict create]
set domain_flops [dict create]
foreach entry $order {
  lassign [split $entry " "] chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan: [lindex [split $entry " "] 1] of the chain order is not in the database" }
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  dict incr chain_length $chain
  dict lappend domain_flops [shift_domain $inst] $inst
}

set total [llength $new_flops]
foreach length [dict values $chain_length] { incr total $length }
set low [expr {$total / [dict size $chain_length]}]
set high [expr {$low + ($total % [dict size $chain_length] ? 1 : 0)}]

# The cost of putting a new flop ahead of a chain's flop is the wire that it
# adds: from the cell ahead of that flop (the driver of its scan input) to
# the new flop and on to that flop, less the wire between the two. With the
# new flop's distance to the flop alone, a new flop could hang a long wire
# on the flop ahead (v06: 0.37 pF on a lane flop's Q).
set source [dict create]
foreach entry $order {
  set inst [$block findInst [lindex [split $entry " "] 1]]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set place [$inst getLocation]
  foreach term [[[$inst findITerm SCD] getNet] getITerms] {
    if {[$term isOutputSignal]} { set place [[$term getInst] getLocation] }
  }
  dict set source [$inst getName] $place
}

proc nearest_in_chain {flop chain} {
  upvar domain_flops domain_flops chain_of chain_of source source
  lassign [$flop getLocation] x y
  set best ""
  foreach inst [dict get $domain_flops [shift_domain $flop]] {
    if {[dict get $chain_of [$inst getName]] != $chain} continue
    lassign [$inst getLocation] next_x next_y
    lassign [dict get $source [$inst getName]] ahead_x ahead_y
    set cost [expr {abs($ahead_x - $x) + abs($ahead_y - $y) + abs($next_x - $x) + abs($next_y - $y) \
      - abs($next_x - $ahead_x) - abs($next_y - $ahead_y)}]
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $inst $cost] }
  }
  return $best
}
set cost [dict create]
foreach flop $new_flops {
  foreach chain [dict keys $chain_length] {
    set best [nearest_in_chain $flop $chain]
    if {$best ne ""} { dict set cost [$flop getName] $chain [lindex $best 1] }
  }
}

# Chains are given out by regret: of the flops left, the one that loses most
# by not getting its nearest chain with room chooses first
set planned [dict create]
set lengths $chain_length
set waiting $new_flops
while {[llength $waiting]} {
  set deficit 0
  dict for {chain length} $lengths { incr deficit [expr {max(0, $low - $length)}] }
  set allowed {}
  dict for {chain length} $lengths {
    if {$length >= $high || ($deficit >= [llength $waiting] && $length >= $low)} continue
    lappend allowed $chain
  }
  set pick ""
  foreach flop $waiting {
    set options [lsort -real -index 1 [lmap chain $allowed {
      expr {[dict exists $cost [$flop getName] $chain] ? [list $chain [dict get $cost [$flop getName] $chain]] : [continue]}
    }]]
    if {![llength $options]} { error "scan: no chain with room has a flop on the clock of [$flop getName]" }
    set regret [expr {[llength $options] > 1 ? [lindex $options 1 1] - [lindex $options 0 1] : 1e12}]
    if {$pick eq "" || $regret > [lindex $pick 1]} { set pick [list $flop $regret [lindex $options 0 0]] }
  }
  lassign $pick flop regret chain
  dict set planned [$flop getName] $chain
  dict incr lengths $chain
  set waiting [lsearch -all -inline -not -exact $waiting $flop]
}

foreach flop $new_flops {
  set chain [dict get $planned [$flop getName]]
  set best [nearest_in_chain $flop $chain]
  if {$best eq ""} { error "scan: chain $chain has no flop on the clock of [$flop getName]" }
  set next [lindex $best 0]
  [$flop findITerm SCD] connect [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$flop findITerm Q] getNet]
  set chain [dict get $chain_of [$next getName]]
  dict set chain_of [$flop getName] $chain
  dict incr chain_length $chain
  dict lappend domain_flops [shift_domain $flop] $flop
  dict set source [$flop getName] [dict get $source [$next getName]]
  dict set source [$next getName] [$flop getLocation]
  set index [lsearch -exact $order "$chain [$next getName]"]
  set order [linsert $order $index "$chain [$flop getName]"]
  puts [format "scan: %s joins chain %d ahead of %s, %.1f um of wire added" [$flop getName] $chain [$next getName] \
    [expr {[lindex $best 1] / double($dbu)}]]
}
# A scan connection of a new flop longer than 150 um gets a buf_4 beside
# its driver, so that a start flop's output never carries a long new wire
# (v06: 0.37 pF on a lane flop's Q, against 0.30).
set scan_buffers {}
foreach flop $new_flops {
  set terms [list [$flop findITerm SCD]]
  foreach other [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$other getMTerm] getName] eq "SCD"} { lappend terms $other }
  }
  foreach term $terms {
    set net [$term getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || [string match eco_scan_buf_* [[$driver getInst] getName]]} continue
    lassign [$driver getAvgXY] -> driver_x driver_y
    lassign [$term getAvgXY] -> x y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= 150 * $dbu} continue
    set index [llength $scan_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_scan_buf_$index]
    set buffered [odb::dbNet_create $block eco_scan_net_$index]
    $buffered setSigType SCAN
    [$buffer findITerm A] connect $net
    $term disconnect
    $term connect $buffered
    [$buffer findITerm X] connect $buffered
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    lappend scan_buffers $buffer
    puts [format "scan: eco_scan_buf_%d beside %s for %s, %.1f um" $index [[$driver getInst] getName] \
      [[$term getInst] getName] [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]]
  }
}
if {[llength $scan_buffers]} {
  claim_group $scan_buffers
  incr fill_added [legalize_claimed $scan_buffers $fill_cells]
  lappend added {*}$scan_buffers
}

set channel [open $reports/scan_chain_order.txt w]
puts $channel "# Scan chain order of $::env(DESIGN) after the ECO, written by eco/place.tcl"
foreach entry $order { puts $channel $entry }
close $channel

# The chain report of the start with each chain's new rising-edge flops
# added to its flops and shift cycles
set joined [dict create]
foreach flop $new_flops { dict incr joined [dict get $chain_of [$flop getName]] }
set channel [open $::env(ECO_START_REPORTS)/scan_chains.txt]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $reports/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(.*)$} $line -> chain flops shift rest]} {
    set count [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : 0}]
    set line [format "%-6d %7d %7d %s" $chain [expr {$flops + $count}] [expr {$shift + $count}] $rest]
  } elseif {[string match "# Scan chains*" $line]} {
    set line "$line; new flops of the ECO added by eco/place.tcl"
  }
  puts $channel $line
}
close $channel

puts "ECO: $fill_removed fill cells taken out around the new cells, $fill_added put back"

set channel [open $reports/eco_placed.txt w]
puts $channel [format "%-52s %-20s %10s %10s %10s" cell master x_um y_um moved_um]
foreach inst $added {
  lassign [$inst getLocation] x y
  lassign [dict get $targets [$inst getName]] target_x target_y
  puts $channel [format "%-52s %-20s %10.2f %10.2f %10.1f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}]]
}
close $channel

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

# A net whose pins changed loses its wires. Those changed in the patch
# session are disconnected from one pin and joined again, so that the
# incremental global route takes them up as well.
set after [net_signatures]
set changed {}
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set term [lindex [$net getITerms] 0]
  if {$term ne ""} {
    $term disconnect
    $term connect $net
  }
  lappend changed $name
}
set gone [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
puts "ECO: [llength $changed] nets changed and lose their wires, $gone nets of the start removed"
set channel [open $reports/eco_nets_0.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

global_route -end_incremental -congestion_report_file $reports/eco_congestion_0.rpt

# The incremental global route left one new two-pin net of ECO revision 2's
# patch without guides (eco_net_325 in v09's first run), and the detailed
# route then skipped it. A changed net without guides is made anew in this
# session, so that a second incremental global route takes it up.
set unguided {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]] > 0} continue
  lappend unguided $name
}
if {[llength $unguided]} {
  puts "ECO: [llength $unguided] changed nets without guides, made anew: [join $unguided {, }]"
  global_route -start_incremental
  foreach name $unguided {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} { error "net $name has no guides and a port" }
    set terms [$net getITerms]
    foreach term $terms { $term disconnect }
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    foreach term $terms { $term connect $net }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion_0b.rpt
  foreach name $unguided {
    if {[llength [[$block findNet $name] getGuides]] == 0} { error "net $name still has no guides" }
  }
}

detailed_route -output_drc $reports/eco_drc_0.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40
if {![design_is_routed]} { error "nets are left without a detailed route" }
set channel [open $reports/eco_drc_0.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$markers > 0} {
  write_db $build/eco_unfinished_0.odb
  error "ECO placement: detailed routing ended with $markers violations, see $reports/eco_drc_0.rpt"
}
set diodes [eco_antennas $reports/eco_antennas_0.txt $fill_cells \
  [list -output_drc $reports/eco_drc_0.rpt -drc_report_iter_step 5 -verbose 1 -droute_end_iter 30]]
puts "ECO: $diodes antenna diodes"
global_connect
write_db $build/eco_0.odb
