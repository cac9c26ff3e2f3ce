# ============================================================================
# place.tcl            global and detailed placement with design repair
# ============================================================================

source flow/kit.tcl

read_db $::env(FLOW_BUILD)/pdn.odb
kit_dont_use
read_sdc constraints/func.sdc
corner_rc $platform

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports

# The nets between pads and ports belong to the package: no buffer goes there
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] eq "SIGNAL"} { set_dont_touch [get_nets [$net getName]] }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.65 -skip_io

# ----------------------------------------------------------------------------
# Repair and legalise
# ----------------------------------------------------------------------------

# Constant nets get one tie cell for each load, placed beside it
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI

# The repair passes over nets under case analysis, so the test inputs are
# freed while it runs. SCAN_EN reaches every scan flop and clock gate.
unset_case_analysis [get_ports {TEST_MODE SCAN_EN}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {TEST_MODE SCAN_EN}]
strengthen_reset_trees

detailed_placement

# Setup repair at the slow corner, with the margin that the clock tree and
# the wires of routing take back
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

# Tie cells and repair buffers join the supply nets like every other cell
global_connect

write_db  $::env(FLOW_BUILD)/place.odb
write_def $::env(FLOW_BUILD)/place.def

# ----------------------------------------------------------------------------
# Reports at the slow corner in function mode
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/place_paths.txt
report_checks -scenes slow -path_delay max -format end -group_path_count 30 >> $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Utilisation over the L: cells and macros inside the core, against the
# square less the notch (taken from the placement blockage)
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set notch [lindex [$block getBlockages] 0]
set notch_box [$notch getBBox]
set notch_area [expr {double([$notch_box getDX]) * [$notch_box getDY] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $notch_area)}]

set summary [open $reports/place_summary.txt w]
set slow [sta::find_scene slow]
puts $summary [format "%-22s %12.3f" setup_wns_ns [expr {1e9 * [sta::worst_slack_scene $slow max]}]]
puts $summary [format "%-22s %12.3f" setup_tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}]]
puts $summary [format "%-22s %12d" cells $cells]
puts $summary [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts $summary [format "%-22s %12.1f" l_area_um2 [expr {$core_area - $notch_area}]]
puts $summary [format "%-22s %12.1f" utilization_pct $utilization]
close $summary

