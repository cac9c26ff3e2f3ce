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

![Routed layout of run e08](runs/e08_routed.png)

Figures below come from the runs and commits named in the table. The README
itself is at the commit after bff109f. CI (`.ci/run` in a fresh clone,
empty HOME) passed at 5548619 in 12 min 4 s on this machine.

## Targets

The table gives each target of the specification with the measured figure,
the run that made it (see runs/runs.rst) and its commit. Run e08 is the flow of commit 5548619 (RTL of 8a165df), and s04 is the full
sign-off on its layout. r03 reran the testbench, coverage and mutant checks
on the same RTL with the tests that its record adds.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | bench, s04 | 8a165df |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | bench, s04 | 8a165df |
| Cells | about 32,000 planned | 74,878 after synthesis without ABC's buffers (78,025 with them, NUM_LANES 2); 86,742 after placement | e08, s04 | 5548619 |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | -3.170 ns (164 endpoints, TNS -105.9 ns), func mode; -1.785 ns before the ECO | s04 | 5548619 |
| Recovery | slack >= 0 | func: -1.907 ns at 1,524 reset pins; shift: -0.386 ns at one | s04 | 5548619 |
| Hold at slow and fast | slack >= 0 | func: met at every corner; shift: -0.015 ns at fast, one endpoint | s04 | 5548619 |
| Starting utilization of the L | 52% | 51.1% sized, 57.7% placed | e08 | 5548619 |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.925 ns slow, 1.997 ns typical, 1.435 ns fast, extracted | e08 | 5548619 |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | 0.810 ns slow, 0.609 ns typical, 0.458 ns fast, extracted | e08 | 5548619 |
| SRAM clock lead over the mean flop | 0.20 +- 0.05 ns | 0.041 to 0.257 ns slow, extracted (6 of 9 within) | e08 | 5548619 |
| Hold buffer area | under 8% of cell area | 2.05% | e08 | 5548619 |
| Static IR drop per rail | at most 3% | passes | s04 | 5548619 |
| Global-route overflow, detailed-route violations | 0, 0 | 0, 0 (router's own count after the ECO) | e08 | 5548619 |
| DRC and LVS | clean | DRC: no marker the sign-off counts (823 Pad.fR markers inside pad cells are not counted); LVS passes | s04 | 5548619 |
| Coverage (lines, branches) | 90% | 99.61%, 98.41% | r03 | 3ab54f2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | r03 | 3ab54f2 |

Die 2842.56 x 2842.56 um (8.080 mm2). The core's bounding box is
2116.80 x 2116.80 um (4.481 mm2), and the L, with its 703.08 um notch, is
3.987 mm2.

## Status

The design is not signed off. The full sign-off s04 (both modes, every
corner) ended SIGNOFF FAIL. Its failed items were pending rows with nothing
left under them (antenna, func hold, shift removal, clock-pin slew,
scan-clock port skew, NW.b1), which signoff/pending no longer holds, and the
recovery misses below, which it now lists. Setup, shift hold and the
electrical misses were already pending (OPEN).

Closed: the specification, the reference model, the full RTL of every unit
with all nine SRAMs, the testbench, coverage and the mutant bars, a
four-state reset simulation of the gate netlist, the constraints of the
func and shift modes, and the flow from synthesis to a filled GDS with the
kit's seal ring. Scan: four chains stitched on the placed database, with a
shift simulation through them. The clock distribution of specification
section 7 (gate feeds from the trunk's end, an estimate of the clock wire
taken from its routed layers, a board driver of drive 8) meets the insertion
limit with 0.58 ns to spare (e08, slow). Shift-mode hold from SPI_MOSI and removal
from RST_N, the antenna net, the scan-clock port skew and the Mn.f markers
of s03 are closed.

In s04 these sign-off checks pass: lock, design, size, bench, placement,
structure, grid, crossings, equiv, parasitics, macros, corners, constrained,
exceptions, sdc, coverage, gatesim, power, routing, ir, mutants, rtl, lvs and
goals, and DRC counts no marker. The project's own checks on e08 pass except
the clock check's skew and SRAM leads: scan shift through all four chains on
the stitched and the final database, the four-state reset simulation, hold
buffer area (2.05%), utilization of the L (63.87%) and the floorplan check
on the routed database.

RTL freeze: the RTL was frozen at commit fa939fe and reopened twice for
timing, as the sign-off s03 asked: commit caa2a26 re-pipelines the lanes'
sum updates (s03's worst path, about 9.1 ns of logic), and commit 8a165df
takes the logic out of the SRAM read capture and the core reset out of the
clock-gate enables (review findings C5 and C7). Both pass every bench run,
the goals, coverage and the mutant bars.

Open (figures from s04 and e08 unless named otherwise):
- Setup -3.170 ns in the func mode at the slow corner, 164 endpoints. The
  paths run from lane 1's fine_land[4] through buf_1 fanout buffers and an
  inv_1 that drives 518 fF (2.55 ns). Global-route repair had reached
  -0.531 ns and extraction before the ECO read -1.785 ns. The ECO's repair
  met on its estimate and lost 3.2 ns once the 902 changed nets were routed
  again; the cause inside those nets is not yet found. e07, without the SRAM
  capture change, ended at -2.184 ns on SRAM reads (q07).
- Recovery in the func mode, -1.907 ns at 1,524 reset pins: the core reset
  runs from its synchronizer through a tree of buf_1 fanout buffers of up to
  1.8 ns a stage. In the shift mode, -0.386 ns from RST_N to the MISO flop.
- Skew 0.810 ns slow and 0.609 ns typical against 0.6. The tree stage
  balanced the flops within 0.35 to 0.40 ns on estimates, and extraction
  spread them over 0.76 ns; a balancing pass on extracted arrivals is still
  to come (review finding C1). Three of the nine SRAM leads lie outside
  0.20 +- 0.05 ns, and the ECO's tap resize moves a lead by at most about
  0.06 ns (C2).
- Hold in the shift mode, -0.015 ns at the fast corner on one endpoint (the
  SPI request toggle to its synchronizer).
- Slew and capacitance: 53 pins over their slew and 30 over their
  capacitance at the slow corner (s03: 214 and 59).
- Detailed routing started at -1.103 ns (e07) and -0.531 ns (e08) after
  global-route repair, not within the 0.1 ns that the flow aims for.
- Four mutants in control logic survive (r03). Each changes no output that
  a pin can show, for the reasons given in the run record; both bars are
  met, with 4 and 2 to spare.
- The clock check's shift mode and the worst-path report have no bad-input
  test of their own; the clock check's func mode has one.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit checks, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset simulation of the gate netlist with its bad-input test,
the flow through placement and scan stitching (`make stitch`), `signoff run
--early` on the stitched database, and the floorplan check with its
bad-input tests. Other
targets: `make synth floorplan scan pdn place stitch cts route eco finish gds`
for the stages (each reruns only when the content of its inputs changes),
`make scan_shift check_chains` for the scan chains (`make scan_fails` for
their bad-input tests), `make backend_checks` for the clock check in both modes at every corner,
the hold-buffer and utilization checks and the floorplan check on the
routed database (`make backend_checks_fails` for the bad-input tests of the
clock check in both modes, the hold-buffer and utilization checks and the
worst-path report), `make handoff` for the views of chip integration
(GDS, LEF, Liberty at three corners, netlists, SPEF and SDC, described in the
integration notes) and `make handoff_fails` for its check's bad-input test,
`make sram_clock SRAM_CLOCK_RUN=<run>` to write doc/sram_clock.rst, the SRAM
clock table of a finished run (`make sram_clock_fails` for its bad-input
test), `make package` for the package map (`make package_fails`), `make cases` to
regenerate the test cases from the model, and `make signoff`, which
rebuilds everything to GDS and runs the sign-off command and the project's
own checks. Build output goes to build/.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, make, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
