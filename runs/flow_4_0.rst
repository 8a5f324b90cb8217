==============================================
Release 4.0 flow: scan enable and clock trees
==============================================

The first layout of release 4.0 placed and routed the RTL of release 3.0 at
clk_core 10 ns and clk_sample 21.875 ns (commit b9309a1). This record gives
the changes of the flow and constraints that followed, up to commit e12855e.
Every flow figure comes from ``make gds THREADS=8`` and its stage logs, on
the flow's own parasitics (placement estimate up to global route, the
router's extraction with the platform's rules after detailed route) at ss
for setup and at ss and ff for hold. Every path through a macro rests on the
macros' typical view and is an estimate.

1 Scan enable
=============

The flow's constraints left ``scan_en`` free, with a 4 ns input delay on the
core clock, while both sign-off modes hold it by case analysis. The layout
therefore timed ``scan_en`` into every scan flop and clock gate at the
functional period, and the crossing bounds of the functional mode ran from
it into the clk_sample registers. These paths exist in no mode of sign-off,
and they drove the repair. The first run reported them as follows.

::

    cts: setup in func_slow   path delay  -1.79   clk_core -0.14
    drt: setup in func_slow   path delay  -1.08   clk_core -0.08
    u_fifo_a/port_q[11]$_DFF_P_/SCE (sky130_fd_sc_hd__sdfxtp_1)    9.67   10.75   -1.08 (VIOLATED)

From commit 37bd0e4 the flow holds ``scan_en`` at its mode's value, as
sign-off does. The hold of the shift paths is still repaired, in the flow's
shift scenes from the clock tree on, which read the sign-off shift
constraints with ``scan_en`` high. The placement stage lifts the case
analysis for port buffering and design repair, as it does for
``test_mode``, and keeps both buffer trees (commits 6a30c49 and c87d28e).
From commit e12855e the global-route stage repairs both trees again on the
routes, because sign-off found 34 pins of the ``scan_en`` tree over the slew
limit at ss (1.67 ns at ``u_pilot_b/u_turn_r_gate/u_cell/SCE``) once the
clock tree and routing had lengthened their wires.
The walk that keeps them stopped at a ``bufbuf_8`` cell in the first try, and
the setup repair of the clock-tree stage then hung the shared inverted
``test_mode`` of the wrappers on an ``inv_1``. Sign-off's electrical check
failed on it with 56 pins over the slew limit at ss (3.26 ns at
``u_p1_a/u_delay_line/_31_/B``).

The scan ports had the same fault in a smaller form. Their 4 ns delay on the
core clock, counted from the core latency, left ``scan_in`` 0.02 ns short of
its functional bound into the clk_sample registers that head five chains,
so the shift hold of those inputs (-0.52 ns at ss) could not be repaired.
From commit c00060d the flow's functional mode bounds the scan ports as
sign-off does, with a zero delay on the ideal core clock for the flow's
constraint check.

The netlist synthesized with ``scan_en`` held has 45,109 cells against
45,060. Its scan stitch left one synchronizer pair apart
(``u_fifo_a/g_leader.u_stop``), because the clk_sample runs of both chains
were too short to hold two pairs. Commit 3c4f271 moves such a pair into one
chain and hands the last register of that chain to the other.

2 Shift hold and the sample clock tree
======================================

In shift both clocks form one synchronous pair. The first run built the
clk_core tree about 2.7 ns later than the clk_sample tree, and hold repair
then put long chains of buffers on the sample-to-core paths, above all the
FIFO words into ``u_nco_a/in_re``, ``u_nco_a/in_im`` and
``u_p1_a/newest_code``. These chains share their last stages with the core
path from ``u_fifo_a/read_binary``, which then missed setup by 0.08 ns at
route. This is the same mechanism that raised the hold buffers of
release 2.0 from 1,339 to 1,726 once ``test_mode`` was held: with
``test_mode`` held, the layout no longer timed the shift scenes' reset
bypass, but the insertion difference of the two trees stayed, and every
sample-to-core path of shift had to make it up in hold buffers.

From commit abd5855 the clock-tree stage measures the mean register latency
of both trees at ss on the placement estimate and puts ``clkbuf_2`` cells at
the root of the clk_sample tree until its mean matches that of clk_core.
The hold buffers of the runs are listed in the following table. The run
without the root buffers is the flow of commit abd5855 with the buffer limit
set to 0 in a copy of the settings, on the same placement. The sinks are
the registers that the hold buffers end at, counted by walking each chain
forward.

=================================== ============= ============= ============= =============
Figure                              b9309a1       abd5855,      abd5855       e12855e
                                                  no root
                                                  buffers
=================================== ============= ============= ============= =============
scan_en in the flow                 free          held          held          held
clk_sample root buffers             0             0             10            19
Hold buffers at route               3,509         2,180         1,573         1,534
Share of the cell area              2.52 %        1.83 %        1.11 %        1.06 %
Hold buffers ending at the FIFO     not counted   845           not counted   165
read registers and write-pointer
synchronizers (sample to core)
Hold buffers ending at the          not counted   0             not counted   31
read-pointer synchronizers
(core to sample)
Longest chain of hold buffers       not counted   15            not counted   6
Mean latency core - sample, ss      2.676 ns      1.416 ns      -0.370 ns     -0.705 ns
Mean latency core - sample, ff      0.957 ns      0.537 ns      -0.047 ns     -0.139 ns
=================================== ============= ============= ============= =============

The latencies are those of the route stage's report
(``build/layout/reports/final_clocks.txt``, late arrival at ss and early
at ff with the derates). Those of commit b9309a1, which had no such report,
were read with the same procedure from its routed database. The balance is struck on the placement estimate,
where commit e12855e reads -0.194 ns at ss and +0.042 ns at ff. The core
tree comes out about 0.5 ns shorter on the extracted wires, so the sample
tree ends later than the core tree at ss. The paths that this favours are
the many sample-to-core ones. The few core-to-sample paths, the Gray read
pointers and the scan inputs, take the hold buffers.

3 Clock-tree skew
=================

The tree builder spends skew on setup paths unless it is bounded. From
commit 3b71c22 the tool's make include passes a bound of 0.1 ns. On the same
netlist and placement, the worst spread of register latency inside a unit
fell from 0.433 to 0.290 ns at ss, and the worst spread of the mean
latencies of a unit's gated trees from 0.208 to 0.193 ns. The combiner's
gated trees moved from 0.079 to 0.069 ns apart, and its register spread
rose from 0.136 to 0.204 ns. The tree's insertion rose from about 4.6-4.9 ns
to 5.1-5.3 ns.

The spreads of the layout of commit e12855e are listed in the following
table, in ns at ss, at the clock-tree stage (placement estimate) and after
detailed route (``cts_clocks.txt`` and ``final_clocks.txt``). "Gated" is the
spread of the mean latencies of the unit's gated trees, "all" includes its
free-running registers, and "registers" is the spread of every register of
the unit.

============== ====== ============ ============ ============ ============
Unit           Gates  Gated, tree  Gated,       All,         Registers,
                                   route        route        route
============== ====== ============ ============ ============ ============
u_align_a      2      0.023        0.117        0.117        0.377
u_align_b      2      0.005        0.019        0.066        0.176
u_cell_seq     12     0.059        0.127        0.127        0.242
u_cfo_a        3      0.025        0.041        0.059        0.086
u_cfo_b        3      0.047        0.056        0.058        0.075
u_combiner     2      0.014        0.023        0.071        0.153
u_fft_out      5      0.066        0.116        0.116        0.303
u_gi_a         10     0.054        0.190        0.190        0.250
u_gi_b         10     0.059        0.080        0.117        0.212
u_interp_a     7      0.048        0.139        0.143        0.169
u_interp_b     7      0.042        0.157        0.164        0.186
u_nco_a        21     0.065        0.083        0.124        0.270
u_nco_b        21     0.076        0.161        0.183        0.229
u_p1_a         28     0.123        0.126        0.126        0.413
u_p1_b         28     0.097        0.158        0.158        0.228
u_pilot_a      13     0.096        0.179        0.181        0.270
u_pilot_b      13     0.076        0.292        0.292        0.374
============== ====== ============ ============ ============ ============

The combiner's ``u_stage6_gate`` and ``u_stage7_gate`` trees end 0.023 ns
apart after route (mean latencies 5.028 and 5.005 ns). The tree builder
balances the gated trees of every unit to 0.123 ns or better on the
placement estimate, but the spread grows to 0.292 ns by the global route's
estimate, before any repair, because the routed clock wires differ from the
estimate. The trees are not balanced again on the routes.

4 ECO stage
===========

The ECO stage set the ``conb_1`` padding before its repair rounds and kept
it through fill, so ``check_placement`` failed the padding of four tie cells
next to fill (DPL-0011, then DPL-0033). From commit e445bb8 the padding is
dropped once the cells are legal, as in the detailed-route stage. The rounds
now run to routing. On the layout of commit e12855e the stage found no
violation and saved ``final.def``.

5 Core reset release
====================

The release of ``u_rst_core`` runs through the ``test_mode`` bypass and a
buffer tree to 2,418 reset pins, of 198 cells in 14 levels at placement and
206 cells in 19 levels after route. Design
repair and setup repair build it, and it is timed for recovery and removal
in every stage. The stage reports (``*_release.txt``) give the slack listed
in the following table for commit e12855e. The clk_sample synchronizer
drives no asynchronous reset pin.

=============== =========== =========== =========== ===========
Stage           Recovery ss Removal ss  Recovery ff Removal ff
=============== =========== =========== =========== ===========
Placement       +3.672 ns   +0.748 ns   -           -
Detailed route  +2.581 ns   +0.828 ns   +6.985 ns   +0.296 ns
=============== =========== =========== =========== ===========

The worst recovery path ends at ``u_align_a/read_pointer[4]``, the worst
removal path at ``u_cfo_b/correction[10]``.

6 Flow and sign-off timing
==========================

Each stage closes against its own parasitics. Placement and the clock-tree
stage repair on the placement estimate of the platform's layer values
(``setRC.tcl``), the global-route stage on the global routes' estimate, and
the detailed-route and ECO stages on the router's extraction with the
platform's ``rcx_patterns.rules`` and the platform LEF's cut resistances,
one model for both corners. The ECO stage repairs to a setup margin of 0 and
a hold margin of 0.02 ns. Sign-off extracts afresh with OpenROAD, with the
kit's ``*.calibre`` rules (max at ss, min at ff) and the cut resistances of
the kit's technology LEF, and times one corner a session.

On the layout of commit c00060d the worst functional setup path at ss was
timed with the functional sign-off constraints under each set of
parasitics, as listed in the following table. The flow's figure and
sign-off's agree within 0.01 ns there. The platform's rules give about
0.06 ns more slack than the kit's max rules, the router's extraction with
the kit's rules gives about 0.04 ns less than sign-off's parasitics, and the
timers differ by 0.02 ns on the same parasitics. The cut resistances moved
the slack by under 0.002 ns on the layout of commit 1c8f5d3.

=============================================== ===========
Parasitics and timer                            Setup, ss
=============================================== ===========
Router's extraction, platform rules (the flow)  +0.191 ns
Router's extraction, kit max rules and cuts     +0.127 ns
Sign-off's parasitics, router's timer           +0.166 ns
Sign-off                                        +0.184 ns
=============================================== ===========

On the layout of commit 0afd070 the two differ by 0.11 ns on the same worst
path (``u_p1_b/rotated_im[0]`` to ``u_p1_b/product_im[9]``): the flow's data
path is 0.089 ns slower over 8.9 ns, and its launch and capture clocks cost
0.024 ns more after reconvergence. The larger gap of release 3.0 (+0.52
against +0.831 ns) was not rebuilt here. With the constraints of commit
b9309a1 on the layout of commit c00060d, the flow's worst clk_core
endpoints are ``scan_en`` into the SCE pins of scan flops (-3.69 ns, not
repaired for on that layout), which sign-off does not time, so a flow figure
of clk_core taken with ``scan_en`` free can read worse than sign-off's for
that reason alone.

7 Results
=========

The flow's figures at the end of the ECO stage of commit e12855e are listed
in the following table against the first run, and beside them the figures
of ``signoff run signoff/dcf.toml --only slack,electrical,clocks`` on the
same ``final.def``, which passed all three groups (SIGNOFF PARTIAL, 48 of 48
slack items, 19 of 19 electrical and 16 of 16 clock items).

=================================== ================== ================== ==================
Figure                              Flow, b9309a1      Flow, e12855e      Sign-off, e12855e
=================================== ================== ================== ==================
Setup, func, ss                     -1.08 ns (route)   +0.16 ns           +0.154 ns
Recovery, ss                        +1.96 ns (route)   +2.58 ns           +2.405 ns
Hold, ss, func and shift            +0.29 ns           +0.22 ns           +0.339 ns
Hold, ff, func and shift            +0.07 ns           +0.04 ns           +0.049 ns
Removal, ss and ff                  +0.29, +0.15 ns    +0.38, +0.12 ns    +0.333, +0.107 ns
ECO stage                           failed (DPL-0033)  no violation       -
Hold buffers                        3,509, 2.52 %      1,534, 1.06 %      -
Router violations                   0                  0                  not run
Global route, edges over the        not read           1 edge by 1 track, -
adjusted capacity                                      free tracks left
=================================== ================== ================== ==================

Sign-off's worst setup path runs from ``dmp_ready`` to
``u_combiner/out_cell[43]`` (+0.154 ns), which the flow reads at +0.172 ns.
The flow's worst is ``u_nco_b/g_iteration[12].next_z[17]`` to
``u_nco_b/g_iteration[13].next_y[15]`` (+0.158 ns).

8 Checks and what was not run
=============================

On the layout of commit e12855e the floorplan, pin, flow and flow-case
checks of CI passed (``make check-floorplan check-pins-placed check-flow
check-flow-cases``), the placed netlist was proved equal to the RTL (``make
equiv-placed``), and the scan trace and shift simulation of the routed
netlist passed on all 8 chains (``make check-scan``). The flow of commit
cd77470, whose changes are only in notes, rebuilt the same ``final.def``
byte for byte, and ``signoff run signoff/dcf.toml --only slack`` on it gave
the same figures. No other sign-off
group was run: routing, antennas, DRC, LVS, power, IR drop and the routed
equivalence are unchecked on this layout.

The figures rest on the RTL of release 3.0, whose ready-to-skid paths
(``dmp_ready``, ``cfg_out_ready``) are among the worst and change with the
RTL. The sample tree is balanced on the placement estimate and ends 0.7 ns
later than the core tree at ss on the extracted wires. The gated trees are
balanced on the placement estimate only, and their spread after route
reaches 0.292 ns in ``u_pilot_b``. Global route ends with one edge over its
adjusted capacity by one track. The release tree of ``u_rst_core`` is the
work of design and setup repair, 19 levels deep, not a planned tree.
