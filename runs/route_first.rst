===================================
Run record: first routed block
===================================

1 Runs
======

The two-tap netlist (36,695 cells, 8,208 registers, from the RTL of commit
60b9f25) was taken from the placed database through the clock tree, global
route, detailed route and the ECO stage to GDS with ``make gds``, in 8
threads. Four flow runs decided something. Run 1 was made with the stage
scripts before commit 366aaa9 on the netlist of commit f750a00 (36,493 cells)
and ended at detailed route. Runs 2 to 4
went to GDS, and each was followed by a sign-off run of the timing and layout
groups (``signoff run signoff/dcf.toml --only timing,layout``). The figures below are
those of the last run, with the flow of commit 461ec76, unless a run is named.
Timing through the SRAMs rests on their typical view, so every figure of a
path through them is an estimate.

From the clock tree on, each stage times four scenes: the flow's functional
constraints and the sign-off shift constraints, each at the slow corner (ss,
1.60 V, 100 C) and the fast corner (ff, 1.95 V, -40 C). Repair aims at 0.05 ns
of setup slack and 0.1 ns of hold slack before routing.

2 Results
=========

The figures of each stage are listed in the following table. Setup is the
worst slack of the core clock in the functional scene at the slow corner, and
hold the worst of any scene at the fast corner. The stages before detailed
route time estimated wires, and the later ones wires extracted with the
platform's rules.

============= ======== ========== ======== ========== ============ ======== ================
Stage         Time (s) Setup (ns) TNS (ns) Hold (ns)  Overflow     DRC      Hold buffers
============= ======== ========== ======== ========== ============ ======== ================
Clock tree    66       +0.43      0        +0.10      n/a          n/a      1,042 (1.23 %)
Global route  34       +0.34      0        +0.10      0 (note 1)   n/a      1,557 (1.65 %)
Detailed      27       +0.26      0        +0.05      n/a          0        1,557 (1.65 %)
ECO           15       +0.26      0        +0.05      n/a          0        1,557 (1.65 %)
============= ======== ========== ======== ========== ============ ======== ================

Note 1: two gcell edges exceed the capacity left after the layer adjustments,
by one track each, and both still have free tracks (GRT-9010). No edge is
short of tracks.

The clock tree of ``clk_core`` has 999 buffers, a latency of 3.67 to 3.93 ns
and 254 ps of skew at the slow corner. That of ``clk_sample`` has 75 buffers,
1.99 to 2.28 ns and 295 ps. The 20 SRAM clock pins hang on the register tree
through 62 further buffers. Detailed routing left 2,354,449 um of wire and
371,857 vias. It found 577 nets over an antenna ratio and cured them with 663
jumpers and 5 diodes, after global routing had added 117 diodes. The worst
setup path in the functional scene ends at
``u_nco_b/g_iteration[14].next_y[17]``, a stage of the derotation CORDIC,
with +0.26 ns.

The sign-off run of the timing and layout groups on this layout passed every
check of those groups but ``sdc``. Sign-off read +0.489 ns of setup slack and
+0.046 ns of hold slack, 115.25 mW and 559,000 um2 of cell area.

.. image:: route_first.png

3 Faults and fixes
==================

The faults that the runs showed, and what was changed, are listed in the
following table. Each fix was judged by the run after it.

+------------------------------------+------------------------------------+----------------------------------------+
| Fault (first seen)                 | Cause                              | Fix                                    |
+====================================+====================================+========================================+
| 5 met3 and met4 spacing markers at | Core met4 straps ended on the      | Each SRAM gets a macro grid whose halo |
| top-row SRAM pins after detailed   | macros' top edge, beside met4 pins | keeps core straps 2 um off its top and |
| route (run 1)                      | (wmask0[1], din0[23])              | bottom edges, where the rows allow it  |
+------------------------------------+------------------------------------+----------------------------------------+
| 619 nets over the met3 side-area   | The router did not close (5        | The fix above, together with SRAM LEF  |
| antenna ratio after detailed route | markers left), and the SRAM LEF    | copies that give each input pin 0.06   |
| (run 1)                            | files stated no gate area          | um2 of gate; 0 nets over in run 2      |
+------------------------------------+------------------------------------+----------------------------------------+
| 17 ports with no buffer, sign-off  | Repair buffered only the long port | buffer_ports at placement              |
| port_buffers (run 2)               | nets                               |                                        |
+------------------------------------+------------------------------------+----------------------------------------+
| Hold -1.58 ns and removal -0.73 ns | The flow repaired only the         | Four scenes from the clock tree on,    |
| in shift at the slow corner, FIFO  | functional constraints, in which   | with the shift constraints as sign-off |
| words into u_nco_a/in_re and reset | the clocks have no hold between    | reads them                             |
| ports into u_sample_running (run   | them                               |                                        |
| 2)                                 |                                    |                                        |
+------------------------------------+------------------------------------+----------------------------------------+
| Slew 1.81 ns at the SRAM clock     | One buffer at each SRAM clock pin, | A chain of clock buffers at most 300   |
| buffers, 402.5 fF on               | fed over up to 1.2 mm of wire from | um apart for each pin, replacing as    |
| clkbuf_8_111__f_clk_core, port     | a tree net, loaded and slowed that | many tree levels as it has buffers     |
| skew 1.78 ns at                    | net                                |                                        |
| u_cell_seq/in_carrier[9] (run 3)   |                                    |                                        |
+------------------------------------+------------------------------------+----------------------------------------+
| Scan ports without a budget in     | No port entry of the limits gives  | Changed in the functional constraints  |
| func, sign-off sdc (run 2)         | the scan ports a delay in func     | (commit 1db441d); passed in the run of |
|                                    |                                    | section 4                              |
+------------------------------------+------------------------------------+----------------------------------------+

The figures before and after the fixes are listed in the following table.
Each column is the sign-off run that followed that flow run.

============================= ================ ================ ================
Figure                        Run 2 (0e57890)  Run 3 (68e419f)  Run 4 (461ec76)
============================= ================ ================ ================
Router markers                0                0                0
Antenna nets                  0                0                0
Setup slack, worst (ns)       +0.583           +0.418           +0.489
Hold slack, worst (ns)        -1.576           +0.044           +0.046
Removal slack, shift, ss (ns) -0.727           passed           passed
Ports without a buffer        17               0                0
Slew over the limit (pins)    0                6                0
Port skew, ss (ns)            passed           1.779            passed
Hold buffers after routing    0.80 %           2.38 %           1.65 %
============================= ================ ================ ================

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` was then run once from commit efecf57.
It synthesized the RTL of that commit again, whose netlist gave the same
layout as run 4 to the last figure, and ran every check of sign-off in both
modes and at every corner, and then the project's own checks. The verdict was
SIGNOFF FAIL, with 28 checks passed and one in error, and the own checks
passed. The results are listed in the following table.

================== ======== ===============================================================
Check              Result   Figure or report line
================== ======== ===============================================================
slack              pass     setup +0.489 ns (ss, func), hold +0.046 ns (ff, func and shift)
clocks             pass     port skew 0.235 ns (ss, clk_core), clock slew 111 ps (tt)
electrical         pass     19 of 19 items
routing            pass     0 violations, 0 opens, 0 shorts, no net above met4
antenna            pass     0 violations
drc                pass     236 rules of the kit's deck, 0 markers (3,618 s)
lvs                pass     380,671 instances, 49,160 nets and 271 ports compared
ir                 pass     0.061 % on VGND and 0.060 % on VPWR (limit 3 %)
crossings          pass     7 of 7 items
equiv              pass     6 of 6 items
rtl                error    read_slang: these cells are in no Liberty file and no [[macro]]:
                            $mem_v2; read_verilog: rtl/dcf_p1_detect.sv:69: syntax error
own checks         pass     scan shift of all 8 chains, four-state reset, hold buffers
                            1.65 %, every routed cell on the approved list
================== ======== ===============================================================

The rtl error stands in ``signoff/pending``. It lies in how the sign-off
readers take the RTL and not in the layout. The figures of the run are in
``runs/signoff.csv``.

Note that the own checks ran on a layout that make built again after the
sign-off run, because a comment of ``flow/settings.tcl`` changed while it
ran. The stages gave the same hold-buffer count and slacks as the layout that
sign-off judged, but the two DEF files were not compared.

5 Not run or unchecked
======================

The sign-off runs after flow runs 2 to 4 left out the function, logic, deck
and project groups, which only the run of section 4 covered. The flow's own timing uses the platform's extraction rules, while
sign-off extracts with the kit's, so the two setup figures differ by about
0.2 ns. The IR drop is fed over all 273 met5 pin shapes of the block, which is
as the chip will feed it only if its bumps reach every strap, so it is the
least drop to expect. No SRAM timing or power figure is more than an
estimate.
