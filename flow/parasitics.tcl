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
#
# The platform's clock wire (2.49 ohm/um) is a lower-metal figure, but the
# router puts a clock net's wire on Metal2 to Metal5 in about equal parts
# (e05: 24, 22, 26 and 28% of 442 mm), so its estimate read the trunk 0.28 ns
# and the flops 0.47 ns later than extraction, and the tree was balanced on
# that error (spread 0.39 ns estimated, 0.80 ns extracted). The clock wire
# takes the layers' values in those shares instead.
set ::clock_layer_share {Metal2 0.24 Metal3 0.22 Metal4 0.26 Metal5 0.28}

# Signal wires on Metal2 to Metal5 take the capacitance per micron that
# e08's extraction gives them: a least-squares fit of 39,038 routed nets'
# SPEF capacitance on their wire length by layer (median error 9%). The
# platform's Metal5 value is half of it (0.086 against 0.182 fF/um), and
# long nets run on Metal5 here, so global-route timing read the worst path
# +0.60 ns where extraction read -1.79 ns. The tree stage's clock wire
# keeps the platform's layer values in the shares above, because the tree
# is balanced on that estimate as calibrated in e05.
set ::signal_layer_cap {Metal2 1.58e-04 Metal3 1.86e-04 Metal4 1.44e-04 Metal5 1.82e-04}

proc corner_rc {platform {single ""}} {
  set channel [open $platform/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  set layer_rc {}
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    if {[regexp -- {-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer res cap]} {
      dict set layer_rc $layer [list $res $cap]
      if {[dict exists $::signal_layer_cap $layer]} {
        regsub -- {-capacitance\s+\S+} $line "-capacitance [dict get $::signal_layer_cap $layer]" line
      }
    }
    if {[regexp -- {set_wire_rc\s+-clock} $line]} continue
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

  set res 0.0
  set cap 0.0
  dict for {layer share} $::clock_layer_share {
    if {![dict exists $layer_rc $layer]} { error "no RC values for $layer in $platform/setRC.tcl" }
    lassign [dict get $layer_rc $layer] layer_res layer_cap
    set res [expr {$res + $share * $layer_res}]
    set cap [expr {$cap + $share * $layer_cap}]
  }
  foreach corner [expr {$single eq "" ? {slow fast} : [list $single]}] {
    set command "set_wire_rc -clock -resistance $res -capacitance [expr {$cap * [dict get $::corner_cap_scale $corner]}]"
    uplevel #0 [expr {$single eq "" ? "$command -corner $corner" : $command}]
  }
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
