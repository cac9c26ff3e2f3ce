# ============================================================================
# parasitics.tcl            wire parasitics by corner
# ============================================================================

# The platform's wire and layer RC values and the extraction rules are
# nominal. The slow corner takes wire capacitance 12% higher and the fast
# corner 12% lower, as the sign-off's parasitics of each corner do (their
# SPEF files carry C_UNIT 1.12 PF and 0.88 PF). Timed at nominal, e04's
# routed setup read -2.095 ns against the sign-off's -2.886 ns.
set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# The estimator's values: each set_layer_rc and set_wire_rc line of the
# platform's file, once for each of the flow's corners with its capacitance
# scaled; in a session of one corner, given as single, once without -corner.
proc corner_rc {platform {single ""}} {
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    foreach corner [expr {$single eq "" ? {slow fast} : [list $single]}] {
      set scale [dict get $::corner_cap_scale $corner]
      set scaled $line
      if {[regexp -- {-capacitance\s+(\S+)} $line -> cap]} {
        regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$cap * $scale}]" scaled
      }
      uplevel #0 [expr {$single eq "" ? "$scaled -corner $corner" : $scaled}]
    }
    incr count
  }
  if {$count == 0} { error "no RC values in $platform/setRC.tcl" }
}

# A nominal SPEF as one corner sees it: a copy whose capacitance unit is
# scaled, in the folder of the original. Returns the copy's path.
proc corner_spef {spef corner} {
  set scale [dict get $::corner_cap_scale $corner]
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$spef: no '*C_UNIT 1 PF' line to scale"
  }
  set copy "[file rootname $spef]_$corner.spef"
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# The flow's two corners each read their scaled copy
proc read_corner_spefs {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner [corner_spef $spef $corner]
  }
}
