# ============================================================================
# sce_inverted.tcl            placed database with one scan enable inverted
# ============================================================================

# Input for the floorplan check, which must fail on it at scan_flops: one
# scan flop takes its SCE through an inverter, so SCAN_EN at 0 would select
# its scan input.

read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { set flop $inst; break }
}
set pin      [$flop findITerm SCE]
set enable   [$pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] sce_inverter]
set inverted [odb::dbNet_create $block sce_inverted]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $inverted
$pin disconnect
$pin connect $inverted
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
puts "SCE of [$flop getName] now through sce_inverter"

write_db $::env(FLOW_BUILD)/tests/sce_inverted.odb
