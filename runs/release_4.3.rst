=============================================
Run record: release 4.3, commit 5a8d737
=============================================

1 Runs
======

Release 4.3 is commit 5a8d737. It holds the repair of
``runs/repairs_4_3.rst``, by which a P1 found while a cut symbol is still
padded is accepted, and a layout built anew from that RTL with 111 spare
groups. The following runs decided it, each beside the project's locked
limits.

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
  commit 4dfb12c with an empty HOME: SIGNOFF PASS with 30 checks (record
  N/A), own checks passing, in 40 min 54 s. Its figures were committed to
  ``runs/signoff.csv`` as commit 5a8d737. Its final DEF equals that of a
  ``make gds THREADS=8`` build of the same RTL byte for byte.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit 5a8d737 with an empty HOME: SIGNOFF PASS with 31 checks (frozen,
  rebuilt and levels N/A, record 18 of 18), own checks passing, and the same
  final DEF, in 40 min 32 s. DRC took 2,132 s of it.
* ``make handoff THREADS=2`` on that ``make gds`` layout, every view check
  passing (``doc/integration.rst``, section 7.5).
* ``.ci/run`` in a clean clone of commit 5a8d737 with an empty HOME, while
  the release run used 8 other cores: all 28 parts passed in 17 min 1 s,
  the sign-off part in 472 s.

2 Results
=========

The figures of the record run are listed in the following table against
those of release 4.2.

============================== ================ ================
Figure                         Release 4.2      Release 4.3
============================== ================ ================
Setup at ss                    +0.220 ns        +0.300 ns
Hold at ss                     +0.425 ns        +0.389 ns
Hold at ff                     +0.081 ns        +0.088 ns
Power, workload at tt          87.35 mW         87.75 mW
Clock, registers, logic        10.53, 7.22,     10.98, 7.25,
                               5.17 mW          5.10 mW
Macros                         64.42 mW         64.42 mW
Hold buffers                   1.25 %           0.73 %
Instances                      434,155          434,484
Cell area                      652,722 um2      648,807 um2
Synthesized cells              45,563           45,714
Registers                      9,164            9,164
Wire length                    2.781 m          2.790 m
Global-route overflow          3 edges          5 edges
IR drop                        0.041 %          0.041 %
Coverage, lines and branches   98.4, 97.4 %     98.5, 97.4 %
Mutants, all and control       96.7, 85 %       96.7, 85 %
Spare groups, reach            113, 141.6 um    111, 143.3 um
============================== ================ ================

The worst setup path is now ``cfg_out_ready`` into the enable of
``u_cfg/u_word_gate`` (+0.300 ns), where release 4.2 had ``cfg_in_data[4]``
into ``u_cfg/word_data[4]`` at +0.220 ns. The worst hold path at ff is a
sample input port, ``smp_b_i[6]`` into ``u_fifo_b/port_i[6]`` (+0.088 ns).
The repair removes the register ``aborted`` and adds ``queued`` to the FFT
output unit, so the register count is unchanged, and synthesis gives 151
more cells. The placement differs from release 4.2's throughout, and the
clock tree draws 0.45 mW more and the hold buffers take 0.52 points less
of the cell area. The causes of these shifts were not separated. Power
leaves 1.25 mW to the goal of 89 mW.

3 Report lines
==============

The verdict and some check lines of the record run are the following::

    PASS  equiv        6 of 6 items passed, 121 s
    PASS  gatesim      24 of 24 items passed, 1770 s
    PASS  mutants      2 of 2 items passed, 1879 s
    PASS  drc          3 of 3 items passed, 2125 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcf: 30 passed; not applicable: frozen, rebuilt, levels, record
    scan shift: PASS, 8 chains
    four-state reset check: PASS, 5 control outputs known
    PASS  hold buffers          1074 cells, 4756 um2 of 648424 um2 cell area, 0.73 % (limit 8.0 %)
    own checks: PASS

The release run gave::

    PASS  equiv        6 of 6 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 1759 s
    PASS  drc          3 of 3 items passed, 2132 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels
    own checks: PASS

The twelve bench runs took 45 s in the bench check. With the extra bench the
record run caught 29 of 30 mutants over all modules and 18 of 20 in control
logic. At the release bars, which count the design's own bench alone, the
figures are 96.7 % and 85 %, with survivors 5, 95 and 98 named in the
report.

4 Not checked
=============

The SRAMs are black boxes in DRC and LVS, density was not checked, and
every figure through the SRAMs rests on their typical views. The ECO of
release 4.1 was not run again. The framing unit testbench is not part of
the sign-off run: its ``pad`` runs pass in ``make check-framing-pad``
(own checks and CI), and ``make check-framing-unit`` fails on the
four-state run of ``pad_2k_held_random`` (``runs/repairs_4_3.rst``).
