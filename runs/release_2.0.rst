=============================================
Run record: release 2.0, commit 9173036
=============================================

1 Runs
======

Release 2.0 is commit 9173036 (the repository holds no tag for it). Three
runs from clean checkouts, each beside the project's locked limits and with
an empty HOME, decided it.

* ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit ec0b28f, which
  built the block from its RTL and wrote the figures of ``runs/signoff.csv``
  (committed as 9173036). SIGNOFF PASS with 30 checks, and the project's
  own checks passed.
* ``make handoff``, ``make check-handoff-cases`` and ``make
  compare-parasitics`` in the same checkout, on the same layout. Every check
  passed (``doc/integration.rst``, section 7.5).
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of commit 9173036,
  which runs every check with the release bars, the record of the first run
  included. SIGNOFF PASS with 31 checks, and the project's own checks passed.
  The run took 74 minutes.

The final DEF of every run was byte for byte that of commit 2c8900f, whose
layout was the last one built while the power work was under way
(``power_2_0.rst``).

2 Changes
=========

Release 2.0 is built from its RTL, in which the offset read-back of release
1.1 is folded, so make builds the function of release 1.1 with no patch.
The outline, pins and pin order, clocks, modes, ports, latency, throughput
and limits are those of release 1.1, and the locked top-level testbench and
stimulus of release 1.1 judge it unchanged. The changes are listed in the
following table.

=============================== ====================================================================
Change                          Effect
=============================== ====================================================================
SRAM port clock gates           20 gates, each passing the edges of its port's selected cycles and
                                of the cycle after, with three assertions per port (specification,
                                sections 4.2 and 9.2)
Register group gates            17 groups that load once a sample, cell or event clocked through
                                gates of their own (specification, section 4.3)
Clock-tree stage                the SRAM chains start at the gates, and never bypass them
Pins                            placed from the table of release 1.1 and checked against it
Power goal                      78 mW at most in ``signoff/dcf.toml``, 70.57 mW measured
=============================== ====================================================================

The hand-off views are built by ``make handoff`` and listed in the
integration notes, section 7: the GDS with the SRAM layouts merged, the LEF
abstract, Liberty models of both modes at ss 1.60 V 100 C, tt 1.80 V 25 C
and ff 1.95 V -40 C, the routed netlist, SPEF at three RC corners and the
SDC of each mode. The cell-list script for the chip's other blocks is
``scripts/cell_list.py`` (integration notes, section 6).

3 Results
=========

The lines below are from the report of the release run.

::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  bench        16 of 16 items passed, 69 s
            note: the runs took 72 s in all; over 40 s makes gatesim and mutants slow
    PASS  power        4 of 4 items passed, 893 s
    PASS  gatesim      24 of 24 items passed, 1623 s
    PASS  lvs          11 of 11 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 2064 s
    PASS  drc          3 of 3 items passed, 3671 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 30 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=70.573 period_ns=12.5 setup_slack_ns=0.40455 hold_slack_ns=0.056403
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels

The figures of the release against release 1.1 are listed in the following
table.

=============================== ===================== =====================
Figure                          Release 1.1           Release 2.0
=============================== ===================== =====================
Power, workload, tt             116.8 mW              70.57 mW
Setup, func, ss                 +0.387 ns             +0.405 ns
Hold, func, ss                  +0.379 ns             +0.365 ns
Hold, func, ff                  +0.063 ns             +0.056 ns
Clock slew at tt                106 ps                107 ps
Port skew, clk_core             0.43 ns               0.18 ns
Hold buffers                    1.52 %                1.23 %
Static IR drop                  0.061 %               0.036 %
Cells, synthesis                40,466                40,539
Cells, sign-off size count      40,294                40,529
Cell area                       603,102 um2           600,209 um2
Coverage, lines and branches    98.4 %, 97.7 %        98.3 %, 97.2 %
Mutants, all and control        28 of 30, 16 of 20    28 of 30, 16 of 20
=============================== ===================== =====================

The power by group is in the specification, section 9.1. Every macro figure
is an estimate, since the macros' Liberty model charges an unselected clock
edge as much as a selected one and overstates what the gates save there.

4 Worst paths
=============

The worst setup path of release 1.1 ran from ``u_combiner/partial_a[144]``
to ``u_combiner/branch_a[58]`` at +0.387 ns, through 0.33 ns of skew between
the combiner's gated trees ``u_stage6_gate`` and ``u_stage7_gate``. In
release 2.0 the same path has +0.508 ns. Its launch register is clocked at
4.231 ns below ``u_stage6_gate`` and its capture register at 3.834 ns below
``u_stage7_gate`` (ss, sign-off parasitics), so the new tree gives it 0.40
ns of skew, of which 0.26 ns comes back as clock reconvergence pessimism.
The worst setup path of release 2.0 is the neighbouring one from
``partial_a[0]`` to ``branch_a[16]``, +0.405 ns between the same two gates.
The tree did not reduce that skew: the gain in slack comes from the data
paths. Hold is met by +0.056 ns at ff in both modes and by +0.365 ns at ss.

5 Own checks
============

On the same layout all 8 chains shifted, 1,107 registers each (8,856 scan
registers, none on no chain or on two), 13 control outputs were known after
reset, hold buffers were 1.23% of the cell area, every one of the 389,123
instances of the routed DEF and netlist is on the approved list, no
asynchronous reset comes from another clock domain, every ideal check
passed, and every SRAM clock pin is driven through its own gate, which the
register tree clocks.

6 Not checked, and open
=======================

The bench's processor time grew by about 10% against release 1.1, which
the known-issues document lists as an open item with its measurement. The rtl check proved
26,474 of 27,251 compare points and ran the rest on 20,000 random cycles.
DRC, LVS and IR drop rest on the kit's SRAM layouts and the limits' fixed
5 mW per macro. No transistor-level run of the SRAM bit cell was made for
the trailing-edge rule.
