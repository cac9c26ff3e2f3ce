# ============================================================================
# wire_in_notch.tcl            placed database with a strap in the notch
# ============================================================================

# Input for the floorplan check, which must fail on it: a VSS strap on
# Metal1 runs 1.5 um above the notch's lower edge, just past the 1 um strip
# that the last row's top rail may use.

read_db $::env(FLOW_BUILD)/place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set offset [expr {int(ceil(2.0 * [$core dx] / 3.0 / $row_height - 1e-6)) * $row_height}]
set x0 [expr {[$core xMin] + $offset}]
set y0 [expr {[$core yMin] + $offset + round(1.5 * $dbu)}]

set net   [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal1] \
  [expr {$x0 + round(10.0 * $dbu)}] $y0 [expr {$x0 + round(50.0 * $dbu)}] [expr {$y0 + round(0.44 * $dbu)}] STRIPE
puts "VSS strap on Metal1 at y [expr {$y0 / double($dbu)}] um in the notch"

write_db $::env(FLOW_BUILD)/tests/wire_in_notch.odb
