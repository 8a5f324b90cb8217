==========================================================
Contrail-DCF synchronization and combining front end
==========================================================

1 Design
========

Contrail-DCF (block ``dcf``) is the synchronization and diversity-combining
front end of a DVB-T2 demodulator with two tuners. It takes two branches of
time-domain samples, finds the P1 symbol and the fine symbol timing in each,
removes the carrier frequency offset, aligns the two branches and hands both to
a shared FFT engine. The FFT engine returns the cells of both branches. The
block estimates the channel of each branch from the scattered pilots, combines
the branches by maximum-ratio combining and passes each combined cell with its
CSI to the demapper.

The block is one flat level on sky130hd with the approved cell list. It holds
twelve SRAM macros. Release 4.0 is clocked at 100 MHz for 10 MHz channels,
and runs at 80 MHz, the clock of release 3.0, for 8 MHz channels (section
2.4). The signal format follows ETSI EN 302 755, *Frame structure channel
coding and modulation for a second generation digital terrestrial television
broadcasting system (DVB-T2)*, which is cited below by clause.

The figures below are typed in from that standard where a unit or a test needs
them.

.. include:: units/dvbt2.rst

1.2 Frame length
----------------

A frame holds L = N_P2 + ``data_symbols`` symbols, l = 0 to L - 1. The block
handles frames of up to 2,624 symbols (l = 0 to 2,623), which is the whole
frame-level PN sequence of the standard. The FFT output unit reads pn(l) from
a table of all 2,624 chips when it builds the tag of each symbol
(section 4.6.6), and the cell path takes the chip from the tag
(section 4.7.1).

The configuration unit refuses a ``SYMBOLS`` write above 2,608 as it refuses
a write of 0, with ``cfg_refused`` and no field changed (interface
description, section 5.5). The largest N_P2 is 16, in 1K, and 16 + 2,608 =
2,624, so no frame passes 2,624 symbols at any FFT size.

The standard limits a T2-frame, its P1 included, to 250 ms (clause on the
duration of the T2-frame). With the P1 of 2,048 elementary periods, the
longest legal frame L_F follows from

  L_F (N + G) T + 2048 T <= 250 ms

At T = 7/64 us (8 MHz channels), 250 ms is 2,285,714 periods, so L_F (N + G)
may reach 2,283,666 samples. At T = 7/80 us (10 MHz channels), 250 ms is
2,857,142 periods, so L_F (N + G) may reach 2,855,094 samples. This gives the
values of L_F in the following table, for the guard fractions that the block
serves.

============ ====== ====== ====== ====== ====== ====== ======
Size, T      1/128  1/32   1/16   19/256 1/8    19/128 1/4
============ ====== ====== ====== ====== ====== ====== ======
1K, 7/64 us                2,098         1,982         1,784
1K, 7/80 us                2,624         2,478         2,230
2K, 7/64 us         1,081  1,049         991           892
2K, 7/80 us         1,351  1,312         1,239         1,115
4K, 7/64 us         540    524           495           446
4K, 7/80 us         675    656           619           557
8K, 7/64 us  276    270    262    259    247    242    223
8K, 7/80 us  345    337    328    324    309    303    278
============ ====== ====== ====== ====== ====== ====== ======

The longest legal frame is in 1K 1/16 in both grades. For 8 MHz channels it
has 2,098 symbols and stays 526 symbols inside the table. For 10 MHz channels
it has 2,624 symbols (2,624 x 1,088 = 2,854,912 samples, where 2,625 symbols
would need 2,856,000). That is the length of the table, which 16 P2
symbols and the ``SYMBOLS`` limit of 2,608 reach exactly. Every frame that the
standard allows therefore gets the right pn(l) in both grades. The
``SYMBOLS`` register is not checked against the 250 ms rule. It takes every
value from 1 to 2,608 at every FFT size, including values that no legal
frame has, and such frames also stay inside the table and get no wrong sign.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other in functional mode. They
are listed in the following table, with their periods in the 100 MHz grade of
release 4.0. The periods of the 80 MHz grade are given in section 2.4, and the
uncertainties are the same in both grades.

========== ========= ============ =========== ===========================================
Clock      Period    Setup unc.   Hold unc.   Use
========== ========= ============ =========== ===========================================
clk_core   10 ns     0.38 ns      0.05 ns     every unit after the sample FIFOs
clk_sample 21.875 ns 0.8 ns       0.05 ns     sample capture, write side of sample FIFOs
========== ========= ============ =========== ===========================================

A sample arrives on every fourth ``clk_sample`` edge for each branch, so the
line rate is one sample per 8.75 core cycles in both grades. Every unit takes
one sample pair and one cell at most every 8 core cycles, and the cell path
takes a cell that it drops every 2 (section 4.7.7). The sample pacer
never pops a pair sooner than 8 cycles after the previous one, so a unit may
spend up to 8 cycles on one sample.

2.2 Resets
----------

Each domain has an active-low reset port, ``rst_core_n`` and ``rst_sample_n``.
Each is asserted asynchronously and released through a two-stage synchronizer
(``dcf_reset_sync``) in its own domain. With ``test_mode`` high the internal
reset follows its port directly. No register is reset by the other domain's
reset. The sample FIFOs learn of a reset on the other side through a
handshake of synchronized levels and clear their own side synchronously
(section 4.5.1), so a reset of either domain empties both FIFOs and restarts
both branches on the same sample. A sample on the pins is written from the
13th rising ``clk_sample`` edge after ``rst_sample_n`` rises, and from the 9th
after ``rst_core_n`` rises.

A reset of the sample domain alone empties both sample FIFOs. The core side
sees the sample domain in reset, pads the symbol in progress at the FFT output
to its full length, tags it void and restarts acquisition at the next P1, which
is accepted even while the port still holds the padding back (section 4.6.7).
The cell path drops the cells of a void symbol and restarts its frame count at the
next P2 symbol.

A reset of the core domain alone returns every configuration register to its
default, empties the sample FIFOs from the read side and drops every symbol in
flight. No port accepts a transfer while the logic behind it is in reset, and
every ready output is low then.

2.3 Modes
---------

The sign-off modes are ``func`` and ``shift``. In ``func`` both ``scan_en`` and
``test_mode`` are low. In ``shift`` both are high and both clock ports are
driven at 20 MHz as one synchronous pair. ``test_mode`` bypasses the reset
synchronizers and holds every SRAM select inactive. ``scan_en`` enables every
clock gate whatever ``test_mode`` is, so it must be low outside ``shift``.
Full scan uses 8 chains, stitched in the layout. A chain that passes from one
clock domain to the other does so through a lock-up latch.

Both pins are static within a mode. From release 3.0 on, the layout's
constraints hold ``test_mode`` at its mode's value as the sign-off modes do,
so the layout does not time or repair paths from it, which no mode has. Its
buffer tree is still repaired for slew and load, with the case analysis
lifted for that step, and kept as repaired. From release 4.0 on the layout
holds ``scan_en`` in the same way. Left free, it was timed at the functional
period into every scan flip-flop and clock gate, paths that no mode has. The
hold of the shift paths is repaired in the layout's shift scenes, which read
the sign-off shift constraints. Both static trees are repaired for slew and
load with their case analysis lifted, at placement and again on the global
routes, and kept. The layout's functional mode bounds the scan ports as
sign-off does.

``test_mode`` may change while both resets are inactive, and apart from these
effects it changes no state. With ``test_mode`` high no SRAM is written or
read, and an aligner answers a take with the last word that it read, or with
zero when it is empty. Up to two pairs taken earlier are still on their way
when ``test_mode`` rises, and the rise is not timed against ``clk_core``, so
from the fourth pair that leaves ``fft_out`` after it, each pair repeats the
one before unless a branch is padded. A symbol whose cells return in test mode
writes no pilot estimate. Each of its cells still reaches ``dmp`` with its
carrier index. The P1 detectors and guard correlators read delay lines that
are no longer written, so P1 events, frame starts, the frequency words and the
cell values at ``dmp`` are undefined while ``test_mode`` is high. These and the
pairs at ``fft_out`` stay undefined after it falls, until the next core reset.

2.4 Speed grades
----------------

Release 4.0 serves channels of 10 MHz and of 8 MHz with the same function,
registers, packets, ports, modes, memories, die and pins. In both grades the
core clock gives 8.75 core cycles to a sample, so every budget in cycles is
the same. The sign-off of release 4.0 is made in the 100 MHz grade. The
80 MHz grade is that of release 3.0, and section 2.5 gives the reasons why
the sign-off at 100 MHz covers it. The grades are listed in the following table. The port
delays are those of the ``func`` mode, held against the mean clock arrival at
the port registers (interface description, section 2).

================================= ====================== ======================
Item                              100 MHz grade          80 MHz grade
================================= ====================== ======================
Channel bandwidth                 10 MHz                 8 MHz
Elementary period T               7/80 us (87.5 ns)      7/64 us (109.375 ns)
Line rate, 1/T                    11.43 Msps             9.143 Msps
``clk_core``                      10 ns (100 MHz)        12.5 ns (80 MHz)
``clk_sample``, T/4               21.875 ns (45.714 MHz) 27.34 ns (36.571 MHz)
Core cycles per sample            8.75                   8.75
``smp_*`` delay                   9.84 ns                12.3 ns
``fft_out_*``, ``fft_in_*`` delay 4.0 ns                 5.0 ns
``dmp_*`` delay                   5.0 ns                 6.25 ns
``cfg_in_*``, ``cfg_out_*`` delay 6.9 ns                 6.9 ns
``fft_out_ready`` to skid select  5.62 ns                7.12 ns
``dmp_ready`` to skid select      4.62 ns                5.87 ns
``cfg_out_ready`` to skid select  2.72 ns                5.22 ns
Maximum delay in ``func``         10 ns                  12.5 ns
================================= ====================== ======================

The sample, FFT and demapper delays keep their share of the period (45%, 40%
and 50%). The configuration delay stays 6.9 ns in both grades, because the
configuration ports reach the far side of the chip, and that flight time does
not shrink with the period. A ready input has the period less its port delay
and the setup uncertainty of 0.38 ns to reach its skid select, before the
register's setup time and OCV. The maximum delay is one core period and
bounds the crossings between the clocks, the reset inputs and, in ``func``,
the scan ports. The 27.34 ns of the 80 MHz grade is T/4 (27.34375 ns)
rounded, so the cases of that grade give 8.7488 core cycles to a sample.

The setup uncertainty stays 0.38 ns on ``clk_core`` and 0.8 ns on
``clk_sample``, and the hold uncertainty 50 ps on both, since the jitter of
the chip's clocks does not shrink with the period. The ``shift`` mode is the
same in both grades, with both clocks at 50 ns as one synchronous pair and
20 ns at every port. The reset edge counts of section 2.2 hold in both
grades, because they depend on the ratio of the clock periods alone, and
section 4.5.1 derives them for sample periods of 2.0 to 2.4 core periods.

The figures in hertz and seconds that follow from the line rate are listed
in the following table. The frequency word of the interface description
(section 5.6) is bits 23:8 of the phase step, which is in turns per sample
scaled by 2^24 (section 4.5.4). One LSB of the word is therefore
2^8 / 2^24 = 2^-16 turn per sample, or the line rate divided by 65,536,
which gives 9,142,857 / 65,536 = 139.51 Hz for 8 MHz channels and
11,428,571 / 65,536 = 174.39 Hz for 10 MHz channels.

=============================== ============== ============== ===========================
Figure                          100 MHz grade  80 MHz grade   Derivation
=============================== ============== ============== ===========================
Frequency word, one LSB         174.39 Hz      139.51 Hz      1 / (65,536 T)
Frequency word, field range     +-5.714 MHz    +-4.571 MHz    +-32,768 LSB, 1 / (2 T)
Frequency word set by a P1      +-5.58 kHz     +-4.46 kHz     +-32 LSB, 1 / (2,048 T)
1K carrier spacing, P1 shift    11.161 kHz     8.929 kHz      1 / (1,024 T), 64 LSB
8K carrier spacing              1.395 kHz      1.116 kHz      1 / (8,192 T), 8 LSB
Sample of one branch            87.5 ns        109.375 ns     T
Shortest pop interval           80 ns          100 ns         8 core cycles
New phase step applied after    5.6 us         7.0 us         64 samples (section 4.5.4)
Longest T2-frame, 250 ms        2,857,142 T    2,285,714 T    section 1.2
=============================== ============== ============== ===========================

2.5 Sign-off of the 80 MHz grade
--------------------------------

The sign-off of release 4.0 is made in the 100 MHz grade alone. No bench
run, timing check or power check is made at 80 MHz, for the reasons that
follow.

The bench of release 4.0 runs twelve cases derived from the released cases
of release 3.0 by a committed script. The script changes only the sample
clock period of each case (27,340 ps to 21,875 ps, and 25,000 ps to
20,000 ps where samples are offered every 8 core cycles) and the generator
line, and the core clock runs at 10 ns. Every count in core cycles that the
cases hold stays valid, because the ratios of the periods, 27.34/12.5 =
2.1872 and 21.875/10 = 2.1875, differ by 0.01%. A sample of one branch takes
8.7488 core cycles in a released case and 8.75 in its derived case, so both
sets load the block to the same budgets in cycles. In simulation only the
ratio of the periods acts. The arrival phase of the samples against the core
clock drifts by one core cycle in about 830 samples between the two sets,
and the block takes samples at any phase through its sample FIFOs, whose
testbench runs sample periods of 25 to 30 ns against a 12.5 ns core clock,
with random phase at 27.34 ns (section 4.5.1).

Setup at 10 ns covers setup at 12.5 ns. The cells, wires, OCV derates and
setup uncertainties are the same in both grades, and every kind of path has
more time inside the block at 80 MHz, as listed in the following table. The
time of a port path is the period less its port delay.

============================================= ============= ============ ==========
Path                                          100 MHz grade 80 MHz grade Difference
============================================= ============= ============ ==========
Register to register, ``clk_core``            10 ns         12.5 ns      2.5 ns
Register to register, ``clk_sample``          21.875 ns     27.34 ns     5.465 ns
SRAM read data, falling edge to capture       5.0 ns        6.25 ns      1.25 ns
Sample inputs                                 12.035 ns     15.04 ns     3.005 ns
FFT ports, ``fft_out_ready`` included         6.0 ns        7.5 ns       1.5 ns
Demapper ports, ``dmp_ready`` included        5.0 ns        6.25 ns      1.25 ns
Configuration ports, ``cfg_out_ready``        3.1 ns        5.6 ns       2.5 ns
included
Crossings, reset inputs, scan ports in        10 ns         12.5 ns      2.5 ns
``func``
Recovery of the reset releases                10 ns         12.5 ns      2.5 ns
Clock gate enables                            10 ns         12.5 ns      2.5 ns
============================================= ============= ============ ==========

A path that meets setup at 10 ns therefore meets it at 12.5 ns with at least
1.25 ns more slack. Hold does not depend on the period. A hold check compares
a launch with the capture edge of the same instant, and the hold uncertainty
of 50 ps is the same in both grades. Removal is checked in the same way, and
the crossings and reset inputs have no hold check. A path launched at a
falling edge, such as the read data of an SRAM, has half a period more hold
margin, which is longer at 80 MHz. The dynamic power scales with the clock
and the fixed macro estimate stays, so the power goal of section 9.4 covers
80 MHz. The layout, and with it the outline, pins, DRC, LVS and IR-drop
figures, is the same in both grades.

3 Ports
=======

The ports are listed by edge in the interface description, section 1. Every data and valid input is
captured by a register, and every output is driven by a register. The three
ready inputs (``fft_out_ready``, ``dmp_ready``, ``cfg_out_ready``) each select
the advance of a two-entry skid stage in front of their output registers in
the same cycle.

4 Units
=======

4.1 Data flow
-------------

The units are listed in data-flow order in the following table. Instance names
are those of the top module ``dcf``. Units marked A and B have one copy for
each branch, with suffixes ``_a`` and ``_b``.

====================== =============== ======================== ====================================
Unit                   Module          Instances                Memory wrapper instances
====================== =============== ======================== ====================================
Reset synchronizers    dcf_reset_sync  u_rst_core, u_rst_sample
Sample FIFO            dcf_smp_fifo    u_fifo_a, u_fifo_b
Sample pacer           dcf_pacer       u_pacer
P1 detector            dcf_p1_detect   u_p1_a, u_p1_b           u_delay_line (dcf_sram_1024x8)
Offset estimator       dcf_cfo_cordic  u_cfo_a, u_cfo_b
NCO derotator          dcf_nco_derot   u_nco_a, u_nco_b
Guard correlator       dcf_gi_corr     u_gi_a, u_gi_b           u_window (dcf_sram_512x32)
Branch aligner         dcf_aligner     u_align_a, u_align_b     u_delay_line (dcf_sram_512x32)
FFT output             dcf_fft_out     u_fft_out
PN table               dcf_pn_rom      u_pn_rom (in u_fft_out)
Cell sequencer         dcf_cell_seq    u_cell_seq
Pilot estimator        dcf_pilot_est   u_pilot_a, u_pilot_b     u_store0, u_store1 (dcf_sram_512x32),
                                                                u_store2 (dcf_sram_256x32)
Frequency interpolator dcf_freq_interp u_interp_a, u_interp_b
Combiner               dcf_combiner    u_combiner
Configuration unit     dcf_cfg         u_cfg
====================== =============== ======================== ====================================

Inside each SRAM wrapper the kit macro is instance ``u_macro``.

4.2 Memory wrappers
-------------------

Each wrapper holds one 1RW+1R kit macro: ``dcf_sram_1024x8``
(sky130_sram_1kbyte_1rw1r_8x1024_8), ``dcf_sram_512x32``
(sky130_sram_2kbyte_1rw1r_32x512_8) and, from release 3.0 on,
``dcf_sram_256x32`` (sky130_sram_1kbyte_1rw1r_32x256_8). The three wrappers
are built alike. Port 0 is used for writes and port 1 for reads. The wrapper ports are listed in the following table.

============ ===== ===========================================================
Port         Dir.  Function
============ ===== ===========================================================
clk          in    core clock, to the port clock gates and the wrapper's registers
test_mode    in    holds both selects inactive
wr_en        in    write enable
wr_addr      in    write address
wr_data      in    write data
wr_mask      in    byte write mask (dcf_sram_512x32 and dcf_sram_256x32)
rd_en        in    read enable
rd_addr      in    read address
rd_data      out   read data, registered at the macro pins
============ ===== ===========================================================

The macro samples its inputs at a rising edge E and drives read data after the
following falling edge. The wrapper captures it in a register at edge E+1, so
``rd_data`` shows the word addressed at edge E from edge E+1 until the next
capture. The capture register loads only after a read. A write and a read of
one address at the same edge give undefined read data. No unit issues both,
and each unit that could asserts against it.

Each macro port is clocked through a clock gate of its own (``u_write_gate``,
``u_read_gate``). A gate is enabled by its port's select (``wr_en &
~test_mode`` or ``rd_en & ~test_mode``) or by the issued register that holds
that select for one cycle (``write_issued``, ``read_issued``), so a port sees
the edge of every cycle in which it is selected and the edge of the cycle
after. The trailing edge is needed because the macro registers its select on
each rising edge and drives the word line while the clock is low with that
register set. With the clock stopped after a selected edge, the last row
would stay open, and a later write through the other port to a cell of that
row would meet bit lines held by it. The unselected edge clears the register,
so the macro sees the same edges around every access as with a free clock.
In scan shift the gates are open through ``scan_en`` and both selects are
held inactive. The read-issued register and the capture gate stay on the
wrapper's clock. Section 9.2 gives the timing of the gates.

4.3 Clock gates
---------------

Every register group that loads only with a sample or cell strobe is clocked
through ``dcf_clock_gate`` (enable, ``scan_en``), which holds a kit
integrated clock gate with a test enable. Every gate is open in scan shift.

A register on the free-running core clock draws most of its power at its
clock pin, whether it loads or not. From release 2.0 on, a group that changes
only in known cycles therefore has a gate of its own, whose enable is high in
every cycle in which a register of the group can take a new value. Each
enable is the group's load condition, or a wider condition under which the
registers keep their values, so every register holds the same value in every
cycle in which it is read as on the free-running clock. The groups gated in
release 2.0 are listed in the following table.

================= =================== =================================== ==========================================
Unit              Gate                Enable                              Registers
================= =================== =================================== ==========================================
dcf_cfo_cordic    u_estimate_gate     estimate running, a P1 or guard     estimate sequence, correction, target,
                                      vector waiting, or a step armed     ``apply_last``, ``armed``, ``phase_step``
dcf_p1_detect     u_hold_gate         ``stage[12]`` or ``declare``        ``hold_valid``, ``hold_age``,
                                                                          ``hold_metric``
dcf_p1_detect     u_peak_gate         ``stage[13]``                       peak and blank registers
dcf_p1_detect     u_vector_gate       vector sequence busy or ``declare`` vector sequence, ``p1_index``,
                                                                          ``p1_corr_*``
dcf_gi_corr       u_decide_gate       ``decide_step`` not 0               metric, best metric and slot, advance
dcf_nco_derot     u_output_gate       ``valid[18]``                       ``drot_re``, ``drot_im``, ``drot_n``
dcf_cell_seq      u_port_gate         ``fft_in_valid`` and ready          FFT input carrier and cell registers
dcf_cell_seq      u_tag_gate          ``tag_push`` or pop                 tag FIFO entries, count,
                                                                          ``tag_overflow``
dcf_cell_seq      u_symbol_gate       symbol start                        configuration copy, ``triple``,
                                                                          ``origin``
dcf_cell_seq      u_stage1_gate       ``keep``                            carrier position, ``fill`` and stage 1
dcf_cell_seq      u_step_gate         ``ctrl_valid`` and ``ctrl_start``   ``step``
dcf_cell_seq      u_write_ramp_gate   symbol start, or a kept grid step   ``write_ramp``
dcf_cell_seq      u_fetch_ramp_gate   a start or fetch at stage 2 or 3    ``fetch_ramp``
dcf_cell_seq      u_head_scan_gate    ``scan_restart`` or ``scan_issue``  ``scan_phase``, ``turn_slot``,
                                                                          ``turn_down``
dcf_fft_out       u_index_gate        ``accept`` or ``retime``            ``first_b``, ``first_index``,
                                                                          ``timing_index_*``
dcf_fft_out       u_count_gate        ``frame_load`` or ``take``          ``pair_count``, ``symbol_index``
dcf_fft_out       u_skid_gate         ``take_second``                     skid entry of the FFT output port
================= =================== =================================== ==========================================

The FFT input registers of the cell sequencer load only on a handshake,
because they are read only in the following cycle, with ``accepted`` high.
``step`` loads in the cycle after a kept carrier 0, once ``triple``,
``origin`` and the configuration copy hold their new values, and it holds no
defined value before the first symbol, when it is not read. The skid entry
of the FFT output port is gated by the arriving pair alone, and
``fft_out_ready`` stays in its load select, so the ready path is still one
gate deep to the register inputs. The configuration unit was left on the
free-running clock (0.75 mW), and so were the port output registers that
reload while their valid is low, since gating them would change the port
values in those cycles.

4.4 Unit interfaces
-------------------

The signals between units are listed in the following table. The sample index
``n`` counts popped pairs from reset, modulo 2^16, and travels with each
sample so that positions reported by different units compare directly.

======================== ============== ================ ==========================================================
Signal                   From           To               Meaning
======================== ============== ================ ==========================================================
pop, n                   u_pacer        u_fifo_*, units  pair pop strobe and its index, at most one per 8 cycles
smp_valid, smp_i, smp_q  u_fifo_*       u_p1_*, u_nco_*  raw 12-bit sample of the popped pair
sample_in_reset          u_fifo_a       u_align_*,       sample domain in reset or just released
                                        u_fft_out
p1_found, p1_index       u_p1_*         u_align_*,       P1 accepted; index of the first sample after P1
                                        u_cfo_*          at most 32 samples before the strobe
p1_corr_re, p1_corr_im   u_p1_*         u_cfo_*          P1 correlation vector at the peak
gi_valid, gi_re, gi_im   u_gi_*         u_cfo_*          residual offset vector, once a symbol
phase_step               u_cfo_*        u_nco_*          NCO phase increment per sample
drot_valid, drot_re,     u_nco_*        u_gi_*,          derotated sample with its index n
drot_im, drot_n                         u_align_*
pair_valid, pair, symbol u_align_*      u_fft_out        aligned samples of both branches, symbol start
tag_push, tag            u_fft_out      u_cell_seq       symbol tag (dcf_pkg::symbol_tag_t), pushed in the cycle
                                                         in which the last pair of its symbol is transferred
p1_accept                u_fft_out      u_cfg            a frame was started at an accepted P1
frame_cfg                u_cfg          units            configuration applied at that P1
status events            all units      u_cfg            flags for status packets
======================== ============== ================ ==========================================================

The detailed interface and behaviour of each unit are given in the sections
that follow.

.. include:: units/front_end.rst

.. include:: units/framing.rst

.. include:: units/cell_path.rst

.. include:: units/configuration.rst

5 Cell path latency
===================

A cell reaches the demapper port at most 10 core cycles after its handshake at
the FFT input when ``dmp_ready`` is high. The cell path accepts one cell that
it keeps every 8 cycles, so at most two cells are in flight, and ``fft_in_ready`` is low
whenever the output buffer could not take every cell in flight.

6 Floorplan and power
=====================

6.1 Outline
-----------

The outline is a rectangle derived from the synthesized netlist at a
starting utilization of 48%, counted as the area of standard cells and macros
over the core area at the floorplan, and a width to height of 1.25:1. The
layout settings hold the cell area and derive the die and core from it, and
the floorplan prints the outline that its own netlist would give, so the
derivation can be repeated. The outline of release 3.0 is derived from the
netlist of commit 753374c, the RTL with its full function, as shown in the
following table.

=============================== ======================== ==================================================
Quantity                        Value                    Derivation
=============================== ======================== ==================================================
Standard-cell area              495,141 um2              synthesis of commit 753374c
Macro area                      3,064,279 um2            2 x 455.3 x 446.46 + 8 x 683.1 x 416.54
                                                         + 2 x 479.78 x 397.5
Core area needed                7,415,459 um2            (cells + macros) / 0.48
Core height                     2,437.12 um (896 rows)   sqrt(core area / 1.25) = 2,435.65 um, rounded up
                                                         to whole 2.72 um rows
Core width                      3,044.74 um (6,619       1.25 x 2,435.65 um, rounded up to whole 0.46 um
                                sites)                   sites
Margins                         10.12 um, 10.88 um       10 um rounded up to 22 sites and 4 rows
Die                             3,064.98 x 2,458.88 um   core plus margins, 7,536,418 um2, under the
                                                         specification's die-area ceiling of 7,590,000 um2
Top row of macros               2,804.6 um               455.3 + 3 x 683.1 + 5 x 60 um channels
=============================== ======================== ==================================================

The RTL of release 3.0 is frozen at commit f8edad5, after its benches passed
and the first layouts called for no change to it. After commit 753374c the
RTL changed only in checks that synthesis removes, so the netlist of the
frozen RTL has the same 40,445 cells and cell area. The die of
3,064.98 x 2,458.88 um (7,536,418 um2) is fixed from then on.

The core is 1.2493:1 and the die 1.2465:1, and the utilization at the
floorplan is 47.97%. The early netlist of commit 5e2c2cd (496,407 um2 of
cells) gave a core one site wider, on which the first layouts were made. The
top row fits the core width with 239 um to spare once each macro is snapped
to the site grid.

Release 4.0 keeps the outline and die of release 3.0 and its pin table
(section 6.3), so its abstract has the same size and pins. Its pipeline
registers and the logic sized for 10 ns raise the cell area, and the
utilization at the floorplan must stay inside the band of 47.5% to 50% that
the floorplan check holds.

The RTL of release 4.0 is frozen at commit 01f5509, after its benches passed
at 10 ns and its first layout met timing. The netlist of the frozen RTL has
45,381 cells and 522,437 um2 of standard cells (495,141 um2 in release 3.0),
so the utilization at the fixed outline is 48.34% against the 48% of the
outline's derivation, inside the band.

6.2 Macro placement
-------------------

The macros follow the data flow. The P1 delay lines and guard windows of each
branch stand on the west edge near the sample pins, branch A above the middle
and branch B mirrored below it. The aligners stand on the north edge under the
FFT output pins. The first two pilot stores of each branch stand in one column
on the east edge, branch A above and branch B below, with the cell path and
the combiner between them and the demapper pins at mid-height. The third
store of each branch stands west of its second store, with a band of rows
between their channels, so the three stores of a branch lie within about
1.2 mm of each other and of the branch's window logic.

Every read-data pin (``dout1``) must have register sites within 120 um, so
that the read data reach their capture registers unbuffered within the
macros' 27.56 fF output limit. A read face that looks across one channel at
another macro has none. The corner macro of each column (``u_p1_a``,
``u_p1_b``, ``u_pilot_a/u_store0``, ``u_pilot_b/u_store0``) therefore reads
toward the die edge, and stands a band of 40 um of placeable rows further in
than one channel, so that its capture registers fit between its channel and
the core edge. The macro below it in the column reads toward the middle. The
third store of branch A would cover the read face of the B aligner if it
stood one channel below the top row. It stands lower by the same band (43.1
um once its top is snapped to the grid below), which holds the registers of
the aligner's read data. The third store of branch B stands level with its
second store, since no macro reads across its south face. Every read-data
pin then has a register site within 62 um. The sites alone do not keep the
placer from leaving a capture register far from its pin, where design repair
would buffer the pin. After the first placement each capture register is
therefore moved to the row just outside the channel in front of its pin,
before the scan chains are stitched by location, and global placement holds
it there. Every read-data pin in use then drives its capture register
directly (``runs/closure_3_0.rst``).

Every macro edge with pins in use keeps a channel of at least 60 um, the die
side included, and the channels carry soft placement blockages so that the
placer leaves them to the router. The top edge of each macro stands 0.8 um
above a multiple of 6.9 um, where columns of these macros routed cleanly on
this kit. The east column leaves 432 um between the second stores (312 um
placeable) and 403 um between the third stores (283 um placeable). Of the
531 um that an east column of stores with one channel between them would
leave, the bands at the die edges take 80 um and the snapping of the tops
19 um. The middle region is still wider than release 2.0's 377 um. In the
layout of commit dbe8bbc the placed timing of the combiner (ideal clocks,
ss) has its worst path at +0.49 ns, against -0.05 ns in the placement of
release 2.0, and global routing overflows one gcell edge by one track, as in
release 2.0.

Each macro has its read port along the north edge and up the east edge in
R0, and its write port up the west edge and along the west half of the south
edge, so the two clock pins (``clk1`` and ``clk0``) sit at opposite corners.
Every macro keeps its read data toward the logic or its band of rows, which
leaves two orientations for each. Of those, the one is taken that sets both
clock pins on edges facing placeable rows. In release 2.0 every write clock
pin stood in a corner closed by the die edge and a neighbouring macro, far
from any register, so its gated clock chain started near the root and ran up
to 3.4 mm. The orientations are listed in the following table.

================================== ====== ==================== =========================== ==========================
Macro                              Turn   Read data face       Read clock pin              Write clock pin
================================== ====== ==================== =========================== ==========================
``u_p1_a/u_delay_line/u_macro``    MY     north, to the band   west edge, top              east edge, bottom
``u_gi_a/u_window/u_macro``        R180   south                south edge, west end        east edge, top
``u_p1_b/u_delay_line/u_macro``    R180   south, to the band   west edge, bottom           east edge, top
``u_gi_b/u_window/u_macro``        MY     north                north edge, west end        east edge, bottom
``u_align_a/u_delay_line/u_macro`` R180   south                south edge, west end        east edge, top
``u_align_b/u_delay_line/u_macro`` R180   south                south edge, west end        east edge, top
``u_pilot_a/u_store0/u_macro``     R0     north, to the band   north edge, east end        west edge, bottom
``u_pilot_a/u_store1/u_macro``     MX     south                south edge, east end        west edge, top
``u_pilot_a/u_store2/u_macro``     R180   south                south edge, west end        north edge, east end
``u_pilot_b/u_store1/u_macro``     R0     north                north edge, east end        west edge, bottom
``u_pilot_b/u_store0/u_macro``     MX     south, to the band   south edge, east end        west edge, top
``u_pilot_b/u_store2/u_macro``     MY     north                north edge, west end        south edge, east end
================================== ====== ==================== =========================== ==========================

Every write clock pin faces placeable rows. The read clock pins of the west
column and of the corner stores stand at the die side, where the band holds
only the capture registers, so their chains are the longest (section 9.2).
The third stores face their read ports toward the window logic of their
branch, which lies toward the middle and the west. The gap between the third
and second stores of branch A carries the FFT input bus, whose pins stand
above it, the read data of the first store and the write addresses of the
stores. With one channel there, global routing overflowed in that gap, so
the gap holds two channels and a band of rows.

6.3 Pins
--------

The ports stand on the edges of their interfaces: samples west, FFT output and
input north, demapper east, and configuration, clocks, resets and test ports
south. Signal pins are on met3 on the west and east edges and on met2 on the
north and south edges. They were placed by interface and edge for release
1.0 and kept from release 1.1 to 2.0. Release 3.0 keeps each pin's edge,
layer and order by interface and places it along the longer edges. Each run
of adjacent pins (pins less than 5 um apart) keeps its pitch, and its centre
moves in proportion to the length of its edge, snapped to a track of its
layer. Each rectangle keeps its size and its distance to the die edge. Both
edges grow by 5.9%, so the FFT output pins stay over the aligners, the FFT
input pins over the gap east of them, and the sample and demapper pins at
mid-height.

``scripts/pin_table.py`` wrote the pins of the first layout of release 3.0
placed so into ``flow/pins_release_3_0.tsv``, from which the floorplan now
places every signal pin on its layer and rectangle. ``scripts/check_pins.py``
holds the placed DEF and the hand-off abstract to that table, and with
``--order`` holds the edge, direction, layer, size and order along the edge
of every signal pin to the table of release 1.1,
``flow/pins_release_1_1.tsv``. Release 4.0 places its pins from the table of
release 3.0 unchanged.

6.4 Power grid
--------------

The grid uses met1 rails, met4 straps over the standard-cell areas and met5
straps over the whole block. The met4 supply pins of each macro (``vccd1``,
``vssd1``) are joined to the met5 straps. The block's supply pins are its met5
straps. Signals are routed on met1 to met4 only, so met5 stays free for the
chip above the grid. The static IR drop limit of 3% per rail (54 mV at the
typical corner) belongs to this level alone. Each macro is taken as 5 mW, 60 mW
for the twelve, as the requirements estimate.

6.5 Cell count
--------------

The requirements plan about 37,000 cells. The first synthesis gave 36,464
cells with two frequency-interpolation taps (``FI_TAPS`` = 2, the top's
default), against 39,954 with four, so two taps were chosen as nearest the
plan. The netlist of commit 981b532 holds 40,614 cells and ten macros, 9.8%
above the plan, for the reasons listed in the following table. No cell was
added to reach a size, and none of these functions can be left out.

=================================== ============ ==================================================
Change                              Cells        Reason
=================================== ============ ==================================================
First synthesis, two taps           36,464       commit 848615f
Fixes of the second review          about 3,600  stored-estimate rotators of both pilot estimators,
                                                 the hold of P2 symbol 0, the FIFO reset handshake
                                                 (design review, section 2)
Frame PN table                      573          2,624-chip table and tag bit, from 40,041 cells
                                                 at commit 456c53a
Netlist of commit 981b532           40,614       synthesis, of which 8,846 registers
Offset read-back of release 1.1     -148         40,466 cells, synthesis of the RTL of release 1.1
Gates of release 2.0                73           20 port gates, 10 write-issued registers and 17
                                                 register group gates (section 4.3), 40,539 cells
                                                 of which 8,856 registers
Third pilot stores of release 3.0   about 150    two wrappers of 41 cells and 3 gates each, the 3:1
                                                 read selects and the 12-bit grid index, 40,676
                                                 cells at commit 5f734ba against 40,529 for the RTL
                                                 of release 2.0 in the same synthesis
=================================== ============ ==================================================

The plan estimated about 400 cells for the third stores. The synthesis of
the same RTL repeats exactly, but it moves by up to about 250 cells when
unrelated RTL or constraints change, so differences of a few tens of cells
in one unit are not significant. The netlist at the RTL freeze of release 3.0
(section 6.1) holds 40,445 cells and twelve macros.

The largest units are the two P1 detectors (4,639 and 4,646 cells), the two
derotators (4,047 and 3,978) and the combiner (3,266). Tap, fill and decap
cells are not counted.

6.6 Clock trees
---------------

Each clock is built as one tree from its port, with a skew bound of 0.1 ns
given to the tree builder. The clock gates of the pipeline enables and of
the SRAM ports are leaves of the ``clk_core`` tree, and each gate drives a
tree of its own. In ``shift`` both clocks form one synchronous pair, so every
path from the sample domain to the core domain has a hold check there. The
``clk_sample`` tree has 484 registers and the ``clk_core`` tree 8,664, so
the core tree is built about 2.7 ns deeper at ss. Hold repair then made up
that difference on every sample-to-core path of ``shift``, mostly the FIFO
words into ``u_nco_*`` and ``u_p1_*``, with chains of up to 15 buffers that
lengthened the functional paths through the same gates. This is also the
cause of the rise of release 2.0's hold buffers from 1,339 to 1,726 once
``test_mode`` was held in the layout. From release 4.0 the clock-tree stage
therefore puts ``clkbuf_2`` cells at the root of the ``clk_sample`` tree
until its mean register latency at ss on the placement estimate matches that
of ``clk_core``.

The latencies and spreads of the release layout are listed in the following
table, from the route stage's report (``final_clocks.txt``, late arrival at
ss and early at ff, derates included). The gated spread is that of the mean
latencies of a unit's gated trees.

================================== ============== ==============
Figure                             ss             ff
================================== ============== ==============
Mean latency, ``clk_core``         6.241 ns       2.215 ns
Mean latency, ``clk_sample``       7.030 ns       2.376 ns
Core minus sample                  -0.790 ns      -0.161 ns
Combiner, gated spread             0.099 ns       0.023 ns
Worst gated spread of a unit       0.335 ns       0.140 ns
                                   (``u_p1_a``)
================================== ============== ==============

The combiner's gates ``u_stage6_gate`` to ``u_stage8_gate`` lie within
0.099 ns of each other at ss, against 0.343 ns between ``u_stage6_gate`` and
``u_stage7_gate`` in release 3.0. The balance of the two trees is struck on
the placement estimate, and the core tree comes out shorter on the extracted
wires, so the sample tree ends later at ss. That favours the many
sample-to-core paths, and the few core-to-sample paths (Gray read pointers,
scan inputs) take their hold buffers. The spreads inside units grow between
the clock-tree stage and routing, because the trees are not balanced again
on the routed wires.

The layout stages close against different parasitics. Placement and the
clock-tree stage use the placement estimate, global routing the
global-route estimate, and detailed routing and the repair stage the
router's extraction with the platform's rules, one model for both corners.
Sign-off extracts each corner with the kit's rules. On the release layout
the repair stage reads +0.17 ns of setup at ss and sign-off +0.167 ns. On
the rebuilt layout of release 3.0 the global-route estimate before repair
read +0.52 ns, the routed block +0.75 ns and sign-off +0.831 ns, so the
estimates before detailed routing read pessimistic and the routed figure is
the one that sign-off confirms.

6.7 Spare cells
---------------

From release 4.1 the layout carries spare cells, so that a later change of
function can be made in the metal and via masks alone. In release 4.4 they
stand in 111 groups. The placement stage first makes the cells of global
placement legal, so that every register is measured where it stays, and
then creates the groups on a grid of 15 x 12 points at a pitch of about
203 um over the core. A point that falls on a macro keep-out moves to the
nearest free place within half a pitch, and one under a macro or in a
channel too narrow for a group is dropped. In release 4.4, 109 points are
kept and two groups are added where a register was still more than 145 um
from a group, both in macro channels. Detailed placement then makes the groups legal, three rows of
about 16 um each. Each group holds the
cells of the following table, with their areas in um2.

=================== ============================ ======== ==========================================
Instance            Cell                         Area     Pins
=================== ============================ ======== ==========================================
``spare_N_tie``     ``conb_1``                   3.75     ``LO`` drives ``spare_N_low``, ``HI``
                                                          drives ``spare_N_high``
``spare_N_inv0/1``  ``inv_4``, two               12.51    input low
``spare_N_nand2``   ``nand2_2``                  6.26     inputs low
``spare_N_nor2``    ``nor2_2``                   6.26     inputs low
``spare_N_and2``    ``and2_2``                   7.51     inputs low
``spare_N_or2``     ``or2_2``                    6.26     inputs low
``spare_N_xor2``    ``xor2_2``                   16.27    inputs low
``spare_N_mux2``    ``mux2_2``                   11.26    inputs low
``spare_N_buf``     ``buf_4``                    7.51     input low
``spare_N_diode``   ``diode_2``                  2.50     open
``spare_N_flop``    ``sdfrtp_2``                 32.53    ``CLK``, ``D``, ``SCD``, ``SCE`` low,
                                                          ``RESET_B`` high
Group                                            112.6
=================== ============================ ======== ==========================================

Every spare input is tied in metal to its group's tie cell and every output
is open, so a spare changes state never and a change can take it with the
metal and via masks alone. The drives of 2 and 4 can drive a few hundred
micrometres of met2 and met3 at ss. The flip-flop is a scan cell with an
asynchronous reset, clocked by the tie net, so it stays off the clock tree
and out of the chains, which are stitched before placement. The logic
spares, the tie cells and the tie nets are marked dont_touch, so that no
repair step resizes, removes or rewires them. The flip-flops are left free
until the clock tree is built, because the tree builder stops on a
dont_touch register, and are marked dont_touch after it, since timing
repair would otherwise take them down to ``sdfrtp_1``. Every later stage
checks that each group is whole and tied.

The floorplan check (``make check-floorplan``) holds the placed block to the
bounds of the following table, and fails on a placement with one group
removed or one spare input left open. The figures are those of the layout
of release 4.4 (111 groups and 143.3 um in release 4.3, 113 groups and
141.6 um in release 4.2, 114 groups and 145.1 um in the base of release
4.1).

=================================== ================== =============== ================
Figure                              Bound              Placed          Routed
=================================== ================== =============== ================
Groups                              80 to 130          111             111
Spare area                          n/a                12,499 um2      12,499 um2
Share of the standard-cell area     1.5 to 3 %         2.04 %          1.93 %
Farthest register from a group      150 um             141.6 um        141.6 um
=================================== ================== =============== ================

The bound of 150 um is half the diagonal of the 203 um grid with 5 um for
the group's own extent, so that a late fix needs no wire much longer than a
register's own nets. The spare cells raise the utilization of the core from
49.92 % to 50.00 % of its area with the macros in release 4.1, which leaves
the outline of release 4.0 unchanged.

7 Budgets and margins
=====================

The main budgets follow from the clocks and the port delays of section 2.4 as
shown in the following table. Where the grades differ, the 100 MHz figure is
given first.

=============================== ================ =========================================
Budget                          Value            Derivation
=============================== ================ =========================================
Line rate                       8.75 cycles      4 x 21.875 ns / 10 ns, or 4 x 27.34 ns /
                                                 12.5 ns, per sample
Unit capacity                   8 cycles         one sample pair or cell per 8 cycles
fft_out_ready to skid select    5.62, 7.12 ns    10 - 4.0 - 0.38 ns, 12.5 - 5.0 - 0.38 ns
dmp_ready to skid select        4.62, 5.87 ns    10 - 5.0 - 0.38 ns, 12.5 - 6.25 - 0.38 ns
cfg_out_ready to skid select    2.72, 5.22 ns    10 - 6.9 - 0.38 ns, 12.5 - 6.9 - 0.38 ns
Cell latency                    10 cycles        10 used in release 4.0, where the
                                                 combiner's branch sum takes the spare
                                                 cycle, and 9 in release 3.0 (section 4.7)
Pilot store                     2,560 points     8+8 bits, two a word, two 512 x 32 and one
                                                 256 x 32 macro
Largest grid served             2,273 points     8K PP1
Guard window                    8,192 samples    two sign bits a sample, 16 a word, 512 words
Hold buffers                    8 % of cell area requirements
=============================== ================ =========================================

7.1 Pipeline of the 100 MHz grade
---------------------------------

The first run of release 4.0 synthesized and placed the RTL of release 3.0 at
10 ns (``runs/first_4_0.rst``). Only the configuration unit missed, on the
path from ``cfg_out_ready``, and 1,013 register endpoints lay within 1 ns of
their clock. The RTL was then changed in the four places listed in the
following table, and no unit took a stage that its 8-cycle schedule did not
have free, except the combiner, which takes the one spare cycle of the cell
path. The slacks are at ss with ideal clocks after placement (``make place``),
before the change in the first run and after it at commit 1ed76ca.

=================== ==================================================== ============ ============
Unit                Change                                               Before       After
=================== ==================================================== ============ ============
``dcf_combiner``    pair sums of the product halves in a new stage 7     +0.17 ns     +0.33 ns
                    (``pair_a``, ``pair_b``), per-branch products in
                    stage 8 (``branch_a``, ``branch_b``, the waiting
                    entry), branch sum, scaling and saturation in
                    stage 9
``dcf_combiner``    ``dmp_ready`` selects one of two prepared cells as   -0.02 ns     +1.35 ns
                    the last multiplexer ahead of ``out_cell``           (routed)
``dcf_cfg``         output word through its own clock gate               -0.43 ns     +1.12 ns
                    (``u_word_gate``), ``cfg_out_ready`` selects the
                    next valid and skid flags only
``dcf_fft_out``     both next states of the port registers prepared,     n/a          +0.95 ns
                    ``fft_out_ready`` as the last multiplexer, the
                    second entry loads every arriving pair
``dcf_p1_detect``   energies of taps A and D summed in stage 4           +0.16 ns     +0.47 ns
                    (``leaving_energy``), where both are held
=================== ==================================================== ============ ============

The cell path therefore takes 10 cycles, one more than in release 3.0, and
the cycle table of section 4.7 gives its steps. Throughput, the sample
schedules and every port's cycle behaviour are unchanged, which the locked
top-level testbench checks. The clock gate of ``u_cfg/u_word_gate`` is
enabled by ``cfg_out_ready``, so the port budget of 2.72 ns also binds its
clock-gating check. The enables of the 24 SRAM port gates cannot be cut by a
register, and they met their clock-gating checks by at least 2.49 ns at
placement and 1.53 ns after routing in the first run.

7.2 Hold margins
----------------

The layout repairs hold on its own timing, which is not sign-off's. Detailed
routing and the repair stage read the router's extraction with one model
for both corners, global routing reads the global-route estimate, and the
clock-tree stage the placement estimate. Each stage's hold margin is set
from the measured difference between its figure and the next stage's, and
the last from the difference to sign-off. The differences were measured on
the 200 endpoints with the least hold slack at ff in functional mode, on
the layout of release 4.0, with ``make compare-hold``, as listed in the
following table.

=============================================== ========= ========= =========
Difference at ff                                Mean      95 %      Largest
=============================================== ========= ========= =========
Router's extraction minus sign-off              +0.013 ns +0.034 ns +0.053 ns
Global-route estimate minus router's extraction +0.003 ns +0.046 ns +0.058 ns
Placement estimate minus global-route estimate  +0.051 ns +0.104 ns +0.152 ns
=============================================== ========= ========= =========

The margins are derived in the following table. The repair stage takes the
largest difference to sign-off and 0.03 ns for a later metal-only ECO, which
can mend hold only with spare buffers. The global-route stage adds the 95 %
figure of its estimate's difference, and the repair stage mends the rest.
The clock-tree stage takes the same margin as global routing, because the
placement estimate differs most on a few paths whose clocks it times
differently, and global routing repairs those.

=================== ========== ================================================
Stage               Margin     Derivation
=================== ========== ================================================
Repair (eco)        0.085 ns   0.053 + 0.03 ns
Global route        0.13 ns    0.085 + 0.046 ns
Clock tree          0.13 ns    as global route
=================== ========== ================================================

On the base of release 4.1 the router's extraction read hold within
0.057 ns of sign-off, and sign-off's hold at ff rose from +0.036 ns in
release 4.0 to +0.079 ns, with hold buffers at 1.29 % of the cell area.

8 Cell list
===========

The approved list is derived at build time by ``scripts/cell_list.py`` from the
installed sky130_fd_sc_hd views, by removal alone. It removes every 4-input
NAND and NOR, every cell with a four-high series stack (found from each cell's
function and transistor netlist, so AND4, OR4 and the non-inverting four-high
AO and OA cells go too), the lowest drive strength of each logic function
(inverters, buffers, tie cells and sequential cells are kept), every delay cell
and the flow's standing exclusions. Tap, fill and decap cells stay. The same
list is applied as dont-use to synthesis and to every layout step that adds or
resizes cells, and ``scripts/check_cell_list.py`` counts every instance of a
netlist or DEF against it.

9 Power
=======

9.1 Power by group
------------------

Power is taken from the sign-off power check: the routed netlist with its
extracted parasitics at tt 1.80 V 25 C, and the activity of the workload run
of the top-level testbench. The groups are those of that check, whose clock
group holds the tree's buffers and every clock gate. The groups of release
1.1, of each step of release 2.0 and of release 3.0 are listed in the
following table, in mW.

=============================== ============= ============== ============== ==============
Group                           Release 1.1   Macro clocks   Release 2.0    Release 3.0
=============================== ============= ============== ============== ==============
Macros, fixed estimate          50.0          50.0           50.0           60.0
Macros, Liberty model           41.5          3.55           3.55           3.57
Clock tree and clock gates      10.3          9.80           7.52           7.48
Registers                       11.1          11.16          5.75           5.80
Combinational                   3.9           3.85           3.76           4.07
Total                           116.8         78.36          70.57          80.92
=============================== ============= ============== ============== ==============

The fixed figure is the 5 mW per macro that the specification's limits add
for IR drop, whatever the activity. Every macro figure is an estimate. The
kit gives the macros a typical timing view with no power view of its own,
and the Liberty model charges an unselected clock edge as much as a selected
one, so it overstates both the cost of release 1.1 and the saving of the
macro clock gates. The column "Macro clocks" is the layout with the port
gates of section 4.2 alone (commit 1deb895), and "Release 2.0" adds the
gated groups of section 4.3 (commit 2c8900f, whose layout the runs of
release 2.0 rebuilt byte for byte). "Release 3.0" is the layout of commit
172a2f6 in its record run. The two added macros bring 10 mW of fixed
estimate, and the workload run does not reach ``u_store2``, so the Liberty
model charges those macros only for their stopped ports. The rest of the
block changes by 0.33 mW on a die 12% larger: the clock group draws
0.04 mW less, the registers 0.05 mW more and the combinational group
0.31 mW more. The causes were not separated. The power goal of
release 3.0 was 84 mW (DR-32): the 70.57 mW of release 2.0, 10 mW for the
two macros, about 2 mW for the added logic, wire and clock tree, and 1.4 mW
of margin. That of release 4.0 is given in section 9.4.

9.2 Macro clock gates
---------------------

Each of the 24 port gates is a ``sky130_fd_sc_hd__sdlclkp_2`` inside its
wrapper. Its latch is open while its clock is low, so the enable must settle
before the gate's clock rises. The enable is a port select, which comes from
the unit's registers through at most a few gates, or'ed with the issued
register, and it has the whole cycle less the gate's early clock.

The clock-tree stage takes every port gate off the clock net before the tree
is built. Once the tree stands, each gate is clocked from a tree net a few
buffer levels above the registers, the net of that height nearest its macro
pin, and placed at that net's driver, and ``clkbuf_16`` buffers at most
300 um apart carry the gated clock to the macro pin. The gate and its
buffers take the place of as many tree levels as they have cells, so the
macro pin sees about the latency of the registers that launch the macro's
address, data and select. The chain starts at the lowest height from which
the 300 um spacing is met. Where no height up to 8 meets it, the chain
starts at the nearest net from which the macro pin comes at most two
buffers later than the registers, and hold repair covers the difference.
The buffers stand after the gate, so that they stop with the macro clock. A
chain ahead of the gate would give the same latency at the macro pin and a
later clock at the gate, which the enable does not need, and its buffers
would switch in every cycle.

In release 2.0 the write pins faced away from the logic, and each chain
climbed the tree from the leaf nearest its pin, so the write chains started
near the root and ran up to 3.4 mm with 12 buffers. With the orientations of
section 6.2 and the chain source above, the write chains of the layout of
commit dbe8bbc are at most 0.60 mm long, at ``u_align_a``, and 19 of the 24
chains are under 0.9 mm. The longest chain is 1.75 mm with 6 buffers, at
the read port of ``u_p1_a``, whose read clock pin stands at the die side.
The chains of the third stores run 0.16 to 0.38 mm. In the layout of
commit 172a2f6, where the capture registers stand at their macro pins, the
write chains are at most 0.89 mm (``u_align_b``) and the longest chain is
1.05 mm with 4 buffers, at the read port of ``u_gi_b``. A long chain also costs
the enable path, because the gate stands at the chain's source, away from
the select logic at the macro. Before repair the worst setup path of the
clock-tree stage can end at such a gate.

The timing at the gates and macros on the layout of commit 2c8900f is listed
in the following table. The enable slack is from OpenSTA on the sign-off
parasitics at ss. The other figures are from the flow's final report
(``build/layout/reports/final_sram_clocks.txt``), on the flow's own
extraction.

=================================== ============ =========================================
Check                               Worst slack  Path
=================================== ============ =========================================
Gate enable, setup at ss            +4.34 ns     select of ``u_align_b`` read port
Macro address, data, select, hold   +0.231 ns    ``u_pilot_b/write_grid`` to the
at ff                                            ``u_pilot_b/u_store0`` write port
Read data to capture register, ss   +4.22 ns     ``u_pilot_b/u_store1`` to ``rd_data[5]``
Macro clock pin slew, ss            0.136 ns     ``u_p1_a`` read port (highest)
=================================== ============ =========================================

The gate of the earliest chain is clocked about 2.9 ns ahead of the
registers that launch its enable, which the enable meets with more than 4 ns
to spare.

On the layout of commit 172a2f6 of release 3.0 the same report gives the
figures in the following table. The gate enables were not timed apart on
that layout. They are among the paths of the sign-off timing check, which
passed.

=================================== ============ =========================================
Check                               Worst slack  Path
=================================== ============ =========================================
Macro address, data, select, hold   +0.154 ns    ``u_gi_a/sign_shift[26]`` to the
at ff                                            ``u_gi_a/u_window`` write port
Read data to capture register, ss   +4.556 ns    ``u_p1_b/u_delay_line`` to ``rd_data[5]``
Macro clock pin slew, ss            0.130 ns     ``u_pilot_a/u_store2`` read port (highest)
=================================== ============ =========================================

9.3 Logic power
---------------

After the macro clocks, the registers of the units drew 11.16 mW,
most of it at the clock pins of registers on the free-running clock that
load once a sample, a cell or an event. The gated groups of section 4.3 took
that share to 5.75 mW and the clock tree, whose buffers below the new gates
now stop, from 9.80 to 7.52 mW. The synthesized netlist of release 2.0
holds 40,539 cells, 8,856 of them registers, against 40,466 for the RTL of
release 1.1.

The clock tree was then the largest logic share. Most of it is the free
tree, which reaches the gates and about 750 ungated registers across the die.
Leaf buffers without ``clkbuf_16`` broke the clock slew limit, and a cluster
diameter of 300 um in place of 150 um saved 0.21 mW for 29 ps of setup, 7 ps
of hold and 169 more hold buffers, so it was not kept. The runs are recorded
in ``runs/power_2_0.rst``.

9.4 Power goal of release 4.0
-----------------------------

The power goal of release 4.0 is 89 mW in the workload run at tt, in
``signoff/dcf.toml``. The workload run is the workload case of the bench of
release 4.0, with both clocks at the periods of the 100 MHz grade. The goal
is derived from the figures of release 3.0 in section 9.1, as shown in the
following table. The dynamic part is taken to scale with the clock, because
the workload case of release 4.0 has the same activity in each core cycle.

====================================== ============ ======================================
Part                                   Power        Derivation
====================================== ============ ======================================
Dynamic power of release 3.0 at 80 MHz 20.92 mW     80.92 mW less the fixed 60 mW
                                                    (3.57 + 7.48 + 5.80 + 4.07 mW)
Same at 100 MHz                        26.15 mW     20.92 mW x 100 / 80
Fixed macro estimate                   60.0 mW      5 mW for each of the twelve macros
Pipeline registers and their clock     about 1.5 mW
Logic upsized for 10 ns                about 0.5 mW
Margin                                 0.85 mW
Goal                                   89 mW        26.15 + 60.0 + 1.5 + 0.5 + 0.85 mW
====================================== ============ ======================================

Every macro figure is an estimate, as in release 3.0.

The layout of release 4.0 draws 88.09 mW in that run (commit 1e947c8,
``runs/signoff.csv``), 0.91 mW under the goal. Its groups are listed in the
following table against release 3.0 scaled to 100 MHz, in mW.

=============================== ============== ============== ==============
Group                           Release 3.0    Release 3.0 at Release 4.0
                                               100 MHz
=============================== ============== ============== ==============
Macros, fixed estimate          60.0           60.0           60.0
Macros, Liberty model           3.57           4.46           4.42
Clock tree and clock gates      7.48           9.35           11.30
Registers                       5.80           7.25           7.23
Combinational                   4.07           5.09           5.14
Total                           80.92          86.15          88.09
=============================== ============== ============== ==============

The registers and the logic draw what the scaling gives, the pipeline
registers and the upsizing included. The clock tree draws 1.95 mW more. Its
skew bound of 0.1 ns inserts about 0.5 ns more buffering at ss, and the
``clk_sample`` tree carries the root buffers of section 6.6. The causes were
not separated further.

10 Metal-only ECO of release 4.1
================================

Release 4.1 answers every read of the configuration port. A read of an
address from 8 to 15 takes a read-queue entry like any other read and is
answered in its turn with its address and the data word 0x0000, and it
still raises ``bad_packet`` (``doc/interface.rst``, section 5.2). Release
4.1 made the change on the routed base of section 6.7 by rewiring spare
gates in the metal and via masks alone. Release 4.2 has the change in its
RTL, model, cases and benches and builds its layout anew, so the ECO below
is no longer part of the build or of CI. Its patch
``eco/unknown_read_response.patch``, its table, its stages and its
configuration ``signoff/dcf_eco2.toml`` stay in the tree as the method for a
later metal-only change, and ``make eco`` runs them at commit cbf468a, the
commit of release 4.1. The rest of this section describes that ECO as
release 4.1 made it.

10.1 The change in the netlist
------------------------------

In the RTL the change touches three terms of ``dcf_cfg``: ``read_header``
loses its ``readable`` term, ``header_bad`` is raised for a read header
that is not readable, and the status bits of the read multiplexer's
``default`` arm are forced to 0 above address 7. The gates of the change
are not counted from the RTL but from the netlists. ``scripts/eco_map.py``
simulates the configuration unit of the base's synthesized netlist and that
of the patched RTL on 65,536 random vectors of its inputs and registers,
and lists the registers whose next state differs: 43 of them
(``cfg_in_ready``, ``queue_count``, both queue entries' addresses and
values). No register of the patched synthesis is missing from the base.
Synthesis kept bit 3 of both queue entries' addresses, which release 4.0
never loads with a 1, because registers keep their names and values, but
it dropped its load term. No spare flip-flop is therefore needed.

The change is made by the eight spare gates of the following table
(``eco/cfg_read_response.tsv``). The same script applies the table to the
base's netlist and finds every register and output pin of the unit equal
to the patched synthesis on the same vectors, and it fails on a table whose
entry 1 loads address bit 2 (``tests/cases/eco/wrong_select.sed``). The
proof is sign-off's equivalence check of the ECO's routed netlist against
the patched synthesis.

=============== ======== ============================================= ===============================
Gate            Kind     Inputs                                        Output
=============== ======== ============================================= ===============================
read_opcode     or2      ``word_data[14]``, ``word_data[15]``          new net
read_or         or2      ``_0096_`` (header not taken), read_opcode    new net
read_nor        nor2     read_or, ``word_data[12]``                    new net
read_nand       nand2    ``word_data[13]``, read_nor                   ``_0099_``, read header
                                                                       inverted, without the
                                                                       ``readable`` term
status_or       or2      ``_0010_``, ``_0109_`` (address decode)       new net
status_nor      nor2     status_or, ``word_data[11]``                  ``_0139_``, status arm for
                                                                       addresses below 8
entry0_mux      mux2     ``_0323_`` (held or shifted bit), address     D of ``queue_address[0][3]``
                         bit 3, select ``_0314_`` (load of entry 0)
entry1_mux      mux2     ``queue_address[1][3]``, address bit 3,       ``_0364_``, D of
                         select ``_0257_`` (load of entry 1)           ``queue_address[1][3]``
=============== ======== ============================================= ===============================

The read header is rebuilt from the opcode registers and not from the
base's OR of bits 14 and 15, and entry 1 selects on the inverted hold
term, because both of those base nets run on met4, which a rerouted net
would change. The old drivers of ``_0099_``, ``_0139_`` and ``_0364_``
(``u_cfg/_0537_``, ``_0577_`` and ``_0796_``) are left in place without a
load, since removing them would change the base layers.

10.2 ECO stage
--------------

The ECO is the scripted stage ``make eco`` on the routed database of the
base that ``make`` builds from the committed files. Its steps are the
following.

1. ``flow/eco2_edit.tcl`` reads the base, reports the setup and hold slack
   of every path through a base net that the table names, at ss and ff on
   the router's extraction, and takes for each gate the free spare of its
   kind that adds the least wire: to the nearest pin of each net it reads,
   to the pins of the net it drives, and to the spares it shares a new net
   with, chosen twice in turn. It clears the spare's dont_touch, moves its
   inputs from the tie net to the functional nets, connects its output,
   disconnects the replaced drivers and removes the wiring of every
   touched net. It stops if a touched net has wiring on met4 or met5.
2. ``flow/eco_route.tcl`` reads that DEF in a session of its own, in which
   every other net becomes special with exactly its own shapes, so that
   the router can neither move a neighbour nor a clock trunk. It routes the
   touched nets on met1 to met3 and fails on a violation, an open net or an
   antenna violation. The router's own antenna cure is limited to bridges,
   because its diodes would replace fill cells.
3. ``flow/eco_splice.py`` puts the routed nets into the base's DEF and
   fails if any other net or line differs from the base.
4. ``flow/eco2_finish.tcl`` times the result on the router's extraction at
   both corners of both modes and fails on any setup, hold, slew,
   capacitance or fanout miss and on any antenna violation, since no
   repair may follow. ``scripts/eco_layers.py`` lists the wiring that
   changed by layer.

The spares taken, their distances and the slack of the touched nets before
and after the change are in ``runs/eco_2.rst``. No hold or antenna repair
was needed, so no spare buffer or diode was taken.

10.3 Sign-off of the ECO
------------------------

The ECO has its own configuration, ``signoff/dcf_eco2.toml``, with the
locked limits, the patched bench and the base's power goal. Its
``[frozen]`` table keeps the base's ports, pins, pin order, outline,
placement, base layers and clock tree, and holds met4, met5, via3 and via4
to the base's shapes. Its goals are no cell added, removed, moved or
resized, and at most 30 nets rerouted. Equivalence compares the ECO's
routed netlist with the patched synthesis, and the rtl check with the
patched RTL. The own checks run on the ECO's layout as on the base's, the
spare check with the spares that the ECO took.

11 Revision history
===================

The releases of the block are listed in the following table. Each is named by
its commit, since the repository holds no tags, and each is rebuilt from its
own commit by ``make signoff``.

======= =========== ==============================================================
Release Commit      Change
======= =========== ==============================================================
1.0     6ea8037     first release
1.1     507d063     ``OFFSET_A`` and ``OFFSET_B`` read-back at addresses 6 and 7,
                    made as an ECO on the routed database of release 1.0 (run
                    record ``runs/eco_1.rst``)
2.0     9173036     offset read-back in the RTL, gated macro clocks and lower
                    logic power, rebuilt from the RTL with the outline, pins and
                    targets of release 1.1
3.0     dd6acf7     PP1 in 8K served with a third pilot store per branch
                    (sections 4.2 and 4.7), RTL frozen at commit f8edad5, twelve
                    macros in a new outline (section 6.1), the pins of release
                    1.1 along its edges, power goal 84 mW
4.0     1e947c8     100 MHz grade for 10 MHz channels (``clk_core`` 10 ns,
                    ``clk_sample`` 21.875 ns) with the port delays of the grade,
                    the configuration delay kept at 6.9 ns, the combiner's
                    branch sum in its own cycle so that the cell path takes 10
                    cycles, the ready inputs as the last choice ahead of their
                    registers, a bench of cases derived from those of release
                    3.0, RTL frozen at commit 01f5509, clock trees balanced
                    between the two clocks, power goal 89 mW, and the function,
                    registers, ports, die and pins of release 3.0 (sections
                    2.4, 2.5, 6.1, 6.6, 7.1 and 9.4)
4.1     cbf468a     114 spare-cell groups in the layout of release 4.0 (the
                    base), hold margins derived from the measured gap to
                    sign-off, and a metal-only ECO on the routed base that
                    answers a read of addresses 8 to 15 with 0x0000 and
                    changes mcon, met1, via, met2, via2 and met3 alone
                    (sections 6.7, 7.2 and 10)
4.2     f29e757     the read of addresses 8 to 15 in the RTL, 8K pilots with
                    the reference from carrier 48 of the extended grid, the
                    FFT size and pilot pattern of each frame in its symbol
                    tags, P1 detectors that restart at a sample-domain reset,
                    and a new layout with 113 spare groups, legalized before
                    the groups are sought (sections 6.7 and 10, DVB-T2
                    figures 1.1, front end 4.5.6, framing 4.6.6 and 4.6.7,
                    cell path 4.7.1 and 4.7.6)
4.3     5a8d737     a P1 accepted while the padding of a symbol cut by a
                    sample reset is still held back by the port, the new
                    frame's load deferred to the last pad pair, zero takes of
                    the aligners, and a new layout with 111 spare groups
                    (sections 2.2 and 6.7, framing 4.6.3 to 4.6.7)
4.4     6cefbba     the cells of a void symbol taken every other cycle, a tag
                    FIFO of eight entries, and a new layout with 111 spare
                    groups (sections 2.1, 5 and 6.7, cell path 4.7.4, 4.7.6
                    and 4.7.7)
======= =========== ==============================================================

The offset read-back of release 1.1 is part of the RTL from release 2.0 on.
The registers are specified in ``doc/interface.rst``, sections 5.3 and 5.6.
