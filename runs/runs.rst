..
   ===========================================================================
   runs.rst            table of the runs that decided something
   ===========================================================================

====
Runs
====

Each row below is a run that decided something. Figures are at the slow
corner (1.08 V, 125 C) in the func mode with 5% OCV and 0.25 ns setup
uncertainty, with ideal clocks before the clock tree. Hold, global-route
overflow and DRC are given once the flow reaches them. Cell area is the
standard-cell area without macros. A record of each run follows the table.

=====  ========  ===========  =========  ==========  ======  =========  =====  ==============  =========================================
Run    Commit    Stage        WNS (ns)   TNS (ns)    Hold    Overflow   DRC    Cell area um2   Note
=====  ========  ===========  =========  ==========  ======  =========  =====  ==============  =========================================
r01    cb536d6+  synthesis    --         --          --      --         --     1,287,893       NUM_LANES 4: 89,613 cells
r01    cb536d6+  synthesis    --         --          --      --         --     1,168,719       NUM_LANES 2: 79,975 cells, chosen
r02    c9236df   bench        --         --          --      --         --     --              11 runs pass, beam_msps 4.0, 41 cycles
p01    b7af1fe-  placement    -8.645     -1,882      --      --         --     1,295,890       first placement, units still changing
p02    b7af1fe-  placement    -3.912     -407.7      --      --         --     1,395,067       design repair only
p03    b7af1fe   placement    -0.173     -0.29       --      --         --     1,397,623       setup repair, RTL fixes of p02
b01    3162025-  GDS          -2.25      -85.1       -0.136  0          0      about 1.4 M     trial on an earlier placement, extracted
c01    3162025-  clock tree   --         --          -0.009  851        --     --              insertion 3.906 ns; global route stopped
c02    bc71766   clock tree   -1.50      -1.83       -0.018  872        --     --              insertion 3.915 ns; global route stopped
c03    d696387   routing      -1.56      -1.69       -0.006  0          --     --              global route only, no overflow; skew 0.387
e01    473a4e0   clock tree   -0.87      -2.26       +0.09   --         --     --              estimator gate fixed; lane gates set setup
t01    fa939fe   sign-off     -3.22      --          -0.132  --         --     --              trial on the b01 layout: timing, layout, decks
e02    ee6339f   routing      -0.364     -1.11       +0.006  0          0      --              placed +0.007; detailed route 0; stopped in antennas
e03    a58bd15-  ECO          -3.126     -195.3      -0.255  0          0      --              extracted after routing; ECO stopped in global route
e04    1ea2a2e   routing      -0.300     -0.615      +0.053  0          0      --              repeaters; extracted -2.095; ECO stopped at 2 DR markers
s01    1ea2a2e   sign-off     -2.886     --          -0.323  --         --     1,703,900       timing and layout checks on e04 before the ECO
t05    b550304   ECO          --         --          --      --         98     --              locked ECO on e04: 1,015 nets; routing stalled
e05    246db5f   GDS          -1.808     -150.9      -0.127  0          0      1,720,597       first filled GDS; corner-scaled parasitics
s02    246db5f   sign-off     -1.808     -150.9      -1.569  --         4.0 M  1,720,597       killed for memory reading its DRC report
s03    0e591f4   sign-off     -1.808     -150.9      -1.569  --         147    1,720,597       full run, both modes: FAIL (drc), LVS pass
m01    3254007   clock check  --         --          --      --         --     --              e05's clock stages: 1.02 ns of balance
t07    71fe6d7-  clock tree   -0.64      --          +0.10   --         --     --              gate feeds: insertion 2.776 ns estimated
e06    3254007+  routing      -0.301     -1.49       +0.052  0          --     --              calibrated estimate; stopped in detailed route
y01    fd73c1e-  synthesis    --         --          --      --         --     1,155,166       ABC without wire loads: worst 5.214 ns
d01    ad9c4c9   DRC          --         --          --      --         1      --              e05 restreamed: Mn.f 146 -> 0
e07    f7f1d8f+  GDS          -2.184     -50.5       -0.294  0          0      1,620,399       insertion 2.554, skew 0.701; SRAM reads
q07    f7f1d8f+  sign-off     -2.184     -44.8       -0.294  --         --     1,620,399       timing, clocks, electrical, antenna only
e08    5548619   GDS          -3.170     -744.6      +0.025  0          0      1,650,574       insertion 2.925, skew 0.810; ECO lost 3.2 ns
s04    5548619   sign-off     -3.170     -105.9      -0.015  --         0      1,650,574       full run on e08: FAIL, DRC clean, LVS pass
r03    3ab54f2   bench        --         --          --      --         --     --              mutants 30 of 30, 16 of 20; 4 not visible
x02    5ea3ae1   ECO          --         --          --      --         --     --              e08's ECO loss: buf_1 fanout splits untimed
g02    16a258b-  routing      -1.48      -320.6      --      0          --     --              e08 global routes, fitted layer C
x03    5ea3ae1   clock check  --         --          --      --         --     --              e08's skew tail: u_est and lane channels
e09    16a258b   GDS          -1.504     -26.31      +0.042  0          0      1,673,400       fitted C, reset trees; skew 0.690 slow
s05    eee54ef   sign-off     -1.504     -26.31      -0.027  --         0      1,673,400       full run on e09: FAIL, recovery met
r1     eee54ef   release      -1.504     -26.31      -0.027  --         0      1,673,400       --release on e09: FAIL, slack and electrical
e10    b847e9b   GDS          0.000      0.000       +0.077  0          0      --              two ECO rounds, shift hold step; skew 0.701
e11    80a5f86   GDS          -0.007     -0.007      +0.075  0          0      --              late clock leaves moved; skew 0.637 slow
s06    2b72192   sign-off     -0.007     -0.007      +0.079  --         --     --              on e11: 1 setup endpoint, 5 SRAM pins; stopped in DRC
e12    b868743   GDS          +0.296     0.000       +0.079  0          0      --              trim stage on e11's ECO; skew 0.625 slow
s07    b868743   sign-off     +0.296     0.000       +0.079  --         --     --              on e12: only pending rows over nothing; stopped
s08    d0a639d   sign-off     +0.296     0.000       +0.079  --         0      1,675,052       on e12, pending empty: SIGNOFF PASS, 29
r2     d0a639d   release      +0.296     0.000       +0.079  --         0      1,675,052       --release on e12: SIGNOFF PASS, 30; release 1.0
e13    f38445f   GDS          0.000      0.000       +0.077  0          0      1,675,020       clean build; skew 0.625 slow, as e12
s09    f38445f   sign-off     0.000      0.000       +0.077  --         0      1,675,020       make signoff on e13: SIGNOFF PASS, 29
e14    0015029   ECO          -0.239     -0.418      -0.061  --         --     --              round 2 before repair; 0.51 ns tap slew
e15    8dbb501   GDS          0.000      0.000       +0.076  0          0      --              150 um tap moves: skew 0.566 slow
s10    8dbb501   sign-off     0.000      0.000       +0.076  --         0      1,674,635       on e15: SIGNOFF PASS, 29
e16    7db6084   GDS          0.000      0.000       +0.076  0          0      1,674,635       make signoff from a clean clone; = e15
s11    7db6084   sign-off     0.000      0.000       +0.076  --         0      1,674,635       make signoff on e16: SIGNOFF PASS, 29
e17    f2392c2   ECO          -0.330     -0.758      -0.012  --         --     --              buffer branch: leads 0.124, 0.019; stopped
e18    2cf2692   ECO          -0.140     -0.218      +0.031  --         --     --              inverter branches: 0.192, 0.030; stopped
e19    09d3b23   GDS          0.000      0.000       +0.077  0          0      --              shared branch: 0.174, 0.135; skew 0.652
e20    85107f0   trim         0.000      0.000       -0.091  --         --     --              late leaves in trim: hold; stopped
e21    34a2660   ECO          --         --          --      --         --     --              fixed clock wires: Metal2 shorts; stopped
e22    c479477   GDS          0.000      0.000       +0.076  0          0      1,674,635       make gds, empty build folder; = e16
r3     564ad43   release      0.000      0.000       +0.076  --         0      1,674,635       --release on e22: SIGNOFF PASS, 30; release 1.1
v01    564ad43-  ECO          0.000      0.000       +0.040  0          --     --              ECO rev. 1 trial on e22's route.odb; stopped
v02    6892cf8   GDS          -0.542     -17.69      +0.051  0          0      --              make eco_flow on e22: 685 cells; setup miss
v03    6892cf8+  ECO          -0.542     -17.69      +0.051  --         --     --              round 3 trial, start cells held: RSZ-0074
v04    91fc510   GDS          0.000      0.000       +0.063  0          0      --              legal-place hook-ups: setup met; A_MEN slew
v05    140fd36   GDS          0.000      0.000       +0.063  0          0      1,684,970       SRAM-input buffers; chains 2945..2942
s12    140fd36   sign-off     --         --          --      --         --     --              make signoff, levels side by side: OOM
k01    140fd36   record       0.000      0.000       +0.055  --         --     1,684,970       --record --only on v05: 17 figures
r4     d79c876   release      0.000      0.000       +0.055  --         0      1,684,970       --release on v05: SIGNOFF PASS, 31
v06    ece71ef   GDS          0.000      0.000       +0.053  0          0      1,684,894       chains within one; one Q at 368.6 fF
r5     ece71ef   release      0.000      0.000       +0.053  --         0      1,684,894       --release on v06: SIGNOFF FAIL, electrical
v07    b05d809   GDS          0.000      0.000       +0.053  0          --     --              scan wire costed, buffered; no sign-off yet
e23    19764dd   GDS          0.000      0.000       +0.076  0          0      1,674,635       make gds, empty build folder; = e22
s13    70d8ac5   release      0.000      0.000       +0.076  --         0      1,674,635       make signoff_chip --release: PASS; OPEN
v08    70d8ac5   GDS          0.000      0.000       +0.051  0          --     --              make eco_flow on e23, v07's scripts
r6     70d8ac5   release      0.000      0.000       +0.051  --         0      1,685,039       --release on v08: SIGNOFF PASS, 31; rel. 1.2
e24    3a2e8eb   GDS          0.000      0.000       +0.076  0          0      1,674,635       make gds, empty build folder; = e22
v09    2b4bbc2-  placement    --         --          --      --         --     --              ECO rev. 2: one new net left unrouted
v09    7919b73   GDS          0.000      0.000       +0.047  0          --     --              make signoff's ECO flow: ECO revision 2
s14    7919b73   sign-off     0.000      0.000       +0.076  --         0      1,674,635       make signoff's chip level: PASS; OPEN
r7     00ff207   sign-off     0.000      0.000       +0.047  --         --     --              ECO level, --record: SIGNOFF FAIL, electrical
v10    6f75be4   GDS          0.000      0.000       +0.054  0          --     --              make signoff's ECO flow: shift-mode sizing
s15    6f75be4   sign-off     0.000      0.000       +0.076  --         0      1,674,635       make signoff's chip level, --release: PASS; OPEN
r8     6f75be4   sign-off     0.000      0.000       +0.054  --         0      1,685,804       make signoff's ECO level, --release: PASS; OPEN
r04    6f75be4   bench        --         --          --      --         --     --              ECO bench: 30 of 30, 15 of 20; 5 not visible
r05    6acc0ab+  bench        --         --          --      --         --     --              est_tail over the 16-cycle bound: 41 trials
=====  ========  ===========  =========  ==========  ======  =========  =====  ==============  =========================================

A commit with a plus sign is that commit with the units of its hour still
uncommitted; a minus sign marks a run on the work that led to the commit.
The commits of e17 to e20 are on branch sram-branch and e21's on branch
sram-fixed, neither merged; e21 stopped before any extraction;
ECO rows give the second round's extracted figures before its repair.

The records are titled by run: "r01: first synthesis and the lane count",
"r02: testbench and mutants", "p01 to p03: placement timing" and
"b01 to c02: clock tree and routing", "e01, f01, t01 and x01: clock-gate enables and the trials",
"e03 and e04: full runs to GDS and the sign-off",
"e05 and s02: first complete layout, sign-off",
"m01 to e08: clock distribution and closure",
"r03: tests for the mutant survivors of s04",
"x02 to e09: estimate correlation, ECO and reset trees",
"e10 to e12: ECO in rounds, late clock leaves and the trim",
"e13 to e15, s09 and s10: clean build and SRAM clock taps on extraction",
"e16 to e20 and s11: clean sign-off build and SRAM clock branches",
"e21: ECO routing with the unchanged clock wires held fixed",
"e22 and r3: rebuild of layout e16 and release 1.1",
"v01 and v02: ECO revision 1 on the finished database of release 1.1",
"v04 to v06, s12, k01, r4 and r5: ECO revision 1 placed at legal places, and release 1.2",
"e23, s13, v08 and r6: both levels built anew and signed off",
"e24, v09, s14 and r7: ECO revision 2 under one make signoff",
"r04: control survivors of the ECO bench",
"v10, s15 and r8: shift-mode sizing and release 1.3",
"r05: est_tail swept over the whole allowed tail".
