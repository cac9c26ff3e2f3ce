..
   ===========================================================================
   e01_gates_and_trials.rst            clock-gate enables, trials of fill,
                                       ECO and sign-off
   ===========================================================================

==========================================================
e01, f01, t01 and x01: clock-gate enables and the trials
==========================================================

These runs came between c03 and the full run e02. Each changed the RTL,
the flow or the sign-off configuration that e02 was built with.

1. e01: the estimator's clock-gate enable
=========================================

c03 missed setup after the tree by 1.56 ns at the estimator's clock gate:

::

   Startpoint: u_core.u_btrack.found[0]$_DFFE_PN0P_
   Endpoint: u_core.u_est_cg.u_icg (rising clock gating-check end-point clocked by core_clk)
      3.61    3.61   clock network delay (propagated)
      ...
      2.58   10.40 v _228720_/Y (sg13g2_nand4_1)
      0.19   10.60 v u_core.u_est_cg.u_icg/GATE (sg13g2_slgcp_1)
      1.37    9.85   clock network delay (propagated)
     -0.68    9.10   library setup time
     -1.50   slack (VIOLATED)

The gate roots the estimator's subtree, so its clock arrives 2.2 ns before
the flops that launch into its enable, and the bottom track's whole busy
term (found flags, done and sent bits through four levels and a 2.6 ns
wire) fed it. The fix (commit 473a4e0): the bottom track opens the
estimator's gate only from its CORDIC request and a non-zero count of
results in flight, both register outputs. Bench and mutants unchanged
(12 runs pass; 26 of 30, 14 of 20, the same ten survivors).

e01 ran that RTL to the tree: placed WNS -0.203 ns, TNS -0.997 ns; after
the tree -0.87 ns, TNS -2.26 ns, now at the lanes' gates:

::

   Startpoint: u_core.g_lane[1].u_lane.a_valid$_DFF_PN0_
   Endpoint: u_core.g_lane[1].u_lane_cg.u_icg
      2.01   10.24 v _230260_/Y (sg13g2_nand4_1)
     -0.87   slack (VIOLATED)

repair_timing leaves gating checks alone, so the remedy is structural
(commit fa939fe): each clock gate takes its unit's own busy term through a
register on the free clock, together with the terms from other units,
which open the gate directly. A unit's busy term changes only on an edge of
its own gated clock, so the registered term is 1 whenever busy is; the gate
opens for every edge it did before and for one more after the unit goes
idle (the specification, section 4.1). Bench 12 of 12 runs, mutants 26 of
30 and 14 of 20, same ten survivors; coverage 99.4% of lines and 98.1% of
branches.

The latest flop of e01 sat at 4.06 ns (slow, late derate). Its path showed
an early-leaf balance buffer (sg13g2_buf_4) left by insert_buffer near the
tree's driver, driving the long wire to its flop in 0.72 ns. The leaf
buffers now stand at their flops' centroid (commit bc5c095), and the
trunk lost its middle repeater (992 um of trunk at a 1000 um step, 0.2 ns).

2. f01: fill density on the b01 layout
======================================

The b01 layout was streamed again with the new fill of commit 90984ad and
read with the kit's density deck alone (run_drc.py --density_only, 27
minutes on one thread).

=========================  ================  ==================
Rule                       Old fill (b01)    New fill (f01)
=========================  ================  ==================
GFil.g GatPoly, global     14.2% (min 15)    passes
M2.j Metal2, global        29.5% (min 35)    passes
M2Fil.h 800 um windows     14 fail           11 fail, 14.2 to 24.3%
M3Fil.h 800 um windows     13 fail           6 fail, 19.0 to 22.2%
M4Fil.h 800 um windows     10 fail           1 fails, 24.4%
M5Fil.h 800 um windows     6 fail            none
=========================  ================  ==================

The failing windows lie over the routed standard-cell area. There, Metal2
covers 13.7% and its fill 0.5% of the centre window: the router spreads
the Metal2 and Metal3 wires so evenly that no gap reaches the 1.84 um that
the narrowest fill (1 um wide, 0.42 um from each wire) needs. Fill alone
does not close these windows; they stand as a deck miss.

3. x01: the hold ECO on the b01 database
========================================

flow/eco.tcl was tried on the routed b01 database (four threads). Hold
repair alone: 7 hold buffers, 123 nets rerouted, 0 router violations.
With repair_design added (commit bc5c095): 167 slew, 116 fanout and 101
capacitance violations found, 26 cells resized and 234 buffers inserted,
12 hold buffers, 2,192 nets rerouted. The first version also tried setup
repair there; it stopped with

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer9670/X' ...

so setup is repaired before routing only.

4. t01: a trial sign-off on the b01 layout
==========================================

`signoff run --only timing,layout,decks` on the b01 database with the f01
GDS, under the constraints of commit fa939fe. The netlist and RTL checks
were not run (the database is of older RTL). What it showed, and what
followed:

============  ===========================================================  ===========================================
Check         Tool's line (shortened)                                      Follow-up
============  ===========================================================  ===========================================
sdc           input_delay/func: SMP_D[0] ... [3.208, 15.21] ns against     Budgets now count from the clock pin
              the pin edge (min at most 2, max at least 14)                (commit 7b1edf8)
electrical    fanout: clkbuf_0_u_core.sck/X 32 (at most 8)                 Clock nets split to 8 before routing
electrical    capacitance: u_pad_ENS_READY/pad 1e+04 fF (at most 2095);    [[timing.macro_pin]] for the twelve output
              slew: u_pad_SPI_MISO/pad 2.446 ns (at most 1.2)              pads; repair_design in the ECO for the rest
              u_core.result_ram.u_macro/A_DOUT[38] 209 fF (at most 64)
routing       top_layer: 42 nets above Metal5: CLK on TopMetal2 ...        The port pins are the kit's bond pads on
                                                                           TopMetal2: a limit item, see the README
grid          6 supply pins on no net: clk_trunk_09608/VDD ...             b01's flow; the flow connects after every
                                                                           insertion since
power, ir     yosys: Cannot add cell \clk_balance_09609 because a signal   b01's flow named nets as cells; the clock
              with the same name was already created                       step has used distinct net names since
slack         hold/func/slow: -0.132 ns at hist_ram[3] A_DIN[54];          The ECO stage; setup and recovery of the
              setup -3.22, recovery -1.35 (b01's older RTL)                current RTL are judged in e02
clocks        slew/func/typ: 203.72 ps (at most 150), 6 pins               Judged again in e02
============  ===========================================================  ===========================================

Passed on the trial: placement, antenna (the kit's pads and bond pad have
no ANTENNAGATEAREA, so their inputs are not checked), corners, constrained,
exceptions (with the note that the multicycle paths to the transmit outputs
and the false path to the SCD pins need the project's proof: the testbench
checks the four-cycle step, and the specification, section 9.3, gives the
proof for SCD), macros.

5. e02: the full run, stopped before the GDS
============================================

e02 is the RTL of commit fa939fe (both clock-gate changes) with the flow of
commit ee6339f, eight threads.

=====================================  ==========  ==========
Figure                                 Slow        Fast
=====================================  ==========  ==========
Placed setup WNS / TNS (ns)            +0.014 / 0  --
Setup after the tree (ns)              -0.39       --
Latest flop arrival after the tree     3.97 ns     --
Global-route setup before repair (ns)  -3.186      0.000
Global-route setup after repair (ns)   -0.364      0.000
Global-route hold after repair (ns)    +0.006      +0.050
Global-route overflow                  0           --
Detailed-route violations              0           --
=====================================  ==========  ==========

A fresh clone at commit b6fa963 reproduced the placement (setup WNS
+0.007 ns in CI; the run above read +0.014 ns at the end of repair).

The worst path after the tree was the estimator's gate again, now from
est_start (a nand4_1 taking 2.46 ns on the wire to the gate); the ECO stage
gained a buffer beside such drivers (commit c4bf9e1), not yet run on e02.

The first route of e02, with adjustments of 0.50, 0.40, 0.15 and 0.15,
stopped after 100 iterations:

::

   Metal2   600211   199750   33.28%   1 / 2 / 191
   Metal3   879267   293778   33.41%   8 / 1 / 321
   Metal4  1037122   165476   15.96%   2 / 3 / 383
   Metal5  1234186   176765   14.32%   8 / 1 / 302
   Total   3750786   835769   22.28%  19 / 7 / 1197
   [ERROR GRT-0116] Global routing finished with congestion.

659 of the congestion report's entries were gcells of no capacity over the
power memory of the north-west stack (x 500 to 1150 um, y 1950 to
2010 um): the SRAMs block Metal1 to Metal4, so no vertical track crosses a
stack, and nets between its two channels go round its end. A global route
of the placement before the tree overflowed alike (4,385 after three
iterations), so the cause is the placement, not the tree; dropping the
tree's wide rule made it worse (6,186), and half-density blockages over the
channels cost 1.5 ns of setup at placement. With adjustments of 0.40, 0.30,
0.05 and 0.05 global routing converged in 13 iterations (2 min 2 s).

Detailed routing then ended with 0 violations. The first antenna round
found 108 violations and stopped with

::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_trunk_net_111822

since the trunk, one buf_16 over 1 mm now, is dont_touch. The antenna
rounds now lift dont_touch while they run (commit b6fa963). The rerun of
the route was stopped to free the machine; e02 has no GDS, and no full
sign-off run was made on it.

A trial of the same back end on the d01 tree (RTL of commit 34ed5df) routed
with 0 detailed-route violations; its ECO stage then stopped in global
routing with

::

   [ERROR GRT-0183] Net net23042: heap underflow during 3D maze routing.

after GRT-0273 had dropped the wide rule of a lane clock net, the case that
'signoff help closing' answers with taking the tree's non-default rules off
before repair. That is not done yet.
