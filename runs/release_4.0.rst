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

2 Results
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
Coverage, lines and branches    98.4 %, 97.2 %        98.4 %, 97.3 %
Mutants, all and control        93 %, 85 %            96.7 %, 85 %
=============================== ===================== =====================

3 Worst paths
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

4 Flow extraction against sign-off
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

5 What was not run
==================

The release run is the only whole sign-off run of commit 1e947c8. The
flow's figures of section 4 for release 3.0 come from one rebuild, which was
not checked against the released DEF byte for byte.
