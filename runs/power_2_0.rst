==========================================
Release 2.0 power: macro clocks and logic
==========================================

The layout of release 1.1 read 116.8 mW in the sign-off workload run at tt
1.80 V 25 C. Of it, 41.5 mW was the SRAMs' Liberty model, almost all on
their clock pins, because every port's clock ran on every core edge. This
record gives the runs that took the block to its power of release 2.0, in
the order they were made. Every power figure is the sign-off power check
(``signoff run signoff/dcf.toml --only power``) on a routed layout, and
every macro figure is an estimate.

1 Gated macro clocks in the clock-tree stage
============================================

Each SRAM port is clocked through a gate of its own in its wrapper (commit
682ce5e). The clock-tree stage of release 1.1 took each macro clock pin off
its net and looked for the tree's leaves on that net, and behind a gate it
stopped at once::

    ERROR: the tree of u_align_a/u_delay_line/_066_ has no leaf net

The stage now takes the gates off the clock net, builds the tree, clocks
each gate from a tree net above the leaf nearest its macro pin and places
it at that net's driver, with buffers after it to the macro pin
(specification, section 9.2). Four runs of the stage decided the details,
as listed in the following table (flow reports, slack in ns).

=== ================================================ ======= ======= =========================================
Run Change                                           Setup   Hold ff Seen
=== ================================================ ======= ======= =========================================
1   chain from the nearest leaf, clkbuf_8, 6 levels  +0.39   +0.10   a write chain started at the root with
                                                                     615 um segments, because nets that feed
                                                                     only gates counted as leaves
2   leaves exclude nets that feed only gates         +0.48   +0.10   macro pins 0.15 to 0.45 ns late at ff,
                                                                     gate output slew 0.25 to 0.61 ns at ss
3   a buffer beside each gate, 8 levels              +0.32   +0.10   macro clock pin slew up to 0.366 ns at ss
4   clkbuf_16, buffers added to keep 300 um          +0.43   +0.10   macro clock pin slew at most 0.167 ns
=== ================================================ ======= ======= =========================================

Run 4 went to GDS and passed the sign-off slack, clocks, electrical,
routing, antenna, placement and macros checks, at 78.53 mW. Its pins,
though, were not those of release 1.1: the pin placer had moved 256 of the
269 signal pins with the new netlist. The floorplan now places the pins from
the table of release 1.1 (specification, section 6.3), and the layout of
commit 1deb895 is the first 2.0 layout::

    power_mw=78.358 setup_slack_ns=0.48405 hold_slack_ns=0.051641
    clock_power_mw=9.80342 sequential_power_mw=11.15941 combinational_power_mw=3.84775 macro_power_mw=53.54724

2 Register groups
=================

In the first 2.0 layout the registers drew 11.16 mW, most of
it at the clock pins of registers on the free-running clock that load once
a sample, a cell or an event. Summed by group from the power by instance of
release 1.1's layout, whose logic is the same, the frequency estimators drew
1.84 mW, the P1 detectors' vector, peak and hold registers 1.59 mW, the cell
sequencer's port, tag, symbol and ramp registers 1.31 mW, the guard correlators' decision registers 0.35 mW, the
derotators' outputs 0.31 mW and the FFT output's counters and skid entry
0.47 mW. Seventeen groups got a gate of their own (specification,
section 4.3). The layout of commit 2c8900f read::

    power_mw=70.573 setup_slack_ns=0.40455 hold_slack_ns=0.056403
    clock_power_mw=7.516 sequential_power_mw=5.752 combinational_power_mw=3.758 macro_power_mw=53.547

The clock tree fell with the registers, because its buffers below the new
gates stop with them. On the SRAM wrappers of release 1.1, the same RTL
change took a layout from 116.87 to 109.38 mW.

3 Clock tree
============

The clock tree was then the largest logic share. By instance, the tree's
buffers drew 6.87 mW and its 221 gates 0.64 mW. The trees behind the gates
drew 1.37 mW for 865 buffers, and the free tree 5.51 mW for 456, since it
reaches every gate and about 750 ungated registers across the die, 9 to 11
levels deep. Leaf buffers are sized to their loads (clkbuf_16 for 17 to 24
sinks). Three settings were tried from that reading, as listed in the
following table.

=================================== ================================================ ==========================
Change                              Seen                                             Outcome
=================================== ================================================ ==========================
no clkbuf_16 below the root         clock slew at registers 168.6 ps at tt, setup    rejected at the tree
                                    -0.41 ns                                         stage (limit 150 ps)
leaf buffers clkbuf_4 and clkbuf_8  170.5 ps with a 300 um cluster, 259 ps at ss     rejected at the tree
only                                with 150 um                                      stage
cluster diameter 150 to 300 um      free tree's leaves from 177 to 115, sign-off     measured, not kept
                                    70.37 mW, clock tree 7.23 mW
=================================== ================================================ ==========================

The wider cluster saved 0.21 mW, and cost 29 ps of setup, 7 ps of hold and
169 hold buffers, as listed in the following table. That saving is too
small for the margins it takes, so the setting stays at 150 um. The rest of
the tree's power comes from the ungated registers and the buffers that
balance about 200 gated branches against them, which no setting of the
tree builder used here reaches.

========================= ============ ============
Figure                    150 um       300 um
========================= ============ ============
Power, mW                 70.57        70.37
Clock tree, mW            7.52         7.23
Setup at ss, ns           +0.405       +0.376
Hold at ff, ns            +0.056       +0.049
Clock slew at tt, ps      106.9        107.9
Hold buffers              1,339        1,508
========================= ============ ============

4 Before and after
==================

The power by group is listed in the following table, in mW.

=============================== ============= ============== ==============
Group                           Release 1.1   1deb895        2c8900f
=============================== ============= ============== ==============
Macros, fixed estimate          50.0          50.0           50.0
Macros, Liberty model           41.5          3.55           3.55
Clock tree and clock gates      10.3          9.80           7.52
Registers                       11.1          11.16          5.75
Combinational                   3.9           3.85           3.76
Total                           116.8         78.36          70.57
=============================== ============= ============== ==============

The Liberty model of the macros charges an unselected edge as much as a
selected one, so it overstates both the cost of release 1.1 and the saving
at the macros.

5 Not checked here
==================

The runs of this record ran the sign-off checks named above, not DRC, LVS,
IR drop or the bench on netlists. Those are in the release run
(``release_2.0.rst``). The flow constraints leave ``test_mode`` free with an
input delay, so the flow also times and repairs ``test_mode`` into the
macro gates' enables (-5.18 ns before repair in run 4), a path that
sign-off's modes hold constant. The repair upsized the ``test_mode``
buffers, which costs area and little power on a static net.
