==========================================
Release 3.0: read capture and test_mode
==========================================

1 Read capture registers
========================

The layout of commit dbe8bbc met timing, but 269 of the 324 read-data pins
in use drove a repair buffer instead of their capture register. The
wrapper's rule is that nothing stands between the macro pins and the capture
register, which has half a cycle, and DR-36 asks for register sites within
reach of every read-data pin so that no such buffer is needed. The floorplan
check proved that the sites exist, but the placer left many capture
registers hundreds of um away (up to 825 um for ``u_p1_b``), and its timing
mode and design repair then buffered the pins.

Commit 08ef0bd moved each capture register, after the first placement, to
the row just outside the channel in front of its pin and held it there
through global placement. Every read-data pin in use then drove its register
directly, but the registers had left their scan neighbours, and the timing
repair after the clock tree resized 7,494 cells (4,487 before). Commit 486816c
moves them before the chains are stitched by location, so that each chain
takes the registers where they stand. The figures, from the flow's own
extraction at ss, are listed in the following table.

=========================== ============= ============= =============
Figure                      dbe8bbc       08ef0bd       486816c
=========================== ============= ============= =============
Read-data pins buffered     269 of 324    0 of 324      0 of 324
Setup, clk_core             +0.15 ns      +0.43 ns      +0.52 ns
Hold, ff                    +0.05 ns      +0.11 ns      +0.09 ns
Cell area                   609,552 um2   637,192 um2   625,491 um2
Hold buffers                2.11 %        2.17 %        2.31 %
Overflow at global route    1 edge        3 edges       2 edges
DRC after detailed route    0             0             0
=========================== ============= ============= =============

In the layout of commit 486816c six of the read-data pins also carry an
antenna diode, and none drives a buffer.

2 test_mode in the flow
=======================

From commit dad939c the flow's constraints hold ``test_mode`` by case
analysis, as the sign-off modes do, so that the flow no longer times and
repairs paths from it into the SRAM selects. On the layout of release 2.0
this took the repair buffers on the ``test_mode`` net from 9 to 4 (172.7 to
97.6 um2 of buffers on that net) and left setup at +0.457 ns and hold at
+0.052 ns in sign-off. The hold buffers rose from 1,339 to 1,726 in that run,
on shift paths between the two clock trees, and the cause was not found.

The sign-off run of commit 08ef0bd (without DRC, LVS, coverage, mutants and
faults) then failed its electrical check.

::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/ss_100C_1v60: 15 pins over; worst u_pilot_b/u_store2/_075_/A
      2.25 ns (at most 1.5), u_gi_b/u_window/_075_/Y 2.248 ns (at most 1.5)

Synthesis shares the inverted ``test_mode`` of the wrappers, so one
``inv_1`` drove 0.17 pF of wire across the die. With the case analysis in
place, timing gives the net no transition, and neither design repair nor
the flow's reports saw it. The placement stage now runs design repair with
the case analysis lifted and then marks the buffers and inverters behind
``test_mode`` (six in that layout) as not to be touched, since the timing
repair of the later stages otherwise takes them out again as doing nothing
on a constant net. With the case analysis lifted, the routed layout of
commit 486816c has no pin over its slew or load limit. The same run failed
the sdc check because the 32x256 macro lacked the doubled derate of the
typical-only views, which commit 486816c adds.

3 Not checked
=============

The rise of the hold buffers with ``test_mode`` held was not explained. The
figures above are the flow's own, and sign-off's for the release are in
``release_3.0.rst``.
