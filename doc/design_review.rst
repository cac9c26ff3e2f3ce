..
   ===========================================================================
   design_review.rst       review of the plan and later cases
   ===========================================================================

============================
Loksa-ADCP design review
============================

1. Review of the plan
=====================

The plan of Loksa-ADCP was reviewed in one round before any design work. The
review was independent of the plan's design and worked from the requirements
and the plan alone. It took concrete cases through the plan step by step,
recomputed its budgets, and kept only faults that could be shown with a
failing case. The plan was then fixed.

Each finding is listed below with its failing case, its severity, the fix or
the reason for none, and the testbench run or project script that covers it.

====  ==============================================  ========  ==============================================  ==============================
ID    Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==============================
R1    A 0.25 m cell at 4 MS/s is about 1,333          high      Each ping adds the cell sum shifted right       ``long_cell`` (longest cell,
      samples. A -18 dBFS echo at 0.9 correlation               instead of the full sum, the ensemble size      256 pings, full-scale echo,
      adds about 2^27 a ping, so a 32-bit sum                   stops at 256, and no sum is clipped part by     matched to the model)
      saturates after 14 pings. Clipping the real               part. The shift rule and the widths were
      and imaginary parts apart turns 30 degrees                revised later (S4, S5).
      into 45, and the velocity reads 50% high while
      the cell stays valid.
R2    CS_N reset the SPI domain through an            high      CS_N high clears the bit counter and shift      ``spi_phase`` (CS_N rising 0 
      SCK-clocked synchronizer, so the first two                register directly, and its release is timed as  ns after the last SCK fall,
      command bits fell into flops still in reset.              recovery against SCK. A completed request       swept over core clock phases,
      CS_N may rise 25 ns after the last rising SCK             waits in a holding register that only RST_N     and a frame right after RST_N)
      edge, which cleared the request before the                resets and crosses by a toggle synchronizer
      core took it three core edges later (up to                that needs no further SCK edge. The minimum
      27.4 ns). The write was lost in some clock                CS_N high time is given in the interface
      phases.                                                   specification, section 1.3.
R3    With the FIFO pointers at 13, a core reset      high      A core or sample reset resets both sides of     ``core_reset``, ``smp_reset``
      alone set the read pointer to 0 while the                 the FIFO by handshake, and words are dropped    and ``spi_reset`` (each reset
      write side kept writing. The read side then               until both are out of reset. The core           alone in mid-traffic, an
      saw 13 words in an 8-word FIFO and read stale             acknowledges the reset write before the reset   access in the first cycle
      entries. The SPI write that set the reset bit             asserts, and the SPI holding register and the   after it, lost words against
      lost its acknowledge while its request was                core side of its handshake are reset by RST_N   the model)
      still held, so it ran again after the reset,              alone.
      every few cycles until CS_N rose.
R4    In the shift mode the reset synchronizers       high      While TEST_MODE is 1 every reset_sync takes     ``scan_shift`` (all four
      still saw the soft-reset bits, which are scan             RST_N alone. Soft resets, CS_N and the          chains, alternating patterns)
      flops and take every shifted bit, and CS_N,               handshake resets are gated off ahead of it.
      which idles high. Chain positions behind them
      shifted out zeros where ones were expected.
R5    Estimation takes at least 1,024 CORDIC inputs   high      The estimator has the lowest priority on every  ``est_overlap`` (next ping
      (8.7 us). A SYNC_IN that opened the next                  beam SRAM, reads only in a cycle in which no    opens during estimation, beam
      window 5 us after the last one closed lost                lane uses any of them, and reads the cells in   matrix rewritten in between,
      about 125 samples a beam, or its first-ping               order, at least one in 30 cycles. The shortest  no lost word against the
      writes replaced sums not yet read.                        cell takes 118 cycles, so first-ping writes     model)
                                                                cannot overtake the reads. The estimator and
                                                                transform work from their own copy of the
                                                                settings, a rule made final by S2.
R6    The host time-tags bottom velocity against the  medium    The FIFO is written straight from the pads,     ``bottom`` and ``workload``
      window's close, so the count starts at the                the CORDIC runs one iteration a stage (16       (FIGURE bt_latency_cycles,
      gate's last word at the pins. The front end               stages, for timing), bottom velocity uses the   goal at most 48; 41 measured)
      added 9 to 13 cycles to the 38 that had been              short lag only, and the lanes keep their clock
      counted, giving 47 to 51 against the limit of             until drained. The budget is 47 cycles counted
      48.                                                       from the pins.
R7    At fanout 8, four levels reach 4,096 sinks,     medium    The trunk and upper tree use buf_16 on the      ``clock_check`` on the first
      fewer than the 4,700 flops already named. The             double-width rule, and the budget holds five    clock tree run, slow and fast
      tree needs five levels and a clock gate, and              levels and the gate. Lane gates at the channel  corners
      insertion rises to 2.9 to 3.7 ns against 3.5              mouths root their subtrees, and SRAM taps go
      ns. An SRAM clock buffer joined to a full leaf            on nets with at most 7 loads. Insertion is
      net breaks the fanout limit.                              measured from the first tree.
R8    TX_CODE changes at a 4-cycle boundary and a     medium    A core reset returns the transmit outputs to    ``core_reset`` (transmit
      soft reset one cycle later clears it. The                 idle only at the sequencer's next 4-cycle       assertion kept on through a
      output changes twice in two cycles, so the                boundary, whose phase counter only RST_N        soft reset in mid-transmit)
      two-cycle exception is false.                             resets. RST_N is the one written exception.
R9    At S = 1.80 mm and an even pitch of 111 um,     medium    North and east place their 14 pads at about 92  ``check_floorplan`` (pad
      the notch faced slots 12 to 16 on the north               um pitch along the arm, and their four unused   positions against the notch
      and east sides, so four used pads stood beside            slots with I/O filler span the part of the      span)
      it.                                                       side that faces the notch.
R10   A bottom-track claim on the CORDIC could hold   low       The estimator holds back new reads early        RTL assertion on the 4-cycle
      lockstep words in flight past 4 cycles if                 enough that no word in flight waits.            bound, in the ``bottom`` and
      estimation started within about 20 cycles of a                                                            ``workload`` runs
      bottom window's close.
R11   The size setting of 64,000 cells lets           low       None. The setting is twice the estimate on      Cell count of the first
      synthesis reach 96,000 cells, three times the             purpose, because synthesis settings alone move  synthesis, in the runs table
      estimate, before the size check fails.                    the count by half on this kit. The planned
                                                                32,000 cells are tracked apart. The first
                                                                synthesis sets NUM_LANES nearest to them, and
                                                                the README reports the count.
====  ==============================================  ========  ==============================================  ==============================

2. Cases found later
====================

The cases below were found after the review round. Each was fixed in the
design, and the table gives the section of the interface specification that
now holds the rule.

====  ==============================================  ==============================================  ============  ============================
ID    Failing case                                    Fix                                             Section       Covered by
====  ==============================================  ==============================================  ============  ============================
S1    A window started by correlating with samples    Every window first fills the history with       3.1           ``bottom`` (long lag 256,
      left over from the previous window, because     LONG_LAG samples, before cell 0 and before the                4-sample cells, gate at
      the lane clock had stopped and hist_ram still   bottom gate.                                                  range 0, pings with
      held the previous tail.                                                                                       different data)
S2    Settings that took effect at the next ping      Settings are staged, CTRL.COMMIT marks them     3.6           ``mid_ensemble``, ``timer``
      changed an ensemble in progress, and a ping     pending, and they are applied together only at
      that fell between two related writes ran half   an ensemble's first ping. The estimator and
      configured.                                     transform use the set with which the
                                                      ensemble's pings ran.
S3    The next ensemble overwrote the results while   The buffer is held from ENS_READY until         3.7, 3.4      ``hold``
      the host was reading them.                      CTRL.RELEASE. Ensembles that end meanwhile are
                                                      discarded and counted in DROP_COUNT.
S4    A right shift by the cell length's log2 before  The least shift is ceil(log2(CELL_LEN x         3.3           Model weak-echo check (0.23
      the ensemble sum left a weak echo only a few    ENS_PINGS)) - 8 instead of log2 of the cell                   degrees against 26.6 for the
      output steps, so truncation gave it a large     length, and the dither offset D(k) removes the                old rule); ``long_cell``
      phase error.                                    rounding bias.                                                (1,333-sample cell, weak
                                                                                                                    echo)
S5    The accumulators overflowed within the          The longest cell is 65,535 samples with 41-bit  2, 3.2, 3.3   ``long_cell`` (cell of 4,104
      permitted settings. The 36-bit cell             integrators, -2048 is taken as -2047, and the                 samples; 256 pings of -2048
      integrators were too narrow for long cells,     least shift rule bounds the ensemble sums.                    with a 16-sample cell)
      and 256 pings of full-scale -2048 reached
      2^31.
S6    Scan capture paths between clock domains were   The shift mode leaves SCAN_EN free, so its      none          Shift-mode timing run
      timed in no mode.                               constraints time the capture paths between
                                                      domains at 25 MHz, with hold.
====  ==============================================  ==============================================  ============  ============================


3. Review of the clock distribution
===================================

The distribution of specification section 7 was changed after the first
complete layout (e05): gate feeds from the trunk's end, gates at the centre
of their sinks, the clock wire estimated from the routed layer shares and a
board driver of drive 8. It was reviewed in one round by a reviewer who had
no part in it, from the requirements and the specification, with read-only
timing sessions on the tree trial t07 (placement of e06, estimates) and on
e05's routed database. Only faults shown by a failing case were kept.

Each finding is listed below with its case, its severity, what was done, and
the run that covers it.

====  ==============================================  ========  ==============================================  ============================
ID    Failing case                                    Severity  Fix or reason for none                          Covered by
====  ==============================================  ========  ==============================================  ============================
C1    The skew window of 7.2 is exactly 0.60 ns,      high      The estimate takes the routed layer shares,     Clock checks of e07, e08,
      and t07 already spreads its flops over                    which brought e06's estimated spread to         e09, e11, e12, e13 and
      0.398 ns on estimates. From estimate to                   0.35 ns. Run x03 found the late tail in         e15, slow, extracted;
      extraction e05's spread grew by 0.28 ns,                  u_est's 1.7 mm gated tree and in the lane       run x03
      unevenly by unit (-0.06 to -0.44 ns).                     channels. The ECO moves late leaves to a
                                                                nearer ancestor net on extracted arrivals
                                                                (7.1), which took e09's 0.690 ns to 0.625 ns
                                                                in e12 and e13, where an SRAM pin ahead of the
                                                                earliest flop set the skew. With SRAM taps
                                                                held behind the earliest flop (7.1), e15
                                                                reads 0.566 ns at slow, in both modes.
C2    The ECO's tap trim moves an SRAM's arrival      high      Partly. After the route, a tap off its aim      Clock checks of e13, e14
      by only -0.09 to +0.06 ns over buf_1 to                   moves to another free-tree net within 150 um    and e15, slow, extracted
      buf_16, while e05's leads moved by up to                  (7.1); two such moves in e15 land within        e16 to e19
      0.43 ns from estimate to extraction.                      0.015 ns. Beam 0's two SRAMs have no net
                                                                that near which is early enough (e13, e14)
                                                                and lead by 0.027 ns in e15 and e16: open.
                                                                A branch of two inverters from an earlier
                                                                net round the stack (e17 to e19, branch
                                                                sram-branch) led them by 0.174 and 0.135 ns
                                                                in e19, whose skew then missed (0.652 ns);
                                                                not merged.
C3    A buf_1 tap gave SRAM clock pins up to          medium    The trim tries buf_4 and stronger only.         f7f1d8f; sign-off clocks
      0.218 ns of slew at typical (t07), over the                                                               item of e07
      150 ps limit.
C4    Section 9.1 took 5% OCV on 1.5 ns of clock      medium    9.1 now takes 0.20 ns, which leaves 7.0 ns      Worst paths of e07
      path on one side. With gate feeds two trees               for the data path.
      share only the pad and the first trunk
      buffer, so about 2.1 ns is unshared on each
      side: a lane to SRAM path lost 0.18 ns.
C5    The SRAM read path of 9.2 had 0.024 ns of       high      The capture register loads A_DOUT in every      Worst paths of e08
      slack in t07, not 1.15 ns. A nand2_2 and an               cycle with no cell in between, and the macro
      o21ai_1 (1.09 ns) stand between A_DOUT and                holds the word (8a165df); 9.2 counts OCV.
      the capture register.
C6    Section 7.3 counted the lead against the mean   medium    7.3 counts against the launching flop with      Hold area of e07
      flop without OCV. A lane data register 0.17               OCV: about two cells an input, 1,400 cells,
      ns ahead of the SRAM needs 0.78 ns slow and               still about 3% of cell area.
      0.31 ns fast; t07 placed 1,148 cells.
C7    Clock gate enables start at the core reset      medium    The reset sets the gate's own busy register     Gating checks of e08
      synchronizer and pass nine reset fanout                   beside the gate and leaves the enable
      buffers (t07: 0.44 to 0.49 ns of slack on                 (8a165df). The ECO's enable buffer is
      estimates), and the ECO's buffer beside the               unchanged.
      enable's driver gains nothing where that
      driver is a buf_8 beside the gate.
C8    The tree's gate placement reused a name in      low       Fixed in f7f1d8f.                               Tree stage log of e07
      the macro search and moved the block's last
      instance instead of the lane gates.
====  ==============================================  ========  ==============================================  ============================


4. ECO revision 1
=================

ECO revision 1 adds the error-velocity screen and the REVISION register
(interface specification, section 6) to release 1.1's finished layout. The
change adds one path and one register group, listed below with what they
change of the stated budgets.

====  ==============================================  ========  ==============================================  ============================
ID    Case                                            Severity  Fix or reason for none                          Covered by
====  ==============================================  ========  ==============================================  ============================
E1    The screen compare joins the result word's      medium    The compare reads e from the result word        ECO bench (screen at and
      path. Forming it from the row 3 limit would               register in the cycle in which word 2c is       around the threshold);
      add a 16-bit compare and a 64-bit multiplexer             written and forces the four velocities at the   setup of the ECO layout
      after the upper sum and limit, the transform's            result SRAM's data inputs. The transform's own
      longest path.                                             registers and their path are unchanged, and
                                                                the SRAM's data inputs had 4.0 ns of setup
                                                                slack at slow in e15.
E2    The threshold of the cell in flight could       medium    The transform takes its own copy of ERR_MAX     ECO bench est_tail (an
      change before its word 2c is written: the                 with each cell (15 flops), so each cell is      ensemble's end swept in
      estimator is free, and its settings copy may              screened with its ensemble's value. ECO         one-cycle steps over the end
      be loaded for the next ensemble, about six                revision 2 closes the window: an accepted       of the previous one's
      cycles before the buffer is held.                         ensemble counts as in estimation until its      estimation, from the pins;
                                                                last result word is written, in the             it fails on ECO revision 1);
                                                                acceptance and in the gates of the settings     err_overlap (ERR_MAX
                                                                copy (interface specification, section 7).      committed mid-ensemble)
====  ==============================================  ========  ==============================================  ============================
