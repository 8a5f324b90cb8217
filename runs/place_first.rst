===================================
Run record: first placement
===================================

1 Run
=====

The two-tap netlist of commit 8a7dad5 (36,464 cells, 8,200 registers, ten SRAM
macros) was taken through ``make place``: floorplan, scan swap, power grid,
first placement with chain stitching, and timing-driven placement with design
repair. The run used 6 threads and took 26 s from floorplan to placed
database. Timing was read at the slow corner (ss, 1.60 V, 100 C) with ideal
clocks, wires estimated from the placement, 5% derates and 10% on the SRAMs.
The SRAMs have a typical view only, so every path through them is an
estimate.

2 Results
=========

The figures of the run are listed in the following table.

================================== ===========================
Figure                             Value
================================== ===========================
Core (width x height)              2,856.1 x 2,287.5 um
Die (width x height)               2,876.4 x 2,309.3 um
Utilization at the floorplan       47.95 %
Utilization after placement        50 % (taps and repair buffers)
Setup WNS / TNS, clk_core          +0.27 ns / 0
Recovery, worst                    +1.73 ns
Crossing bounds, worst             +4.12 ns
Hold, worst (ideal clocks)         -0.379 ns (reset removal)
Scan chains                        8 of 993 registers, 6 lock-up latches
Global-route estimate              13 % usage, 1 overflow edge on met3
================================== ===========================

The worst setup paths are listed in the following table.

======== ============================ ======================================
Slack    From                         To
======== ============================ ======================================
0.27 ns  u_cfo_b/state[0]             u_cfo_b/angle[18]
0.29 ns  u_cfo_b/state[0]             u_cfo_b/angle[19]
0.34 ns  u_nco_b/start_y[0]           u_nco_b/g_iteration[0].next_x
0.35 ns  u_align_b/fill[7]            u_align_b/fill[9]
0.35 ns  u_cfo_b/phase_step[0]        u_nco_b/phase[23]
0.37 ns  u_combiner/partial_a         u_combiner/branch_a
======== ============================ ======================================

The worst path runs from the CORDIC state register through a fanout of ten
and a chain of five full adders in the angle accumulation of the offset
estimator. The hold misses come from reset removal before the clock tree is
built, which the flow constraints time on purpose so that hold repair after
the tree covers them.

The congestion estimate found its tightest spot near the demapper end of the
cell path, where the combiner's partial products meet the sequencer's carrier
index, at 15 tracks used of 14.

.. image:: place_first.png

3 Not run
=========

Clock tree, routing, extraction and every sign-off check that needs them
were not run on this placement. The early sign-off run passed its tap rule on
the four-tap placement made just before and was not repeated on this one.
