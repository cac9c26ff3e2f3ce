# ============================================================================
# handoff.tcl            abstract, gate netlists and timing models
# ============================================================================

# HANDOFF_CORNER unset: the abstract and the netlists. HANDOFF_CORNER set:
# that corner's timing model, in a session that loads only its own views,
# so that no other corner's delays enter the model.

source scripts/corner_views.tcl
source flow/parasitics.tcl

set build   $::env(FLOW_BUILD)
set handoff $::env(HANDOFF_DIR)
set design  $::env(DESIGN)
set_thread_count 1

read_db $build/final.odb

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

if {![info exists ::env(HANDOFF_CORNER)]} {
  write_abstract_lef $handoff/lef/$design.lef

  # Physical-only cells: fill, pad-ring spacers and corners, bond pads and
  # antenna diodes. The supply pads have no signal pin and stay only in the
  # power-aware netlist.
  set physical {}
  set supply_pads {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    switch [$master getType] {
      CORE_SPACER - PAD_SPACER - CORE_ANTENNACELL - COVER { lappend physical [$master getName] }
      PAD_POWER { lappend supply_pads [$master getName] }
    }
  }
  puts "physical-only cells: [join $physical]"
  puts "supply pads: [join $supply_pads]"

  write_verilog -remove_cells [concat $physical $supply_pads] $handoff/netlist/$design.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff/netlist/${design}_pg.v
  exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
read_corner_views $::env(FLOW_HOME)/platforms/ihp-sg13g2 $corner
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The nominal SPEF is linked into the hand-off folder, so that the corner's
# scaled copy is written there and never into the run folder.
read_spef [corner_spef $handoff/spef/$design.spef $corner]
report_parasitic_annotation

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/lib/${design}_$corner.lib
