===========================================
 Release 4.0: RTL cuts for the 10 ns clock
===========================================

1 Cuts
======

The first run (``first_4_0.rst``) left one unit failing at placement, the
configuration unit on the path from ``cfg_out_ready``, and the combiner's
branch sum with 8.97 ns of logic. The RTL was changed in five commits, each
measured with ``make place THREADS=4`` at ss with ideal clocks and
placement parasitics, and each kept only with its unit testbench passing.
The slacks before and after are listed in the following table.

=========== ========================================= ==================== ============ ============
Commit      Change                                    Endpoint             Before       After
=========== ========================================= ==================== ============ ============
74b339d     combiner: pair sums in a new stage 7,     ``pair_b``,          +0.17 ns     +0.33 ns
            per-branch products in stage 8, branch    ``branch_b``
            sum with scaling in stage 9; cell path    (``partial_b`` to
            10 cycles                                 ``branch_b`` before)
74b339d     combiner: ``dmp_ready`` selects one of    ``out_cell``         -0.02 ns     +1.35 ns
            two prepared cells                                             (routed)
07ed105     FFT output: ``fft_out_ready`` as the      tag counter of       n/a          +0.95 ns
            last multiplexer, second entry loads      ``u_cell_seq``
            every pair
eb4a45b     configuration: output word through        ``cfg_out_valid``,   -0.43 ns     +1.12 ns,
            ``u_word_gate``, ready selects two flags  word gate enable                  +1.29 ns
1ed76ca     P1 detector: energies of taps A and D     ``energy_change``    +0.16 ns     +0.47 ns
            summed in stage 4
=========== ========================================= ==================== ============ ============

After the five commits placement met with +0.22 ns (worst endpoint
``u_nco_b/g_iteration[12].next_y[17]``, a single add or subtract per CORDIC
stage, with nothing left to cut), and synthesis gave 45,550 cells with 9,143
registers. The synthesized netlist was proved equal to the RTL (``make
equiv``). The twelve top-level runs passed at 10 ns with the derived cases:
cell latency 10, cell interval 8.000 and sample interval 8.000 cycles.

2 What was not met
==================

The combiner's stages were meant to hold about 6.5 ns of logic each. The
synthesized stages still arrive at 8.5 to 8.8 ns, because synthesis builds
ripple chains of full adders wherever its estimate shows time to spare.
Each stage now holds one two-input addition, so the slack is met, but the
stages are not shorter in the netlist.

The cell path unit testbench passes 22 of its 24 runs at exactly 10 cycles.
Its two random-start runs fail on an assertion of the 512 x 32 wrapper at
the first falling edge, because the select-history registers of the wrapper
have no reset and start at random values. They failed in the same way on
the RTL of release 3.0, and they stay listed as misses.
