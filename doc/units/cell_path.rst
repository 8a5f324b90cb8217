4.7 Cell path
-------------

The cell path takes the cells of both branches from the FFT engine, estimates
the channel of each branch from its pilots, interpolates the estimates to
every carrier and combines the two branches for the demapper. The cell
sequencer (``dcf_cell_seq``, ``u_cell_seq``) registers the FFT input port,
pops the tag of each symbol, classes each carrier and runs the interpolation
window control for both branches. Each branch has a pilot estimator
(``dcf_pilot_est``, ``u_pilot_a``, ``u_pilot_b``), which forms the LS
estimate of a pilot and keeps the newest estimate of each grid point in its
pilot store. Its rotator turns each estimate between the FFT window of its
own symbol and that of the current symbol. Each branch also has a frequency
interpolator (``dcf_freq_interp``, ``u_interp_a``, ``u_interp_b``), which
holds the window of grid estimates around the carrier and forms the channel
estimate of every carrier. The combiner (``dcf_combiner``, ``u_combiner``)
forms the maximum-ratio combination and the CSI and drives the demapper
port.

Both branches pass through the same pipeline stages in the same cycles, with
one set of controls from the sequencer. A cell accepted at ``fft_in`` gives
exactly one cell at ``dmp``, in the same order, unless it is dropped
(section 4.7.6). Pilot cells are passed on like data cells, and the demapper
skips them by carrier index. The Python model ``model/cell_path.py`` (class
``CellPath``) is bit-accurate with the RTL for every combined cell and CSI,
for every ``FI_TAPS`` from 2 to 8.

4.7.1 Carrier classes and reference sign
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Carrier k of symbol l is classed from the symbol kind, the pilot pattern
(Dx, Dy) and the FFT size (Kmax) in its tag, as listed in the following
table. The classes follow section 1.1.

============== ================ ===================================================
Symbol kind    Class            Carriers
============== ================ ===================================================
SYM_P2         P2 pilot         k mod 3 = 0, and k = Kmax
SYM_P2         data             every other carrier
SYM_DATA       scattered pilot  k mod (Dx Dy) = Dx (l mod Dy)
SYM_DATA       edge pilot       k = 0 and k = Kmax
SYM_DATA       data             every other carrier, continual pilots included
============== ================ ===================================================

A pilot on the grid (k mod Dx = 0) gives an estimate. Every Dx is a multiple
of 3, so every grid point is a P2 pilot. The edge pilot at Kmax is on the
grid for every combination but 1K with PP6 or PP7, where Kmax = 852 lies 12
carriers past the last grid point and gives no estimate.

The reference bit of a pilot is r(l,k) = w(k + K_ext) XOR pn(l), with
K_ext = 48 in 8K and 0 in the other sizes (section 1.1). It holds for P2,
scattered and edge pilots alike. The bits come from an 11-bit register that
steps once a carrier with the generator X^11 + X^2 + 1 and gives w in bit 0.
At carrier 0 it is loaded with w(K_ext) to w(K_ext + 10) for the FFT size in
the symbol's tag, as listed in the following table.

=========== ======== =================================
Size        K_ext    Register at carrier 0
=========== ======== =================================
1K, 2K, 4K  0        11'h7ff, all ones
8K          48       11'h37f, 48 steps after all ones
=========== ======== =================================

pn(l) comes with the symbol in the ``pn`` bit of its tag. The FFT output
unit reads it from the table of all 2,624 chips when it builds the tag
(section 4.6.6), so every symbol of a frame of up to 2,624 symbols
(section 1.2) gets the chip of the standard. The table lies outside the cell
path and off its timing, and the latency and cell interval of the cell path
are unchanged.

4.7.2 LS estimate
^^^^^^^^^^^^^^^^^

For a pilot cell y (12 bits signed per part) the estimate of each part is

  e = sat8( floor( (s y R + 1024) / 2048 ) )

with s = +1 for r = 0 and s = -1 for r = 1, and sat8 limiting to -128 to 127.
R is 1/A in units of 2^-8, as listed in the following table. The estimate is
therefore about y / (8 A), and one estimate step is 8 steps of a cell of unit
amplitude.

================= =========== ===== ========
Pilot             A           R     R / 256
================= =========== ===== ========
P2 pilot          sqrt(31)/5  230   0.8984
PP1, PP2          4/3         192   0.75
PP3, PP4          7/4         146   0.5703
PP5 to PP8        7/3         110   0.4297
================= =========== ===== ========

An estimate saturates when the pilot part exceeds about 1,135 (P2), 1,360
(PP1, PP2), 1,788 (PP3, PP4) or 2,374 (PP5 to PP8, never) in magnitude.

4.7.3 Grid and pilot store
^^^^^^^^^^^^^^^^^^^^^^^^^^

Grid point g stands for carrier Dx g, for g = 0 to G_last = floor(Kmax/Dx).
Each pilot store keeps the newest estimate of every grid point of its
branch, which is the time interpolation of the block. From release 3.0 on the
store is three macros and holds 2,560 points: ``u_store0`` (512 x 32) for
g = 0 to 1023, ``u_store1`` (512 x 32) for 1024 to 2047 and ``u_store2``
(256 x 32) for 2048 to 2559. The stores are split by range, not interleaved,
so the reads and writes of one symbol fall in one or two macros at a time and
the port gates keep the others stopped. The largest grid is 2,273 points
(8K PP1, Dx = 3 and Kmax = 6,816), and only an 8K PP1 grid reaches
``u_store2``. The layout is listed in the following table.

=============== =================================================
Item            Value
=============== =================================================
Macro           g[11:10], 0 to 2 (3 never occurs)
Word address    g[9:1] in ``u_store0`` and ``u_store1``, g[8:1] in ``u_store2``
Half            g[0] = 0 in bits 15:0, g[0] = 1 in bits 31:16
Half contents   imaginary part in bits 15:8, real part in bits 7:0
Write mask      4'b0011 for g[0] = 0, 4'b1100 for g[0] = 1
Grid index      12 bits, G_last up to 2,272
Fill pointer F  12 bits, up to 2,273
=============== =================================================

The grid index and the fill pointer are 12 bits wide through the cell
sequencer, both pilot estimators and both frequency interpolators, because an
11-bit G_last would wrap 2,272 to 224. The read words of the three macros are
joined after their capture registers by a 3:1 select in rotator stage R in
cycle 6, driven by a registered copy of g[11:10], so no logic stands between
a macro's read-data pins and its capture register (section 4.7.4).

After a core reset, and at the first cell of a symbol whose configuration
changes the FFT size or the pilot pattern, the store is cleared. The clear
takes no time because it only resets a fill pointer F, the number of leading
grid points written since. A grid point g at or above F reads as zero. A P2
estimate of grid point g = F raises F by one, so the first P2 symbol after a
clear fills every grid point in order. A data-symbol estimate of a grid point
at or above F is discarded. Data symbols before the first P2 symbol after a
clear therefore use zero estimates and give zero combined cells and zero CSI.
P2 symbols refresh every grid point, and data symbols refresh every Dy-th.

Fine timing can start the FFT window of a branch one sample earlier or
later at a symbol start, and a window that starts d samples later turns
carrier k by 2 pi (k - Kmax/2) d / N. The store therefore holds every
estimate with the phase ramp of its own symbol removed, and an estimate read
from it is turned into the phase of the current symbol (section 4.7.4). Each
branch keeps the accumulated move S of the frame, the sum of the moves in
its tags since the last tag with ``frame_start``, modulo 2^13
(section 4.7.6). Grid point g has the centred bin b_g = Dx g - Kmax/2, and
its phase in the current symbol, in units of 2^-13 turn, is

  P_g = ( (2^(3-s) Dx g - 3408) S ) mod 2^13

with s = 0 for 1K up to 3 for 8K. The constant 3408 is 2^(3-s) Kmax/2, which
is the same for every size. The angle of grid point g is

  a_g = floor( (P_g + 8) / 16 ) mod 512

in units of 2^-9 turn. An estimate e is turned forward by an angle a into t,
with

  Re t = sat8( floor( (Re e C_a - Im e S_a + 256) / 512 ) )

  Im t = sat8( floor( (Re e S_a + Im e C_a + 256) / 512 ) )

and turned back by the same formula with S_a negated. C_a and S_a are the
cosine and sine of a / 512 turn in units of 2^-9. They come from two tables
of the first octant, for x = 0 to 64:

  C(x) = floor( 512 cos(2 pi x / 512) + 1/2 ),  S(x) = floor( 512 sin(2 pi x / 512) + 1/2 )

For a = 128 q + 64 h + i, with i from 0 to 63, the table index is x = i for
h = 0 and x = 64 - i for h = 1. The pair (c, s) is (C(x), S(x)) for h = 0
and (S(x), C(x)) for h = 1, and (C_a, S_a) is (c, s), (-s, c), (-c, -s) or
(s, -c) for the quadrant q = 0, 1, 2 or 3.

Every store write is turned back by a_g, so the store holds e turned by
-P_g. Angle 0 gives C_a = 512 and S_a = 0, which returns every estimate
unchanged, so a branch whose S is 0 gets exactly the results it had without
the rotation. The angle is rounded to within 2^-10 turn and the
coefficients to within 1/1024, which moves the estimate of a unit channel
(37.5 steps) by about a quarter step and a full-scale estimate by about one
step, before the result is rounded.

4.7.4 Frequency interpolation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The channel estimate of carrier k is formed from a window of T = ``FI_TAPS``
consecutive grid points g0 to g0 + T - 1, with

  g = floor(k / Dx),  c = floor((T - 1) / 2),  g0 = min(max(g - c, 0), G_last - T + 1)

so the window is centered where it can be and one-sided at both band edges,
and no grid point outside 0 to G_last is ever addressed. The position of the
carrier in the window, in 1/24 of a grid spacing, is

  u = 24 (g - g0) + (k mod Dx) (24 / Dx)

except that u = 24 (T - 1) whenever g - g0 = T - 1. That exception matters
only for the carriers past the last grid point in 1K PP6 and PP7, which
take the estimate of grid point G_last. The estimate of each part is

  h = sat8( floor( (sum over j of w_j(u) e_j + 512) / 1024 ) )

with e_j the estimate of grid point g0 + j as seen at this carrier
(section 4.7.3 and below). The weight w_j(u) is the Lagrange weight of node
j over the nodes 0 to T - 1 at x = u / 24, in units of 2^-10 and rounded by
floor(1024 L + 1/2):

  L_j(x) = product over m /= j of (x - m) / (j - m)

One table of these weights serves every pilot spacing, because each Dx
divides 24. It has 24 (T - 1) + 1 rows of T weights of 12 bits signed, is
computed from the formula by a constant function in ``dcf_cell_seq``, and
is shared by both interpolators. Every weight lies in -2048 to 2047 for T up
to 8 (the largest is 1,703 at T = 8). The model computes the same integers
with the same rounding.

An estimate written by the current symbol is used from its own carrier on.
A carrier ahead of a grid pilot not yet received in the current symbol uses
the estimate of that grid point from an earlier symbol. In the model each
cell first writes its own estimate and then reads the window from the store
through the fill-pointer rule.

The first P2 symbol of a frame (kind SYM_P2 with ``frame_start`` set) is not
interpolated. The channel estimate of carrier k is the LS estimate of the P2
pilot at 3 floor(k / 3), the newest pilot of the symbol at or below k, two
carriers back at most. Kmax is a multiple of 3 in every FFT size, so the
edge pilot is covered by the same rule. Interpolation is avoided here because
the grid points ahead of a carrier have not yet been written in this frame.
After a store clear they read as zero, and with two taps and PP7 a carrier
half-way between grid points then gets half the channel and a quarter of the
CSI. After a new P1 position they hold estimates taken through the previous
frame's FFT window, and a window moved by d samples turns carrier k by
2 pi (k - Kmax/2) d / N, about 150 degrees at the band edges of 8K for
d = 1. The held estimate has the scale of an interpolated one, so the CSI
and combining rules do not change. The symbol still writes the store, the
head registers and the fill pointer as above, so the later symbols of the
frame interpolate from a grid filled in this frame only. A held estimate
lags the channel by up to two carriers, which for an echo of delay tau
samples and relative gain a is an error of at most 4 pi tau a / N.

The window is held in registers in each interpolator. At carrier 0 it is
loaded from T head registers, which keep grid points 0 to T - 1 and are
written with every estimate of those grid points, so the first window of a
symbol needs no store read. The window moves by one grid point at each
carrier where g0 grows, taking the next grid point from a prefetch register.
That register is loaded from the store after each move and at carrier 0,
with grid point g0 + T turned forward by its angle a_g in the current
symbol, and only while g0 + T is at most G_last. It is filled in cycle 10 of
the cell that asked for it, at least 16 cycles before the next move can use
it, so the window never waits on a store read. The estimate of the current
cell is written into its window slot and head register in the same edge
that loads the window, which is the bypass of estimates written in the
current symbol. These estimates are already in the phase of the current
symbol and are never turned.

The head registers hold the phase of the current symbol. For each head slot
j from 1 to T - 1 the interpolator also keeps two copies, the head turned
forward and turned back by the angle a_j that grid point j has at S = 1.
When a symbol that does not start a frame starts with a move of +1 or -1 on
a branch, the window and the head registers of slots 1 to T - 1 of that
branch take the forward or the backward copy at carrier 0 (``ctrl_move``,
cycle 2). Slot 0 needs no copy, because carrier 0 is a pilot of every symbol
and writes grid point 0, or reads zero before the first P2 symbol after a
clear. A head that is not written for several symbols is turned at each
move, so it carries the rounding of each turn until it is written again.

The copies are made between cells by the rotator of each branch. The
sequencer starts a scan of 2 (T - 1) head operations (slot 1 forward, slot 1
back, and so on up to slot T - 1 back) whenever a head slot other than 0 is
written, at each symbol start that turns the heads, and at a store clear. A
head operation enters the rotator only when no cell is in its cycles 1 to 5
and no operation entered in the cycle before, which leaves two operations in
every 8 cycles while cells arrive back to back. The scan therefore ends
about 60 cycles after its last start at T = 8, and the next carrier 0 must
come at least 64 cycles after carrier Dx (T - 1) of a symbol, which every
symbol of the served sizes allows. The sequencer asserts that no scan is
running when a symbol starts with a move.

For the first P2 symbol of a frame each interpolator has a hold register. It
is loaded with the LS estimate in cycle 2 of every P2 pilot of that symbol
(``ctrl_hold_load``), and the output register takes it in place of the tap
sum in cycle 5 (``ctrl_hold``, registered with the window in cycle 2). Both
registers are read three cycles after they are loaded, which is safe because
cells are at least 8 cycles apart. The interpolator asserts that no cell
enters cycle 2 while another is in cycles 3 to 5.

The rotator of each branch is in its pilot estimator and has four stages:
F folds the angle into the first octant, R reads the tables and takes the
operand, M forms the products of the real part and then those of the
imaginary part in two cycles, and S adds, rounds and saturates each part in
the cycle after its products. It therefore takes an operation in every
second cycle at most. The store write of a cell enters stage F in cycle 3
and reaches the store in cycle 8. Its prefetch read is taken at the end of
cycle 4, the read word enters stage F in cycle 5 and the turned estimate
loads the prefetch register in cycle 10. The read word is taken from the
capture register of the macro that holds the grid point in stage R in cycle
6, through the 3:1 select. Head operations take the other cycles. All of this lies outside the path of the cell, whose latency is
unchanged.

A store write and a prefetch read of one grid point in one cycle never
occur. A write goes to the store in cycle 8 of its cell and a read in cycle
4 of its cell, and cells are at least 8 cycles apart, so the two never fall
in one cycle. Every write also reaches the store before the read of any
later cell, which comes at least 4 cycles after it. A prefetch read
therefore returns every earlier write. The prefetched grid point lies ahead
of the window, and the only write that can reach it before it enters the
window comes from a later cell, after the window has moved, so that write
lands in the window itself. The pilot estimator asserts that its two store
ports never address one word in one cycle and that operations enter its
rotator at least two cycles apart.

Fine timing can move the FFT window of a branch inside a frame by one sample
per symbol. Estimates of the current symbol reach the window through the
bypass in their own phase, and estimates of earlier symbols through the
prefetch or the head registers, turned into it, so an interpolation never
mixes the phases of two windows. The first P2 symbol of a frame starts again
from S = 0, and its hold rule keeps the estimates of the previous frame out
of use.

4.7.5 Combining and CSI
^^^^^^^^^^^^^^^^^^^^^^^

With h the channel estimate and y the cell of branch b, the combined cell
and the CSI are

  dmp_re = sat12( floor( (sum over b of (Re h Re y + Im h Im y) + 32) / 64 ) )

  dmp_im = sat12( floor( (sum over b of (Re h Im y - Im h Re y) + 32) / 64 ) )

  dmp_csi = min( 255, floor( (sum over b of (Re h^2 + Im h^2) + 32) / 64 ) )

Both use the same scaling, so a transmitted cell x is recovered as about
dmp / (8 dmp_csi) while neither saturates. With cells at 300 steps for unit
amplitude, as in the bench cases, a branch of unit gain gives a CSI of about
22 and combined data cells of about 180 x.

4.7.6 Symbol tags and configuration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tag FIFO holds 8 tags. Its entries move one place toward the head at
each pop, so the head is read from a register. A tag pushed while the FIFO
is full is lost and sets ``tag_overflow``, which stays high until a core reset, unless a tag is
popped in the same cycle. The sequencer keeps ``frame_start``, the kind,
l mod 16, the ``pn`` bit, ``fft_size``, ``pilot``, ``move_a`` and ``move_b``
of each tag.
``frame_start`` of a SYM_P2 tag marks the first P2 symbol of a frame
(section 4.7.4). A tag must be pushed no later than the cycle in which
carrier 0 of its symbol is accepted at ``fft_in``.

``move_a`` and ``move_b`` are the timing moves of the two branches at the
start of the symbol, as signed 2-bit values (-1, 0 or +1, and the unused
code 2'b10 counts as 0). At carrier 0 of a kept symbol each branch sets its
accumulated move S to 0 when ``frame_start`` is set, and otherwise adds its
move to S modulo 2^13 (section 4.7.3). The moves of a tag with
``frame_start`` turn nothing. A void tag, or a symbol without a tag, leaves
S as it was.

Carrier 0 pops the tag at the head of the FIFO. If the FIFO is empty,
``tag_missing`` is high for one cycle (in cycle 2 of that cell) and the cells
of the symbol are dropped. If the tag is SYM_VOID the cells are dropped and
nothing is loaded. Every other symbol takes ``fft_size`` and ``pilot`` from
its tag in cycle 1 of carrier 0, and the store is cleared when either
differs from the values held or none are held, as after a core reset.

The tag carries the configuration of the symbol's own frame (section 4.6.6),
and the cell path does not read ``frame_cfg``. A symbol is therefore classed
and estimated with the size and pattern of its frame however late the FFT
engine returns it, as long as its tag is in the FIFO, and frames whose tags
are all void or never pushed change nothing in the cell path.

After carrier 0 a cell is kept only when its carrier index is the next one
of the symbol and at most Kmax. The first cell that breaks this is dropped
with every later cell up to the next carrier 0. Dropped cells give no
demapper cell and raise no flag.

Dropped cells are taken every other cycle (section 4.7.7), so a void symbol
holds ``fft_in`` for 2 (Kmax + 1) cycles with ``fft_in_valid`` high, 13,634
for 8K. A symbol cut by a sample reset is the one void symbol in normal
operation. The tags of the next frame wait longest behind a kept 8K symbol
and the void symbol after it, with a 1K frame at GI 1/16 (1,088 samples a
symbol) behind them. With an engine that returns each symbol from the cycle
after its last pair, carrier 0 of the first 1K symbol is taken
54,536 + 13,634 = 68,170 cycles after the kept symbol's last pair.

A tag is pushed with the last pair of its symbol (section 4.6.6). The last
window sample of 1K symbol k arrives at least 2,048 + 64 + 1,024 +
1,088 (k - 1) samples after the kept symbol's last sample, for the P1, the
guard and the window. The aligners can hold back at most 512 samples, so the
tag of symbol k follows the kept symbol's last pair by at least
(2,624 + 1,088 (k - 1)) t cycles, with t = 8.75 at the line rate and 8 at
the fastest rate offered. At t = 8 that is 20,992 cycles for the first tag
and 8,704 more for each later one. At most six tags therefore wait when the
first 1K carrier 0 is taken, and the ninth tag comes no sooner than 90,624
cycles after the kept symbol's last pair, which leaves the engine more than
20,000 cycles of latency. The margins are larger at the line rate.

4.7.7 Ports and flow control
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``fft_in_valid`` and the cell are captured in port registers every cycle, and
``fft_in_ready`` comes from a register. A cell is accepted at a rising edge
with ``fft_in_valid`` and ``fft_in_ready`` high. The sequencer raises ready
for one cycle at a time, because it only sees a handshake through the port
register one cycle later. Ready is high in a cycle only when

* it was low in the previous cycle,
* no kept cell was accepted in the 7 cycles before, and
* at most one cell is outstanding, counting kept cells from their cycle 1
  until the cycle after their transfer at ``dmp``.

With ``fft_in_valid`` held high and ``dmp_ready`` high, a kept cell is
accepted every 8 cycles and a dropped cell every other cycle, as an idle port
raises ready every other cycle. A dropped cell needs no cycle of the
pipeline, so the next kept cell can follow it after two cycles and is still
at least 8 cycles after the kept cell before it. Ready is low during a core
reset and in the cycle after it.

The demapper port is driven from the output register, which holds a cell
until ``dmp_valid`` and ``dmp_ready`` are both high at an edge. A combined
cell that finds the output register full waits in the stage 8 registers of
the combiner (``branch_a``, ``branch_b``), which form the second entry. The
credit above keeps the next cell out of stage 8 until the waiting cell has
moved on, which an assertion checks. ``dmp_ready`` only selects between the
next values prepared for ready high and for ready low, so its path from the
port is one multiplexer to the output and waiting registers. The two
candidate cells are kept as nets in synthesis, so the choice is not merged
into the saturation logic ahead of it. ``cell_done`` is a registered copy of
the transfer that returns the credit.

4.7.8 Latency
^^^^^^^^^^^^^

The pipeline is listed in the following table. Cycle 0 is the cycle of the
handshake at ``fft_in``, and each step ends in registers at the end of its
cycle.

====== ====================== ==============================================================
Cycle  Unit                   Step
====== ====================== ==============================================================
0      dcf_cell_seq           handshake, cell into the port registers
1      dcf_cell_seq           tag pop, configuration load, class, sign, grid, window control
1      dcf_pilot_est          cell times R in two halves (R[3:0] and R[7:4])
2      dcf_pilot_est          sign, rounding and saturation of the LS estimate
2      dcf_freq_interp        window move, bypass of the estimate, head and hold registers
2      dcf_cell_seq           weights of position u, angle of the store write
3      dcf_pilot_est          store write in rotator stage F
3      dcf_freq_interp        tap products in two halves (weight bits 5:0 and 11:6)
4      dcf_freq_interp        tap products summed in pairs
4      dcf_pilot_est          prefetch read taken by the store, store write in stage R
5      dcf_freq_interp        tap sum, rounding and saturation, or the held estimate,
                              estimate at 8+8 bits
5      dcf_pilot_est          prefetch in rotator stage F, store write in stage M
6      dcf_combiner           wire from both interpolators, conjugate products in halves,
                              squares of the estimate parts
6      dcf_pilot_est          read word of the prefetch in stage R
7      dcf_combiner           halves of each conjugate product summed in pairs, squared
                              magnitude per branch
8      dcf_combiner           conjugate products per branch (low pair sum plus the high
                              pair sum shifted by 4)
8      dcf_pilot_est          store write, turned back
9      dcf_combiner           sum of the branches, scaling and saturation, into the
                              output register
10     dcf_combiner           ``dmp_valid`` high
10     dcf_freq_interp        prefetch, turned forward, into the next register
====== ====================== ==============================================================

A cell therefore reaches the demapper port 10 cycles after its handshake
when ``dmp_ready`` is high, which is the limit of the specification. Cycles
7 and 8 were one cycle at 12.5 ns. At 10 ns the four-term sum of each
conjugate product does not fit one cycle, so it was split after the pair
sums. The store write and the prefetch leave the path of the cell after
cycle 2, so their later cycles do not count against the limit.

4.7.9 Resets
^^^^^^^^^^^^

A core reset empties the tag FIFO, clears ``tag_overflow``, the credit, the
fill pointer, the configuration held, the accumulated move S of both
branches and the head scan, and drops every cell in flight.
``fft_in_ready`` and ``dmp_valid`` are low during the reset. The store
contents remain but read as zero until written again (section 4.7.3). The
first symbol kept after the reset loads its configuration and clears the
store. The cell path has no sample-domain logic. A sample reset reaches it
only as void tags, whose cells are dropped.

4.7.10 Unit ports
^^^^^^^^^^^^^^^^^

Every unit has ``clk`` (``clk_core``), ``rst_n`` (the synchronized core
reset) and ``scan_en``, which enables every clock gate. The pilot estimator
also has ``test_mode`` for its store wrappers. Cycle numbers are those of
section 4.7.8 and say when a signal is valid. The ports of
``dcf_cell_seq`` (parameter ``FI_TAPS``) are listed in the following table.

=================== ==== ============ =============================================================
Port                Dir. Width        Function
=================== ==== ============ =============================================================
fft_in_valid        in   1            FFT input port
fft_in_ready        out  1            FFT input port, from a register
fft_in_a_re         in   12           FFT input port, branch A real part
fft_in_a_im         in   12           FFT input port, branch A imaginary part
fft_in_b_re         in   12           FFT input port, branch B real part
fft_in_b_im         in   12           FFT input port, branch B imaginary part
fft_in_carrier      in   13           FFT input port, carrier index
tag_push            in   1            a tag is pushed
tag                 in   25           dcf_pkg::symbol_tag_t
tag_missing         out  1            pulse, carrier 0 found no tag
tag_overflow        out  1            level, a tag was lost
cell_valid          out  1            cycle 1, a kept cell
cell_a_re ... b_im  out  4 x 12       cycle 1, the cell from the port registers
cell_recip          out  8            cycle 1, R of section 4.7.2
ctrl_valid          out  1            cycle 2, the controls below are valid
ctrl_negate         out  1            cycle 2, s = -1
ctrl_write          out  1            cycle 2, the estimate is written
ctrl_grid           out  12           cycle 2, grid point of the estimate
ctrl_head           out  1            cycle 2, the estimate also goes to head register ctrl_grid[2:0]
ctrl_slot           out  3            cycle 2, window slot g - g0 of the estimate
ctrl_start          out  1            cycle 2, carrier 0, window from the head registers
ctrl_shift          out  1            cycle 2, window moves by one grid point
ctrl_clear          out  1            cycle 2, store cleared, window and head registers to zero
ctrl_fetch          out  1            cycle 2, prefetch grid point ctrl_fetch_grid
ctrl_fetch_grid     out  12           cycle 2, g0 + T
ctrl_fetch_valid    out  1            cycle 2, ctrl_fetch_grid lies below the fill pointer
ctrl_hold           out  1            cycle 2, first P2 symbol of a frame, the held estimate is used
ctrl_hold_load      out  1            cycle 2, P2 pilot of such a symbol, its estimate is held
ctrl_move_a, _b     out  2            cycle 2, move of the branch at this symbol start, 0 when
                                      the tag has frame_start
weights             out  12 x T       cycle 3, weight j in bits 12j + 11 to 12j
turn_head           out  1            a head operation enters rotator stage F in this cycle
turn_slot           out  3            its head slot, 1 to T - 1
turn_down           out  1            it turns back
turn_angle_a, _b    out  9            angle of the operation in stage F of each branch: store
                                      write (cycle 3), prefetch (cycle 5) or head operation
comb_valid          out  1            cycle 6, a cell reaches the combiner
comb_carrier        out  13           cycle 6, its carrier index
cell_done           in   1            a cell left the demapper port in the previous cycle
=================== ==== ============ =============================================================

The ports of ``dcf_pilot_est`` are listed in the following table. Its
control inputs are those of the sequencer with the same names.

=================== ==== ======= ============================================================
Port                Dir. Width   Function
=================== ==== ======= ============================================================
test_mode           in   1       to both store wrappers
cell_valid          in   1       cycle 1
cell_re, cell_im    in   12      cycle 1, the cell of this branch
cell_recip          in   8       cycle 1
ctrl_valid          in   1       cycle 2
ctrl_negate         in   1       cycle 2
ctrl_write          in   1       cycle 2
ctrl_grid           in   12      cycle 2
ctrl_fetch          in   1       cycle 2
ctrl_fetch_grid     in   12      cycle 2
ctrl_fetch_valid    in   1       cycle 2
est_re, est_im      out  8       cycle 2, LS estimate, combinational
sample_re/im        out  12      cycle 3, the cell, registered
turn_head           in   1       a head operation enters stage F
turn_slot           in   3       its head slot
turn_down           in   1       it turns back
turn_angle          in   9       angle of the operation in stage F, of this branch
head_re, head_im    in   8       head register of the operation, one cycle after stage F
fetch_load          out  1       cycle 10, load the prefetch register
copy_load           out  1       load a head copy
copy_slot           out  3       slot of that copy
copy_down           out  1       the copy turned back, else forward
turn_re, turn_im    out  8       rotator result, the prefetched estimate (zero at or above the
                                 fill pointer) or a head copy
=================== ==== ======= ============================================================

The ports of ``dcf_freq_interp`` (parameter ``FI_TAPS``) are listed in the
following table. ``ctrl_head_slot`` is ``ctrl_grid[2:0]`` of the sequencer.

=================== ==== ======= ============================================================
Port                Dir. Width   Function
=================== ==== ======= ============================================================
ctrl_valid          in   1       cycle 2
ctrl_write          in   1       cycle 2
ctrl_head           in   1       cycle 2
ctrl_head_slot      in   3       cycle 2
ctrl_slot           in   3       cycle 2
ctrl_start          in   1       cycle 2
ctrl_shift          in   1       cycle 2
ctrl_clear          in   1       cycle 2
ctrl_hold           in   1       cycle 2
ctrl_hold_load      in   1       cycle 2
ctrl_move           in   2       cycle 2, ctrl_move_a or ctrl_move_b of the sequencer
est_re, est_im      in   8       cycle 2, from the pilot estimator of this branch
sample_re/im        in   12      cycle 3, from the pilot estimator of this branch
weights             in   12 x T  cycle 3
turn_head           in   1       a head operation enters rotator stage F
turn_slot           in   3       its head slot
head_pick_re/im     out  8       that head register, from a register, to the pilot estimator
fetch_load          in   1       cycle 10
copy_load           in   1       from the pilot estimator of this branch
copy_slot           in   3       from the pilot estimator of this branch
copy_down           in   1       from the pilot estimator of this branch
turn_re, turn_im    in   8       rotator result of the pilot estimator of this branch
chan_re, chan_im    out  8       cycle 6, channel estimate, from registers
cell_re, cell_im    out  12      cycle 6, the cell, from registers
=================== ==== ======= ============================================================

The ports of ``dcf_combiner`` are listed in the following table.

=================== ==== ======= ============================================================
Port                Dir. Width   Function
=================== ==== ======= ============================================================
comb_valid          in   1       cycle 6
comb_carrier        in   13      cycle 6
chan_a_re ... b_im  in   4 x 8   cycle 6, channel estimates of both branches
cell_a_re ... b_im  in   4 x 12  cycle 6, cells of both branches
dmp_valid           out  1       demapper port, from a register
dmp_ready           in   1       demapper port, selects the next output in the same cycle
dmp_re, dmp_im      out  12      demapper port, from registers
dmp_csi             out  8       demapper port, from a register
dmp_carrier         out  13      demapper port, from a register
cell_done           out  1       registered copy of the transfer, to the sequencer
=================== ==== ======= ============================================================

``FI_TAPS`` is passed from the top to ``dcf_cell_seq`` and both
``dcf_freq_interp`` instances and must be the same in all three. It sets the
window length, the weight table and the width of ``weights``.

4.7.11 Size
^^^^^^^^^^^

Each unit was synthesized alone with ``make synth-unit`` and
``constraints/dcf_unit.sdc`` for T = 2, 4 and 8. The cell counts are listed
in the following table. They are estimates before layout, and the pilot
estimator count excludes its two macros. The sequencer, pilot estimator and
interpolator counts are from the RTL of commit fc8be82 with the rotation
of stored estimates, and the combiner count is from an earlier synthesis of
its unchanged RTL.

=================== ======= ======= ======= =========================
Unit                T = 2   T = 4   T = 8   Copies
=================== ======= ======= ======= =========================
dcf_cell_seq        1,704   2,101   3,134   1
dcf_pilot_est       1,862   1,862   1,862   2
dcf_freq_interp     1,557   3,136   6,248   2
dcf_combiner        3,006   3,006   3,006   1
Cell path           11,548  15,103  22,360
=================== ======= ======= ======= =========================

The rotation adds about 2,840 cells to the cell path at T = 2, 3,190 at
T = 4 and 3,890 at T = 8. Synthesized the same way, the RTL before it gives
1,009, 891 and 1,452 cells for the sequencer, pilot estimator and
interpolator at T = 2. Most of the addition is the rotator in each pilot
estimator, about 970 cells and 132 registers with its octant tables, two
products of 8 by 10 bits and the sum of each part. The rotator takes an
operation every second cycle so that it needs two products instead of four.
A first version with four products and a separate stage for the signed
terms had 2,591 cells in the pilot estimator. The sequencer adds about 700
cells for the accumulated moves, the phase ramps and the head scan. Each
interpolator adds 16 registers for the head value sent to the rotator and
32 for each head slot from 1 to T - 1.

Each tap adds about 780 cells to each interpolator and about 240 to the
sequencer, about 1,800 cells in all. By the layout estimate of synthesis
every unit meets the 12.5 ns clock at every T, the interpolator at T = 4
with the least to spare (0.01 ns) and the sequencer at T = 4 next (0.03 ns).
The latest path of the pilot estimator is still the one of its LS estimate
(0.08 ns to spare), and the latest path of its rotator, through the
products, has 0.19 ns to spare.

4.7.12 Verification
^^^^^^^^^^^^^^^^^^^

``tb/unit/cell_path_cases.py`` writes the cases from the model into
``tests/cases`` (files ``cell_path_*``), and ``tb/unit/run_cell_path.sh``
builds ``tb/unit/dcf_cell_path_tb.sv`` for T = 2, 3, 4, 5 and 8 and runs it.
The bench connects the four units as the top does. It offers every cell of
a case back to back, compares every demapper cell (real, imaginary, CSI,
carrier) with the model, counts ``tag_missing`` pulses, reads
``tag_overflow`` at the end and measures the latency of every cell from its
handshake to its first cycle with ``dmp_valid``, which must be exactly 10
cycles for every cell of a run with ready high. The cells are QAM-16 data
and pilots with their signs and boosts through a different three- or
two-path channel per branch that turns from symbol to symbol, with noise.
The main case holds the symbols listed in the following table.

=================== ========================= ================================================
Configuration       Symbols (kind and l)      Point
=================== ========================= ================================================
2K PP7              P2 0 to 2, data 3 to 7    P2 pilots, pn(1) = 1, three tags ahead
2K PP7              void, then no tag         dropped cells, tag_missing
8K PP2              P2 0 and 1, data 2 to 7   data symbols 4 and 5 with pn = 1
8K PP7              P2 0 and 1, data 2        first P2 symbol after a store clear (Dx = 24)
8K PP7              P2 0 and 1, data 2        next frame, first P2 symbol on the kept store
1K PP6              P2 0, data 1 to 3         carriers past the last grid point
4K PP1              P2 0, data 1 to 4         1,137 grid points over both stores
1K PP8              P2 0, data 1 to 17        Dy = 16
1K PP8, next P1     data 18 to 20             same size and pattern, store kept
2K PP3              data 5, 6, P2 0, data 1,2 data symbols before the first P2 after a clear
2K PP3              data 3, 4                 random full-scale cells, saturation
2K PP3              data 5, carrier 700 lost  a carrier out of order drops the rest
2K PP3, next P1     P2 0, first 301 carriers  core reset with the last cell in flight
1K PP4, next P1     data 1 to 16              a tag pushed in the cycle of each pop, with 1
                                              to 8 tags waiting, none lost
1K PP4, next P1     9 tags pushed, 9 symbols  ninth tag lost, tag_overflow, tag_missing
=================== ========================= ================================================

No tag of the main case and the short case carries a move. The move case
holds the symbols listed in the following table, with the moves of branches
A and B in their tags. The cells of each branch carry the turn
2 pi (k - Kmax/2) d / N of the window position d of that branch, the sum of
its moves so far, on top of its channel.

=================== ========================= ========================================
Configuration       Symbols (kind and l)      Moves (A, B) at symbol l
=================== ========================= ========================================
8K PP3              P2 0 and 1, data 2 to 7   (+1, 0) at 1, (+1, -1) at 3, (+1, 0) at
                                              4, (-1, +1) at 6, (-1, -1) at 7
2K PP7              P2 0 to 2, data 3 to 6    (-1, +1) at 4, (-1, 0) at 5, (+1, -1)
                                              at 6, two tags ahead
2K PP7, next frame  P2 0 to 2, data 3 and 4   (+1, +1) at 3, (+1, -1) at 4, from S = 0
1K PP1              P2 0, data 1 to 7         a move on one branch or both in every
                                              data symbol (Dx = 3)
4K PP5              P2 0, data 1 to 3         (+1, 0) at 2, (0, -1) at 3
4K PP5, next P1     data 4 and 5              (-1, +1) at 4, (+1, +1) at 5, store and
                                              S kept
1K PP8              P2 0, data 1 to 17        (+1, 0) at 2, (0, +1) at 5, (+1, +1) at
                                              9, (-1, -1) at 14 (Dy = 16)
=================== ========================= ========================================

The long case holds the two frames listed in the following table. It
reaches the symbols where pn(l) differs from pn(l mod 64) and the last chips
of the sequence. The bench pushes its tags directly, so a frame may skip from
P2 symbol 0 to any l.

=================== ============================== ========================================
Configuration       Symbols (kind and l)           Point
=================== ============================== ========================================
1K PP4              P2 0, data 60 to 130           across l = 64
1K PP2, next P1     P2 0, data 2,600 to 2,623      the last chips of pn(l), store
                                                   cleared by the new pattern, two tags
                                                   ahead
=================== ============================== ========================================

The main case is run for T = 4 and T = 2, the short case (1K PP4, 2K PP7 and
1K PP6, 12 symbols with P2 symbols) for T = 2, 3, 5 and 8, the move case
for T = 2, 3, 4, 5 and 8, and the long case for T = 4 and T = 2. Unless
named, a run uses T = 4. The results of the run on the RTL of commit 981b532
are listed in the following table. All 21 runs passed. The stimulus of the
main, short and move cases gained only the ``pn`` bit of each tag with that
commit, and their expected cells are unchanged. The main and short cases
written by the model with the rotation are the same, cell for cell, as
those of the model before it.

======================= ====== ===================================================
Run                     Result Compared
======================= ====== ===================================================
main, ready high        pass   163,795 cells, latency 9 cycles, 8.000 cycles a cell
main, ready toggled     pass   163,795 cells
main, ready 50%         pass   163,795 cells
main, ready 10%         pass   163,795 cells
main, T = 2, ready high pass   163,795 cells, latency 9 cycles, 8.000 cycles a cell
main, T = 2, ready 10%  pass   163,795 cells
short, T = 2, 3, 5, 8   pass   13,644 cells each, latency 9 cycles
move, ready high        pass   117,628 cells, latency 9 cycles, 8.000 cycles a cell
move, ready 50%         pass   117,628 cells
move, T = 2, 3, 5, 8    pass   117,628 cells each, latency 9 cycles, 8.000 cycles
                               a cell
long, ready high        pass   82,741 cells, latency 9 cycles, 8.000 cycles a cell
long, ready 50%         pass   82,741 cells
long, T = 2             pass   82,741 cells, latency 9 cycles, 8.000 cycles a cell
main, random start 1, 2 pass   163,795 cells, ready 50%, registers and memories
                               random before reset
======================= ====== ===================================================

The 8K PP1 case of release 3.0 (``cell_path_pp1_8k``) holds the symbols
listed in the following table. Its windows with moves cross the store
boundaries at g = 1023 and 1024 and at g = 2047 and 2048 and reach the last
grid point, 2,272, within one window.

=================== ============================== ========================================
Configuration       Symbols (kind and l)           Point
=================== ============================== ========================================
8K PP2              P2 0 and 1, data 2             store filled in two macros
8K PP1              data 5, P2 0 and 1, data 2     data symbol on the cleared store, then
                    to 4                           all 2,273 grid points over the three
                                                   stores, moves (+1, 0), (+1, -1),
                                                   (-1, +1)
8K PP2              P2 0 and 1, data 2             change of pattern, store cleared
8K PP1              P2 0 and 1, data 2 and 3       store cleared and filled again, moves
                                                   (-1, 0), (0, +1)
=================== ============================== ========================================

It is run at T = 4 with ready high and at 50%, and at T = 2. With the main,
short, move and long cases, the unit testbench has 24 runs
(``make check-cell-path-unit``), which all passed on the RTL of commit
5f734ba. The 8K PP1 case failed on copies of that RTL with a 2:1 read select,
an 11-bit last grid point, an 11-bit fill pointer and the grid points of the
third store sent to the second, and the main case passed all four. The pilot
estimator asserts that no store write or prefetch read selects macro 3.

With the four combiner stages of commit 74b339d, the 22 runs of the main,
short, move, long and 8K PP1 cases passed, and every run with ready high
gave a latency of exactly 10 cycles and 8.000 cycles a cell. The exact
latency check failed, as it must, on the short case with the combiner of
release 3.0 (latency 9). The two random-start runs failed at the first
falling edge of the clock, on a port clock assertion of the pilot store
wrapper (``dcf_sram_512x32``, line 117), which judges its select history
before the reset has set it. They failed the same way on the RTL of commit
b9309a1, before the combiner change.

The fault was in the checker. The select history has no reset and is read
only by the wrappers' assertions, and at a random start it disagrees with the
issued registers until two rising edges have loaded it. From commit d67d0e8
the four select-history assertions of each wrapper wait for those two edges,
and synthesis gives the same netlist, byte for byte. All 24 runs then passed,
the two random-start runs included. The same runs on a copy with
``read_issued_stuck.patch`` applied all failed, at the first judged edge
(20 ns), on the select-history assertion of ``u_pilot_a.u_store1``.

The bench also checks from the second cycle on that ``fft_in_ready``,
``dmp_valid``, ``tag_missing`` and ``tag_overflow`` are never unknown. The
short case (T = 4) and the main case (T = 2 and T = 4), each with ready at
50%, were run once by hand in four-state simulation on the RTL of commit
5345907 and passed with every demapper cell compared as a four-state value.
The move case at T = 2 with ready at 50% was run the same way on the RTL of
commit fc8be82 and passed. On the RTL of commit 981b532 the main, short, move
and long cases were run in four-state simulation at T = 4 with ready high,
and all four passed.

Each check was also seen to fail. The bench failed on an expected file of
another T, and on a copy of the RTL with each of these faults: no bypass into
the window, pn(l) left out of the sign, no store clear, no read mask at the
fill pointer, data estimates kept above the fill pointer, a shift limit one
grid point late, no position limit in the last window slot, and no waiting
entry in the combiner (10% ready only). The credit limit raised to two cells
tripped the combiner assertion at 10% ready, and a read port driven from the
write address tripped the store assertion. The four-state run failed on a copy
with ``tag_overflow`` left out of the reset. The first random-start run
failed because both assertions were judged during reset, and they were
gated by ``rst_n``. A first combiner with a separate
skid register passed with that register bypassed, because the stage 7
registers already held the same cell, and the register was removed.

The hold rule of the first P2 symbol was checked the same way. The main case
at T = 2 and the short case at T = 8 both failed on a copy of the RTL with
each of these faults: no hold select at the output, the hold register loaded
at grid pilots only, ``frame_start`` ignored so that every P2 symbol is
held, the hold register loaded at every cell, the hold flag dropped after
carrier 0, and the hold flag registered in cycle 5 instead of cycle 2. A
sequencer copy whose gap counter is loaded with 1 instead of 6 at each
accepted cell tripped the interpolator assertion. The four-state run of the short case
failed on the copy without the hold select.

The rotation was checked the same way on the move case. The bench failed on
a copy of the RTL of commit fc8be82 with each of these faults, at the T
given: the direction of every turn inverted (T = 2), the head registers
never turned (T = 2), the forward and backward copies exchanged (T = 8),
bins counted from carrier 0 instead of the band centre (T = 4), S not reset
at ``frame_start`` (T = 3), no new head scan after a head write (T = 4), and
the fetch ramp loaded in cycle 2 of carrier 0, before step holds the new
symbol's value (T = 4). A
scan that never issues an operation tripped the sequencer assertion at the
first symbol that starts with a move, and head operations allowed in
consecutive cycles tripped the rotator assertion of the pilot estimator.

Two faulty copies passed. In one, the store write at carrier 0 took the angle
of the previous symbol's last grid point. The store words of grid points 0
to T - 1 are never read, because those grid points reach the window from the
head registers only, so that angle changes no output. In the other, the
drain count of the head scan ends after one cycle instead of five. No case
starts a symbol with a move while a scan is running, which only the
sequencer assertion looks for, so this weakening of the assertion is not
seen by any case.

The long case failed on a copy of the RTL of commit 981b532 with the
sequencer of its parent, which takes pn(l) from 64 chips with l modulo 64.
There 64,373 of the 82,741 cells differed, the first at carrier 0 of symbol
64, and the main case still passed on the same copy.

A model written from the same rule as the RTL agrees with it even where the
rule is wrong, so ``model/ideal_checks.py`` holds the model to the channel.
It sends known QAM-16 cells and pilots at 300 steps for unit amplitude
through a known channel on each branch, rounded to integers but without
noise, and compares the equalized cells dmp / (8 csi) and the CSI with the
ideal ones. The sent pilots take w(k + K_ext) and pn(l) from their
definitions in ``model/ideal_checks.py`` and ``model/pn_sequence.py``, never
from the model under check. It uses the top's ``FI_TAPS`` and runs in about
30 s. A symbol passes when it meets both of these rules:

* the MER of the equalized cells against the sent cells is at least 30 dB
  in each eighth of the band,
* the CSI of every carrier is within 10% plus one step of
  ``(|Ha|^2 + |Hb|^2) (300/8)^2 / 64``, the scaling of section 4.7.5.

The limits follow from the 8-bit estimate. A unit channel gives an estimate
of 37.5 steps, and its rounding by at most half a step in each part is 1.9%
of it (-34.5 dB). The rounding of a CSI of 44 by half a step adds 1.1%, so
an equalized cell of a unit channel is off by about 3% (-30 dB) at worst and
by less on average over a segment. The same estimate rounding moves
``|h|^2`` by up to about 3.8%, and the extra step covers the rounding of the
CSI itself.
The faults looked for move cells by tens of percent.

The two-path channels are 1 + 0.5j at a delay of 10 samples on branch A and
1 - 0.4 at 16 samples on branch B, in 8K. Their echoes are short enough
that the hold over two carriers (at most 1.0%) and the two-tap interpolation
over 24 carriers (at most a (pi tau Dx / N)^2 / 2, 0.4%) both stay below the
estimate step. With echoes of 20 and 45 samples the two-tap interpolation of
PP7 alone missed the CSI by 14% in the second P2 symbol, which measures the
interpolator and not the faults these cases look for.

The cases and their results are listed in the following table, as the MER
of the worst eighth in dB. The rotation column comes from
``python3 model/ideal_checks.py`` on commit 6545708, and the column before it
from the same script with ``--model`` on the model of its parent commit,
which has the hold rule but no rotation. The script prints one line for each
case and exits 0 only when every case passes except the listed misses, and
each listed miss must still fail. No case is a listed miss now. The script
exited 1 on the model before the rotation.

=============================== =========================================== ========== ==========
Case                            Symbols checked                             Rotation   Before it
=============================== =========================================== ========== ==========
first_p2_after_clear            8K PP7 after 8K PP2, P2 0 to data 3, flat   pass, 39.9 pass, 39.9
first_p2_after_clear_two_paths  the same through the two-path channels      pass, 36.6 pass, 36.6
new_p1_position                 8K PP3, next frame one sample later,        pass, 37.0 pass, 37.0
                                P2 0 to data 3
timing_move_in_frame            8K PP3, both windows one sample later from  pass, 36.4 fail, -4.8
                                data symbol 5, data 5 to 11
opposite_moves_in_frame         8K PP3, A +1 at data 5 and 6 and -1 at 9,   pass, 35.7 fail, -4.4
                                B -1 at data 5 and 8, data 5 to 11
=============================== =========================================== ========== ==========

Before the rotation, ``timing_move_in_frame`` failed in data symbols 5 to 8,
the Dy symbols until every grid point is refreshed, worst at carriers 0 to
851, and ``opposite_moves_in_frame`` in every symbol from 5 on. The first
three cases have no move and give the same figures with and without the
rotation. The script also failed both moving cases on a copy of the model
with the direction of the rotation inverted (-7.3 and -6.3 dB), and on a copy
that never turns the head registers (13.2 and 14.7 dB, with the CSI of
carrier 3 at 2 for an ideal 35.9).

The case ``frame_past_64`` was added with commit 981b532. It sends a 1K PP4
frame of 16 P2 and 85 data symbols through the two-path channels and judges
the symbols from l = 64 on, where pn(l) first differs from pn(l mod 64). The
pilots are sent with pn(l) from ``model/pn_sequence.py`` and not from the
model under check, so a model with a wrong sequence is seen.
``tests/cases/ideal/pn64.sed`` turns the model back to pn(l mod 64), and
``make check-ideal-case`` requires that copy to fail. The results are listed
in the following table.

=============================== ========================== ================================
Model                           Result                     Worst eighth
=============================== ========================== ================================
model of commit 981b532         pass, every case           34.3 dB, symbol 69
copy made by pn64.sed           fail, frame_past_64 only   -10.7 dB, symbol 89
=============================== ========================== ================================

The copy fails in every symbol from 64 to 100 but 81. pn(l) agrees with
pn(l mod 64) for l = 79, 80 and 81, which are the symbols whose estimates
symbol 81 uses in PP4. On the model of commit 981b532 the five earlier cases
gave the figures of the rotation column above again.

The model of commit 0f6b37f gives the same figures for all six cases. A copy
of it with K_ext = 0 in 8K failed the five 8K cases, from -8.0 to -5.7 dB in
the worst eighth, and passed frame_past_64, which is 1K.

Two cases cover the reference sequence of section 4.7.1 and the
configuration of each symbol of section 4.7.6. Their symbols are listed in
the following table.

=========== =============================== ================================================
Case        Symbols                         Point
=========== =============================== ================================================
sign_8k     8K PP2, P2 0 and 1, data 2 and  w(k + 48) on every P2, scattered and edge pilot
            3, then 8K PP1, P2 0 and 1,     of 8K, through unit channels on both branches
            data 2 to 5
late        six 8K frames of P2 0 and 1     each symbol returned after the next frame's
            and data 2, PP4 and PP5 in      P1, with three tags waiting in the first two
            turn                            frames, four in the next two and six in the
                                            last two, so that only the tag gives the
                                            symbol's own pattern
=========== =============================== ================================================

In the stimulus of every case a comment line marks where the top would apply
each frame's configuration at its P1. sign_8k runs at T = 4 and T = 2 with
ready high, and late at T = 4 with ready high and at 50%, which makes 28 runs
of ``make check-cell-path-unit``. All 28 passed on the RTL of commit 80b71a8.
On the RTL of commit 16b3ef7, run with a copy of the bench that drives
``frame_cfg`` from those comment lines and gives each tag its generation,
sign_8k failed in 51,397 of 68,170 cells, the first at carrier 18 of P2
symbol 0 (0x191, 0x002 for 0xe6f, 0xffe). late failed there too, and on a
copy of that RTL with only the 8K start state changed it failed from carrier
0 of the first frame's data symbol on (CSI 0x0c for 0x15).

The following were not run in this bench: a sample-domain reset (it reaches
the cell path only as a void tag, which is covered), the gate-level netlist
and scan. The ``pn``, ``fft_size`` and ``pilot`` fields of every tag of this
bench come from the model and not from ``dcf_fft_out`` (section 4.6.10). The
ideal checks cover the model only. The top-level bench, with the top-level
cases of commit 3d70f13, passed all 16 of its items on the RTL of commit
fc8be82 (cell interval 8, latency 9 cycles).
