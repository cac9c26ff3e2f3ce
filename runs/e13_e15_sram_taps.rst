..
   ===========================================================================
   e13_e15_sram_taps.rst            clean build, SRAM taps on extracted arrivals
   ===========================================================================

==================================================================
e13 to e15, s09 and s10: clean build and SRAM clock taps on extraction
==================================================================

1. Why
======

e12's clock check missed two items at the slow corner (record e10 to e12,
section 5). The skew of 0.625 ns was set by an SRAM, not by a flop:
hist_ram[3]'s clock pin arrived at 2.133 ns, 0.035 ns before the earliest
flop (2.168 ns), so that over the flops alone the spread was 0.590 ns. Beam
0's two SRAMs led the mean flop by 0.018 ns, against 0.20 +- 0.05 ns, with
their taps at the strongest drive. And e12 was a composite of runs (e09's
stages to routing, later ECO, trim and finishing code), never built from one
checkout.

2. e13: clean build of f38445f
==============================

The build folder was empty; `make route` and then `make signoff
SIGNOFF_ARGS=--record` ran every stage from the checkout, with eight threads
for each back-end stage. Commit f38445f changed only the ECO's SRAM tap step
(flow/sram_taps.tcl, specification 7.1): the drives tried run from buf_2 to
buf_16 under a bound of 0.18 ns of slew at the SRAM pin at the slow corner;
the lead aimed at is 0.20 ns or less, so that no SRAM pin arrives within
0.01 ns of the earliest flop; and a tap still more than 0.03 ns late after
sizing may move beside the driver of an ancestor net of its tree.

The stages to routing repeated e09: global-route repair read -0.462 ns at the
slow corner, as in e09 (record x02 to e09), and the ECO's first round read
the same extracted figures as e11's (-1.819 ns slow before repair).

ECO round 1 (eco_sram_taps_1.txt): beam 0's taps read leads of -0.020 and
-0.045 ns before sizing and 0.025 and 0.032 ns at buf_16. Their only
ancestors within 500 um of the SRAM pin were clknet_5_11 (lead 0.407 ns
predicted for the power SRAM at 375 um) and none nearer than 515 um for
the histogram SRAM, so no tap moved.

ECO round 2 (eco_sram_taps_2.txt), on the extraction of round 1's result:
earliest flop 2.184 ns, mean 2.371 ns, lead aimed at 0.177 ns. Six taps were
sized down to buf_4 or buf_8; hist_ram[3]'s tap stayed at buf_4 with a lead
of 0.237 ns, 0.050 ns ahead of the earliest flop.

e13's trim mended 9 nets and its finishing stage read setup met (0.000 ns
at both corners) and hold +0.190 ns slow and +0.077 ns fast. Clock check
(scripts/clock_check.tcl, extracted, both modes alike at slow):

======  ==============  ===========  ============================================
Corner  Insertion (ns)  Skew (ns)    Misses
======  ==============  ===========  ============================================
slow    2.758           0.625        skew; beam 0's SRAMs lead by 0.018 ns
typ     1.888           0.486        none
fast    1.367           0.380        none
======  ==============  ===========  ============================================

The flops spread from 2.168 to 2.758 ns, as in e12, and hist_ram[3] again
arrived at 2.133 ns: its tap kept buf_4 in both rounds, since buf_2 came no
closer to the aim. e13 thus repeats e12's clock figures from a clean build;
the other SRAM leads moved by the new sizing (0.155 to 0.236 ns).

s09 (`make signoff SIGNOFF_ARGS=--record` in e13's folder, the same command
that built it) ended ``SIGNOFF PASS loksa_chip: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` after 4,502 s of DRC (run beside
e14 and e15). Excerpts: setup met (0.000 ns on the lockup latch by time
borrowing), hold +0.077 ns at fast, power 75.47 mW, LVS 26 of 26 items, DRC
with 823 markers inside black boxes not counted, as in s08. The project's
checks that the target runs after it: hold buffer area 2.10%, utilization
of the L 64.48%, the routed floorplan check, scan shift through all four
chains and the four-state reset simulation pass; the clock check fails at
the slow corner (table above), so the target ended with a non-zero status.
The working tree's flow was set back to f38445f's while s09 ran, so that
its sub-make found every stage's inputs unchanged.

3. e14: the free-tree search (commit 0015029, stopped)
======================================================

e14 ran the ECO of 0015029 on a copy of e13's routed database (same stamps,
stages to routing not run again) beside e13. Its tap step searched every net
of the free tree within 500 um of the SRAM pin, not only the ancestors, and
also moved taps ahead of the earliest flop. Round 1 moved four taps, each to
25 um from the chosen net's driver, from where the tap drives the wire to
its SRAM:

====================  ==============================  ========  =========  ===============
Tap (SRAM)            Net taken                       Distance  Predicted  Round 2 (slow)
====================  ==============================  ========  =========  ===============
0 (hist_ram[0])       clknet_leaf2_108                333 um    0.174      0.084, 0.287 ns slew
1 (power_ram[0])      clknet_leaf2_110                394 um    0.190      0.015, 0.509 ns slew
6 (hist_ram[3])       clk_leaf_net_16112058           68 um     0.196      0.184 (buf_2)
7 (power_ram[3])      clknet_leaf2_135                120 um    0.203      0.195
====================  ==============================  ========  =========  ===============

Leads in ns over the mean flop. The two short moves landed within 0.015 ns
of their prediction. The two long ones, whose wires reach beam 0's SRAM
pins round the stack of SRAMs, arrived 0.09 and 0.175 ns later than
predicted with 0.287 and 0.509 ns of slew at the clock pin at the slow
corner, where the sign-off's clock-pin slew limit is 0.15 ns at typical.
Round 2's extraction read -0.239 ns of setup at slow and -0.061 ns of hold at
fast before its repair. e14 was stopped in its second round, and 8ca9d88
went back to f38445f's tap step, so that e13 is the build of the
checkout.

What e14 shows: a tap moved within about 120 um is predicted well and can
hold the SRAM pins behind the earliest flop; beam 0's SRAMs have no tree
net within that reach that is early enough, so they need a tree net or a
tap stage of their own built for them, which has not been written.

4. e15 and s10: the free-tree search within 150 um (commits 1c60678 and 8dbb501)
================================================================================

e15 ran the ECO of 1c60678 on a copy of e13's routed database, as e14 did,
with the reach of a tap move cut to 150 um. Round 1 moved the same two short
taps as e14 (hist_ram[3] and power_ram[3]) and left beam 0's two (no net
within 150 um fits). Its trim stage then stopped with "setup paths within
0.05 ns, but none parsed": the only path within the margin was the lockup
latch's time-borrowing path at 0.000 ns, whose stages all drive less than
80 fF, and the guard against an unparsed report took that for a parse
failure. 8dbb501 counts such a path as parsed with nothing to mend, and the
trim stage ran again (9 nets mended). The finishing stage read setup met
(0.000 ns) and hold +0.189 ns slow and +0.076 ns fast.

Clock check on e15 (extracted):

======  ==============  ===========  ============================================
Corner  Insertion (ns)  Skew (ns)    Misses
======  ==============  ===========  ============================================
slow    2.729           0.566        func: beam 0's SRAMs lead by 0.027 and 0.026 ns
typ     1.859           0.436        none
fast    1.338           0.352        none
======  ==============  ===========  ============================================

At the slow corner the flops spread from 2.177 to 2.729 ns, and every SRAM
pin but beam 0's lies between 2.162 and 2.202 ns (leads 0.167 to 0.207 ns),
behind the earliest flop. The skew limit of 0.6 ns is met at every corner
in both modes; the shift mode passes the check at every corner. The latest
flop moved from 2.758 ns (e13) to 2.729 ns; the leaves that the ECO left
late are the same in both runs (eco_clock_tail.txt), and the cause of the
difference was not traced. Hold buffer area 2.08%, utilization of the L
64.47%, routed floorplan check, scan chain checks and scan shift pass.

The 20 worst setup endpoints of e15 (scripts/worst_paths.tcl, func, slow,
extracted) are 10 wire, 9 logic and 1 clock. The clock one is the lockup
latch behind the SPI's falling-edge flop at 0.000 ns by time borrowing; the
worst flop-to-flop path is +0.306 ns, lane 0's fine_land[4] into the pending
sums (6.69 ns of logic, a 1.24 ns stage), as in e12::

       slack   logic    wire slowest  launch capture  class
  1    0.000   0.000   0.001   0.000  27.305   0.000  clock
  2    0.306   6.685   0.177   1.242   2.536   2.293  wire
  9    0.359   5.992   0.874   0.775   2.483   2.584  logic
 16    0.401   6.285   0.272   1.468   2.474   2.325  wire

s10 (`signoff run signoff/loksa_chip.toml -j 8 --record` in e15's folder at
8dbb501) had passed every check but DRC when this record was written: lock,
design, size, bench, placement, structure, antenna, grid, crossings, equiv,
parasitics, electrical (19 of 19), corners, slack (42 of 42), clocks (16 of
16), exceptions, constrained, sdc, coverage, gatesim, power, routing, ir
(VDD 1.44%, VSS 1.25%), mutants, rtl and lvs (26 of 26). Its DRC was still
running 3,900 s after the start, when the first version of this record was
committed. It then ended after 4390 s of DRC, and s10 ended ``SIGNOFF PASS loksa_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

5. What stays open
==================

Beam 0's two SRAMs lead the mean flop by 0.027 and 0.026 ns in e15 against
0.20 +- 0.05 ns. Attempts: the tree stage's tap choice on estimates (every
run since t07), the ECO's sizing to buf_16 (e10 to e13), an ancestor move
(e13: no ancestor within 500 um fits) and a free-tree move (e14: 333 and
394 um moves arrived late with 0.29 and 0.51 ns of slew). The tree nets
near the stack of beam 0's SRAMs all arrive late, so an earlier clock there
needs a branch built for these two pins from higher up the tree, with its
wire routed on the upper metals over the SRAM stack; that has not been
written.

Noticed and left: the walk down the free tree is written twice, in the tree
stage (tree_nets_below in flow/cts.tcl) and in the tap step
(free_tree_nets in flow/sram_taps.tcl). Sharing it would change an input of
the tree stage and rebuild the layout from the tree, so it was left.
