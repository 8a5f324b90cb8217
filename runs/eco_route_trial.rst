==========================================================
Run record: routing of a metal-only ECO on the 4.0 layout
==========================================================

1 Method
========

A metal-only ECO may change wires and vias on met1 to met3 only. The router
also rips up and moves neighbouring wires and clock trunks, and neither a
FIXED wire type nor dont_touch stops it, so the changed nets are routed in a
scratch session (``flow/eco_route.tcl``) that reads the patched DEF, in which
the changed nets have no wiring. Every other net is made special there, and
its wiring becomes special wires of the same rectangles and vias, which the
router treats as fixed. The changed nets are routed globally and in detail on
met1 to met3, and ``flow/eco_splice.py`` replaces their blocks in the patched
DEF with the routed ones. Every other line of the result is taken from the
patched DEF and must equal the base. ``scripts/eco_layers.py`` then reports
the nets, wire length, vias and patches that changed on each layer.

The held shapes are exact for three reasons. The shapes that the session
reads off each wire were compared with rectangles and vias computed
independently from the text of the base DEF (default widths, half-width end
extensions and the router's patches), and all 931,844 shapes of the 56,923
wired nets agreed. The session compares every special shape after routing
with its list from before, and fails on any difference. The GDS of the toy
change (section 2) was compared with the base GDS layer by layer in KLayout
(XOR), as listed in section 4.

The base is the routed layout of release 4.0 (``build/layout/final.def``,
SHA-256 cd030855...). Writing it again from its DEF or from its database
gives the same file byte for byte, so a patched DEF written by the ECO stage
differs from the base only in its changed nets. All runs used 4 threads.

2 Runs
======

Three changes were routed. The toy change destroyed the wiring of 24 nets of
``u_cfg`` near (1357, 911) um, 17 of them 2 to 55 um long and 7 of them 176 to
240 um long, none with wiring on met4 in the base, and routed them again. The
rewiring moved the ``RESET_B`` pin of ``u_cfg/packet_data[10]`` from net2878
to net2860. Both nets are driven by buffers of net2905, the core reset, so the
function is the same. The third change disconnected the diode ``ANTENNA_10``
from ``u_pilot_b/_0833_`` (610 um) and rerouted that net on met1 to met3. It
had met4 wiring in the base, so it served the antenna check only.

The times and results of each step are listed in the following table. The
sign-off runs used ``--only routing,antenna,frozen -j 4`` with a scratch
configuration, not committed, that holds the main configuration with
``files.def`` on the ECO DEF and a ``[frozen]`` table against the base DEF
(keep ``ports``, ``netlist``, ``placement``, ``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, layers met4, met5, via3 and
via4).

=============================== ============ ============ ============
Step                            Toy change   Rewiring     Diode off
=============================== ============ ============ ============
changed nets                    24           2            1
held nets                       57,327       57,349       57,350
routing session (s)             11.0         11.2         9.9
of which detailed route (s)     5.2          4.8          5.6
router violations               0            0            0
antenna violations              0            0            0
splice (s)                      6.1          5.9          not run
layer report (s)                4.4          4.1          not run
GDS from the DEF (s)            14           14           not run
sign-off subset (min)           7.5          6.1          not run
=============================== ============ ============ ============

The toy change and the rewiring were routed again with the scripts of commit
2552716, which gave the same ECO DEF byte for byte as the first runs.

3 Sign-off
==========

The toy change passed all three checks. The frozen check counted 19 rerouted
nets, because 5 of the 24 were routed exactly as in the base.

::

    PASS  antenna      1 of 1 items passed, 143 s
    PASS  frozen       12 of 12 items passed, 184 s
    PASS  routing      6 of 6 items passed, 447 s

The rewiring passed routing and antennas, and every frozen item but the
netlist, which reports the one pin that was moved, as it must. An ECO
configuration leaves ``netlist`` out of its keep list.

::

    PASS  antenna      1 of 1 items passed, 101 s
    FAIL  frozen       11 of 12 items passed, 147 s
            fail netlist: 1 changes: u_cfg.packet_data[10]$_DFFE_PN0P_ (was ...
            RESET_B=u_rst_core.rebuffer2878.X ..., is ... RESET_B=u_rst_core.rebuffer2860.X ...)
    PASS  routing      6 of 6 items passed, 362 s

In both runs ``layer/met4``, ``layer/met5``, ``layer/via3`` and
``layer/via4`` reported 0 changes, and no cell was added, removed, resized or
moved.

4 Layers
========

The layer report of the toy change is given in the following table, with
lengths in um. The mcon and li1 rows count the contact vias at the cell pins,
whose li1 enclosures lie inside the pins.

====== ===== ======== ========== ========== ============ =============
Layer  Nets  Added    Removed    Vias added Vias removed XOR polygons
====== ===== ======== ========== ========== ============ =============
li1    12    0.0      0.0        0          0            0
mcon   12    0.0      0.0        34         34           68
met1   19    41.3     540.9      0          0            138
via    19    0.0      0.0        101        137          234
met2   19    979.9    928.5      0          0            226
via2   19    0.0      0.0        180        42           222
met3   19    709.3    227.7      0          0            89
via3   0     0.0      0.0        0          0            0
met4   0     0.0      0.0        0          0            0
via4   0     0.0      0.0        0          0            0
met5   0     0.0      0.0        0          0            0
====== ===== ======== ========== ========== ============ =============

The rewiring changed met1, via, met2, via2 and met3 on its two nets (met1
181.9 um removed and 12.2 um added, met3 183.5 um added).

5 Antennas
==========

With the kit's rules the changed nets of all three changes were clean. To
see the cure work, the side-area ratios of the technology LEF were divided by
8 in a scratch copy. The router's own cure then drew 11 bridges on the toy
change (22 more via2 and 7 um more met3, nothing above met3) and left no
violation. With the ratios divided by 40, neither the cure nor three rounds
of ``repair_antennas -jumper_only`` cleared 19 of the 24 nets, and the
routing session failed and named them. Such a net is fixed by joining the
``DIODE`` pin of its group's spare diode to it and routing again.

Without the router option that limits its cure to metal bridges, which the
tool's make include now passes, the cure swapped 21 ``fill_2`` cells for
``diode_2`` cells on the changed nets and kept the instance count. The
routing session therefore compares the master, place and orientation of
every instance before and after routing.

6 Failing inputs
================

Each check of the two scripts was given a bad input once. The inputs and
results are listed in the following table.

======================================================== ======================================================
Input                                                    Result
======================================================== ======================================================
list naming a net that the DEF lacks                     session and splice fail on that net
base DEF given as the patched DEF                        session fails: a changed net still has wiring
ratios divided by 40, router cure with diodes            session fails: instances swapped, pins of the changed
                                                         nets changed, 19 nets with antenna violations
list without one destroyed net                           splice fails: unlisted net whose wiring differs
one component moved in the patched DEF                   splice fails: 1 line outside the nets differs
routed DEF without the changed nets' wiring              splice fails: 24 changed nets without wiring
one held shape removed after detailed routing            session fails: the wiring of held nets changed
wiring of one changed net removed after detailed routing session fails: one changed net without wiring, and
                                                         the changed nets are not all joined
======================================================== ======================================================

The last two inputs were made by a scratch script that wraps the detailed
route of the session and then removes the shape or the wiring.

7 Not covered
=============

- A held clock net keeps its shapes but not its non-default spacing. The
  base itself has signal wires 0.14 um from clock trunks, and sign-off holds
  such nets to the LEF's spacing. The changed nets of the toy change kept the
  rule's spacing from all 65 trunks.
- A changed net is routed whole. A net with met4 or via3 wiring in the base
  loses it, which the frozen layers then report, and a clock leaf or tie net
  that gains or loses one pin is rerouted for all of its pins.
- No timing was extracted for the rerouted nets, and the rewiring was not
  proved equivalent. Both nets of the rewiring are buffered copies of the same
  reset.
