=============================================
Run record: release 1.0, commit 6ea8037
=============================================

1 Run
=====

Release 1.0 is commit 6ea8037 (the repository holds no tag for it). It holds the RTL, the flow
and the constraints of the sign-off run of commit 6e06d8f
(``closure_outline.rst``), the bench with the test-mode part and the frame
past symbol 64 in ``p1_exact``, the hand-off views of both modes and the
stages that depend on checksums of their inputs. A clean checkout of it,
beside the project's locked limits, was built and signed off with an empty
HOME by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which took 66
minutes, and ``make handoff THREADS=4`` then built and checked every view
from the same routed database in 5 minutes, without running a layout stage
again.

2 Results
=========

The sign-off command gave SIGNOFF PASS with 30 checks passed, the release
bars included, and the project's own checks passed. The lines below are
from the report of that run.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 55 s
    PASS  gatesim      24 of 24 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1076 s
    PASS  drc          3 of 3 items passed, 3672 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout is the one of commit 6e06d8f, byte for byte in its picture and
equal in every recorded figure, so ``runs/signoff.csv`` was kept as that run
wrote it and the record check passed against it. The figures that differ
from that run come from the bench, as listed in the following table.

=============================== ===================== =====================
Figure                          6e06d8f               6ea8037 (release)
=============================== ===================== =====================
Setup, func, ss                 +0.387 ns             +0.387 ns
Hold, func, ff                  +0.064 ns             +0.064 ns
Power, workload, tt             116.7 mW              116.7 mW
Coverage, lines and branches    98.3%, 97.3%          98.4%, 97.7%
Mutants, all and control        27 of 30, 15 of 20    28 of 30, 16 of 20
RTL compare points on random    784 of 27,195         240 of 27,195
cycles
Bench runs, sign-off check      35 s                  64 s
=============================== ===================== =====================

The own checks on the same layout: all 8 chains shifted (8,846 scan
registers, none on no chain or on two), 13 control outputs known after
reset, 1.52% hold buffers, every instance of the routed DEF and netlist on
the approved list, no asynchronous reset from another clock domain, and
every ideal check. The hand-off checks all passed: the abstract against the
routed DEF (271 pins, every signal pin on its edge and layer, met5 free
between the 92 strap shapes), both modes' models at three corners within
12 ps of underated flat timing, each SDC alone and without warnings, every
SPEF read back, and the GDS with the full SRAM layouts.

3 Not checked
=============

As for commit 6e06d8f: the SRAMs are black boxes to DRC and LVS, every figure
through them rests on their typical view, DRC did not check density, and the
shift mode was not searched for crossings. The bench runs took 64 s of
simulation in this run, over the 40 s for which the sign-off command plans
its gate-level and mutant checks, and both passed. No chip-level router has
read the abstract.
