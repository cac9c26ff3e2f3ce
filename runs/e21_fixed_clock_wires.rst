..
   ===========================================================================
   e21_fixed_clock_wires.rst        ECO routing with fixed clock wires
   ===========================================================================

==========================================================
e21: ECO routing with the unchanged clock wires held fixed
==========================================================

1. Why
======

e19 brought beam 0's histogram SRAM into the lead band but missed skew
(0.652 ns at slow) because a net of the estimator's gated tree,
clknet_5_10 of est_clk, was routed again by the ECO. Comparing the wires
of every clock net in e16's and e19's ECO databases (decoded entry counts
of each net's wire, read with OpenROAD on both databases) shows that this
net's wire already differed after e19's first round (eco_1.odb: 774
entries in e16, 897 in e19) while its pins, cells and places were e16's.
It was therefore moved by the router's repair iterations beside the nets
that the first round changed, not by the second round as the record of e16
to e20 says. 29 clock nets differed between the two first-round databases.

2. What e21 changed (branch sram-fixed, not merged)
===================================================

- d0af202: before each ECO route, every clock net whose pins are unchanged
  has its wire written again with FIXED paths (flow/eco_route.tcl,
  set_wire_type), which OpenROAD's detailed router reads as a fixed net.
  On e16's ECO database the rewrite of 6,042 clock nets took 1.4 s, and
  the NETS section of the DEF written before and after is the same line
  for line once FIXED reads ROUTED. A route that rewrites a fixed net
  stops the round. The same commit bounds the SRAM tap aim by the skew
  limit (no SRAM pin more than 0.56 ns ahead of the latest flop) instead
  of 0.01 ns behind the earliest flop, and keeps a tap within 0.02 ns of
  the aim in the second round.
- 2877a7f: the first try aimed every tap at 0.150 ns, since before the
  first round's late-leaf move the latest flop lay 0.710 ns after the
  earliest (2.862 ns); the latest flop now counts at most 0.55 ns after the
  earliest. With that, round 1 aimed at 0.200 ns and built e19's branch
  again (histogram SRAM timed at 0.204 ns, power SRAM joining at 0.146 ns).
- 6fc7f36 and 34a2660: a fixed clock net that a routing violation names is
  released and routed again.

Each try ran `make gds NUM_THREADS=8` on a copy of e16's stages up to
routing (same input stamps).

3. Result: stopped in the first ECO round
=========================================

With 6,013 clock nets fixed, the first round's detailed route ended after
40 iterations with two Metal2 shorts between the fixed leaf net
clknet_leaf_157 of lane 1's clock and net19213, a net that the round
added, at (2130.62, 1377.46) to (2130.82, 1377.75) um, where the routed
database had filler cells. Released with its wires (written as ROUTED),
the leaf net kept the shorts through 40 more iterations. With its wires
destroyed (34a2660), the shorts were still reported after the antenna
rounds and the round stopped with ``nets are left without a detailed
route`` (256 nets). No layout came out of e21; no figure of it stands
beside e16's.

OpenROAD's detailed router source, as read in a public copy that may not be
the installed version, turns every rip-up-all iteration into an
incremental one as soon as one net is fixed. That would explain why
neither release cleared the shorts, but it was not confirmed on the
installed router.

4. What stays open
==================

Beam 0's two SRAM leads stay the listed miss of s11 (0.027 and 0.026 ns).
Attempts so far: a tap moved across the stack (e14), a buffer branch (e17),
inverter branches (e18, e19, which met the leads but not skew), a
late-leaf move in the trim stage (e20), and fixed clock wires in the ECO
routing (e21, stopped on routing shorts). A next try would fix only the
clock nets away from the round's new cells, or route the round's new nets
first with every clock net fixed and then release all of them for the
router's last iterations. Not run: a sign-off of any layout after e16.
