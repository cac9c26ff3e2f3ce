..
   ===========================================================================
   r04_eco2_mutant_survivors.rst   control survivors of the ECO bench
   ===========================================================================

===============================================
r04: control survivors of the ECO bench
===============================================

r7's mutant check on the ECO's patched copy caught 30 of 30 mutants over all
modules and 15 of 20 in control logic. Each of the five control survivors
was traced, cycle by cycle, to what it changes at the pins. None changes
any output that a legal use of the pins can show (register writes over SPI,
SYNC_IN, RST_N and the soft resets, the sample bus, with TEST_MODE and
SCAN_EN at 0 as interface specification section 1.1 asks). No case was
added, and the RTL and the draw were left as they are.

Line numbers are those of the patched copy under build/eco/src. Cycle n
below is the cycle after the n-th edge; a register's value "in cycle n" is
the one it took at that edge.

1. The survivors
================

94, est_unit.sv:190, load_word[0] inverted as the load enable of word_bank[0] bits 31:0.
   word_bank[0] is read only where the operand register takes
   word_bank[issue_beam + 1], that is after beam 3's issue. Each issue adds
   one to issue_beam and takes one from bank_count, a start clears both,
   and a take sets bank_count to 4 only while it is 0 (the lockstep_bound
   assertion), so issue_beam + bank_count stays a multiple of four and beam
   3's issue empties the bank. The next issue needs bank_count above 0, so
   a take comes first, and a take has priority on the operand register and
   loads hist_dout[0] into it.
   The word from word_bank[0] is never issued to the CORDIC. Whatever the
   CORDIC computes from it with in_valid low lands only in registers that
   are read with a valid flag. load_word[0] has no other load.

95, reg_file.sv:280, cfg_applied without its reset.
   The flop then takes apply = first_ping_start & cfg_pending at every CLK
   edge, and the register file's clock is not gated. cfg_pending is held at
   0 while the core reset is on. The core reset_sync releases two CLK edges
   after RST_N or CORE_RST goes away (design specification, section 4.2),
   so at the first of those edges, at the latest, cfg_applied takes 0, one
   edge before any other core flop leaves reset. From there on every flop
   equals the unmutated design's. Before that edge the stale value reaches
   the bottom track, which is in reset, and the enable of its clock gate,
   which is open anyway because the gate's busy register is set by the
   reset. With TEST_MODE at 1, RST_N reaches the flops directly, but that
   is scan test, not function.

96, ping_seq.sv:215, ahead_valid[1] stuck at 1.
   dither_ready is ahead_valid[2], which the unmutated design raises in the
   third cycle without a clear and the mutant in the first. The clears are
   the cycle of start (s) and, after a first ping's start, the divider's 32
   cycles s+2 to s+33. The two designs differ only in cycles s+2 and s+3,
   and s+35 and s+36 after a first ping's start. dither_ready is read only
   by ping_end, which also needs window_done. window_done still holds the
   previous ping's 1 in cycle s+1, where both designs hold dither_ready at
   0 (the clear writes 0 into bit 2), and ping_start clears it for s+2.
   After that it rises only once every beam has closed its window: at
   least LONG_LAG + CELL_LEN x NUM_CELLS >= 2 + 4 = 6 samples a beam, 24 in
   all. The front end emits a sample every four cycles at most, and a
   beam's samples come at least 250 ns (29 cycles) apart (interface
   specification, section 2), so no ping ends before about s+150. The
   dither values do not depend on the flag.

100, reg_file.sv:382, est_busy stuck at 0 in the load enable of est_bits.
   The enable becomes ens_end & ~held_copy instead of ens_end & ~est_busy &
   ~held_copy. held_copy loads held_next | estimating_next at the same edge
   as buf_held and ens_estimating load those terms, so it equals buf_held |
   ens_estimating in every cycle. The two enables differ only in a cycle
   with est_busy at 1 and ens_estimating at 0, and there is none. An
   ensemble accepted in cycle t sets ens_estimating in t+1, est_start in
   t+1 and the estimator's busy in t+2. busy falls in h+1 after the last
   hand-over in cycle h; that cell's last row entered the transform in h-1,
   whose fixed pipeline pulses ens_written in h+5, so ens_estimating falls
   in h+6. No second start comes while ens_estimating is 1, since
   acceptance needs it at 0, and both flags share one reset. This is the
   redundancy that ECO revision 2 brought: its copies of the enable count
   the whole estimation.

104, corr_lane.sv:720, hist_men of lane 0 without its reset.
   The flop's input is sample_read_short | sample_read_long | sample_write
   | go, made of a_here, seq, b_beam, b_active, slot_free and want, which
   are all held at 0 by the reset. The lane's clock gate opens during reset,
   since the reset sets its busy register, so the flop takes 0 at the first
   CLK edge of the reset and keeps it until release, which comes two edges
   after RST_N or CORE_RST goes away. Before that edge a stale 1 gives the
   beam SRAM MEN with WEN and REN both 0 (hist_wen and hist_ren are reset),
   which the macro takes as no access, masks an estimator grant that the
   reset estimator does not request, and holds open a lane gate that is
   open anyway.

2. Checks made
==============

* Each of the five mutations was written by hand into a copy of the
  patched RTL and the twelve runs were built and run with the sign-off's
  Verilator options, with assertions on: all twelve passed for every
  mutant, as in r7.
* On the unmutated copy, with assertions on, three probes ran through all
  twelve runs. est_busy at 1 never met ens_estimating or held_copy at 0
  (four ensemble ends came with the estimator busy). The operand register
  took word_bank[0] 2,775 times, and no issue followed before the next
  take. The fewest cycles from a clear of ahead_valid to a ping's end were
  208. In workload, est_overlap and est_tail, busy rose 2 cycles after each
  of the 22 acceptances and ens_written came 5 cycles after each last
  hand-over.
* In the copies of 95 and 104 a probe checked that the unreset flop reads
  0 in the first cycle after each release of the core reset; it never
  failed.

3. Results
==========

The sign-off's bench and mutant checks ran on 6f75be4, whose bench sources
are those of r7, in folders eco2_bench and eco2_mutants::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

====================================  ==================
Figure                                eco2_mutants
====================================  ==================
Coverage, lines                       99.72%
Coverage, branches                    98.89%
Simulation time of the 12 runs        17.3 s (15.6 s in eco2_bench)
Mutant check                          480 s
====================================  ==================

The draw is r7's, and the survivors are the same five.

4. Not checked
==============

The reasoning above was not given to a proof tool: the sign-off's own
proof left all five undecided within its time. The probes show the
invariants only on the twelve runs, and the gate-level runs were not made.
