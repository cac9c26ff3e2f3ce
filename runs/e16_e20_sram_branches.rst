..
   ===========================================================================
   e16_e20_sram_branches.rst        clean sign-off build, SRAM clock branches
   ===========================================================================

=========================================================================
e16 to e20 and s11: clean sign-off build and SRAM clock branches
=========================================================================

1. Why
======

s10 signed off e15, but e15 was a copy of e13's routed database with later
ECO, trim and finishing code, and `make signoff` had not run as one command
on that code. Beam 0's two SRAMs still led the mean flop by only 0.027 and
0.026 ns at the slow corner (record e13 to e15, section 5).

2. e16 and s11: `make signoff` from a clean checkout of 7db6084
===============================================================

A fresh clone of 7db6084 (the flow of 8dbb501) with an empty build folder
ran `make signoff NUM_THREADS=8 SIGNOFF_ARGS="--record --release"`: every
stage from synthesis to GDS, then the sign-off command with the release
bars, then the project's checks. Every stage's input stamp equals e13's and
e15's; the tree database, the routed database, the ECO's database and the
finished database (final.odb and final.def) are byte for byte e15's, so
every figure of e15 in the record e13 to e15 is e16's too.

The first command stopped at the sign-off step with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``:
the sign-off command takes --record and --release only in separate runs.
That command's project checks were stopped. s11 is `make signoff
NUM_THREADS=8 SIGNOFF_ARGS=--record` in the same clone and folder: every
stage up to date, then ``SIGNOFF PASS loksa_chip: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` after 4,573 s of DRC
(LVS 26 of 26 items, DRC 0 markers counted, IR drop VDD 1.44% and VSS
1.25%, power 75.47 mW, hold +0.076 ns at fast, coverage 99.61% of lines
and 98.41% of branches, mutants 30 of 30 and 16 of 20). The figures it
wrote to runs/signoff.csv equal s10's. The project's checks then ran: hold
buffer area 2.08%, utilization of the L 64.47%, the routed floorplan check,
the scan chain checks, scan shift through all four chains and the
four-state reset simulation pass; the clock check passes at every corner
in the shift mode and at typical and fast in the func mode, and fails at
slow in the func mode on beam 0's SRAM leads of 0.027 and 0.026 ns (skew
0.566 ns, insertion 2.729 ns). The target ended with status 2. No release
run was made on e16.

3. e17: a branch of buffers (commit f2392c2, stopped)
=====================================================

e17 and the runs after it ran on branch sram-branch, each on a copy of e13's
stages up to routing with the same stamps (identical to e16's), with eight
back-end threads. f2392c2 gave the ECO's tap step a branch: where no tree
net within 150 um fits a tap, buffers from beside the driver of an earlier
free-tree net, along the shortest route round the SRAMs and at most 450 um
apart, drive the wire to the tap, which stays beside its SRAM. Each
candidate was built and timed in the session with its wires' capacitance
(0.2 fF/um) and a wire delay of 8e-8 ns/um2 a stage, e14's routed figure.

Round 1 built two stages of buf_16 for each of beam 0's taps: the
histogram SRAM's from clknet_5_9 (861 um round the stack, timed at a lead
of 0.206 ns) and the power SRAM's from clk_repeat_net_311879 (758 um,
0.161 ns). Extracted in round 2, they led by 0.124 and 0.019 ns. Per stage
(slow): each buf_16 took 0.14 to 0.18 ns, and the routed wires held 0.109
to 0.150 pF for 280 to 490 um (0.24 to 0.31 fF/um) with 0.025 to 0.064 ns
of wire delay (1.6e-7 to 3.2e-7 ns/um2). The run was stopped in round 2.

4. e18: a pair of inverters (commit 2cf2692, stopped)
=====================================================

An inverter stage takes about half a buffer's delay. 2cf2692 built the
branch of two inverters (inv_4 to inv_16 each) and took e17's routed
figures for the wire: 0.28 fF/um and 2.5e-7 ns/um2.

Round 1: the histogram SRAM's branch from clknet_5_9 (inv_16 then inv_8,
861 um) timed at 0.204 ns; the power SRAM's from clknet_5_11 (inv_16 then
inv_8, 648 um from a driver inside the channel under beam 1's SRAMs)
at 0.177 ns. Extracted in round 2: 0.232 and -0.016 ns. The histogram
branch came 0.028 ns earlier than timed and its tap, sized to buf_2, led
by 0.192 ns. The power branch came 0.19 ns later than timed: its source net
read 0.063 ns later at the branch input once rerouted (slew 0.177 ns), its
first wire held 0.136 pF for 305 um of straight distance, and its tap took
0.03 ns more for the slower edge; at inv_16 and buf_16 it led by 0.030 ns.
The run was stopped after round 2's sizing.

5. e19: the power SRAM joins the histogram SRAM's branch (commit 09d3b23)
=========================================================================

The histogram SRAM's branch runs up the stack's east side and then west
along the channel that both of beam 0's SRAM pins face, passing 91 um from
the power SRAM's tap. 09d3b23 lets a tap join the last net of a branch
built in the same round, where its route passes within 150 um, with that
net's inverter at its own drive or inv_16, and sizes a shared inverter in
round 2 with the first of its taps.

Round 1 built the histogram SRAM's branch as in e18 (timed 0.204 ns) and
the power SRAM's tap joined it (timed 0.146 ns with inv_8; inv_16 timed it
ahead of the earliest flop). Extracted in round 2 (eco_sram_taps_2.txt),
before and after sizing:

============  ================================  ===========  ==========  =========
SRAM          Tap, branch inverter              Lead before  Lead after  Slew (ns)
============  ================================  ===========  ==========  =========
hist_ram[0]   buf_16 to buf_4, inv_8 to inv_16  0.176        0.181       0.097
power_ram[0]  buf_16 to buf_4, shared inverter  0.230        0.159       0.152
hist_ram[1]   buf_8 to buf_16                   0.166        0.170       0.049
power_ram[1]  buf_8                             0.181        0.181       0.071
hist_ram[2]   buf_16 to buf_8                   0.186        0.185       0.055
power_ram[2]  buf_16 to buf_8                   0.196        0.195       0.054
hist_ram[3]   buf_4                             0.183        0.183       0.082
power_ram[3]  buf_8                             0.200        0.200       0.061
result_ram    buf_8 to buf_4                    0.219        0.164       0.128
============  ================================  ===========  ==========  =========

Leads in ns over the mean flop at the slow corner, extracted, before the
round's other repairs; earliest flop 2.177 ns, mean 2.370 ns, lead aimed
at 0.183 ns.

The rest of the ECO, the trim, finishing and GDS stages ran to the end. The
finishing stage read setup met and hold +0.184 ns slow and +0.077 ns fast.
The project's checks on e19 (`make backend_checks`): hold buffer area
2.10%, utilization of the L 64.49%, and the routed floorplan check with
its clock, scan and notch items pass (the clock items follow the clock
through the branch's inverters and find it uninverted). The clock check:

======  ==============  ===========  ==============================================
Corner  Insertion (ns)  Skew (ns)    Misses
======  ==============  ===========  ==============================================
slow    2.828           0.652        skew, both modes; func: power_ram[0] leads by 0.135 ns
typ     1.951           0.527        none
fast    1.419           0.432        none
======  ==============  ===========  ==============================================

At the slow corner beam 0's histogram SRAM leads by 0.174 ns and the power
SRAM by 0.135 ns; the other seven lie between 0.165 and 0.196 ns. The skew
miss comes from the estimator's gated tree, not from the branch: against
e15, 23 of u_est's flops arrive more than 0.05 ns later (up to +0.109 ns)
and 49 flops lie beyond 2.719 ns (one in e15), while the lanes move by
+0.009 ns on average. The latest flop, power_bank[109], is 0.100 ns later:
its path is e15's cell for cell, and the input of its leaf buffer
(clkbuf_leaf2_104 of est_clk) reads 0.068 ns later on the net
clknet_5_10 of est_clk, which runs in the south-east arm, 600 um and more
from the branch. The second round sized four taps differently from e15,
all in the north-west arm (beam 0's and beam 1's). Its repairs followed
timing that the branch had changed, so they may have touched other nets
than e15's in the south-east arm, and the router moves neighbouring wires
of the nets it routes again; which change moved this net was not traced.
e19 was not signed off. (Correction, from the record of e21: the
wires of clknet_5_10 of est_clk already differed from e16's after e19's
first round, in eco_1.odb, so the first round's routing moved it.)

6. e20: late leaves moved again in the trim stage (commit 85107f0, stopped)
===========================================================================

85107f0 ran the ECO's late-leaf move (flow/clock_tail.tcl) once more in
the trim stage, on the extraction of e19's ECO result: earliest flop
2.191 ns, latest 2.841 ns, 11 leaf buffers with flops beyond the 0.53 ns
window. Two moved (trim_clock_tail.txt); the others had no ancestor within
500 um that brings their flops inside the window. The moves took hold at
the fast corner to -0.091 ns before routing, and the trim stage repairs no
hold. e20 was stopped during the trim stage's incremental routing, and
1c72890 went back to fa78574's trim stage.

7. What stays open
==================

s11 signs off e16, with beam 0's two SRAM leads as the project's one
listed clock miss. The branch step (commits 09d3b23 and fa78574 on branch
sram-branch) brings beam 0's histogram SRAM into the band and its power
SRAM to 0.135 ns, but its layout e19 misses skew through the second ECO
round's rerouting of the estimator's clock wires. Before it can be signed
off, the ECO's last routing must leave clock nets that it has not changed
where they were (or the late-leaf move must come with a hold repair after
it), and the power SRAM needs about 0.03 ns more lead. The branch is not
merged into main, so that main's flow is the one that s11 signed off.

Noticed and left: the tap step's report names a shared inverter once per
tap; the first round's aim used the earliest flop of the round's input
(2.152 ns), which the branch's sources then moved to 2.177 ns.
