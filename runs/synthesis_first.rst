===============================
Run record: first synthesis
===============================

1 Runs
======

The units were synthesized one at a time as their own tops
(``make synth-units``), and each netlist was proved equal to its RTL
(``make equiv-units``). The run was made at commit 76e9a32 on the working tree,
in which ``dcf_cell_seq``, ``dcf_pilot_est``, ``dcf_freq_interp``,
``dcf_combiner`` and the edits to ``dcf_fft_out`` were not yet committed. Each
unit ran at the slow corner (ss, 1.60 V, 100 C) against a 12.5 ns clock on its
``clk`` port (``constraints/dcf_unit.sdc``), with no port budgets, the SRAM
macros from their typical view and every cell of the dont-use list barred.
``FI_TAPS`` was 4.

The results are listed in the following table. The slack is that of the
synthesis estimate of the layout. Timing through the SRAM macros rests on their
typical-only view, so these figures are estimates.

================ ======= ========= ============ ==============
Unit             Cells   Registers Slack (ns)   Equivalence
================ ======= ========= ============ ==============
dcf_smp_fifo     484     257       +7.33        proved
dcf_pacer        65      20        +4.91        proved
dcf_p1_detect    4,585   847       +0.04        proved
dcf_cfo_cordic   1,637   338       +0.01        proved
dcf_nco_derot    3,725   1,018     +0.002       proved
dcf_gi_corr      1,719   370       +0.04        proved
dcf_aligner      196     80        +0.20        proved
dcf_fft_out      974     234       +0.04        proved
dcf_cell_seq     1,352   350       +0.13        proved
dcf_pilot_est    895     240       +0.03        proved
dcf_freq_interp  2,866   547       +0.12        proved
dcf_combiner     3,162   559       +0.03        proved
dcf_cfg          586     193       +2.78        proved
================ ======= ========= ============ ==============

With two copies of each branch unit, the units add up to about 38,400 cells,
against the 37,000 of the requirements. The frequency interpolator alone gave
1,447, 2,866, 4,249 and 5,596 cells at 2, 4, 6 and 8 taps, so each tap moves
the block by about 1,400 cells over both branches, before the cell sequencer's
share. Every unit netlist passed the approved-list check.

2 Synthesis of the top
======================

``make synth`` on the complete top (commit b08504e, ``FI_TAPS`` 4) gave
39,954 cells, 8,702 of them registers, with the ten SRAM macros among them. The
estimate met 12.5 ns with 0.08 ns to spare. The latest path runs between two
iterations of the rotation CORDIC of ``u_nco_b``, and the path from
``fft_out_ready`` into the skid stage of ``dcf_fft_out`` had 1.97 ns to spare.
Synthesis took 27 s on 4 threads. Every instance passed the approved-list
check, and the proof against the RTL passed in 71 s with the ten macros
compared at their pins. On the first, unfinished top (27,422 cells, the cell
path not yet joined) ``make check-equiv-mutant`` turned one NAND into a NOR,
and the proof then failed, as it must.

The cells of each unit instance (``build/synth/cells_by_unit.txt``) are listed
in the following table.

================== ================ ============== =======
Instance           Module           Cells (a / b)  Macros
================== ================ ============== =======
u_fifo_a/b         dcf_smp_fifo     489 / 486      0
u_pacer            dcf_pacer        76             0
u_p1_a/b           dcf_p1_detect    4,638 / 4,606  1 each
u_cfo_a/b          dcf_cfo_cordic   1,645 / 1,631  0
u_nco_a/b          dcf_nco_derot    3,992 / 4,004  0
u_gi_a/b           dcf_gi_corr      1,840 / 1,835  1 each
u_align_a/b        dcf_aligner      201 / 208      1 each
u_fft_out          dcf_fft_out      994            0
u_cell_seq         dcf_cell_seq     1,378          0
u_pilot_a/b        dcf_pilot_est    987 / 984      2 each
u_interp_a/b       dcf_freq_interp  2,978 / 3,063  0
u_combiner         dcf_combiner     3,247          0
u_cfg              dcf_cfg          622            0
u_rst_core/sample  dcf_reset_sync   3 each         0
================== ================ ============== =======

The same top was synthesized with other tap counts, giving the cell totals in
the following table (macros included).

======= ======= ========= ===========
FI_TAPS Cells   Registers Slack (ns)
======= ======= ========= ===========
2       36,464  8,200     +0.04
4       39,954  8,702     +0.08
6       43,339  9,166     +0.13
======= ======= ========= ===========

Two taps come nearest the 37,000 cells of the requirements (536 below), and
four taps lie 2,954 above, so the top was set to two taps. At two taps
``make synth check-cells equiv`` passed (36,464 cells, slack +0.04 ns, proof
about 70 s), and so did ``make early`` (48 s).

The early sign-off run (``make early``: lock, sdc, constrained, exceptions)
passed on the 4-tap netlist in 55 s, with 24,296 timed endpoints and 8
exceptions. An earlier run on a stand-in top under ``build/`` had failed the
exceptions check, because the two core-to-sample crossing bounds matched no
path there. The real sample FIFO returns its read pointer to the sample side,
and both bounds match paths.

3 Faults found and fixed
========================

The following faults were found in these runs and fixed in the scripts.

=========================================== ===========================================================
Fault                                       Fix
=========================================== ===========================================================
The sample FIFO proof ended without an      The unit jobs list ``clk_sample`` as a second clock where
answer, as its job named only ``clk``       the unit has one, and the proof then passes
The approved-list check failed the pilot    Module names with a dollar sign are read, and the test
estimator on a kept module variant          cases hold such a variant
(``dcf_clock_gate$1``) that it took for an
unknown cell
In the layout constraints, the reset ports  The layout constraints time the reset ports like the test
were only bounded, so the removal checks    ports, so the layout repairs them, while the functional
that shift mode makes through the reset     sign-off mode keeps the bound
bypass would not be repaired
=========================================== ===========================================================

4 Placed netlist
================

The netlist written by the first placement of the complete top
(``build/layout/placed.v``, after scan swap and stitching, 8,093 scan
flip-flops) was proved equal to the RTL by ``make equiv-placed`` in 104 s, with
``scan_en`` held at 0 and ``scan_out`` taken off both designs. The placed DEF
(``build/layout/5_place.def``, 95,704 instances with taps and repair buffers)
passed the approved-list check (``make check-cells
CHECKED=build/layout/5_place.def``).

5 Not run
=========

The routed netlist has not been counted against the approved list, and no
sign-off run beyond the early checks was made.
