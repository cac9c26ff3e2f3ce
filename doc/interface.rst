..
   ===========================================================================
   interface.rst           ports, registers and frames of the chip
   ===========================================================================

=============================
Loksa-ADCP interface
=============================

Loksa-ADCP is seen by the system through its sample bus, an SPI target, the
transmit outputs and a few control pins. This document gives every port,
register and frame at the pins of ``loksa_chip`` to the level that a test can
be written from it. The numbers in it are the ones that verification uses.

1. Ports
========

1.1 Signal ports
----------------

The chip has 42 signal pads, listed below. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. Every output drives 10 pF.

=============  =====  =====  =========  ==============================================
Port           Dir    Width  Clock      Function
=============  =====  =====  =========  ==============================================
CLK            in     1      --         Core clock, 118 MHz (8.474 ns); scan clock in test
RST_N          in     1      async      Chip reset, active low
SMP_CLK        in     1      --         Forwarded sample clock, up to 32 MHz
SMP_VALID      in     1      smp_clk    Qualifies SMP_D on a rising SMP_CLK edge
SMP_D          in     16     smp_clk    Sample word (section 2)
SPI_SCK        in     1      --         SPI clock, up to 20 MHz, mode 0
SPI_CS_N       in     1      spi_clk    SPI chip select, active low
SPI_MOSI       in     1      spi_clk    SPI data in, sampled on rising SCK
SPI_MISO       out    1      spi_clk    SPI data out, changes on falling SCK
SPI_IRQ        out    1      async      Interrupt, active high (section 4.4)
TX_CODE        out    1      core_clk   Transmit code chip
TX_GATE        out    1      core_clk   Transmit burst active
TX_BEAM        out    2      core_clk   Transmit beam select
TX_BLANK       out    1      core_clk   Receiver blanking, high while blanked
SYNC_IN        in     1      async      Ping trigger, rising edge
ENS_READY      out    1      async      Result buffer holds an unreleased ensemble
TEST_MODE      in     1      static     1 in scan test, 0 in function
SCAN_EN        in     1      scan_clk   Scan shift enable
SCAN_IN        in     4      scan_clk   Scan chain inputs
SCAN_OUT       out    4      scan_clk   Scan chain outputs, held at 0 while TEST_MODE is 0
=============  =====  =====  =========  ==============================================

TEST_MODE may change only while RST_N is low. In function mode TEST_MODE and
SCAN_EN are held at 0.

1.2 Board timing
----------------

The board budgets at the pins are given in the table below. Delays count from
the pad edge of the named clock.

==========================  ===================  =====================================
Ports                       Reference            Budget
==========================  ===================  =====================================
SMP_D, SMP_VALID            SMP_CLK rising       valid 2.0 to 14.0 ns after the edge
SPI_MOSI, SPI_CS_N          SPI_SCK falling      change 0 to 20 ns after the edge
SPI_MISO                    SPI_SCK falling      valid 20 ns after the edge
TX_CODE, TX_GATE, TX_BEAM,  CLK rising           settle within 12 ns; change at most
TX_BLANK                                         every fourth cycle
SYNC_IN, RST_N              none                 asynchronous, high or low for at least
                                                 3 CLK periods
SPI_IRQ, ENS_READY          none                 asynchronous
==========================  ===================  =====================================

The timing assumes that the board drives CLK as strongly as a sg13g2_buf_8
and every other input as a sg13g2_buf_4, and loads every output with 10 pF.

1.3 SPI timing rules
--------------------

The host must follow the rules below. They are what the SPI target needs
beyond the pin budgets.

=====================================================  =========
Rule                                                   Value
=====================================================  =========
SCK period                                             50 ns min
SCK high time                                          25 ns min
SCK low time                                           25 ns min
SCK level when CS_N falls or rises                     low
CS_N falling to first SCK rising edge                  25 ns min
Last SCK falling edge to CS_N rising                   0 ns min
CS_N high time between frames                          50 ns min
RST_N rising to CS_N falling                           0 ns min
RST_N rising to first SCK rising edge                  50 ns min
=====================================================  =========

2. Sample bus
=============

One word is taken on each rising SMP_CLK edge at which SMP_VALID is 1. The
word format is given below.

========  =======================================================
Bits      Meaning
========  =======================================================
15:14     Beam number, 0 to 3
13        Component: 0 for I, 1 for Q
12        Reserved, ignored
11:0      Two's-complement value, -2048 to 2047
========  =======================================================

A complex sample is an I word followed by a Q word of the same beam. Words of
other beams may come between them. The samples of one beam come at least
250 ns apart (4 MS/s). The value -2048 is taken as -2047 in both
components, so that no product reaches 2^23.

Words are counted as below and never stop the chip.

============  ===========================================================
Counter       Counted word
============  ===========================================================
LOST_COUNT    Arrived while the sample FIFO was full, or while the sample
              or core side of the FIFO was held in reset by a sample or
              core soft reset. Not counted while RST_N is low.
MALFORMED     A Q word whose beam has no pending I word, or an I word
              whose beam already has one (the older I is dropped and the
              new one kept)
OUTWIN_COUNT  A complete sample of a beam whose receive window is not open
============  ===========================================================

Words dropped while the core domain itself is in reset are not counted, since
the counters are held in reset then.

3. Measurement
==============

3.1 Ping and receive window
---------------------------

While CTRL.RUN is 1, a ping starts on a rising edge of SYNC_IN (SYNC_EN = 1)
or, with SYNC_EN = 0, when RUN is set and then every PING_PERIOD x 1024 core
cycles (PING_PERIOD = 0 gives the first ping only). The timer counts from
every trigger, including one that is ignored, so a set that turns SYNC_EN to
0 is timed from the SYNC_IN edge that started its first ping. A trigger that
comes while a ping is active (from its start to its window closing and the
lanes draining) is ignored and counted in MISSED_PINGS. While RUN is 0,
SYNC_IN edges and the timer make no trigger and are not counted. Clearing RUN
lets an active ping finish and ends the ensemble in progress, so that the
next ping after RUN is set again is a first ping. If that ping was the
ensemble's last, the ensemble ends normally. An ensemble ended by clearing
RUN before its last ping is neither estimated nor discarded, and is not
counted in ENS_COUNT.

The transmit outputs start at the first step boundary at least two cycles
after PING_ACTIVE rises. A rising SYNC_IN edge at the pin starts its ping within 3
core cycles, and the ping's transmit outputs within 8.

A ping is made of four-cycle steps, counted by a phase counter that only
RST_N resets. The transmit outputs change only at a step boundary.

==========  ====================================================================
Output      Behaviour during a ping
==========  ====================================================================
TX_BEAM     TX_BEAM setting from the ping's start to the end of blanking, else 0
TX_GATE     1 for TX_REPEATS x (TX_CODE_BITS + 1) chips of TX_CHIP_LEN steps each
TX_CODE     Chip value while TX_GATE is 1: bit TX_CODE_BITS of TX_CODE first,
            down to bit 0, then repeated; 0 otherwise
TX_BLANK    1 from the ping's start until BLANK_LEN steps after TX_GATE falls
==========  ====================================================================

The receive window opens when TX_BLANK falls. From then on every beam counts
its complete samples. A sample is in the window when its Q word reaches the
core at or after the CLK edge at which TX_BLANK falls. A word reaches the
core 2 to 3 core cycles after the SMP_CLK edge that takes it. Let
LONG_LAG = SHORT_LAG x LAG_MULT. Sample k of a beam (k = 0 for the first
sample in the window) is at range index r = k - LONG_LAG.

* Samples with r < 0 only fill the history, so that every lag product of the
  window uses a sample of the same ping.
* Range cell c (0 to NUM_CELLS - 1) integrates samples with
  c x CELL_LEN <= r < (c + 1) x CELL_LEN.
* With BT_EN = 1 the bottom gate takes samples with G <= r < G + BT_LEN,
  where G is the gate start of this ping (section 3.5).

A beam's window closes after its sample with
r = max(NUM_CELLS x CELL_LEN, G + BT_LEN) - 1 (without BT_EN, the first term
alone). Later samples of that beam are counted in OUTWIN_COUNT. The ping ends
when all four windows have closed and the lanes have drained, within 48 core
cycles after the Q word of the last window sample is taken at the pins.

Every beam must deliver samples until its window closes. A ping whose samples
stop stays active until they come, a core soft reset or RST_N.

3.2 Lag products and range cells
--------------------------------

For sample x(n) = I + jQ of a beam, with the history of the same ping:

* short-lag product  R1(n) = x(n) x conj(x(n - SHORT_LAG))
* long-lag product   RN(n) = x(n) x conj(x(n - LONG_LAG))
* power              P(n)  = I^2 + Q^2

Each part is an exact integer below 2^23 in magnitude. Each range cell sums
the three over its samples exactly, in 41-bit integers.

3.3 Ensemble sums
-----------------

An ensemble is ENS_PINGS pings (1 to 256). At the end of each cell of ping k
(k = 0 for the ensemble's first ping), each real part S of the cell's sums
(R1 real and imaginary, RN real and imaginary, P) becomes

   m = floor((S + D(k)) / 2^s),      D(k) = floor(k x 2^s / ENS_PINGS)

where s is the effective shift: the larger of SHIFT and
ceil(log2(CELL_LEN x ENS_PINGS)) - 8, at most 31, and at least 0. The offset
D(k) steps evenly through one output step over the ensemble, so that the
rounding error averages out instead of adding up. Ping 0 stores m, and
later pings add m to the stored 32-bit sum. No overflow is possible within
the allowed settings, so no sum is clipped.

3.4 Estimation, transform and screening
---------------------------------------

When the last ping of an ensemble ends, the ensemble is estimated if the
result buffer is released and the estimator is idle. Otherwise it is
discarded, DROP_COUNT counts it, and IRQ_STATUS.ENS_DROPPED is set. The
estimator is busy with an accepted ensemble until its last result word is
written. STATUS.EST_BUSY falls before that, at the estimator's last hand-over
to the transform (section 4.2). The estimator and the transform use the
settings with which the ensemble's pings ran, whatever the host has written
or committed since.

For each cell and beam the sums are taken through the vectoring CORDIC below,
which gives an angle A (16 bits, a full turn is 2^16) and a magnitude M.

1. x, y are the 32-bit real and imaginary sums, sign-extended to 35 bits. If
   x < 0, set x = -x, y = -y and z = 32768, else z = 0.
2. For i = 0 to 15: if y >= 0 then (x, y, z) = (x + (y >> i), y - (x >> i),
   z + T(i)), else (x, y, z) = (x - (y >> i), y + (x >> i), z - T(i)). The
   shifts are arithmetic and use the values from before the step.
   T(i) = round(65536 x atan(2^-i) / (2 pi)).
3. A = z modulo 2^16, read as a signed number. M = x.

From the short-lag sum (A1, M1), the long-lag sum (AN) and the power sum P of
a beam:

============  ====================================================================
Result        Definition
============  ====================================================================
corr          0 if P = 0, else min(255, floor(M1 x 155 / P))
amp           0 if P = 0, else 8 x floor(log2 P) + the three bits below P's leading one
unwrap        q = floor((A1 x LAG_MULT - AN + 32768) / 65536), U = AN + 65536 x q
velocity b    floor(U x VEL_SCALE / 65536), limited to -32767 to 32767
============  ====================================================================

VEL_SCALE is unsigned. The transform then forms, for row r = 0 to 3,

   out(r) = floor(sum over j of MATRIX(r, j) x b(j) / 2^14)

limited to -32767 to 32767, with MATRIX signed 16-bit. Rows 0 to 3 give u, v,
w and the error velocity e. A cell in which any beam has corr < CORR_MIN or
amp < AMP_MIN is screened: its four velocities are written as -32768
(0x8000), and its correlations and amplitudes as computed.

3.5 Bottom track
----------------

With BT_EN = 1 each ping has a bottom gate of BT_LEN samples starting at
range index G. G is set to BT_START when a committed set takes effect at an
ensemble's first ping. For each beam the edge is the first range index in the
gate with P(n) >= BT_THRESH x 256. From its edge to the gate's end the beam
sums R1(n) in 41 bits, and the sum divided by 2^8 (floor) goes through the
CORDIC. The beam's velocity is

   b = floor(A1 x LAG_MULT x VEL_SCALE / 65536), limited to -32767 to 32767

and the four go through MATRIX as in section 3.4, into BT_VEL_U to BT_VEL_E.
If a beam finds no edge, the four results are -32768 and BT_STATUS.LOCK is 0.
The next ping's gate starts at max(0, E - BT_LEAD), where E is the smallest
edge found by any beam; with no edge it stays.

The results are written, IRQ_STATUS.BT_DONE is set, and SPI_IRQ rises (with
IRQ_ENABLE.BT_DONE set) at most 48 core cycles after the last sample word of
the gate (the Q word of the latest beam) is taken at the pins.

3.6 Settings
------------

Registers 0x10 to 0x3F are measurement settings. A write changes the staged
copy, which a read returns. Writing CTRL.COMMIT checks the staged set and
marks it pending (STATUS.CFG_PENDING). A pending set takes effect at the next
first ping of an ensemble, for all units together, and never in the middle of
an ensemble. A set with LONG_LAG > 512 is refused: STATUS.CFG_ERR is set and
the pending state stays as it was. The next accepted commit clears CFG_ERR.
STATUS.BT_LOCK repeats BT_STATUS.LOCK, and a register write gets no reply.

Out-of-range values are limited when committed, as the register table says.

3.7 Result buffer
-----------------

The transform writes two 64-bit words per cell into the result buffer, word
2c and 2c + 1 for cell c:

=====  ====================================================================
Word   Bits 63:0
=====  ====================================================================
2c     u (63:48), v (47:32), w (31:16), e (15:0), signed 16-bit
2c+1   corr0, amp0, corr1, amp1, corr2, amp2, corr3, amp3, 8 bits each from 63
=====  ====================================================================

When the last cell is written, ENS_READY rises, BUF_ENS takes the
ensemble's number, and IRQ_STATUS.ENS_DONE is set. ENS_READY rises within
400 + 30 x NUM_CELLS core cycles after the end of an accepted ensemble's last
ping, bottom-track claims on the CORDIC included. The buffer is then held:
no later ensemble writes it until the host writes CTRL.RELEASE, which lowers
ENS_READY. A RELEASE while ENS_READY is 0 has no effect. Words beyond the last
cell keep older contents.

4. Registers
============

4.1 SPI frames
--------------

Frames are SPI mode 0, most significant bit first. The first byte is a
command. While it is shifted in, SPI_MISO shifts out a status byte.

=========  ==============================================================
Command    Frame after the command byte
=========  ==============================================================
0x01       Write register: address byte, then 16 data bits. Bits after the
           16 data bits are ignored
0x02       Read register: address byte, one dummy byte, then 16 data bits
           out on MISO
0x03       Read results: word address byte, one dummy byte, then 64 bits
           per word out on MISO. The address advances after each word
           (255 wraps to 0) for as long as the frame goes on
other      Ignored to the end of the frame; MISO is 0
=========  ==============================================================

The status byte is given below. Bits 3:0 are taken from the core at some
time between CS_N falling and the fourth rising SCK edge.

=====  ==============================================================
Bit    Meaning
=====  ==============================================================
7:4    0101
3      SPI_IRQ is asserted
2      ENS_READY is asserted
1      STATUS.CFG_PENDING
0      Core ready: 0 while the core is in reset
=====  ==============================================================

A write takes effect once its last data bit is taken, whether CS_N rises
right after the last falling SCK edge or later, without further SCK edges. It
is in effect, and a committed set is pending, at most 250 ns after the SCK
edge that takes the last bit.
MISO bits that no request fills are 0. A frame whose status bit 0 is 0 is not
accepted: it makes no request, and reads return 0. A request that reaches the
core while the core is in reset is dropped in the same way.

4.2 Register map
----------------

Registers are 16 bits wide. Bits that the table does not name read 0.
Addresses not listed read 0 and ignore writes. All registers take their reset
values at RST_N and at a core soft reset.

=======  ==============  ======  =======  ===================================================
Addr     Name            Access  Reset    Description
=======  ==============  ======  =======  ===================================================
0x00     ID              R       0x4C4B   Chip identifier
0x01     CTRL            R/W     0x0000   bit 0 RUN; bit 1 COMMIT (W1, reads 0); bit 2
                                          CORE_RST (W1, reads 0); bit 3 SMP_RST (W1, reads 0);
                                          bit 4 RELEASE (W1, reads 0)
0x02     STATUS          R       0x0000   bit 0 CFG_PENDING; bit 1 CFG_ERR; bit 2 EST_BUSY;
                                          bit 3 BUF_HELD; bit 4 BT_LOCK; bit 5 PING_ACTIVE.
                                          EST_BUSY falls at most 16 core cycles before
                                          ENS_READY rises
0x03     IRQ_STATUS      R/W1C   0x0000   bit 0 ENS_DONE; bit 1 BT_DONE; bit 2 ENS_DROPPED;
                                          bit 3 SMP_ERROR (any LOST, MALFORMED or OUTWIN count)
0x04     IRQ_ENABLE      R/W     0x0000   bits 3:0, as IRQ_STATUS
0x05     BUF_ENS         R       0x0000   Number of the ensemble in the buffer, from 0
0x06     DROP_COUNT      R       0x0000   Ensembles discarded, saturating
0x07     LOST_COUNT      R       0x0000   Sample words lost, saturating
0x08     MALFORMED       R       0x0000   Malformed sample words, saturating
0x09     OUTWIN_COUNT    R       0x0000   Samples outside a window, saturating
0x0A     MISSED_PINGS    R       0x0000   Ping triggers ignored, saturating
0x0B     ENS_COUNT       R       0x0000   Ensembles that reached their last ping,
                                          including discarded ones
0x10     CELL_LEN        R/W     0x0010   Samples per cell; values below 4 become 4
0x11     NUM_CELLS       R/W     0x0080   Cells, 1 to 128; 0 becomes 1, above 128 becomes 128
0x12     SHORT_LAG       R/W     0x0010   Short lag in samples, 1 to 512; 0 becomes 1
0x13     LAG_MULT        R/W     0x0004   Long lag over short lag, 2 to 31; below 2 becomes 2
0x14     SHIFT           R/W     0x0000   Least shift before the ensemble sum, 0 to 31
0x15     ENS_PINGS       R/W     0x0001   Pings per ensemble, 1 to 256; 0 becomes 1
0x16     PING_PERIOD     R/W     0x0040   Timer period in units of 1024 core cycles; 0 stops it
0x17     SYNC_EN         R/W     0x0000   bit 0: pings start on SYNC_IN instead of the timer
0x18     TX_CODE         R/W     0x0000   Transmit code bits
0x19     TX_CODE_BITS    R/W     0x0000   Code length minus one; above 15 becomes 15
0x1A     TX_CHIP_LEN     R/W     0x0001   Steps per chip, 1 to 255; 0 becomes 1
0x1B     TX_REPEATS      R/W     0x0001   Code repeats per ping, 1 to 255; 0 becomes 1
0x1C     TX_BEAM         R/W     0x0000   bits 1:0, driven on TX_BEAM during a ping
0x1D     BLANK_LEN       R/W     0x0004   Blanking steps after transmit
0x1E     VEL_SCALE       R/W     0x0100   Velocity scale, unsigned
0x1F     CORR_MIN        R/W     0x0000   Correlation threshold; above 255 becomes 255
0x20     AMP_MIN         R/W     0x0000   Amplitude threshold; above 255 becomes 255
0x21     BT_EN           R/W     0x0000   bit 0: bottom gate in every ping
0x22     BT_START        R/W     0x0000   Bottom gate start, range index (section 3.5)
0x23     BT_LEN          R/W     0x0040   Bottom gate length in samples; 0 becomes 1
0x24     BT_THRESH       R/W     0x0100   Edge threshold, times 256 against P(n)
0x25     BT_LEAD         R/W     0x0010   Gate start before the edge for the next ping
0x30+k   MATRIX          R/W     note     Element (k / 4, k mod 4), signed; reset is 0x4000
                                          on the diagonal and 0 elsewhere
0x40     BT_VEL_U        R       0x0000   Bottom velocity u
0x41     BT_VEL_V        R       0x0000   Bottom velocity v
0x42     BT_VEL_W        R       0x0000   Bottom velocity w
0x43     BT_VEL_E        R       0x0000   Bottom error velocity
0x44     BT_EDGE         R       0x0000   Smallest edge found in the last bottom gate,
                                          0 when no beam finds an edge
0x45     BT_GATE         R       0x0000   Gate start that the last bottom-track result set
                                          for the following ping
0x46     BT_STATUS       R       0x0000   bit 0 LOCK; bits 7:4 edge found, one per beam
=======  ==============  ======  =======  ===================================================

4.3 Soft resets
---------------

Writing CTRL.CORE_RST resets the core domain: every register, counter,
setting, the estimator, the lanes and the result buffer's hold. The write is
acknowledged to the SPI target before the reset asserts, so it is not
repeated. The SPI target is not reset. The sample FIFO is reset on both sides.
The transmit outputs return to idle at the next step boundary. The reset lasts
16 core cycles. A write that sets CORE_RST has no other effect.

Writing CTRL.SMP_RST resets the sample domain and both sides of the sample
FIFO, and the pairing of I and Q words. Settings, sums and counters stay. The
reset also lasts 16 core cycles. After it, as after a core soft reset, the
FIFO takes words again from the fifth rising SMP_CLK edge. Words that arrive
meanwhile are lost and counted. SMP_CLK must run for the reset to end. The
other bits of the write act as in any CTRL write, unless it also sets
CORE_RST.

CS_N high resets the SPI bit counter and shift registers. A completed request
is held in a register that only RST_N resets, so CS_N can rise right after the
last SCK edge.

While RST_N is low every output of the chip is 0, whether or not a clock
runs.

While TEST_MODE is 1, soft resets and CS_N reset nothing, and RST_N resets
every flip-flop directly.

4.4 Interrupt and ensemble ready
--------------------------------

SPI_IRQ is 1 while any bit of IRQ_STATUS AND IRQ_ENABLE is 1. Writing a 1 to an
IRQ_STATUS bit clears it; a new event in the same cycle wins. ENS_READY
equals STATUS.BUF_HELD.

SPI_IRQ and the STATUS and IRQ_STATUS bits follow their events within 3 core
cycles. The event of a sample word is the cycle in which it reaches, or for a
lost word would reach, the core (section 3.1). CFG_PENDING and CFG_ERR follow
a commit within the 250 ns of section 4.1.

5. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource.

==============================================  ===================================================
Requests                                        Outcome
==============================================  ===================================================
Lane and estimator on a beam SRAM               The lane wins. The estimator reads a cell only in a
                                                cycle in which no lane uses any of the eight beam
                                                SRAMs, and it reads cells in order, so a next
                                                ensemble's first ping never overwrites a cell that
                                                has not been read
Bottom track and estimator on the CORDIC        The bottom track wins; the estimator waits with its
                                                words held, and issues no new read until it can take
                                                them
Bottom track and estimator on the transform     The bottom track wins
SPI result read and transform write             The transform wins and the read waits. While
                                                ENS_READY is 1 the transform never writes, so a read
                                                then sees one ensemble. Without ENS_READY the order
                                                is free
SYNC_IN or timer during a ping                  Ignored, MISSED_PINGS counts it
SYNC_IN or timer during estimation              The ping starts; estimation goes on with its own copy
                                                of the settings
Settings written or committed mid-ping          Staged only; they take effect at the next ensemble's
                                                first ping
COMMIT twice before a first ping                The later set wins
SPI frame while the core is in reset            Not accepted (status bit 0 is 0), or dropped at the
                                                core
Register write and event on one IRQ_STATUS bit  The event wins
RELEASE and an ensemble ending in one cycle     The ensemble ends first and is discarded
==============================================  ===================================================

6. ECO revision 1: error-velocity screen and revision register
================================================================

Sections 1 to 5 describe release 1.1, the frozen design, except in the two
behaviours that section 7 repairs. ECO revision 1 (release 1.2) adds the two
registers below as a functional ECO on release 1.1's finished layout.
Everything in sections 1 to 5 stays true of ECO revision 1, except where this
section adds to it and in those two behaviours.

6.1 Registers
-------------

=======  ==============  ======  =======  ===================================================
Addr     Name            Access  Reset    Description
=======  ==============  ======  =======  ===================================================
0x0C     REVISION        R       note     ECO revision of the chip: 0x0001 on ECO revision 1,
                                          0x0002 on ECO revision 2; release 1.1 reads 0x0000
                                          here, as an address that is not listed
0x26     ERR_MAX         R/W     0x0000   Error velocity threshold, 0 to 32767; above 32767
                                          becomes 32767
=======  ==============  ======  =======  ===================================================

REVISION ignores writes. ERR_MAX is a measurement setting (section 3.6): a
write changes the staged copy, which a read returns as written (a staged
value above 32767 reads back unchanged); CTRL.COMMIT limits it to 32767 and
marks it pending with the rest of the set; it takes effect at the next first
ping of an ensemble; and the estimator and the transform use the value with
which the ensemble's pings ran. ERR_MAX takes its reset value at RST_N and
at a core soft reset, as every register does (section 4.2).

6.2 Error-velocity screen
-------------------------

Section 3.4 gains a third screening rule. Let e be the cell's error velocity,
row 3 of the transform, after its limit to -32767 to 32767. With ERR_MAX not
0, a cell in which ``|e|`` > ERR_MAX is screened in the same way as by the
correlation and amplitude rules: its four velocities are written as -32768
(0x8000), and its correlations and amplitudes as computed. With ERR_MAX = 0
no cell is screened on e. A cell that meets more than one rule is screened
once, with the same result word.

| Examples with ERR_MAX = 100: e = 100 and e = -100 are kept; e = 101 and
  e = -101 are screened.
| With ERR_MAX = 32767: no cell is screened on e, since ``|e|`` is at most 32767.

Bottom-track results (section 3.5) are not screened on e.

7. ECO revision 2: ensemble acceptance and soft-reset writes
============================================================

ECO revision 2 repairs the two behaviours below as a functional
ECO on release 1.1's finished layout, with ECO revision 1 in it. Sections 1
to 6 describe ECO revision 2. REVISION (section 6.1) reads 0x0002. No
register is added.

7.1 Releases 1.1 and 1.2
------------------------

Releases 1.1 and 1.2 differ from ECO revision 2 in the two cases below. A
late ensemble is one that ends after the estimator's last hand-over to the
transform and before the last result word of the ensemble before it is
written.

==========================================  ======================================  ====================================
Case                                        Releases 1.1 and 1.2                    ECO revision 2
==========================================  ======================================  ====================================
Late ensemble                               Accepted; its result words are          Discarded; DROP_COUNT counts it and
                                            written into the buffer while it holds  IRQ_STATUS.ENS_DROPPED is set
                                            the ensemble before it                  (section 3.4)
CTRL write that sets SMP_RST, not CORE_RST  Resets the sample domain; RUN,          Also acts on RUN, COMMIT and
                                            COMMIT and RELEASE have no effect       RELEASE as any CTRL write
                                                                                    (section 4.3)
==========================================  ======================================  ====================================
