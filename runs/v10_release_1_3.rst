..
   ===========================================================================
   v10_release_1_3.rst   shift-mode sizing in the ECO and release 1.3
   ===========================================================================

=====================================================
v10, s15 and r8: shift-mode sizing and release 1.3
=====================================================

1. Cause of r7's capacitance miss
=================================

r7 failed the electrical check on one pin of v09::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout9882/X 305.3 fF (at most 300)

fanout9882 is a sg13g2_buf_1 of release 1.1's scan-enable fanout tree. Its
net (net9881) drives six fanout buffers, and its pins and places are those
of the start database. The wire capacitance of the net in the extractions
of the two layouts:

=====================================  ===========
Extraction                             net9881
=====================================  ===========
e24 (start), final.spef                246.07 fF
v09, round 1 (ECO's eco_routed_1)      258.39 fF
v09, round 2 (ECO's eco_routed_2)      261.06 fF
r7 (sign-off's own)                    261.06 fF
v10, final.spef                        248.83 fF
=====================================  ===========

The ECO's second round saw the same 261.06 fF as sign-off, but it timed
the functional mode alone. There the scan enable is held low by case
analysis, so its fanout tree is constant and its pins are not checked for
capacitance. Only the shift mode loads the net. The release 1.1 flow has a
shift-mode list in its trim stage for this reason; the ECO's rounds had
none.

2. The fix
==========

Each ECO round now runs a third session (ECO_STEP=shift) on the round's
parasitics in the shift mode and writes its slew and capacitance misses.
The repair step sizes up the driver of each pin in that list one step
within its footprint, as it already did for slew misses that
repair_design leaves, but only for pins that the round's functional-mode
report does not name. Those are mended at their source by repair_design.

The first start of the command (13a948b, 07:56) sized every driver in the
shift list. Before round 1's repair that list held 100 pins, most of them
slew misses at the result SRAM's data inputs that the functional mode
shows as well, and about a hundred buf_8 wire buffers went to buf_16. It
was stopped five minutes in, during round 1's routing. The second start
(6f75be4) leaves those pins to the functional repair. In round 1 of v10
the shift-only misses were fanout9882/X and the four SCAN_OUT pads, whose
drivers are pad cells and are left alone::

    shift: capacitance at fanout9882/X, driver fanout9882 sg13g2_buf_1 to sg13g2_buf_2

buf_2 (2.40 um) replaced the buf_1 (1.92 um) in place, over a fill cell,
and the router gave the net a new path (248.83 fF). Round 2's shift list
holds only pad pins.

3. v10: the ECO's stages in ``make signoff``
============================================

The patch and placement stages were unchanged and were not run again.

===========================================  ================  ================
Figure                                       v09               v10
===========================================  ================  ================
Round 1: start cells sized in place          1                 2
Round 1: new cells, nets changed             192, 346          192, 348
Round 2: new cells, nets changed             1, 2              2, 4
Finished: setup, slow                        0.000 ns          0.000 ns
Finished: hold, slow and fast                +0.197, +0.047    +0.196, +0.054
Clock insertion, slow, typical, fast         2.725, 1.856,     2.725, 1.856,
                                             1.336 ns          1.336 ns
Skew, slow, typical, fast                    0.554, 0.422,     0.555, 0.423,
                                             0.343 ns          0.343 ns
Beam 0's SRAM leads, slow (listed)           0.025, 0.024 ns   0.026, 0.025 ns
Hold buffer area, utilization of the L       2.01%, 64.75%     2.02%, 64.75%
Chains                                       2944 x 4          2944 x 4
===========================================  ================  ================

The clock, hold-area and utilization figures of v10 are from the level's
checks, run by hand on v10 before the command ran them (``make
level_checks LEVEL_FLOW=build/eco/flow`` into a folder of their own), and
equal the command's. Layout picture: runs/v10_routed_small.png.

4. s15: the chip level, a release run
=====================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--release`` on 6f75be4, from a
build folder that held e24, v09 and their stamps. The frozen flow's
stages were all unchanged. The chip level's run was a release run of
signoff/loksa_chip.toml on e24, beside the ECO's stages::

    PASS  drc          3 of 3 items passed, 2978 s
    PASS  lvs          26 of 26 items passed, 3495 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS loksa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal s14's (setup 0.000 ns, hold +0.076 ns at fast, power
75.47 mW, cell area 1,674,635 um2). The level's checks and verdict::

    VERDICT OPEN loksa_chip: every failure is listed: loksa_chip/clock/func/slow/lead/u_core.g_beam[0].*

5. r8: the ECO level, a release run
===================================

In the same command after s15, a release run of signoff/loksa_eco2.toml
on v10, with the [frozen] exceptions that the ECO flow wrote (equal to
the committed ones)::

    PASS  electrical   19 of 19 items passed, 263 s
    PASS  frozen       7 of 7 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 2544 s
    PASS  lvs          26 of 26 items passed, 3046 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS loksa_eco2: 31 passed; not applicable: rebuilt, levels, faults

================================  ==================  ==================
Figure                            r7 (v09)            r8 (v10)
================================  ==================  ==================
Electrical                        1 pin over          19 of 19 items
cells_added (at most 1,224)       1,042               1,043
cells_resized                     0                   1
nets_rerouted (at most 4,400)     2,919               2,924
cells_moved                       0                   0
Hold, fast and slow               +0.047, +0.197 ns   +0.054, +0.196 ns
Power, workload, typical          76.03 mW            76.03 mW
Cell area                         1,685,786 um2       1,685,804 um2
================================  ==================  ==================

The record check compared r8's figures with r7's rows in runs/signoff.csv
and passed. The level's checks pass but for beam 0's listed leads
(0.026 and 0.025 ns), and the command ended::

    VERDICT OPEN loksa_eco2: every failure is listed: loksa_eco2/clock/func/slow/lead/u_core.g_beam[0].*
    VERDICT OPEN: loksa_chip OPEN, loksa_eco2 OPEN

The whole command took 2 h 06 min (08:02 to 10:08), of which the ECO's
repair, finishing and GDS stages took 48 minutes.

6. Hand-off and release 1.3
===========================

``make eco_handoff`` wrote the 13 views of v10 and its check passed; the
models read worst hold slack +0.196 ns slow, +0.132 typical and +0.054
fast. ``make eco_sram_clock ECO_RUN=v10``, ``make eco_chain_table
ECO_RUN=v10`` and the package map wrote the generated documents from v10.
Release 1.3 is ECO revision 2 on v10.

7. Not run
==========

The mutant survivors are r04's. The ERR_MAX copies' reset is still untested
(README). No test patterns were generated.
