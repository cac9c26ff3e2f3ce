# ============================================================================
# finish.tcl            filler check, final database, DEF, netlist, SPEF
# ============================================================================

source flow/kit.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/trim.odb
kit_dont_use
corner_rc $platform
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------

# The rows were filled ahead of detailed routing. Any gap that antenna
# repair left is closed here with plain fill, never decap.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
filler_placement $fill_cells
set after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
puts "filler cells: $before, added now: [expr {$after - $before}]"
check_placement -verbose

# global_connect skips dont_touch cells (ODB-0383), which left the trunk's
# buffers on no supply net in s01, so their mark is lifted for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} { lappend held $inst; $inst setDoNotTouch 0 }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
puts "supplies joined, [llength $held] dont_touch cells among them"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $reports/finish_antennas.txt
if {![design_is_routed]} { error "nets are left without a detailed route" }

# ----------------------------------------------------------------------------
# Write, ahead of extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything is written first
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
write_sdc     $build/final.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------

# The timer is read from the written SPEF: straight after extraction this
# session reported hold 0.5 ns worse than a fresh one on the same file.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_corner_spefs $build/final.spef

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "final %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/finish_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/finish_hold.txt
report_checks -path_delay min -format end -group_path_count 30 -slack_max 0.05 >> $reports/finish_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
report_design_area
