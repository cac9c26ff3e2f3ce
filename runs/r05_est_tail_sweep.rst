..
   ===========================================================================
   r05_est_tail_sweep.rst   est_tail swept over the whole allowed tail
   ===========================================================================

==============================================
r05: est_tail swept over the whole allowed tail
==============================================

The est_tail case of the ECO bench steps ensemble B's end over the end of
ensemble A's estimation. Release 1.3's sweep ran from 5 cycles before
ENS_READY's rise to 8 after it, and counted a trial as inside the
transform's tail when B's discard showed on SPI_IRQ at most four cycles
before ENS_READY rose. Four cycles is what this RTL takes; the interface
specification, section 4.2, lets EST_BUSY fall up to 16 core cycles
before ENS_READY rises. A design with a longer tail could have passed the
old sweep with the defect in place.

The sweep now runs B's last word from 17 cycles before ENS_READY's rise to
21 after it (TAIL_BEFORE 17, TAIL_AFTER 21, TAIL_BOUND 16), 41 trials with
B instead of 16. It is placed from ENS_READY, since the pins cannot show
the hand-over on a repaired design. Each trial's checks are unchanged (B
discarded, A's number and words kept), and the sweep must now see at
least one discard more than 16 cycles before ENS_READY and one from 16 to
5 cycles before it, besides three in the last four and one after.

=============================================  ===========  ===========
Figure                                         Release 1.3  r05
=============================================  ===========  ===========
Trials with B                                  16           41
Discards more than 16 cycles before ENS_READY  --           7
Discards 16 to 5 cycles before                 --           8
Discards in the last 4 cycles                  --           8
Discards after ENS_READY                       --           16
Simulation time of the 12 runs                 14.6 s       15.9 s
=============================================  ===========  ===========

On a scratch copy with every patch but ECO revision 2's RTL repair, run
with the bench's own build and run commands, the case fails: both setup
trials accept B, and the bench stops at its 25-error cap in trial 14.
With the cap lifted, in that scratch copy only, all 41 trials fail, B is
accepted in 9 of them, and the sweep check fails with no discard in the
last four cycles.

``signoff run signoff/loksa_eco2.toml --only lock,design,bench`` passed
(17 of 17 items), and the coverage and mutant checks passed in a run of
their own: lines 99.72%, branches 98.89%, mutants 30 of 30 and 15 of 20,
the same five survivors as r04.

Not covered: B's samples hold off A's last reads, so A's hand-over moves
with B's end, and B never ends at some cycles after the hand-over. On this
RTL B ends 0 to 3, 8 to 10 and 15 to 17 cycles after it, and never in the
cycle when A's last word is written.
