==========================================================
Contrail-DCF integration notes
==========================================================

1 Block
=======

``dcf`` is one flat hard block on sky130hd, built only from the approved cell
list and twelve SRAM macros of the kit. It sits between the two digital front
ends (west), the shared FFT engine (north) and the demapper (east), with its
configuration port to the L1 decoder on the south edge. Every port, budget,
register and packet is specified in *Contrail-DCF interface*, and these notes
give only what the chip team needs beyond it.

2 Clocks and resets
===================

The block takes two clocks that are asynchronous to each other in functional
mode. In the 100 MHz grade of release 4.0, for 10 MHz channels, ``clk_core``
runs at 100 MHz and ``clk_sample`` at 45.714 MHz. In the 80 MHz grade, for
8 MHz channels, they run at 80 MHz and 36.571 MHz (section 9). Every crossing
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
``test_mode`` hands both reset ports straight to the registers and holds
every SRAM select inactive. ``scan_en`` opens every clock gate whatever
``test_mode`` is, so the chip must hold it low outside scan shift. Neither
pin changes within a mode, and both are timed as constants. What the ports
show in test mode is given in section 2.3 of the specification and section 4
of the interface document.

Full scan uses 8 chains, from ``scan_in[7:0]`` to ``scan_out[7:0]``, with
the ports on the south edge. The chains are stitched by location in the
layout, so the RTL ties ``scan_out`` low and only the routed netlist carries
them. A chain that passes from one clock domain to the other does so through
a lock-up latch, so the chip may run both clocks from one tester clock in
``shift``. The chains of the routed block of release 4.4 are listed in the
following table, from the own checks of the record run of commit 3091d86,
whose layout the release rebuilds byte for byte. Every one of the 9,229
registers of the netlist is on a chain (9,164 in release 4.3, 9,143 in
release 4.0). Each clock
gate is open in ``shift`` through ``scan_en``, the port gates of the SRAMs
included, and the SRAMs stay deselected.

===== ========== ============ =================================================
Chain Registers  Lock-up      First register
===== ========== ============ =================================================
0     1,153      1            ``u_rst_sample/first_stage``
1     1,154      0            ``u_p1_b/index_late[12]``
2     1,153      1            ``u_fifo_b/g_entry[6].word[10]``
3     1,154      1            ``u_fifo_b/port_i[2]``
4     1,154      1            ``u_fifo_a/port_i[11]``
5     1,153      1            ``u_fifo_a/port_q[4]``
6     1,154      0            ``u_gi_a/u_window/write_issued``
7     1,154      0            ``u_nco_a/g_iteration[4].next_y[13]``
===== ========== ============ =================================================

4 Pins and port budgets
=======================

The pins are placed by interface on the edges listed in the following table.
Pins on the west and east edges are on met3, and pins on the north and south
edges on met2. No pin lies within 80 um of a corner. Release 3.0 keeps every
pin of release 1.1 with its name, direction, edge, layer and order along the
edge, and places the pins along the longer edges of its own die. Each run of
adjacent pins keeps its pitch, and its centre moves in proportion to the
edge. The floorplan places them from ``flow/pins_release_3_0.tsv``, which
``scripts/pin_table.py`` generated from the placed DEF of the 3.0 layout, and
``make handoff`` checks the abstract against that table and against the
order of ``flow/pins_release_1_1.tsv``.

====== ======= ============================================================================
Edge   Layer   Ports
====== ======= ============================================================================
West   met3    ``smp_a_*`` above ``smp_b_*``, facing the front ends of their branches
North  met2    ``fft_out_*`` over the aligners, ``fft_in_*`` east of them
East   met3    ``dmp_*``, between the pilot stores of the two branches
South  met2    ``cfg_in_*`` and ``cfg_out_*`` in the middle third, and the clocks,
               resets, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` in the
               western third
====== ======= ============================================================================

The clocks come from the chip. In ``func``, ``clk_core`` runs at 100 or
80 MHz and ``clk_sample``, the clock of the digital front ends, at 45.714 or
36.571 MHz, by speed grade. In ``shift`` both come from one 20 MHz tester
clock. In ``func`` the budgets of the ports are those of section 2 of the
interface document. In the 100 MHz grade they are 9.84 ns for the samples,
4.0 ns each way for the FFT, 5.0 ns for the demapper and 6.9 ns for the
configuration ports outside the block, and in the 80 MHz grade 12.3, 5.0,
6.25 and 6.9 ns. In ``shift`` every port has 20 ns of the 50 ns period.

Each port budget in section 2 of the interface document is the share of the
period that belongs to the logic and wires outside the block. It is held
against the mean arrival of the port's clock at the block's port registers,
and the block's Liberty model will carry that clock latency to the chip's
timing. Inputs are timed as driven by ``sky130_fd_sc_hd__buf_4`` and outputs
as loaded with 10 fF. The three ready inputs reach logic inside the block in
the same cycle, which is why they leave less time inside the block than the
other inputs (section 2 of the interface document). The configuration
budget stays 6.9 ns in the 100 MHz grade, because these ports reach the far
side of the chip, so ``cfg_out_ready`` leaves 2.72 ns inside the block.

5 Power
=======

The supply pins of the block are its met5 straps, ``VPWR`` and ``VGND``.
Below them the grid uses met1 rails and met4 straps over the standard cells,
and each macro's met4 supply columns are joined to the met5 straps that cross
them. Signals use met1 to met4 only. Met5 between the straps is left to the
chip.

The IR-drop limit of 3% per rail is this block's own share. The chip's drop
down to the met5 straps adds to it, and must be budgeted separately. The
block's figure assumes ideal supplies at every met5 strap of each rail (147
pin shapes of ``VPWR`` and 144 of ``VGND`` in releases 3.0 and 4.0), so the chip's
grid must join every strap. Fed at fewer points, the block's own drop rises.
Each SRAM macro is taken as 5 mW for the IR-drop analysis (60 mW for the
twelve), as an estimate, because the kit gives no power view of the
macros.

The block's power in the sign-off workload run at tt 1.80 V 25 C is listed
by group in the following table, in mW, for release 4.0 at 100 MHz (the
layout of commit 1e947c8 in its record run), release 3.0 at 80 MHz (the
layout of commit 172a2f6 in its record run) and release 2.0 (the layout of
commit 2c8900f, rebuilt by its release run). Run at 80 MHz, release 4.0
would draw the fixed 60 mW and about four fifths of the other 28.09 mW,
about 82.5 mW, since that part scales with the clock. No run measured it. The macro figures are estimates, and
the macros' Liberty model charges an unselected clock edge as much as a
selected one. The workload does not reach the third pilot stores, so they
add their fixed estimate and the power of their stopped ports.

=============================== ============= ============= ==============
Group                           Release 4.0   Release 3.0   Release 2.0
=============================== ============= ============= ==============
Macros, fixed estimate          60.0          60.0          50.0
Macros, Liberty model           4.42          3.57          3.55
Clock tree and clock gates      11.30         7.48          7.52
Registers                       7.23          5.80          5.75
Combinational                   5.14          4.07          3.76
Total                           88.09         80.92         70.57
=============================== ============= ============= ==============

The static IR drop of release 4.0 is 0.041% on ``VGND`` and 0.034% on
``VPWR``, with 5 mW taken for each macro.

Each SRAM port is clocked through a clock gate of its own inside its wrapper,
which passes the edge of every cycle in which the port is selected and of the
cycle after it (specification, sections 4.2 and 9.2). The chip sees no
change at the ports: every cycle at the ports is that of release 1.1, and
the block's clock port still drives one tree. The gated branches make the
block's current at the core clock vary with the traffic more than in release
1.1, by up to about the macros' share of the table.

6 Cell list
===========

The approved list of the block is derived from the installed
sky130_fd_sc_hd views by ``scripts/cell_list.py``, by removal alone. The
script reads the Liberty view of one corner, every LEF view and every SPICE
netlist of the library, and the standing exclusions of the flow's sky130hd
platform. It uses only the Python standard library and nothing else of this
repository, so the chip's other blocks can run it as it stands, from any
working folder, and keep to one list. ``make cells`` writes the lists to
``build/cells``. Synthesis and every layout step that adds or resizes cells
take ``dont_use.txt``, and ``scripts/check_cell_list.py`` counts the
instances of a netlist or DEF against ``approved.txt``.

6.1 Use
-------

A block runs the script as follows, with the kit and platform found through
``PDK_ROOT``, ``PDK`` and ``FLOW_HOME`` (``/opt/pdk``, ``sky130A`` and
``/opt/orfs/flow`` when unset).

.. code-block:: text

   python3 scripts/cell_list.py --out BLOCK_BUILD/cells
   python3 scripts/cell_list.py --views OTHER_KIT/libs.ref/sky130_fd_sc_hd --out cells --table

The options are listed in the following table.

============================ ================================================ =============================================
Option                       Default                                          Meaning
============================ ================================================ =============================================
``--views DIR``              ``$PDK_ROOT/$PDK/libs.ref/sky130_fd_sc_hd``      view folder, with ``lib/``, ``lef/`` and
                                                                              ``spice/``
``--corner NAME``            ``ss_100C_1v60``                                 Liberty file read, ``lib/*__NAME.lib``
``--liberty FILE``           the view folder's                                Liberty file read instead
``--lef FILE ...``           the view folder's                                LEF files read instead
``--spice FILE ...``         the view folder's                                SPICE files read instead
``--platform FILE``          ``$FLOW_HOME/platforms/sky130hd/config.mk``      its ``DONT_USE_CELLS`` are the standing
                                                                              exclusions
``--out DIR``                none, required                                   folder of the outputs
``--table``                  off                                              also prints the table of section 6.3
============================ ================================================ =============================================

The outputs are listed in the following table. Cell names are given in full,
with the library prefix.

=============== ===============================================================================
File            Content
=============== ===============================================================================
dont_use.txt    removed cells, one a line
approved.txt    kept cells, one a line
removed.tsv     tab-separated, with a header line: each removed cell, every rule of section 6.2
                that removes it (comma-separated, in the order of that table) and the reason
                of each
report.txt      every cell with its class, logic form, stack heights from the function and
                from the netlist, the drives of its function and the rules that remove it
=============== ===============================================================================

The script writes nothing and exits with status 1, after one line that
begins ``cell_list: FAIL``, when the view folder does not exist, when it
holds no Liberty file of the corner or no LEF or SPICE file, when the views
hold no cells, when a Liberty cell has no LEF view, when a logic cell has no
transistor netlist or a function that cannot be read, and when the platform
file is missing or sets no ``DONT_USE_CELLS``.

6.2 Rules
---------

The block reads the rules of the cell list as the following table gives. A
cell is removed when any rule applies to it. The stack height of a network
is the longest chain of series transistors of one type from its rail, through
inner nodes that join only that type and drive no gate, as the SPICE
netlist gives it. The two-level form of a function gives the same heights
for every cell of the kit that has one. Tap, fill, decap and antenna cells
are recognized by their LEF class and kept.

==================== ========================================================= ===============================
Rule                 Cells removed                                             Read from
==================== ========================================================= ===============================
four_input_nand_nor  NAND and NOR cells of four inputs, with inverted inputs   Liberty function, netlist
                     too
four_high_aoi_oai    AOI and OAI cells with a four-high stack in either        Liberty function, netlist
                     network
four_high_stage      AND4, OR4, AO and OA cells whose inverting stage is a     Liberty function, netlist
                     4-input NAND or NOR or a four-high AOI or OAI
four_high_other      any other logic cell with a four-high stack               netlist
minimum_drive        the lowest drive of each logic function, where the drive  Liberty function, name
                     is the number that ends the name; inverters, buffers,
                     tie, sequential and clock-gate cells are exempt
delay_cell           buffers named ``dly*`` and ``clkdly*``                    name, Liberty function
standing_exclusion   cells of ``DONT_USE_CELLS`` in the platform file          platform file
no_timing_view       a cell without a Liberty view that is not a physical      LEF, Liberty
                     cell
==================== ========================================================= ===============================

6.3 Cells removed by each rule
------------------------------

The following table is the output of ``python3 scripts/cell_list.py --out
DIR --table`` on the views installed in ``/opt/pdk`` (sky130A, Liberty
corner ss_100C_1v60) with the platform file of ``/opt/orfs/flow``. Names are
given without the library prefix. The count in brackets is of the cells that
no other rule removes. That run read 445 cells, approved 265 and removed 180.
Both lists are the same, cell for cell, as those that the script of commit
1465cc8 wrote into ``build/cells``, and as those of the tt_025C_1v80 corner.

=================== ============= ==============================================================
Rule                Cells (alone) Cells removed
=================== ============= ==============================================================
four_input_nand_nor 18 (12)       nand4_1, nand4_2, nand4_4, nand4b_1, nand4b_2, nand4b_4,
                                  nand4bb_1, nand4bb_2, nand4bb_4, nor4_1, nor4_2, nor4_4,
                                  nor4b_1, nor4b_2, nor4b_4, nor4bb_1, nor4bb_2, nor4bb_4
four_high_aoi_oai   13 (9)        a2111oi_0, a2111oi_1, a2111oi_2, a2111oi_4, a41oi_1, a41oi_2,
                                  a41oi_4, o2111ai_1, o2111ai_2, o2111ai_4, o41ai_1, o41ai_2,
                                  o41ai_4
four_high_stage     30 (20)       a2111o_1, a2111o_2, a2111o_4, a41o_1, a41o_2, a41o_4, and4_1,
                                  and4_2, and4_4, and4b_1, and4b_2, and4b_4, and4bb_1, and4bb_2,
                                  and4bb_4, o2111a_1, o2111a_2, o2111a_4, o41a_1, o41a_2,
                                  o41a_4, or4_1, or4_2, or4_4, or4b_1, or4b_2, or4b_4, or4bb_1,
                                  or4bb_2, or4bb_4
four_high_other     1 (0)         lpflow_bleeder_1
minimum_drive       96 (69)       a2111o_1, a2111oi_0, a211o_1, a211oi_1, a21bo_1, a21boi_0,
                                  a21o_1, a21oi_1, a221o_1, a221oi_1, a222oi_1, a22o_1, a22oi_1,
                                  a2bb2o_1, a2bb2oi_1, a311o_1, a311oi_1, a31o_1, a31oi_1,
                                  a32o_1, a32oi_1, a41o_1, a41oi_1, and2_0, and2b_1, and3_1,
                                  and3b_1, and4_1, and4b_1, and4bb_1, ebufn_1, einvn_0, einvp_1,
                                  fa_1, fah_1, fahcin_1, fahcon_1, ha_1, lpflow_bleeder_1,
                                  lpflow_decapkapwr_3, lpflow_inputiso0n_1, lpflow_inputiso0p_1,
                                  lpflow_inputiso1n_1, lpflow_inputiso1p_1, lpflow_isobufsrc_1,
                                  maj3_1, mux2_1, mux2i_1, mux4_1, nand2_1, nand2b_1, nand3_1,
                                  nand3b_1, nand4_1, nand4b_1, nand4bb_1, nor2_1, nor2b_1,
                                  nor3_1, nor3b_1, nor4_1, nor4b_1, nor4bb_1, o2111a_1,
                                  o2111ai_1, o211a_1, o211ai_1, o21a_1, o21ai_0, o21ba_1,
                                  o21bai_1, o221a_1, o221ai_1, o22a_1, o22ai_1, o2bb2a_1,
                                  o2bb2ai_1, o311a_1, o311ai_0, o31a_1, o31ai_1, o32a_1,
                                  o32ai_1, o41a_1, o41ai_1, or2_0, or2b_1, or3_1, or3b_1, or4_1,
                                  or4b_1, or4bb_1, xnor2_1, xnor3_1, xor2_1, xor3_1
delay_cell          14 (14)       clkdlybuf4s15_1, clkdlybuf4s15_2, clkdlybuf4s18_1,
                                  clkdlybuf4s18_2, clkdlybuf4s25_1, clkdlybuf4s25_2,
                                  clkdlybuf4s50_1, clkdlybuf4s50_2, dlygate4sd1_1,
                                  dlygate4sd2_1, dlygate4sd3_1, dlymetal6s2s_1, dlymetal6s4s_1,
                                  dlymetal6s6s_1
standing_exclusion  36 (29)       lpflow_bleeder_1, lpflow_clkbufkapwr_1, lpflow_clkbufkapwr_16,
                                  lpflow_clkbufkapwr_2, lpflow_clkbufkapwr_4,
                                  lpflow_clkbufkapwr_8, lpflow_clkinvkapwr_1,
                                  lpflow_clkinvkapwr_16, lpflow_clkinvkapwr_2,
                                  lpflow_clkinvkapwr_4, lpflow_clkinvkapwr_8,
                                  lpflow_decapkapwr_12, lpflow_decapkapwr_3,
                                  lpflow_decapkapwr_4, lpflow_decapkapwr_6, lpflow_decapkapwr_8,
                                  lpflow_inputiso0n_1, lpflow_inputiso0p_1, lpflow_inputiso1n_1,
                                  lpflow_inputiso1p_1, lpflow_inputisolatch_1,
                                  lpflow_isobufsrc_1, lpflow_isobufsrc_16, lpflow_isobufsrc_2,
                                  lpflow_isobufsrc_4, lpflow_isobufsrc_8,
                                  lpflow_isobufsrckapwr_16, lpflow_lsbuf_lh_hl_isowell_tap_1,
                                  lpflow_lsbuf_lh_hl_isowell_tap_2,
                                  lpflow_lsbuf_lh_hl_isowell_tap_4, lpflow_lsbuf_lh_isowell_4,
                                  lpflow_lsbuf_lh_isowell_tap_1, lpflow_lsbuf_lh_isowell_tap_2,
                                  lpflow_lsbuf_lh_isowell_tap_4, probe_p_8, probec_p_8
no_timing_view      0 (0)         none
=================== ============= ==============================================================

6.4 Readings to compare with the fab's list
-------------------------------------------

The rules name 4-input NAND and NOR cells and AOI and OAI cells with a
four-high series stack. In sky130_fd_sc_hd every AND4 and OR4 cell, and the
four-high AO and OA cells (``a2111o``, ``a41o``, ``o2111a``, ``o41a``), is
such a NAND, NOR, AOI or OAI stage followed by an output inverter, so it
holds the same four-high stack. The block reads the rule as a rule on the
stack and removes these 30 cells (``four_high_stage``). A list that keeps
them would approve the following 20 cells, because those of drive 1 are
removed as minimum drives in any case: ``and4_2``, ``and4_4``, ``and4b_2``,
``and4b_4``, ``and4bb_2``, ``and4bb_4``, ``or4_2``, ``or4_4``, ``or4b_2``,
``or4b_4``, ``or4bb_2``, ``or4bb_4``, ``a2111o_2``, ``a2111o_4``,
``a41o_2``, ``a41o_4``, ``o2111a_2``, ``o2111a_4``, ``o41a_2`` and
``o41a_4``. ``removed.tsv`` names ``four_high_stage`` for each of them, so a
script can take them back out of the dont-use set.

The minimum drive is taken for each logic function, so the results differ
from a reading by drive number alone in the following ways.

* Where a function has a drive 0, only that cell goes, and ``and2_1``,
  ``or2_1``, ``a21boi_1``, ``o21ai_1``, ``o311ai_1`` and ``einvn_1`` are kept
  (``a2111oi_1`` goes by the stack rule).
* A function that has one drive only loses it: ``a222oi_1``, ``fah_1``,
  ``fahcin_1`` and ``fahcon_1``.
* The three-state cells ``ebufn``, ``einvn`` and ``einvp`` are taken as logic
  cells, not as buffers and inverters, so ``ebufn_1``, ``einvn_0`` and
  ``einvp_1`` are removed.

``lpflow_bleeder_1`` holds a five-high n-channel chain and is removed by
``four_high_other`` as well as by the standing exclusions. As the netlists
are read, no other cell of the kit has a stack of four or more, sequential
cells included.

6.5 Checks and cases
--------------------

``scripts/check_cell_list.py`` fails on any instance of a kit cell outside
``approved.txt``, on a master that is neither a kit cell nor a macro named by
``--macro``, and on a netlist or DEF that it cannot read. ``make
check-cell-list-cases`` runs it and the script on the cases of
``tests/cases/cell_list``, which are listed in the following table.

============== ============================================ ===================================================
Case           Content                                      Result
============== ============================================ ===================================================
good.v         approved cells and an SRAM macro in a        check passes
               hierarchy
good.def       approved cells                               check passes
bad.v          ``nand4_1`` twice and ``dlygate4sd3_1``      check fails, 3 instances outside the list
bad.def        ``clkdlybuf4s25_1``                          check fails, 1 instance outside the list
views_empty    view folder whose Liberty, LEF and SPICE     script fails, ``views of ... hold no cells
               files hold no cell                           (Liberty 0, LEF 0, SPICE 0)``
views_missing  view folder that does not exist; the name    script fails, ``view folder ... does not exist``
               must stay free
============== ============================================ ===================================================

Every case gave the result of the table with the script of this revision, and
``make check-cells`` passed on the synthesized netlist of commit 1465cc8
(40,051 instances of 112 masters, ten of them SRAM macros). The readings of
section 6.4 have not been compared with the fab's decided list, which is not
part of this repository.

7 Hand-off views
================

``make handoff`` writes the views of the routed block to ``build/handoff``
and then checks each of them. The views are those of the routed layout
``build/layout/final.odb`` (release 4.1 took them from the layout of its
ECO, section 10). Make rebuilds
the layout first only when the content of one of its sources has changed,
because every stage depends on checksums of its inputs rather than on their
dates (``build/signatures``), so a layout copied from another build is used
as it is. Each view is written in a session of its own, and every timing
view is written with one cell corner loaded, so that no view takes delays
from another corner. The views are listed in the following table.

============================== ========================================== ========================
File                           Content                                    Mode and corner
============================== ========================================== ========================
``dcf.gds``                    copy of the layout's ``dcf.gds``, with     none
                               cell and SRAM layouts merged
``dcf.lef``                    abstract: size, pins, supply straps,       none
                               obstructions
``dcf.v``                      routed netlist with scan chains, without   none
                               supply pins, tap and fill cells
``dcf_func_ss_100C_1v60.lib``  timing model of the block                  func, ss, 1.60 V, 100 C
``dcf_func_tt_025C_1v80.lib``  timing model of the block                  func, tt, 1.80 V, 25 C
``dcf_func_ff_n40C_1v95.lib``  timing model of the block                  func, ff, 1.95 V, -40 C
``dcf_shift_ss_100C_1v60.lib`` timing model of the block                  shift, ss, 1.60 V, 100 C
``dcf_shift_tt_025C_1v80.lib`` timing model of the block                  shift, tt, 1.80 V, 25 C
``dcf_shift_ff_n40C_1v95.lib`` timing model of the block                  shift, ff, 1.95 V, -40 C
``dcf_max.spef``               parasitics of the routed block             max RC
``dcf_nom.spef``               parasitics of the routed block             nominal RC
``dcf_min.spef``               parasitics of the routed block             min RC
``dcf_func.sdc``               functional constraints, resolved           func, ss, max RC
``dcf_shift.sdc``              scan shift constraints, resolved           shift, ss, max RC
============================== ========================================== ========================

7.1 Abstract
------------

The abstract has the die size and every pin of the routed DEF. The signal
pins lie on the edges given in section 1 of the interface document, on met3
on the west and east edges and on met2 on the north and south edges.
``VPWR`` and ``VGND`` are the met5 straps, 3.2 um wide at a pitch of 50 um
across the whole width, and the chip joins its grid to them. Met1 to met4,
li1 and the wells are obstructed over the whole block. Met5 carries no
obstruction, because it holds nothing but the straps, so the chip may route
on met5 between them.

The GDS holds the full layout of both SRAM macros, not references alone.
Each SRAM cell has every cell and shape of the kit's own layout of it.

7.2 Timing models
-----------------

There is one set of models for each mode, and the chip loads the set of the
mode it times. Each model pairs a cell corner with the RC corner of its
parasitics: ss with max RC, tt with nominal RC and ff with min RC. The
models are written from the resolved constraints of their mode without the
``set_driving_cell`` commands, because the model would otherwise count the
clock port's driver into every arc.

Each output has a clock-to-output arc from ``clk_core``, late and early, and
each data input has setup and hold arcs against the clock of its interface.
The arcs start at the clock port, so they hold the clock latency of the
block's tree. ``scan_en`` and ``test_mode`` carry no arc in either mode,
because each mode holds them constant. The two modes share the tree, the
cells and the wiring, and their constraints differ in the clock periods, the
port budgets, the test-port values and the exceptions on the resets,
``scan_in`` and ``scan_out``. The models of the two modes differ in the same
ports, as listed in the following table.

================ ====================================== ========================================
Ports            ``func`` models                        ``shift`` models
================ ====================================== ========================================
``rst_core_n``   setup arc to the reset synchronizer of setup and hold arcs to every register
                 its clock, no hold arc                 that it resets, against ``clk_core``
``rst_sample_n`` setup arc to the reset synchronizer of setup and hold arcs to every register
                 its clock, no hold arc                 that it resets, against ``clk_sample``
``scan_in``      setup arc to the first register of its setup and hold arcs to the first
                 chain, no hold arc                     register of its chain, against its clock
other ports      arcs of their interface                the same arcs as in ``func``
================ ====================================== ========================================

The models hold underated delays, because the model writer leaves the
derates of the constraints out. The chip must therefore add the on-chip
variation that the block was closed with to the block's instance, early and
late:

* 5% on every arc, as on every cell and net of the block
* 10% on every arc whose path starts, ends or passes on an SRAM pin, because
  the SRAMs have a typical view only

The block was closed with the clock uncertainties of section 2.1 of the
specification, which the chip must keep on the clocks it brings to the block:
0.38 ns of setup uncertainty on ``clk_core``, 0.8 ns on ``clk_sample``, and
50 ps of hold uncertainty on both. The models also leave out the two
exceptions that end on ``scan_out`` in functional mode, its bound and its
removed hold check.

No port arc passes through an SRAM in either mode. In the runs of
section 7.5 no late or early path of the 267 ports other than the clocks
started, ended or passed on an SRAM pin, at any corner. The clock tree also
drives the SRAM clock pins, whose load comes from the typical view, so the
clock latency in every arc rests on that view and is an estimate at every
corner.

7.3 Parasitics, netlist and constraints
---------------------------------------

The parasitics are extracted by the layout tool with the kit's ``*.calibre``
rules of each RC corner. Every corner takes the cut resistances of the kit's
nominal technology LEF (9.3 ohm for mcon down to 0.38 ohm for via4), because
the flow's technology LEF gives via3 and via4 far lower values.

The sign-off command extracts the layout again with the same rules and cut
resistances, and leaves its own files in ``build/signoff/dcf/parasitics``
(one for each cell corner) after a run that times the block. They are not
part of the hand-off. ``make compare-parasitics SIGNOFF_OUT=FOLDER`` times
the hand-off netlist in functional mode with both extractions, each under
the constraints as that sign-off run read them. It first requires the
sign-off extraction to give the run's own worst setup and hold slack, and
then lists the worst 20 paths under the hand-off parasitics with their slack
under both. The following table gives the result on the layout of section
7.5 against the release run of the sign-off command on the same layout.
A negative difference means that the hand-off parasitics give less slack.

========= ============ ============ ================ =============== ================== ==================
RC corner Capacitance, Capacitance, Setup, worst 20, Hold, worst 20, Worst setup,       Worst hold,
          hand-off     sign-off     difference       difference      hand-off, sign-off hand-off, sign-off
========= ============ ============ ================ =============== ================== ==================
max (ss)  451.3 pF     407.2 pF     -207 to -107 ps  -154 to +72 ps  0.233, 0.387 ns    0.414, 0.379 ns
nom (tt)  403.5 pF     376.2 pF     -18 to +9 ps     -99 to +34 ps   3.388, 3.406 ns    0.167, 0.155 ns
min (ff)  361.3 pF     341.3 pF     +3 to +10 ps     -76 to +22 ps   4.094, 4.091 ns    0.077, 0.064 ns
========= ============ ============ ================ =============== ================== ==================

The hand-off parasitics hold 10.8% more capacitance than the sign-off
extraction at max RC, 7.3% at nominal RC and 5.9% at min RC. Flat timing of
the chip with these files is therefore slower than the sign-off figures of
the block, by 155 ps on average over the worst 20 setup paths at ss. Hold
differs in both directions on single paths, by up to 72 ps more slack at ss
and 22 ps more at ff than sign-off found. The worst hold path at ff reads
13 ps better than in sign-off, so the chip should keep the block's own hold
margin rather than the one its flat timing shows. On the layout of commit
5fa1238 the same comparison gave 11.0%, 7.4% and 6.0% more capacitance.

The netlist holds every cell that has a timing view, decap cells and
antenna diodes included. Tap and fill cells have no timing view and are left
out.

``dcf_func.sdc`` and ``dcf_shift.sdc`` hold ``constraints/dcf_func.sdc`` and
``constraints/dcf_shift.sdc`` as the timer reads them, with every command
resolved to ports, pins and numbers. Neither loads another file. Each port
budget is held against one register clock pin of the block
(``-reference_pin``), the one nearest the mean arrival at the port
registers, found on the hand-off parasitics at max RC. The sign-off command
finds that pin on its own extraction at each corner and may pick another
one. With the hand-off constraints the worst port slack on the sign-off
extraction came out 8 ps lower at ss, 20 ps lower at tt and 15 ps lower at
ff for setup, and 4 to 7 ps lower for hold, on the release layout. The chip reads each file with the
block's instance path. The reasons for the exceptions stand in
``constraints/dcf_common.sdc``.

7.4 Checks
----------

The checks of ``make handoff`` are listed in the following table. Each model
and constraint check runs once for each mode and corner. Each check prints
one line per result, and the target fails on any failed line or any check
that did not run to its end.

============================= ============================================================
View                          Check
============================= ============================================================
LEF                           size, pin names, directions, uses and shapes equal the
                              DEF's, every signal pin on the edge of its interface and on
                              that edge's pin layer of the layout settings, supply pins on
                              met5 only, every met5 wire of the DEF inside a supply pin of
                              its net, met1 to met4 obstructed and met5 not
LEF, against release 1.1      every pin of ``flow/pins_release_1_1.tsv`` with the same
                              direction, use, layer and rectangles, and no other pin
                              (``scripts/check_pins.py``)
Liberty, each mode and corner read by OpenSTA without warnings, every port with the arcs
                              of its interface in that mode, the same ports as the netlist
Liberty, each mode and corner clock-to-output arrivals of the model alone within 50 ps
                              of underated flat timing of the netlist with the same
                              corner's parasitics and the mode's constraints
Liberty, each mode            every clock-to-output delay lower at tt than at ss and at
                              ff than at tt, early not above late
Liberty, each mode and corner ports whose late or early flat path starts, ends or passes
                              on an SRAM pin, counted in a note
netlist                       linked by OpenSTA with the kit's views without warnings
SPEF, each RC corner          read back by OpenSTA on the netlist without warnings, every
                              net with a load annotated
SDC, each mode                loads no other file, and is read by OpenSTA on the netlist
                              without warnings
GDS                           one top cell, no cell without shapes or children, each SRAM
                              cell with its LEF extent, the DEF's instance count and every
                              cell and shape of the kit's layout, and equal to
                              ``build/layout/dcf.gds`` byte for byte
============================= ============================================================

``make check-handoff-cases`` shows each check failing on a damaged view, on
the result line of that check. The cases are listed in the following table.
The damage scripts stand in ``tests/cases/handoff``.

================================ =============================================== ===================================
Case                             Damage                                          Failing check
================================ =============================================== ===================================
``pin_inside.sed``               ``dmp_valid`` moved into the middle of the LEF  pin shapes against the DEF
``wrong_layer.sed``              ``smp_a_valid`` moved to met2 in the LEF and    pin edge and layer of the interface
                                 in the routed DEF alike
met5 obstruction                 the abstract as written, before met5 is cleared obstructions
``hold_missing.sed``             every hold arc taken out of the func ss model   model arcs
``net_missing.sed``              the first net taken out of the max RC SPEF      annotation of loaded nets
slow model at the typical corner func ss model timed against tt                  arrivals against flat timing
slow model as the fast one       func ss model given as the ff model             order of the corners
``scan_hold_missing.sed``        every ``scan_in`` hold arc of the shift ss      model arcs in shift
                                 model made a setup arc
``output_late.sed``              ``scan_out[0]`` 10 ns later in the shift ff     arrivals against flat timing, and
                                 model                                           order of the corners
``unknown_port.sed``             a shift constraint names a port the block lacks shift constraints read back
``sourced.sed``                  the shift constraints source another file       constraints stand alone
``sram_hollow.py``               the 1 KB SRAM cell of the GDS emptied           cells without layout
================================ =============================================== ===================================

``make compare-parasitics`` is no part of ``make handoff``, because it needs
a sign-off run of the same layout.

7.5 Runs
--------

The views of release 4.4 were made by ``make handoff THREADS=2`` from a
``make gds THREADS=8`` layout of the RTL of release 4.4, whose final DEF
equals that of the record run byte for byte. Every check passed. The
abstract is 3,064.98 x 2,458.88 um and has the 271 pins of
``flow/pins_release_3_0.tsv``, equal in name, direction, layer and
rectangle, in the order of release 1.1 along each edge. The GDS has 621
cells, and its three SRAM types equal the kit's layouts. The models of both
modes keep 269 pins, with 524 arcs in ``func`` and 534 in ``shift``, and
their clock-to-output arrivals lie within 10 ps of underated flat timing at
ss, 5 ps at tt and 3 ps at ff. The parasitics list 1,645 drivers without a
load, among them the outputs of the unused spare cells.

The views of release 4.3 were made by ``make handoff THREADS=2`` from a
``make gds THREADS=8`` layout of the RTL of release 4.3, whose final DEF
equals that of the record and release runs byte for byte. Every check
passed. The abstract is 3,064.98 x 2,458.88 um and has the 271 pins of
``flow/pins_release_3_0.tsv``, equal in name, direction, layer and
rectangle, in the order of release 1.1 along each edge. The GDS has 633
cells, and its three SRAM types equal the kit's layouts. The models of both
modes keep 269 pins, with 524 arcs in ``func`` and 534 in ``shift``, and
their clock-to-output arrivals lie within 11 ps of underated flat timing at
ss, 5 ps at tt and 2 ps at ff. The parasitics list 1,580 drivers without a
load, among them the outputs of the unused spare cells.

The views of release 4.2 were made by ``make handoff THREADS=4`` from the
layout of commit a6fe9e1, whose final DEF equals that of the record and
release runs byte for byte. Every check passed. The abstract is 3,064.98 x
2,458.88 um and has the 271 pins of ``flow/pins_release_3_0.tsv``, equal in
name, direction, layer and rectangle, in the order of release 1.1 along
each edge. The GDS has 638 cells, and its three SRAM types equal the kit's
layouts. The models of both modes keep 269 pins, with 524 arcs in ``func``
and 534 in ``shift``, and their clock-to-output arrivals lie within 12 ps of
underated flat timing at ss and 5 ps at tt. The parasitics list 1,601
drivers without a load, among them the outputs of the unused spare cells.

The views of release 4.1 were made by ``make handoff THREADS=4`` from the
ECO's layout, in the build of the record run of release 4.1
(``runs/release_4.1.rst``). Every check passed. The abstract is 3,064.98 x
2,458.88 um and has the 271 pins of ``flow/pins_release_3_0.tsv``, equal in
name, direction, layer and rectangle, in the order of release 1.1 along
each edge. Against the abstract written by the same script from the layout
of release 4.0, every pin shape, the size and the obstructions are equal.
Only the antenna figures of 193 signal pins differ, because they describe
the wiring inside the block behind each pin, which the rebuild of the base
changed. The GDS has 620 cells, and its three SRAM types equal the kit's
layouts. The models of both modes keep 269 pins, with 524 arcs in ``func``
and 534 in ``shift``, and their clock-to-output arrivals lie within 11 ps of
underated flat timing at ss, 6 ps at tt and 3 ps at ff. The parasitics
list 1,642 drivers without a load, among them the outputs of the unused
spare cells and of the three gates that the ECO left without a load.

The views of release 4.0 were made by ``make handoff THREADS=2`` from the
layout of commit 1e947c8, which its release run rebuilt (``runs/release_4.0.rst``).
Every check passed. The abstract is 3,064.98 x 2,458.88 um, as in release
3.0, and has the 271 pins of ``flow/pins_release_3_0.tsv``, equal in name,
direction, layer and rectangle, in the order of release 1.1 along each
edge. The GDS has 624 cells, and its three SRAM types equal the kit's
layouts. The models of both modes keep 269 pins, with 524 arcs in ``func``
and 534 in ``shift``, at the periods of the 100 MHz grade, and their
clock-to-output arrivals lie within 13 ps of flat timing at ss, 6 ps at tt
and 3 ps at ff. ``make check-handoff-cases`` failed each of its 13 cases on
the result line of its check.

``make compare-parasitics`` on the extraction of the record run of the same
layout gave that run's worst setup and hold slacks to the picosecond at
every corner. The comparison is listed in the following table for the worst
20 paths of each kind in ``func``, as the hand-off slack minus the sign-off
slack.

====== ============== ============================== ==============================
Corner Capacitance    Setup, mean (range)            Hold, mean (range)
====== ============== ============================== ==============================
ss     +10.7 %        -0.112 ns (-0.185 to +0.068)   +0.018 ns (-0.045 to +0.084)
tt     +7.3 %         -0.022 ns (-0.048 to +0.037)   +0.005 ns (-0.029 to +0.038)
ff     +5.9 %         +0.009 ns (-0.008 to +0.045)   -0.005 ns (-0.036 to +0.013)
====== ============== ============================== ==============================

With the hand-off parasitics the worst setup slack at ss is 0.097 ns
against sign-off's 0.167 ns, and the worst hold slack at ff 0.042 ns against
0.036 ns. The chip should therefore time the block with its own margins in
hand. Against release 3.0 the abstract is unchanged in size and pins.

The views of release 3.0 were made by ``make handoff THREADS=8`` in the
clean checkout of commit dd6acf7 after its release run, from the same
layout, in 472 s. Every check passed. The abstract is 3,064.98 x 2,458.88
um and has the 271 pins of ``flow/pins_release_3_0.tsv``, equal in name,
direction, layer and rectangle, in the order of release 1.1 along each
edge, and its 269 signal pins lie on the edges of their interfaces. The
GDS has 631 cells, and its three SRAM types equal the kit's layouts (the
two 32x256 macros refer to a cell with 161 cells and 137,719 shapes). The
models of both modes keep 269 pins, with 524 arcs in ``func`` and 534 in
``shift``, and their clock-to-output arrivals lie within 12 ps of flat
timing at ss, 5 ps at tt and 2 ps at ff. ``make check-handoff-cases``
failed each of its 13 cases on the result line of its check.

``make compare-parasitics SIGNOFF_OUT=build/signoff/dcf`` on the release
run's extraction gave that run's worst setup and hold slacks to the
picosecond at every corner. The comparison is listed in the following table
for the worst 20 paths of each kind in ``func``, as the hand-off slack minus
the sign-off slack.

====== ============== ============================== ==============================
Corner Capacitance    Setup, mean (range)            Hold, mean (range)
====== ============== ============================== ==============================
ss     +10.4 %        -0.309 ns (-2.154 to -0.032)   +0.002 ns (-0.087 to +0.054)
tt     +6.9 %         -0.016 ns (-0.035 to +0.020)   +0.001 ns (-0.048 to +0.022)
ff     +5.6 %         -0.000 ns (-0.014 to +0.019)   -0.004 ns (-0.050 to +0.018)
====== ============== ============================== ==============================

With the hand-off parasitics the worst setup slack at ss is 0.616 ns
against sign-off's 0.831 ns, and the worst hold slack at ff 0.070 ns against
0.061 ns. Against release 2.0 the abstract differs in its size and pin
positions only (section 8).

The views of release 2.0 were made by ``make handoff THREADS=4`` in the
clean checkout of commit ec0b28f after its ``make signoff --record`` run,
from the same layout, which the release run rebuilt byte for byte. Every
check passed. The abstract has the 271 pins of release 1.1, equal in name,
direction, layer and rectangle to ``flow/pins_release_1_1.tsv``, and the GDS
the same 474 cells. The models of both modes keep 269 pins, with 524 arcs in
``func`` and 534 in ``shift``, and their clock-to-output arrivals lie within
10 ps of flat timing at ss, 5 ps at tt and 3 ps at ff. ``make
check-handoff-cases`` failed each of its 12 cases on the result line of its
check.

``make compare-parasitics`` on the record run's extraction gave that run's
worst setup and hold slacks to the picosecond at every corner. The
comparison is listed in the following table for the worst 20 paths of each
kind in ``func``, as the hand-off slack minus the sign-off slack.

====== ============== ============================== ==============================
Corner Capacitance    Setup, mean (range)            Hold, mean (range)
====== ============== ============================== ==============================
ss     +10.7 %        -0.167 ns (-0.352 to -0.090)   +0.031 ns (-0.065 to +0.096)
tt     +7.1 %         -0.000 ns (-0.019 to +0.010)   +0.008 ns (-0.043 to +0.041)
ff     +5.7 %         -0.015 ns (-0.020 to -0.009)   +0.002 ns (-0.046 to +0.024)
====== ============== ============================== ==============================

With the hand-off parasitics, the worst hold slack at ff is 0.046 ns against
sign-off's 0.056 ns, so the chip should keep the block's own hold margin
when it times the block with the hand-off SPEF. Against release 1.1, the
pins, cells of the GDS and model pins are the same, the setup slack at ss is
0.018 ns better and the hold slack at ff 0.007 ns worse.

The views and figures below were made from the routed layout of
release 1.0 (commit 6ea8037), in the clean checkout that the release run of
the sign-off command signed off, by ``make handoff THREADS=4`` after that
run. No layout stage ran again. The views of release 1.1 were made the same
way from its ECO layout, and every check passed.

The run of ``make handoff`` took 5 min 12 s, and every check passed. The
abstract has 271 pins, 269 signal pins and the two supply pins, and covers
the 92 met5 straps of the DEF. The GDS has 474 cells. The two 1 KB SRAM
instances refer to a cell with the 157 cells and 129,395 shapes of the
kit's layout, and the eight 2 KB instances to one with its 161 cells and
215,199 shapes. The shortest clock-to-output delays are 5.07 ns at ss, 2.72
ns at tt and 1.78 ns at ff, the same in both modes. ``make
check-handoff-cases`` failed each of its 12 cases on the result line of its
check. ``make compare-parasitics SIGNOFF_OUT=build/signoff/dcf``, on the
release run's extraction, gave that run's worst setup and hold slack to the
picosecond at every corner.

The model arrivals and the flat slacks of the run are given in the following
table. The flat slacks are taken with the hand-off parasitics and the
constraints of the models, with the derates and without the driving cells.

====== ===== ====================== =========== ==========
Corner Mode  Model arrivals against Flat worst  Flat worst
             flat timing            setup slack hold slack
====== ===== ====================== =========== ==========
ss     func  238, largest +12 ps    0.233 ns    0.400 ns
ss     shift 246, largest +12 ps    22.566 ns   0.400 ns
tt     func  238, largest +6 ps     3.410 ns    0.160 ns
tt     shift 246, largest +6 ps     23.338 ns   0.160 ns
ff     func  238, largest +2 ps     4.097 ns    0.069 ns
ff     shift 246, largest +2 ps     23.647 ns   0.069 ns
====== ===== ====================== =========== ==========

The scripts were first run on the layout of commit 5fa1238, before the
release, with the same results of every check.

7.6 Not checked
---------------

The setup and hold arcs of the inputs are checked for presence, not against
flat timing. The early arrivals of ``scan_out`` in functional mode have no
flat path to compare with, because the constraints remove its hold check.
The count of SRAM paths looks at the worst late and early path of each port
only. The GDS is compared with the layout's own and with the kit's SRAM
layouts, and its design rules and connectivity are left to sign-off. The
abstract has not been read by a chip-level router. The hand-off parasitics
are not the sign-off command's, and their difference is measured only where
a sign-off run of the same layout exists.

8 Release 3.0 against release 2.0
=================================

Release 3.0 serves PP1 in 8K, which release 2.0 refuses, and otherwise has
the function, ports, budgets, clocks and modes of release 2.0. For the chip
it differs in the items listed in the following table.

====================== ================================== ==================================
Item                   Release 3.0                        Release 2.0
====================== ================================== ==================================
Die                    3,064.98 x 2,458.88 um,            2,895.70 x 2,322.88 um,
                       7,536,418 um2                      6,726,364 um2
Core                   3,044.74 x 2,437.12 um             2,875.46 x 2,301.12 um
SRAM macros            twelve, the two added are          ten
                       sky130_sram_1kbyte_1rw1r_32x256_8
Pins                   the 271 pins of release 1.1 by     the 271 pins of release 1.1 by
                       name, direction, edge, layer and   name, direction, layer and
                       order, placed along the new edges  rectangle
Power, workload at tt  80.92 mW                           70.57 mW
IR-drop estimate       60 mW for the macros               50 mW for the macros
Synthesized cells      40,445                             40,539
====================== ================================== ==================================

The LEF abstract of release 3.0 therefore differs from that of release 2.0
in its size and its pin positions only. Every pin keeps its edge, so the
chip's routes to the block keep their direction, but each pin moves along
its edge by up to the growth of that edge, and the chip must place the block
and route to it again.

9 Release 4.0 against release 3.0
=================================

Release 4.0 is a faster grade of release 3.0 for 10 MHz channels. It keeps
the function, registers, packets, ports, modes and memories of release 3.0,
and every budget in core cycles. The grade that each release serves is
listed in the following table.

======== ===========================================================
Release  Channels served
======== ===========================================================
3.0      8 MHz channels, with ``clk_core`` at 80 MHz
4.0      10 MHz channels, with ``clk_core`` at 100 MHz, and 8 MHz
         channels when run at 80 MHz with the clocks of release 3.0
======== ===========================================================

Release 4.0 at 80 MHz has the clocks and port budgets of release 3.0. For
the chip, the 100 MHz grade differs from release 3.0 in the items listed in
the following table.

============================== ============================= =============================
Item                           Release 4.0, 100 MHz grade    Release 3.0, and release 4.0
                                                             at 80 MHz
============================== ============================= =============================
``clk_core``                   10 ns (100 MHz)               12.5 ns (80 MHz)
``clk_sample``                 21.875 ns (45.714 MHz)        27.34 ns (36.571 MHz)
``smp_*`` budget               9.84 ns                       12.3 ns
``fft_out_*``, ``fft_in_*``    4.0 ns                        5.0 ns
budget
``dmp_*`` budget               5.0 ns                        6.25 ns
``cfg_in_*``, ``cfg_out_*``    6.9 ns                        6.9 ns
budget
Ready input to skid select     5.62, 4.62 and 2.72 ns        7.12, 5.87 and 5.22 ns
(FFT, demapper, configuration)
Power goal, workload at tt     89 mW                         84 mW (release 3.0)
============================== ============================= =============================

The clock uncertainties, the ``shift`` mode and the reset edge counts of
section 4 of the interface document are the same in both releases and both
grades. Release 4.0 keeps the die of release 3.0 and places its pins from
the same table, ``flow/pins_release_3_0.tsv``, so its LEF abstract has the
size and the 271 pins of release 3.0 listed in section 7.5. A chip can
take either release in the same place, with the same routes to the block.

10 Release 4.1: spare cells and the ECO
=======================================

Release 4.1 is release 4.0 with spare cells in its layout and a metal-only
ECO made on them. For the chip it differs from release 4.0 only in the read
of a configuration address from 8 to 15, which now gets a response of
0x0000 in its turn and still raises ``bad_packet``. The configuration
driver may therefore wait for a response to every read. A packet sequence
that holds such a read can see ``cfg_in_ready`` fall earlier and later
packets move by the cycles of that response. A sequence without one is
timed exactly as in release 4.0 (``doc/interface.rst``, section 5.2). The
ports, clocks, modes, port budgets, power goal and die are those of release
4.0, and the LEF abstract has the size and the 271 pins of release 4.0.

10.1 Masks
----------

The ECO changes wires and vias on met1, met2 and met3, with the contacts
between li1 and met1 where it reaches a cell pin, and nothing else. The
cells, their places and the fill are those of the base, and met4, met5,
via3 and via4 keep every shape of the base. Sign-off's frozen check of the
ECO holds the cells, the places and those four layers to the base's routed
DEF. ``make eco-masks`` compares every drawn layer of the two GDS files, and
on the release layout it found the changes of the following table, as the
area of the two files' difference on each layer.

=========== ================= ==========================================
Layer       Changed area      Wiring that changed
=========== ================= ==========================================
li1         none
mcon        1.76 um2          contacts at the pins of 23 nets
met1        53.46 um2         wires of 23 nets
via         2.88 um2          vias of 23 nets
met2        391.12 um2        wires of 23 nets
via2        5.24 um2          vias of 20 nets
met3        240.74 um2        wires of 20 nets
via3        none
met4        none
via4        none
met5        none
=========== ================= ==========================================

A chip that takes release 4.1 in place of release 4.0 therefore needs new
masks for mcon, met1, via, met2, via2 and met3 alone, if its own layers
above the block do not change.

10.2 Spare cells for later changes
----------------------------------

The block holds 114 spare groups on a grid of about 203 um, each within
145 um of every register near it, and each with a tie cell, two inverters,
two-input NAND, NOR, AND, OR and XOR gates, a 2:1 multiplexer, a buffer, an
antenna diode and a scan flip-flop with asynchronous reset
(specification, section 6.7). The ECO of release 4.1 took eight of them.
The others remain tied and can be used by a later change in the same way.

1. Synthesize the changed RTL with the block's synthesis recipe, and list
   the registers whose next state changed with ``scripts/eco_map.py``.
2. Write the gates of the change in spare kinds as a table like
   ``eco/cfg_read_response.tsv``, taking signals from nets that have no
   met4 wiring in the base, and check it with the same script.
3. Run the ECO stage, which takes the nearest free spares, rewires them,
   routes the changed nets on met1 to met3 with every other net held, and
   fails on any timing or antenna miss. A hold miss takes a spare buffer or
   an inverter pair, and an antenna miss a layer jump or the group's diode.
4. A change that needs a new register takes the group's spare flip-flop.
   Its clock pin joins the leaf net of the nearest tree of its clock, its
   reset the domain's reset net and its scan pins its chain, all in metal.
   That adds a sink to a clock tree, so the flip-flop is listed under
   ``except`` of the ``[frozen]`` table, and the skew and hold at that sink
   must be reported.
5. Sign the result off with a configuration of its own, like
   ``signoff/dcf_eco2.toml``, against the layout it started from.

11 Release 4.2 against release 4.1
==================================

Release 4.2 mends three faults of release 4.1 in the RTL and builds its
layout anew from that RTL, with the spare groups of release 4.1. Its ports,
clocks, modes, port budgets, power goal, die and pin table are those of
release 4.1, and a read of an address from 8 to 15 is answered as in
release 4.1, now by the RTL. What the chip sees at the ports changes in the
following cases only.

* In 8K every pilot takes the sign of the reference sequence at carrier
  k + 48, as the standard defines it for the normal carrier mode, so the
  channel estimates and the combined cells of 8K frames with the standard's
  pilots are right. Release 4.1 negated about half of the 8K pilot
  estimates.
* Each symbol reaches the cell path with the FFT size and pilot pattern of
  its own frame, whatever the FFT engine's latency within the four tags and
  whatever frames without kept symbols come between. Release 4.1 could
  combine a frame with the configuration of another.
* After a reset of the sample domain alone, no P1 is reported from samples
  before the gap, and the next P1 after the restart starts the next frame.
  Release 4.1 could report a P1 formed before the gap just after the
  restart and lose the real frame.

The layout is new, so every mask of the block changes, and the hand-off
views are written again. The abstract keeps the size and the 271 pins of
release 4.1.


12 Release 4.3 against release 4.2
==================================

Release 4.3 mends one fault of release 4.2 in the RTL and builds its layout
anew from that RTL. Its ports, clocks, modes, port budgets, power goal, die
and pin table are those of release 4.2. What the chip sees at the ports
changes in one case only. After a reset of the sample domain alone, the next
P1 is accepted even while ``fft_out_ready`` still holds back the padding of
the cut symbol, and the first P2 symbol of its frame follows the last pad
pair. Release 4.2 dropped that P1 and lost its whole frame whenever the FFT
engine held the padding of an 8K symbol back by more than about 1,900
cycles. The new frame's window samples wait in the aligners meanwhile, so
the engine may hold the padding back by about 6,600 cycles in all before
they overflow (specification, framing 4.6.7).

The layout is new, so every mask of the block changes, and the hand-off
views are written again. The abstract keeps the size and the 271 pins of
release 4.2.


13 Release 4.4 against release 4.3
==================================

Release 4.4 mends one fault of release 4.3 in the RTL and builds its layout
anew from that RTL. Its ports, clocks, modes, port budgets, power goal, die
and pin table are those of release 4.3. What the chip sees at the ports
changes as follows.

* ``fft_in_ready`` rises every other cycle while the block takes cells that
  it drops, the cells of a void symbol among them, so an 8K void symbol
  leaves ``fft_in`` 13,634 cycles after its carrier 0 with
  ``fft_in_valid`` high. Kept cells are taken every 8 cycles as before.
* The tag FIFO holds eight tags, so the configuration of each frame holds
  in the cell path whatever the FFT engine's latency, as long as no more
  than eight symbols sent at ``fft_out`` wait for their carrier 0 at
  ``fft_in`` (interface description, section 5.5). Release 4.3 allowed
  four.
* A 1K frame that follows a sample reset that cut an 8K symbol keeps every
  tag with an engine at its least latency, and leaves the engine more than
  20,000 cycles of latency. Release 4.3 lost a tag there whatever the
  engine's latency, and combined the frame with the tags of other symbols.

The layout is new, so every mask of the block changes, and the hand-off
views are written again. The abstract keeps the size and the 271 pins of
release 4.3.

