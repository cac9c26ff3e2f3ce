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

![Routed layout of run e12](runs/e12_routed_small.png)

The figures below come from the runs and commits named in the table. e12 is
the layout of commit b868743 on the RTL of 8a165df: the stages up to routing
are those of e09 (flow 16a258b, no input changed since), the ECO is that of
80a5f86, and the trim stage and the finishing stages are b868743's. s08 is
its full sign-off, made by `make -o eco signoff` at commit d0a639d, and r2
its release run at the same commit, which passed. This README is at the commit after 3ba94f4, whose flow differs
from b868743 only by moved code (see Use). CI (`.ci/run` in a fresh clone,
empty HOME, NUM_THREADS=4) passed at d0a639d in 13 min 30 s on this
machine.

## Targets

Each target of the specification is given below with the measured figure,
the run that made it (runs/runs.rst) and its commit.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | s08 | d0a639d |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | s08 | d0a639d |
| Die area | at most 8,080,148 um2 | 8,080,148 um2 (2842.56 um square) | s08 | d0a639d |
| Cells | about 32,000 planned | 78,025 after synthesis (NUM_LANES 2); 86,742 after placement | e09 | 16a258b |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | met in both modes: core_clk +0.296 ns; one lockup latch on spi_clk reads 0.000 ns by time borrowing | s08 | d0a639d |
| Recovery and removal | slack >= 0 | met in both modes at every corner | s08 | d0a639d |
| Hold at slow and fast | slack >= 0 | met in both modes at every corner; worst +0.079 ns at fast | s08 | d0a639d |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.758 ns slow, 1.889 ns typical, 1.367 ns fast, extracted | e12 | b868743 |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | 0.625 ns slow (miss), 0.498 ns typical, 0.400 ns fast, extracted, both modes | e12 | b868743 |
| SRAM clock lead over the mean flop | 0.20 +- 0.05 ns | 0.018 to 0.236 ns slow, extracted (7 of 9 within) | e12 | b868743 |
| Hold buffer area | under 8% of cell area | 2.10% (delay cells on the tester's inputs and the ECO's shift-mode cells counted with them) | e12 | b868743 |
| Utilization of the L | 52% at the start | 51.1% sized, 58.3% placed, 64.48% routed | e12 | b868743 |
| Static IR drop per rail | at most 3% | VDD 1.44%, VSS 1.25% | s08 | d0a639d |
| Slew, capacitance | within the Liberty limits | no pin over, both modes, every corner | s08 | d0a639d |
| Global-route overflow, detailed-route violations | 0, 0 | 0, 0 | e12 | b868743 |
| DRC and LVS | clean | DRC: no marker counted; LVS passes | s08 | d0a639d |
| Coverage (lines, branches) | 90% | 99.61%, 98.41% | s08 | d0a639d |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 30 of 30, 16 of 20 | s08 | d0a639d |

The core's bounding box is 2116.80 x 2116.80 um (4.481 mm2), and the L, with
its 703.08 um notch, is 3.987 mm2. Power is 75.5 mW on the workload at the
typical corner (s08).

## Status

Sign-off: s08, `signoff run` by `make -o eco signoff` at d0a639d on e12,
ended `SIGNOFF PASS loksa_chip: 29 passed` (not applicable: frozen,
rebuilt, levels, faults, record). The project's own checks that the same
target runs after it did not run there: its sub-make, which does not take
`-o eco`, began to run the ECO again and was stopped. They were run on e12
by themselves (below).

Release: 1.0 is commit d0a639d. Its release run r2 (`signoff run
signoff/loksa_chip.toml --release -j 8` on e12) ended `SIGNOFF PASS
loksa_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
The project's clock check still misses skew and beam 0's SRAM leads at the
slow corner (Open, below); the sign-off command does not judge them.

Closed: the specification, the reference model, the RTL of every unit with
all nine SRAMs, the testbench with coverage and both mutant bars, the
four-state reset simulation of the gate netlist, the constraints of the func
and shift modes, and the flow from synthesis to a filled GDS with the kit's
seal ring. Setup, hold, recovery and removal are met in both modes at every
corner, and no pin is over its slew or capacitance limit (s08). Clock
insertion is met at every corner with 0.74 ns to spare at slow, and skew at
the typical and fast corners. signoff/pending holds no row. The hand-off
views build (`make handoff`), and the package map, the SRAM clock table and
the integration notes are generated from e12.

The project's own checks on e12, run after s08 as `make -o eco -o trim
check_routed check_chains scan_shift reset-xsim` and by the scripts
themselves: scan shift through all four chains on the stitched database,
the four-state reset simulation, hold buffer area (2.10%), utilization of
the L (64.48%) and the floorplan check on the routed database pass. The
clock check (scripts/clock_check.tcl, both modes, three corners) fails at
the slow corner in both modes: skew and the leads of beam 0's two SRAMs. So
`make signoff` ends with a non-zero status although the sign-off command
passes.

Open:
- Skew 0.625 ns at slow against 0.6, in both modes (e09 0.690, e11 0.637).
  The flops spread from 2.168 to 2.758 ns. The ECO moves a late leaf to a
  nearer ancestor net of its tree, at most one leaf an ancestor; in e11 7 of
  10 late leaves found none, among them two estimator leaves at 2.75 ns
  whose only near ancestor had taken a leaf already (runs record e10 to
  e12, section 2; review finding C1). Attempts: e07, e08, e09 (cause) and
  e11 (leaf moves). Typical (0.498 ns) and fast (0.400 ns) are met.
- Beam 0's two SRAMs lead the flops by 0.018 ns instead of 0.20 +- 0.05
  (review finding C2). Their tap buffers take the strongest drive already;
  an earlier tap needs a move to an ancestor net, as the late leaves get.
- Detailed routing started at -0.462 ns after global-route repair (e09's
  route stage), not within the 0.1 ns that the flow aims for; the ECO's
  rounds closed the rest.
- Four mutants in control logic survive (r03). Each changes no output that
  a pin can show, for the reasons given in the run record.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit checks, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset simulation of the gate netlist with its bad-input test,
the flow through placement and scan stitching (`make stitch`), `signoff run
--early` on the stitched database, and the floorplan check with its
bad-input tests. Other
targets: `make synth floorplan scan pdn place stitch cts route eco trim finish gds`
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
own checks. Build output goes to build/. The ECO stage runs two rounds on
the routed database and the trim stage a third (flow/eco.tcl,
flow/trim.tcl); `make -o eco ...` keeps a finished ECO database, as e12's
sign-off did after the ECO's shared steps were moved into
flow/eco_route.tcl. A build from a clean checkout runs every stage.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, make, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
