=====================================================
Run record: repair of release 4.3
=====================================================

1 Fault
=======

Release 4.2 lost a whole frame after a reset of the sample domain when the
FFT engine held ``fft_out_ready`` low while the cut symbol was padded.
``dcf_fft_out`` accepted a P1 only in its idle state, and after a cut it
stayed in its run state while it drained the aligners and padded the symbol
to N pairs. An 8K symbol cut after its first pair takes 16,382 cycles to pad
at two pairs in four cycles. A P1 that begins at the restart is found about
18,300 cycles later at the line rate, so a hold-off of more than about 1,900
cycles in the padding let both detectors report that P1 (an event packet
with bits 0x0003) with no ``p1_accept`` after it. Nothing asked for the held
P1 index later, and the frame was lost until the next P1.

The frame state now returns to idle at the reset, and the drain and padding
go on by themselves. A P1 found meanwhile is accepted at once, with its
correlator starts, aligner flushes and second-P1 window, and the new frame's
counts, N, frame length and tag fields load in the first cycle after the
last pad pair is taken. The aligners gain ``take_zero``, high from the
flush until the padding ends, so the rest of the cut symbol is zeros and
reads none of the new frame's samples. The repair does not rest on the
padding ending before the P1, nor on a bound of the port's ready: the P1
is accepted whenever it comes.

2 Results before and after
==========================

Each run was made on the RTL of release 4.2 (commit d257da3, with the
testbench's ``take_zero`` connections left out) and on the repaired RTL,
with the results of the following table. The framing runs are those of
``tb/unit/run_framing.sh`` in Verilator at one sample every 8 cycles, and
the top-level runs read the locked testbench through the sign-off command's
bench check and ``make check-extra-runs``.

=============================== =============================================== ==============
Test                            Release 4.2                                     Repaired
=============================== =============================================== ==============
pad_8k_held (3,725 held cycles) 8,192 pairs, expected 32,768: one P1 accepted,  passes
                                the second frame lost
pad_2k_held                     8,192 pairs, expected 30,720                    passes
pad_2k_held_random              8,192 pairs, expected 30,720                    passes
pad_2k_random                   8,192 pairs, expected 30,720                    passes
pad_2k_held_limit (5,400)       8,192 pairs, expected 30,720                    passes
pad_2k_held_over (5,800)        no overrun after the stall                      overruns as
                                                                                required
pad_8k and pad_2k, ready high   pass                                            pass
29 framing runs of release 4.2  pass                                            pass
locked testbench, twelve runs   pass (release run of 4.2)                       pass (45 s)
cfg_alias, p1_cut,              pass (release run of 4.2)                       pass
p1_cut_inside
=============================== =============================================== ==============

The first case is the one of the fault's report: 8K with a guard of 1/4 and
PP8, one data symbol, both branches together, a reset after the first pair
of the first P2 symbol, the port held off for 3,725 cycles from the cut and
the same frame again with its P1 7 samples after the restart. The new P1 is
accepted at cycle 54,355 of the run and the last pad pair is taken at
57,697, so the padding ended 3,342 cycles after the accept, and the new
frame's load followed 2 cycles after that take.

A copy of the repaired unit that accepts no P1 while a cut symbol is drained
or padded fails the held and random runs with 8,192 pairs, and a copy of the
aligner whose takes ignore ``take_zero`` fails ``pad_2k_held`` at pair 7,083
and ``pad_2k_random`` at pair 8,034, each a sample of the new frame sent as
padding. Both copies are patches in ``tests/cases/framing/`` that ``make
check-framing-pad-case`` applies in CI. A copy whose new frame loads at the
accept instead of after the padding failed ``pad_8k_held`` and
``pad_2k_held`` in a scratch run.

3 Review and limits
===================

The review of the repair (design review, section 10) ran scratch copies of
the framing testbench. Its first finding, with 3,725 held cycles and random
ready on other seeds, was that the new frame's window samples collect in the
aligner of the earlier branch until the last pad pair, so the padding and
the port's hold-off share the 512 entries. The padding of an 8K symbol
cannot be shortened or sped up within the two pairs in four cycles of the
interface, so the limit is stated: the last pad pair must be taken less than
512 sample periods after the new frame's first window sample, about 6,600
held cycles in the worst served case at the line rate. In ``pad_2k`` the
FIFO of branch A reaches its peak fill at the last pad pair, one entry per
8 held cycles, and overflows at 5,597 held cycles, as the following table
shows.

============================ ============ ============ =========
Run                          Fill A       Fill B       Overrun
============================ ============ ============ =========
ready high                   42           8            no
3,725 held cycles            278          238          no
3,725 and random ready       510          470          no
5,000 held cycles            437          397          no
5,400 held cycles            487          447          no
5,800 held cycles            512          497          yes
============================ ============ ============ =========

The run with 3,725 held cycles and random ready was first written as
``pad_2k_held_random``. It passes in Verilator at a peak fill of 510 and
fails in the four-state simulator, whose random draw holds the padding back
longer, so that branch A's FIFO overflows (22,017 errors). It stays in the
testbench as a listed miss (known issues, 4.12).

The review also showed, by scratch runs, that a port held off across the
reset until the new P1 (about 2,000 samples) loses the held samples of the
cut symbol at the flush, and that a second reset while the new frame waits
for the padding ends that frame with nothing sent, where the model, which
pads at once, expects a second void symbol. Both are stated in the framing
chapter, section 4.6.7, and listed as differences of the model (known
issues, 5.10 and 5.11). Neither was made a committed case.

Not run for this record: the front-end and cell path unit testbenches,
which the change does not reach, and a gate-level simulation of the
framing units alone. The sign-off run, with its gate-level, mutant,
coverage and equivalence checks, is recorded in ``runs/release_4.3.rst``.
