..
   ===========================================================================
   e23_v08_release_1_2.rst      rebuild from an empty build folder, and the
                                sign-off of ECO revision 1
   ===========================================================================

=====================================================================
e23, s13, v08 and r6: both levels built anew and signed off
=====================================================================

1. Why
======

The build folder of this machine was empty, so neither release 1.1's
finished database nor v07 was at hand. Both were built again from the
committed files, and each level was then judged by the commands of
``make signoff``: the sign-off command, the project's checks and
scripts/verdict.py.

2. e23: ``make gds NUM_THREADS=8`` from an empty build folder
===============================================================

Started at 19764dd (the flow of release 1.1; the commits made while it ran
changed the ECO's patches, test scripts, the Makefile's sign-off targets
and signoff/pending, none of the flow's inputs). Every stage ran, from
09:58 to 12:55 (2 h 57 min). The figures that the flow prints equal e16's
and e22's:

==========================================  =================  =================
Figure                                      e22                e23
==========================================  =================  =================
Global-route repair, slow                   -0.462 ns          -0.462 ns
Finishing stage hold, slow and fast         +0.189, +0.076 ns  +0.189, +0.076 ns
Finishing stage setup, slow                 0.000 ns           0.000 ns
==========================================  =================  =================

3. s13: ``make signoff_chip NUM_THREADS=6 SIGNOFF_ARGS=--release`` on e23
==========================================================================

At 70d8ac5, from 12:56 to 13:58. The level's sign-off command was a
release run of signoff/loksa_chip.toml:

    PASS  drc          3 of 3 items passed, 2528 s
    PASS  lvs          26 of 26 items passed, 2808 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS loksa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures: setup slack 0.000 ns, hold +0.076 ns, cell area 1,674,635 um2,
power 75.47 mW, as r3. The project's checks, run next by the target:
clock insertion 2.729 ns slow, 1.859 typical, 1.338 fast, skew 0.566,
0.436 and 0.352 ns in both modes; beam 0's SRAM leads 0.027 and 0.026 ns
at slow (the listed miss); chains 2925, 2925, 2924, 2924; scan shift and
the four-state reset simulation pass; hold buffer area 2.08%; utilization
of the L 64.47%. The target printed

    VERDICT OPEN loksa_chip: every failure is listed: loksa_chip/clock/func/slow/lead/u_core.g_beam[0].*

4. v08: ``make eco_flow NUM_THREADS=8`` on e23
===============================================

At 70d8ac5, from 12:48 to 14:03 (the patched RTL was synthesized at
10:00, before e23 had finished). The ECO's scripts are v07's (b05d809);
the patches of 381cb7e change the model and the bench only, and the
synthesis of the patched RTL was not run again ("inputs unchanged").

- Patch and placement: 674 added cells, 76 of them scan flops; 218 cells
  removed by name; 22 clock, reset and scan-enable buffers; 8 scan
  buffers for new scan connections of 156 to 493 um, as in v07; 1,203
  nets changed by the patch.
- Round 1, routed and extracted, before repair: setup -1.784 ns (TNS
  -23.52) and hold -0.202 ns at slow, hold -0.138 ns at fast. v07's
  record gives -1.858 ns (TNS -23.8) and -0.192 ns for the same scripts
  and start; v07's logs are not on this machine, and the cause of the
  difference was not traced.
- Round 1 repair: one driver sized up for slew, one start cell sized in
  place, hold met (+0.191 slow, +0.052 fast), 8 buffers at SRAM inputs,
  175 new cells, 318 nets changed. Round 2: setup met, hold +0.190 slow
  and +0.051 fast, 2 new cells, 4 nets changed.
- Finished, extracted: setup met at slow, hold +0.190 ns slow and +0.051
  ns fast. The finishing report's slew and capacitance misses are all on
  pad pins against the board load, as release 1.1's; no core pin is over.
- eco/frozen_except.py wrote the same [frozen] exception list as the
  committed one (76 new registers, 218 removed cells).

Layout picture: runs/v08_routed_small.png.

5. r6: the ECO level, ``signoff run signoff/loksa_errmax.toml --release -j 8``
===============================================================================

At 70d8ac5, from 14:03 to 14:52, on v08. The project's checks of the
level ran beside it, by the commands of ``make signoff_errmax`` (the
level's recipe in the Makefile) given one by one, so that the two did not
wait for each other; scripts/verdict.py then read r6's report and the
checks' outcomes, as the target does.

    PASS  frozen       7 of 7 items passed, 372 s
    PASS  electrical   19 of 19 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  drc          3 of 3 items passed, 2531 s
    PASS  lvs          26 of 26 items passed, 2923 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS loksa_errmax: 31 passed; not applicable: rebuilt, levels, faults

- Goals: cells_moved 0, cells_added 881 (bound 1,011), nets_rerouted 2,401
  (bound 3,500); 218 cells removed by name. Frozen: 0 changes of ports,
  pins, pin order, outline, placement and clock tree, and no exception
  name over nothing.
- Equivalence against the synthesized patched RTL: 8 of 8 outputs, 11,774
  registers' next states, clocks and resets, and 2,530 macro inputs.
- Timing: setup slack 0.000 ns in both modes at every corner (time
  borrowing at the lockup latch); hold +0.190 ns slow, +0.128 typical,
  +0.051 fast in the func mode, +0.068 fast in the shift mode.
- Electrical: no pin over its slew, capacitance or fanout limit in either
  mode at any corner; the worst fanout is 8. v06's capacitance miss is
  gone, and its row was taken out of signoff/pending before r6.
- Bench on the patched copy 17 of 17 items; coverage 99.61% of lines and
  98.73% of branches; mutants 30 of 30 and 16 of 20 in control logic.
- Record: every figure within its tolerance of runs/signoff.csv (k01's
  record of v05): hold 0.0513 against 0.0552 ns, power 76.00 against
  76.01 mW, wire length 5.701 against 5.703 m.
- Cell area 1,685,039 um2, power 76.0 mW on the workload at typical, IR
  drop 1.45%.

The project's checks on v08:

- Clock check, both modes: insertion 2.728 ns slow, 1.858 typical, 1.338
  fast; skew over the core flops and the nine SRAM pins 0.564, 0.431 and
  0.348 ns. Beam 0's two SRAMs lead the flops by 0.030 and 0.029 ns at
  slow (the listed miss of release 1.1, under the ECO level's own row);
  every other corner and the shift mode pass. The result SRAM's data
  inputs have +0.657 ns of setup slack at slow.
- Chains 2944, 2944, 2943, 2943 flops; the routed floorplan and chain
  checks pass; the scan shift simulation passes through all four chains.
- The four-state reset simulation of the patched gate netlist: 12 outputs
  known from cycle 8.
- Hold buffer area 2.01% of cell area; utilization of the L 64.73%.

scripts/verdict.py printed

    VERDICT OPEN loksa_errmax: every failure is listed: loksa_errmax/clock/func/slow/lead/u_core.g_beam[0].*

With s13's ``VERDICT OPEN loksa_chip``, the rule of ``make signoff`` gives
``VERDICT OPEN`` for the two levels: only the listed SRAM lead misses
remain. ``make signoff`` itself was not run as one command in this work:
its two levels ran as ``make signoff_chip`` (s13) and as the commands of
``make signoff_errmax`` (r6 and the checks above).

Release 1.2 is named on 70d8ac5 (tag release-1.2), the commit of v08 and
r6.

6. Other checks on these layouts
================================

- ``make sram_clock`` on e23 with the run name and commit of e22 wrote
  doc/sram_clock.rst byte for byte as committed (e22's table), and
  ``make sram_clock_fails`` on those reports passed its four cases.
- ``make scan_fails`` (4 of 4) and ``make backend_checks_fails`` (9 of 9)
  passed on e23's stitch and clock-tree databases after the bad-input
  scripts were given one shared step (d046fad).
- ``make eco_bench`` at 381cb7e: bench 17 of 17, coverage 99.61% and
  98.73%, mutants 30 of 30 and 16 of 20.
