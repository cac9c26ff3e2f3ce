..
   ===========================================================================
   integration.rst         views and rules for chip integration
   ===========================================================================

=============================
Loksa-ADCP integration notes
=============================

Loksa-ADCP is delivered as one flat hard block, ``loksa_chip``, which holds
the core, the 64-lead pad ring, fill and the kit's seal ring on a die of
2842.56 um on a side. ``make handoff`` makes the views below from a finished
layout run, and ``make eco_handoff`` from the ECO's layout. The current set
comes from layout v10, ECO revision 2 on release 1.1's finished layout
(e24, which equals e16 and e22 in every flow figure), with its sign-off
run r8. The misses of the project's clock check are listed in section 7.

1. Hand-off views
=================

1.1 Files
---------

``make handoff`` writes the views into ``$(FLOW_BUILD)/handoff``, or into
``HANDOFF_DIR`` when given. The run is chosen by ``FLOW_BUILD``. On a run
folder that was made elsewhere, ``make -o gds handoff FLOW_BUILD=<run>
HANDOFF_DIR=<folder>`` takes the layout as finished, so no stage of the flow
runs again in that folder. The target fails when any view is missing, empty
or cut short, and ``make handoff_fails`` shows that its check rejects a
folder with one view removed and one left empty.

The views, their sources and their sizes for v10 are given below.

==================  ===========================  ==============================================  ==========
View                File                         Made from                                       Size (v10)
==================  ===========================  ==============================================  ==========
Layout              gds/loksa_chip.gds           The run's final.gds, copied                     236.3 MB
Abstract            lef/loksa_chip.lef           final.odb, OpenROAD write_abstract_lef          0.61 MB
Timing, slow        lib/loksa_chip_slow.lib      final.odb, slow views and SPEF, OpenSTA         24.5 kB
                                                 write_timing_model
Timing, typical     lib/loksa_chip_typ.lib       As above, typical views and SPEF                24.5 kB
Timing, fast        lib/loksa_chip_fast.lib      As above, fast views and SPEF                   24.5 kB
Model constraints   lib/func_model.sdc           The func constraints without set_driving_cell   7.8 kB
Gate netlist        netlist/loksa_chip.v         final.odb, write_verilog, physical-only cells   12.8 MB
                                                 and supply pads removed
Power-aware         netlist/loksa_chip_pg.v      final.odb, write_verilog -include_pwr_gnd,      15.8 MB
netlist                                          physical-only cells removed
Parasitics          spef/loksa_chip_slow.spef,   The run's extraction of final.odb, scaled to    110.8 MB
                    _typ.spef, _fast.spef        each corner                                     each
Constraints         sdc/func.sdc, sdc/shift.sdc  The mode constraints of the repository          7.9 kB,
                                                                                                 2.4 kB
==================  ===========================  ==============================================  ==========

1.2 Notes on the views
----------------------

The GDS is the stream that the DRC and LVS of r8 read. The abstract has a
pin for every signal and supply bond pad (70 x 70 um on TopMetal2). VDD and
VSS also carry power grid shapes on TopMetal1 and TopMetal2. Obstructions
cover Metal1 to TopMetal2.

Physical-only cells are the core and pad-ring fill, the pad-ring corners,
the bond pads and the antenna diodes. The gate netlist also leaves out the
22 supply pads, which have no signal pin.

The parasitics are the flow's own OpenRCX extraction with the kit's rules,
written once at nominal. Each corner's file is a copy whose capacitance unit
is scaled (``*C_UNIT 1.12 PF`` slow, ``1.0 PF`` typical, ``0.88 PF`` fast), as
the flow times every extracted run (the specification, section 9.1). They
hold no parasitics for the nets between a bond pad and its pad cell, nor for the unconnected
outputs of the clock tree's dummy loads (963 drivers in e08). r8 extracted
its own parasitics, which are not part of the hand-off. The models of v10
read worst setup slack 0.000 ns at every corner (the lockup latch's
time-borrowing path) and worst hold slack 0.196 ns slow, 0.132 ns typical
and 0.054 ns fast in their own sessions.

Each timing model is written in an OpenROAD session that loads only the
views and SPEF of its own corner, so that no delay of another corner enters
it. The constraints of the models are a copy of the func constraints from
which ``make handoff`` removes the set_driving_cell lines, because
write_timing_model would count the clock port's board driver into every arc.
The models therefore hold no board driver, and the driver at the chip's
pins is the integrator's. They hold the func mode only: clock tree paths on
CLK, SMP_CLK and SPI_SCK, setup and hold on the synchronous inputs,
clock-to-output tables over a load of 1 to 15 pF, and the 8 ns bounds of the
asynchronous pins as setup and clock-to-output arcs. The test pins carry no arc, since the func
mode holds them constant. The corners and the kit views behind them are
listed below.

======  ================================  ================================  ==================
Corner  Standard cells                    I/O cells                         SRAM views
======  ================================  ================================  ==================
slow    1.08 V, 125 C                     1.08 V core, 3.0 V I/O, 125 C     1.08 V, 125 C
typ     1.20 V, 25 C                      1.2 V core, 3.3 V I/O, 25 C       1.20 V, 25 C
fast    1.32 V, -40 C                     1.32 V core, 3.6 V I/O, -40 C     1.32 V, -55 C
======  ================================  ================================  ==================

The kit has no -40 C view of the SRAMs, so the fast corner takes their
-55 C view.

The mode constraints set propagated clocks only when the Tcl variable
``::clock_tree_built`` is 1. A tool that reads them for the finished layout
must set it first, or the clocks stay ideal.

1.3 SRAM clock table
--------------------

The clock arrival of each SRAM pin at the slow, typical and fast corners,
its lead over the mean core flop, and the worst setup and hold slack at its
inputs and outputs are given in the SRAM clock table, which is generated
from the same run (``make sram_clock``, or ``make eco_sram_clock`` for the
ECO's layout).

2. Supplies
===========

The core supply VDD and VSS enters through six pairs of sg13g2_IOPadVdd and
sg13g2_IOPadVss, and the I/O supply IOVDD and IOVSS through five pairs of
sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss. The pairs and their leads are
listed below (the package map, section 3).

======  ======  =====  ===============================================
Supply  Pairs   Side   Leads (supply, ground)
======  ======  =====  ===============================================
Core    1       South  28, 29
Core    1       East   44, 45
Core    4       North  52, 51 and 56, 55 and 60, 59 and 64, 63
I/O     2       South  19, 20 and 35, 36
I/O     1       East   37, 38
I/O     2       North  54, 53 and 62, 61
======  ======  =====  ===============================================

The west side has no supply pad. The static drop limit of 3% per rail is
judged with the pads as the only sources (the specification, section 8), so
every supply pad must be bonded. The timing corners take the supplies at the
voltages of the table in section 1.2.

3. Clocks
=========

Three clocks run in the func mode and one in the shift mode, as given
below. The clock names are those of the constraints (the specification,
section 4.1).

=========  =========  ===========  ======  ================================================
Clock      Pin        Period (ns)  Mode    Source
=========  =========  ===========  ======  ================================================
core_clk   CLK        8.474        func    Oscillator on the board, 118 MHz
smp_clk    SMP_CLK    31.25        func    Sample clock forwarded with the data, up to 32
                                           MHz, asynchronous to CLK
spi_clk    SPI_SCK    50.0         func    SPI host, up to 20 MHz, mode 0, asynchronous to
                                           CLK
scan_clk   CLK        40.0         shift   Tester, 25 MHz
=========  =========  ===========  ======  ================================================

The sample and SPI domains take their clock through a ``clock_mux``, which
selects CLK while TEST_MODE is 1, so every flop runs from CLK in test. The
core clock gates are opened by SCAN_EN. The distribution is described in
the specification, section 7. The insertion delay from the CLK pin measured
on v10 (clock check, extracted, board driver of drive 8) is 2.725 ns slow,
1.856 ns typical and 1.336 ns fast.

4. Resets
=========

RST_N is the chip reset, active low and asynchronous, held for at least 3
CLK periods (the interface specification, section 1.2). Every clock domain
has its own ``reset_sync``, which asserts at once and releases after two
edges of the domain's clock. A domain whose clock is stopped therefore stays
in reset. The soft resets are those of the interface specification, section
4.3.

While TEST_MODE is 1 the synchronizers are bypassed and RST_N reaches every
flop directly (the specification, section 4.3). Recovery of the reset
trees is met in both modes in r8, and so is removal, at every corner.

5. Board timing
===============

The constraints take the board budgets of the interface specification,
section 1.2, as given below. Every port delay counts from the clock's edge
at its pin, so the latency of pad and clock tree lies inside each port path.

====================================  ==========  ======================================================
Ports                                 Clock       Func constraint
====================================  ==========  ======================================================
SMP_D[15:0], SMP_VALID                smp_clk     Input delay 2.0 min, 14.0 max
SPI_SCK                               spi_clk     Period 50.0, high 25.0 and low 25.0 (SCK high and
                                                  low time 25 ns min)
SPI_MOSI, SPI_CS_N                    spi_clk     Input delay 0 min, 20.0 max, from the falling edge
SPI_MISO                              spi_clk     Output delay 0 min, 5.0 max (valid 20 ns after the
                                                  falling edge)
TX_CODE, TX_GATE, TX_BEAM, TX_BLANK   core_clk    Output delay 0 min, 4.948 max, multicycle setup 2 and
                                                  hold 1 (settled 12 ns after the CLK edge)
SYNC_IN, RST_N                        core_clk    set_max_delay 8.0 to the first flops, no hold
SPI_IRQ, ENS_READY                    core_clk    set_max_delay 8.0 from the last flop, no hold
====================================  ==========  ======================================================

The board is taken to drive CLK as a sg13g2_buf_8 and every other input as
a sg13g2_buf_4, and every output is loaded with 10 pF. At 10 pF an output
pad's edge (10% to 90%) takes about 3.75 ns rising and 3.54 ns falling at the
slow corner by the kit's tables. Every clock has 0.25 ns setup and 0.05 ns
hold uncertainty, and cell and net delays are derated by 5% early and late.
The reasons for each exception stand in the specification, section 9.3.

6. Test
=======

6.1 Modes and pins
------------------

Scan test uses the pins below. TEST_MODE may change only while RST_N is
low, and in the func mode TEST_MODE and SCAN_EN are held at 0.

===========  =====  ======================================================
Pin          Dir    Use in test
===========  =====  ======================================================
TEST_MODE    in     1 for the whole test, static
SCAN_EN      in     1 to shift, 0 to capture, opens the clock gates at 1
SCAN_IN      in     Chain inputs 3 to 0
SCAN_OUT     out    Chain outputs 3 to 0, held at 0 while TEST_MODE is 0
CLK          in     Scan clock, 25 MHz, for shift and capture
RST_N        in     Reaches every flop directly, held at 1 while shifting
===========  =====  ======================================================

Every flop is a scan flop. In test mode every SRAM's memory enable is held
at 0, so capture never reads or writes a macro. The macros' BIST pins are
tied off in their wrappers, so the SRAMs have no test access of their own.

6.2 Chains
----------

The four chains are stitched by placement, grouped by clock domain, with a
lockup latch (sg13g2_dllrq_1) where a chain changes domain or clock edge.

.. begin of the chain table
   Written by scripts/chain_table.py (make chain_table) from the chain
   report of v10; not edited by hand.

The chains of v10 are listed below, from the run's chain report.
A chain that starts with falling-edge flops takes one shift cycle
fewer than it has flops, since the first of them adds none.

=====  =====  ============  =======  ======================================
Chain  Flops  Shift cycles  Latches  Domains in chain order
=====  =====  ============  =======  ======================================
0      2944   2943          2        spi_clk falling, spi_clk, core_clk
1      2944   2944          0        core_clk
2      2944   2944          1        smp_clk, core_clk
3      2944   2944          0        core_clk
=====  =====  ============  =======  ======================================

One load of the longest chain takes 2944 cycles, 117.8 us at 25 MHz.

.. end of the chain table

The shift simulation passes through all four chains of v10's finished
database (the scan_shift check of ``make signoff``).

6.3 Tester timing
-----------------

The shift constraints time shift and capture on scan_clk (40 ns). The
tester drives RST_N, SMP_CLK, SMP_VALID, SMP_D, SPI_SCK, SPI_CS_N, SPI_MOSI,
SYNC_IN, SCAN_EN and SCAN_IN within 0 to 10 ns after the rising CLK edge at
the pin. Every output is valid from 30 ns after a rising CLK edge until the
next one, and is strobed in that window. The board drivers and the 10 pF
loads are those of section 5.

7. Estimates and open items
===========================

The figures below rest on estimates.

* All nine SRAMs have slow, typical and fast timing views, but their pin
  positions and supply pins come from abstract views, and their power from
  typical data. The wire budget of the read path and the static drop over
  the SRAMs are therefore estimates (the specification, sections 8 and
  9.2).
* The fast SRAM view is at -55 C against -40 C for the cells (section 1.2).

The layout misses the target below in the project's clock check of v10.
The miss stands in signoff/pending. The sign-off command's timing and
electrical checks pass in r8.

===============================  ==============================================
Item                             Figure (v10, slow, extracted)
===============================  ==============================================
Lead of beam 0's two SRAMs       0.026 and 0.025 ns against 0.20 +- 0.05 ns
===============================  ==============================================

The following was not run. No test patterns were generated and no fault
coverage is known. The timing models were not compared with the flat
netlist timed in the same corner, no SDF was written, and no shift-mode
model exists. The views were checked by ``make handoff`` only for presence
and complete files, and none was read into an integration tool.
