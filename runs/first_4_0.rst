=================================================
Release 4.0: first run of the 3.0 RTL at 10 ns
=================================================

1 Run
=====

The RTL of release 3.0 was synthesized and placed at the constraints of the
100 MHz grade (``clk_core`` 10 ns, ``clk_sample`` 21.875 ns, the port
budgets of the grade) from commit 8cc16c5 of this release's
constraints, with ``make place THREADS=8``, and then taken on through the
clock tree, global and detailed routing with ``make gds THREADS=8``. The
endpoint lists were written by ``flow/report_endpoints.tcl`` (every setup
endpoint at ss with its worst slack) and summed up by unit with
``scripts/endpoints_by_unit.py``. Placement is timed with ideal clocks and
placement parasitics. The routed column is the flow's own extraction with
propagated clocks, after the timing and hold repair of the clock-tree and
global-route stages. The repair stage after detailed routing stopped at its
placement check (section 4), so this run has no final database and no
sign-off figures.

Synthesis gave 45,060 cells with 8,939 registers and 519,867 um2 of
standard cells, against 40,445 cells and 495,141 um2 at 12.5 ns, because it
sized the logic for the shorter period. Its own estimate missed by 0.17 ns on
the output ``cfg_out_valid``.

2 Failing endpoints by unit
===========================

The worst setup slack of each unit's register endpoints at ss is listed in
the following table, with the endpoints that miss and those within 0.5 ns.
Units with more than 2 ns of slack are left out.

============== ============ ===== ====== ============ ===== ====== =========================================
Unit           Placement    Miss  <0.5   Routed       Miss  <0.5   Worst endpoint at placement
============== ============ ===== ====== ============ ===== ====== =========================================
``u_cfg``      -0.43 ns     17    33     +0.06 ns     0     51     ``cfg_out_data[10]`` (``cfg_out_ready``)
``u_p1_b``     +0.16 ns     0     16     +0.06 ns     0     43     ``energy_change[9]``
``u_combiner`` +0.17 ns     0     16     +0.03 ns     0     61     ``branch_b[37]``
``u_nco_a``    +0.29 ns     0     12     +0.01 ns     0     39     ``g_iteration[11].next_x[17]``
``u_cfo_a``    +0.29 ns     0     3      +0.18 ns     0     14     ``target[22]``
``u_cell_seq`` +0.32 ns     0     6      +0.30 ns     0     18     ``fetch_ramp[0][12]``
``u_gi_b``     +0.34 ns     0     8      +0.31 ns     0     6      ``gen_sum[2].offset_im[12]``
``u_pilot_a``  +0.34 ns     0     10     +0.18 ns     0     7      ``high_im[13]``
``u_p1_a``     +0.35 ns     0     8      -0.08 ns     2     44     ``product_im[12]``
``u_align_a``  +0.37 ns     0     1      +0.65 ns     0     0      ``fill[9]``
``u_gi_a``     +0.39 ns     0     5      +0.23 ns     0     12     ``window_start[15]``
``u_interp_a`` +0.39 ns     0     2      +0.25 ns     0     15     ``low_im[0][13]``
``u_pilot_b``  +0.41 ns     0     3      +0.21 ns     0     26     ``high_im[8]``
``u_interp_b`` +0.45 ns     0     1      +0.32 ns     0     18     ``low_im[1][13]``
``u_nco_b``    +0.46 ns     0     3      +0.15 ns     0     18     ``start_x[17]``
``u_fft_out``  +0.55 ns     0     0      +0.41 ns     0     5      ``state[1]``
``u_cfo_b``    +0.56 ns     0     0      +0.28 ns     0     4      ``angle[18]``
``u_align_b``  +0.60 ns     0     0      +0.64 ns     0     0      ``fill[9]``
============== ============ ===== ====== ============ ===== ====== =========================================

Only the configuration unit misses at placement. Its 17 endpoints are the
status output register and its valid, on the path from ``cfg_out_ready``
(6.9 ns of input delay, so 2.72 ns before setup and OCV) through the input
buffer and four gates into the scan flip-flop, whose setup is 0.685 ns at
ss. The skid registers of the same unit have +0.03 ns. Every other unit
meets with less than 0.6 ns to spare, and 1,013 register endpoints lie within 1 ns.

After routing, the two misses of ``u_p1_a`` and the near misses of
``u_nco_a`` and ``u_nco_b`` are the FIFO read paths into ``newest_code``
and ``in_re``/``in_im``. Each carries a chain of 20 to 30 hold buffers,
which the shift mode's hold checks between the two clock trees put there
(``clk_core`` is inserted about 5.7 ns after its root at ss, ``clk_sample``
about 2.5 ns). The near miss of ``u_combiner/out_cell`` is the path from
``dmp_ready`` to the output register.

3 Cell path, SRAM port gates and reset release
==============================================

The slack of each stage of the cell path is listed in the following table,
as the worst endpoint of its registers (both branches taken together).

===== =========================================== ============ ============
Cycle Registers at the end of the cycle           Placement    Routed
===== =========================================== ============ ============
1     ``u_pilot_*/low_*``, ``high_*`` (cell x R)  +0.34 ns     +0.21 ns
1     ``u_cell_seq`` class, grid, window control  +0.49 ns     +0.32 ns
2     ``u_interp_*/window_*``                     +0.93 ns     +0.32 ns
3     ``u_interp_*/low_*``, ``high_*``            +0.39 ns     +0.25 ns
4     ``u_interp_*/pair_*``                       +0.74 ns     +0.34 ns
6     ``u_combiner/partial_*``                    +0.37 ns     +0.31 ns
7     ``u_combiner/branch_*``                     +0.17 ns     +0.26 ns
8     ``u_combiner/out_cell``                     +0.25 ns     +0.03 ns
===== =========================================== ============ ============

The branch sum of cycle 7 (``partial_b`` to ``branch_b``) has 8.97 ns of
logic at placement, a chain of full adders, and leaves +0.17 ns with ideal
clocks, before the skew of the gated trees. The output register's path of
cycle 8 joins the scaling and saturation with the ``dmp_ready`` select.

The enables of the 24 SRAM port gates (``u_read_gate`` and ``u_write_gate``
of each wrapper) meet their clock-gating checks by at least 2.49 ns at
placement (``u_p1_b/u_delay_line/u_read_gate``) and 1.53 ns after routing
(``u_align_a/u_delay_line/u_read_gate``). Before any repair at the clock
tree, the test pins of the gates missed by up to 3.47 ns, because the flow's
constraints leave ``scan_en`` free with a functional input delay, which
sign-off holds constant.

The recovery checks of both reset releases reach 2,422 endpoints. The worst is
``u_rst_core/second_stage`` to ``u_align_a/read_pointer[6]``, +4.09 ns at
placement and +1.96 ns after routing with propagated clocks, through
18 buffers of the tree that the placement repair built.

4 Findings
==========

The run decided the work of the release, as follows.

* The combiner's branch sum takes the one spare cycle of the cell path, so
  the cell path becomes 10 cycles and every other stage keeps its cycle.
* The three ready-to-skid paths are rebuilt so that each ready input drives
  only the last choice ahead of its registers.
* No other unit misses at placement, so no unit needs another stage. The
  units within 0.5 ns are judged again after the layout fixes below.
* The flow's timing of ``scan_en`` and the insertion difference between the
  two clock trees are fixed in the layout, where they arise.
* The repair stage after detailed routing stopped at its placement check
  (DPL-0011, padding of the tie cells, then DPL-0033), which at 12.5 ns it
  never reached because nothing was left to repair.
