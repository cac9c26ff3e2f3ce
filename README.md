<!--
  ==========================================================================
  README.md            Loksa-ADCP chip repository
  ==========================================================================
-->

# Loksa-ADCP

Loksa-ADCP is a four-beam broadband Doppler processor for current profilers
and velocity logs, built in IHP SG13G2. It takes 12-bit I and Q samples of
four beams at 4 MS/s each on a 32 MHz sample bus, correlates each beam at a
short and a long lag over up to 128 range cells, sums ensembles of up to 256
pings, and turns them into earth velocities with correlation and amplitude
screening. A bottom-track loop follows the sea floor, an SPI target gives
access to registers and results, and a ping sequencer drives the transmit
code. The core runs at 118 MHz in an L-shaped core with nine SRAMs, inside
a 64-lead pad ring.

![Routed layout of e22, the layout of e15 and e16](runs/e15_routed_small.png)

Release 1.3, the layout v10 of ECO revision 2: [runs/v10_routed_small.png](runs/v10_routed_small.png).

Release 1.1 is layout e16, built again as e22 from an empty build folder
(`make gds` of c479477, whose flow is e16's). Every figure that the flow
printed on the way equals e16's, and the targets below are e16's and
e22's. ECO revision 1 (section below) is a functional ECO on release 1.1's
finished database; release 1.2 is that ECO on release 1.1's layout, built
again from an empty build folder as e23 and v08. ECO revision 2 (section
below) repairs two defects of releases 1.1 and 1.2 in a functional ECO on
the same database, with ECO revision 1 in it; its layout v10 on e24 is
release 1.3 (Status). The CI runs of this work are given under Status.

## Targets

Each target of the specification is given below with the measured figure,
the runs that made it and their commits. e16 and its sign-off s11 are the
runs of the layout; e22 (the same layout built again) and its release run
r3 measured the same figure again where both are named.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | s11, r3 | 7db6084, 564ad43 |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | s11, r3 | 7db6084, 564ad43 |
| Die area | at most 8,080,148 um2 | 8,080,148 um2 (2842.56 um square) | s11, r3 | 7db6084, 564ad43 |
| Cells | about 32,000 planned | 78,025 after synthesis (NUM_LANES 2); 86,742 after placement | e16 | 7db6084 |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | met in both modes: core_clk +0.306 ns (e15 = e16, scripts/worst_paths.tcl); one lockup latch on spi_clk reads 0.000 ns by time borrowing | s11, r3 | 7db6084, 564ad43 |
| Recovery and removal | slack >= 0 | met in both modes at every corner | s11, r3 | 7db6084, 564ad43 |
| Hold at slow and fast | slack >= 0 | met in both modes at every corner; worst +0.076 ns at fast | s11, r3 | 7db6084, 564ad43 |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.729 ns slow, 1.859 ns typical, 1.338 ns fast, extracted | e16, e22 | 7db6084, c479477 |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | 0.566 ns slow, 0.436 ns typical, 0.352 ns fast, extracted, both modes | e16, e22 | 7db6084, c479477 |
| SRAM clock lead over the mean flop | 0.20 +- 0.05 ns | 0.026 to 0.207 ns slow, extracted (7 of 9 within; beam 0's two at 0.027 and 0.026) | e16, e22 | 7db6084, c479477 |
| Hold buffer area | under 8% of cell area | 2.08% (delay cells on the tester's inputs and the ECO's shift-mode cells counted with them) | e16, e22 | 7db6084, c479477 |
| Utilization of the L | 52% at the start | 51.1% sized, 58.3% placed, 64.47% routed | e16, e22 | 7db6084, c479477 |
| Static IR drop per rail | at most 3% | VDD 1.44%, VSS 1.25% | s11, r3 | 7db6084, 564ad43 |
| Slew, capacitance | within the Liberty limits | no pin over, both modes, every corner, except the twelve output pads, which are waived because the specified 10 pF load exceeds their Liberty limits but lies within their delay tables | s11, r3 | 7db6084, 564ad43 |
| Global-route overflow, detailed-route violations | 0, 0 | 0, 0 | e16, e22 | 7db6084, c479477 |
| DRC and LVS | clean | DRC: no marker counted; LVS passes | s11, r3 | 7db6084, 564ad43 |
| Coverage (lines, branches) | 90% | 99.61%, 98.41% | s11, r3 | 7db6084, 564ad43 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | s11, r3 | 7db6084, 564ad43 |

The core's bounding box is 2116.80 x 2116.80 um (4.481 mm2), and the L, with
its 703.08 um notch, is 3.987 mm2. Power is 75.5 mW on the workload at
the typical corner (s11, r3).

## Status

Release 1.3 is ECO revision 2 on layout v10 (tag release-1.3). It was
built and judged by one command, `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--release`, on 6f75be4, from a build folder that held e24
(release 1.1's layout built from an empty folder, equal to e22 in every
figure that the flow prints) and ECO revision 2's earlier layout v09 with
their stage stamps. The frozen flow's stages and the ECO's patch and
placement stages were unchanged; the ECO's repair, finishing and GDS
stages ran again (v10) beside the chip level's release run (s15), and the
ECO level's release run (r8) followed. The command ended after 2 h 06 min
with

    SIGNOFF PASS loksa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS loksa_eco2: 31 passed; not applicable: rebuilt, levels, faults
    VERDICT OPEN: loksa_chip OPEN, loksa_eco2 OPEN

Both sign-off runs are release runs, whose record checks compared their
figures with runs/signoff.csv and passed. The project's checks pass at
both levels but for beam 0's two SRAM leads in the func-mode clock check
at slow, which stand under their rows in signoff/pending, so scripts/verdict.py
gives OPEN at each level. v09, the first layout of ECO revision 2, failed
r7's electrical check on one shift-mode capacitance; v10 mends it (runs
record "v10, s15 and r8"). The package map, the SRAM clock table, the
integration notes' chain table and figures and the hand-off views (`make
eco_handoff`) are all from v10. The figures of this section and of the
ECO revision 2 section are v10's, s15's and r8's (6f75be4).

Release 1.2 is commit 70d8ac5 (tag release-1.2): ECO revision 1, layout
v08 on e23, with its release run r6 (`SIGNOFF PASS loksa_errmax: 31
passed`) and `VERDICT OPEN loksa_errmax` on the listed SRAM leads; the
release 1.1 level on e23 (s13) gave `SIGNOFF PASS loksa_chip` and `VERDICT
OPEN loksa_chip` (runs record "e23, s13, v08 and r6"). It has the two
defects that ECO revision 2 repairs (interface specification, section 7).

Release 1.1 is commit 564ad43 (tag release-1.1), on layout e22, which is
e16's layout built again. Its release run r3 (`signoff run
signoff/loksa_chip.toml --release -j 6` on e22) ended `SIGNOFF PASS
loksa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`,
its DRC after 2924 s and LVS 26 of 26 items; its record check compared
e22's figures with runs/signoff.csv (s11, e16) and passed. At 564ad43 the
package map, the SRAM clock table, the integration notes and the hand-off
views (`make handoff`) were all from e22.

Verdict of `make signoff` for release 1.1: `VERDICT OPEN loksa_chip: every
failure is listed: loksa_chip/clock/func/slow/lead/u_core.g_beam[0].*`.
The sign-off command passes, and of the project's checks only the func-mode
clock check at slow fails, on beam 0's two SRAM leads (0.027 and 0.026 ns),
which stand under their row in signoff/pending. This verdict was made by
scripts/verdict.py from r3's report and the project's checks run on e22 by
the same commands as the target; the same outcomes with an empty pending
list give `VERDICT FAIL loksa_chip` (runs record e22 and r3). Release 1.1 is
therefore not signed off at that row.

Release 1.0 (commit d0a639d, tag release-1.0) is layout e12, whose release
run r2 passed the sign-off command, but whose skew at slow in the project's
clock check is 0.625 ns against the 0.6 ns limit. It is replaced by 1.1,
whose layout meets skew (0.566 ns) and whose GDS, package map and SRAM
clock table come from one layout.

Shift mode: the skew figure of the shift mode covers the core flops and the
nine SRAM clock pins, as the requirement's skew does. The 281 flops of the
sample and SPI domains, behind the test clock multiplexers, arrive up to
0.32 ns ahead of the earliest core flop, so the spread over every flop on
CLK in the shift mode is 0.875 ns at slow (0.634 typical, 0.484 fast, e22).
The chains cross between them and the core flops only through lockup
latches, and every path into or out of those flops is timed in the shift
mode: their worst hold slack is +0.081 ns at fast and their setup slack
over 17 ns (the clock check of e22; specification section 7.2).

CI (`.ci/run` in a fresh clone, empty HOME, NUM_THREADS=4) passed at
564ad43 in 15 min 31 s, at 70d8ac5 (release 1.2) in 12 min 37 s, at
0577bfb in 17 min 27 s, at 00ff207 in 20 min 36 s, at b7c7f19 in 14 min
2 s, at 2741b87 (release 1.3) in 14 min 46 s and at a53a785 in 15 min 53
s, each beside other runs on the same machine. It runs ECO revision 2's patched model and bench
(`signoff run signoff/loksa_eco2.toml --only lock,design,bench`), the chain
check on the stitched database and the chain table's bad-input test. The
commits after a53a785 change records and documents only.

Closed: the specification, the reference model, the RTL of every unit with
all nine SRAMs, the testbench with coverage and both mutant bars, the
four-state reset simulation of the gate netlist, the constraints of the func
and shift modes, and the flow from synthesis to a filled GDS with the kit's
seal ring. Setup, hold, recovery and removal are met in both modes at every
corner, and no pin is over its slew or capacitance limit but the twelve
output pads, waived against their Liberty limits at the specified 10 pF
board load, which lies within their delay tables. Clock insertion
is met at every corner with 0.77 ns to spare at slow, and skew at every
corner in both modes.

Open:
- Beam 0's two SRAMs lead the flops by 0.027 and 0.026 ns at slow (e16 and
  e22, as e15) instead of 0.20 +- 0.05 (review finding C2). The miss stands
  in signoff/pending with its figure and cause, so `make signoff` ends
  OPEN. ECO revisions 1 and 2 keep the tree and the miss (v08: 0.030 and
  0.029 ns; v10, release 1.3: 0.026 and 0.025 ns), each under its own row. Six attempts are recorded (runs records e13 to e15, e16 to e20 and
  e21): a move to any free-tree net (e14), a branch of buffers (e17), of
  inverters (e18, e19), late leaves in the trim (e20) and fixed clock wires
  (e21). e19 reached leads of 0.174 and 0.135 ns but missed skew (0.652 ns),
  because its ECO rerouted an unchanged clock net of the estimator; e21's
  fixed wires stopped the ECO's route on two Metal2 shorts. None of them is
  merged.
- Release 1.1's reference model never clears STATUS.CFG_ERR at an
  accepted commit, as interface specification section 3.6 asks; no
  release 1.1 case reads it after such a commit. The ECO's patched model
  clears it from 381cb7e (release 1.2), with a unit test that fails on the
  unpatched model; release 1.1's model is frozen and keeps the miss.
- No ECO test loses the reset of ERR_MAX's committed or ensemble copies
  alone: every ensemble after a reset needs a commit, which overwrites
  them, and the bench may not reach inside the design to read them.
- Release 1.3's bench swept est_tail only over the four-cycle tail that
  this RTL shows at the pins. From the commit after 6acc0ab the sweep
  covers the specification's bound of 16 cycles between EST_BUSY falling
  and ENS_READY rising (runs record r05); release 1.3's sign-off runs (r8)
  ran the narrower sweep. B's samples hold off A's last reads, so B never
  ends at some cycles after the hand-over (0 to 3, 8 to 10 and 15 to 17
  cycles after it on this RTL are reached).
- v08's first ECO round, before repair, reads setup -1.784 ns (TNS -23.52)
  at slow, while v07's record gives -1.858 ns (TNS -23.8) for the same
  scripts on the same start; v07's logs are gone and the cause was not
  traced. Both finish with setup met and hold within 0.002 ns.
- The placement of the ECO still moves its new flops up to 437 um from
  their aims (194 um on average, v06): runs of 35 free sites, which a scan
  flop needs, are rare in the register file and transform areas, and no
  start cell may move.
- Repeated code that `duplicates` lists and that was left: the ECO repair
  script's opening and DRC marker count follow flow/eco.tcl and
  flow/eco_route.tcl, the ECO placement's mean of pin places follows
  flow/route.tcl (release 1.1's flow, frozen), the verdict's bad-input
  cases repeat one shape, the chain table's bad-input script opens as the
  SRAM clock table's does, the ECO repair's lookup of a reported pin
  follows flow/trim.tcl's (frozen), and the RTL's repeated shapes (frozen).
- Detailed routing started at -0.462 ns after global-route repair (the route
  stage of e09, e13, e16, e22 and e23), not within the 0.1 ns that the flow
  aims for; the ECO's rounds closed the rest.
- Four mutants in control logic survive (r03), and five in the ECO's
  bench (15 of 20, the draw of r7 and r8). Each of r03's changes no output that a pin
  can show, for the reasons given in the run record. Of the ECO's, one
  (est_busy stuck at 0 in the settings bits' load enable) is redundant
  since ECO revision 2: the copies of that enable count the whole of an
  estimation, so no test can catch it; the others (est_unit's load_word,
  cfg_applied's reset, ping_seq's ahead_valid, a lane's hist_men reset)
  are those of ECO revision 1's draw, and none of them changes an output
  that a pin can show either (runs record r04, which gives the cycles of
  all five). r04's reasons rest on cycle-level reading and on probes over
  the twelve runs; no proof tool decided them.
- The ECO repair's shift step lists the shift mode's misses on each
  round's parasitics before that round's routing. A net that the last
  round's own routing pushes over a limit in the shift mode alone is seen
  only by the sign-off command's electrical check.
- The latest flop of e15 arrives 0.029 ns earlier than e13's with the same
  late leaves left by the ECO; the cause was not traced.
- The testbench's hook 7 message reads "estimated previous the next window
  opened"; release 1.1's bench is frozen and keeps it, and the ECO's
  patched bench reads "estimated before" (381cb7e).

## ECO revision 2

ECO revision 2 repairs two behaviours of releases 1.1 and 1.2, as the
interface specification's section 7 describes: an ensemble that ended
after the estimator's last hand-over to the transform, but before the last
result word of the ensemble before it was written, was accepted into the
held buffer (design review E2), and a CTRL write that set SMP_RST lost its
RUN, COMMIT and RELEASE bits. REVISION reads 0x0002. It is a functional ECO
on release 1.1's finished database, by the same stages as ECO revision 1
(section below): its patches (eco/rev2_rtl.patch, rev2_model.patch,
rev2_tb.patch) are applied after ECO revision 1's, so the layout holds both
revisions. Its sign-off configuration is signoff/loksa_eco2.toml, with the
chip's limits, a [frozen] table on the start database and its own goals.
Its layout v10 is release 1.3 (Status).

The repair counts an accepted ensemble as in estimation until its last
result word is written, in the acceptance and in the sixteen copies that
gate the estimator's settings copy, so the settings bits' own logic is not
changed; the SPI target passes a CTRL write that sets SMP_RST to the
register file, and keeps only a CORE_RST write from it. The bench's
est_tail case sweeps an ensemble's end in one-cycle steps over the end of
the previous one's estimation, from the pins, and smp_ctrl writes CTRL
with SMP_RST and each other bit; both fail on ECO revision 1's RTL.

Each repair round of the ECO also times the shift mode on the round's
parasitics (ECO_STEP=shift) and sizes up the driver of any slew or
capacitance miss that only the shift mode shows, such as a net of the
scan enable's fanout tree, which the functional mode holds constant. The
first layout, v09, lacked that step and failed r7 on one such net
(fanout9882/X, 305.3 fF against 300 fF); in v10 that buffer is a buf_2.

The ECO's own targets are given below with the run and commit. v10 is
`make eco_flow` within `make signoff` at 6f75be4 on e24's finished database
(release 1.1's layout built again), and r8 is the level's release run
(`signoff run signoff/loksa_eco2.toml -j 8 --release`) in the same command
(Status).

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Bench on the patched copy | 12 runs, under 40 s | 17 of 17 items, 12 runs | r8 | 6f75be4 |
| Coverage (lines, branches) | 90% | 99.72%, 98.89% | r8 | 6f75be4 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 | r8 | 6f75be4 |
| Functional patch proved | every endpoint | 26,128 of 26,128 endpoints equal to the patched netlist (patch stage of v09, not run again for v10); equivalence 6 of 6 items and RTL 7 of 7 against the patched RTL | v09, r8 | 7919b73, 6f75be4 |
| Start cells moved (goal cells_moved) | 0 | 0; frozen 7 of 7 items (ports, pins, pin order, outline, placement, clock tree) | r8 | 6f75be4 |
| Cells added (goal cells_added) | at most 1,224 | 1,043 (816 of the patch, 25 tree and scan-enable buffers, 9 SRAM-input buffers, repair cells and diodes); 320 removed by name; 1 start cell resized (fanout9882) | r8 | 6f75be4 |
| Nets rerouted (goal nets_rerouted) | at most 4,400 | 2,924 | r8 | 6f75be4 |
| Setup at slow | slack >= 0 | met in both modes at every corner; the lockup latch reads 0.000 ns by time borrowing | r8 | 6f75be4 |
| Hold at slow and fast | slack >= 0 | met in both modes at every corner; worst +0.054 ns at fast, +0.196 ns at slow | r8 | 6f75be4 |
| Slew, capacitance, fanout | within the limits | every pin within, both modes, every corner; the twelve output pads waived as in release 1.1 | r8 | 6f75be4 |
| DRC and LVS | clean | DRC 3 of 3 items (2544 s), LVS 26 of 26 | r8 | 6f75be4 |
| Static IR drop per rail | at most 3% | VDD 1.45%, VSS 1.26% | r8 | 6f75be4 |
| Scan chains | within one flop | 2944, 2944, 2944, 2944 flops; scan shift through all four passes | v10 | 6f75be4 |
| Clock insertion (project's clock check, both modes) | at most 3.5 ns | 2.725 ns slow, 1.856 typical, 1.336 fast | v10 | 6f75be4 |
| Skew over core flops and the nine SRAM pins | at most 0.6 ns | 0.555 ns slow, 0.423 typical, 0.343 fast, both modes | v10 | 6f75be4 |
| SRAM clock lead | 0.20 +- 0.05 ns | beam 0's two at 0.026 and 0.025 ns, listed as in release 1.1 | v10 | 6f75be4 |
| Hold buffer area, utilization of the L | under 8%; 68% check bound | 2.02%, 64.75% | v10 | 6f75be4 |
| Four-state reset of the patched gate netlist | no unknown control output | 12 outputs known from cycle 8 | v10 | 6f75be4 |

Verdict of the ECO level on v10: `SIGNOFF PASS loksa_eco2: 31 passed` in a release run, and `VERDICT OPEN loksa_eco2` on beam 0's listed SRAM leads. Power is 76.0 mW on the workload at typical (r8).

## ECO revision 1

ECO revision 1 adds ERR_MAX (0x26), an error-velocity screen, and the
REVISION register (0x0C), as the interface specification's section 6
describes. It is a functional ECO on release 1.1's finished database: rtl/
and the flow stay as they are, the RTL, model, case and testbench changes
are patches in eco/, and the ECO's stages (`make eco_flow`, eco/) start from
build/flow/final.odb. Its sign-off configuration is
signoff/loksa_errmax.toml, with the chip's limits, a [frozen] table on the
start database and its own goals. Release 1.2 is this ECO (Status). Since
ECO revision 2, make and CI no longer apply ECO revision 1's patches alone
or run signoff/loksa_errmax.toml, which stays in the tree: both run at
70d8ac5 (tag release-1.2), where `make eco_flow` builds v08.

The ECO's stages: synthesis of the patched RTL by the frozen script; the
functional patch (the changed endpoints' cones and the new registers
copied into the start database, dead cells removed by name, and a proof
of every endpoint); placement into free sites among locked start cells,
flops first; clock, reset and scan-enable pins hung on nets of their trees
with room, or on new buffers, at the legal places; scan hook-up within one
flop of balance; routing of the changed nets with antenna diodes; two
rounds of extraction and repair; finishing and GDS.

The ECO's own targets are given below with the run and commit. v08 is
`make eco_flow` at 70d8ac5 on e23's finished database (release 1.1's
layout built again); r6 is its release run (`signoff run
signoff/loksa_errmax.toml --release -j 8`), and the project's checks ran
on v08 by the commands of `make signoff_errmax`.

| Target | Bound | Measured | Run | Commit |
|---|---|---|---|---|
| Bench on the patched copy | 12 runs, under 40 s | 17 of 17 items, 12 runs, 14.8 s of simulation | r6 | 70d8ac5 |
| Coverage (lines, branches) | 90% | 99.61%, 98.73% | r6 | 70d8ac5 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | r6 | 70d8ac5 |
| Functional patch proved | every endpoint | 26,124 of 26,124 endpoints equal to the patched netlist (patch stage); equivalence 6 of 6 items against the synthesized patched RTL | v08, r6 | 70d8ac5 |
| Start cells moved (goal cells_moved) | 0 | 0; frozen 7 of 7 items (ports, pins, pin order, outline, placement, clock tree) | r6 | 70d8ac5 |
| Cells added (goal cells_added) | at most 1,011 | 881 (674 of the patch, 22 tree buffers, 8 scan buffers, 8 SRAM-input buffers, repair cells and diodes); 218 removed by name | r6 | 70d8ac5 |
| Nets rerouted (goal nets_rerouted) | at most 3,500 | 2,401 | r6 | 70d8ac5 |
| Setup at slow | slack >= 0 | met in both modes at every corner; the result SRAM's data inputs at +0.657 ns (clock check); the lockup latch reads 0.000 ns by time borrowing | v08, r6 | 70d8ac5 |
| Hold at slow and fast | slack >= 0 | met in both modes at every corner; worst +0.051 ns at fast, +0.190 ns at slow | r6 | 70d8ac5 |
| Slew, capacitance, fanout | within the limits | no pin over, both modes, every corner, except the twelve output pads, which are waived because the specified 10 pF load exceeds their Liberty limits but lies within their delay tables; worst fanout 8 | r6 | 70d8ac5 |
| DRC and LVS | clean | DRC 3 of 3 items (2531 s), LVS 26 of 26 | r6 | 70d8ac5 |
| Scan chains | within one flop | 2944, 2944, 2943, 2943 flops; scan shift through all four passes | v08 | 70d8ac5 |
| Clock insertion (project's clock check, both modes) | at most 3.5 ns | 2.728 ns slow, 1.858 typical, 1.338 fast | v08 | 70d8ac5 |
| Skew over core flops and the nine SRAM pins | at most 0.6 ns | 0.564 ns slow, 0.431 typical, 0.348 fast, both modes | v08 | 70d8ac5 |
| SRAM clock lead | 0.20 +- 0.05 ns | beam 0's two at 0.030 and 0.029 ns, listed as in release 1.1 | v08 | 70d8ac5 |
| Hold buffer area, utilization of the L | under 8%; 68% check bound | 2.01%, 64.73% | v08 | 70d8ac5 |
| Four-state reset of the patched gate netlist | no unknown control output | 12 outputs known from cycle 8 | v08 | 70d8ac5 |

Verdict of the ECO level on v08: r6 ended `SIGNOFF PASS loksa_errmax: 31
passed; not applicable: rebuilt, levels, faults`, and with v08's project
checks scripts/verdict.py gives `VERDICT OPEN loksa_errmax: every failure
is listed: loksa_errmax/clock/func/slow/lead/u_core.g_beam[0].*`. Release
1.2 is named on it (Status). Power is 76.0 mW on the workload at typical
and IR drop 1.45% (r6).

Earlier layouts of the ECO, not released: v06 (ece71ef) failed its
release run r5 on one capacitance miss, a lane flop's Q at 368.6 fF
against 300, which the scan hook-up of b05d809 removed (v07, v08); v05
passed its release run r4 but its chains (2945 to 2942) miss the
project's one-flop balance.

v08 and r6 are recorded in runs record "e23, s13, v08 and r6"; the runs
v04 to v06 and their sign-off in runs record "v04 to v06"; v02's setup miss (-0.542 ns), clock slew and fanout misses, which
came from cells placed up to 451 um from their logic and pins joined to
full nets, are in runs record "v01 and v02".

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit checks, `signoff run --only lock,design,bench,coverage,mutants`,
the patched model's checks and `signoff run signoff/loksa_eco2.toml --only
lock,design,bench` on the ECO's patched copy, the verdict's bad-input test,
the four-state reset simulation of the gate netlist with its bad-input test,
the flow through placement and scan stitching (`make stitch`), `signoff run
--early` on the stitched database, the floorplan check with its bad-input
tests, the chain check on the stitched database (`make check_chains`) and
the chain table's bad-input test (`make chain_table_fails`). Other
targets: `make synth floorplan scan pdn place stitch cts route eco trim finish gds`
for the stages (each reruns only when the content of its inputs changes),
`make scan_shift check_chains` for the scan chains (`make scan_fails` for
their bad-input tests), `make signoff_chip` and `make signoff_eco2` for one level of `make signoff` each (`SIGNOFF_ARGS=--release` for release runs), `make backend_checks` for the clock check in both modes at every corner,
the hold-buffer and utilization checks and the floorplan check on the
routed database (`make backend_checks_fails` for the bad-input tests of the
clock check in both modes, the hold-buffer and utilization checks and the
worst-path report), `make handoff` for the views of chip integration
(GDS, LEF, Liberty at three corners, netlists, SPEF and SDC, described in the
integration notes) and `make handoff_fails` for its check's bad-input test,
`make sram_clock SRAM_CLOCK_RUN=<run>` to write doc/sram_clock.rst, the SRAM
clock table of a finished run (`make sram_clock_fails` for its bad-input
test), `make chain_table` for the chain table of the integration notes,
`make package` for the package map (`make package_fails`), `make cases` to
regenerate the test cases from the model, and `make signoff`, which
rebuilds release 1.1 and ECO revision 2 to GDS and runs, for each, the
sign-off command and the project's own checks; its last line is the verdict
of both levels (`make verdict_fails` shows that a miss without a row in
signoff/pending fails it). The released layout's views, SRAM clock table
and chain table come from `make eco_handoff`, `make eco_sram_clock
ECO_RUN=<run>` and `make eco_chain_table ECO_RUN=<run>`, the chip level's
targets run on the ECO's folder. For the ECO alone: `make eco_src` applies
the patches of eco/ (ECO revision 1's, then ECO revision 2's) to a copy of
the sources under build/eco/src,
`make eco_model eco_bench` runs the patched model's checks and the bench on
the patched copy, and `make eco_flow` runs the ECO's stages on the finished
database of release 1.1 (synthesis of the patched RTL, the functional patch
and its proof, placement, clock and scan hook-up, routing, two repair
rounds with a shift-mode list each, finishing and GDS) into build/eco/flow. Build output goes to build/. The ECO stage runs two rounds on
the routed database and the trim stage a third (flow/eco.tcl,
flow/trim.tcl), and the ECO's first round sets the SRAM clock taps on
extracted arrivals (flow/sram_taps.tcl). A build from a clean checkout runs
every stage.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, make, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
