=============================================
Run record: release 4.4, commit 6cefbba
=============================================

1 Runs
======

Release 4.4 is commit 6cefbba. It holds the repair of
``runs/repairs_4_4.rst``, by which the cells of a void symbol are taken
every other cycle and the tag FIFO holds eight tags, and a layout built anew
from that RTL with 111 spare groups. The following runs decided it, each
beside the project's locked limits.

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
  commit 3091d86 with an empty HOME: SIGNOFF PASS with 30 checks (record
  N/A), own checks passing, in 42 min 15 s. Its figures were committed to
  ``runs/signoff.csv`` as commit 4e87a1e. Its final DEF equals that of a
  ``make gds THREADS=8`` build of the same RTL, and of the RTL of the
  release, whose sequencer differs by a comment, byte for byte.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit 4e87a1e with an empty HOME: SIGNOFF PASS with 31 checks (frozen,
  rebuilt and levels N/A, record 18 of 18), own checks passing, and the same
  final DEF, in 40 min 17 s. DRC took 2,039 s of it.
* ``.ci/run`` in a clean clone of commit 4e87a1e failed one of its 28 parts,
  ``check-extra-runs-case``, because ``tags_4_3.patch`` no longer applied to
  the sequencer after its FIFO comment was corrected. The patches were
  written again as commit 6cefbba, which changes nothing that ``make
  signoff`` reads.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit 6cefbba with an empty HOME: SIGNOFF PASS with 31 checks (frozen,
  rebuilt and levels N/A, record 18 of 18), own checks passing, and the same
  final DEF, in 39 min 53 s. DRC took 1,995 s of it.
* ``.ci/run`` in a clean clone of commit 6cefbba with an empty HOME, while
  the release runs used 8 other cores: all 28 parts passed in 21 min 20 s,
  the sign-off part in 567 s, over the aim of 20 minutes.
* ``make handoff THREADS=2`` on that ``make gds`` layout, every view check
  passing (``doc/integration.rst``, section 7.5).

2 Results
=========

The figures of the record run are listed in the following table against
those of release 4.3.

============================== ================ ================
Figure                         Release 4.3      Release 4.4
============================== ================ ================
Setup at ss                    +0.300 ns        +0.180 ns
Hold at ss                     +0.389 ns        +0.378 ns
Hold at ff                     +0.088 ns        +0.095 ns
Power, workload at tt          87.75 mW         87.33 mW
Clock, registers, logic        10.98, 7.25,     10.62, 7.22,
                               5.10 mW          5.07 mW
Macros                         64.42 mW         64.42 mW
Hold buffers                   0.73 %           1.32 %
Instances                      434,484          435,823
Cell area                      648,807 um2      648,147 um2
Synthesized cells              45,714           45,874
Registers                      9,164            9,229
Wire length                    2.790 m          2.791 m
Global-route overflow          5 edges          1 edge
IR drop                        0.041 %          0.041 %
Coverage, lines and branches   98.5, 97.4 %     98.4, 97.3 %
Mutants, all and control       96.7, 85 %       96.7, 85 %
Spare groups, reach            111, 143.3 um    111, 141.6 um
============================== ================ ================

The worst setup path is again ``cfg_out_ready`` into the enable of
``u_cfg/u_word_gate`` (+0.180 ns), ahead of the combiner's ``partial_b`` to
``pair_b`` (+0.215 ns). The worst hold path at ff is now a ``shift`` path,
``u_fifo_a/g_leader.core_up`` into the first stage of its synchronizer
(+0.095 ns), and in ``func`` the sample input ``smp_b_q[9]`` into
``u_fifo_b/port_q[9]`` (+0.100 ns). The repair adds four tag entries of 17
bits and a count bit and removes the two pointers, 65 registers in all, and
synthesis gives 160 more cells. The placement differs from release 4.3's
throughout, and the hold buffers take 0.59 points more of the cell area.
The causes of these shifts were not separated. Power leaves 1.67 mW to the
goal of 89 mW.

3 Report lines
==============

The verdict and some check lines of the record run are the following::

    PASS  equiv        6 of 6 items passed, 104 s
    PASS  gatesim      24 of 24 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1870 s
    PASS  drc          3 of 3 items passed, 2129 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcf: 30 passed; not applicable: frozen, rebuilt, levels, record
    scan shift: PASS, 8 chains
    four-state reset check: PASS, 5 control outputs known
    PASS  hold buffers          1919 cells, 8569 um2 of 647741 um2 cell area, 1.32 % (limit 8.0 %)
    own checks: PASS

The release run of commit 6cefbba gave::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1995 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels
    own checks: PASS

The twelve bench runs took 51 s in the bench check of the record run, 61 s
in the release run of commit 4e87a1e beside CI and 48 s in that of commit
6cefbba. With the extra bench the record run
caught 29 of 30 mutants over all modules and 18 of 20 in control logic. At
the release bars, which count the design's own bench alone, the figures are
96.7 % and 85 %, with survivors 5, 95 and 98 named in the report.

4 Not checked
=============

The SRAMs are black boxes in DRC and LVS, density was not checked, and
every figure through the SRAMs rests on their typical views. The ECO of
release 4.1 was not run again. The cell path unit testbench is not part of
the sign-off run: its 28 runs pass in ``make check-cell-path-unit`` (CI).
``make check-framing-unit`` still fails on the four-state run of
``pad_2k_held_random`` (known issues, 4.12), and was not run for this
release.
