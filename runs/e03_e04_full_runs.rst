..
   ===========================================================================
   e03_e04_full_runs.rst            the first full runs to GDS and sign-off
   ===========================================================================

===============================================
e03 and e04: full runs to GDS and the sign-off
===============================================

Both runs start from the RTL of commit fa939fe (unchanged since) on a clean
build folder, eight threads for every back-end stage. e03 is the flow of
commit 6ac5d5a through the clock tree, with the routing, ECO and stream of
commit a58bd15; e04 is the flow of commit 1ea2a2e from synthesis on.
Placement is the same in both (setup WNS +0.014 ns, TNS 0 at the end of
placement repair).

1. e03: the tree without repeaters, and the extracted setup
============================================================

The clock tree stage gave a mean flop arrival of 3.794 ns and a latest flop
at 3.98 ns, with 8,475 leaf balance buffers. The tree itself reaches most
flops at 2.9 to 3.1 ns; the rest is chains of up to eight buf_4 that bring
every early leaf group up to the latest flop less 0.30 ns. The latest flops
were lane 1's write-data registers beside beam 3's histogram memory:

::

   clkbuf_6_42_0_u_core.g_lane[1].lane_clk/X (sg13g2_buf_16)   0.42   3.15
   clkbuf_leaf_228_u_core.g_lane[1].lane_clk/X (sg13g2_buf_16)  0.78   3.93
   u_core.g_lane[1].u_lane.hist_din[127]$_DFF_PN0_/CLK                  3.93

The level-6 buffer stood at (1824, 1365) um and its leaf buffers at
(2156 to 2367, 612 to 665) um: 1.1 mm of wire on one net. The clock stage
now puts repeaters on such nets (commit a58bd15, see e04).

Global routing converged with no overflow; after its repair the slow corner
read setup -0.364 ns (TNS -1.11) and hold +0.006 ns, the fast corner hold
+0.050 ns. Detailed routing ended with 0 violations after three antenna
rounds.

Extracted (the ECO stage's first session), the slow corner read setup
-3.126 ns (TNS -195.3) and hold -0.255 ns, the fast corner hold -0.091 ns.
The worst path ran through two buf_1 fanout buffers that global routing had
estimated lightly:

::

   u_core.g_lane[1].u_lane.g_update[0].read_long[3]$_DFF_PN0_/Q   0.620   3.783
   fanout7757/X (sg13g2_buf_1)    8 loads  0.321 pF  slew 1.657   1.324   5.111
   fanout7756/X (sg13g2_buf_1)    7 loads  0.365 pF  slew 1.883   1.629   6.747
   _254481_/Y (sg13g2_nor2_1)     3 loads  0.263 pF  slew 3.415   3.295  10.313
   ...
   u_core.g_lane[1].u_lane.g_update[0].pending_long[16]$_DFFE_PN0P_/D     13.993

A trial on the same routed database and SPEF (not routed afterwards):
electrical repair alone took the slow setup slack to -1.68 ns, and setup
repair by resizing and pin swaps alone (no buffering, which fails on a routed
database with RSZ-0074) to -0.64 ns, TNS -3.6 ns, 19 endpoints left, all at
registers of SRAM read data. Both went into the ECO stage (commit 1ea2a2e).

e03's own ECO (electrical and hold repair only: 219 buffers, 43 hold
buffers, 4,220 nets to route again) then stayed in
``global_route -end_incremental`` for over 80 minutes on one thread without
a line of output. It was stopped; e03 has no GDS and no sign-off run. e04's
ECO, with 4,659 nets, passed the same step in minutes, so the cause was not
found.

2. e04: repeaters, ECO setup repair, track fill
===============================================

Clock tree: 38 repeaters on 28 long tree nets, 19 balance buffers ahead of
the gates, 6,993 leaf balance buffers (8,475 in e03). Mean flop arrival
3.693 ns, latest flop 3.87 ns (lane 1's write-data registers again: the
repeaters shortened the wire delay, but the path from lane 1's gate to them
stays about 1.8 ns long). Setup after the tree -0.26 ns (e03: -0.39 ns),
hold +0.10 ns.

Global routing: no overflow, 17.8% of the capacity used; after its repair
setup -0.300 ns (TNS -0.615), hold +0.064 ns slow and +0.053 ns fast.
Detailed routing: 0 violations after three antenna rounds (260, 192, 13 and 1
diodes), 5,697,113 um of wire and 746,116 vias.

ECO, extracted: slow setup -2.095 ns (TNS -125.3), hold -0.062 ns; fast hold
-0.116 ns. Electrical repair (136 slew, 100 fanout, 53 capacitance
violations; 23 cells resized, 218 buffers) left setup WNS unchanged and TNS
at -97.3; setup repair by sizing (83 cells up, 30 pin swaps) took it to
-0.254 ns, TNS -1.917; 73 hold buffers; 4,659 nets routed again.

The ECO's first detailed routing ended with 0 violations. Its first
antenna round found 78 violations and added 191 diodes, and the detailed
routing after it went from 7,053 violations to 89, 47, 10, 4 and 2, and then
stayed at 2 through the router's stubborn-tile iterations. After 24 minutes
without a new line at the 60th of those the run was stopped (stage eco,
about 2 h 45 min in). e04 therefore has no final database and no GDS, and no
full sign-off run was made in this session. Each antenna round routes the
whole design again; limiting the router's iterations in those rounds, or
protecting the ECO's new nets before the first routing, is left for the next
run.

3. s01: the sign-off's timing and layout checks on e04 before the ECO
=====================================================================

``signoff run --only timing,layout`` on e04's routed database before the
ECO (``-D layout=.../e04/route``), six jobs, six minutes. It is not the full
run: the function, logic, deck and project checks were left out, and the
database lacks the ECO's repair, fill connection and final supply
connection. What it found, and what each item needs:

============  ===========================================================  ===========================================
Check         Tool's line (shortened)                                      Cause or follow-up
============  ===========================================================  ===========================================
grid          257,724 supply pins on no net (fill cells, trunk buffers,    The routing stage writes its database before
              antenna diodes)                                              global_connect; the ECO and finishing stages
                                                                           connect them (not yet checked)
grid          connected/VSS: 84 pins cut off: clk_leaf_412516007/VSS,      One row at y 1776 um, x 1795 to 2475 um:
              clkbuf_leaf_126_u_core.est_clk/VSS and 82 more               the grid generator dropped its top rail,
                                                                           which met the notch's Metal1 obstruction.
                                                                           The obstructions now start 1 um higher
                                                                           (commit 6030245); a grid-stage trial has
                                                                           the rail and both nets connected
ir            error: currents of clk_trunk_111823 and 207 more cannot be   Follows from the unconnected supply pins
              counted
antenna       net1565 on Metal3 at _250797_/B2, ratio 213.5 (at most 200)  For the ECO's antenna rounds
electrical    slow: 642 slew, 110 capacitance pins over; worst             Long wires behind buf_1 fanout buffers; the
              fanout5577/A 5.311 ns, fanout7936/X 507 fF; typ and fast:    ECO's electrical repair (218 buffers, 23
              SRAM data inputs of beam 2 at 1.2 ns, A_DOUT at 182 fF       cells resized) is not yet judged
slack         setup/func/slow -2.886 ns (620 endpoints); recovery/func/    Setup: the ECO's sizing (-0.254 ns on its
              slow -0.847 ns from u_rst_core.stage[1] (211 endpoints);     own estimate). Recovery: the core reset's
              hold/func -0.094 to -0.098 ns at result_ram inputs;          tree, open. Hold: the ECO's 73 buffers.
              hold/shift -0.108 to -0.173 ns (SCD pins, SPI_MOSI);         Removal in shift from RST_N: open
              removal/shift -0.30 to -0.32 ns, RST_N to
              u_rst_por.stage[1]
constrained   crossings/func: smp_clk to core_clk and spi_clk to core_clk  The false path to the SCD pins (specification
              have no bound on the paths to the SCD pins of                section 9.3) overrides a bound; the tool asks
              u_smp.read_bin[2] and u_regs.buf_ens[5]                      for set_max_delay -ignore_clock_latency there.
                                                                           Open: a constraint change reruns every stage
clocks        port_skew/shift/slow/scan_clk 1.2048 ns (at most 1.2),       Open
              23 port registers over
routing       top_layer: 42 nets above Metal5 (CLK, RST_N, ... on the      The port pins on the kit's TopMetal2 bond
              kit's TopMetal2 bond pads)                                   pads; the locked limit cannot be met by a
                                                                           padded chip (a pending row once a full run
                                                                           lists it)
============  ===========================================================  ===========================================

Passed: placement, macros, parasitics, corners, sdc, exceptions, power
(83.2 mW at 8.474 ns). Figures: die 8.080 mm2, core 4.481 mm2, cell area
1.704 mm2, wire 5.697 m.

4. Track fill
=============

The stream (flow/gds.py, commit a58bd15) now puts 0.2 um strips of drawn
Metal2 to Metal4 on free routing tracks, after the filler squares. It was
run only on a placed database without wires (trial g01: 196,450, 171,822
and 138,676 strips on Metal2, Metal3 and Metal4, 1.5 minutes); its density
and its deck results on a routed layout are not yet measured.
