=========================================
Release 3.0 layout: twelve macros
=========================================

Release 3.0 adds a third pilot store to each branch, a 256 x 32 macro of
479.78 x 397.5 um, which brings the block to twelve macros of 3,064,279 um2.
This record gives the runs that set the outline, the floorplan, the pins and
the macro clock chains. Every figure is the flow's own report on its own
extraction at ss for setup and ff for hold, with THREADS=8, unless a section
names the sign-off command. Every path through a macro rests on the macros'
typical view and is an estimate.

1 Outline and first floorplan
=============================

The early netlist of commit 5e2c2cd (40,440 cells, 496,407 um2 of cells)
gave the outline of the specification, section 6.1: a die of 3,065.44 x
2,458.88 um (7,537,549 um2, under the die-area ceiling of 7,590,000 um2) and
47.98% at the floorplan. The floorplan kept release 2.0's data flow. The
third store of branch A stands 43.1 um lower than one channel below the top
row, so that a band of rows lies between the B aligner's read face and the
store's channel. In the placed layout the aligner's capture registers stand
in that band, 82 to 148 um from their read data pins.

2 Macro orientations
====================

Release 2.0 turned every macro so that its read port faced the logic, which
left each write clock pin in a corner closed by the die edge and a
neighbouring macro, and its gated clock chain ran up to 3.4 mm from near the
root. Two trial layouts of the netlist of commit 5e2c2cd were taken to the
clock tree, one with release 2.0's orientations and one with each macro
turned the other way that keeps its read data toward the logic (the
orientation was set per run, in a copy of the floorplan script that was not
committed). The distance from each clock pin to the 20th nearest register of
the placement, which a chain must reach, decided the choice. The figures are
listed in the following table (um, read clock pin / write clock pin).

============================= ============= ============= ==============
Macro                         Release 2.0   Turned        Taken
============================= ============= ============= ==============
``u_p1_a``                    401 / 1,070   858 / 758     turned (R180)
``u_gi_a``                    126 / 580     512 / 127     turned (R180)
``u_p1_b``                    237 / 854     578 / 480     turned (MY)
``u_gi_b``                    98 / 473      496 / 141     turned (MY)
``u_align_a``                 114 / 710     294 / 475     turned (R180)
``u_align_b``                 241 / 481     127 / 363     turned (R180)
``u_pilot_a/u_store0``        156 / 1,146   823 / 351     turned (MX)
``u_pilot_a/u_store1``        157 / 818     519 / 136     turned (MX)
``u_pilot_a/u_store2``        118 / 114     117 / 97      see section 3
``u_pilot_b/u_store0``        143 / 1,147   766 / 463     turned (R0)
``u_pilot_b/u_store1``        145 / 892     502 / 221     turned (R0)
``u_pilot_b/u_store2``        106 / 104     130 / 484     release 2.0's (MY)
============================= ============= ============= ==============

Turned, each macro's farther clock pin comes closer to the registers, except
``u_gi_b``, where the two are level and the turn keeps the branches mirrored,
and the third store of branch B, which stays as it was. The macros in the
corners of the core keep one clock pin at the die side either way.

3 Clock chains and the third store of branch A
==============================================

The chain rule of release 2.0 climbed the tree from the leaf nearest the
macro pin until the chain met the buffer spacing, and where no level did,
started at the last level tried, near the root. In a trial with part of the
macros turned, that rule still gave chains of 2.2 to 3.6 mm at the corner
macros and the top row. The
clock-tree stage now takes the nearest tree net of each height, and where no
height meets the spacing, the nearest from which the macro pin comes at most
two buffers late (specification, section 9.2).

The first full layout (flow of commit ab70aae) overflowed two gcell edges in
global routing, both in the channel between the third and second stores of
branch A::

    violation type: Vertical congestion
    comment: capacity:11 usage:12 congestion:1
    bbox = (2256.3000, 1573.2000) - (2263.2000, 1580.1000) on Layer -

The nets there were the shared write address of the three stores, the FFT
input bus on its way from its pins above the channel to the cell sequencer,
and the read data of the first store. The third store of branch A was turned
MX, which puts its write address on its west edge, and the overflow fell to
one edge, in the middle of the block, with the same timing. The figures of
both runs are listed in the following table (slack in ns).

=================== ==================== ==================== ====================
Figure              First layout         Third store MX       Release 2.0 layout
=================== ==================== ==================== ====================
Commit              ab70aae              a7f121e              9173036
Setup, placement    +0.10 (ideal)        +0.11 (ideal)        -0.05 (ideal)
Setup, clock tree   +0.30                +0.29                +0.41
Hold ff, clock tree +0.10                +0.10                +0.10
Setup, global route +0.20                +0.23                +0.24
Hold ff, global     +0.03                +0.11                +0.04
Overflow            2 edges              1 edge               1 edge
Setup, routed       +1.03                +0.14                +0.31
Hold ff, routed     +0.06                +0.07                +0.10
DRC, routed         0                    0                    0
Hold buffers        1.40 %               1.62 %               1.23 %
Cell area           634,043 um2          609,333 um2          600,077 um2
Longest chain       1.89 mm              1.73 mm              3.40 mm
=================== ==================== ==================== ====================

The release 2.0 column is read from the flow reports of that release's
build. TNS is 0 at every stage of both runs, and antenna repair left no
violation.
The setup figure after routing moves by up to 0.9 ns between the two runs on
the flow's extraction, against 0.03 ns at global route, so it is read as the
extraction's spread and sign-off is the measure.

4 Read-data reach
=================

The floorplan check of release 3.0 holds a register site within 120 um of
every read-data pin, from the macros' 27.56 fF output limit. The layout of
commit a7f121e failed it on the four corner macros, whose read data faced
the next macro of their column across one channel::

    FAIL  read-data reach  u_p1_a/u_delay_line/u_macro 8 pins beyond reach, dout1[7] over 480 um;
          u_p1_b/u_delay_line/u_macro 8 pins beyond reach, dout1[7] 368.3 um;
          u_pilot_a/u_store0/u_macro 32 pins beyond reach, dout1[31] over 480 um;
          u_pilot_b/u_store0/u_macro 32 pins beyond reach, dout1[31] over 480 um

Release 2.0's floorplan has the same four faces. Two remedies were tried
to global route. A band of 40 um of rows between the two macros of each
column left 315 um between the second stores and overflowed 17 gcell edges,
most of them in the combiner. Turning each corner macro to read toward the
die edge, across a band of 40 um between its channel and the core edge,
costs the middle only the band, since the die-side channel is needed anyway.
That run passed the check, with every read-data pin within 62 um of a
register site, and was taken (commit 6b20919). Its figures are listed in
the following table (slack in ns, worst over the path groups).

=================== ==================== ====================
Figure              Commit a7f121e       Commit 6b20919
=================== ==================== ====================
Middle of the core  508 um               432 um
Setup, clock tree   +0.29                +0.22 (clk_core +1.57)
Hold ff, clock tree +0.10                +0.10
Setup, global route +0.23                +0.25 (clk_core +1.01)
Hold ff, global     +0.11                +0.11
Overflow            1 edge               1 edge
Setup, routed       +0.14                +0.71 (clk_core +1.18)
Hold ff, routed     +0.07                +0.09
DRC, routed         0                    0
Hold buffers        1.62 %               1.51 %
Cell area           609,333 um2          643,654 um2
Longest chain       1.73 mm              1.77 mm
Longest write chain 1.38 mm              0.86 mm
=================== ==================== ====================

The worst path of both at the clock-tree stage, before repair, ends at a
macro port gate at the source of a long chain (``u_p1_a`` read port, -3.09
ns, in commit 6b20919), because the gate stands far from its select logic.
Repair resized 10,021 cells there against 4,444, which accounts for most of
the larger cell area. The placed capture registers of ``u_p1_a`` stand in
its band, those of ``u_pilot_a/u_store0`` in the rows west of it, toward
the pilot estimator, so the band gives the sites that the check asks for
but the placer does not always use them.

The skew between the combiner's gated trees is measured on the flow's own
extraction with coupling (``extract_parasitics -for_timing``, as the routing
stage reports it). On the release 2.0 layout the path from ``partial_a[0]``
to ``branch_a[16]`` has its launch register 4.008 ns below
``u_stage6_gate`` and its capture register 3.659 ns below ``u_stage7_gate``
there, 0.35 ns of skew (0.40 ns at its sign-off).

5 Congestion between the stores and the final outline
=====================================================

The checks' constraints of release 3.0 hold ``test_mode`` at its value in
the flow too. With them, the layout of commit 6b20919 overflowed six gcell
edges, four of them in the channel between the third and second stores of
branch A, which carries the FFT input bus from its pins above it, the first
store's read data and the stores' write addresses. The third stores moved
one band further west, so that the gap holds two channels and a band of
rows, and the overflow fell to two edges in the interpolator's logic (commit
76cd273). With the gap that wide, the third store of branch A was turned
back to R180, its read port toward the window logic: one overflow edge, hold
buffers 2.25 -> 1.67% and cell area 645,195 -> 609,336 um2 (commit
b9485ab). The pin table of release 3.0 was written from that layout.

The RTL with its full function (commit 5f734ba) and the checks' constraints
give the netlist of commit 753374c: 40,445 cells and 495,141 um2, one site
narrower than the early outline. The outline and the pin table were derived
again from it (commit dbe8bbc), and the layout was taken to GDS. Its figures
by stage are listed in the following table (slack in ns at ss for setup and
ff for hold, worst over the path groups, flow extraction).

=============== ================ ========== ====== ================ ===== ==============
Stage           Setup            Hold ff    TNS    Overflow         DRC   Cell area
=============== ================ ========== ====== ================ ===== ==============
Placement       +0.27 (ideal)    n/a        0      1 edge, estimate n/a   n/a
Clock tree      +0.12            +0.10      0      n/a              n/a   606,224 um2
Global route    +0.29            +0.10      0      1 edge, 1 track  n/a   609,552 um2
Routed, final   +0.15            +0.05      0      n/a              0     609,552 um2
=============== ================ ========== ====== ================ ===== ==============

Utilization is 47.97% at the floorplan and 51% after placement, hold buffers
are 2.11% of the cell area, and no antenna violation is left. The worst
routed path runs from ``u_combiner/partial_b[80]`` to ``branch_b[37]`` at +0.15
ns. The path from ``partial_a[0]`` to ``branch_a[16]`` has +0.231 ns, with
its launch register 4.836 ns below ``u_stage6_gate`` and its capture register
4.309 ns below ``u_stage7_gate``: 0.53 ns of skew against the path, of which
0.23 ns comes back as clock reconvergence pessimism, where release 2.0's
layout has 0.35 ns on the same extraction. The gates' own clock pins arrive
0.22 ns apart and the trees below them differ by 0.27 ns. The write clock
chains are at most 0.60 mm and the longest chain 1.75 mm. Every read-data
pin has a register site within 62 um, and the floorplan check passes. The
placement of that layout is shown below (``make layout-picture``).

.. image:: layout_3_0.png

6 Not checked
=============

The trial layouts were not routed. No sign-off run was made on these
layouts, and the sign-off configuration does not yet name the 256 x 32 macro,
so ``signoff run --early`` stopped on it. The skew between the combiner's
gated trees was not reduced.
