=============================================
Run record: release 4.1, commit cbf468a
=============================================

1 Runs
======

Release 4.1 is commit cbf468a (the repository holds no tag for it). It holds
the base, the layout of release 4.0 with 114 spare-cell groups
(``runs/base_4_1.rst``), and ECO 2 on that base (``runs/eco_2.rst``). The
following runs decided it, each beside the project's locked limits.

* ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` on commit 54957c0, which
  built the base and the ECO and ran both configurations: SIGNOFF PASS on
  the base with 30 checks and on the ECO with 31, the own checks passing on
  both layouts, and both directions of the change shown on the ECO's routed
  netlist. Its figures were committed to ``runs/signoff.csv`` as commit
  3ea0083. The base's run took 52 minutes and the ECO's 43.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit cbf468a, with an empty HOME, which builds the base and the ECO from
  the RTL and runs every check of both configurations with the release
  bars, the recorded figures included. SIGNOFF PASS on the base with 31
  checks and on the ECO with 32, the own checks passing on both layouts,
  and both directions of the change shown on the ECO's routed netlist. The
  run took 1 h 42 min, and the final DEFs of the base and of the ECO equal
  those of the record run byte for byte.
* ``make handoff THREADS=4`` on the ECO's layout of the record run, every
  view check passing (``doc/integration.rst``, section 7.5), and ``make
  eco-masks`` on the two GDS files of the same run.
* ``.ci/run`` in a clean clone of commit cbf468a with an empty HOME, while
  the release run used 8 other cores: all 30 parts passed in 21 min 47 s,
  the sign-off part (lock, design, bench, mutants, coverage) in 548 s.

2 Changes
=========

The changes against release 4.0 are listed in the following table.

=============================== ====================================================================
Change                          Effect
=============================== ====================================================================
Spare cells                     114 groups of a tie cell and eleven spares, 112.6 um2 each, 1.99 % of
                                the cell area, every register within 145.1 um (specification 6.7)
Hold margins                    0.085, 0.13 and 0.13 ns at the repair, global-route and clock-tree
                                stages, from the measured gap to sign-off (specification 7.2)
ECO 2                           a read of addresses 8 to 15 answered with 0x0000 in its turn, by
                                eight spare gates rewired on met1 to met3 (specification 10)
Patched bench and cases         ``eco/unknown_read_response.patch``: the model, the backpressure and
                                offset cases, and the configuration unit testbench
Own checks                      four-state reset on the routed netlist, spare check, reset domains
                                on the routed netlist
Wrapper checkers                the select-history assertions wait two edges, so the random-start
                                runs of the cell path testbench pass; the netlist is unchanged
CI                              coverage, the ECO's lock, design and bench, the mapping, the patched
                                unit bench, both directions and the cell path testbench
README                          short, with the open weaknesses in ``doc/known_issues.rst``
=============================== ====================================================================

3 Results
=========

The figures of the release run are listed in the following table against
those of release 4.0.

============================== ================ ================ ================
Figure                         Release 4.0      4.1 base         4.1 ECO
============================== ================ ================ ================
Setup at ss                    +0.167 ns        +0.327 ns        +0.335 ns
Hold at ss                     +0.295 ns        +0.407 ns        +0.407 ns
Hold at ff                     +0.036 ns        +0.079 ns        +0.079 ns
Power, workload at tt          88.09 mW         88.21 mW         88.23 mW
Clock, registers, logic        11.30, 7.23,     11.57, 7.21,     11.57, 7.22,
                               5.14 mW          5.01 mW          5.02 mW
Hold buffers                   1.80 %           1.29 %           1.29 %
Instances                      435,427          433,928          433,928
Cell area                      639,950 um2      645,946 um2      645,946 um2
Synthesized cells              45,369           45,369           45,550
Wire length                    2.744 m          2.696 m          2.699 m
IR drop                        0.041 %          0.041 %          0.041 %
Coverage, lines and branches   98.4, 97.3 %     98.4, 97.3 %     98.4, 97.3 %
Mutants, all and control       96.7, 85 %       96.7, 85 %       96.7, 85 %
============================== ================ ================ ================

The worst setup path of both layouts is ``cfg_in_data[4]`` into
``u_cfg/word_data[4]``, and the worst hold path at ff ``smp_a_valid`` into
``u_fifo_a/port_valid``. The ECO's synthesized cells are those of the
patched RTL, which the routed netlist of the ECO is proved equal to.

4 Report lines
==============

The verdicts and some check lines of the release run are the following,
the base first and the ECO second::

    PASS  equiv        6 of 6 items passed, 163 s
    PASS  slack        48 of 48 items passed, 248 s
    PASS  drc          3 of 3 items passed, 2798 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels
    scan shift: PASS, 8 chains
    four-state reset check: PASS, 5 control outputs known
    own checks: PASS

    PASS  equiv        6 of 6 items passed, 286 s
    PASS  frozen       11 of 11 items passed, 391 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf-eco2: 32 passed; not applicable: rebuilt, levels
    PASS  spares taken               8 spares of the ECO off their ties
    own checks: PASS
    PASS  build/eco/directions/locked_on_netlist/offset.log fails at: error: cfg_out: register 8 reads 0000, expected register 7 = fff7 (at 295315000)

At the release bars the extra bench does not count, so mutant 94 (a
read-issued register stuck at 1) survives with mutants 5, 95 and 98 on both
configurations, and control mutants reach 17 of 20. The bench runs took
55 s in the base's bench check and 70 s in the ECO's.

5 Not checked
=============

The SRAMs are black boxes in DRC and LVS, density was not checked, and
every figure through the SRAMs rests on their typical views. The stage's
use of spare buffers, inverter pairs, diodes and flip-flops has not run,
since no repair was needed (known issues, section 7).
