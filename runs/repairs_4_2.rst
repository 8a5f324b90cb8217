=====================================================
Run record: repairs of release 4.2
=====================================================

1 Faults
========

Three faults of release 4.1 were seen at its ports with legal input, and
release 4.2 mends them in the RTL. Release 4.1's ECO change, the response to
a read of an address from 8 to 15, was first moved from its patch into the
RTL, model and cases (commit 16b3ef7). That RTL is the one before the
repairs in this record.

The 8K pilots took the reference sequence w(k) from carrier 0 of the normal
carrier grid. The standard defines it on the grid of the extended carrier
mode, so carrier k of the normal 8K mode takes w(k + 48). The model and the
case generator followed the RTL, so no case showed it. The cell sequencer
now starts its reference register at 11'h37f in 8K, the state 48 steps
after all ones, chosen from the size of the tag popped in the same cycle.

The symbol tag carried a one-bit configuration generation, and the cell
sequencer loaded the FFT size and pilot pattern from the configuration in
force when a tag of a new generation reached it. An FFT engine late enough
to return a symbol after the next P1, or a frame whose only symbol a sample
reset made void, let a frame be combined with another frame's
configuration. The tag now carries the size and pattern that the FFT output
unit latched at the frame start, and the cell sequencer takes them from
every kept tag and clears the pilot store when either changes.

The P1 detectors kept their delay-line fill count, sums, energies, hold,
candidate and vector sequence across a reset of the sample domain, so a P1
formed before the gap was reported just after the restart, started a frame
of whatever followed, and the real P1 fell inside that frame. Both
detectors now clear all of these while ``sample_in_reset`` is high, and hold
``p1_found`` low. The review of the repair (DR-55) added the vector
sequence and ``p1_found`` to the clear, for a reset shorter than the
sequence.

2 Results before and after
==========================

Each test was run on the RTL of commit 16b3ef7 and on the repaired RTL, with
the results of the following table. Unit runs are those of ``make
check-cell-path-unit`` and ``make check-front-end-unit``, and top-level runs
read the locked testbench with the regenerated cases at 10 ns. Where the
unit testbench's tag differs between the two RTLs, the run on commit 16b3ef7
used a scratch copy of the testbench that drives ``frame_cfg`` at each P1
and tags the generation instead of the size and pattern.

============================= ===================================================== ========
Test                          Commit 16b3ef7                                        Repaired
============================= ===================================================== ========
band_edge, top level          12,510 errors, the first at demapper cell 18          passes
                              (carrier 18 of P2 symbol 0, both parts of the
                              wrong sign)
cell path unit, sign_8k       51,397 errors of 68,170 cells, the first at carrier   passes
                              18 (``got 191 002``, expected ``e6f ffe``)
cfg_alias, top level          948 errors, all in P2 symbol 1 of the third frame,    passes
                              the first at demapper cell 17,053
cell path unit, late          22,070 errors with the 8K start alone mended, the     passes
                              first at carrier 0 of frame 0's data symbol, which
                              was combined with PP5
p1_cut, top level             6,722 errors, the first at pair 18,432 (a frame of    passes
                              the noise sent, the real frame lost)
p1_cut_inside, top level      6,541 errors, the first at pair 18,432                passes
front-end unit, p1_cut        branch B P1 at index 8,990 from taps that reach       passes
                              before the gap at 8,796
front-end unit, p1_cut_inside branch A P1 at index 8,696 from taps that reach       passes
                              before the gap at 8,648
front-end unit,               branch A P1 at index 8,696 from taps that reach       passes
p1_cut_vector                 before the gap at 8,720
============================= ===================================================== ========

Copies of the repaired detector with one clear removed fail as follows: the
hold and candidate, sum, energy or fill-count clear each fail the three
front-end unit runs, the vector clear fails p1_cut_vector, and the energy
clear also fails both top-level runs. A copy of the FFT output unit with the
tag's pilot field tied to 0 fails the framing unit testbench. A copy of the
model without the 8K offset fails the five 8K ideal-channel cases by 5.7 to
8.0 dB.

The twelve runs of the locked testbench pass on the repaired RTL with the
regenerated cases, of which only band_edge changed. ``make
check-extra-runs-case`` keeps the top-level failures in CI: it puts the
generation tag and the detectors without a restart back into copies of the
RTL, where cfg_alias, p1_cut and p1_cut_inside fail as in the table. The
8K start of release 4.1 is a fault patch of the sign-off configuration,
which band_edge fails.

3 Synthesis and placement
=========================

Synthesized alone at 10 ns, ``dcf_cell_seq`` went from 2,196 to 2,190 cells
and from 574 to 589 registers, and ``dcf_p1_detect`` from 4,996 to 5,080
cells with 858 registers, both before any repair. The block's limits of
Kmax, the last grid point and the window shift now come from the held
configuration, which none of them needs at carrier 0, so the tag FIFO's
read does not reach their compares.

The first placement of the RTL of commit 16b3ef7 stopped in the spare stage:
global placement left ``u_align_a/read_pointer[1]`` over the A aligner at
(788.0, 2177.3) um, 284.7 um from the nearest group, where no free place lay
within 150 um. Legalization would have moved it above the macro. The
placement stage now legalizes the cells before the spare groups are sought,
so every register is measured where it stays. The stage then placed 113
groups, 4 of them added for reach, with the farthest register 142.8 um from
a group on that RTL and 141.6 um on the repaired RTL.

4 Not run or open
=================

The late FFT engine is tested only in the cell path unit testbench, whose
tags come from the model and not from the FFT output unit, because the
locked testbench's engine has a fixed delay. The framing unit testbench
cannot tell the latched size and pattern from the live configuration,
because the configuration never changes within a frame there. No run
sweeps a reset of one sample period across the 20 cycles around a
declaration, as the review proposed. The three added top-level runs take 7
to 15 s each, because every FFT size spends about 16,900 samples in P2
symbols before its first data symbol.
