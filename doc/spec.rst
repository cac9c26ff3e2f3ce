..
   ===========================================================================
   spec.rst                design specification of the chip
   ===========================================================================

=================================
Loksa-ADCP design specification
=================================

1. Design overview
==================

Loksa-ADCP is a four-beam broadband Doppler processor for current profilers
and velocity logs, built in IHP SG13G2. The chip is one flat level,
``loksa_chip``, which holds the pad ring and the core ``loksa_core``. It is
kept flat because the clock targets span every core flop and all nine SRAM
clock pins, which a partition boundary would split, and because a flat run of
about 32,000 cells and nine SRAMs takes only a few hours.

The core runs at 118 MHz (8.474 ns) from the CLK pad. Sample words arrive at
up to 32 MHz, one for I and one for Q, so each beam delivers 4 MS/s of complex
samples, one every 29.5 core cycles. For every beam a correlator lane keeps
the recent sample history, forms the short-lag and long-lag products and the
echo power, integrates them over range cells and adds them into ensemble sums
for up to 128 cells. At the end of an ensemble the estimator reads all beams
in lockstep, takes phase and magnitude with a pipelined CORDIC, unwraps the
long lag with the short one and scales to velocity. The transform unit then
applies the beam matrix, forms the error velocity, screens each cell and
writes the result buffer. A bottom-track loop follows the bottom echo and sets
the gate of the next ping. The host reaches registers and results over SPI.

What is seen at the pins is defined in the interface specification. The
figures in this document are planned values derived from the kit data. None
has been measured yet, and the runs table replaces them as runs are made.

2. Units and pipeline
=====================

The core is built from the units below, one module per file. ``NUM_LANES``
(2 to 4, default 4) sets the number of correlator lanes and is the main size
parameter.

=====================  ============  ==================================================  ===========
Unit                   Clock         Function                                            Cells (est)
=====================  ============  ==================================================  ===========
``smp_frontend``       smp, core     8-word Gray-pointer FIFO written straight from the  800
                                     pads, I and Q pairing, beam demultiplexing, word
                                     counters
``corr_lane`` (each)   core, gated   Sample history, one pipelined complex multiplier    4,500
                                     (four 12x12), 41-bit cell integrators, ensemble
                                     sums by read-modify-write
``est_unit``           core, gated   Lockstep read, ``cordic_vec`` (16 stages of one     4,500
                                     iteration), unwrap and velocity scale
``xform_unit``         core, gated   Beam matrix, error velocity, screening, result      2,000
                                     buffer writes
``btrack_unit``        core, gated   Edge search, gate tracking, bottom velocity         1,800
``ping_seq``           core          Ping trigger and timer, transmit outputs, receive   900
                                     window, ensemble count, dither offset D(k)
``spi_target``         spi, core     Mode 0 target, request holding register, toggle     500
                                     synchronizer
``reg_file``           core          Registers, staged and active settings, ensemble     3,000
                                     copy, interrupt, ENS_READY, result reads
=====================  ============  ==================================================  ===========

With four lanes the units add up to 31,500 cells, and the wrappers, clock
gates and synchronizers bring the core to about 32,000. The first synthesis
counted 89,613 cells with four lanes and 79,975 with two, without buffers
(run r01 of the runs table). Two lanes come nearest the planned 32,000, so
NUM_LANES is 2 and each lane serves two beams of one arm. The units came out
larger than estimated, mainly the lanes (7,800 cells for one beam), the
estimator with its CORDIC (about 18,000) and the register file (6,600, four
copies of the settings).

Every kit cell of the core sits behind a wrapper: ``sram_512x64``,
``sram_64x64`` and ``sram_256x64`` (BIST pins tied off, A_DLY tied to 1),
``clock_gate`` (sg13g2_slgcp_1), ``clock_mux``, ``sync_2ff`` and
``reset_sync``. The pads are instantiated in ``loksa_chip``.

Samples flow from the pads through the FIFO of ``smp_frontend``, which hands
the lanes at most one complex sample every 4 core cycles. A lane uses four
SRAM slots per sample: it reads the short-lag sample, reads the long-lag
sample, writes the new sample, and leaves one slot for power. The ensemble
sums are updated by read-modify-write in idle slots. Because the long-lag
read comes before the write, LONG_LAG may reach 512 even though the history
holds exactly 512 samples. Every window first fills the history with
LONG_LAG samples before cell 0 and before the bottom gate (interface
specification, section 3.1). This is needed because a lane's clock stops
between windows and hist_ram still holds the tail of the previous one.

The lanes pass their products of each sample to ``btrack_unit`` and their
cell sums to the beam SRAMs, from which ``est_unit`` and ``xform_unit``
produce the results. Settings are applied together at an ensemble's first
ping, and the estimator and transform work from a copy of the set with which
the ensemble's pings ran. The result buffer is held from ENS_READY until the
host releases it.

Lane l of L serves the beams from floor(4l/L) up to floor(4(l+1)/L) - 1, as
listed below. No lane serves beams of both SRAM stacks (beams 0 and 1 in the
north-west, 2 and 3 in the south-east).

===========  ======  ======  ======  ======
NUM_LANES    Lane 0  Lane 1  Lane 2  Lane 3
===========  ======  ======  ======  ======
4            0       1       2       3
3            0       1       2, 3
2            0, 1    2, 3
===========  ======  ======  ======  ======

A lane that serves two beams is busy for at most 8 of every 29.5 cycles, so
the lockstep reads of the estimator still find idle cycles.

3. Memories
===========

The nine SRAMs are single-port kit macros, listed below. A beam's two SRAMs
belong to the beam, not to a lane. Each has a port multiplexer between its
lane and the estimator, and the lane has priority.

===================  =================================  ================  ==========
Instance             Macro                              Size (um)         Clk to out
===================  =================================  ================  ==========
``hist_ram[0..3]``   RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34   6.42 ns
``power_ram[0..3]``  RM_IHPSG13_1P_64x64_c2_bm_bist     784.48 x 64.36    5.15 ns
``result_ram``       RM_IHPSG13_1P_256x64_c2_bm_bist    784.48 x 118.78   5.15 ns
===================  =================================  ================  ==========

The clock-to-output times are for the slow corner. The word layouts are given
below, with c the cell number and k the sample number in the window. A
history half word holds {8'b0, I[11:0], Q[11:0]}.

=============  ===================  ==========================  ==========================
Memory         Word                 Bits 63:32                  Bits 31:0
=============  ===================  ==========================  ==========================
hist_ram[b]    (k mod 512) >> 1     sample k, k odd             sample k, k even
hist_ram[b]    256 + c              short-lag sum, real         short-lag sum, imaginary
hist_ram[b]    384 + c              long-lag sum, real          long-lag sum, imaginary
power_ram[b]   c >> 1               power sum, c odd            power sum, c even
=============  ===================  ==========================  ==========================

The result buffer holds two words per cell, laid out as in the interface
specification, section 3.7. The history half words are written by bit mask.
A wrapper takes an access in cycle t and shows the word read in its capture
register from cycle t+2 until the next read. No logic stands between a macro output and its capture
register, because the clock-to-output leaves too little of the period for
anything else. The capture register therefore loads the macro output in
every cycle. The word is held by the macro, whose output changes only on a
read, and the wrapper drops REN during a write for that reason. After a
reset the capture register shows the macro's last output until the first
read, which no unit samples.

The first ping of an ensemble writes the sums instead of adding to them, so
no clearing pass is needed. The estimator reads one cell from all eight beam
SRAMs at one address in the same cycle, and only in a cycle in which no lane
uses any of them. It reads the cells in order, at least one cell in 30 cycles
even while the lanes are busy. The shortest cell is 4 samples, so a lane
finishes a cell no sooner than every 118 cycles, and the first ping of the
next ensemble cannot overwrite a cell that has not been read.

4. Clocks, resets and modes
===========================

4.1 Clocks and modes
--------------------

The constraints use the clock names below. Every clock has 0.25 ns setup and
0.05 ns hold uncertainty.

============  =========  ===========  ======  =============================================
Clock         Pad        Period (ns)  Mode    Sinks
============  =========  ===========  ======  =============================================
core_clk      CLK        8.474        func    Core flops, nine SRAM clock pins
smp_clk       SMP_CLK    31.25        func    Sample input registers, FIFO write side
spi_clk       SPI_SCK    50.0         func    SPI shift logic, MISO flop on the falling edge
scan_clk      CLK        40.0         shift   Every flop, through the test clock multiplexers
============  =========  ===========  ======  =============================================

Each mode has its own SDC, with the pins held as below.

=======  =========  =======  =====  ===========================================
Mode     TEST_MODE  SCAN_EN  RST_N  Timed paths
=======  =========  =======  =====  ===========================================
func     0          0        free   Function, board budgets, crossings
shift    1          free     1      Scan shift and capture at 25 MHz, with hold
=======  =========  =======  =====  ===========================================

SCAN_EN is left free in the shift mode so that capture paths between clock
domains are timed too. Otherwise they would be timed in no mode.

The lanes, the estimator, the transform and the bottom track have clock gates
(``clock_gate``), whose test enable is SCAN_EN. A lane's gate stays open from
its window opening until its pipeline has drained. Each gate roots its unit's
subtree and so sees the clock about 1.5 ns ahead of the unit's flops, which
leaves logic in front of its enable well under a period. Its enable therefore
has two parts. Terms from other units, each a register output, open the gate
in the same cycle. The unit's own busy term reaches the gate through a
register on the free clock beside the gate, together with the first part.
Since a unit's busy term changes only on an edge of its own gated clock, the
gate opens for every edge it would open for with the plain OR of both parts,
and for one edge more after the unit has gone idle. The core reset sets that
register and does not enter the enable itself, because the synchronized
reset reaches its loads through the reset buffer tree. The gate is thus open
during reset and for the first edge after the release. The bottom
track opens the estimator's gate from its CORDIC request and the results in
flight, both register outputs. The ping sequencer and the register file are
not gated. The sample and SPI domains have small trees of
their own behind ``clock_mux``, which selects CLK while TEST_MODE is 1.

4.2 Reset domains
-----------------

Each clock domain has its own ``reset_sync``, which asserts asynchronously and
releases after two edges of its clock. The domains are listed below.

==========  ==========  ===================================  ===============================================
Domain      Clock       Reset by                             Contents
==========  ==========  ===================================  ===============================================
Core        core_clk    RST_N, CTRL.CORE_RST (16 cycles)     Registers, settings, counters, lanes,
                                                             estimator, transform, bottom track, result
                                                             buffer hold, FIFO read side and I/Q pairing
Sample      smp_clk     RST_N, CTRL.SMP_RST                  Sample input registers, FIFO write side
SPI         spi_clk     RST_N, CS_N high                     Bit counter, shift register
RST_N only  core, smp   RST_N                                SPI request holding register and the core side
                                                             of its handshake, step phase counter and
                                                             transmit output registers, sample-side count
                                                             of dropped words
==========  ==========  ===================================  ===============================================

A core or sample reset resets both sides of the FIFO by handshake, and words
are dropped until both sides are out of reset. The core acknowledges the
register write that resets it before the reset asserts, so the write is not
replayed. CS_N high clears the SPI bit counter and shift register directly,
and its release is timed as recovery against SCK. The transmit outputs return
to idle at the sequencer's next 4-cycle boundary. What each reset does alone
is defined in the interface specification, section 4.3.

4.3 Test-mode bypass
--------------------

While TEST_MODE is 1 the raw reset of every ``reset_sync`` is RST_N alone.
Soft resets, CS_N and the handshake resets are gated off ahead of the
synchronizer, and its output is bypassed so that RST_N reaches the flops
directly. This keeps shifted data out of the reset network.

5. Pads
=======

The package has 64 leads and the ring has 72 pad slots, 18 on each side. The
sides are assigned as below.

=======  ==========================================  ============  =========================
Side     Signal pads                                 Signal count  Supply pads
=======  ==========================================  ============  =========================
West     SMP_D[15:0], SMP_VALID, SMP_CLK             18            none
South    CLK, RST_N, SPI_SCK, SPI_CS_N, SPI_MOSI,    12            1 core pair, 2 I/O pairs
         SPI_MISO, SPI_IRQ, TX_CODE, TX_GATE,
         TX_BEAM[1:0], TX_BLANK
East     TEST_MODE, SCAN_EN, SCAN_IN[3:0],           10            1 core pair, 1 I/O pair
         SCAN_OUT[3:0]
North    SYNC_IN, ENS_READY                          2             4 core pairs, 2 I/O pairs
=======  ==========================================  ============  =========================

The 42 signal pads and 22 supply pads fill 64 slots. West and south space
their 18 pads evenly, with SMP_CLK in the middle of the west side. North and
east carry 14 pads each. Their pad centres span the arm of the L (2S/3), which
gives a pitch of 2S/39, about 92 um at S = 1.80 mm. The four unused slots of
each side hold I/O filler and span the part of the side that faces the notch,
so no pad stands beside it.

The CLK pad takes the south slot nearest the x of the core's centroid. The L
is the square less its corner, so the centroid lies at

   x = (S^2 x S/2 - (S/3)^2 x 5S/6) / (8S^2/9) = 11S/24, about 0.46 S

from the west core edge, and at the same height by symmetry.

6. Floorplan
============

6.1 Core outline and size
-------------------------

The core is an S x S square with its north-east corner of S/3 x S/3 removed.
The notch is kept for the receive converter of the next revision and holds no
row, cell, signal wire or power strap. Utilization is taken over the L area,
8S^2/9, so a starting utilization of 52% gives

   S = sqrt( 9 x (A_cells + A_macros) / (8 x 0.52) )

The nine macros cover A_macros = 895,500 um2. The plan took A_cells as 0.60
to 0.70 mm2, which gives S of 1.80 to 1.86 mm. The synthesis of run p03 gives
A_cells = 1,141,272 um2 (74,603 cells without buffers), so

   S = 2116.80 um, rounded up to a multiple of 30.24 um (site and row grids)

   Die side = S + 725.76 um = 2842.56 um

North and east then place their pads at about 104 um pitch.

6.2 Macro placement
-------------------

The beam SRAMs stand in two stacks at the tips of the L, with the pins of each
pair facing a lane channel. The stacks are listed below, each with its
macros in order from the core edge inward.

==============================  ===============================  ===================================================
Stack                           Place                            Order outward to inward
==============================  ===============================  ===================================================
North-west (beams 0 and 1)      flush left and top,              hist_ram[0] pins down, channel 0, power_ram[0]
                                x 40 to 824 um                   pins up, 20 um, power_ram[1] pins down, channel 1,
                                                                 hist_ram[1] pins up
South-east (beams 2 and 3)      flush right and bottom           hist_ram[3] pins up, channel 3, power_ram[3] pins
                                                                 down, 20 um, power_ram[2] pins up, channel 2,
                                                                 hist_ram[2] pins down
Result buffer                   flush left and bottom            result_ram pins up
==============================  ===============================  ===================================================

A stack is 2 x 191.34 + 2 x 64.36 + 2 x 140 + 20 = 811 um deep and 784 um
wide. With the 40 um edge clearance each stack ends within 851 um of its core
edges, inside the arm width of 2S/3 = 1,411 um at S = 2.117 mm, so both stacks
stay clear of the notch. Every macro is R0 or MX, with its pins on Metal2
along a long edge.

The spacings and keep-outs are listed below.

========================================  ========  ===============================================
Space                                     Width     Use
========================================  ========  ===============================================
Lane channel between facing pin edges     140 um    Lane logic and pin escape
Between back-to-back power_ram pairs      20 um     No pins face it
Macro to core edge                        40 um     Pad nets pass beside the macros
South edge, result_ram to south-east      open      Clock trunk from the CLK pad
stack
Notch                                     S/3       Nothing placed or routed
========================================  ========  ===============================================

The lane logic fills its channels and the area beside its stack's open end.
The estimator, CORDIC, transform and bottom track sit around the centroid of
the L, 0.5 to 0.8 mm from each of the four channel mouths. The sample front
end sits on the west edge between the result buffer and the north-west stack,
beside the sample pads. The SPI target, registers and ping sequencer sit
north of the result buffer near the south pads. The pin positions of the
macros come from the kit's abstract views, so the channel widths are
estimates until the first placement.

7. Clock distribution
=====================

7.1 Distribution
----------------

The board drives CLK with a driver of drive 8 (sg13g2_buf_8 in the
constraints), the strongest that the specification allows. CLK enters on the
south side and runs on a trunk of two sg13g2_buf_16, routed with double width
and spacing on Metal4 and Metal5, to the root near the centroid of the L. The
trunk's last buffer drives the free tree. Each of the five clock gates takes
the clock from a sg13g2_buf_16 of its own beside that buffer, so that every
gated tree starts at the same level as the free tree. A lane's gate sits at
the mouth of its lane's channel, level with its sinks, and every other gate
at the centroid of its sinks.

Below the free tree's root and each gate the trees are built by TritonCTS
with clusters of at most 8 sinks, because the kit's fanout limit of 8 binds
clock nets as well. A tree net whose loads lie more than 350 um from its
driver gets sg13g2_buf_16 repeaters evenly along the way. The trees are then
balanced in two steps. A tree whose mean flop arrival is early gets buffers
ahead of its gate, and a leaf group that arrives more than 0.30 ns before the
latest flop gets buffers of its own at its flops.

The tree is built and balanced on placement estimates, so the estimate of a
clock wire must match extraction. The router puts clock wire on Metal2 to
Metal5 in about equal parts (24, 22, 26 and 28%), and the estimate takes the
layers' resistance and capacitance in those shares, 1.30 ohm/um where the
platform's single clock value was 2.49 ohm/um.

The nine SRAM clock pins are removed from the sink list before the tree is
built. Each is then joined by one buffer on a tree net with at most 7 loads,
chosen so that it arrives 0.20 ns (plus or minus 0.05) ahead of the mean flop
arrival. This lead takes part of the SRAM input hold and adds margin to the
read path. On the routed and extracted layout, in each round of the ECO,
each tap buffer is resized (buf_2 to buf_16, with at most 0.18 ns of slew at
the SRAM pin at the slow corner) to the drive whose arrival comes closest to
that lead, or to a smaller one where the earliest flop lies less than
0.21 ns ahead of the mean, so that no SRAM pin arrives within 0.01 ns of the
earliest flop; the lead stays inside 0.15 to 0.25 ns. In the first round a
tap still more than 0.03 ns off the aim, or ahead of the earliest flop,
moves to 25 um from the driver of another net of the free tree and takes
its clock there: the nearest net within 150 um of the SRAM pin whose
predicted arrival lies within 0.03 ns of the aim, or else the closest one if
it halves the error. The net keeps the fanout limit and takes no other move,
the SRAM pin stays behind the earliest flop, and the SRAM keeps 0.1 ns of
input setup slack beyond an advance, or of input hold and read-path setup
beyond a delay. Moves of up to 120 um landed within 0.015 ns of their
prediction; two of 333 and 394 um across beam 0's SRAM stack arrived 0.09
and 0.175 ns late with up to 0.51 ns of slew at the clock pin (e14), hence
the reach of 150 um.

Routing moves some leaves late that the estimates had placed inside the
window. In the first round of the ECO, on extracted arrivals, every leaf
buffer with a flop more than 0.53 ns after the earliest flop takes its clock
from the nearest ancestor net of its own tree that brings its flops inside
that window, provided that the ancestor keeps the fanout limit, takes no
other moved leaf, lies within 500 um and leaves the moved flops 0.1 ns of
setup slack. Clock gates bound a tree, and trunk nets are not used. The
second round of the ECO extracts the moved leaves and repairs hold and setup
on them.

In the shift mode the sample and SPI domains take CLK through their clock
multiplexers. The sample domain's test input carries delay cells where its
flops would arrive more than 0.30 ns ahead of the core flops, since its
registers take port paths. The func mode never selects that input.

7.2 Insertion and skew
----------------------

The stages of the clock path were measured on the first complete layout
(e05), at the slow corner with extracted parasitics, as the mean over all
11,149 core flops and over the latest 1% of them. Its tree was balanced on
the platform's clock wire estimate and fed the gates from the free tree.

==============================================  ==========  ==========
Stage (e05, slow, extracted)                    Mean (ns)   Latest (ns)
==============================================  ==========  ==========
Board driver (drive 4) and CLK pad              0.43        0.43
Trunk, 1 mm, two buffers                        0.38        0.38
Tree levels, free tree root to the leaves       1.31        1.60
Repeaters                                       0.05        0.13
Clock gate                                      0.17        0.13
Balance buffers ahead of the gates              0.46        0.61
Leaf balance buffers                            0.57        0.49
Arrival                                         3.36        3.77
==============================================  ==========  ==========

Its insertion was 3.89 ns and its skew 0.80 ns. A third of the arrival was
balance buffers, which had raised every tree to the latest one on estimates
that read the clock wire too slow. Extraction then placed the flops 0.47 ns
earlier on average, but unevenly, so the spread grew from 0.39 to 0.80 ns.

The distribution of section 7.1 is budgeted from those stages at the slow
corner as below, with the balance limited to the flop spread window.

==============================================  ==========
Item                                            Delay (ns)
==============================================  ==========
Board driver (drive 8) and CLK pad              0.29
Trunk                                           0.40
Gate feed or free tree root                     0.20
Clock gate                                      0.20
Tree levels below the gate or root              1.10
Balance within the spread window                0.35
Mean flop arrival                               2.54
Latest flop, mean plus half the spread window   2.72
Limit                                           3.50
==============================================  ==========

This leaves about 0.8 ns under the limit, well above the 0.2 ns margin. The
first tree of this distribution (t07, on the placement of e06) read 2.58 ns
mean and 2.78 ns latest on estimates. The first layout built with it (e08)
read 2.37 ns mean and 2.93 ns insertion at the slow corner once extracted,
and e09 read 2.37 ns and 2.83 ns. e09's flops spread over 0.67 ns there,
against 0.35 to 0.40 ns on the estimates that the tree was balanced on. The
late flops are those of the estimator, whose gated tree spans 1.7 mm, and
those inside the lane channels, which the tree reaches only through the
channel mouths. With the ECO's move of late leaves (section 7.1), e12 and
e13 read 2.758 ns of insertion and 0.625 ns of skew at the slow corner, set
by an SRAM pin 0.035 ns ahead of the earliest flop. With the SRAM taps moved
behind the earliest flop, e15 reads 2.729 ns of insertion and 0.566 ns of
skew at the slow corner (flops from 2.177 to 2.729 ns), 0.436 ns at typical
and 0.352 ns at fast, in both modes. Beam 0's two SRAMs still lead the mean
flop by only 0.027 and 0.026 ns at the slow corner.

In the shift mode every flop is clocked from CLK. The skew figure of that
mode covers the same set as in the func mode, the core flops and the nine
SRAM clock pins. The 281 flops of the sample and SPI domains, which reach
CLK through the test clock multiplexers, arrive earlier than the core flops
(1.853 to 2.004 ns at the slow corner on e16 and e22, against 2.177 ns for
the earliest core flop), so the spread over every flop on CLK in the shift
mode is 0.875 ns at slow, 0.634 ns at typical and 0.484 ns at fast. That
spread is safe for two reasons. Each scan chain changes between those flops
and the core flops only through a lockup latch, which holds the launched bit
through the next capturing edge. Every other path into or out of those
flops is timed in the shift mode at every corner with these arrivals, and
the clock check reports the worst slack over them. On e22 the worst hold
slack of those paths is +0.081 ns at fast (+0.219 typical, +0.387 slow),
and their setup slack is over 17 ns. A negative slack there is a miss of
its own.

The flop arrival spread must stay within 0.35 ns. The SRAM pins arrive
0.15 to 0.25 ns ahead of the mean flop arrival. In the worst arrangement the
window spans 0.25 ns before the mean to 0.35 ns after it, which is 0.60 ns
and equal to the limit. Neither the flop spread nor the lead tolerance can
therefore grow.

7.3 Hold budget at the SRAM inputs
----------------------------------

Address, data and control hold at the SRAM inputs is 0.85 to 1.05 ns at the
slow corner and 0.34 to 0.41 ns at the fast one. With the clock lead t_lead
and the launching flop's clock-to-output t_cq, an input needs an added delay
of

   t_add = t_hold + 0.05 - t_lead - t_cq + t_ocv

The lead counts against the launching flop, not the mean flop, and t_ocv is
5% of the clock path that the launching flop and the SRAM do not share,
about 0.2 ns at the slow corner once the gated trees have feeds of their own
(section 7.1). A lane's data register that is clocked 0.17 ns before the SRAM
(t07: 2.214 against 2.379 ns at the slow corner) needs 0.78 ns at the slow
corner and 0.31 ns at the fast one, where its lead is only 0.04 ns. One
sg13g2_dlygate4sd3_1 gives about 0.6 ns at the slow corner and 0.25 ns at
the fast one, so each switching input needs about two delay cells, and both
corners bind.

The count of delay cells is derived below. The bit masks are driven as two
nets per macro, one for each half word.

=================  ======  ================================  ======
Macro              Count   Switching inputs each             Total
=================  ======  ================================  ======
512x64             4       9 address, 64 data, 3 control     304
64x64              4       6 address, 64 data, 3 control     292
256x64             1       8 address, 64 data, 3 control     75
Bit mask nets      9       2                                 18
All                                                          689
=================  ======  ================================  ======

At about two cells an input, the 689 inputs take about 1,400 delay cells of
16.33 um2, 23,000 um2 (t07 placed 1,148 on these inputs). With the other hold
buffers this stays near 3% of the 1.7 mm2 of placed cells, well under the 8%
hold buffer limit.

8. Power grid
=============

The core ring is on TopMetal1 and TopMetal2 and is fed by the six core
supply pairs (one south, one east, four north). Straps run on TopMetal1 and
TopMetal2 at about 75 um pitch, with Metal1 rails under the rows. Over each
SRAM, Metal5 stripes cross the macro's Metal4 VDD!, VDDARRAY! and VSS! pins
and are joined to the straps above. No strap enters the notch.

The static drop must stay within 3% of the supply on each rail, with the pads
as the only sources. The chip is one level, so it holds the whole drop. The
west side has no supply pad, so the drop in the north-west stack is the
first figure to read. The power of the macros and the positions of their
supply pins come from typical data and abstract views, so the drop figures
over the SRAMs are estimates.

9. Timing
=========

9.1 Period budget
-----------------

The 8.474 ns period is shared out at the slow corner as below. All nine
macros have slow, typical and fast timing views, so the 5% derate applies to
them as to the cells.

==================================================  ==========
Item                                                Time (ns)
==================================================  ==========
Period                                              8.474
Setup uncertainty                                   -0.25
Flop clock spread                                   -0.35
Scan multiplexer of the capturing flop              -0.18
Capturing flop setup                                -0.15
5% OCV on about 2.1 ns of unshared clock path each   -0.20
side, less the common path credit
Left for the data path before derate                7.34
Left for the data path after 5% derate              7.0
==================================================  ==========

Every 12x12 multiplier, 16x16 matrix product and 32-bit accumulation is
pipelined to fit. At synthesis, with ideal wires, every register-to-register
path is held to 5.3 ns, which leaves about 1.8 ns for placed wires and
repair.

The ensemble sum updates of the lanes are pipelined so that no carry chain
is longer than 12 bits. A 32-bit sum is added in three pieces (bits 7:0, 19:8
and 31:20) on consecutive cycles, with the carry registered between them. A
word read back is held in the lane, because another read of the SRAM can
replace the capture register. The power word is held before its first add
because of its half select, and the fine shift of a cell's sums is
registered before the sums land, because it fans out to every pending sum of
both beams. The steps of one update are listed below, counted from the cycle
t in which the SRAM takes the read.

=====  ==============================  ==========================================
Cycle  Power sum                       Lag sum
=====  ==============================  ==========================================
t+2    Half word selected and held     Bits 7:0 added from the capture register,
                                       word held
t+3    Bits 7:0 added                  Bits 19:8 added
t+4    Bits 19:8 added                 Bits 31:20 added, sum ready for its write
t+5    Bits 31:20 added, write issued
=====  ==============================  ==========================================

With one sample every fourth cycle and cells of four samples, each lag write
still finds its free slot with one cycle to spare.

Wire capacitance is taken 12% above nominal at the slow corner and 12% below
at the fast corner, in the flow's estimates and in every extracted timing
run, so that repair works on the parasitics that sign-off times. The
global-route estimate takes each signal layer's capacitance per micron from
extraction (Metal2 0.158, Metal3 0.186, Metal4 0.144 and Metal5 0.182 fF/um,
fitted on the routed nets of e08), because long nets run on Metal5, where
the platform's value is half of the extracted one.

The SRAMs block Metal1 to Metal4 apart from narrow gaps on Metal4, and
Metal5 runs east to west, so a net between a lane channel and the logic
south of its stack goes round the stack's 784 um width. Such detours are
not seen before global routing, so the placement's repair keeps 0.1 ns of
margin and the route stage repairs again on the global routes.

9.2 Beam SRAM read
------------------

The hist_ram read is the tightest fixed path, with 6.42 ns of
clock-to-output before the capture register. Its slack at the slow corner is

   8.474 + 0.20 (lead) - 6.74 (6.42 with 5% derate) - 0.20 (wire)
         - 0.15 (setup) - 0.18 (scan mux) - 0.25 (uncertainty) = 1.15 ns

With the lead at its low end of 0.15 ns and the capture register 0.35 ns
early, 0.75 ns is left, and 5% OCV on the unshared clock path (section 9.1)
takes about 0.2 ns of that. The wire figure rests on the macro's abstract pin
positions and is an estimate. At synthesis, at the slow corner with ideal
clocks, the read arrives at 6.74 ns with 1.28 ns of slack.

9.3 Exceptions
--------------

The board budgets are those of the interface specification, section 1.2, and
of the specification's limits. Every timing exception is listed below with
its reason.

====================================  ===================================  ===============================================
Paths                                 Exception                            Reason
====================================  ===================================  ===============================================
core_clk to TX_CODE, TX_GATE,         multicycle setup 2, hold 1           The outputs change at most every fourth cycle,
TX_BEAM, TX_BLANK                                                          which a testbench assertion checks, and settle
                                                                           12 ns after the CLK pad edge. This leaves
                                                                           2 x 8.474 - 12 = 4.948 ns outside
SYNC_IN, RST_N in, SPI_IRQ and        set_max_delay 8.0                    Asynchronous by specification and synchronized
ENS_READY out                         -ignore_clock_latency,               inside the chip
                                      set_false_path -hold
Every synchronizer's first stage:     set_max_delay 8.0                    Synchronized crossings. The bound keeps the
Gray pointers and lost-word count     -ignore_clock_latency,               bits of one pointer or count within one core
of the sample FIFO, SPI request and   set_false_path -hold                 period
acknowledge toggles, status and
alive levels
Sample FIFO words to core_clk         set_max_delay 8.0                    Read by core_clk only after the synchronized
                                      -ignore_clock_latency,               write pointer shows them, at least two core
                                      set_false_path -hold                 cycles after they were written
SPI holding register (kind, address,  set_max_delay 8.0                    Taken by core_clk after its request toggle has
data) to core_clk                     -ignore_clock_latency,               passed a synchronizer, and held until the next
                                      set_false_path -hold                 frame
SPI reply word to spi_clk             set_max_delay 8.0                    Loaded into the SPI shift register after its
                                      -ignore_clock_latency,               toggle has passed a synchronizer, and held
                                      set_false_path -hold                 until the next reply
Core and sample soft resets to        set_max_delay 8.0                    The requests clear the sample domain's reset
smp_clk                               -ignore_clock_latency,               synchronizers asynchronously, and are held for
                                      set_false_path -hold                 16 core cycles
Scan paths from one domain to a       set_max_delay 8.0                    A chain that changes domain passes a lockup
scan flop of another (func mode       -ignore_clock_latency,               latch. The func mode never takes SCD (below)
only)                                 set_false_path -hold
Test input (A1) of the clock          set_disable_timing from A1           TEST_MODE is held at 0 by case analysis, but
multiplexers to their output          to X                                 the clock network search ignores that
(func mode only)                                                           constant on the select. Without the cut, CLK
                                                                           would be traced as a second clock of the
                                                                           sample and SPI domains
====================================  ===================================  ===============================================

Scan paths within one domain take no exception in the func mode. The
crossing scan paths are bounded like the other crossings, and their hold is
not checked, which rests on two facts. The func mode holds SCAN_EN at 0 by
case analysis. The floorplan check (``make check_floorplan``, item
scan_flops, run by CI on the placed database) finds every flop a scan flop
whose SCE pin is driven from the SCAN_EN pad through buffers only, and fails
otherwise; after placement the flow adds only buffers and hold buffers on
that net. An sg13g2 scan flop with SCE at 0 captures D, so no value at SCD
is taken in that mode. The shift mode times every scan path on one clock.

In the shift mode the tester's inputs may change from the CLK edge at the pin
on, and the clock reaches the SPI flops and the reset synchronizers some
nanoseconds later. SPI_MOSI and RST_N therefore carry delay cells
(sg13g2_dlygate4sd3_1), which the func mode shares, counted for the fast
corner where a cell gives about 0.3 ns. SPI_MOSI has four. Its func setup is
taken against SPI_SCK at the flops, which arrives about 1.4 ns after the pin,
so about 1 ns of the 5 ns SPI budget is left at the slow corner. RST_N has
five cells ahead of the reset synchronizers and the test bypass of their
outputs, and one ahead of the SPI flops other than the frame flops, all
within the 8 ns bound. The SPI frame reset keeps its path. SPI_CS_N reaches
only the frame reset, which TEST_MODE holds inactive, so it has no path in
the shift mode. The shift mode takes no hold exception on these inputs.

The SCAN_OUT pads are gated by TEST_MODE, which is held at 0 in the func
mode, so they need no functional budget. RST_N is the one written exception
to the rule that the transmit outputs change at most every fourth cycle.

9.4 Bottom-track latency
------------------------

The bottom-track velocity must leave at most 48 core cycles after its window
closes. The count starts at the gate's last sample word at the pins (the Q
word of the latest beam), because the host time-tags against that instant,
and ends at SPI_IRQ. The budget is counted below.

===============================================================  ======
Step                                                             Cycles
===============================================================  ======
One SMP_CLK period, 31.25 ns, into the FIFO                      4
Gray pointer synchronizer and read                               3
Pairing and beam demultiplexing                                  2
Flushing the lane pipeline                                       8
Four beams into the CORDIC, one a cycle                          4
Sixteen CORDIC stages                                            16
Velocity scaling                                                 2
Beam matrix                                                      6
Register and SPI_IRQ                                             2
Total                                                            47
===============================================================  ======

The budget leaves 1 cycle of margin. The CORDIC takes one iteration a stage,
because two 33-bit sums in series do not fit the period at the slow corner.
The front end takes fewer cycles than budgeted, and the testbench measures 41
cycles (run r02 of the runs table). The bottom track has priority on the
shared CORDIC, and the lanes keep their clock until drained so that the last
products are not held back.

9.5 Lockstep read bound
-----------------------

All beams' words must reach the estimator within 4 cycles of the read
address. The address leaves the estimator's address register in cycle t and
is taken by the SRAMs at the next edge. The capture register holds the word
from cycle t+2, and the estimator's input register takes it at the edge that
starts cycle t+3. That is three cycles, so one cycle is spare. The estimator
holds back new reads early enough before a bottom-track claim on the CORDIC
that no word in flight waits past the bound. An RTL assertion in ``est_unit``
checks the bound, because the testbench sees only the pins.

10. Hold
========

Hold is closed at the slow and the fast corner with 0.05 ns uncertainty, and
hold buffers must stay under 8% of cell area. The SRAM inputs bind, with the
budget of section 7.3. Short paths out of the SRAM capture registers and out
of the sample FIFO come next, because these registers sit close to their
loads. Scan shift paths come last. The hold buffer area is measured by the
project's own clock script on every routed run.

11. Scan
========

Every flop is a scan flop. The flops form four chains of equal length between
the SCAN_IN[3:0] and SCAN_OUT[3:0] pads. The pad connections stand in the
RTL, and the chains are stitched by placement on the database. Chains are
grouped by clock domain, and a lockup latch (sg13g2_dllrq_1) is placed where
a chain changes domain or clock edge. No chain ends on a synchronizer's first
stage, so that stage drives only its second stage and the next scan input.

In test mode every SRAM's memory enable is held at 0, so capture never reads
or writes a macro. The SCAN_OUT pads are gated by TEST_MODE and hold 0 in the
func mode.

The chains hold 2857, 2857, 2856 and 2856 flops, with three lockup latches
(chain report of the stitch stage).

12. Ensemble arithmetic
=======================

12.1 Samples and products
-------------------------

Samples are 12-bit I and Q. The value -2048 is taken as -2047, so every
component lies within plus or minus 2047. A lag product part I1 x I2 + Q1 x Q2
or a power I^2 + Q^2 is then at most 2 x 2047^2 = 8,380,418, below 2^23 by
8,190. Without the limit, two samples of -2048 would give exactly 2^23, which
a signed 24-bit product part cannot hold.

12.2 Cell integrators
---------------------

CELL_LEN reaches 65,535 samples, so a cell sum is at most
65,535 x 8,380,418 = 549,210,693,630, just below 2^39, and needs 40 bits
signed. The rounding step of section 12.3 adds the offset D(k), which is
below 2^31, and that sum can pass 2^39. The cell integrators are therefore
41 bits wide. The bottom-track sum over a gate of up to 65,535 samples is the
same width, and divided by 2^8 it is below 2^31, so it fits the CORDIC's
32-bit input.

12.3 Effective shift
--------------------

At the end of each cell of ping k, each part S of the cell sums becomes

   m = floor((S + D(k)) / 2^s)

and is added to the 32-bit ensemble sum (interface specification, section
3.3). The effective shift s is at least ceil(log2(CELL_LEN x ENS_PINGS)) - 8
and at least 0, so with n = CELL_LEN and N = ENS_PINGS

   n x N <= 2^(s+8)

holds for every allowed setting. Each m lies within n x 8,380,418 / 2^s + 1
in magnitude, so the sum of N pings stays within

   N x n x 8,380,418 / 2^s + N <= 256 x 8,380,418 + 256 = 2,145,387,264

which is below 2^31 - 1 by 2,096,383. Every partial sum is a sum of fewer
terms, so no 32-bit sum can overflow and none is clipped. Clipping the real
and imaginary parts apart would turn the phase. The largest least shift is
ceil(log2(65,535 x 256)) - 8 = 16, so the limit of 31 on s is reached only
through the SHIFT register.

The least shift follows the whole ensemble, not the cell length alone. For a
single ping it keeps 8 more bits than a shift of log2(CELL_LEN) would, so
weak echoes keep their phase.

12.4 Dither offset
------------------

Plain truncation loses on average half an output step per ping in every part,
so an ensemble of N pings reads about N/2 steps low in both the real and the
imaginary part. For a weak echo that bias pulls the phase towards -135
degrees. The offset D(k) = floor(k x 2^s / N) removes the bias. Because S and
2^s are integers,

   floor((S + D(k)) / 2^s) = floor(S / 2^s + k / N)

and for a part S that is the same in every ping, Hermite's identity gives

   sum over k = 0 to N-1 of floor(S / 2^s + k / N) = floor(N x S / 2^s)

The ensemble sum is then within one output step of the exact value, where
plain truncation could lose up to N - 1 steps. When S varies from ping to
ping, the offsets still spread the truncation errors evenly over one step.
D(k) is below 2^s, so it fits the 31-bit ``dither`` value of the lanes.

12.5 Ensemble size
------------------

An ensemble has 1 to 256 pings. The bound of section 12.3 uses N = 256 with
almost no room left, so ENS_PINGS stops at 256. With -2048 allowed, 256 pings
of a full-scale part of 2^23 would reach exactly 2^31, which is the overflow
the limit of section 12.1 removes.

13. Sign-off levels and names
=============================

There is one sign-off level, ``loksa_chip``, with the modes ``func`` (main)
and ``shift`` and the clocks of section 4.1. The size setting is 64,000
cells, twice the planned 32,000. The names used by sign-off are listed below.

==============================  ==================================================================
Name                            Meaning
==============================  ==================================================================
FIGURE beam_msps                Printed by the testbench's ``workload`` run. The lowest per-beam
                                rate of complex samples reaching the ensemble sums at the full
                                32 MHz word rate. Goal bench_beam_msps at least 4.0
FIGURE bt_latency_cycles        Printed by the ``bottom_track`` run. The worst count of core
                                cycles from a bottom gate's last sample word at the pins to
                                SPI_IRQ. Goal bench_bt_latency_cycles at most 48
``scan_shift``                  Shift simulation through all four chains
``clock_check``                 Insertion and skew of the core flops and SRAM pins from the
                                extracted timing of each corner, hold buffer area, and the SRAM
                                clock table of the hand-off
``check_floorplan``             Utilization over the L, keep-outs, pin sides and pad positions
                                against the notch, macro orientation, chains, routing layers
Reset simulation                Short four-state simulation (Icarus) in which no control output
                                is unknown after reset
==============================  ==================================================================

The sign-off command checks everything else. The 4-cycle lockstep bound is
checked by the RTL assertion of section 9.5. Flat timing across a hierarchy
does not apply, because the chip has one level. A target that is not yet met
stands in the pending list with its figure until a full run passes.
