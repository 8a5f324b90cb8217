==========================================================
Contrail-DCF integration notes
==========================================================

1 Block
=======

``dcf`` is one flat hard block on sky130hd, built only from the approved cell
list and ten SRAM macros of the kit. It sits between the two digital front
ends (west), the shared FFT engine (north) and the demapper (east), with its
configuration port to the L1 decoder on the south edge. Every port, budget,
register and packet is specified in *Contrail-DCF interface*, and these notes
give only what the chip team needs beyond it.

2 Clocks and resets
===================

The block takes two clocks that are asynchronous to each other in functional
mode: ``clk_core`` at 80 MHz and ``clk_sample`` at 36.571 MHz. Every crossing
between them lies inside the block, in the sample FIFOs and the reset
synchronizers, so the chip needs no timing relation between them. Each
domain has its own active-low reset port (``rst_core_n``, ``rst_sample_n``),
which may be asserted at any time without a clock and is released inside the
block through two synchronizer stages. Either reset may be used alone. What
the ports show after each one is given in section 4 of the interface
document.

The shared FFT engine must discard every symbol of this block that it holds,
whole or partly received, whenever ``rst_core_n`` is asserted, before either
FFT port restarts. The simplest way is to reset the engine with the same
reset. Otherwise the engine must be flushed while the core reset is held.
The block empties its tag FIFO in the reset, so a symbol kept across it would
return without a tag, and a partial symbol completed with the next frame's
pairs would take the tag of the first P2 symbol and shift every later tag by
one symbol (section 3.4 of the interface document).

3 Modes and scan
================

The block is signed off in two modes. In ``func`` both ``scan_en`` and
``test_mode`` are held low. In ``shift`` both are held high and the tester
drives ``clk_core`` and ``clk_sample`` at 20 MHz as one synchronous pair.
``test_mode`` hands both reset ports straight to the registers, holds every
SRAM select inactive and lets ``scan_en`` open every clock gate. Neither pin
changes within a mode, and both are timed as constants.

Full scan uses 8 chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``. The
chains are stitched by location in the layout, so the RTL ties ``scan_out``
low and only the routed netlist carries them. A chain that passes from one
clock domain to the other does so through a lock-up latch, so the chip may
run both clocks from one tester clock in ``shift``.

4 Port budgets
==============

Each port budget in section 1 of the interface document is the share of the
period that belongs to the logic and wires outside the block. It is held
against the mean arrival of the port's clock at the block's port registers,
and the block's Liberty model will carry that clock latency to the chip's
timing. Inputs are timed as driven by ``sky130_fd_sc_hd__buf_4`` and outputs
as loaded with 10 fF. The three ready inputs reach logic inside the block in
the same cycle, which is why they leave less time inside the block than the
other inputs (section 2 of the interface document).

5 Power
=======

The supply pins of the block are its met5 straps, ``VPWR`` and ``VGND``.
Below them the grid uses met1 rails and met4 straps over the standard cells,
and each macro's met4 supply columns are joined to the met5 straps that cross
them. Signals use met1 to met4 only. Met5 between the straps is left to the
chip.

The IR-drop limit of 3% per rail is this block's own share. The chip's drop
down to the met5 straps adds to it, and must be budgeted separately. Each
SRAM macro is taken as 5 mW for the IR-drop analysis (50 mW for the ten), as
an estimate.

6 Cell list
===========

``scripts/cell_list.py`` derives the approved list from the installed
sky130_fd_sc_hd views by removal alone, and writes ``dont_use.txt`` and
``approved.txt`` to the folder given with ``--out``. The chip's other blocks
should use the same script, so that every block keeps to one list.
``scripts/check_cell_list.py`` counts the instances of a netlist or DEF that
are not on the list, with macros named by ``--macro``.

7 Hand-off views
================

``make handoff`` writes the views of the routed block to ``build/handoff``
and then checks each of them. It reads ``build/layout/final.odb`` and rebuilds
no layout stage. Each view is written in a session of its own, and every
timing view is written with one corner loaded, so that no view takes delays
from another corner. The views are listed in the following table.

================================ ============================================= =====================
File                             Content                                       Corner
================================ ============================================= =====================
``dcf.gds``                      copy of ``build/layout/dcf.gds``              none
``dcf.lef``                      abstract: size, pins, supply straps,          none
                                 obstructions
``dcf.v``                        routed netlist with scan chains, without      none
                                 supply pins, tap and fill cells
``dcf_ss_100C_1v60.lib``         timing model of the block                     ss, 1.60 V, 100 C
``dcf_tt_025C_1v80.lib``         timing model of the block                     tt, 1.80 V, 25 C
``dcf_ff_n40C_1v95.lib``         timing model of the block                     ff, 1.95 V, -40 C
``dcf_max.spef``                 parasitics of the routed block                max RC
``dcf_nom.spef``                 parasitics of the routed block                nominal RC
``dcf_min.spef``                 parasitics of the routed block                min RC
``dcf.sdc``                      functional constraints, resolved              ss, max RC
================================ ============================================= =====================

7.1 Abstract
------------

The abstract has the die size and every pin of the routed DEF. The signal
pins lie on the edges given in section 1 of the interface document, on met2
and met3. ``VPWR`` and ``VGND`` are the met5 straps, 3.2 um wide at a pitch of
50 um across the whole width, and the chip joins its grid to them. Met1 to
met4, li1 and the wells are obstructed over the whole block. Met5 carries no
obstruction, because it holds nothing but the straps, so the chip may route
on met5 between them.

7.2 Timing models
-----------------

Each model pairs a cell corner with the RC corner of its parasitics: ss with
max RC, tt with nominal RC and ff with min RC. The models are written from
the functional constraints without their ``set_driving_cell`` commands,
because the model would otherwise count the clock port's driver into every
arc. Each output has a clock-to-output arc from ``clk_core``, late and early,
and each data input has setup and hold arcs against the clock of its
interface. The arcs start at the clock port, so they hold the clock latency
of the block's tree. The reset ports and ``scan_in`` carry only the bound of
their maximum delay, as a setup arc. ``scan_en`` and ``test_mode`` carry no
arc, because the functional constraints hold them at 0.

The models hold underated delays. The model writer leaves out the 5% and 10%
derates of the constraints, so the chip must apply its own on-chip variation
to the block's instance. The model also leaves out the two exceptions that end
on ``scan_out``, its bound and its removed hold check.

No port arc passes through an SRAM, because every data port meets a
register. The SRAMs have a typical view only, which serves at every corner,
so every path through them is an estimate. The clock tree also drives the
SRAM clock pins, whose load comes from that view, so the clock latency in
every arc rests on it too.

7.3 Parasitics, netlist and constraints
---------------------------------------

The parasitics are extracted by the layout tool with the kit's ``*.calibre``
rules of each RC corner. Every corner takes the cut resistances of the kit's
nominal technology LEF (9.3 ohm for mcon down to 0.38 ohm for via4), because
the flow's technology LEF gives via3 and via4 far lower values. On the routed
block of commit efecf57 the total capacitance was 431 pF at max RC and 346 pF
at min RC. The sign-off command's own extraction of the same block, with the
same rules and resistances, read 390 pF and 327 pF, with less ground and
more coupling capacitance. Flat timing of the chip with these files is
therefore slower than the sign-off figures of the block. Hold at the fast
corner can look better than sign-off found it.

The netlist holds every cell that has a timing view, decap cells and
antenna diodes included. Tap and fill cells have no timing view and are left
out.

``dcf.sdc`` holds ``constraints/dcf_func.sdc`` as the timer reads it, with
every command resolved to ports, pins and numbers. Each port budget is held
against one register clock pin of the block (``-reference_pin``), the one
nearest the mean arrival at the port registers, found on the block extracted
at max RC. The chip reads the file with the block's instance path. The
reasons for its exceptions stand in ``constraints/dcf_common.sdc``, and the
scan shift mode stays in ``constraints/dcf_shift.sdc``.

7.4 Checks
----------

The checks of ``make handoff`` are listed in the following table. Each check
prints one line per result, and the target fails on any failed line or any
check that did not run to its end.

================================= ===========================================================
View                              Check
================================= ===========================================================
LEF                               size, pin names, directions, uses and shapes equal the
                                  DEF's, every signal pin on an edge, supply pins on met5
                                  only, every met5 wire of the DEF inside a supply pin of
                                  its net, met1 to met4 obstructed and met5 not
Liberty, each corner              read by OpenSTA without warnings, every port with the arcs
                                  of its interface, the same ports as the netlist
Liberty, each corner              clock-to-output arrivals of the model alone within 50 ps
                                  of underated flat timing of the netlist with the same
                                  corner's parasitics and constraints
Liberty, all corners              every clock-to-output delay lower at tt than at ss and at
                                  ff than at tt, early not above late
netlist                           linked by OpenSTA with the kit's views without warnings
SPEF, each RC corner              read back by OpenSTA on the netlist without warnings, every
                                  net with a load annotated
SDC                               read by OpenSTA on the netlist without warnings
GDS                               equal to ``build/layout/dcf.gds`` byte for byte
================================= ===========================================================

``make check-handoff-cases`` shows each check failing on a damaged view. The
cases are listed in the following table. The sed scripts stand in
``tests/cases/handoff``.

================================== ================================================ ===============================
Case                               Damage                                           Failing check
================================== ================================================ ===============================
``pin_inside.sed``                 ``dmp_valid`` moved into the middle of the LEF   pin shapes against the DEF
met5 obstruction                   the abstract as written, before met5 is cleared  obstructions
``hold_missing.sed``               every hold arc taken out of the slow model       model read and arcs
``net_missing.sed``                the first net taken out of the max RC SPEF       annotation of loaded nets
slow model at the typical corner   ``dcf_ss_100C_1v60.lib`` timed against tt        arrivals against flat timing
slow model as the fast one         ``dcf_ss_100C_1v60.lib`` given as the ff model   order of the corners
================================== ================================================ ===============================

The run of ``make handoff`` on the routed block of commit efecf57 took
2 min 10 s with 4 threads, of which the views took about 40 s. Every check
passed, every case failed as it must, and the model arrivals came within
10 ps of flat timing at ss, 6 ps at tt and 2 ps at ff. On the signed-off
block of commit 456c53a the run took 2 min 39 s, every check passed again and
every case failed as it must, with the model arrivals within 11 ps at ss,
5 ps at tt and 2 ps at ff. The early arrivals of ``scan_out`` have no flat
path to compare with, because the constraints remove its hold check in
functional mode.

Some things are not checked. The setup and hold arcs of the inputs are checked
for presence, not against flat timing. The GDS is compared only with the
layout's own, and the abstract has not been read by a chip-level router. No
view is written for the scan shift mode.
