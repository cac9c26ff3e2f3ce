..
   ===========================================================================
   e24_v09_eco_revision_2.rst   ECO revision 2 and make signoff as one
                                command
   ===========================================================================

==============================================================
e24, v09, s14 and r7: ECO revision 2 under one make signoff
==============================================================

1. Why
======

ECO revision 2 repairs the acceptance of an ensemble that ends while the
last result word of the one before is still in the transform, and CTRL
writes that set SMP_RST (interface specification, section 7). The build
folder of this machine was empty, so release 1.1's finished database was
built again (e24), and both levels were then built and judged by one
``make signoff``.

2. e24: ``make gds NUM_THREADS=8`` from an empty build folder
===============================================================

Started at 3a2e8eb (release 1.1's flow; the commits made while it ran
changed eco/, scripts/, tests/, documents and the Makefile's sign-off
targets, none of the flow's inputs), from 00:02 to 03:07. The figures that
the flow prints equal e22's and e23's:

==========================================  =================  =================
Figure                                      e23                e24
==========================================  =================  =================
Global-route repair, slow                   -0.462 ns          -0.462 ns
Finishing stage hold, slow and fast         +0.189, +0.076 ns  +0.189, +0.076 ns
Finishing stage setup, slow                 0.000 ns           0.000 ns
==========================================  =================  =================

3. The functional patch
=======================

The patch is found by eco/compare.py and eco/patch.py, release 1.1's
netlist against the synthesized patched RTL. Three versions were compared
before the layout run:

====================================================  ==========  =========  ==========
Version                                               Endpoints   Registers  Cone cells
                                                      changed     added
====================================================  ==========  =========  ==========
First RTL repair, as synthesized                      572         79         1,955
Same, with the FIFO pointers' frozen names            418         77         1,385
Repair in the settings-copy gates (committed)         136         78         738
====================================================  ==========  =========  ==========

- The first synthesis of the repaired RTL kept the binary names of the
  sample FIFO's pointer top bits (read_bin[3], write_bin[3]), which equal
  the Gray bits and are merged with them, where release 1.1's netlist kept
  the Gray names. The comparison then found 2 registers removed, 2 added
  and 160 sample-domain endpoints unproved. eco/register_names.py, run in
  the ECO's synthesis, gives such a register the frozen name when it
  drives the frozen register's output net; compare.py still proves its
  next state. On the committed RTL it renames none.
- A new term in each settings bit's load enable changed 316 settings-bit
  cones. Putting the term into the sixteen copies that gate the
  settings copy instead (held_copy) leaves those cones as they were.
- With that form buf_held no longer merges with held_copy[15], and its
  output net in the patched netlist is pad_ens_ready, which the start
  database has on held_copy[15]. eco/apply.tcl stopped on it ("net
  pad_ens_ready exists already"); eco/patch.py now names such a net as
  other new nets (2b4bbc2).

4. ``make signoff NUM_THREADS=7 SIGNOFF_ARGS=--record``
=========================================================

The first start, with ``SIGNOFF_ARGS="--release --record"`` at 03:07,
stopped at once at the chip level:

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

loksa_eco2 had no row in runs/signoff.csv, so its first run must record,
and a recording run can't be a release run. The second start, with
``--record``, stopped in the ECO's patch stage on the net name above, and
was stopped by hand; its chip-level sign-off run was left running by that
stop, so the third start at 03:20 stopped at once ("SIGNOFF ERROR: another
run is using .../signoff/loksa_chip; give another --out"), and both were
stopped. The fourth, at 03:21 on 2b4bbc2, stopped in the ECO's placement
stage after 20 minutes (v09's first run):

    Error: place.tcl, 580 nets are left without a detailed route

The stage's session, run again by hand with ``design_is_routed -verbose``
and its database written, named one net:

    [WARNING ODB-0232] Net eco_net_325 is not routed.

eco_net_325 is a new two-pin net of the patch (eco_cell_247, an xnor2, to
the D pin of drop_count[11]). It had no guides after ``global_route
-end_incremental``, while every other net of the 96,605 had them, so the
detailed route never took it up. Made anew in a session of its own and
routed by a second incremental global route, it got 6 guides. That step
is now in eco/place.tcl for any changed net without guides (7919b73),
and the fifth start ran from 04:07 on 7919b73. Its placement stage
printed

    ECO: 1455 nets changed and lose their wires, 320 nets of the start removed
    ECO: 1 changed nets without guides, made anew: eco_net_325

The goals of loksa_eco2 were set at 7e65169, from the fourth start's patch
and placement figures and before any route of the ECO, by ECO revision 1's
rules: cells_added at most 1.5 times the patch's 816 cells, nets_rerouted
at most three times the 1,455 nets changed at placement.

The fifth start built v09 beside the chip level's run s14 (section 5).
When v09 was finished at 05:32, s14's DRC was still running, on one core,
after 85 minutes. The command would have started the ECO level's run only
after s14 and its checks, about an hour later, so it was stopped by hand
at 05:44 (the two make processes killed). The chip level's recipe, a
shell of its own, went on with its sign-off run to its end at 06:03, but
its next command, the sub-make of the level's checks, then waited on the
job server of the stopped make and ran nothing for 14 minutes; it was
stopped, and the chip level's checks and verdict were given by hand from
06:18. The ECO level's commands were given by hand from 05:44 (section
7).

5. s14: the chip level in ``make signoff``
===========================================

From 04:07 on 7919b73, beside the ECO's stages and, from 05:44, beside
r7. The level's sign-off command was a recording run of
signoff/loksa_chip.toml on e24:

    PASS  lvs          26 of 26 items passed, 3952 s
    PASS  drc          3 of 3 items passed, 6396 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS loksa_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal s13's and r3's (setup slack 0.000 ns, hold +0.076 ns,
cell area 1,674,635 um2, power 75.47 mW, 78,025 cells after synthesis),
and the rows it wrote into runs/signoff.csv are the committed ones. DRC
took 6396 s against s13's 2528 s: its extra rules run on one core, which
shared the machine with the ECO's stages. The level's checks, given by
hand by the commands of its recipe (section 4), equal s13's: clock
insertion 2.729 ns slow, 1.859 typical, 1.338 fast; skew 0.566, 0.436 and
0.352 ns; beam 0's SRAM leads 0.027 and 0.026 ns at slow (the listed
miss); chains 2925, 2925, 2924, 2924 and the scan shift through all four;
the four-state reset simulation passes; hold buffer area 2.08%;
utilization of the L 64.47%. scripts/verdict.py printed

    VERDICT OPEN loksa_chip: every failure is listed: loksa_chip/clock/func/slow/lead/u_core.g_beam[0].*

6. v09: the ECO's stages in ``make signoff``
=============================================

The patched RTL was synthesized at 00:22, before e24 had finished; the
stages from the patch on ran in the command, beside the chip level's run.

- Patch: 816 added cells, 78 of them scan flops (738 cone cells); 320
  cells removed by name; every one of 26,128 endpoints proved equal to
  the patched netlist with scan enable and test mode low, and every other
  cell where it was.
- Placement: 25 new clock, reset and scan-enable buffers; 1,455 nets
  changed; 8 antenna diodes; the new flops join the chains within one
  flop of each other (2944, 2944, 2944, 2944 flops).
- Round 1, routed and extracted, before repair: setup -1.625 ns (TNS
  -20.44) and hold -0.279 ns at slow, hold -0.164 ns at fast (v08:
  -1.784, -0.202 and -0.138). Repair: one driver sized up for slew, hold
  met (+0.196 slow, +0.045 fast), 9 buffers at SRAM inputs, 192 new
  cells, 346 nets changed. Round 2: setup met, hold +0.197 and +0.046 ns,
  1 new cell, 2 nets changed.
- Finished, extracted: setup met at slow, hold +0.197 ns slow and +0.047
  ns fast.
- eco/frozen_except.py wrote the [frozen] exceptions of
  signoff/loksa_eco2.toml: 78 new registers and 320 removed cells.

Layout picture: runs/v09_routed_small.png.

The project's checks of the level, run by hand on v09 by the commands of
the level's recipe while the level's sign-off run waited for the chip
level (``make level_checks`` with the ECO's folder), before the command
ran them itself:

- Clock check, both modes: insertion 2.725 ns slow, 1.856 typical, 1.336
  fast; skew 0.554, 0.422 and 0.343 ns. Beam 0's two SRAMs lead the flops
  by 0.025 and 0.024 ns at slow (the listed miss); every other corner and
  the shift mode pass.
- Hold buffer area 2.01% of 1,685,786 um2; utilization of the L 64.75%;
  the routed floorplan and chain checks pass (11,776 scan flops).

7. r7: the ECO level, ``signoff run signoff/loksa_eco2.toml -j 7 --record``
==============================================================================

From 05:44 on 00ff207's inputs (7919b73 with the [frozen] exceptions that
the ECO flow wrote and the goals of 7e65169), on v09, by the level's
recipe given by hand, with the level's checks run beside it::

    FAIL  electrical   18 of 19 items passed, 386 s
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout9882/X 305.3 fF (at most 300)
    PASS  frozen       7 of 7 items passed, 614 s
    PASS  mutants      2 of 2 items passed, 2025 s
    PASS  lvs          26 of 26 items passed, 4265 s
    PASS  drc          3 of 3 items passed, 6548 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL loksa_eco2 (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

- Goals: cells_moved 0, cells_added 1,042 (bound 1,224), nets_rerouted
  2,919 (bound 4,400). Slack 42 of 42 items; hold +0.047 ns; cell area
  1,685,786 um2; power 76.03 mW; wire length 5.725 m. The record check
  wrote loksa_eco2's first rows into runs/signoff.csv.

- fanout9882 is a sg13g2_buf_1 of release 1.1's fanout tree; its net
  (net9881) runs to six fanout buffers over 450 um. None of its pins
  changed, and the net is in none of the ECO's lists of changed nets
  (reports/eco_nets_0.txt to eco_nets_2.txt), so its wires were not
  destroyed by the ECO's scripts; the rise over v08 comes from the ECO's
  routing beside or over it, as a neighbour of changed nets, and was not
  traced further. The miss is listed in signoff/pending under
  loksa_eco2:electrical:capacitance. A repair round that sizes the buffer
  up was not run, for want of time in this work.
- Mutants: 30 of 30, and 15 of 20 in control logic. Survivor 100,
  est_busy stuck at 0 in the settings bits' load enable, is redundant
  since the repair: the copies that gate that enable count the whole of
  an estimation. The other four (94, 95, 96, 104) have no test yet.
- The level's checks (section 6) with the chain check on the finished
  database, the scan shift through all four chains and the four-state
  reset simulation (12 outputs known from cycle 8) pass but for the
  listed SRAM leads.

scripts/verdict.py on r7's report and the level's checks printed
``VERDICT FAIL loksa_eco2``: the capacitance row of signoff/pending was
written after r7 had started, and r7's report shows the failure unlisted.
With s14's ``VERDICT OPEN loksa_chip``, ECO revision 2 is not signed off,
and it is not released.

8. Hand-off of the released layout
==================================

On v09, after its ECO stages: ``make -o eco_flow eco_handoff`` wrote 13
views and its check passed (the models' worst hold slack 0.197 ns slow,
0.132 typical, 0.047 fast, setup 0.000 at the lockup latch); ``make
eco_sram_clock ECO_RUN=v09`` stopped because v09 had no row in the runs
table yet, and scripts/sram_clock.py was then run on its reports with
``--commit 7919b73`` (the result SRAM's input setup slack at slow is
1.512 ns); ``make eco_chain_table ECO_RUN=v09`` and ``make
FLOW_BUILD=build/eco/flow RUN_NAME=v09 package`` wrote the chain table
and the package map.
