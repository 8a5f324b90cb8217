=====================================================
Run record: repair of release 4.4
=====================================================

1 Fault
=======

Release 4.3 lost a symbol tag when a 1K frame followed soon after a sample
reset that cut an 8K symbol. The cut symbol is padded to 8,192 pairs and
sent void, and the FFT engine returns its 6,817 cells. The input credit of
``dcf_cell_seq`` started its gap of 6 cycles after every accepted cell, so
it took the void symbol's cells, which it only drops, at one in 8 cycles,
and the symbol held ``fft_in`` for 54,536 cycles or more. A 1K frame at
GI 1/16 sends a symbol every 9,520 cycles, so its fifth tag was pushed into
the four-entry FIFO while four waited, however fast the engine returned the
cells. The tag was lost (``tag_overflow``), each later carrier 0 popped the
tag of the symbol after its own, and the data symbol found no tag.

The first mend took dropped cells every other cycle: only a kept cell
starts the gap, and the cycle after a dropped cell no longer holds ready
low. That is the fastest rate at which each handshake is still seen through
the port register before ready rises again, and an 8K void symbol then
leaves the port 13,634 cycles after its carrier 0. Kept cells keep their 8
cycles, and a kept cell after dropped ones is still at least 8 cycles after
the kept cell before it, since a dropped cell takes no cycle of the
pipeline.

The review of that mend (design review, section 11) showed that it was not
enough where the reset cuts an 8K symbol after a kept one. The kept
symbol's 6,817 cells need 54,536 cycles at the rate of the cell path, the
void symbol 13,634 more, and a 1K frame whose P1 follows the restart at once
pushes its fifth tag before its first carrier 0 can be taken, at the line
rate and at one sample every 8 cycles. No rate of dropping closes this,
because the kept symbol alone takes almost as long as five 1K symbols. The
tag FIFO was therefore deepened to 8 entries, which shift toward the head at
each pop, so the head that carrier 0 reads is a register and the FIFO's read
path is shorter than the 4:1 select of release 4.3. The bound is derived in
the cell path chapter, section 4.7.6: at most six tags wait in that case,
and the other two leave the engine more than 20,000 cycles of latency.

2 Results before and after
==========================

Three runs of the locked testbench were added (cases README, section 6.4):
``void_1k``, the case of the report with the reset in the first P2 symbol,
and ``kept_void`` and ``kept_void_fast``, with the reset in the second P2
symbol of an 8K GI 1/128 frame, at the line rate and at one sample every 8
cycles. Each was run on the sequencer of release 4.3, on the first mend
(commit 98bc1e7) and on the repair (commit da02239), with the results of the
following table. The tag peak is the largest number of tags waiting, read by
a scratch copy of the RTL with a monitor added, which is not committed.

================= =================================== =============================== ============
Run               Release 4.3                         First mend, 98bc1e7             da02239
================= =================================== =============================== ============
void_1k           10,985 errors, 13,648 of 14,501     passes, peak 1                  passes,
                  demapper cells, peak 4, tag lost                                    peak 1
kept_void         4,649 errors, peak 4, tag lost      10,992 errors, peak 4, tag lost passes,
                                                                                      peak 5
kept_void_fast    6,731 errors, peak 4, tag lost      8,389 errors, peak 4, tag lost  passes,
                                                                                      peak 5
================= =================================== =============================== ============

The three copies of ``tests/cases/extra_runs/`` put back the sequencer of
release 4.3 (``tags_4_3``), its credit alone (``void_credit``, 4,220 and
4,654 errors in the two kept runs) and its depth alone (``tag_depth_4``,
which is the first mend), and ``make check-extra-runs-case`` requires the
runs named with each to fail. The cell path unit cases were written again:
the main case pushes a tag in the cycle of each pop with 1 to 8 tags
waiting, then nine tags with none popped, and expects the ninth to be lost,
and the late case keeps up to six tags waiting across 8K frame changes. All
28 unit runs pass on commit 725719f. A copy of the sequencer whose write
index leaves out the pop, which passed every run before the push in the pop
cycle was added, fails 7 of the 8 runs of the main case. The unit testbench's
``cell_interval`` figure of the main case fell from 8.000 to 7.817 cycles,
because it counts every handshake and the dropped cells of its cut symbol
now come every other cycle.

The twelve runs of the locked testbench passed in the sign-off command's
bench check on the first mend (43 s) and on the repair in its record run
(``runs/release_4.4.rst``), and the six runs beyond them passed in ``make
check-extra-runs`` on commit 5d72e84. The layout built from the
repaired RTL with ``make gds THREADS=8`` met setup by +0.180 ns (the worst
path again from ``cfg_out_ready`` to the enable of ``u_cfg/u_word_gate``)
and hold at ff by +0.095 ns in ``signoff run --only`` with slack, clocks,
electrical, power (87.33 mW), routing, antenna, placement, grid and ir,
all of which passed. A layout of the first mend had given +0.218 ns, +0.067
ns at ff and 87.36 mW in the same checks.

3 Not run
=========

No gate-level simulation of the sequencer alone and no formal proof of the
FIFO were made. The bound of six tags rests on the arithmetic of section
4.7.6. The committed kept runs reach five. Six were reached only by the
review's scratch run of ``kept_void_fast`` with ``fft_out_ready`` held low
across the kept symbol's last pairs, which the locked testbench cannot
do, and by the unit testbench's late case, whose tags come from the model
(known issues, 4.14).
