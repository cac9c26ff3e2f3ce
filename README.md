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

![Finished layout of run e05, filled, with its seal ring](runs/e05_routed.png)

Figures below come from the runs and commits named in the table. The README
itself is at the commit after a2e6037. CI (`.ci/run` in a fresh clone,
empty HOME) passed at a2e6037 in 11 min 15 s.

## Targets

The table gives each target of the specification with the measured figure,
the run that made it (see runs/runs.rst) and its commit. The RTL of every run
from e02 on is that of commit fa939fe. Run e05 is the flow of commit
246db5f, and s03 is the full sign-off on its layout, streamed by the gds stage of
commit 0e591f4.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | bench, s03 | fa939fe |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | bench, s03 | fa939fe |
| Cells | about 32,000 planned | 74,957 after synthesis (NUM_LANES 2); 105,023 placed in the final layout, fill excluded | s03 | 246db5f |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | -1.808 ns (TNS -150.9 ns, 265 endpoints), func mode | s03 | 246db5f |
| Hold at slow and fast | slack >= 0 | func: -0.005 ns slow, -0.127 ns fast (6 endpoints); shift: -1.362 ns at SPI_MOSI, removal -1.569 ns at RST_N | s03 | 246db5f |
| Starting utilization of the L | 52% | 51.2% sized, 57.7% placed | e05 | 246db5f |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.891 ns slow, 1.855 ns fast, extracted | e05 | 246db5f |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | 0.800 ns slow, 0.478 ns fast, extracted | e05 | 246db5f |
| SRAM clock lead over the mean flop | 0.20 +- 0.05 ns | -0.304 to +0.095 ns slow, extracted | e05 | 246db5f |
| Hold buffer area | under 8% of cell area | 2.66% (2,797 cells) | e05 | 246db5f |
| Static IR drop per rail | at most 3% | passes | s03 | 246db5f |
| Global-route overflow, detailed-route violations | 0, 0 | 0, 0 (router's own count after the ECO) | e05 | 246db5f |
| DRC and LVS | clean | DRC: 146 Mn.f markers beside the pad ring, 1 NW.b1; LVS passes | s03 | 0e591f4 |
| Coverage (lines, branches) | 90% | 99.4%, 98.1% | s03 | fa939fe |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | s03 | fa939fe |

Die 2842.56 x 2842.56 um (8.080 mm2). The core's bounding box is
2116.80 x 2116.80 um (4.481 mm2), and the L, with its 703.08 um notch, is
3.987 mm2.

## Status

The design is not signed off. The full sign-off s03 (both modes, every
corner) ended SIGNOFF FAIL: DRC failed on items that were listed in
signoff/pending only after it ran, and every other miss was already listed
there (OPEN).

Closed: the specification, the reference model, the full RTL of every unit
with all nine SRAMs, the testbench, coverage and the mutant bars, a
four-state reset simulation of the gate netlist, the constraints of the
func and shift modes, and the flow from synthesis to a filled GDS with the
kit's seal ring (e05). Scan: four chains stitched on the placed database,
with a shift simulation through them on the stitched and on the final
database. In s03 these sign-off checks pass: lock, design, bench, size,
placement, structure, grid, crossings, equiv, macros, parasitics, corners,
constrained, sdc, exceptions, coverage, gatesim, power, ir, mutants,
rtl, lvs and goals.

RTL freeze: the RTL is frozen at commit fa939fe. The misses of e05 and s03
are for the back end to close (clock tree, SRAM taps, the ECO), not for the
RTL.

Open (figures from s03 unless named otherwise):
- Setup -1.808 ns in the func mode at the slow corner, 265 endpoints. The
  ECO estimated -0.724 ns before its nets were routed again; the worst path
  is a lane's power carry chain whose launch clock is 0.41 ns later than
  its capture clock.
- Hold in the func mode, -0.127 ns at the fast corner on 6 endpoints (scan
  inputs of SRAM read registers).
- Shift mode: hold from SPI_MOSI (-1.362 ns) and removal from RST_N
  (-1.569 ns). The tester budget lets these inputs change at the CLK edge,
  3.7 ns ahead of the clock at the flops, and the delay that would mend it
  breaks the func mode's SPI budget and reset bound, so the flow leaves
  them (specification section 9.3).
- Clock insertion 3.891 ns against 3.5 and skew 0.800 ns against 0.6 (e05,
  slow). The SRAM clock taps were set on placement estimates that read the
  flops 0.47 ns later than extraction, so five SRAMs are clocked after the
  mean flop rather than 0.20 ns ahead of it.
- Clock-pin slew at typical 153.9 ps against 150 on 4 pins; scan-clock port
  skew 1.268 ns against 1.2.
- Slew and capacitance: 214 pins over their slew and 59 over their
  capacitance at the slow corner.
- One net over the antenna ratio (357.7 against 200) after the ECO's last
  antenna round.
- The routing top layer: the 42 port pins stand on the kit's TopMetal2 bond
  pads, which the locked limit of Metal5 for signals does not allow for; the
  item stands in signoff/pending as a misstated limit.
- DRC: 62 M2.f, 36 M3.f and 48 M4.f markers beside the pad ring, where
  track-fill strips keep 0.60 um only from metal wider than 10 um and the
  deck counts lines wider than 5 um; one NW.b1 marker in the rows, cause not
  found. s02, on the first stream, was killed for memory while reading a DRC
  report of 4.0 million markers from off-grid fill (mended at 0e591f4).
- The ECO's detailed routing can stall: a trial (t05) sat at 98 markers at
  the notch's inner corner for over 35 minutes. e05's ECO did not.
- The floorplan check's notch_wires item cannot run on a routed database
  (it fails there); it is run on the placed database.
- Mutants that survive (4 of 30 and 6 of 20) are listed in the sign-off's
  report and have no further test yet.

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
their bad-input tests), `make backend_checks` for the clock, hold-buffer and
utilization checks of the finished layout (`make backend_checks_fails` for
their bad-input tests), `make cases` to
regenerate the test cases from the model, and `make signoff`, which
rebuilds everything to GDS and runs the sign-off command and the project's
own checks. Build output goes to build/.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, make, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
