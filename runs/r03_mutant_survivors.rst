..
   ===========================================================================
   r03_mutant_survivors.rst            tests for the mutant survivors of s04
   ===========================================================================

=============================================
r03: tests for the mutant survivors of s04
=============================================

The mutant check of the full sign-off s04 (RTL of commit 8a165df) caught 26
of 30 mutants over all modules and 14 of 20 in control logic, which met both
bars with nothing to spare. Each of the ten survivors was traced to what it
changes at the pins. Six change results, counters or bottom-track registers
in cases that no run reached, and each now has a test written from the
specifications. The other four change nothing that a pin can show. The RTL
and the draw were left as they are. Record r02 found no pin difference for
its six control survivors; 100 and 103 show only in the cases added here,
which none of its runs reached.

The run of record is ``signoff run --only lock,design,bench,coverage,mutants
-j 4`` at commit 3ab54f2, folder mut3. Its draw is the same as in s04, and
the commits before it (e1fdea4, 2e01b11) gave the same verdicts in folders
mut1 and mut2.

1. Survivors with a test
========================

The survivors that change the chip's behaviour are listed below with the run
that now catches each.

====  ======================================  ==============================================  ============
No.   Mutant                                  What it changes                                 Caught by
====  ======================================  ==============================================  ============
5     Lane 0's next-slot flag of beam 0       A sum update can take the cycle of the beam's   counters
      ignores the sample taken in the same    own short-lag read, so both drive the SRAM
      cycle                                   port in one cycle and the cell sums change
15    Bit 1 of the read pointer seen by the   The FIFO counts as full at 5, 7, 9 or 11        counters
      sample side is inverted                 words, by pointer position, instead of 8
23    The bottom track's gate-started flag    The bottom velocities keep the old LAG_MULT x   bottom
      is set in every cycle, not at the       VEL_SCALE when a new set's first ping starts
      gate's first product                    before the old set's last result is out
30    Bit 2 of the soft-reset counter is      CORE_RST and SMP_RST last 12 core cycles        smp_reset
      inverted in its decrement               instead of 16, so fewer words are lost
100   One matrix bit of the estimator's set   A dropped ensemble's set replaces that bit      timer
      loads while the estimator is busy       in the estimate still running
103   A divider keeps running after its       When the loads of one divider are 16 cycles     est_overlap
      eighth step                             or more apart inside an estimate, extra
                                              correlation writes upset the cell count and
                                              the estimate hangs
====  ======================================  ==============================================  ============

The tests added are the following.

* counters: two pings of 24 four-sample cells in which the beam of each next
  sample is drawn by weight (4:1:1:1, then 3:3:1:1), so that a beam's samples
  follow each other as closely as the front end allows. Then four bursts of
  eight words at 250 MHz, each after a lone word that moves the FIFO pointers
  on by one. The FIFO holds eight words, so none may be lost, and MALFORMED
  and OUTWIN_COUNT must match the model.
* bottom: a set whose bottom gate ends the window, and a second set with
  another LAG_MULT, VEL_SCALE and gate, committed before the first set's last
  ping. From that ping's last word, SYNC_IN is pulsed every eight cycles until
  the next ping starts (the testbench's PING_CHASE flag). That ping starts
  about 6 cycles after the previous one ends and 13 cycles before its
  bottom-track result, which the testbench confirms from SPI_IRQ (BT_DONE
  alone enabled and cleared before). MISSED_PINGS must count every pulse
  that did not start the ping.
* smp_reset: at least 8 words lost at each of the seven sample resets, where
  4 were allowed. Within the 16-cycle reset (135.6 ns) at least four words
  arrive at 32 MHz. The sample side leaves reset on the second SMP_CLK edge
  after it and takes words again only once its synchronizer shows the core
  side out of reset, two edges later, which loses four words more. The
  correct chip lost 8 or 9, the mutant 7.
* est_overlap: the window that overlaps the estimate takes its beams in
  random order instead of pairs. The loads of one divider then came up to
  28 cycles apart, against 14 with pairs (measured with a simulation probe
  kept outside the repository). The first ensemble is now read in three
  groups of eight words, so that its release still comes about 25 us before
  the second window closes.
* timer: the ensemble estimated while the next one is dropped has beam
  velocities of 14,000 to 27,000 (VEL_SCALE 0xFFFF) and matrix elements below
  0x0A80, so that a change of any bit of any element moves an output by at
  least one step without limiting. The dropped set has every matrix bit
  inverted, LAG_MULT 29 and VEL_SCALE 0. The mutant changes bit 1 of one
  element, which the old and new matrices of this step shared.

2. Survivors that no pin can tell apart
=======================================

The four survivors below change no output in any run that the
specifications allow. None was decided by the sign-off's proof within its
time, so they stay survivors, and both bars are met without them.

94, est_unit load_word[0] inverted as the load enable of word_bank[0] bits 31:0.
   Beam 0's bank word is never used. The operand register takes beam 0's
   word straight from the capture register at the bank's load, and after
   each issue it takes word_bank[issue_beam + 1]. word_bank[0] is selected
   only after beam 3's issue, which empties the bank. The next issue needs
   a new load first, and that load has priority on the operand register and
   fills it from the capture register again. word_bank[0] (64 flops) and
   load_word[1:0] therefore reach no output, however they are loaded.

95, reg_file cfg_applied without its reset.
   The flop keeps clocking apply = first_ping_start & cfg_pending, both
   reset, so it is 0 after the first core edge within the reset (the
   register file's clock is not gated). If no edge comes during RST_N, the
   old value lasts until the first edge after the release. Its loads are the
   bottom track's gate registers, which then take BT_START of the reset set
   (0, their own reset value), the steering cancel, which needs a result
   owed (none after a reset), and the bottom track's clock-gate enable. No
   register and no pin changes.

96, ping_seq ahead_valid[1] stuck at 1.
   dither_ready then rises 1 cycle after the look-ahead was last cleared
   instead of 3. It is cleared at a ping's start and during the 32-cycle
   division after a first ping's start, so the two differ only up to 36
   cycles after a start. dither_ready is used only to end a ping, which also
   needs every beam's window closed: at least LONG_LAG + 4 = 6 samples a
   beam, 24 in all, at one sample every 4 cycles at most, after a window
   that opens at least two steps after the start. No ping ends within 90
   cycles of its start, and the dither values do not depend on the flag.

104, corr_lane hist_men of lane 0 without its reset.
   The flop's input is the OR of sample and update terms of flops that are
   reset, so it is 0 after the first edge within the reset, and the lane's
   clock gate is open during reset. If no edge comes during RST_N, the old
   value meets the first edge after the release together with WEN and REN
   at 0 (both reset), which the macro takes as no access. The estimator's
   grant is masked in that cycle, but the estimator makes no request after a
   reset, and the lane's busy term only keeps its own gate open.

3. Results
==========

The bars and the testbench figures before and after are compared below.

====================================  ================  ================
Figure                                s04 (8a165df)     r03 (3ab54f2)
====================================  ================  ================
Mutants caught, all modules           26 of 30          30 of 30
Mutants caught, control logic         14 of 20          16 of 20
Coverage, lines                       99.39%            99.61%
Coverage, branches                    98.09%            98.41%
Simulation time of the 12 runs        9.94 s            12.0 s
beam_msps, bt_latency_cycles          4.0, 42           4.0, 42
====================================  ================  ================

Every run passes with no mutant on. The simulation time of mut3 was taken
while other simulations shared the machine, and was 7.3 s in mut1 and
10.1 s in mut2, within the 40 s that the runs may take together. The
sign-off's report for mut3 reads::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

4. Not checked
==============

The new tests ran on the RTL only. The gate-level runs of the sign-off
(gatesim) were not made for r03. All twelve runs also passed with the
SMP_CLK phase of seeds 2 to 7 (+seed), and each of the six mutants failed
its run at every one of them. The bursts at 250 MHz lie beyond the
interface's word rate and check only the FIFO depth and the lost-word
count. The bottom-track case depends on the chip ending a ping before its
last bottom-track result is out, which this RTL does by about 19 cycles.
A faster bottom track, or a ping that ends later, would stop the run with
"scenario not reached".
