=====================================================
Run record: ECO 1, frequency-offset read-back
=====================================================

1 Run
=====

ECO 1 adds ``OFFSET_A`` and ``OFFSET_B`` to the configuration unit
(specification, section 9) as netlist edits on the routed database of
release 1.0. The two read-only registers, at addresses 6 and 7, return the
top 16 bits of each branch's derotation frequency word, and a read of an
address above 7 raises ``bad_packet`` (interface, sections 5.3 and 5.6). A clean checkout of commit f2dfa2a, beside the project's
locked limits, was built and signed off with an empty HOME by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``. It rebuilt the database of release 1.0
from rtl/ (equal byte for byte to the release's DEF), applied the patch to a
copy of the sources, synthesized it, ran the ECO stage on the released
database and ran the sign-off command on both configurations and the own
checks on both layouts, in 2 h 27 min. The ECO's configuration failed only
its power and IR drop checks there, because its power workload named the
run of the released bench, whose name the ECO's ``+cases`` plusarg changes.
With the workload given by its plusargs (commit 28a2c82), ``signoff run
signoff/dcf_eco1.toml --only power,ir --record`` in the same checkout passed
both and recorded the power. The release commit 507d063 holds those figures
in ``runs/signoff.csv``. A clean checkout of it was built by ``make eco
THREADS=8``, which gave the same DEF of release 1.0 and of the ECO byte for
byte, and signed off by ``signoff run signoff/dcf_eco1.toml --release``,
which runs every check with the release bars, followed by ``make
eco-own-checks``.

``make signoff`` in a clean checkout of commit 507d063 rebuilds the database
of release 1.0 and the ECO on it, and ``make eco`` builds the ECO alone
there. A clean checkout of commit ed8d733 later gave SIGNOFF PASS on both
configurations in one ``make signoff SIGNOFF_FLAGS=--release``.

2 Changes
=========

The cone extraction found 241 cells in front of the 44 changed registers of
``u_cfg`` in the netlist of the patched RTL, with 159 sources: 123 register
outputs, 4 unit inputs that the released unit reads and the 32 new inputs
from the ``phase_step`` registers. The ECO stage then changed the released
database as listed in the following table, in which the counts of the
sign-off command's frozen check and of the stage's own report agree.

=================================== ========= ==========================================
Change                              Count     Detail
=================================== ========= ==========================================
cells added                         272       241 cone cells and 31 buffers of the repair
                                              round
cells removed                       132       129 released gates of ``u_cfg`` and 3 of the
                                              layout's buffers between them, all dead
cells resized                       0
start cells moved                   0         every start cell locked
nets rerouted                       662       447 nets that gained or lost a pin in the
                                              edits, the repair round's nets and the
                                              neighbours that the router moved
fill taken out and laid again       1,943 and within 10 um of each new cell
                                    1,884
registers added                     0
=================================== ========= ==========================================

The new cells stand in an area of 209 x 607 um at the south end of the
configuration unit, between its read queue and the ``phase_step`` registers
of the two frequency estimators (``eco_1.png``, and ``eco_1_zoom.png`` for
the area itself, new cells marked).

3 Results
=========

The release run of commit 507d063 gave SIGNOFF PASS with 31 checks, and
``make eco-own-checks`` passed. The lines below are from its report.

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  frozen       7 of 7 items passed, 614 s
    PASS  rtl          7 of 7 items passed, 1641 s
    PASS  drc          3 of 3 items passed, 3374 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dcf-eco1: 31 passed; not applicable: rebuilt, levels, faults

The figures of the released layout (the dcf configuration in the run of
commit f2dfa2a) and of the ECO layout (the release run) are compared in the
following table.

=================================== ==================== ====================
Figure                              Release 1.0          ECO 1
=================================== ==================== ====================
setup, func, ss                     +0.387386 ns         +0.387388 ns
hold, ss                            +0.378721 ns         +0.378721 ns
hold, ff                            +0.063745 ns         +0.062973 ns
cell area                           602,022 um2          603,102 um2
wire length                         2,460,916 um         2,506,143 um
instances, fill and taps included   388,775              388,856
power, workload run, tt             116.69 mW            116.79 mW
static IR drop                      0.061 %              0.061 %
DRC markers, router violations      0, 0                 0, 0
coverage, lines and branches        98.4 %, 97.7 %       98.4 %, 97.7 %
mutants caught, all and control     28 of 30, 16 of 20   28 of 30, 16 of 20
bench runs, wall time in all        66 s                 68 s
=================================== ==================== ====================

The worst setup path of both layouts runs from ``u_combiner/partial_a[144]``
to ``u_combiner/branch_a[58]`` at +0.387 ns, under 0.33 ns of skew between
the gated trees of the combiner's stages. The ECO did not touch it, and its
slack moved by 2 fs. The rtl check proved 8,623 of the 8,862 registers' next
states of the ECO netlist against the patched RTL and ran the rest on random
cycles, and the equivalence check proved the ECO netlist equal to the patched
RTL's synthesis. The bench runs took 66 s in all on the released bench and
67 s on the patched one in the run of commit f2dfa2a, so the new reads cost
about 1 s.

4 Diagnosis and fixes on the way
================================

The first attempts of the stage failed in ways that set its present form.

* The router's session for small edits placed the new cells itself, but it
  moved 3,461 start cells and took out 24,757 fill cells. With every start
  cell locked, the same session stalled after taking out all fill. The stage
  now locks the start cells, takes out only the fill beside each new cell,
  legalizes the new cells alone and routes the changed nets from an
  incremental global route.
* The placement check failed on 56 tie cells that fill abuts in the released
  layout, which the tie-cell padding counts. The padding is now kept for the
  legalization of new cells only.
* A repair round over the whole design after the edits added hold buffers on
  released nets far from the change, and legalization moved them into the
  ECO's free sites, 1 mm from their loads, which broke slew limits there. A
  round now repairs only what its violations call for, with the start nets
  that the edits did not touch held as dont_touch.
* A layout repaired to the limits by the flow's own extraction still failed
  sign-off's electrical check on 42 slew and 7 capacitance limits: the
  ``phase_step`` registers (``sdfrtp_1``) drove 125 fF against 115 fF, and
  some sources had been joined behind buffers that the layout had sized for
  their old loads. Sources are now joined ahead of those buffers, and the
  first round buffers the ECO's nets to 20% inside their limits. The sign-off
  electrical check then passed.

5 Not checked
=============

* Before the run of commit ed8d733, no single ``make signoff`` run had
  passed both configurations, and the configuration of the released layout
  had not been run again since commit 28a2c82 moved its power workload,
  unchanged, out of the shared file.
* The repair round's setup, hold and antenna repairs did not run, because
  nothing called for them, so those branches of the stage are untried.
* The dead-gate sweep stops at a net that still carries an antenna diode, so
  a dead gate whose only load is a diode would stay. None was looked for.
* The register list of the cone extraction is the stage's input. A register
  left out would show only in sign-off's equivalence checks, which passed.
* The parasitics of the hand-off views were not compared with sign-off's on
  the ECO layout (``doc/integration.rst``, section 7.5).
* The pictures mark the 241 cone cells, not the 31 repair buffers.
