4.6 Framing
-----------

The framing units turn the two derotated sample streams into whole FFT
windows of both branches, side by side. Each branch has a guard correlator
(``dcf_gi_corr``) and an aligner (``dcf_aligner``). The correlator holds the
symbol timing of its branch. It marks the samples of each FFT window, measures
the guard correlation at five offsets around the expected symbol start, moves
the timing by at most one sample per symbol and returns the residual offset
vector to the offset estimator. The aligner is a FIFO of window samples in its
512-word delay line. The FFT output unit (``dcf_fft_out``) starts each frame
from the P1 events of both branches, pops one sample of each branch as a pair,
counts N pairs a symbol, sends them through a two-entry skid stage to the FFT
port and pushes the tag of each symbol with its last pair. The tag carries
the timing move of each branch at the start of its symbol, which travels with
the first window sample through the aligner.

Both branches are aligned by their FIFOs. The branch whose windows start
earlier fills its FIFO first, and pairs leave only when both FIFOs hold a
sample, so the difference of the two window starts stays in the earlier
branch's FIFO. No delay is computed. Guard samples are never written, so the
FFT port sees only window samples.

Every sample index is the pair index n (section 4.4), modulo 2^16, and every
difference of indices is taken modulo 2^16. The Python model
``model/framing.py`` (class ``Framing``) is bit-accurate with the RTL for
every pair, tag, guard vector and status event named in this section, as long
as no overrun occurs.

4.6.1 Frame and symbol timing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame is timed from the P1 index P of its branch, the first sample of the
guard interval of P2 symbol 0. Symbol s of the frame has its guard start at
S(s), with S(0) = P, and its FFT window is the N samples from S(s) + G to
S(s) + G + N - 1. The next guard start is S(s+1) = S(s) + N + G + m(s), where
the timing move m(s) of symbol s is one of -1, 0 and +1 (section 4.6.2). A
frame has
L = N_P2 + ``data_symbols`` symbols, with N_P2 taken from section 1.1 (16, 8,
4 and 2 for 1K to 8K). After symbol L - 1 the correlator idles until it is
started again, so the P1 and everything up to the next accepted P1 is
dropped.

N and G come from ``frame_cfg`` in the cycle of ``timing_start``. G is N
times the guard fraction of the code in the following table, for every FFT
size, and code 7 is taken as 1/4. Section 1.1 lists the combinations that are
served. Every guard length is a multiple of 4 samples.

====== ========== ====== ====== ====== ======
Code   Fraction   1K     2K     4K     8K
====== ========== ====== ====== ====== ======
0      1/128      8      16     32     64
1      1/32       32     64     128    256
2      1/16       64     128    256    512
3      19/256     76     152    304    608
4      1/8        128    256    512    1024
5      19/128     152    304    608    1216
6      1/4        256    512    1024   2048
====== ========== ====== ====== ====== ======

4.6.2 Guard correlator
^^^^^^^^^^^^^^^^^^^^^^

Sign store
""""""""""

``dcf_gi_corr`` (``u_gi_a``, ``u_gi_b``) keeps the sign bits of the last
8,192 derotated samples in ``u_window``. Sample n takes bit 2p (sign of I)
and bit 2p + 1 (sign of Q) of word n[12:4], with p = n[3:0]. A sign bit is 1
for a negative part. The word is written once, with the last sample of its
block of 16, and every sample is written whether or not a frame is running.
At the first sample of each block the word holding sample n - N is read, at
address n[12:4] - N/16, and its read register serves the whole block. In 8K
that is the word about to be rewritten, which is read 15 samples before the
write. Port 0 writes at a sample with p = 15 and port 1 reads at a sample with
p = 0, so the two never meet at one edge while samples come at least 8 cycles
apart, which an assertion checks.

Correlation
"""""""""""

Each sample pairs with the sample N earlier (its guard copy when the timing
is right). With the sign values a = (1 - 2 sign(I)) + j (1 - 2 sign(Q)) of the
earlier sample and b of the later, the term is conj(a) b / 2, so its real and
imaginary parts are each -1, 0 or +1. For offset k - 2 (k = 0 to 4) the sums
take the terms of the samples whose lag q = n - (S + N - 2) lies from k to
k + G - 1. The five sums run side by side over lags 0 to G + 3 and are 13 bits
signed for each part.

With the timing right and no residual offset, offset 0 sums to exactly G in
the real part and 0 in the imaginary part. A residual offset of df cycles per
sample turns the sum by +2 pi df N, which is the sign convention of the
offset estimator.

Offset decision
"""""""""""""""

After the sample at lag G + 3 the metric of each offset is the sum of the
magnitudes of its two parts, taken as one's complement (a negative part x
counts as -x - 1). The offsets are searched in the order 0, -1, +1, -2, +2, and an
offset replaces the best one found so far only when its metric is strictly
larger. Ties therefore keep the timing, and favour the earlier of two equal
neighbours. The chosen offset o gives the move m = sign(o), which applies from
the next symbol on. The move is limited to one sample a symbol and has no
limit in total, because a frame restarts from its own P1.

The move is held in a register that is loaded together with the new window
start and cleared by ``timing_start``. The decision of symbol s comes two
samples after its window ends and at least G - 3 samples before window s + 1
starts, so the first sample of every window sees the move that placed it.

Residual offset vector
""""""""""""""""""""""

The sums of the chosen offset are sent as ``gi_re`` and ``gi_im``, sign
extended to 16 bits, with ``gi_n`` = S + N + G + 1, the index of the sample at
lag G + 3. ``gi_valid`` is high for one cycle, 10 cycles after the
``drot_valid`` of that sample, and the vector is valid only in that cycle. One
vector is sent for every symbol of the frame, the last one included, and none
for a symbol cut by a stop. A decision in progress when ``timing_stop``
arrives still completes and sends its vector.

Window marks
""""""""""""

A sample is marked with ``window_valid``, two cycles after its
``drot_valid``, when a frame is running and the sample lies in the FFT window
of the current symbol. ``window_move`` is valid in the same cycle. It gives
the move m(s - 1) with the first sample of window s, 0 with the first window
of a start (s = 0), and 0 with every other sample and in every cycle without a
mark. It is coded as a signed 2-bit value (2'b11 for -1).

``window_open`` is high from the cycle after
``timing_start`` until the write of the last window sample of the frame, or
until ``timing_stop``. A sample whose ``drot_valid`` comes in the cycle before
``timing_start``, in the cycle of ``timing_start`` or in the cycle before
``timing_stop`` is neither marked nor correlated.

The ports are listed in the following table.

========================= ==== ===========================================================
Port                      Dir. Function
========================= ==== ===========================================================
clk, rst_n                in   core clock and reset
scan_en                   in   clock-gate test enable
test_mode                 in   holds the sign-store selects inactive
drot_valid                in   sample strobe, at most one every 8 cycles
drot_re, drot_im          in   derotated sample, 12 bits signed (sign bits used)
drot_n[15:0]              in   index of the sample
timing_start              in   starts the frame timing at timing_index, latches frame_cfg
timing_index[15:0]        in   P1 index of the frame for this branch
timing_stop               in   stops the timing at once
frame_cfg                 in   dcf_pkg::frame_cfg_t (fft_size, guard, data_symbols)
window_valid              out  the sample two cycles back lies in an FFT window
window_move[1:0]          out  move of the window that this mark starts, else 0
window_open               out  more window samples of the frame are due
gi_valid                  out  one-cycle pulse per symbol
gi_n[15:0]                out  index of the last correlated sample, held
gi_re[15:0], gi_im[15:0]  out  residual offset vector, signed, valid with gi_valid
========================= ==== ===========================================================

4.6.3 Aligner
^^^^^^^^^^^^^

``dcf_aligner`` (``u_align_a``, ``u_align_b``) captures each derotated sample
at ``drot_valid`` and writes it to the tail of a 512-entry FIFO in
``u_delay_line`` when ``window_valid`` marks it. The sample is stored as
{``drot_re``, ``drot_im``} in bits 23 to 0 with ``window_move`` in bits 25 and
24, and the whole word is written, so no stale move is ever read. A ``take``
reads the head and gives it on ``out_re``, ``out_im`` and ``out_move`` two
cycles later. A take of an empty FIFO gives a zero sample with move 0, which
is how a cut or short symbol is padded. With ``take_zero`` high a take gives
the same zero sample and reads nothing, so the FIFO keeps its contents.
``not_empty`` follows the registered fill count. ``available`` is
``not_empty`` or ``window_open`` low, so a branch whose frame has ended is
padded and never stalls the other. A mark that finds
the FIFO full is dropped and gives a one-cycle ``overflow``. ``flush`` (wired
to ``timing_start`` of the same branch) empties the FIFO and wins over a write
or read in the same cycle.

Port 0 writes the tail and port 1 reads the head. They address one word only
when the FIFO is empty or full, and neither case issues both, which an
assertion checks. The ports are listed in the following table.

========================= ==== ===========================================================
Port                      Dir. Function
========================= ==== ===========================================================
clk, rst_n                in   core clock and reset
scan_en                   in   clock-gate test enable
test_mode                 in   holds the delay-line selects inactive
drot_valid                in   sample strobe
drot_re, drot_im          in   derotated sample, 12 bits signed
window_valid              in   writes the captured sample (from the correlator)
window_move[1:0]          in   move mark stored with the sample (from the correlator)
window_open               in   more window samples are due (from the correlator)
flush                     in   empties the FIFO
take                      in   reads the head, or a zero sample when empty
take_zero                 in   a take gives a zero sample and leaves the FIFO as it is
available                 out  not_empty, or window_open low
not_empty                 out  at least one sample held
out_re, out_im            out  sample of the take two cycles back, 12 bits signed
out_move[1:0]             out  move mark of that sample, 0 for a padded one
overflow                  out  a marked sample was dropped (one-cycle pulse)
========================= ==== ===========================================================

4.6.4 Frame start and branch alignment
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``dcf_fft_out`` (``u_fft_out``) is idle until a P1 is found on either branch
while ``sample_in_reset`` is low. The first P1, with index P, starts the frame.
``p1_accept`` is high in the next cycle, the configuration unit applies its
pending registers then, and two cycles after ``p1_found`` both correlators get
``timing_start`` with index P and both aligners are flushed. Branch A wins
when both branches report in the same cycle. The unit is also idle while it
drains and pads a symbol cut by a sample reset, so a P1 found then is
accepted in the same way (section 4.6.7).

The other branch's P1 is accepted when its index lies within 511 samples of P
on either side (the difference, taken as a signed 16-bit value, from -511 to
+511). That branch is then started again from its own index and its FIFO is
flushed, which drops any samples it held under the first timing. A later P1
of the first branch, or one of the other branch outside that span, is
ignored. When a sample of the first branch arrives with n - P at least 544,
and no second P1 was accepted, ``branch_missing`` is high for one cycle and
both branches keep the timing from P, so both are sent. The 544 samples are
the span of 511 plus the 32 samples by which the P1 detector may report late,
plus one. Pairs start to leave once every start and flush has taken effect,
two or more cycles after the decision. Once the second P1 is accepted or the
wait has timed out, every further P1 is ignored until the last pair of the
frame has been taken or a sample reset has ended the frame.

A P1 event counts for the samples after the pair with which it is reported.
Under the 32-sample rule of the P1 detector every window of the new timing
lies in the future, so the result does not depend on the cycle in which
``p1_found`` arrives. The model takes a P1 with the pair in whose
``drot_valid`` cycle, or before which, it arrives.

With a difference d between the window starts of the two branches, the
earlier FIFO holds d or d + 1 samples in steady flow. At d = 511 it reaches
512, which is full but not an overflow. With the fallback timing the FIFOs
hold up to 544 - G samples at the decision, and the output drains them faster
than the line rate (section 4.6.5).

4.6.5 FFT output
^^^^^^^^^^^^^^^^

Pairs
"""""

A pair is taken from both aligners together (``take``) when both are
``available`` and fewer than two pairs are in the skid stage or on their way
to it. The N pairs of each symbol are counted, the first one carries
``fft_out_symbol``, and after the N pairs of symbol L - 1 the frame ends. The
take count alone decides the symbol flag, so the FFT sees exactly N pairs per
symbol even after an overrun.

The aligners answer a take two cycles later, and the pair is registered at
the port in the cycle after that. With ``fft_out_ready`` high, a pair leaves
six cycles after the ``drot_valid`` of the later branch's sample, so the pairs
of a symbol leave at the rate at which its window samples arrive, one every
8.75 cycles at the line rate. A take waits while two pairs are in flight or
in the skid stage, and a pair reaches the port three cycles after its take,
so the port carries at most two pairs in any four cycles. A backlog, such as
that of the fallback timing, drains at that rate.

Skid stage
""""""""""

The port registers (``fft_out_valid``, ``fft_out_symbol``, the four sample
parts and an internal flag that marks the last pair of a symbol) form the
first entry of a two-entry skid stage. The last-pair flag is set at the take
of pair N - 1 of each symbol and travels with the pair, beside the symbol
flag, through the read pipeline and both entries. ``fft_out_ready``
selects, in the same cycle, whether the port registers load (from the second
entry when it is full, otherwise from the arriving pair) or hold, in which
case an arriving pair stays in the second entry. Both next states of the
port registers and of the second entry's valid flag are prepared without
the ready input, which is the select of the last multiplexer ahead of them.
The two candidate pairs are kept as nets in synthesis. The second entry
loads every arriving pair, because an arriving pair always finds it empty,
so the ready input stays out of its clock gate. Because the take decision counts the pairs on their way, an
arriving pair always finds a free entry, and no take depends on the ready
input in the same cycle. An assertion checks that a pair never arrives while
the second entry is full. A pair is transferred on a rising edge with
``fft_out_valid`` and ``fft_out_ready`` high, and the same pair is never sent
twice.

Back-pressure and overrun
"""""""""""""""""""""""""

While the port is held off, window samples collect in the aligner FIFOs. The
earlier branch's FIFO already holds the branch difference d, so the port can
be held off for about 512 - d samples (8.75 core cycles each at the line
rate) before a FIFO is full.
The next mark then overflows, the sample is dropped and ``fft_overrun`` is
set and held until a core reset. The symbol count is unaffected. The short
branch is shifted by the dropped samples for the rest of the frame and is
padded with zero samples at its end, so the frame still ends after L times N
pairs. The model does not cover an overrun.

The ports of ``dcf_fft_out`` are listed in the following table.

================================= ==== =======================================================
Port                              Dir. Function
================================= ==== =======================================================
clk, rst_n                        in   core clock and reset
scan_en                           in   clock-gate test enable
p1_found_a, p1_index_a[15:0]      in   P1 event of branch A
p1_found_b, p1_index_b[15:0]      in   P1 event of branch B
drot_valid_a, drot_n_a[15:0]      in   sample strobe and index of branch A
drot_valid_b, drot_n_b[15:0]      in   sample strobe and index of branch B
sample_in_reset                   in   sample domain in reset (from u_fifo_a)
frame_cfg                         in   dcf_pkg::frame_cfg_t, read two cycles after p1_found,
                                       or after the padding of a cut symbol (section 4.6.7)
p1_accept                         out  one-cycle pulse, a frame is started
timing_start_a, timing_start_b    out  start pulse to the correlator and flush to the aligner
timing_index_a, timing_index_b    out  P1 index for each branch, 16 bits
timing_stop                       out  stops both correlators
available_a, available_b          in   from the aligners
not_empty_a, not_empty_b          in   from the aligners
overflow_a, overflow_b            in   from the aligners
take                              out  pops one sample of each aligner
take_zero                         out  the takes give zero samples (padding after a flush)
sample_a_re, sample_a_im          in   branch A sample of the take two cycles back
sample_a_move[1:0]                in   move mark of that branch A sample
sample_b_re, sample_b_im          in   branch B sample of the take two cycles back
sample_b_move[1:0]                in   move mark of that branch B sample
fft_out_valid                     out  port register
fft_out_ready                     in   port, selects the skid stage in the same cycle
fft_out_a_re, fft_out_a_im        out  port registers, branch A, 12 bits signed
fft_out_b_re, fft_out_b_im        out  port registers, branch B, 12 bits signed
fft_out_symbol                    out  port register, first pair of a symbol
tag_push                          out  a symbol's last pair is transferred in this cycle
tag                               out  dcf_pkg::symbol_tag_t of that symbol
branch_missing                    out  one-cycle pulse, no second P1 within 511 samples
fft_overrun                       out  an aligner overflowed, held until a core reset
void_symbol                       out  one-cycle pulse, a symbol was padded after a cut
================================= ==== =======================================================

The framing signals are joined in the top module as listed in the following
table, for each branch x of a and b.

=============================== =============================================
Signal                          Connection
=============================== =============================================
drot stream of branch x         u_nco_x to u_gi_x, u_align_x and u_fft_out
p1_found, p1_index of branch x  u_p1_x to u_fft_out
timing_start_x, timing_index_x  u_fft_out to u_gi_x, and timing_start_x to
                                flush of u_align_x
timing_stop                     u_fft_out to u_gi_a and u_gi_b
window_valid, window_move,      u_gi_x to u_align_x
window_open
gi_valid, gi_n, gi_re, gi_im    u_gi_x to u_cfo_x
available, not_empty, overflow  u_align_x to u_fft_out
take, take_zero                 u_fft_out to u_align_a and u_align_b
out_re, out_im, out_move        u_align_x to sample_x_re, sample_x_im,
                                sample_x_move
tag_push, tag                   u_fft_out to u_cell_seq
p1_accept and status            u_fft_out to u_cfg
=============================== =============================================

4.6.6 Symbol tags
^^^^^^^^^^^^^^^^^

The tag of a symbol is formed when its last pair is taken and is pushed with
``tag_push`` in the cycle in which that pair is transferred at the port
(``fft_out_valid``, ``fft_out_ready`` and the last-pair flag high). Tags
therefore go out in symbol order, one for every symbol whose N pairs have all
been sent. The FFT can return carrier 0 of a symbol only after it has received
all N pairs, so the tag is already in the tag FIFO of the cell path when
carrier 0 arrives at ``fft_in``. Its fields are listed in the following
table.

============ ====== ===================================================================
Field        Bits   Value
============ ====== ===================================================================
frame_start  24     1 for symbol l = 0, the first P2 symbol
kind         23:22  SYM_P2 for l < N_P2, SYM_DATA after, SYM_VOID for a padded symbol
index        21:10  symbol index l, counted from 0 at the first P2 symbol
pn           9      pn(l), the chip of the frame-level PN sequence for this symbol
fft_size     8:7    frame_cfg.fft_size read at the start of the frame
pilot        6:4    frame_cfg.pilot read at the start of the frame
move_a       3:2    timing move of branch A at the start of this symbol, signed
move_b       1:0    timing move of branch B at the start of this symbol, signed
============ ====== ===================================================================

``fft_size`` and ``pilot`` are loaded with N and the frame length in the
cycle after ``p1_accept``, or after the padding of a cut symbol
(section 4.6.7), and held to the end of the frame, so every tag of a frame
carries the configuration of that frame, even when ``frame_cfg`` has
changed again by the time the cell path reaches the symbol (section 4.7.6).

The move of a branch is -1 (2'b11), 0 or +1 (2'b01). With move m, the FFT
window of that branch starts N + G + m samples after the window start of the
previous symbol of the same branch. The move is 0 in the tag of symbol l = 0
and in a void tag. ``dcf_fft_out`` takes the move of each branch from the
first pair of the symbol, whose samples arrive two cycles after its take,
and loads it into the tag at the last take. The cell path uses the moves to
keep its stored pilot estimates in the phase of the current window
(section 4.7).

The ``pn`` field comes from ``dcf_pn_rom`` (``u_pn_rom``), a constant table
of the 2,624 chips of pn(l) (section 1.1), addressed by the 13-bit symbol
count of ``dcf_fft_out``. The table is read when the tag is built at the last
take and is combinational logic between the symbol counter and the tag
register. It lies off the pair path, so the port latency and the rate of one
pair every 8 cycles are unchanged. An address of 2,624 or more reads 0 rather
than a wrapped chip. No frame reaches such an address (section 1.2), and an
assertion checks at every last take that the symbol count is below 2,624.

4.6.7 Sample-domain reset
^^^^^^^^^^^^^^^^^^^^^^^^^

When ``sample_in_reset`` rises during a frame, ``timing_stop`` follows in the
next cycle and the frame state returns to idle. Every sample whose ``drot_valid`` comes before the first cycle
with ``sample_in_reset`` high is kept, and later ones are dropped. Pairs with
a sample on both sides still leave as usual. The output then waits two cycles
for marks in flight and decides as follows.

* If pairs of the current symbol have been sent, or either FIFO still holds
  samples, one symbol is completed to N pairs. Each branch gives its held
  samples first and zero samples after them. ``void_symbol`` is high for one
  cycle.
* The tag of that symbol is SYM_VOID, whether the reset came before its
  first pair or after it. The kind is decided at its last take, which always
  falls in the padding.
* The frame ends with that symbol. Samples left in a FIFO are dropped at the
  next frame start.

A symbol whose remaining pairs all find a held sample on both sides is
completed before the decision and keeps its P2 or data tag. A reset before the
second P1 was decided ends the frame with no pair sent. While
``sample_in_reset`` is high no P1 is accepted, and the next P1 after it starts
a new frame. Both P1 detectors restart their search at the reset (section
4.5.6), so that P1 is found from samples after the gap alone, even when the
reset cut a P1 that one branch had already reported or was about to report.

The drain and the padding go on by themselves at the rate that
``fft_out_ready`` allows. A P1 found before they end is accepted as after an
idle port. ``p1_accept``, ``timing_start`` of both branches, the flush of
both aligners and the wait for the second P1 (section 4.6.4) come at once,
so no window of the new timing is missed. The pair and symbol counts, N and
the frame length of the new frame, with the size and pattern for its tags,
are loaded in the first cycle after the last pad pair is taken, and its
pairs are taken from the cycle after that. From the flush on, ``take_zero``
is high, so the rest of the cut symbol is zeros on both branches and its
takes read none of the new frame's samples, which collect in the FIFOs.

An 8K symbol cut after its first pair takes 16,382 cycles to pad at two
pairs in four cycles. A P1 that begins at the restart is found about 2,090
samples later, about 18,300 cycles at the line rate, so the padding is still
going on at that P1 only when the port has held it off for more than about
1,900 cycles.

The FIFO of the earlier branch holds the new frame's window samples from the
first one until the last pad pair is taken, and it overflows
(``fft_overrun``, section 4.6.5) once it would hold more than 512. The last
pad pair must therefore be taken less than 512 sample periods after that
first window sample. The padding of p pairs takes 2p cycles with the port
ready, and each cycle by which the port holds it back makes it end one cycle
later. In the worst served case, an 8K symbol cut after its first pair
(p = 8,191) and the next P1 beginning at the restart with a guard of 64
samples, the first window sample comes about 18,500 cycles after the reset
at the line rate. The padding may then be held back by about 6,600 cycles
in all. After the last pad pair the backlog drains at two pairs in four
cycles, and until it has drained the port can be held off only for as many
samples as the FIFO has left. The ``pad_2k`` case of the unit testbench, at
one sample every 8 cycles, overflows with the port held off for 5,597 cycles
from the reset.

Held samples of the cut symbol that the port has kept in the FIFOs until the
new frame's flush are dropped there, which needs the port held off for about
2,000 samples from the reset. If pairs of the cut symbol have been sent, it
is then completed with zeros and tagged void, even when every sample that it
still needed was held. If none has been sent, no pair of it leaves and no
``void_symbol`` is raised.

A sample reset that comes while the new frame waits for the padding ends
that frame with no pair sent, as a reset before the second P1 is decided
does, and the padding goes on. Samples that its windows have left in the
FIFOs are dropped at the next frame start.

4.6.8 Core reset
^^^^^^^^^^^^^^^^

A core reset clears every control register. The FIFOs are empty, the
correlators idle, ``fft_out_valid`` is low and the port registers are zero. A
symbol that was partly sent stays partly sent, and the next frame starts at
the next P1. No tag is pushed for the cut symbol, because its last pair never
leaves. The cell path is reset with the core and its tag FIFO is emptied, so
any cells that the FFT returns for a symbol sent before the reset find no tag
and are dropped. The sign store and the delay lines keep stale contents,
which are never read before they are written again.

4.6.9 Formats and latencies
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The number formats are listed in the following table.

===================================== ==========================================================
Value                                 Format
===================================== ==========================================================
Sample parts at the aligners and port 12 bits signed, as derotated, unchanged
Guard sums                            13 bits signed per part, magnitude at most G
gi_re, gi_im                          guard sums sign-extended to 16 bits
Indices (n, P, gi_n)                  16 bits, modulo 2^16
Symbol index l in the tag             12 bits, 0 to 2,623 (section 1.2)
Timing move (mark and tag)            2 bits signed, -1, 0 or +1
===================================== ==========================================================

The latencies, in core cycles and measured in the unit testbench, are listed
in the following table.

====================================================== ========
From, to                                               Cycles
====================================================== ========
p1_found to p1_accept                                  1
p1_found to timing_start                               2
p1_found to frame_cfg read, no symbol being padded     2
last pad take to frame_cfg read                        2
drot_valid to window_valid                             2
drot_valid of the last correlated sample to gi_valid   10
take to out_re, out_im                                 2
drot_valid of the later branch to fft_out_valid        6
timeout sample to branch_missing                       1
sample_in_reset to timing_stop                         1
====================================================== ========

4.6.10 Model and unit testbenches
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/unit/framing_cases.py`` writes eight cases from seeded OFDM-like signals
(random Gaussian symbols with cyclic prefixes and the model's output) into the
build folder, and ``tb/unit/run_framing.sh`` builds and runs the three unit
testbenches. The cases are listed in the following table.

======= ===================================================================================
Case    Content
======= ===================================================================================
offset  1K 1/16 then 2K 1/32, B 300 samples late and rotated with noise, a one-sample slip
        and a guard edited so that offsets -1 and +1 tie above 0, indices across the wrap,
        and on B alone a skipped sample in the guard of symbol 2 and a repeated one in the
        guard of symbol 8, so that both branches move by +1 and -1 at different symbols
early   8K 1/128, B 20 samples early but reported after A
span    1K 1/8, B at +511 (accepted), then at +512 (refused, fallback), then no P1 on B
reset   1K 1/4, B 200 late, a sample reset inside a window (cut symbol), one in B's
        guard with A in its window (void symbol), a core reset inside a frame, then a
        clean frame, and on B a skipped sample in the first frame, so that the cut symbol
        starts with a move of B
late    1K 1/16, B reported after A at P - 512 (refused) and at P - 511 (accepted)
long    1K 1/16, one frame of 76 symbols (16 P2 and 60 data), B 10 samples late, so that
        the tags pass l = 64, where pn(l) first differs from pn(l mod 64)
pad_8k  8K 1/4 PP8 with one data symbol, both branches together, a sample reset after
        the first pair of the first P2 symbol, and the same frame again with its P1
        beginning 7 samples after the restart
pad_2k  the same cut after 191 pairs, then a 2K 1/32 frame with its P1 68 samples after
        the restart and B 40 samples late, whose first windows arrive while the cut
        symbol is still padded
======= ===================================================================================

The reports of the late case break the 32-sample rule on purpose, to reach
the negative side of the span compare, and the accepted one starts B in the
middle of its first window.

``dcf_fft_out_tb`` runs both correlators, both aligners and the FFT output
unit on a case. It compares every pair at the port, every tag, every guard
vector of both branches and the counts of ``p1_accept``, ``branch_missing``
and ``void_symbol`` with the model. Three tag rules are also checked without
the model. ``tag_push`` must be high exactly in the cycles in which the last
pair of a symbol is transferred, counted from its symbol flag with N taken
from ``frame_cfg``. Every void tag must follow a ``void_symbol`` pulse that
no earlier void tag has answered, and the two counts must be equal at the
end. A tag with ``frame_start`` or of kind SYM_VOID must carry move 0 on both
branches.

The move marks of both correlators are also checked without the model. A
mark that does not follow a marked sample starts a window. The first window
after a ``timing_start`` must carry move 0, and every later one the distance
of its first sample from the previous window start less N + G, which must lie
from -1 to +1. The first window start is taken as ``timing_index`` + G, so a
branch started inside its first window is still followed. Every other cycle
must give move 0.

The port ready is held high, toggled every cycle, random at 3 in 4, or held
low for 12 cycles while the port holds either of the last two pairs of a
symbol, which sends the last pair and the next symbol flag through the
second skid entry. The sample gap is 8 cycles or random from 8 to 12. After
each sample reset and each core reset the next sample, with any P1 event,
comes in the first cycle after the reset ends. The core reset comes 40
cycles after the last sample, so no pair is left in flight, and the model
starts afresh with the pair index counting from 0. A fifth ready pattern
holds the port off for 6,000 cycles and requires ``fft_overrun``. The runs
``pad_8k_held`` and ``pad_2k_held`` hold the port off for 3,725 cycles from
the sample reset, so the next P1 is found while the cut symbol is still
padded, ``pad_2k_held_random`` adds the random ready to that hold, and
``pad_2k_random`` reaches the overlap with the random ready alone.
``pad_2k_held_limit`` holds the port off for 5,400 cycles, under the limit
of 5,597 at which branch A's FIFO overflows in that case, and
``pad_2k_held_over`` for 5,800 cycles, for which the testbench requires
``fft_overrun`` and compares only the event counts. The pad cases use the
sample gap of 8 cycles, at which the padding without hold-off ends before
that P1 is found.

``dcf_gi_corr_tb`` runs the correlator alone on a signal with exact cyclic
prefixes for all 28 combinations of FFT size and guard code. It checks every
window mark against the guard table of section 4.6.1 typed into it, every
vector (G and 0 at the index of section 4.6.2) and, for guard code 2 of each
size, the end of the frame after N_P2 + 1 symbols. The timing never moves on
exact prefixes, so every move mark must be 0 there. ``dcf_aligner_tb`` checks
the aligner against a queue under random writes with random move marks,
takes, zero takes and flushes, filled past full and drained with the window
closed.

The results of ``tb/unit/run_framing.sh`` at commit 30821a1 are given in the
following table. All 37 runs passed. The window starts and
moves are those of branches A and B seen by the mark check, and the tag
moves count the tags with +1 and -1 on each branch.

=========================================== ====== ======================================= ================ ================
Run                                         Result Compared                                Window starts    Tag moves
                                                                                           (moved), A and B +1/-1, A and B
=========================================== ====== ======================================= ================ ================
dcf_aligner_tb, seeds 1 to 3                pass   every output and move, fill, overflow,
                                                   zero takes
dcf_gi_corr_tb                              pass   265,216 marks, 82 vectors
dcf_fft_out_tb offset, four ready patterns  pass   36,864 pairs, 27 tags, 54 gi            27 (3), 29 (5)   2/1, 3/2
dcf_fft_out_tb early, four ready patterns   pass   24,576 pairs, 3 tags, 6 gi              3 (0), 3 (0)     0/0, 0/0
dcf_fft_out_tb span, four ready patterns    pass   52,224 pairs, 51 tags, 102 gi           51 (0), 52 (11)  0/0, 2/9
dcf_fft_out_tb reset, four ready patterns   pass   33,836 pairs, 33 tags (2 void), 62 gi   34 (0), 33 (3)   0/0, 1/1
dcf_fft_out_tb late, four ready patterns    pass   32,768 pairs, 32 tags, 64 gi            32 (0), 32 (7)   0/0, 0/0
dcf_fft_out_tb long, four ready patterns    pass   77,824 pairs, 76 tags, 152 gi           76 (0), 76 (2)   0/0, 1/1
dcf_fft_out_tb offset, 6,000-cycle stall    pass   overrun set, counts of events
dcf_fft_out_tb pad_8k, ready high and held  pass   32,768 pairs, 4 tags (1 void), 6 gi     4 (0), 4 (0)     0/0, 0/0
dcf_fft_out_tb pad_2k, five patterns        pass   30,720 pairs, 12 tags (1 void), 22 gi   12 (0), 13 (2)   0/0, 1/1
dcf_fft_out_tb pad_2k, 5,800 held cycles    pass   overrun set, counts of events
=========================================== ====== ======================================= ================ ================

The seven moves of B in the late case never reach a tag, because B is
started in the middle of its first window (section 4.6.11).

The PN table was checked on two faulty copies of ``dcf_fft_out`` with
commit 981b532. A copy that addresses the table with ``symbol_index[5:0]``,
and so gives pn(l mod 64), failed the long case at its first tag past 63
(tag 64 is 041010, expected 041030). The same copy passed the offset case,
whose frames stay below 64 symbols. A copy with the limit of the index
assertion set to 40 stopped the long case at the assertion in Verilator. In
the four-state simulator the same copy reported the assertion 36 times, but
the testbench still ended with a pass, so an RTL assertion there is seen
only in the log.

Each testbench was also run on a fault put into a copy of the RTL or of the
expected data, and each such run failed. The faults were one flipped bit
of an expected pair, a swapped search order of offsets -1 and +1, a span
compare that accepts -512, a padding value of 1, a full flag one entry early,
a wrong 19/128 guard length and a correlator left active by a core reset.
The swapped search order and the -512 compare first passed, and the tie and
late cases were added for them.

The move path was run on eight faulty copies. The results on the offset,
span and reset cases with ready high, with up to 10 errors reported a run,
are listed in the following table.

=============================================== ======================= =========================================
Faulty copy                                     Failed                  Checks that failed
=============================================== ======================= =========================================
fft_out takes each move from the other branch   offset, span, reset     model tags
fft_out puts each move in the next symbol's tag offset, span, reset     model tags, frame-start rule (reset)
fft_out keeps the move in a void tag            reset                   model tag, void rule
aligner write mask 4'b0111 (upper byte unset)   offset, span, reset     model tags
correlator keeps the move at timing_start       span, reset             mark check, model tag, frame-start rule
correlator marks every window sample            offset, span, reset     mark check
correlator gives the move with its sign flipped offset, span, reset     mark check, model tags
correlator gives +1 for offset 0                dcf_gi_corr_tb          mark on exact prefixes
=============================================== ======================= =========================================

The peak fills of branch A's FIFO in the ``pad_2k`` runs are 42 with the
port ready, 45 with the random ready, 278 with 3,725 held cycles, 510 with
those and the random ready, 487 with 5,400 and 512 with 5,800 (B: 8, 8,
238, 470, 447 and 497). In the ``pad_8k`` runs the new frame's first window
comes after the padding, and no FIFO holds more than one sample.

On the RTL of release 4.2 (commit d257da3), with the testbench's
``take_zero`` connections left out, the ``pad`` runs that hold the port
off or make it random fail, with 8,192 pairs (the cut symbol's alone) where
the new frame's are expected, or with no overrun in ``pad_2k_held_over``.
The two with the port ready pass. On a copy of the
repaired FFT output unit that accepts no P1 while a cut symbol is drained
or padded, the held runs fail the same way, and on a copy of the aligner
whose takes ignore ``take_zero``, ``pad_2k_held`` and ``pad_2k_random``
fail at the first pad pair read from the new frame's samples (``make
check-framing-pad-case``). In the four-state simulator every ``pad`` run
passes except ``pad_2k_held_random``, whose draw there overflows branch A's
FIFO (known issues, 4.12).

The aligner copy with the old write mask also fails ``dcf_aligner_tb`` at the
first read. The mark on every window sample passed the tag compare on every
case, because only the first pair of a symbol is read, and the mark check was
added for it.

The tag checks were run on four faulty copies of ``dcf_fft_out``. The
copies were a unit that pushes each tag with the first pair of its symbol, a
kind that ignores the padding, a void kind also given to symbol 5, and a port
register that takes the last-pair flag of the arriving pair instead of the
second entry's. On the reset case the first copy failed on the tag timing,
and the second on the model tags and the void count, with ready high,
toggled and held at symbol ends. The third failed on the offset case with
ready high, on the model tags and the void order. The fourth passed the
toggled and random patterns on every case, ready high on the reset case and
the 6,000-cycle stall, and the pattern that holds the last two pairs was
added for it. It fails that pattern at all
33 symbol ends of the reset case.

The three testbenches were also run in the four-state simulator, the
FFT-output testbench on the five cases before the long case with random ready
and on the reset case with ready held at symbol ends, both with random gaps.
There it also requires every control output of the units to be known after
reset. All passed. With commit 981b532 the FFT-output testbench was run there
again on the long, offset and reset cases with ready high, and all three
passed with no assertion reported. A copy with the
reset of ``fft_out_valid`` removed failed there in an earlier run, and the
copy whose kind ignores the padding failed there on the void count.
The gate-level netlists of these units were not simulated.

Each unit was synthesized alone for the slow corner with the approved cell
list (``make synth-unit UNIT=...``), once from the sources before the move
marks and once with them, in the same synthesis version and settings. The
figures of both runs are given in the following table. The slack is the
synthesis estimate with the layout estimate, before placement, and a macro
counts as one cell.

============ ============ ======= ========== ============ =================
Unit         Sources      Cells   Registers  Plan cells   Slack at 12.5 ns
============ ============ ======= ========== ============ =================
dcf_gi_corr  before       1,735   370        1,400        met, 0.04 ns
dcf_gi_corr  with moves   1,733   374                     met, 0.05 ns
dcf_aligner  before       197     80         700          met, 0.11 ns
dcf_aligner  with moves   199     82                      met, 0.08 ns
dcf_fft_out  before       974     234        300          met, 0.04 ns
dcf_fft_out  with moves   978     242                     met, 0.10 ns
============ ============ ======= ========== ============ =================

The moves add four registers to each correlator (the move and its mark),
two read-data bits to each aligner and eight registers to the FFT output
(the first-pair moves and the tag fields). None of the worst paths that
synthesis reports runs through them.

The frame start and the second-P1 window sit in ``dcf_fft_out``, which is why
it exceeds its plan figure. Its worst path runs through the timeout compare of
that window. The five pairs of guard sums account for most of
``dcf_gi_corr``.

With commit 981b532 ``dcf_fft_out`` was synthesized again the same way, in one
run from the sources of its parent commit and from its own, which add the PN
table. The figures are listed in the following table.

============ ======= ========== =================
Sources      Cells   Registers  Slack at 12.5 ns
============ ======= ========== =================
parent       978     242        met, 0.159 ns
981b532      1,477   243        met, 0.032 ns
============ ======= ========== =================

The table (``u_pn_rom``) is 546 cells of combinational logic (3,576 um2),
and the added register is the ``pn`` bit of the tag. The worst path of both
runs starts at ``first_b`` and ends at the frame state (``state[1]`` before,
``state[0]`` now) through the timeout compare, and no cell of the table lies
on it. The path from ``symbol_index`` through the table to the ``pn`` bit of
the tag has 2.40 ns of slack in the synthesis estimate. The parent's sources
gave 0.159 ns in this run and 0.10 ns in the earlier run of the table above,
with the same cell and register counts. That difference was not looked into.

Not run with commit 981b532: an equivalence check of ``dcf_pn_rom`` or of the
new ``dcf_fft_out`` netlist alone, and a simulation of that netlist. No
testbench sends a frame through ``dcf_fft_out`` past symbol 75. The table
itself is read at every address, 0 to 8,191, by ``tb/unit/dcf_pn_rom_tb.sv``
against the model's sequence (``make check-pn-rom``, in CI), which passes and
fails on a table with one chip inverted (``make check-pn-rom-case``). The cell
path testbench covers l = 2,600 to 2,623 on its own side, with tags pushed
directly and pn(l) taken from the model (section 4.7.12).

4.6.11 Limitations
^^^^^^^^^^^^^^^^^^

The limits of the framing units are the following.

* The aligner FIFOs hold 512 samples. A branch difference near 511 leaves
  almost no room for fine-timing moves that drive the branches apart or for
  back-pressure, and either then gives an overrun.
* On sign bits one unmatched term at the window edge can tie with the
  matched one, and ties keep the timing, so a true offset of one sample may
  take more than one symbol to be followed.
* ``tag_push`` is the AND of ``fft_out_valid``, the last-pair flag and the
  ``fft_out_ready`` port, so the path from that port reaches the tag FIFO
  write enable in ``dcf_cell_seq`` within the 5.62 ns of the port budget at
  10 ns (7.12 ns at 12.5 ns). In
  an earlier unit netlist of ``dcf_fft_out``, before the move fields, with
  5.0 ns of input delay and ideal wires at the slow corner, ``tag_push``
  leaves 0.74 ns after the port and
  the slowest skid register input is reached 3.06 ns after it. The path into
  ``dcf_cell_seq`` has not been timed, because the top-level netlist of the
  same synthesis run holds no cell path yet.
* A guard shorter than 32 samples (1K 1/128) can start the first window
  before a P1 that is reported late, which cuts the first symbol of that
  branch. Every served combination has G of 64 or more.
* The move of a branch reaches the tag only when the first pair of a symbol
  holds the first window sample of that branch. A branch started inside its
  first window, which only a P1 reported against the 32-sample rule can do,
  and a branch shifted by an overrun give move 0 in every tag for the rest of
  the frame. The late case shows the first.
* A frame accepted while a cut symbol is padded keeps its window samples in
  the FIFOs until the padding ends, so the port can hold the padding back by
  only about 6,600 cycles in the worst served case (section 4.6.7).
