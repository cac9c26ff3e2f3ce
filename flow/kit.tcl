# ============================================================================
# kit.tcl            IHP libraries and settings for every OpenROAD stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $::env(NUM_THREADS)
source flow/parasitics.tcl

# ----------------------------------------------------------------------------
# Physical views, only for a new database
# ----------------------------------------------------------------------------

if {[ord::get_db_block] eq "NULL"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros { read_lef $platform/lef/$macro.lef }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
# The SRAM views give their output pins a max_capacitance of 6.4e-14 in a
# library whose unit is the picofarad, which stops repair_design (RSZ-0169).
# The flow reads run-time copies with the 64 fF that was meant.
file mkdir $::env(FLOW_BUILD)/kit
foreach macro $macros {
  foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
    set copy $::env(FLOW_BUILD)/kit/${macro}_$view.lib
    set channel [open $platform/lib/${macro}_$view.lib]
    set text [read $channel]
    close $channel
    regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty -corner $corner $copy
  }
}

# ----------------------------------------------------------------------------
# Cells the repair steps must not use, once a design is linked
# ----------------------------------------------------------------------------

proc kit_dont_use {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
}

# ----------------------------------------------------------------------------
# Antenna rounds after a detailed route
# ----------------------------------------------------------------------------

# Diodes for what the router left, then the changed nets are routed again;
# the fill makes way for the diodes and closes the rows again, and is
# joined to the supplies each time. The trunk's nets are dont_touch, but a
# diode on them is only a load: the 1 mm trunk net took an antenna
# violation in e02 (ODB-0373).
proc antenna_rounds {report fill_cells route_args} {
  set trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} { lappend trunk_nets $net; $net setDoNotTouch 0 }
  }
  # The last round's route is checked too: s03 found one net that the third
  # round's route had left over its ratio.
  for {set round 0} {$round < 4} {incr round} {
    if {![check_antennas -report_file $report]} break
    if {$round == 3} {
      puts "antenna rounds: violations remain after three rounds, see $report"
      break
    }
    remove_fillers
    set repaired [repair_antennas sg13g2_antennanp -iterations 1]
    filler_placement $fill_cells
    global_connect
    if {!$repaired} break
    detailed_route {*}$route_args
  }
  foreach net $trunk_nets { $net setDoNotTouch 1 }
}

# ----------------------------------------------------------------------------
# Reset distribution
# ----------------------------------------------------------------------------

# repair_design builds the reset trees from buf_1 and buf_2 cells sized on
# placement estimates. Routed, one such tree took the core reset 9.7 ns
# from its synchronizer to the last of 1,524 flops, and recovery failed by
# 1.9 ns (s04, 348 fF on a buf_1). Every buffer that feeds a reset pin,
# directly or through other buffers, becomes a buf_8 where it drives
# another buffer of the tree and at least a buf_4 at the leaves.
proc strengthen_reset_trees {} {
  set tree [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set term [$inst findITerm RESET_B]
    if {$term eq "NULL"} continue
    set net [$term getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      if {[dict exists $tree [$driver getName]]} break
      dict set tree [$driver getName] $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  set resized 0
  dict for {name inst} $tree {
    set inner 0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $tree [[$load getInst] getName]]} { set inner 1 }
    }
    set master [[$inst getMaster] getName]
    set target [expr {$inner ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    regexp {sg13g2_buf_(\d+)} $master -> size
    regexp {sg13g2_buf_(\d+)} $target -> target_size
    if {$size >= $target_size} continue
    replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $target
    incr resized
  }
  puts "reset trees: [dict size $tree] buffers, $resized made stronger"
}
