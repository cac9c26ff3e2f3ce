# ============================================================================
# bad_clock.tcl            late clock branch that the clock check must refuse
# ============================================================================

# Reads BAD_CLOCK_IN, puts a chain of delay cells on a clock branch and
# writes BAD_CLOCK_OUT. BAD_CLOCK_CASE names the branch: core (the default)
# delays one core flop and one SRAM, scan_mux the test input of the sample
# clock multiplexer, which only the shift mode selects.

source flow/kit.tcl
read_db $::env(BAD_CLOCK_IN)
corner_rc $platform
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

set case [expr {[info exists ::env(BAD_CLOCK_CASE)] ? $::env(BAD_CLOCK_CASE) : "core"}]
switch $case {
  core {
    set late_pins [list [lindex [all_registers -clock core_clk -edge_triggered -clock_pins] 0]]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend late_pins [get_pins "[$inst getName]/A_CLK"]
        break
      }
    }
  }
  scan_mux {
    set late_pins [get_pins -of_objects [get_cells -hierarchical *u_smp_clk_mux*] -filter "lib_pin_name == A1"]
  }
  default { error "unknown case $case" }
}
if {[llength $late_pins] != [expr {$case eq "core" ? 2 : 1}]} { error "no clock pins found for the $case case" }

foreach pin $late_pins {
  for {set index 0} {$index < 12} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 \
      -buffer_name late_clock -net_name late_clock
    estimate_parasitics -placement
  }
}
puts "late clock at [join [lmap pin $late_pins { get_full_name $pin }] {, }]"
write_db $::env(BAD_CLOCK_OUT)
