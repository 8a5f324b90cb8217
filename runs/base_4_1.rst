=====================================================
Run record: base of release 4.1, commit 77948e5
=====================================================

1 Runs
======

The base of release 4.1 is the layout of release 4.0 with 114 spare-cell
groups, built by ``make gds THREADS=8`` from commit 77948e5. A second build
from the same files gave the same final DEF. The following runs judged it.

* ``signoff run signoff/dcf.toml --only slack`` on the layout of release 4.0
  (commit 1e947c8), to measure the flow's hold figure against sign-off's.
* ``signoff run signoff/dcf.toml --only slack,electrical,placement,routing,antenna``
  on the base: every check passed.
* ``signoff run signoff/dcf.toml --only drc,lvs`` on the base: DRC passed
  with no marker from 236 rules of the KLayout deck, and LVS passed with 12
  items, both with the SRAMs as black boxes. Density was not checked.
* ``make own-checks``, ``make own-check-cases``, ``make check-floorplan``,
  ``make check-floorplan-case``, ``make early-placed`` and ``make
  equiv-placed`` on the base: all passed.

The bench, coverage, mutant, power, IR-drop and equivalence checks of the
sign-off command were not run on the base. The base's RTL is that of
release 4.0.

2 Hold margin
=============

Release 4.0 met hold at ff by +0.036 ns at ``smp_a_valid``, with several
sample and configuration inputs under 0.1 ns. The routed-stage repair kept
0.02 ns on the flow's own extraction, which reads both corners with one RC
model, where sign-off extracts ff with the min rules. On the layout of
release 4.0 the flow's extraction read hold at ff above sign-off's on the
worst endpoints, as the lines of ``make compare-hold`` on that layout
show::

    note  ff_n40C_1v95   10 worst sign-off endpoints (10 in the flow): flow minus sign-off mean +0.011, 95 % +0.022, largest +0.028, smallest -0.005 ns
    note  ff_n40C_1v95  200 worst sign-off endpoints (200 in the flow): flow minus sign-off mean +0.013, 95 % +0.034, largest +0.053, smallest -0.040 ns

The global-route estimate of the same netlist read up to 0.058 ns above the
flow's extraction after detailed routing (0.046 ns on 95 % of those
endpoints). The margins were set from these figures: 0.085 ns at the eco
stage (0.053 ns and 0.03 ns for the rerouting of a later metal-only ECO),
0.13 ns at global route and at the clock tree. The derivation stands in
``flow/settings.tcl``. On the base the eco stage then mended two rounds::

    eco: violations on the routed block: hold 0.074
    eco round 1: violations left: hold 0.082
    eco round 2: violations left: none

The gap on the base was the same as on release 4.0 (largest +0.057 ns,
mean +0.012 ns on the 200 worst endpoints).

3 Results
=========

The following table gives the base against release 4.0. Slack is from the
sign-off command, hold buffers and areas from the flow's final report and
the final DEF.

=========================================== ================== ==================
Figure                                      Release 4.0        Base of 4.1
=========================================== ================== ==================
Setup at ss                                 +0.167 ns          +0.327 ns
Hold at ss                                  +0.295 ns          +0.407 ns
Hold at ff                                  +0.036 ns          +0.079 ns
Hold buffers                                2,489, 1.80 %      1,826, 1.29 %
Instances                                   435,427            433,928
Standard-cell area (no fill, decap, taps)   639,950 um2        645,946 um2
Cells and macros over the core              49.92 %            50.00 %
Spare groups                                none               114
Spare share of the standard-cell area       none               1.99 %
Farthest register from a spare group        n/a                145.1 um
=========================================== ================== ==================

The worst setup path moved from ``cfg_out_ready`` to the word gate
(+0.167 ns) to ``cfg_in_data[4]`` into ``u_cfg/word_data[4]`` (+0.327 ns).
The worst hold path at ff stays ``smp_a_valid``.

4 Spare groups
==============

The grid has 15 x 12 points at 203 um pitch. 109 points were kept, 36 of
them moved off a keep-out by at most half a pitch, and 71 fell on macros or
channels. Five registers were still more than 145 um from a group, so a
group was added beside each of them, four in macro channels beside capture
registers (``u_fft_out``, ``u_align_b`` and ``u_gi_a`` twice) and one at the
nearest free place (``u_gi_b``). Without those, the farthest register stood
359 um from the grid. Left free, timing repair took all 114 spare
flip-flops down to ``sdfrtp_1`` at the clock-tree stage, so they are made
dont_touch once the tree is built.
