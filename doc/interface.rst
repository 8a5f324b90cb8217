==========================================================
Contrail-DCF interface
==========================================================

1 Ports
=======

The block ``dcf`` has four data interfaces, one on each edge, and a group of
clock, reset and test ports on the south edge. Every port is listed in the
following table, and the port budgets of each speed grade are given in
section 2. Samples are signed two's complement.

============== ===== ===== ========== ===== =========================================
Port           Width Dir.  Clock      Edge  Function
============== ===== ===== ========== ===== =========================================
smp_a_i        12    in    clk_sample West  branch A in-phase sample
smp_a_q        12    in    clk_sample West  branch A quadrature sample
smp_a_valid    1     in    clk_sample West  branch A sample valid
smp_b_i        12    in    clk_sample West  branch B in-phase sample
smp_b_q        12    in    clk_sample West  branch B quadrature sample
smp_b_valid    1     in    clk_sample West  branch B sample valid
fft_out_valid  1     out   clk_core   North pair valid
fft_out_ready  1     in    clk_core   North pair ready
fft_out_a_re   12    out   clk_core   North branch A real part
fft_out_a_im   12    out   clk_core   North branch A imaginary part
fft_out_b_re   12    out   clk_core   North branch B real part
fft_out_b_im   12    out   clk_core   North branch B imaginary part
fft_out_symbol 1     out   clk_core   North first pair of a symbol
fft_in_valid   1     in    clk_core   North cell valid
fft_in_ready   1     out   clk_core   North cell ready
fft_in_a_re    12    in    clk_core   North branch A cell real part
fft_in_a_im    12    in    clk_core   North branch A cell imaginary part
fft_in_b_re    12    in    clk_core   North branch B cell real part
fft_in_b_im    12    in    clk_core   North branch B cell imaginary part
fft_in_carrier 13    in    clk_core   North carrier index k
dmp_valid      1     out   clk_core   East  combined cell valid
dmp_ready      1     in    clk_core   East  combined cell ready
dmp_re         12    out   clk_core   East  combined cell real part
dmp_im         12    out   clk_core   East  combined cell imaginary part
dmp_csi        8     out   clk_core   East  channel state information
dmp_carrier    13    out   clk_core   East  carrier index k
cfg_in_valid   1     in    clk_core   South packet word valid
cfg_in_ready   1     out   clk_core   South packet word ready
cfg_in_data    16    in    clk_core   South packet word
cfg_out_valid  1     out   clk_core   South status word valid
cfg_out_ready  1     in    clk_core   South status word ready
cfg_out_data   16    out   clk_core   South status word
clk_core       1     in               South core clock
clk_sample     1     in               South sample clock
rst_core_n     1     in    async      South core reset, active low
rst_sample_n   1     in    async      South sample reset, active low
scan_en        1     in    static     South scan shift enable
test_mode      1     in    static     South test mode
scan_in        8     in    clk_core   South scan chain inputs
scan_out       8     out   clk_core   South scan chain outputs
============== ===== ===== ========== ===== =========================================

2 Port timing
=============

The block runs in two speed grades, with the same ports, cycles and
function. The 100 MHz grade serves 10 MHz channels, and the sign-off of
release 4.0 is made in it. The 80 MHz grade serves 8 MHz channels and has
the clocks and budgets of release 3.0 (specification, sections 2.4 and 2.5).
The clock periods and port budgets of the ``func`` mode in each grade are
listed in the following table. A budget is the external delay, held against
the mean clock arrival at the port registers, and applies to inputs and
outputs alike.

=========================================== ====================== ======================
Ports                                       100 MHz grade          80 MHz grade
=========================================== ====================== ======================
``clk_core``, period                        10 ns (100 MHz)        12.5 ns (80 MHz)
``clk_sample``, period                      21.875 ns (45.714 MHz) 27.34 ns (36.571 MHz)
``smp_*``                                   9.84 ns                12.3 ns
``fft_out_*``, ``fft_in_*``                 4.0 ns                 5.0 ns
``dmp_*``                                   5.0 ns                 6.25 ns
``cfg_in_*``, ``cfg_out_*``                 6.9 ns                 6.9 ns
=========================================== ====================== ======================

The configuration budget is the same in both grades, because these ports
reach the far side of the chip. The clock uncertainties are also the same in
both grades: 0.38 ns of setup uncertainty on ``clk_core``, 0.8 ns on
``clk_sample`` and 50 ps of hold uncertainty on both.

Every data and valid input is captured by a register with no logic in front,
and every output is driven by a register with no logic behind. Inputs are
taken as driven by ``sky130_fd_sc_hd__buf_4`` and outputs as loaded with
10 fF. Every port is timed at the rising edge of its clock.

The three ready inputs are the exception to the rule above. Each one selects,
in the same cycle, whether a two-entry skid stage in front of its output
registers advances. The time left inside the block for that path is the
period less the budget and the setup uncertainty of 0.38 ns, as listed in the
following table. The ready outputs come from registers.

============= ============= ============
Ready input   100 MHz grade 80 MHz grade
============= ============= ============
fft_out_ready 5.62 ns       7.12 ns
dmp_ready     4.62 ns       5.87 ns
cfg_out_ready 2.72 ns       5.22 ns
============= ============= ============

In the ``shift`` mode, which is the same in both grades, both clocks are
driven at 20 MHz as one synchronous pair, every port has a budget of 20 ns
of the 50 ns period, and ``scan_en`` and ``test_mode`` are both high. In the
``func`` mode both are low. Neither changes within a mode.

3 Handshakes
============

3.1 Valid and ready
-------------------

Every interface on ``clk_core`` uses valid and ready. A word is transferred at
a rising edge of ``clk_core`` at which valid and ready are both high. A sender
holds valid and the word until the transfer. The block follows this rule on
``fft_out``, ``dmp`` and ``cfg_out``. The block sets each ready output one
edge ahead and never withdraws a word it has offered.

3.2 Samples
-----------

The sample port has no ready. Each branch is captured at every rising edge of
``clk_sample`` at which its valid is high. The line rate is one sample per
branch every fourth edge, and the block removes one pair every 8 core cycles
at most (80 ns in the 100 MHz grade, 100 ns in the 80 MHz grade). A branch
that delivers faster fills its 8-entry FIFO and sets the sticky
``fifo_overflow`` event of that branch, and the samples that do not fit are
lost. The two branches are popped together, so they must deliver at the same
mean rate.

3.3 FFT output
--------------

Each symbol is sent as N pairs, one sample of each branch in a pair, in
time order, with the guard interval removed. ``fft_out_symbol`` is high on the
first pair of each symbol and low on the others. With ``fft_out_ready`` high,
the pairs of a symbol leave at the rate at which its window samples arrive,
one every 8.75 core cycles at the line rate. Pairs held back in the aligners,
and the pairs that pad a cut symbol, leave faster, at most two in any four
cycles. The scaling of the samples, and the content of a padded void symbol,
are given in section 4.6 of the specification.

3.4 FFT input
-------------

The FFT engine returns the cells of both branches of one symbol in increasing
carrier order, from k = 0 to Kmax. A cell with ``fft_in_carrier`` 0 starts a
symbol. Symbols return in the order in which they were sent. Cells of a
symbol that the block did not send, or sent as void, are dropped, as are the
cells of a symbol from the first one out of carrier order. The block takes a
cell that it keeps every 8 core cycles at most, and a cell that it drops every
2 cycles at most. With ``fft_in_valid`` held high, an 8K void symbol therefore
leaves the port 13,634 cycles after its carrier 0 is taken.

The FFT engine must discard every symbol of this block that it holds, whole
or partly received, when ``rst_core_n`` is asserted, and before either FFT
port restarts. The chip can reset the engine with the same reset or flush it.
The block empties its tag FIFO in the reset. An engine that kept its symbols
would return a whole symbol with no tag, and would complete a partial one with
pairs of the first P2 symbol of the next frame. That symbol would take the P2
symbol's tag, and the tag of every later symbol would slip by one.

3.5 Demapper output
-------------------

Each cell that is taken and not dropped gives one combined cell on ``dmp``,
in the same order, with its carrier index. With ``dmp_ready`` high, the
combined cell is valid at most 10 core cycles after the handshake of its cell
at ``fft_in``. The scaling of ``dmp_re``, ``dmp_im`` and ``dmp_csi`` is given
in section 4.7 of the specification.

3.6 Configuration and status
----------------------------

``cfg_in`` carries packets from the L1 decoder, one 16-bit word per
transfer. A stream of write packets is taken at one word a cycle.
``cfg_in_ready`` is low while a read response waits to be built. Because
ready is set one edge ahead, one more word can be taken after a read header
before ready falls. ``cfg_out`` carries read responses and event packets. The two words of a packet are sent
in order, and words of different packets never interleave.

4 Resets
========

Each reset port is asserted asynchronously and released through two
``dcf_reset_sync`` stages in its own clock domain. When ``rst_core_n`` rises,
the core logic leaves reset at the second rising edge of ``clk_core``. When
``rst_sample_n`` rises, the sample side leaves reset at the second rising edge
of ``clk_sample``. With ``test_mode`` high, both follow their ports directly,
so ``cfg_in_ready`` rises at the first rising edge of ``clk_core`` after
``rst_core_n`` rises, and the first word is taken at the second. The release
of the sample domain in test mode cannot be seen at the ports, because sample
data reaches them only through the SRAMs, which test mode holds.
While the core domain is in reset, every ready and valid output is low and no
transfer takes place.

The sample FIFOs restart through a handshake between the two domains, so
capture resumes a few edges after the later release. A sample on the pins is
written from the 13th rising edge of ``clk_sample`` after ``rst_sample_n``
rises, and from the 9th after ``rst_core_n`` rises when that is the later
release. Earlier ones may be lost. A sample at the first or second rising
edge after ``rst_sample_n`` falls may still be written, and from the third
edge until the restart none is. Both branches always restart on the same
sample. These counts are the same in both speed grades, because the two
grades have the same ratio of clock periods.

What is seen at each interface when one domain is reset alone is listed in
the following table.

============ ================================================ ================================================
Interface    Core reset alone                                 Sample reset alone
============ ================================================ ================================================
smp          Both FIFOs are emptied. Samples until the 9th    Samples from the third edge after
             rising edge of ``clk_sample`` after              ``rst_sample_n`` falls are ignored, and both
             ``rst_core_n`` rises may be lost.                FIFOs are emptied once the core has seen the
                                                              reset (at most 14 core edges after the fall).
                                                              Capture starts again by the 13th rising edge
                                                              of ``clk_sample`` after ``rst_sample_n``
                                                              rises.
fft_out      Valid is low. Pairs in flight are dropped. The   The symbol in progress is padded to N pairs and
             next symbol sent is the first P2 symbol of a     tagged void. No symbol follows until the next
             frame found after the reset.                     accepted P1, which is found from samples taken
                                                              after the reset alone. That P1 is accepted even
                                                              while ``fft_out_ready`` still holds the padding
                                                              back, and the first P2 symbol of its frame
                                                              follows the last pad pair. Held back by more
                                                              than about 6,600 cycles in all, the padding
                                                              lets the new frame's samples overflow an
                                                              aligner (specification, section 4.6.7).
fft_in       Ready is low. The FFT engine drops every symbol  The cells of the void symbol are taken every
             sent before the reset (section 3.4). A carrier 0 other cycle and dropped (section 3.4).
             that finds no tag raises ``tag_missing``, and
             the cells of its symbol are dropped.
dmp          Valid is low. Cells in flight are dropped.       No cell of the void symbol is sent. The frame
                                                              count restarts at the next P2 symbol.
cfg_in       Ready is low. It rises at the third rising       Unaffected.
             edge of ``clk_core`` after ``rst_core_n``
             rises (the fourth when the release falls
             close to an edge). The first word is taken
             at the following edge.
cfg_out      Valid is low. Queued responses and pending       A ``void_symbol`` event is sent when a symbol
             events are dropped. Every register returns to    was padded. The registers are kept.
             its reset value.
============ ================================================ ================================================

After a core reset the first frame is received with the reset configuration,
unless packets written before its P1 change it (section 5.5).

5 Configuration and status packets
==================================

5.1 Header
----------

Every packet starts with a header word, laid out as in the following table.
A write packet has one data word after its header, a read packet has none,
and every status packet has one.

====== ======== ===========================================================
Bits   Field    Meaning
====== ======== ===========================================================
15:12  opcode   packet kind (section 5.2)
11:8   address  register address (section 5.3), 0 in an event packet
7:0    reserved ignored in packets in, 0 in status packets
====== ======== ===========================================================

5.2 Packets
-----------

The packet kinds are listed in the following table, where A is the register
address.

============== ========= ====== =================== ===========================
Packet         Direction Opcode Header              Data word
============== ========= ====== =================== ===========================
write          in        0x1    0x1A00              new register value
read           in        0x2    0x2A00              none
read response  out       0x8    0x8A00              register value
event          out       0x9    0x9000              event bits (section 5.4)
============== ========= ====== =================== ===========================

A read response carries the value of the register after every word taken
before the read header and before any word taken after it. Responses are
sent in the order of the reads. A header with another opcode, a read of an
address above 7 and a write to an address above 2 raise the ``bad_packet``
event and change no register. A write to an unknown or read-only address
still takes its data word, so the next word is a header.

A read of an address from 8 to 15 is treated differently in release 4.0 and
from release 4.1 on. Release 4.1 made the change by a metal-only ECO, and
releases 4.2 and 4.3 have it in their RTL. The two rules are listed in the following
table.

================ ================================ ==============================================
Read of 8 to 15  Release 4.0                      Release 4.1 on
================ ================================ ==============================================
Read queue       takes no entry                   takes an entry like any other read
Response         none                             header 0x8A00 with the address read, data
                                                  word 0x0000
Order            no place in the order            answered in the order of the reads
``bad_packet``   raised                           raised
Later packets    timed as if the read were absent ``cfg_in_ready`` and every later packet can
                                                  move by the cycles that the response takes
================ ================================ ==============================================

From release 4.1 on the response holds its queue entry until it has been
built, like the response to a known register. While ``cfg_out_ready`` is low,
``cfg_in_ready`` therefore falls earlier than in release 4.0 and a following
write can wait where release 4.0 would have taken it at once. A packet
sequence without a read of 8 to 15 behaves exactly as in release 4.0, cycle
for cycle.

5.3 Registers
-------------

The registers are listed in the following table. Bits not named read as 0 and
are ignored when written.

======= =============== ====== ================================== ======== ===============================
Address Name            Access Bits                               Reset    Takes effect
======= =============== ====== ================================== ======== ===============================
0       MODE            R/W    1:0 FFT size, 6:4 guard,           0x0143   at the next accepted P1
                               10:8 pilot pattern
1       SYMBOLS         R/W    11:0 data symbols per frame,       0x003C   at the next accepted P1
                               1 to 2,608 (section 5.5)
2       THRESHOLD       R/W    7:0 P1 threshold                   0x0060   at once
3       APPLIED_MODE    R      1:0, 6:4, 10:8 as MODE,            0x0143
                               15 generation
4       APPLIED_SYMBOLS R      11:0 as SYMBOLS                    0x003C
5       STATUS          R      7 fifo_overflow_a,                 0x0000
                               8 fifo_overflow_b, 9 fft_overrun,
                               10 tag_overflow, 15 update waiting
6       OFFSET_A        R      15:0 branch A frequency word,      0x0000   at the estimates of branch A
                               two's complement (section 5.6)              (section 5.6)
7       OFFSET_B        R      15:0 branch B frequency word,      0x0000   at the estimates of branch B
                               two's complement (section 5.6)              (section 5.6)
======= =============== ====== ================================== ======== ===============================

The reset configuration is therefore 8K, guard 1/8, PP2 and 60 data
symbols, with threshold 96. The meaning of the threshold is given in section
4.5 of the specification. The codes of the ``MODE`` fields are listed in the
following table. They are those of ``dcf_pkg``.

==== ========= ============ =============
Code FFT size  Guard        Pilot pattern
==== ========= ============ =============
0    1K        1/128        PP1
1    2K        1/32         PP2
2    4K        1/16         PP3
3    8K        19/256       PP4
4              1/8          PP5
5              19/128       PP6
6              1/4          PP7
7                           PP8
==== ========= ============ =============

The ``STATUS`` bits 7 to 10 show the sticky overflow flags as they are when
the read header is decoded. Bit 15 is high while the pending ``MODE`` or
``SYMBOLS`` differs from the applied one.

5.4 Events
----------

The event bits are listed in the following table. Pulse events are raised
when they occur, and the four sticky flags are raised when they rise.

===== ================ ========================================================
Bit   Event            Raised when
===== ================ ========================================================
0     p1_found_a       a P1 is found on branch A
1     p1_found_b       a P1 is found on branch B
2     p1_accept        a frame is started
3     cfg_applied      a frame is started with a new configuration
4     branch_missing   the second branch had no P1 within 511 samples
5     void_symbol      a symbol was padded and tagged void
6     tag_missing      cells arrived at ``fft_in`` with no tag
7     fifo_overflow_a  the sample FIFO of branch A overflowed
8     fifo_overflow_b  the sample FIFO of branch B overflowed
9     fft_overrun      the FFT output overran
10    tag_overflow     the tag FIFO overflowed
11    cfg_refused      a ``MODE`` or ``SYMBOLS`` write was refused
12    bad_packet       a packet had an unknown opcode or address
===== ================ ========================================================

Each event is held in a sticky bit until an event packet carries it. An
event packet is sent whenever a bit is set and the status port is free. It
carries every bit set when it is built and clears them. An event in the same
cycle is kept for the next packet. Events of one kind that occur before their
packet is built merge into one bit. When a read response and an event packet
wait together, the kind not sent last goes first, and after reset the read
response goes first.

5.5 Applying a configuration
----------------------------

``MODE`` and ``SYMBOLS`` writes are held as pending values. At each accepted
P1 (event ``p1_accept``), the pending values replace the applied ones if any
field differs, and the generation bit in ``APPLIED_MODE`` is inverted. The
frame that this P1 starts uses the new values throughout, on both branches and
in the cell path. This holds whatever the latency of the FFT engine, as long
as no more than eight symbols sent at ``fft_out`` wait for their carrier 0 at
``fft_in``, the depth of the tag FIFO, and whatever frames without a kept
symbol come between. A packet completed at any other time, including between
the P1 of the first branch and that of the second, does not change the
current frame on either branch and applies at the first accepted P1 of the
next frame.
A write whose data word is decoded in the cycle of the P1 applies at the
following P1.

A void symbol left by a sample reset counts among the eight until its
carrier 0 is taken, and its cells pass at the rate of section 3.4. With an
engine that returns each symbol from the cycle after its last pair, at most
six symbols then wait, in the worst case a 1K frame that follows at once
behind a kept 8K symbol and the void symbol of a reset that cuts the next
(specification, section 4.7.6).

A ``MODE`` write is refused, with event ``cfg_refused`` and no field
changed, when its guard is not served at its FFT size. Every pilot pattern
is served at every FFT size, PP1 in 8K included. The guard intervals served
are listed in section 1.1 of the specification. A ``SYMBOLS`` write is
refused in the same way when bits 11:0 are 0 or above 2,608, which keeps
every frame within 2,624 symbols at every FFT size (section 1.2 of the
specification). Bits 15:12 play no part, so a
write of 0xFA30 is taken as 2,608.

5.6 Frequency words
-------------------

``OFFSET_A`` and ``OFFSET_B`` return bits 23:8 of the phase step that the
derotator of branch A or B adds for each sample (``phase_step`` of
``u_cfo_a`` and ``u_cfo_b``), as they are when the read header is decoded.
The phase step is a 24-bit fraction of a turn per sample, and the derotator
turns every sample by minus its accumulated phase. A positive word therefore
stands for a received carrier above its nominal frequency. One LSB of the word
is 2^-16 turn per sample, or the line rate divided by 65,536. The line rate
is 11.43 Msps for 10 MHz channels in the 100 MHz grade and 9.143 Msps for
8 MHz channels in the 80 MHz grade, one sample every 8.75 core cycles in
both. The figures of the word in each grade are listed in the following
table.

============================== ================= ===================== =====================
Figure                         Word              100 MHz grade         80 MHz grade
============================== ================= ===================== =====================
one LSB                        1                 174.39 Hz             139.51 Hz
field range                    -32,768 to 32,767 -5.714 to +5.714 MHz  -4.571 to +4.571 MHz
word set by a P1 estimate      -32 to 32         -5.58 to +5.58 kHz    -4.46 to +4.46 kHz
change at one guard estimate,  at most 32, 16, 8 at most 5.58, 2.79,   at most 4.46, 2.23,
half the carrier spacing of    or 4              1.40 or 0.70 kHz      1.12 or 0.56 kHz
1K, 2K, 4K or 8K
reset value                    0                 0 Hz                  0 Hz
============================== ================= ===================== =====================

One LSB is 1/64 of the 1K carrier spacing in both grades. The eight bits
below the word are dropped, so the offset that the step removes lies between
word x LSB and (word + 1) x LSB, and is (word + 1/2) x LSB within half an
LSB. That is (word + 1/2) x 174.39 Hz in the 100 MHz grade and
(word + 1/2) x 139.51 Hz in the 80 MHz grade.

Each word changes only at its own branch's estimates, in the cycle in which a
sample pair is popped, as listed in the following table. Between them the word
is held, and after the last symbol of a frame it is held until the next P1 of
that branch. Here ``p1_index`` is the index of the first sample after the P1
and ``gi_n`` the index of the last sample correlated for the guard interval of
a symbol (section 4.6.2 of the specification), both counted in popped pairs.

=========================== ====================================== ==================== ====================
Estimate                    New word                               Loaded at the pop of Used from the sample
=========================== ====================================== ==================== ====================
P1 found on the branch      the P1 angle over 1,024 samples,       p1_index + 63        p1_index + 64
                            replacing the word
guard interval, once a      the word plus the guard angle over N   gi_n + 63            gi_n + 64
symbol                      samples, at half weight below 1/32
                            of a turn
=========================== ====================================== ==================== ====================

The load points are counted in popped pairs and are the same in both grades.
The 64 samples from an event to the first sample that uses its word last
5.6 us in the 100 MHz grade and 7.0 us in the 80 MHz grade.

A core reset alone clears both words to 0, which turns derotation off, and a
read from the first cycle after the reset returns 0. Each word stays 0 until
the first P1 of its branch after the reset has been estimated. A sample reset
alone keeps both words. An estimate made before it is still loaded at its
sample index, because the index counts popped pairs and runs on across the
sample reset, and the next P1 found on the branch replaces it.

6 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is listed
in the following table.

=========================== =========================================== ==========================================================
Resource                    Requests                                    Outcome
=========================== =========================================== ==========================================================
pilot store, one grid point estimate write and window prefetch read      defined in section 4.7 of the specification
                            in one cycle
SRAM, one address           write port and read port at one edge        never issued, and every unit that could issue it asserts
                                                                        against it
frame configuration         packet during a frame                       pending until the next accepted P1
frame configuration         packet between the P1s of the two branches  pending until the first accepted P1 of the next frame,
                                                                        for both branches
frame configuration         data word decoded in the cycle of a P1      applied at the following P1
one register                write and read in the packet stream         in stream order, a read returns every earlier write
``OFFSET_A``, ``OFFSET_B``  read header decoded in the cycle in which   the word from before the load
                            the word is loaded
status port                 events while ``cfg_out_ready`` is low       merged in sticky bits, none lost, all sent in the next
                                                                        event packet
status port                 read response and event packet waiting      the kind not sent last goes first
read queue                  read header while a response is queued      cannot occur, ``cfg_in_ready`` is low until the response
                                                                        has been built
read queue                  read of an address from 8 to 15             release 4.0: no entry and no response. From release 4.1:
                                                                        an entry, answered in turn with 0x0000 (section 5.2)
cfg_in                      core reset between a write header and its   the write is forgotten, the next word is a header
                            data word
=========================== =========================================== ==========================================================
