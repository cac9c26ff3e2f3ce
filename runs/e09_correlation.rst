..
   ===========================================================================
   e09_correlation.rst            e08 diagnosis, wire calibration and e09
   ===========================================================================

=====================================================
x02 to e09: estimate correlation, ECO and reset trees
=====================================================

1. x02: why e08's ECO lost 3.2 ns
=================================

e08's ECO timed its result at 0.000 ns and the routed, extracted layout at
-3.170 ns. The worst path of s04 runs from lane 1's fine_land[4] through an
inv_1 that drives 518 fF (3.23 ns of slew) and two buf_1 cells that drive 163
and 285 fF. Both buf_1 cells (fanout19074, fanout19061) are absent from
route.odb, so the ECO's repair_design inserted them. The inverter's net had
nine loads there: three buffers and six antenna diodes that the route stage
had placed beside the far loads. The diodes took the net over the fanout
limit of 8, and repair_design split it with buf_1 cells. Their new nets had no
extracted parasitics, so the ECO timed them without wire. After rerouting the
inverter still drove the diode 500 um away, and each buf_1 drove a long net
of its own.

=========================  ============  ============  =================
Net driver                 route.odb     final.odb     Note
=========================  ============  ============  =================
_101559_ (inv_1)           200 fF, 9     518 fF, 2     6 diodes, 3 buffers before
fanout19074 (buf_1)        absent        163 fF, 8     ECO fanout split
fanout19061 (buf_1)        absent        285 fF, 9     ECO fanout split
=========================  ============  ============  =================

Fix (commit 16a258b): the ECO's repair buffers are buf_4 and larger
(buf_1 and buf_2 are dont_use in that stage), so that a net that the ECO
creates and times without wire still has a driver for a routed one.

2. g02: global-route estimate against extraction
================================================

Before e08's ECO the extracted worst setup slack was -1.785 ns (TNS -368),
while the route stage had read -0.531 ns after its repair. On route.odb,
with the routes rebuilt by global_route (four threads), the estimate read
the path to lane 0's op_code[19] at +0.603 ns against -1.785 ns extracted.

The capacitance per micron of each layer was fitted by least squares to the
SPEF totals of e08's routed nets (39,038 nets of 20 um or more, wire length
by layer from final.def, median error 9%):

=======  ==================  ====================
Layer    Platform (fF/um)    Extracted (fF/um)
=======  ==================  ====================
Metal2   0.169               0.158
Metal3   0.183               0.186
Metal4   0.166               0.144
Metal5   0.086               0.182
=======  ==================  ====================

Metal5 is where long nets run (922 mm of 5,080 mm), and its platform value
is half of the extracted one. With the fitted values the same global routes
read -1.48 ns (TNS -320.6 ns) against -1.785 ns (TNS -368) extracted.

======================  ===========  ===========  ==============
Estimate on route.odb   WNS (ns)     TNS (ns)     op_code[19]
======================  ===========  ===========  ==============
Platform layer RC       -0.59        --           +0.603
Fitted layer RC         -1.48        -320.6       -1.216
Extraction              -1.785       -368         -1.785
======================  ===========  ===========  ==============

Fix (commit 16a258b): flow/parasitics.tcl sets the fitted capacitance on
Metal2 to Metal5 for every stage. The tree stage's clock wire keeps the
platform's values, since the tree is balanced on it. The route stage's
setup repair takes four passes instead of two, because it now sees the
misses that only extraction showed before.

The remaining error on the worst paths is detours. The net _021512_ of that
path has its pins 261 um apart, north and south of hist_ram[1], and was
routed with 1,128 um of wire, 825 um of it on Metal5. The SRAMs block Metal1
to Metal4, and Metal5 runs east to west, so a net that crosses a stack from
north to south must go round its 784 um width. Placement and its repair do
not see that. Cells that talk to a lane channel but sit south of the stack
are the cause, and the floorplan fix (logic kept on the channel side, or the
pins of the lower macro turned to the core) is not yet made.

3. Reset trees
==============

s04's recovery miss (-1.907 ns at 1,524 pins) runs from u_rst_core.stage[1]
through ten repair buffers, buf_1 and buf_2, of which one drives 348 fF
(2.18 ns of slew). The arrival at the last flop is 12.0 ns against 10.1 ns
required.

Fix (commit 16a258b): after the placement's repair_design, every buffer that
feeds a RESET_B pin, directly or through other buffers, becomes a buf_8 where
it drives another buffer of the tree and a buf_4 at the leaves. The ECO does
the same for any buffer that it adds. On e08's placed database the step
found 2,124 such buffers, all buf_1 or buf_2, and the worst recovery slack
on placement estimates went from 0.26 to 1.91 ns (an SPI frame reset).

4. x03: where e08's skew comes from
===================================

The clock check on e08's final database with its extracted SPEF (slow,
CLOCK_ARRIVALS listing every flop) gives a mean of 2.372 ns over 11,416 core
flops. The spread is mostly a late tail: 62 flops arrive after 2.70 ns and 9
after 2.766 ns, while only 708 arrive before 2.25 ns (493 of them in lane
0's common logic and 167 in the transform). The tail is u_est's power_bank
flops. Their path holds a 415 ps repeater stage and 1.38 to 1.46 ns of tree
below u_est's gate, because u_est's flops spread from x 702 to 2,383 um and
its gate stands at their centre. The group mean is also late for flops inside
the lane channels, which the tree reaches only through the channel mouths:
beam 0's capture registers (2.569 ns), lane 0's g_update[0] (2.502 ns) and
lane 1's g_update[1] (2.487 ns).

=========================================  =======  =========  =========
Flops                                      Count    Mean (ns)  Max (ns)
=========================================  =======  =========  =========
beam 0 power_ram capture (channel)         64       2.569      2.615
lane 0 g_update[0] (channel)               317      2.502      2.675
lane 1 g_update[1] (channel)               317      2.487      2.622
u_est                                      2,593    2.368      2.925
lane 0 common logic                        1,405    2.307      2.672
u_xform                                    513      2.254      2.381
=========================================  =======  =========  =========

Resizing leaf buffers on extracted arrivals moves a group by tens of
picoseconds, while the tail is a 0.4 ns repeater stage, so the post-route
trim of review finding C1 cannot close the window by itself. The fixes that
follow from these figures are tree changes: a clock gate copy for each
region of a unit as wide as u_est, and channel subtrees rooted at the
channel mouths, so that the tree's estimate does not cross a macro. Neither
is made yet.

5. e09 and s05: the layout with the fitted estimate
===================================================

e09 is the flow of commit 16a258b on the RTL of 8a165df, eight threads, in a
new worktree with an empty build folder; only the synthesis stage was taken
from e08, whose inputs hash the same. s05 is its full sign-off, run by
``make signoff SIGNOFF_ARGS=--record`` at commit eee54ef, which changes no
stage's input.

=============================  ==================  ==================
Figure (slow, func)            e08 / s04           e09 / s05
=============================  ==================  ==================
Global route, before repair    -1.908              -2.978 (fitted)
Global route, after repair     -0.531              -0.462 (fitted)
Extracted before the ECO       -1.785, TNS -368    -1.819, TNS -10.9
ECO's own estimate             0.000               -0.007
Sign-off setup                 -3.170              -1.504
Endpoints, TNS                 164, -105.9         47, -26.31
Recovery, func                 -1.907              met
Recovery, shift                -0.386              met
Hold, shift, fast              -0.015              -0.027
Removal, shift, fast           met                 -0.014
Slew, capacitance pins (slow)  53, 30              7, 11
Insertion (extracted)          2.925               2.826
Skew slow, typical, fast       0.810, 0.609,       0.690, 0.525,
                               0.458               0.405
=============================  ==================  ==================

With the fitted layer capacitance the global-route estimate read -2.978 ns
before repair, and the repair went on from there; extraction before the ECO
then read -1.819 ns against -0.462 ns, but with TNS -10.9 ns against -368 in
e08. The reset trees of buf_8 and buf_4 cells met recovery in both modes.

The ECO still lost 1.5 ns. Its worst path in s05 runs from lane 1's
read_long[3] through fanout19079, a dlygate4sd3_1 of 2.62 ns. That cell is
absent from route.odb: with buf_1 and buf_2 barred, repair_design took the
delay cell as its weakest buffer and split 29 nets with it. The fix, delay
cells barred during that repair as well, is in flow/eco.tcl from commit
after eee54ef and has not been run.

s05 ended ``SIGNOFF FAIL``, 27 checks passed. Slack failed on two pending
rows that had nothing left under them (recovery in both modes) and on the
new shift removal miss (-0.014 ns, RST_N to the SPI status synchronizer);
setup, shift hold and the electrical misses are pending. DRC counts no
marker and LVS passes. The project's checks: clock check fails the skew at
the slow corner in both modes and the leads of beam 0's two SRAMs (0.020 and
0.018 ns), and four SRAM input setup misses (-0.008 to -0.163 ns) at the
slow corner in the func mode.

The release run r1, ``signoff run signoff/loksa_chip.toml --release`` at
eee54ef on the same layout (four jobs, about 42 minutes), ended
``SIGNOFF FAIL`` with 28 checks passed: slack and electrical failed, because
the release bars leave no pending item open. The record check passed against
the figures that s05 had recorded.
