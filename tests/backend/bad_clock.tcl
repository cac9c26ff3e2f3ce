# ============================================================================
# bad_clock.tcl            late clock branch that the clock check must refuse
# ============================================================================

# Reads BAD_CLOCK_IN, delays the clock of one core flop and of one SRAM by
# a chain of delay cells, and writes BAD_CLOCK_OUT.

source flow/kit.tcl
read_db $::env(BAD_CLOCK_IN)
corner_rc $platform
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set flop_pin [lindex [all_registers -clock core_clk -edge_triggered -clock_pins] 0]
set sram_pin ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_pin [get_pins "[$inst getName]/A_CLK"]
    break
  }
}

foreach pin [list $flop_pin $sram_pin] {
  for {set index 0} {$index < 12} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name late_clock -net_name late_clock
    estimate_parasitics -placement
  }
}
puts "late clock at [get_full_name $flop_pin] and [get_full_name $sram_pin]"
write_db $::env(BAD_CLOCK_OUT)
