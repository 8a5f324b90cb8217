=============================================
Run record: release 4.0, commit 1e947c8
=============================================

1 Runs
======

Release 4.0 is commit 1e947c8 (the repository holds no tag for it). The
following runs decided it, each beside the project's locked limits.

* ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in a clean checkout of
  commit 1455764, with an empty HOME. Every check passed but the antenna
  check, which failed on one net at an SRAM address pin (net2192 on met4 at
  ``u_pilot_a/u_store1/u_macro/addr1[1]``, ratio 5,250.8 against 400). The
  layout's own antenna check had passed it, because it credits the
  diffusion of the driving inverter to that pin and the sign-off check does
  not. The project's own checks passed. The layout of this run is that of
  commit 0d7b7c7, byte for byte, though it was built with 6 threads.
* Commit 29e4e4f gives every SRAM input pin with more than 12 um of met3 or
  met4 joined to it a buffer of its own in the repair stage (311 pins, the
  farthest buffer 9 um from its pin), and commit ba0187f holds the rule by
  an own check with a failing case. On that layout the sign-off command
  was run with ``--record`` and every layout check but DRC and LVS, and then
  with ``--record`` on the bench and size checks. Every check passed, and
  its figures were committed to ``runs/signoff.csv`` as commit 1e947c8.
* ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean checkout of
  commit 1e947c8, with an empty HOME, which builds the block from its RTL
  and runs every check with the release bars, the recorded figures
  included. SIGNOFF PASS with 31 checks, and the project's own checks
  passed. The run took 42 minutes, and its final DEF equals that of the
  record runs byte for byte.
* ``make handoff``, ``make check-handoff-cases`` and ``make
  compare-parasitics`` on the same layout (``doc/integration.rst``,
  section 7.5), and ``.ci/run`` in a clean clone of commit ba0187f, which
  passed all 22 parts in 721 s.

2 Changes
=========

Release 4.0 is the grade of release 3.0 for 10 MHz channels, whose line rate
of 11.43 Msps leaves the same 8.75 core cycles a sample at 100 MHz. The
locked limits set the functional clocks to 10 ns and 21.875 ns, the port
budgets of the grade and the die area of release 3.0, and the locked
top-level testbench is that of release 3.0. The changes against release 3.0
are listed in the following table.

=============================== ====================================================================
Change                          Effect
=============================== ====================================================================
Constraints                     ``clk_core`` 10 ns, ``clk_sample`` 21.875 ns, port delays of 9.84,
                                4.0, 5.0 and 6.9 ns, every functional maximum delay at 10 ns
Bench cases                     the twelve released cases with the sample clock of the grade, derived
                                by ``scripts/derive_cases.py`` into ``tests/cases/grade_100`` and
                                compared in CI (testbench cases, section 13)
Combiner                        one more stage: pair sums, per-branch products, then the branch sum
                                with scaling and saturation; the cell path takes 10 cycles
Ready inputs                    each of ``fft_out_ready``, ``dmp_ready`` and ``cfg_out_ready``
                                selects between prepared next states as the last choice; the
                                configuration unit's output word loads through a gate of its own
P1 detector                     energies of taps A and D summed one stage earlier
Layout constraints              ``scan_en`` held at its mode's value as in sign-off, the scan ports
                                bounded as in sign-off
Clock trees                     a skew bound of 0.1 ns, ``clk_sample`` delayed at its root to the
                                latency of ``clk_core``, which removed the long hold chains on the
                                shift paths between the trees (3,509 hold buffers to about 2,500)
Repair stage                    SRAM input pins with long met3 or met4 wiring get a buffer of
                                their own, for the antenna rule at the macro pins
Unit testbenches                10 ns core clock, reset 1 ns into the run, every address of each
                                SRAM wrapper
Power goal                      89 mW at most in ``signoff/dcf.toml``, 88.09 mW measured
=============================== ====================================================================

3 Results
=========

The lines below are from the report of the release run.

::

    PASS  antenna      1 of 1 items passed, 136 s
    PASS  bench        16 of 16 items passed, 140 s
        note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  electrical   19 of 19 items passed, 235 s
    PASS  slack        48 of 48 items passed, 243 s
    PASS  power        4 of 4 items passed, 776 s
    PASS  lvs          12 of 12 items passed, 1195 s
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  mutants      2 of 2 items passed, 1990 s
        note: survivor 94 (control): rtl/dcf_sram_512x32.sv:34: u_pilot_a.u_store1.read_issued stuck at 1
    PASS  rtl          7 of 7 items passed, 2147 s
        note: not a full proof: 243 of 28230 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  faults       5 of 5 items passed, 83 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=88.086 period_ns=10 setup_slack_ns=0.16743 hold_slack_ns=0.036229
    SIGNOFF PASS dcf: 31 passed; not applicable: frozen, rebuilt, levels

The figures of the release against release 3.0 are listed in the following
table.

=============================== ===================== =====================
Figure                          Release 3.0, 12.5 ns  Release 4.0, 10 ns
=============================== ===================== =====================
Power, workload, tt             80.92 mW              88.09 mW
Setup, func, ss                 +0.831 ns             +0.167 ns
Hold, func, ss                  +0.389 ns             +0.295 ns
Hold, func, ff                  +0.061 ns             +0.036 ns
Recovery, ss                    +1.155 ns             +1.454 ns
Die area                        7,536,418 um2         7,536,418 um2
Cell area, routed               625,565 um2           639,950 um2
Wire length                     2,680,270 um          2,744,170 um
Static IR drop, worst rail      0.039 %               0.041 %
Registers on the 8 chains       8,939                 9,143
Routed instances, approved      430,943               435,427
Hold buffers                    1.78 %                1.80 %
Cell latency                    9 cycles              10 cycles
Cell and sample interval        8.0 cycles each       8.0 cycles each
Cells, synthesized netlist      40,445                45,369
Logic cells, sign-off size      40,237                45,109
count
Pins against release 3.0's      every pin, placed     every pin, placed
table                           DEF and LEF           DEF and LEF
DRC markers, LVS                0, clean              0, clean
Coverage, lines and branches    98.4 %, 97.2 %        98.4 %, 97.3 %
Mutants, all and control        93 %, 85 %            96.7 %, 85 %
=============================== ===================== =====================

The power of each group is listed in the specification, section 9.4. The
dynamic part, 28.09 mW, is 34% above the 20.92 mW of release 3.0, where the
faster clock alone gives 25%. The clock group grew by 51%, more than the
clock, because the ``clk_core`` tree is built with a skew bound of 0.1 ns and
inserts about 6.2 ns at ss against about 5.7 ns, and the ``clk_sample`` tree
carries the root buffers that balance it against ``clk_core``
(specification, section 6.6). The causes within the groups were not
separated further.

4 Own checks
============

The project's own checks passed on the layout of the release run. The 8
chains shift with their 9,143 registers (1,142 or 1,143 each), no control
output is unknown after reset, hold buffers are 1.80% of the cell area,
every one of the 435,427 instances is approved, the reset domains hold, the
ideal checks pass, every one of the 24 SRAM clock pins is driven through its
own gate, and no SRAM input pin keeps long met3 or met4 wiring. ``make
handoff`` built every view from the same layout, with Liberty models of both
modes at the periods of the grade, and every check of the views passed
(integration notes, section 7.5).

5 Worst paths
=============

The worst setup path in ``func`` at ss runs from the port ``cfg_out_ready``
to the enable of the clock gate ``u_cfg/u_word_gate`` at +0.167 ns, within
the 2.72 ns that the configuration budget leaves. The worst
register-to-register setup path runs from ``u_nco_b/start_x[0]`` to
``u_nco_b/g_iteration[0].next_y[17]`` at +0.282 ns, one addition of the
rotation CORDIC, which has no cycle to spare. The worst hold path at ff runs
from the port ``smp_a_valid`` to ``u_fifo_a/port_valid`` at +0.036 ns, and
the worst hold path at ss has +0.295 ns. The worst recovery path, from
``u_rst_core/second_stage`` to ``u_fft_out/fft_out_a_im[10]``, has
+1.454 ns at ss, and the worst removal path at ff +0.366 ns. The plan had
expected the release of the core reset to miss by about 1.35 ns at 10 ns.
Design and setup repair build its net as a buffer tree of about 200 cells,
so no release stage was added and the edge counts of the interface stand.

The combiner's three gated trees lie within 0.099 ns of each other at ss,
against 0.343 ns between two of them in release 3.0. The rtl check of the
release run proved 27,987 of the 28,230 compare points of the routed netlist
and ran the other 243 on 20,000 random cycles. That split depends on the
proof's time limits and on the load of the machine.

6 Flow extraction against sign-off
==================================

On the layout of release 4.0 the flow's last report reads +0.17 ns of setup
on ``clk_core`` and +0.08 ns of hold at ff, and sign-off +0.167 ns and
+0.036 ns. The placement, clock-tree and global-route stages close against
estimates, and the detailed-route and repair stages against the router's
extraction with the platform's rules, one model for both corners. Sign-off
extracts each corner with the kit's rules. On the worst path of an earlier
layout the platform's rules gave about 0.06 ns more setup slack than the
kit's max rules, the router's extractor with the kit's rules 0.04 ns less
than sign-off's parasitics, and the two timers differed by 0.02 ns.

The layout of release 3.0, rebuilt from commit dd6acf7 with ``make gds
THREADS=4``, gives the following ``clk_core`` setup slacks at ss in the
flow's stage reports.

::

    cts: setup in func_slow                  clk_core  0.60
    grt_before_repair: setup in func_slow    clk_core  0.52
    grt: setup in func_slow                  clk_core  0.63
    drt: setup in func_slow                  clk_core  0.75
    final: setup in func_slow                clk_core  0.75

The +0.52 ns that the records of release 3.0 set against sign-off's
+0.831 ns is the global-route estimate before that stage's repair, not the
flow's extraction of the routed block, which reads +0.75 ns, 0.08 ns below
sign-off. The stages before detailed routing close against estimates that
read pessimistic on this block, and the final figure is the one to set
against sign-off. The same reports also time the paths from ``scan_en``
into the FIFO words (+0.78 ns at the end), which sign-off never times. From
release 4.0 the flow holds ``scan_en`` as sign-off does, so both time the
same paths.

7 Bench run times
=================

The bench's runs took the wall times listed in the following table, in the
bench checks of the release runs of release 4.0 (the 100 MHz cases) and of
release 3.0, as the simulator reports them.

======================= =========== ===========
Run                     Release 4.0 Release 3.0
======================= =========== ===========
p1_exact                24.7 s      30.9 s
workload                2.8 s       3.8 s
capacity                1.1 s       1.8 s
reset_core              3.9 s       5.2 s
reset_sample            6.2 s       9.8 s
backpressure            1.0 s       2.2 s
cfg_change              7.7 s       10.1 s
fade                    1.1 s       1.5 s
offset                  1.3 s       1.6 s
band_edge, 8K PP1 first 7.2 s       12.6 s
cfo_residual            3.5 s       6.1 s
early_b                 0.8 s       1.6 s
All runs                61.3 s      87.1 s
======================= =========== ===========

The release run of release 4.0 shared the machine with other runs. Each run
of the 100 MHz cases simulates a fifth less time for the same cycles, so it
ends sooner. The extra bench (``band_edge`` with the macro port clock
checker bound in) adds about 6 s to the bench and mutant checks.

8 What was not run
==================

The release run is the only whole sign-off run of commit 1e947c8. The
flow's figures of section 4 for release 3.0 come from one rebuild, which was
not checked against the released DEF byte for byte.
