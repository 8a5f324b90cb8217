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

The block is one flat level on sky130hd with the approved cell list, clocked at
80 MHz. It holds ten SRAM macros. The signal format follows ETSI EN 302 755,
*Frame structure channel coding and modulation for a second generation digital
terrestrial television broadcasting system (DVB-T2)*, which is cited below by
clause.

The figures below are typed in from that standard where a unit or a test needs
them.

.. include:: units/dvbt2.rst

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks, asynchronous to each other in functional mode. They
are listed in the following table.

========== ========= ============ =========== ===========================================
Clock      Period    Setup unc.   Hold unc.   Use
========== ========= ============ =========== ===========================================
clk_core   12.5 ns   0.38 ns      0.05 ns     every unit after the sample FIFOs
clk_sample 27.34 ns  0.8 ns       0.05 ns     sample capture, write side of sample FIFOs
========== ========= ============ =========== ===========================================

A sample arrives on every fourth ``clk_sample`` edge for each branch, so the
line rate is one sample per 8.75 core cycles. Every unit takes one sample pair
and one cell at most every 8 core cycles. The sample pacer never pops a pair
sooner than 8 cycles after the previous one, so a unit may spend up to 8 cycles
on one sample.

2.2 Resets
----------

Each domain has an active-low reset port, ``rst_core_n`` and ``rst_sample_n``.
Each is asserted asynchronously and released through a two-stage synchronizer
(``dcf_reset_sync``) in its own domain. With ``test_mode`` high the internal
reset follows its port directly.

A reset of the sample domain alone empties both sample FIFOs. The core side
sees the sample domain in reset, pads the symbol in progress at the FFT output
to its full length, tags it void and restarts acquisition at the next P1. The
cell path drops the cells of a void symbol and restarts its frame count at the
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
synchronizers, holds every SRAM select inactive and lets ``scan_en`` enable
every clock gate. Full scan uses 8 chains, stitched in the layout. A chain that
passes from one clock domain to the other does so through a lock-up latch.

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
Cell sequencer         dcf_cell_seq    u_cell_seq
Pilot estimator        dcf_pilot_est   u_pilot_a, u_pilot_b     u_store0, u_store1 (dcf_sram_512x32)
Frequency interpolator dcf_freq_interp u_interp_a, u_interp_b
Combiner               dcf_combiner    u_combiner
Configuration unit     dcf_cfg         u_cfg
====================== =============== ======================== ====================================

Inside each SRAM wrapper the kit macro is instance ``u_macro``.

4.2 Memory wrappers
-------------------

Each wrapper holds one 1RW+1R kit macro. Port 0 is used for writes and port 1
for reads. The wrapper ports are listed in the following table.

============ ===== ===========================================================
Port         Dir.  Function
============ ===== ===========================================================
clk          in    core clock, to both macro clock pins
test_mode    in    holds both selects inactive
wr_en        in    write enable
wr_addr      in    write address
wr_data      in    write data
wr_mask      in    byte write mask (dcf_sram_512x32 only)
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

4.3 Clock gates
---------------

Every register group that loads only with a sample or cell strobe is clocked
through ``dcf_clock_gate`` (enable, ``scan_en``), which holds a kit
integrated clock gate with a test enable.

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
the FFT input when ``dmp_ready`` is high. The cell path accepts one cell every
8 cycles, so at most two cells are in flight, and ``fft_in_ready`` is low
whenever the output buffer could not take every cell in flight.
