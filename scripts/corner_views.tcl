# ============================================================================
# corner_views.tcl            Liberty views of one corner
# ============================================================================

# The SRAM views are the kit's own, unpatched. Their max_capacitance (6.4e-14
# in a picofarad library) only matters to repair_design, which these
# sessions never run. The fast SRAM view is characterized at -55 C against
# -40 C for the standard cells, the nearest that the kit has.
set ::corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set ::sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Reads the views of one corner and returns the files read
proc read_corner_views {platform corner} {
  if {![dict exists $::corner_views $corner]} { error "unknown corner $corner" }
  lassign [dict get $::corner_views $corner] cells pads sram_view
  set files [list $platform/lib/$cells.lib $platform/lib/$pads.lib]
  foreach macro $::sram_macros { lappend files $platform/lib/${macro}_$sram_view.lib }
  foreach file $files { read_liberty $file }
  return $files
}
