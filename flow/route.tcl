# ============================================================================
# route.tcl            antenna diodes, global and detailed routing
# ============================================================================

source flow/kit.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/cts.odb
kit_dont_use
corner_rc $platform
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAMs
# ----------------------------------------------------------------------------

# The SRAM LEFs carry no antenna values, so the checker cannot see nets that
# cross a macro edge. Each SRAM input gets a diode beside its pin, and each
# gate that an SRAM output drives gets one beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_count
  set diode [odb::dbInst_create $block $diode_master sram_diode_$diode_count]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] -> x y
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 6 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 2 * $dbu}]
      }
      add_diode $net $x $y
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        set location [[$load getInst] getLocation]
        add_diode $net [lindex $location 0] [lindex $location 1]
      }
    }
  }
}
puts "SRAM antenna diodes: $diode_count"

# ----------------------------------------------------------------------------
# Clock nets over the fanout limit
# ----------------------------------------------------------------------------

# The tree builder leaves some clock nets above Liberty's fanout limit of 8:
# the roots of the SPI and sample trees drive 32 buffers, and level-2 nets of
# a lane tree 16. Each such net's loads are cut into groups of at most 8 by
# position, and every group but the first gets a copy of the driver on the
# same input net, so that no branch gets a level more. Where the input net
# would then pass 8 itself, the group gets a buffer after the driver instead.
set clock_fanout 8
proc clock_net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term }
  }
  set loads [clock_net_loads $net]
  if {$driver eq "" || [llength $loads] <= $clock_fanout} continue
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} {
    puts "WARNING: clock net [$net getName] has [llength $loads] loads and is driven by [$master getName], left as it is"
    continue
  }
  set input_net [[$driver_inst findITerm A] getNet]
  set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set clone [expr {[llength [clock_net_loads $input_net]] + $groups - 1 <= $clock_fanout}]
  set sorted [lsort -real -index 0 [lmap term $loads {
    list [lindex [$term getAvgXY] 1] $term
  }]]
  for {set group 1} {$group < $groups} {incr group} {
    set members [lmap entry [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $entry 1 }]
    set sum_x 0
    set sum_y 0
    foreach term $members {
      lassign [$term getAvgXY] -> x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set name "[$driver_inst getName]_split$group"
    if {$clone} {
      set copy [odb::dbInst_create $block $master $name]
      [$copy findITerm A] connect $input_net
      set new_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $new_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} { $new_net setNonDefaultRule [$net getNonDefaultRule] }
      [$copy findITerm X] connect $new_net
      foreach term $members {
        $term disconnect
        $term connect $new_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    } else {
      insert_buffer -load_pins [lmap term $members { get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }] \
        -buffer_cell [$master getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name "[$net getName]_split$group"
    }
    incr split_count
  }
  puts [format "clock net %s: %d loads in %d groups, %s" [$net getName] [llength $loads] $groups \
    [expr {$clone ? "driver copied" : "buffers after the driver"}]]
}
puts "clock fanout splits: $split_count"

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on Metal2 to Metal5 (Metal1 for pin access only); the trunk and
# the upper clock tree on Metal4 and Metal5 under their wide rule.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Crowding Metal2 slows detailed routing most, so it gets the largest cut.
# At 0.65 and 0.50 on Metal2 and Metal3 the router could not remove the
# overflow at this size; at 0.50, 0.40, 0.15 and 0.15 the placement of e02
# still overflowed after 100 iterations (1,197), in the channels of the SRAM
# stacks, whose macros leave no vertical track (Metal1 to Metal4 blocked).
# After three iterations these settings left 3,193 against 4,216.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route"

# ----------------------------------------------------------------------------
# Repair at global route
# ----------------------------------------------------------------------------

# Slew, capacitance and fanout are repaired on the global routes first: the
# estimates of placement missed long nets that buf_1 fanout buffers drive
# (e03: slews up to 3.4 ns and -3.1 ns of setup once extracted, where the
# global-route estimate read -0.36). Setup and hold follow where the tree's
# repair did not hold.
global_route -start_incremental
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical_before.txt
repair_design -verbose
report_slack "global route electrical repair"
# With the extracted layer capacitance, the global-route estimate now reads
# e08's worst paths within 0.3 ns of extraction (-1.48 against -1.79 ns),
# where it read them 2.4 ns better before, so repair here has more to do.
if {1e9 * [sta::worst_slack_cmd max] < 0.0} { repair_timing -setup -setup_margin 0.05 -max_passes 4 -verbose }
if {1e9 * [sta::worst_slack_cmd min] < 0.05} { repair_timing -hold -hold_margin 0.05 -verbose }
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route repair"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/route_antennas_global.txt

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# Plain fill, no decap: decap cells break M1.b. Placed before detailed
# routing, the router sees them and the rows stay clean.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set route_args [list \
  -output_drc           $reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1]
detailed_route {*}$route_args

antenna_rounds $reports/route_antennas.txt $fill_cells $route_args
if {![design_is_routed]} { error "nets are left without a detailed route" }

global_connect
write_db $build/route.odb
