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

![Routed layout of run e09](runs/e09_routed_small.png)

The figures below come from the runs and commits named in the table. e09 is
the flow of commit 16a258b on the RTL of 8a165df, and s05 is its full
sign-off, made by `make signoff` at commit eee54ef (no stage input differs
from 16a258b). This README is at the commit after 188befe. CI (`.ci/run` in
a fresh clone, empty HOME) passed at eee54ef in 10 min 4 s on this machine.

## Targets

Each target of the specification is given below with the measured figure,
the run that made it (runs/runs.rst) and its commit.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | s05 | eee54ef |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | s05 | eee54ef |
| Die area | at most 8,080,148 um2 | 8,080,148 um2 (2842.56 um square) | s05 | eee54ef |
| Cells | about 32,000 planned | 78,025 after synthesis (NUM_LANES 2); 86,742 after placement | e09 | 16a258b |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | -1.504 ns, 47 endpoints, TNS -26.31 ns (func); -1.819 ns before the ECO | s05 | eee54ef |
| Recovery and removal | slack >= 0 | recovery met in both modes; removal -0.014 ns at fast in shift, one endpoint | s05 | eee54ef |
| Hold at slow and fast | slack >= 0 | func: met at every corner; shift: -0.027 ns at fast, one endpoint | s05 | eee54ef |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.826 ns slow, 1.920 ns typical, 1.375 ns fast, extracted | e09 | 16a258b |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | 0.690 ns slow, 0.525 ns typical, 0.405 ns fast, extracted | e09 | 16a258b |
| SRAM clock lead over the mean flop | 0.20 +- 0.05 ns | 0.018 to 0.229 ns slow, extracted (7 of 9 within) | e09 | 16a258b |
| Hold buffer area | under 8% of cell area | 2.00% | e09 | 16a258b |
| Utilization of the L | 52% at the start | 51.1% sized, 58.3% placed, 64.44% routed | e09 | 16a258b |
| Static IR drop per rail | at most 3% | VDD 1.44%, VSS 1.25% | s05 | eee54ef |
| Slew, capacitance | within the Liberty limits | 7 slew and 11 capacitance pins over at slow | s05 | eee54ef |
| Global-route overflow, detailed-route violations | 0, 0 | 0, 0 | e09 | 16a258b |
| DRC and LVS | clean | DRC: no marker counted; LVS passes | s05 | eee54ef |
| Coverage (lines, branches) | 90% | 99.61%, 98.41% | s05 | eee54ef |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | s05 | eee54ef |

The core's bounding box is 2116.80 x 2116.80 um (4.481 mm2), and the L, with
its 703.08 um notch, is 3.987 mm2. Power is 75.5 mW on the workload at the
typical corner (s05).

## Status

Release: none. The design is not signed off. s05 ended `SIGNOFF FAIL` with
27 checks passed, slack failed and electrical open. The release run
(`signoff run --release`) at eee54ef, run r1, ended `SIGNOFF FAIL` with 28
checks passed and slack and electrical failed, since the release bars leave
no item open. No release 1.0 is named.

Closed: the specification, the reference model, the RTL of every unit with
all nine SRAMs, the testbench with coverage and both mutant bars, the
four-state reset simulation of the gate netlist, the constraints of the func
and shift modes, and the flow from synthesis to a filled GDS with the kit's
seal ring. DRC counts no marker and LVS passes. Clock insertion is met at
every corner with 0.67 ns to spare at slow. Recovery is met in both modes
since the reset trees were built of buf_8 and buf_4 cells (s04: -1.907 ns).
func hold is met at every corner. Skew is met at the typical and fast
corners. The hand-off views build (`make handoff`), and the package map,
the SRAM clock table and the integration notes are generated from e09.

In s05 these sign-off checks pass: lock, design, size, bench, placement,
structure, antenna, grid, crossings, equiv, parasitics, corners, macros, sdc,
constrained, clocks, exceptions, gatesim, power, coverage, routing, ir,
mutants, rtl, lvs, drc and goals. The project's own checks on e09 (run by
the same `make signoff`): scan shift through all four chains on the stitched
database, the four-state reset simulation, hold buffer area (2.00%),
utilization of the L (64.44%) and the floorplan check on the routed database
pass. The clock check fails at the slow corner: skew in both modes, the
leads of beam 0's two SRAMs, and four SRAM input setup slacks.

Open (figures from s05 and e09), each listed in signoff/pending where the
sign-off judges it:
- Setup -1.504 ns in the func mode at slow, 47 endpoints. The worst path
  passes a dlygate4sd3_1 of 2.62 ns that the ECO inserted as a fanout
  buffer, with buf_1 and buf_2 barred (29 such cells). Delay cells are now
  barred in that repair too (flow/eco.tcl after eee54ef), which no run has
  yet tried. Before the ECO extraction read -1.819 ns. The remaining cause
  is detours round the SRAM stacks, which block Metal1 to Metal4 (runs
  record, section g02).
- Skew 0.690 ns at slow against 0.6, in both modes. The late tail is
  u_est's gated tree, which spans 1.7 mm, and the flops in the lane
  channels (record x03, review finding C1). Beam 0's two SRAMs lead by 0.020
  and 0.018 ns instead of 0.20 +- 0.05 (C2), and four SRAM input paths miss
  setup by 0.008 to 0.163 ns at slow in the clock check.
- Shift mode at the fast corner: hold -0.027 ns (SPI request toggle to its
  synchronizer) and removal -0.014 ns (RST_N to the SPI status
  synchronizer), one endpoint each.
- Slew and capacitance: 7 and 11 pins over at slow (s04: 53 and 30).
- Detailed routing started at -0.462 ns after global-route repair, not
  within the 0.1 ns that the flow aims for.
- Four mutants in control logic survive (r03). Each changes no output that
  a pin can show, for the reasons given in the run record.

Attempts at the open timing targets are in runs/: setup e07, e08 and e09;
skew e07, e08 and e09 (record x03 gives the cause, not yet a fix). None of
the targets is written off.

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
