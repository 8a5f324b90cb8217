=====================================
Run record: layout of commit 456c53a
=====================================

1 Run
=====

Commit 456c53a holds the design changes of the second review of the plan
(``doc/design_review.rst``, section 2): the hold rule of P2 symbol 0, the
timing moves in the symbol tags with the rotation of stored estimates, and
the reset handshake of the sample FIFOs. Synthesis gave 40,041 cells and
8,847 registers, against 36,685 cells in the run of commit 401bf1a. The
floorplan script sizes the core from the netlist at 48% utilization, so the
outline grew to a die of 2,895.7 x 2,322.88 um (47.98% at the floorplan,
50.9% after routing). The whole block was built from a clean checkout and
signed off with ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, which
took 57 minutes, most of them in DRC. The scan stitching was changed for
this run (commit 3ac569f), because the 24 synchronizer first stages of the
new FIFOs left one pair that neither neighbour swap could join.

2 Results
=========

The stages of the flow are listed in the following table, with the
flow's own figures.

============= ======== ================================================
Stage         Time (s) Result
============= ======== ================================================
Floorplan     2        core 2,875.46 x 2,301.12 um, 846 rows
Placement     10       50.4% utilization after legalization
Clock tree    40       1,696 hold buffers inserted across the repairs
Global route  29       4 tracks over on 4 gcell edges, none short
Detailed      22       766, 95, 16 and 1 violations, then 0
ECO           13       no violation on the routed block
============= ======== ================================================

The sign-off figures are listed in the following table. They are those of
``runs/signoff.csv`` and of the report of the same run.

=============================== ======================================================
Check                           Result
=============================== ======================================================
Verdict                         SIGNOFF PASS, 29 checks passed
Setup, func, ss                 +0.7195 ns, ``u_nco_a`` CORDIC stage 12 to 13
Hold, func, ff                  +0.0699 ns, ``smp_a_q[8]`` to ``u_fifo_a/port_q[8]``
Port skew, clk_core, ss         0.399 ns of 0.5 ns
Clock slew, tt                  128.9 ps of 150 ps
DRC                             0 markers, 236 KLayout rules
LVS                             390,943 instances, 54,922 nets, 271 ports, clean
Routing                         0 violations, 0 opens, 0 shorts, 2,496,241 um
Antenna                         0 nets
IR drop                         0.061% VPWR, 0.061% VGND
Power, workload, tt             117.3 mW, 91.5 mW of it in the SRAMs
Coverage                        98.3% lines, 97.4% branches
Mutants                         27 of 30, 15 of 20 in control logic
RTL against the routed netlist  26,412 of 27,198 points proved, 786 on random cycles
=============================== ======================================================

The bench runs took 41 s together, and sign-off notes that more than 40 s
slows its gate-level and mutant checks. The own checks passed on the same
layout: all 8 scan chains shifted, 13 control outputs known after reset,
2.30% hold buffers, every one of 390,943 instances on the approved list, no
asynchronous reset from another clock domain, and the ideal checks of the
cell path model.

3 Not checked
=============

The SRAM macros are black boxes to DRC and LVS, and every path and power
figure through them rests on their typical view. DRC did not check density.
The shift mode was not searched for crossings. The four-state simulations of
the front-end unit testbench were not run again after the FIFO change.
