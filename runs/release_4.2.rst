=============================================
Run record: release 4.2, commit f29e757
=============================================

1 Runs
======

Release 4.2 is commit f29e757. It holds the read response of release 4.1 in
its RTL, the three repairs of ``runs/repairs_4_2.rst`` and a new layout with
113 spare groups. The following runs decided it, each beside the project's
locked limits.

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
  commit a6fe9e1 with an empty HOME: SIGNOFF PASS with 30 checks (record
  N/A), own checks passing. Its figures were committed to
  ``runs/signoff.csv`` as commit f29e757. Its final DEF equals that of a
  ``make gds THREADS=4`` build of the same commit byte for byte.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit f29e757 with an empty HOME: SIGNOFF PASS with 31 checks (frozen,
  rebuilt and levels N/A, record 18 of 18), own checks passing, and the same
  final DEF. DRC took 4,375 s of the run on a loaded machine.
* ``make handoff THREADS=4`` on the same layout, every view check passing
  (``doc/integration.rst``, section 7.5).
* ``.ci/run`` in a clean clone of commit f29e757 with an empty HOME, while
  the release run used 8 other cores: all 25 parts passed in 35 min 28 s.

2 Results
=========

The figures of the release run are listed in the following table against
those of release 4.1.

============================== ================ ================
Figure                         4.1 base         Release 4.2
============================== ================ ================
Setup at ss                    +0.327 ns        +0.220 ns
Hold at ss                     +0.407 ns        +0.425 ns
Hold at ff                     +0.079 ns        +0.081 ns
Power, workload at tt          88.21 mW         87.35 mW
Clock, registers, logic        11.57, 7.21,     10.53, 7.22,
                               5.01 mW          5.17 mW
Macros                         64.42 mW         64.42 mW
Hold buffers                   1.29 %           1.25 %
Instances                      433,928          434,155
Cell area                      645,946 um2      652,722 um2
Synthesized cells              45,369           45,563
Wire length                    2.696 m          2.781 m
IR drop                        0.041 %          0.041 %
Coverage, lines and branches   98.4, 97.3 %     98.4, 97.4 %
Mutants, all and control       96.7, 85 %       96.7, 85 %
============================== ================ ================

The worst setup path is still ``cfg_in_data[4]`` into ``u_cfg/word_data[4]``
and the worst hold path at ff ``smp_a_valid`` into ``u_fifo_a/port_valid``.
Setup lost 0.107 ns on that port path with the new placement, and the clock
tree draws 1.04 mW less. The causes were not separated.

3 Report lines
==============

The verdict and some check lines of the release run are the following::

    PASS  equiv        6 of 6 items passed, 212 s
    PASS  drc          3 of 3 items passed, 4375 s
    PASS  mutants      2 of 2 items passed, 2489 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels
    scan shift: PASS, 8 chains
    four-state reset check: PASS, 5 control outputs known
    PASS  hold buffers          1775 cells, 8157 um2 of 652329 um2 cell area, 1.25 % (limit 8.0 %)
    PASS  p1_cut_inside
    own checks: PASS

The bench runs took 85 s in the release run's bench check. At the release
bars mutants 5, 94, 95 and 98 survive, as in release 4.1.

4 Not checked
=============

The SRAMs are black boxes in DRC and LVS, density was not checked, and
every figure through the SRAMs rests on their typical views. The ECO of
release 4.1 was not run again.
