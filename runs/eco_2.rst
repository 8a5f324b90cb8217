=====================================================
Run record: ECO 2, a read response for every address
=====================================================

1 Run
=====

ECO 2 makes the configuration unit answer a read of an address from 8 to
15 with 0x0000 in its turn, as a metal-only change of the base of release
4.1 (specification, section 10). The stage ran in ``make signoff
THREADS=6 SIGNOFF_FLAGS=--record`` on commit 54957c0, after the base had
been built and signed off in the same run (``runs/base_4_1.rst``). The three
layout sessions took 10 s, 9 s and 10 s. The sign-off command then ran the
ECO's configuration, ``signoff/dcf_eco2.toml``, and gave SIGNOFF PASS (section
5), and the own checks passed on the ECO's layout.

The first table of the change came from the netlists of the layout that
existed before the hold margins of section 7.2 of the specification. Two of
its base nets, the OR of opcode bits 14 and 15 (``_0049_``) and the hold term
of queue entry 1 (``_0256_``), carried met4 wiring there, which a net routed
again on met1 to met3 would have changed. The table was rewritten to take
the opcode bits from their registers and to select entry 1 on the inverted
hold term (``_0257_``), and the edit stage now stops on a touched net with
met4 or met5 wiring. On that earlier base the rewritten table gave a layout
that passed sign-off's frozen, routing, antenna and structure checks
(``--only``, 5 min 17 s), before the stage ran on the final base.

2 Change
========

``scripts/eco_map.py`` found 43 of the unit's 630 register and output pins
changed, on 43 registers, and no register of the patched synthesis missing
from the base::

    eco_map: 43 of 630 register and output pins of dcf_cfg change, on 43 registers
    eco_map: 0 registers of the patched synthesis are missing from the base
    eco_map: the patch takes 8 spare gates (2 mux2, 1 nand2, 2 nor2, 3 or2) and 0 flip-flops, and moves 1 register pins
    eco_map: with the patch, every register and output pin of dcf_cfg equals the patched synthesis on 65536 random vectors

The edit stage took the spares of the following table. The wire figure is
the sum of the distances from the spare to the pins that it joins, as the
choice counts them: the nearest pin of each net it reads and every pin of
the net it drives.

============ ====== ================ ================ =========
Gate         Kind   Spare            Place (um)       Wire (um)
============ ====== ================ ================ =========
read_opcode  or2    spare_47_or2     1322.3, 518.2    502.0
read_or      or2    spare_48_or2     1323.2, 724.9    353.2
read_nor     nor2   spare_48_nor2    1334.2, 711.3    43.8
read_nand    nand2  spare_48_nand2   1332.4, 716.7    747.9
status_or    or2    spare_49_or2     1323.2, 926.2    611.2
status_nor   nor2   spare_49_nor2    1332.4, 923.4    870.9
entry0_mux   mux2   spare_48_mux2    1332.8, 722.2    620.0
entry1_mux   mux2   spare_49_mux2    1332.8, 926.2    825.2
============ ====== ================ ================ =========

Three gates of the base were left without a load (``eco2_dead.txt``):
``u_cfg/_0537_`` (or3b_2), ``u_cfg/_0577_`` (o21ai_1) and ``u_cfg/_0796_``
(and2_1). They stay in place. No cell was added, removed, moved or resized,
and no fill changed.

3 Routing and layers
====================

23 nets were routed again: 15 nets of the base that the spares read or
drive, 5 new nets between spares, and the low tie nets of groups 47, 48 and
49. The scratch session held the other 56,651 nets as special wiring with
921,427 shapes::

    eco_route: detailed route 4832 ms, 0 violations
    eco_route: changed nets with antenna violations after detailed route: 0
    eco_route: 23 nets routed on met1 to met3, no violations
    eco_splice: 23 changed nets spliced, 56651 other nets as in the base, 1586347 lines

The layer report of the stage and ``make eco-masks`` on the two GDS files
gave the changes of the following table.

====== ======== =========== ============ ================
Layer  Nets     Added (um)  Removed (um) GDS difference
====== ======== =========== ============ ================
li1    0        0           0            none
mcon   23       42 contacts 37 contacts  1.76 um2
met1   23       34.7        336.1        53.46 um2
via    23       76 vias     54 vias      2.88 um2
met2   23       2,610.1     242.1        391.12 um2
via2   20       128 vias    3 vias       5.24 um2
met3   20       1,073.7     457.9        240.74 um2
via3   0        0           0            none
met4   0        0           0            none
via4   0        0           0            none
met5   0        0           0            none
====== ======== =========== ============ ================

The changed nets run about 2.7 mm more wire than before, most of
it on met2 between spare groups 47 to 49 and the registers of the unit.

4 Slack of the touched nets
===========================

The stage timed the worst path through each touched net on the router's
extraction before and after the change. The following table gives setup at
ss and hold at ff and ss in ns. New nets and tie nets have no figure before
the change.

=========================== ========= ========= ========= ========= ========= =========
Net                         Setup     Setup     Hold ff   Hold ff   Hold ss   Hold ss
                            before    after     before    after     before    after
=========================== ========= ========= ========= ========= ========= =========
``word_data[14]``           1.938     2.967     0.269     0.374     0.999     1.252
``word_data[15]``           1.964     3.001     0.276     0.378     1.016     1.262
``_0096_``                  3.455     2.501     0.453     0.566     1.716     1.973
``word_data[12]``           2.925     4.779     0.304     0.335     1.084     1.158
``word_data[13]``           3.034     5.023     0.289     0.329     1.045     1.144
``_0099_`` (read header)    1.938     2.501     0.610     0.571     1.934     1.858
``_0010_``                  6.475     2.923     0.631     0.759     1.862     2.199
``_0109_``                  3.144     2.961     0.892     0.957     2.823     2.990
``word_data[11]``           2.404     1.461     0.271     0.634     1.006     1.995
``_0139_`` (status arm)     3.278     2.923     0.851     0.959     2.723     3.018
``_0323_``                  2.468     1.479     0.289     0.572     1.078     1.882
``_0314_``                  2.870     1.705     0.684     0.816     2.192     2.564
``queue_address[1][3]``     7.740     6.556     0.285     0.367     1.035     1.232
``_0257_``                  1.938     1.748     0.813     0.835     2.598     2.660
``_0364_``                  2.874     1.748     0.292     0.444     1.054     1.460
new nets (5)                n/a       1.479     n/a       0.572     n/a       1.882
                                      at least            at least            at least
=========================== ========= ========= ========= ========= ========= =========

A path through a net that the change made a read-header input may be a
different path after the change, so some figures rose. The least setup
slack of a touched net fell from 1.938 to 1.461 ns (``word_data[11]``, whose
worst path lost 0.943 ns), well inside the budget, so no spare had to be
chosen for its slack. The stage
found no setup, hold, slew, capacitance or fanout miss in either mode at
either corner, and no antenna violation, so no spare buffer, inverter pair
or diode was taken.

5 Sign-off
==========

``signoff run signoff/dcf_eco2.toml --record`` gave SIGNOFF PASS. The lines
of the checks that the ECO's configuration adds to the base's are the
following::

    PASS  equiv        6 of 6 items passed, 174 s
    PASS  frozen       11 of 11 items passed, 336 s
    PASS  slack        48 of 48 items passed, 324 s

The frozen check counted no cell added, removed, moved or resized, and 23
nets rerouted, the ECO's own. The figures of the ECO against the base are
given in the following table.

============================== ================ ================
Figure                         Base             ECO
============================== ================ ================
Setup at ss                    +0.327 ns        +0.335 ns
Hold at ss                     +0.407 ns        +0.407 ns
Hold at ff                     +0.079 ns        +0.079 ns
Power, workload at tt          88.21 mW         88.23 mW
Cells added, removed, moved    none             0, 0, 0
Nets rerouted                  none             23
============================== ================ ================

The worst setup path of both is ``cfg_in_data[4]`` into
``u_cfg/word_data[4]``, and the worst hold path at ff ``smp_a_valid`` into
``u_fifo_a/port_valid``. Neither touches the ECO's nets, so the 8 ps of setup
that the ECO gained there comes from the extraction of neighbouring wires.

6 Not checked
=============

The spare buffer, inverter pair and diode were not needed, so the stage's
use of them has not run. No spare flip-flop was taken, so nothing was listed
under the frozen table's ``except``.
