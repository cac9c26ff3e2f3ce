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

![Placed layout, run c03](runs/c03_place_small.png)

Figures below come from the commits named in the table; the README itself is at the commit after b6fa963.

## Targets

The table gives each target of the specification with the measured figure,
the run that made it (see runs/runs.rst) and its commit.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | bench | fa939fe |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | bench | fa939fe |
| Cells | about 32,000 planned | 74,957 (NUM_LANES 2) | e01 | 473a4e0 |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | +0.014 ns placed; -0.39 ns after the tree; -0.364 ns at global route | e02 | ee6339f |
| Starting utilization of the L | 52% | 51.1% sized, 57.5% placed | e02 | ee6339f |
| Hold at slow and fast | slack >= 0 | +0.006 / +0.050 ns at global route; routed and extracted not yet measured | e02 | ee6339f |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.97 ns latest flop after the tree (late derate) | e02 | ee6339f |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | not measured on e02; 0.771 routed in b01 | b01 | 3162025- |
| Hold buffer area | under 8% of cell area | 0.94% routed (earlier placement) | b01 | 3162025- |
| Static IR drop per rail | at most 3% | not yet measured | | |
| Coverage (lines, branches) | 90% | 99.4%, 98.1% | bench | fa939fe |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | bench | fa939fe |

## Status

Closed: the specification, the reference model, the full RTL of every unit
with all nine SRAMs, the testbench (twelve runs, all passing), coverage
and the mutant bars (now in CI), a four-state reset simulation of the gate
netlist, the constraints of the func and shift modes (board budgets counted
from the clock pins), and the flow through placement, which meets setup
(+0.007 ns in a fresh clone at b6fa963). Scan: four chains stitched on the
placed database with a shift simulation through them.

In place but not yet run to the end: clock tree, routing (global route now
converges and detailed routing ended with 0 violations in e02), a hold and
electrical ECO stage on the routed, extracted database, the finishing
stage and a GDS with denser fill and the kit's seal ring.

Open:
- The full `signoff run` in both modes has not been made. e02 stopped in
  its antenna round (now fixed in b6fa963) and was not rerun; a trial on
  the older d01 tree stopped in its ECO (GRT-0183, not fixed). signoff/pending
  therefore has no rows yet: no full run has listed the misses.
- A trial sign-off of the timing, layout and deck checks on the older b01
  layout (run t01) found what the flow has since been changed for, and
  items that stay open: the 800 um density windows of Metal2 to Metal4 over
  the routed core (14 to 24% against 25%: the router leaves no gap for the
  narrowest fill), two NW.b1 markers beside the south-east SRAM stack, and
  the port pins on the kit's TopMetal2 bond pads against the locked
  routing top layer of Metal5, which a padded chip cannot meet (a limit
  item for signoff/pending once the full run lists it).
- Clock insertion (3.97 ns against 3.5), skew after routing, setup after the
  tree at the estimator's gate (-0.39 ns; the ECO's gate buffer is not yet
  run), IR drop.
- RTL is not frozen: the full run that would call for the last RTL changes
  has not been made.

The design is not signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit checks, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset simulation of the gate netlist with its bad-input test,
the flow through placement (`make place`), `signoff run --early` on the
placed database, and the floorplan check with its bad-input test. Other
targets: `make synth floorplan scan pdn place stitch cts route eco finish gds`
for the stages (each reruns only when the content of its inputs changes),
`make scan_shift check_chains` for the scan chains, `make cases` to
regenerate the test cases from the model, and `make signoff`, which
rebuilds everything to GDS and runs the sign-off command and the project's
own checks. Build output goes to build/.

Tools the project needs, as installed on the machine: `signoff` (the
project's sign-off command), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, make, and the IHP SG13G2 kit in `$PDK_ROOT`
with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.
