# ============================================================================
# corner_views.tcl            Liberty views of a single corner
# ============================================================================

# The SRAM views have no -40 C corner, so the fast corner takes their
# -55 C view with the cells' -40 C view.
proc corner_views {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  switch $corner {
    slow {
      set cells $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      set pads  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
      set macro_corner slow_1p08V_125C
    }
    typ {
      set cells $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      set pads  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
      set macro_corner typ_1p20V_25C
    }
    fast {
      set cells $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
      set pads  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
      set macro_corner fast_1p32V_m55C
    }
    default { error "unknown corner $corner" }
  }

  read_liberty $cells
  read_liberty $pads
  foreach macro {512x64 64x64 256x64} {
    read_liberty $platform/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$macro_corner.lib
  }
}
