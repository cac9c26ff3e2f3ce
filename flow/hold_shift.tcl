# ============================================================================
# hold_shift.tcl            scan shift repair after the tree
# ============================================================================

source flow/kit.tcl

set build   $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_db $build/cts_func.odb
kit_dont_use
corner_rc $platform
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# ----------------------------------------------------------------------------
# Nets that function mode holds constant
# ----------------------------------------------------------------------------

# Under function mode's case analysis the scan enable is a constant, and so
# are the tie nets, so no repair step buffered them. One tie cell per load
# and a buffer tree on the enable keep the fanout limit of 8.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Function mode holds SCAN_EN low, so the scan inputs got no hold repair
# there. Shift mode leaves it free and times every chain link.
# The tester's inputs may change at the CLK edge, and the clock reaches the
# flops about 3.7 ns later, so hold from an input pin needs that much delay.
# On SPI_MOSI, SPI_CS_N and RST_N this breaks the function mode's 5 ns SPI
# budget and 8 ns reset bound (e04: -0.86 and -1.67 ns after the tree), so
# their shift-mode hold is left unrepaired here and listed as open.
set_false_path -hold -from [get_ports {SPI_MOSI SPI_CS_N RST_N}]
report_worst_slack -min
repair_timing -hold -hold_margin 0.10 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay min -group_path_count 5 > $reports/cts_shift_hold.txt
report_worst_slack -min
report_worst_slack -max

write_db  $build/cts.odb
write_def $build/cts.def
