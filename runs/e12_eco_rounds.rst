..
   ===========================================================================
   e12_eco_rounds.rst            ECO rounds, late clock leaves and the trim
   ===========================================================================

=========================================================
e10 to e12: ECO in rounds, late clock leaves and the trim
=========================================================

All three runs start from e09's routed database (route.odb of the flow at
16a258b, unchanged since: no input of the stages up to routing differs), in
a copy of e09's run folder, with eight threads. Only the ECO and the stages
after it ran again.

1. e10: two ECO rounds and a shift-mode hold step (commit b847e9b)
====================================================================

e09's single ECO round read -0.007 ns after its repair and -1.504 ns once
its result was extracted: the nets that a round changes have no extracted
wire in that round. The ECO now runs twice. The second round extracts the
first round's result and repairs what the new wires show. Each round also
times the shift mode on the same extraction and lists the hold and removal
endpoints under 0.08 ns, and the repair puts delay cells ahead of them where
the function mode has 0.3 ns of room beyond the cells' delay.

=========================  ==============  ==============
Slow corner, func          Round 1         Round 2
=========================  ==============  ==============
Extracted, before repair   -1.819 ns       -0.187 ns
After electrical repair    -1.497 ns       -0.271 ns
After setup repair         -0.007 ns       0.000 ns
Nets routed again          657             64
=========================  ==============  ==============

The finishing stage's extraction read setup met (0.000 ns) and hold
+0.186 ns slow and +0.077 ns fast. The shift step put 147 delay cells on
endpoints that the function mode's hold repair also mends. Clock check
(func, slow, extracted): insertion 2.838 ns, skew 0.701 ns, beam 0's SRAMs
leading by 0.026 and 0.024 ns.

2. e11: late clock leaves moved on extracted arrivals (commit 80a5f86)
========================================================================

Read on e09's final database at the slow corner (record e09_correlation,
section x03 for the cause), the core flops spread from 2.159 to 2.826 ns,
but only five lay more than 0.56 ns after the earliest: one estimator flop
behind an early-leaf delay buffer (2.826 ns) and four read registers of
beam 2's histogram memory behind a leaf that the tree reached by a 216 um
detour (2.770 ns). Below 2.70 ns lay all but 47 of the 11,416 flops.

In the first ECO round, on extracted arrivals, a leaf buffer with a flop
more than 0.53 ns after the earliest now takes its clock from the nearest
ancestor net of its own tree that puts its flops inside that window
(flow/clock_tail.tcl; rules in specification 7.1). On e11's routed database
10 leaves were late, and 3 were moved (eco_clock_tail.txt):

====================================  =============  ==========  =========
Leaf buffer                           Before (ns)    Predicted   Wire added
====================================  =============  ==========  =========
clk_leaf_213514033 (estimator)        2.862          2.395       173 um
clkbuf_leaf_374 (beam 2 hist reads)   2.773          2.436       245 um
clkbuf_leaf_163 (lane 1)              2.706          2.384       499 um
====================================  =============  ==========  =========

The other seven found no ancestor: the only near one had taken a leaf
already, or the others were too early or over 500 um away. e11's shift step
left to the function mode's hold repair every endpoint that also misses
there, and put 35 delay cells.

e11, clock check (func, slow, extracted): insertion 2.770 ns, skew 0.637 ns
(e10 0.701, e09 0.690), flops from 2.171 to 2.770 ns, every SRAM input
meeting setup, beam 0's SRAMs leading by 0.018 ns. Finishing stage: setup
-0.007 ns at one endpoint, hold +0.192 ns slow and +0.075 ns fast.

3. s06: sign-off of e11 at 2b72192
==================================

`make signoff SIGNOFF_ARGS=--record` in e11's folder (no stage input
differs from 80a5f86). It was stopped during its DRC, with s07 below, since
the stop matched both runs' command; its DRC and the project's checks did
not run. Every other check had ended:

- slack: setup -0.006974 ns, 1 of 24,645 endpoints, lane 0's b_beam to
  hist_din[3] through an o21ai_1 that drives 166 fF (2.14 ns, 2.47 ns of
  slew). Shift hold and shift removal are met, so their pending rows stand
  over nothing.
- electrical: 2 slew pins (beam 3 power_ram A_DIN[23] and [24], 0.627 and
  0.612 ns against 0.595), capacitance on SRAM outputs (result_ram
  A_DOUT[58] 86.8 fF, beam 2 hist_ram A_DOUT[13] 78.9 fF, against 64) and,
  in the shift mode only, two buf_1 fanout buffers over 300 fF (fanout11425
  335.5 fF, fanout10722 327.1 fF), which the function mode holds constant.

4. e12: trim, a third round on the ECO's database (commit b868743)
==================================================================

The misses of s06 each sit at one driver, so the trim stage
(flow/trim.tcl) mends them there: weak buffers become buf_8, an SRAM output
gets a buf_8 at its pin, an SRAM input over its slew limit a buf_8 beside
it, any other driver a buf_8 beside it; on each setup path within 0.05 ns
the slowest data stage over 80 fF is mended the same way. On e11's ECO
database it mended 11 nets (two o21ai_1 stages of 2.14 and 2.11 ns, two
buf_1 made buf_8, five SRAM outputs, two SRAM inputs) and routed 21 nets
again. Its own estimate after the edits read -0.091 ns, with the new short
nets unextracted; the finishing stage's extraction read setup met
(0.000 ns), hold +0.190 ns slow and +0.079 ns fast, and no slew or
capacitance miss but the 12 output pads' pins, which face the board and are
not judged by the sign-off.

The ECO stage of e12 is e11's (eco.tcl at 80a5f86): b868743 moves the ECO's
shared steps into flow/eco_route.tcl without changing them, so the eco
stage's inputs differ by that move only, and e12 was made with
`make -o eco gds`. A build from a clean checkout runs the ECO again from
the moved code.

5. e12: clock and worst paths
=============================

Clock check (scripts/clock_check.tcl on final.odb and the run's extraction,
both modes alike):

======  ==============  ===========  =========================================
Corner  Insertion (ns)  Skew (ns)    Misses
======  ==============  ===========  =========================================
slow    2.758           0.625        skew; beam 0's SRAMs lead by 0.018 ns
typ     1.889           0.498        none
fast    1.367           0.400        none
======  ==============  ===========  =========================================

At the slow corner the flops spread from 2.168 to 2.758 ns (e09: 2.159 to
2.826). The leaves that the ECO could not move are the latest: two estimator
leaves whose one near ancestor had taken a leaf already, and lane 1's
leaves, whose ancestors were too early or over 500 um away. Letting an
ancestor take more than one leaf, with the added wire counted in its
prediction, or a new tap buffer for such leaves, is the next step; neither
was run. Beam 0's two SRAM taps are at their strongest drive, and an earlier
arrival for them needs the same kind of move, not yet written.

The 20 worst setup endpoints of e12 (scripts/worst_paths.tcl, func, slow,
extracted) are 11 wire, 8 logic and 1 clock: the clock one is the lockup
latch behind the SPI's falling-edge flop, which reads 0.000 ns by time
borrowing; the worst flop-to-flop path is +0.296 ns, lane 0's fine_land[4]
into the pending sums (6.69 ns of logic, a 1.41 ns stage). Clock paths
start at the flops' late arrivals of 2.27 to 2.58 ns.

6. s07, s08 and r2: sign-off of e12
===================================

s07 (`make -o eco signoff` at b868743) ended its timing and electrical
checks with nothing failing but the five pending rows, which then stood over
nothing: setup, shift hold and shift removal met, no slew or capacitance
miss. It was stopped there, the rows were removed (signoff/pending is
empty), and s08 ran the same at d0a639d.

s08 ended ``SIGNOFF PASS loksa_chip: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Excerpts: setup and hold met in both
modes at every corner (worst hold +0.079 ns at fast; core_clk setup
+0.296 ns at slow, and 0.000 ns on the lockup latch behind the SPI's
falling-edge flop, by time borrowing); no slew, capacitance or fanout miss
but the 12 output pads' board pins, which the sign-off does not judge; IR
drop VDD 1.44%, VSS 1.25%; power 75.5 mW; LVS 26 of 26 items; DRC 3 of 3
items, with 823 markers inside black boxes where a bond pad meets its I/O
cell not counted by the sign-off. DRC took 5,069 s of the run.

After the sign-off command, `make signoff` runs the project's checks in a
sub-make, which does not take `-o eco`: it began to run the ECO again in
e12's folder and was stopped before it wrote any database (eco.odb and
final.odb kept their times of 16:27 and 18:09). Those checks were then run
as `make -o eco -o trim check_routed check_chains scan_shift reset-xsim`
in e12's folder (all pass), and the clock check and the hold-area and
utilization scripts directly on e12 (section 5).

The first release run at d0a639d was killed by the kernel at 19:03 (exit
137) while s08, the hand-off views and the SRAM clock table ran beside it
and memory ran short; it had passed lock, grid, bench and coverage. r2 is
the release run started again once s08's sign-off command had ended.

r2 (`signoff run signoff/loksa_chip.toml --release -j 8`) started at 20:07
and ended at 21:11 with ``SIGNOFF PASS loksa_chip: 30 passed; not
applicable: frozen, rebuilt, levels, faults``. Release 1.0 is its commit,
d0a639d.
