..
   ===========================================================================
   e05_first_signoff.rst            first complete layout and full sign-off
   ===========================================================================

=============================================
e05 and s02: first complete layout, sign-off
=============================================

e05 is the flow of commit 246db5f on the RTL of commit fa939fe, from the
floorplan on (synthesis unchanged), eight threads for every back-end stage.
It is the first run to reach a filled GDS with its seal ring. s02 is the
full `signoff run signoff/loksa_chip.toml -j 8 --record` on that GDS and its
database, in both modes and at every corner.

1. What changed ahead of e05
============================

The trial sign-off s01 of e04 read setup -2.886 ns where the flow's own
extraction of the same database read -2.095 ns. The sign-off's SPEF files
carry ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast
one, and its corners check says so::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
   capacitance times 1.12 and 0.88

The flow now scales wire capacitance the same way, in its estimates and in
each read of an extracted SPEF (flow/parasitics.tcl). On e05 the finishing
stage and the sign-off agree to the picosecond:

::

   final slow: setup WNS -1.808 TNS -150.949, hold WNS -0.005 TNS -0.005 ns   (finish.tcl)
   fail setup/func/slow_1p08V_125C: -1.8084 ns ... 265 of 24109 endpoints miss, by 150.9 ns in all

The other changes, each from a finding of s01 or e04:

=======================================  ==================================================
Change                                   Finding it answers
=======================================  ==================================================
repair_design on global-route            e03/e04 lost 1.8 ns between the global-route
parasitics                               estimate and extraction on buf_1 fanout nets
Cells LOCKED around the ECO's            e04 rerouted 4,659 nets after its ECO
legalization
Fill joined to the supplies after every  s01 grid: 257,724 supply pins of late fill
antenna round; trunk buffers joined in   and diodes on no net; the trunk's buffers
the finishing stage                      (dont_touch, skipped by global_connect)
Cross-domain scan paths bounded by       s01 constrained: no bound on the smp and spi
set_max_delay in func mode               to core crossings into two SCD pins
Shift-mode hold repair leaves SPI_MOSI,  e04: five delay cells on SPI_MOSI, three on
SPI_CS_N and RST_N alone                 RST_N, which broke the func mode's budgets
=======================================  ==================================================

A trial of the ECO with locked cells on e04's routed database (t05, nominal
parasitics) rerouted 1,015 nets. Its routing after the first antenna round
then stayed at 98 markers in one hot spot at the notch's inner corner
((1176, 1930) to (1200, 1956) um) for over 35 minutes in its fifth
guides-tiles iteration, and was stopped.

2. e05 stage by stage
=====================

==================  ===========  ===========  ==========  ======================================
Stage               Setup (ns)   TNS (ns)     Hold (ns)   Note
==================  ===========  ===========  ==========  ======================================
Placement           +0.023       0            --          87,004 cells, 57.7% of the L
Clock tree          -0.65        --           +0.09       mean flop 3.836 ns on estimates
Global route        -2.218       -283.8       -0.116      0 overflow, 17.81% of the resources
Global-route        -1.096       -5.85        +0.055      89 slew, 76 fanout, 25 cap repaired;
repair                                                    189 hold buffers
Detailed route      --           --           --          0 violations, 3 antenna rounds
Extracted           -2.546       -286.5       -0.073      fast corner hold -0.067
ECO estimate        -0.724       -8.88        --          75 buffers, 24 resized, 51 hold buffers;
                                                          514 nets rerouted, 3 antenna rounds
Final, extracted    -1.808       -150.9       -0.005      fast corner hold -0.127
==================  ===========  ===========  ==========  ======================================

Stage times: clock tree 13 min, routing 72 min, ECO 51 min, finish 2 min,
stream with fill and seal ring 6 min.

The ECO's estimate (-0.724 ns) did not hold once its nets were routed and
the layout extracted again (-1.808 ns). The worst path is a lane's power
carry chain, 9.1 ns of logic that its launch flop starts 0.41 ns after its
capture flop's clock::

   3.441  3.441  clock network delay (propagated)
   ...
   0.862 11.110 ^ _162350_/Y (sg13g2_o21ai_1)
   0.663 11.773 v _162368_/Y (sg13g2_a21oi_2)
  12.945         data arrival time
   3.034 11.508  clock network delay (propagated)
  -1.808         slack (VIOLATED)

3. The project's own checks on e05
==================================

=====================================  ==========================================  ======
Check                                  Result                                      Limit
=====================================  ==========================================  ======
Clock insertion, slow                  3.891 ns                                    3.5
Skew over core flops and SRAMs, slow   0.800 ns                                    0.6
Clock insertion and skew, fast         1.855 ns, 0.478 ns (passes)                 --
SRAM clock lead, slow                  -0.304 to +0.095 ns                         0.20 +- 0.05
Hold buffer area                       2.66% (2,797 cells, 45,696 um2)             8%
Utilization of the L                   65.62% with the tree and repair cells       68%
Scan shift, stitched and final         4 chains, 0 mismatches each                 --
Chains on the final database           4 chains of 2,857 and 2,858, 3 lockups      --
Four-state reset simulation            passes                                      --
=====================================  ==========================================  ======

The SRAM taps were set against the clock tree's placement estimate, which
read the mean flop arrival as 3.836 ns. Extracted, the flops arrive at
3.364 ns mean while the SRAM pins arrive at 3.27 to 3.67 ns, so five of
the nine SRAMs are clocked after the flops, not 0.20 ns ahead. The
estimate of the wide-rule tree nets on Metal4 and Metal5 is too slow by
about 0.47 ns, and the taps need to be set on extracted arrivals.

The floorplan check, run on the final database with its chain items, also
reports items that belong to placement: the utilization counts fill cells
(97.4%), the routing-layer item reads Metal2 as the lowest layer, and the
notch_wires item cannot run on routed nets (a Tcl error on the wire's
bounding box), so it fails. Its scan_flops item first refused the hold
delay cells that the shift mode's repair put on the SCAN_EN tree; it now
accepts them (commit ad01721), with a bad input of its own.

4. s02: the sign-off of the first stream
=========================================

s02 ran every check on e05 as streamed at first. All but the decks ended,
with these results (the same database is judged again in s03 below):

==============  ========  ===============================================================
Check           Result    Figure
==============  ========  ===============================================================
grid, ir        pass      the s01 grid and IR misses are gone
constrained     pass      the crossing scan paths now carry their bound
slack           fail      setup -1.8084 ns; func hold -0.127 ns (fast); shift hold
                          -1.362 ns (SPI_MOSI) and removal -1.569 ns (RST_N)
clocks          fail      clock-pin slew 153.9 ps at typical; scan_clk port skew 1.268 ns
electrical      fail      214 slew and 59 capacitance misses at the slow corner
antenna         fail      1 net, ratio 357.7
routing         fail      top_layer: the 42 port pins on the TopMetal2 bond pads
==============  ========  ===============================================================

Its DRC then reported over four million markers, almost all from the
stream's track fill::

   1971740 metal2_drw_Offgrid      1194176 metal3_drw_Offgrid
    881172 metal4_drw_Offgrid        11965 M3Fil.c
        87 M3.f    62 M2.f    50 M4.f    28 M3.b

Reading that report took the sign-off's process to 30 GB, and the kernel
stopped it (``Out of memory: Killed process 314 (python3)``) before DRC and
LVS reported. The strips' ends had been trimmed by 2 nm, off the 5 nm grid.
``Region.sized(0, -d)`` without its mode did not shrink the Metal3 room along
y, so those strips stood 0.1 um too close to filler and metal, and no rule
kept strips 0.60 um from metal wider than 10 um (Mn.f, beside the pad ring).
Commit 0e591f4 mends all three. A probe of the new stream (g02, the same
DEF) finds no strip coordinate off the grid and no strip within 0.42 um of
filler on Metal2 to Metal4, where the first stream had 1,011,772 and 11,797.

5. s03: the full sign-off of e05
================================

s03 is the full `signoff run signoff/loksa_chip.toml -j 8 --record` on e05
with the stream of commit 0e591f4 (the gds stage alone ran again). It took
about 75 minutes, DRC being the longest (4,401 s) and LVS next (2,784 s),
and ended::

   SIGNOFF FAIL loksa_chip (not signed off): 23 passed; failed: drc;
   open: routing, antenna, slack, clocks, electrical

LVS passes (26 of 26 items). The timing, electrical, antenna, clock and
routing items are as in s02 and stood in signoff/pending, so they read OPEN.
DRC found, besides 823 Pad.fR markers that it does not count (inside the
bond pads and their I/O cells):

::

   fail rule/M2.f: 62 of '5.17. M2.f Min. space of Metal2 lines if, at least one
        line is wider than 5.0 um and the parallel run is more than 10.0 um is 0.6 um'
        at (468.79, 101.43) ...
   fail rule/M3.f: 36 ...   fail rule/M4.f: 48 ...
   fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
        (different net) is 1.8 um' at (1654.31, 880.74)

The Mn.f markers lie beside the pad ring's corners and the pads' wide
metal. The stream keeps its strips 0.60 um only from metal wider than
10 um, while the deck counts lines wider than 5 um. These items and the
NW.b1 marker were added to signoff/pending after s03, so its verdict is
FAIL and not OPEN; no sign-off has run since to show them as open.

=====================  =========================  ==========================
Figure                 s03                        s01 (e04 before the ECO)
=====================  =========================  ==========================
setup (func, slow)     -1.8084 ns, 265 endpoints  -2.886 ns, 620 endpoints
worst hold or removal  -1.5692 ns (shift, RST_N)  -0.847 ns recovery (func)
power                  85.45 mW                   83.2 mW
cell area              1,720,597 um2              1,703,870 um2
placed cells           105,023                    103,879
wire length            5.776 m                    5.697 m
DRC                    146 markers, 1 NW.b1       not run
LVS                    pass                       not run
=====================  =========================  ==========================

6. What was not done
====================

A trial of sizing-only setup repair on the final database (t06) stopped in
repair_timing with signal 11 and gave no figure. The SRAM taps, the setup
closure and the Mn.f spacing of the stream are the next changes; none of
them has been run.

