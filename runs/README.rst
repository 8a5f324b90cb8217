===========
Layout runs
===========

Each run that decided something has a record in this folder. The runs are
listed in the following table. WNS, TNS and hold are at the slow corner for
setup and the named corner for hold, in ns. Area is the standard-cell area
after the stage.

=============== ======== ============= ======= ======= ========= ======== ===== ============ =====================
Run             Commit   Stage reached WNS     TNS     Hold      Overflow DRC   Area (um2)   Record
=============== ======== ============= ======= ======= ========= ======== ===== ============ =====================
synthesis       848615f  synthesis     +0.08   0       n/a       n/a      n/a   n/a          synthesis_first.rst
place, 2 taps   8a7dad5  placement     +0.27   0       -0.379    1 edge   n/a   580,742      place_first.rst
route, 2 taps   efecf57  sign-off      +0.489  0       +0.046 ff 0        0     559,005      route_first.rst
route, 2 taps   401bf1a  sign-off      +0.534  0       +0.069 ff 0        0     561,347      notes below
route, 2 taps   456c53a  sign-off      +0.720  0       +0.070 ff 0        0     617,647      route_review.rst
route, fixed    6e06d8f  sign-off      +0.387  0       +0.064 ff 0        0     602,022      closure_outline.rst
release 1.0     6ea8037  sign-off      +0.387  0       +0.064 ff 0        0     602,022      release_1.0.rst
ECO 1           f2dfa2a  sign-off      +0.387  0       +0.063 ff 0        0     603,102      eco_1.rst
ECO 1, release  507d063  sign-off      +0.387  0       +0.063 ff 0        0     603,102      eco_1.rst
2.0, macros     1deb895  routed, part  +0.484  0       +0.052 ff 1 edge   n/a   604,828      power_2_0.rst
2.0, registers  2c8900f  routed, part  +0.405  0       +0.056 ff 1 edge   n/a   600,209      power_2_0.rst
2.0, record     ec0b28f  sign-off      +0.405  0       +0.056 ff 1 edge   0     600,209      release_2.0.rst
release 2.0     9173036  sign-off      +0.405  0       +0.056 ff 1 edge   0     600,209      release_2.0.rst
3.0, early      ab70aae  routed, flow  +1.03   0       +0.06 ff  2 edges  0     634,043      layout_3_0.rst
3.0, early      a7f121e  routed, flow  +0.14   0       +0.07 ff  1 edge   0     609,333      layout_3_0.rst
3.0, early      6b20919  routed, flow  +0.71   0       +0.09 ff  1 edge   0     643,654      layout_3_0.rst
3.0, final RTL  dbe8bbc  routed, flow  +0.15   0       +0.05 ff  1 edge   0     609,552      layout_3_0.rst
3.0, capture    08ef0bd  routed, flow  +0.43   0       +0.11 ff  3 edges  0     637,192      closure_3_0.rst
3.0, capture    486816c  routed, flow  +0.52   0       +0.09 ff  2 edges  0     625,491      closure_3_0.rst
3.0, record     172a2f6  sign-off part +0.831  0       +0.061 ff 2 edges  n/a   625,565      release_3.0.rst
release 3.0     dd6acf7  sign-off      +0.831  0       +0.061 ff 2 edges  0     625,565      release_3.0.rst
4.0, 3.0 RTL    b9309a1  routed, flow  -1.08   -489.15 +0.07 ff  2 edges  0     637,453      first_4_0.rst
4.0, 3.0 RTL    e12855e  sign-off part +0.154  0       +0.049 ff 1 edge   0     634,555      flow_4_0.rst
4.0, 4.0 RTL    0d7b7c7  sign-off part +0.167  0       +0.036 ff 1 edge   0     638,258      first_4_0.rst
4.0, record     1455764  sign-off      +0.167  0       +0.036 ff 1 edge   0     638,394      release_4.0.rst
4.0, buffers    ba0187f  sign-off part +0.167  0       +0.036 ff 1 edge   n/a   639,950      release_4.0.rst
release 4.0     1e947c8  sign-off      +0.167  0       +0.036 ff 1 edge   0     639,950      release_4.0.rst
4.1, base       77948e5  sign-off part +0.327  0       +0.079 ff 1 edge   0     645,946      base_4_1.rst
4.1, record     54957c0  sign-off      +0.327  0       +0.079 ff 1 edge   0     645,946      base_4_1.rst
ECO 2, record   54957c0  sign-off      +0.335  0       +0.079 ff 1 edge   0     645,946      eco_2.rst
release 4.1     cbf468a  sign-off      +0.327  0       +0.079 ff 1 edge   0     645,946      release_4.1.rst
4.2, record     a6fe9e1  sign-off      +0.220  0       +0.081 ff 3 edges  0     652,722      release_4.2.rst
release 4.2     f29e757  sign-off      +0.220  0       +0.081 ff 3 edges  0     652,722      release_4.2.rst
ECO 2, release  cbf468a  sign-off      +0.335  0       +0.079 ff 1 edge   0     645,946      release_4.1.rst
4.3, record     4dfb12c  sign-off      +0.300  0       +0.088 ff 5 edges  0     648,807      release_4.3.rst
release 4.3     5a8d737  sign-off      +0.300  0       +0.088 ff 5 edges  0     648,807      release_4.3.rst
4.4, first mend 98bc1e7  sign-off part +0.218  0       +0.067 ff n/a      n/a   643,840      repairs_4_4.rst
4.4, record     3091d86  sign-off      +0.180  0       +0.095 ff 1 edge   0     648,147      release_4.4.rst
release 4.4     6cefbba  sign-off      +0.180  0       +0.095 ff 1 edge   0     648,147      release_4.4.rst
ECO route trial 2552716  sign-off part n/a     n/a     n/a       n/a      0     n/a          eco_route_trial.rst
=============== ======== ============= ======= ======= ========= ======== ===== ============ =====================

The hold figure of the placement is taken with ideal clocks before the tree.
The figures of the routed block are those of sign-off, and its overflow is
that of global routing, where two gcell edges exceed the adjusted capacity
but still have free tracks.

The run of commit 401bf1a rebuilt the layout after the guard correlator's
sums were rewritten. Its sign-off run passed every check, the rtl check, DRC
and LVS included, and failed only on the stale pending row of the rtl check.

The run of commit 456c53a is the layout of the design after the cases of the
second review of the plan. It gave SIGNOFF PASS, the first whole run to do so.

The run of commit 6e06d8f is the first at the outline fixed at the freeze,
with the frame PN table of the whole sequence. It gave SIGNOFF PASS.
Release 1.0, commit 6ea8037, was signed off again from a clean checkout with
the release bars on the same layout, and its figures equal those of
``signoff.csv``.

The run of commit f2dfa2a built the ECO of release 1.1 on the released
database, which ``make signoff`` rebuilt equal to that of release 1.0. Every
check of both configurations passed but the ECO configuration's power and IR
drop, which could not run on the name of its workload run. Its overflow is
that of the released database, since the ECO routes its nets from an
incremental global route. The release run of commit 507d063 signed off the
ECO configuration with the release bars.

The runs of commits 1deb895 and 2c8900f are the steps of release 2.0's
power (``power_2_0.rst``). Each ran the sign-off slack, clocks, electrical,
routing, antenna, placement, macros and power checks, all of which passed,
and no DRC, LVS or bench check, so their DRC column is empty.

The record run of commit ec0b28f and the release run of commit 9173036
rebuilt the layout of commit 2c8900f byte for byte, and both gave SIGNOFF
PASS, the second with the release bars (``release_2.0.rst``).

The runs of commits ab70aae, a7f121e and 6b20919 are the first layouts of
release 3.0, on the early netlist of commit 5e2c2cd with twelve macros, and
the run of commit dbe8bbc is the layout of the full RTL on its own outline
(``layout_3_0.rst``). Their figures are the flow's own, on its extraction,
since no sign-off run was made on them.

The run of commit b9309a1 is the first layout of release 4.0, the RTL of
release 3.0 at the constraints of the 100 MHz grade (``first_4_0.rst``). Its
WNS is that of the functional paths from ``scan_en``, which the flow then
timed and sign-off does not, and its clk_core paths had -0.08 ns. The run of
commit e12855e is the flow of release 4.0 on the same RTL
(``flow_4_0.rst``), and the run of commit 0d7b7c7 the pipelined RTL of
release 4.0 on that flow. Both ran the sign-off slack, clocks and electrical
checks, which passed (0d7b7c7 also the constraint checks), and no DRC check,
but the routed DRC column gives the router's count.

The whole sign-off run of commit 1455764, on the layout of commit 0d7b7c7,
failed only its antenna check, at one SRAM address pin. The repair stage of
commit ba0187f buffers every SRAM input pin with long met3 or met4 wiring,
and its layout was recorded with every check but DRC and LVS. The release
run of commit 1e947c8 rebuilt that layout and judged it with the release
bars (``release_4.0.rst``).

The ECO route trial rerouted changed nets on the layout of release 4.0 with
the scripts of the metal-only ECO, and ran the sign-off routing, antenna and
frozen checks on the result (``eco_route_trial.rst``). It has no timing
figures, and its area is that of the base, since no cell changed.
