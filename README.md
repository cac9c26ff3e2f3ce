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

![Routed layout before the ECO, run e04](runs/e04_routed.png)

Figures below come from the runs and commits named in the table. The README
itself is at the commit after f0eb93f.

## Targets

The table gives each target of the specification with the measured figure,
the run that made it (see runs/runs.rst) and its commit. The RTL of every run
from e02 on is that of commit fa939fe.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Per-beam sample rate into the sums | at least 4.0 MS/s | 4.0 MS/s | bench | fa939fe |
| Bottom-track velocity after the gate's last word | at most 48 cycles | 42 cycles | bench | fa939fe |
| Cells | about 32,000 planned | 74,957 after synthesis (NUM_LANES 2); 103,367 instances at routing, tree, repair and SRAM diodes included | e04 | 1ea2a2e |
| Setup at slow, 1.08 V, 125 C, 5% OCV | slack >= 0 | +0.014 ns placed; -0.26 ns after the tree; -0.300 ns at global route; extracted after routing -2.095 ns, after the ECO's repair -0.254 ns (TNS -1.92) on its estimates | e04 | 1ea2a2e |
| Hold at slow and fast | slack >= 0 | +0.064 / +0.053 ns at global route; extracted after routing -0.062 / -0.116 ns, 73 hold buffers in the ECO | e04 | 1ea2a2e |
| Starting utilization of the L | 52% | 51.1% sized, 57.7% placed | CI | f0eb93f |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.87 ns latest flop after the tree, placement parasitics | e04 | 1ea2a2e |
| Skew over core flops and the nine SRAM clock pins | at most 0.6 ns | not measured on a routed e04 database; 0.771 ns routed in b01 | b01 | 3162025- |
| Hold buffer area | under 8% of cell area | not measured on e04; 0.94% routed in b01 | b01 | 3162025- |
| Static IR drop per rail | at most 3% | not yet measured | | |
| Global-route overflow, detailed-route violations | 0, 0 | 0, 0 before the ECO | e04 | 1ea2a2e |
| Coverage (lines, branches) | 90% | 99.4%, 98.1% | bench | fa939fe |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | 26 of 30, 14 of 20 | bench | fa939fe |

## Status

Closed: the specification, the reference model, the full RTL of every unit
with all nine SRAMs, the testbench (twelve runs, all passing), coverage
and the mutant bars (in CI), a four-state reset simulation of the gate
netlist, the constraints of the func and shift modes, and the flow through
placement, which meets setup. CI (`.ci/run` in a fresh clone at 1ea2a2e,
10 min 23 s) passed, and again at f0eb93f with the raised notch obstructions (11 min 48 s; placement
setup WNS +0.014 ns, 57.7% of the L placed). Scan: four chains stitched on the placed database with
a shift simulation through them.

RTL freeze: the RTL is frozen at commit fa939fe. The misses that the runs
e03 and e04 show are for the back end to close (tree structure, placement
near the SRAMs, the ECO), not for the RTL.

Run to the end of detailed routing (e04): clock trunk and trees with
repeaters on long tree wires, hold repair in both corners at the tree and at
global route, global routing with no overflow, antenna repair, detailed
routing with 0 violations. The ECO stage on the extracted database (slew,
capacitance, fanout, setup by sizing, hold) was routing its 4,659
changed nets when it was stopped: after its first antenna round the
router stayed at 2 violations through its stubborn-tile iterations, with no
new line for 24 minutes.

Open:
- The full `signoff run` in both modes has not been made on a complete
  layout: neither e03 nor e04 reached a GDS in this session (e03's ECO stayed
  in incremental global routing for over 80 minutes and was stopped; e04's
  ECO routing stalled at 2 violations and was stopped). signoff/pending
  therefore has no rows:
  no full run has listed the misses.
- Setup after extraction: -2.095 ns before the ECO, -0.254 ns after its
  sizing repair (SRAM read-data registers), not yet confirmed on routed
  wires.
- Clock insertion: 3.87 ns against 3.5. Lane 1 serves two beams, and its
  registers beside beam 3's histogram memory lie about 1.8 ns of tree from
  lane 1's gate; every other leaf is delayed to within 0.30 ns of them.
- Density windows: a trial sign-off of an earlier layout (t01) failed the
  800 um windows of Metal2 to Metal4 over the routed core (14 to 24%
  against 25%). The stream now adds 0.2 um strips of drawn metal on free
  routing tracks; their effect on density and on the decks is not yet
  measured on a routed layout.
- The port pins on the kit's TopMetal2 bond pads break the locked routing
  top layer of Metal5, which a padded chip cannot meet (a limit item for
  signoff/pending once a full run lists it). Two NW.b1 markers beside the
  south-east SRAM stack (t01).
- The sign-off's timing and layout checks on e04 before the ECO (run s01,
  see runs/e03_e04_full_runs.rst) found, besides setup, hold and slew that
  the ECO works on: one row under the notch (y 1776 um) whose VSS rail
  was dropped by the grid generator where it met the notch's Metal1
  obstruction (84 cells cut off), so the IR check could not run (mended in
  the floorplan at commit 6030245 and seen on a trial of the grid stage,
  not yet through a full run); recovery
  -0.847 ns from the core reset synchronizer; removal -0.30 ns from RST_N in
  the shift mode; no bound on the crossings into two SCD pins, which the
  false path of specification section 9.3 hides from a set_max_delay; and
  scan-clock port skew 1.205 ns against 1.2.
- Skew and hold buffer area after routing, IR drop.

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
