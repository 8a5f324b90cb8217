=============================================
Run record: release 3.0, commit dd6acf7
=============================================

1 Runs
======

Release 3.0 is commit dd6acf7 (the repository holds no tag for it). Three
runs from clean checkouts, each beside the project's locked limits and with
an empty HOME, decided it.

* A sign-off run of commit 172a2f6 with ``--record`` and every check but
  DRC, LVS, coverage, mutants, gatesim, rtl and faults, on the layout that
  ``make gds THREADS=8`` built. Every check that ran passed, and its figures
  were committed to ``runs/signoff.csv`` as commit dd6acf7. The run before
  it, on commit 08ef0bd, had failed the electrical and sdc checks
  (``closure_3_0.rst``).
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of commit dd6acf7,
  which builds the block from its RTL and runs every check with the release
  bars, the recorded figures included. SIGNOFF PASS with 31 checks, and the
  project's own checks passed. The run took 71 minutes.
* ``make handoff``, ``make check-handoff-cases`` and ``make
  compare-parasitics`` in the same checkout, on the same layout
  (``doc/integration.rst``, section 7.5).

2 Changes
=========

Release 3.0 is a derivative of release 2.0 that serves PP1 in 8K, whose grid
of 2,273 points exceeds the 2,048 that two 512 x 32 macros hold per branch.
The top-level testbench and its stimulus are no longer locked, since the
function changes, and the locked limits add the 32 x 256 macro and a
die-area ceiling of 7,590,000 um2. The changes against release 2.0 are
listed in the following table.

=============================== ====================================================================
Change                          Effect
=============================== ====================================================================
Third pilot store per branch    ``u_store2`` (256 x 32) behind ``dcf_sram_256x32``, macro select
                                g[11:10], 12-bit grid index and fill pointer, 3:1 read select in
                                rotator stage R (specification, section 4.7.3)
Configuration                   a ``MODE`` write of PP1 in 8K is taken; only a guard that the FFT
                                size does not serve is refused (interface, section 5)
Tests                           an 8K PP1 frame over all three stores in ``band_edge``, the cell path
                                unit case at the store boundaries, wrapper checks on a select
                                history of their own, two fault patches of the new wrapper and the
                                read-issued fault in the sign-off configuration
Outline and floorplan           die 3,064.98 x 2,458.88 um from the frozen netlist at 48% and
                                1.25:1, twelve macros placed and turned from the data flow, read
                                capture registers at their macro pins (specification, section 6)
Pins                            release 1.1's pins by name, edge, layer and order, placed along the
                                new edges from a table generated from the 3.0 layout
test_mode in the layout         held by case analysis as in sign-off, its buffer tree repaired
                                for slew and load
Power goal                      84 mW at most in ``signoff/dcf.toml``, 80.92 mW measured
=============================== ====================================================================

3 Results
=========

The lines below are from the report of the release run.

::

    PASS  bench        16 of 16 items passed, 218 s
            note: the runs took 87 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  electrical   19 of 19 items passed, 283 s
    PASS  slack        48 of 48 items passed, 289 s
    PASS  power        4 of 4 items passed, 1082 s
    PASS  ir           2 of 2 items passed, 1508 s
    PASS  lvs          12 of 12 items passed, 1937 s
    PASS  mutants      2 of 2 items passed, 2168 s
            note: survivor 94 (control): rtl/dcf_sram_512x32.sv:34: u_pilot_a.u_store1.read_issued stuck at 1
    PASS  rtl          7 of 7 items passed, 2378 s
            note: not a full proof: 777 of 27618 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 3806 s
    PASS  faults       5 of 5 items passed, 138 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=80.919 period_ns=12.5 setup_slack_ns=0.83064 hold_slack_ns=0.060777
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels

The figures of the release against release 2.0 are listed in the following
table.

=============================== ===================== =====================
Figure                          Release 2.0           Release 3.0
=============================== ===================== =====================
Power, workload, tt             70.57 mW              80.92 mW
Setup, func, ss                 +0.405 ns             +0.831 ns
Hold, func, ss                  +0.365 ns             +0.389 ns
Hold, func, ff                  +0.056 ns             +0.061 ns
Die area                        6,726,364 um2         7,536,418 um2
Cell area, routed               600,209 um2           625,565 um2
Wire length                     2,515,730 um          2,680,270 um
Static IR drop, worst rail      0.036 %               0.039 %
Registers on the 8 chains       8,856                 8,939
Routed instances, approved      389,123               430,943
Hold buffers                    1.23 %                1.78 %
Coverage, lines and branches    98.3 %, 97.2 %        98.4 %, 97.2 %
Mutants, all and control        93 %, 80 %            93 %, 85 %
=============================== ===================== =====================

4 Own checks
============

The project's own checks passed on the layout of the release run. The 8
chains shift with their 8,939 registers (1,117 or 1,118 each), no control
output is unknown after reset, hold buffers are 1.78% of the cell area,
every one of the 430,943 instances is approved, the reset domains hold, the
ideal checks pass, and every one of the 24 SRAM clock pins is driven through
its own gate. ``make handoff`` then built every view from the same layout,
and every check of the views passed (integration notes, section 7).

5 Worst paths
=============

The worst setup path in ``func`` at ss runs from ``u_gi_b/advance[0]`` to
``u_gi_b/corr_start[15]`` at +0.831 ns. The worst hold path at ff runs from
the port ``smp_b_i[3]`` to ``u_fifo_b/port_i[3]`` at +0.061 ns, and the worst
register-to-register hold path at ff from ``u_interp_a/sample_re_s4[11]``
to ``u_interp_a/cell_re[11]`` at +0.093 ns. The worst hold path at ss has
+0.389 ns. The worst recovery path, from ``u_rst_core/second_stage`` to
``u_align_a/read_pointer[4]``, has +1.155 ns at ss.

The path of release 2.0's worst setup slack, ``u_combiner/partial_a[0]`` to
``branch_a[16]``, has +1.277 ns. Its launch register is clocked at 5.038 ns
and its capture register at 4.526 ns (17.026 ns less the period), 0.512 ns
apart, of which 0.321 ns comes back as clock reconvergence pessimism. The
clock outputs of ``u_stage6_gate`` and ``u_stage7_gate`` are 0.343 ns apart,
and the trees below them 0.888 and 0.719 ns deep. Release 2.0 had 0.40 ns of
skew on that path, so the floorplan and tree of release 3.0 did not reduce
it. These combiner figures are from OpenSTA on the record run's parasitics
at ss.

6 Not checked
=============

The mutant check of the release counts the main bench only, so mutant 94,
which the extra bench catches, survives there. LVS treats the SRAM macros
as black boxes and checks them at their edges only. The static IR drop is fed over every met5 strap. No run was made at
transistor level.
