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

The views handed to the chip are listed in the following table with their
state. Each will be built by the Makefile from a clean checkout.

=========== ===================================================== ===============
View        Content                                               State
=========== ===================================================== ===============
GDS         routed block with fill                                not built yet
LEF         abstract with pins on their edges and met5 straps     not built yet
Liberty     timing model of the block, slow and fast corners      not built yet
netlist     routed Verilog netlist with scan chains               not built yet
SPEF        parasitics of the routed block                        not built yet
SDC         constraints by mode (``constraints/``)                written, not
                                                                  signed off
cell list   ``scripts/cell_list.py``                              written
=========== ===================================================== ===============

No layout of the block exists yet, so the outline, pin positions and every
timing and power figure of the block are still open. The Liberty model and
every timing figure through the SRAMs will rest on the macros' typical view,
and are estimates for that reason.
