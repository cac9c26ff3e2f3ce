..
   ===========================================================================
   v04_v06_eco_placement.rst        ECO revision 1: placement at legal places
   ===========================================================================

===========================================================================
v04 to v06: ECO revision 1 placed at legal places, and its sign-off
===========================================================================

1. What v02 showed, and what changed
====================================

v02 (runs record v01 and v02) missed setup at slow by 0.542 ns on the
result SRAM's data inputs and failed the sign-off's clocks and electrical
checks. Reading v02's final database:

- The worst path ran from res_din[13] through the screen's compare (eleven
  cells of the ECO) to A_DIN[48]. The compare's cells stood from
  (712, 616) to (876, 801) um, up to 170 um apart, because each cell aimed
  at the mean of its pins with the new flops at their aims, and the new
  flops then went up to 451 um away from their aims (tail_err_max of the
  transform went to x = 400 um). Each stage of the compare took 0.5 to
  0.75 ns on long wires; the first took 1.36 ns.
- Each new cell took a whole run of fill at least its width plus 2 um.
  Around the transform and the register file, runs of 39 sites (a
  sg13g2_sdfrbpq_1 of 35 sites plus 2 um) are rare; of some 18,000 fill
  runs between x = 600 and 1500 um and y = 500 and 1500 um, about 160 are
  that long.
- The clock leaf buffers stood at the mean of their flops' aims, and the
  flops were then moved up to 451 um: clock slew 217 ps at typical.
- The scan hook-up joined each new flop to the shortest chain only: one
  start flop's Q (hist_ram[1] dout[38]) then drove a scan input 945 um
  away (331.9 fF).
- The new flops' reset and scan-enable pins joined their siblings' nets,
  which were full: 19 fanout misses in the shift mode.
- Round 2's setup repair sized a start cell that had no room; it went back
  to its master after the repair, which undid the repair.

The ECO scripts of 91fc510, 140fd36 and ece71ef change that
(eco/place.tcl, eco/legalize.tcl, eco/repair.tcl):

- The new flops take fill runs first, each the part of a run nearest to its
  aim that is as wide as the cell, on the site grid (no 2 um margin). The
  other new cells then aim at the flops' legal places and take their runs.
  One detailed placement with every other cell locked follows.
- Clock, reset and scan-enable pins are hung at the legal places: on the
  nearest net of the pin's buffer tree at the same depth with room under
  the fanout limit of 8, within 60 um (clock) or 100 um (reset and scan
  enable), else on a new buffer, up to eight pins each, grouped by place,
  on the nearest net one level up with room.
- A new flop joins the chain of its nearest flop with the same shift clock
  and edge. In v04 and v05 any chain at most two flops longer than the
  shortest could take it; from v06 the chains are given out by regret
  under the bounds that keep them within one flop (section 5).
- Repair: a slew miss left after repair_design gets its driver sized up;
  a start cell that the setup repair sized and that has no room goes back
  and is held, and the setup repair runs once more; SRAM inputs whose ramp
  comes within 3% of the SRAM's limit (0.5952 ns) get a buf_4 in front of
  the pin.

2. v04: `make eco_flow` with the scripts of 91fc510
===================================================

v04 ran on e22's finished database (build/flow/final.odb), eight threads.
Synthesis, the functional patch and its proof were unchanged from v02 and
not run again (their stamps).

==========================================  ====================================================
Step                                        v04
==========================================  ====================================================
Placement                                   674 cells of the patch and 22 tree buffers; moved
                                            from their aims: 268 under 10 um, 276 under 50 um,
                                            98 under 150 um, 54 up to 437 um (all flops); flops
                                            194 um on average, other cells 22 um (at most 98)
Clock, reset, scan enable                   of 76 pins each: 45 clock pins on 18 new leaf
                                            buffers (sg13g2_buf_4), 10 reset pins on 2 and 10
                                            scan-enable pins on 2 new buffers, the rest on start
                                            nets with room; farthest pin 99.5 um from its driver
Scan                                        shift lengths 2944, 2944, 2943, 2942; a new flop's
                                            join 12.4 um from its next flop at the median, 489 um
                                            at most
Route of 1,192 changed nets                 5,299 violations in the first iteration, 0 in the
                                            fifth; 11 antenna diodes in one round
Round 1, extracted before repair            setup -2.136 ns slow (TNS -29.8), hold -0.244 slow,
                                            -0.153 fast
Round 1, after repair                       setup met, hold +0.058 fast; 167 new cells, 1 start
                                            cell sized in place, 302 nets routed again
Round 2, extracted before repair            setup met, hold +0.024 fast
Round 2, after repair                       hold +0.063 fast; 3 new cells, 6 nets routed again
Finished, extracted                         setup met at slow (worst core_clk +0.235 ns, on a
                                            path of the start), hold +0.195 slow, +0.063 fast
==========================================  ====================================================

The worst path into the result SRAM's data inputs at slow, before round
1's repair, went through the same compare cells, now between (706, 605)
and (804, 745) um; the placement-only estimate of the patched database was
-1.509 ns, with the screen's 60-load net still unbuffered. The project's
clock check at slow on v04's finished database: insertion 2.729 ns, skew
0.559 ns, result SRAM setup slack +1.186 ns, beam 0's leads 0.025 and
0.025 ns (listed).

The ECO's sign-off on v04 (`make signoff NUM_THREADS=6`, whose loksa_chip
level was stopped to free the cores once v04's electrical result was in,
and whose loksa_errmax level ran on):

    FAIL  slack        42 of 43 items passed, 395 s
            fail pending/*: nothing fails under the pending row loksa_errmax:slack: remove the row
    OPEN  electrical   17 of 19 items passed, 383 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_beam[3].power_ram.u_macro/A_MEN 0.5954 ns (at most 0.5952)
            fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_core.g_beam[3].power_ram.u_macro/A_MEN 0.5954 ns (at most 0.5952)
    FAIL  clocks       (every clock item passed)
            fail pending/*: nothing fails under the pending row loksa_errmax:clocks: remove the row
    PASS  frozen       7 of 7 items passed, 547 s

So v04 met setup and the clock slew, the fanout and the capacitance
limits; the pending rows for them had become stale. One slew miss was
left: beam 3's power SRAM A_MEN at 0.5954 ns against 0.5952. Its driver
(_100524_, a21oi) had been sized up in v02's repair; its input comes from
a 1 pF start net (fanout2206, buf_16 across the die) whose ramp at the
gate sets the output ramp, and the routes that the ECO changed nearby
moved that net's load from 0.960 to 0.974 pF (the start's slew there was
0.583 ns). That gave the SRAM-input buffer of section 1, and v05. LVS of that run
passed 26 of 26 items; its DRC had not ended when the run was stopped for
v05.

3. v05: the repair with SRAM-input buffers
==========================================

v05 is `make eco_flow` after the SRAM-input buffer was added to
eco/repair.tcl; placement is v04's (its stamp), the repair, finishing and
GDS ran again.

==========================================  ====================================================
Step                                        v05
==========================================  ====================================================
Round 1                                     as v04's, and 8 buf_4 at SRAM inputs whose ramp was
                                            within 3% of 0.5952 ns (A_MEN of beam 3's power SRAM
                                            at 0.5941 ns, seven A_DIN pins of the power SRAMs of
                                            beams 1 to 3 at 0.578 to 0.589 ns); 175 new cells,
                                            318 nets routed again
Round 2, extracted before repair            setup met, hold +0.024 fast
Round 2, after repair                       hold +0.063 fast; 1 more SRAM-input buffer (beam 3's
                                            power SRAM A_DIN[15], 0.5792 ns); 4 new cells, 8
                                            nets routed again
==========================================  ====================================================

4. s12, k01 and r4: sign-off of v05
===================================

s12 was `make signoff NUM_THREADS=6` at 140fd36 with the two levels side
by side. k01 (`signoff run signoff/loksa_errmax.toml --record --only
bench,size,structure,placement,routing,power,slack,exceptions,constrained`)
wrote the ECO level's 17 figures to runs/signoff.csv, because the release
bars compare with the record and a release run may not write it
(`SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own`). r4 (`signoff run signoff/loksa_errmax.toml
--release -j 4` at d79c876) then ran beside s12. With four sign-off runs
at once the machine ran out of memory, and the kernel killed both of s12's
sign-off processes (21.0 and 17.6 GB resident); make signoff now runs the
levels one after the other again (7225b20). s12's project checks still ran
on v05 and found one miss that the sign-off command does not judge:

    FAIL scan_chain_lengths           flops per chain: 2945 2944 2943 2942

The floorplan check holds the chains within one flop, and v05's hook-up had
let them spread by three. The scan shift simulation passed all four chains
(2944, 2944, 2943, 2942 cycles), the four-state reset simulation passed,
and the clock check gave insertion 2.730/1.860/1.339 ns and skew
0.560/0.429/0.347 ns (slow, typical, fast) with beam 0's leads at 0.025
and 0.025 ns as the only misses; in the shift mode the spread over every
flop was 0.848/0.614/0.468 ns and the multiplexed flops' worst hold
+0.387/+0.219/+0.055 ns. Hold buffer area 2.01%, utilization of the L
64.73%.

r4 ended `SIGNOFF PASS loksa_errmax: 31 passed; not applicable: rebuilt,
levels, faults` after 3062 s (DRC 3 of 3, LVS 26 of 26, mutants 2 of 2,
record 19 of 19, goals 6 of 6, frozen 7 of 7, electrical 19 of 19, clocks
16 of 16, slack 42 of 42). Its figures: cells_moved 0, cells_added 875,
cells_removed 218, nets_rerouted 2,418, setup slack 0.000 ns (the lockup
latch's time borrowing), hold +0.055 ns, cell area 1,684,970 um2, power
76.0 mW. v05 is not released, because of the chain lengths.

5. v06: chains within one flop
==============================

v06 is `make eco_flow` at ece71ef: the scan hook-up gives chains out by
regret under the bounds that keep the final lengths within one flop
(2944 or 2943 here), and each flop then joins the nearest flop of its
chain. Placement, clock, reset and scan-enable hook-ups are v04's; the
placement stage ran again because its script changed.

==========================================  ====================================================
Step                                        v06
==========================================  ====================================================
Scan                                        2944, 2944, 2943, 2943 flops; join to the next flop
                                            9.5 um at the median, 426 um at most
Route of 1,196 changed nets                 0 violations; antenna diodes as in v04
Round 1, extracted before repair            setup -1.938 ns slow (TNS -25.0), hold -0.263 slow,
                                            -0.158 fast
Round 1, after repair                       setup met, hold +0.043 fast; 8 SRAM-input buffers;
                                            173 new cells, 1 start cell sized in place, 314 nets
                                            routed again, 2 antenna diodes
Round 2, extracted before repair            setup met, hold +0.053 fast; 2 new cells, 4 nets
Finished, extracted                         setup met at slow, hold +0.193 slow, +0.053 fast
==========================================  ====================================================

The project's checks on v06, by the commands of `make signoff` (outcomes
in build/verdict/loksa_errmax):

==============================  ======  =========================================================
Check                           Result  Figures
==============================  ======  =========================================================
Clock, func mode, slow          miss    insertion 2.727 ns, skew 0.561 ns; beam 0's leads 0.028
                                        and 0.027 ns (listed); result SRAM setup +0.442 ns
Clock, func mode, typ and fast  pass    insertion 1.857 and 1.337 ns, skew 0.428 and 0.347 ns
Clock, shift mode, all corners  pass    spread over every flop 0.856, 0.620, 0.472 ns;
                                        multiplexed flops' worst hold +0.39, +0.221, +0.065 ns
Hold buffer area                pass    2.01%
Utilization of the L            pass    64.73%
Routed floorplan and chains     pass    2944, 2944, 2943, 2943 flops
Scan shift (final database)     pass    2943, 2944, 2943, 2943 cycles, 0 mismatches
Four-state reset (patched)      pass    12 outputs known from cycle 8
==============================  ======  =========================================================

The flow's finishing report already showed one capacitance miss:
u_core.g_lane[0].u_lane.b_k[0] Q at 0.37 pF against 0.30. The chain order
shows why: a run of new register-file flops (est_bits[498],
active_bits[494], staged[608] and on) went in ahead of the flop after
b_k[0], which stands in lane 0, 396 um away; the hook-up had costed each
new flop by its distance to the next flop and not to the cell ahead. The
repair rounds did not take that net up. The scripts of b05d809 cost the
wire that a new flop adds (from the cell ahead, to the new flop, on to the
next, less the old wire) and put a buf_4 beside the driver of any new
scan connection over 150 um; on v04's placement that gave 8 such buffers
(156 to 493 um) and a median added wire of 7.7 um. Their run v07 was
started at b05d809 and had not ended at this record.

6. r5: release run on v06
=========================

r5 is `signoff run signoff/loksa_errmax.toml --release -j 8` at ece71ef on
v06, 08:30 to 09:22, beside the run v07:

    FAIL  electrical   15 of 19 items passed, 182 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.g_lane[0].u_lane.b_k[0]$_DFFE_PN0P_/Q 368.6 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core.g_lane[0].u_lane.b_k[0]$_DFFE_PN0P_/Q 331.6 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: (the same pin, 368.6 fF)
            fail capacitance/shift/typ_1p20V_25C: (the same pin, 331.6 fF)
    PASS  slack        42 of 42 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 264 s
    PASS  frozen       7 of 7 items passed, 347 s
    PASS  mutants      2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 2133 s
    PASS  lvs          26 of 26 items passed, 2489 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL loksa_errmax (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Figures: cells_moved 0, cells_added 871, cells_removed 218, nets_rerouted
2,406, setup slack 0.000 ns (time borrowing at the lockup latch), hold
+0.053 ns, cell area 1,684,894 um2, power 76.0 mW. scripts/verdict.py on
r5's report and v06's project checks printed `VERDICT FAIL loksa_errmax`,
because the sign-off command failed. Release 1.2 is not named.

7. v07: scan connections costed by added wire, and buffered
=============================================================

v07 is `make eco_flow` at b05d809 (placement to GDS, 08:36 to 09:39, beside
r5). 8 scan buffers were placed for new scan connections of 156 to 493 um.
Round 1 before repair: setup -1.858 ns (TNS -23.8), hold -0.192 ns, and no
capacitance miss in the extracted report (v06's b_k[0] is gone). Finished,
extracted: setup met at slow, hold +0.190 ns slow and +0.053 ns fast; the
finishing report shows no slew or capacitance miss, and one net at fanout
9 in the func mode (fanout19478/X, a buffer of the repair), as release
1.1's finishing report showed two (fanout19270/X and fanout19271/X) that
its sign-off passed. The project's checks on v07 (outcomes in
build/verdict/v07): clock insertion 2.726 ns and skew 0.562 ns at slow,
beam 0's leads 0.031 and 0.030 ns (the listed miss), the result SRAM's
setup +0.558 ns; the other corners and the shift mode pass; chains 2944,
2944, 2943, 2943; scan shift through all four chains and the four-state
reset simulation pass; hold buffer area 2.01%; utilization of the L 64.73%.
No sign-off run of v07 was made. Its scripts were run again as v08 on a
rebuilt start, which passed its release run r6 and became release 1.2
(runs record "e23, s13, v08 and r6").
