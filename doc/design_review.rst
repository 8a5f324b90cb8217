==========================================================
Contrail-DCF design review
==========================================================

The plan was checked against the requirements before design work, one class
of fault at a time (ordinary operation, limits and mode changes, budgets),
and only faults shown with a failing case were kept. Every finding was fixed
in the plan, and no requirement was eased. A second reading of the plan, made
after the design was built, gave the cases of section 2. Each was run on the
design as it stood, fixed where it failed, and settled in the specification
where the plan left it open. The fix of the frame PN table and the outline
fixed at freeze were read in the same way, with the cases of section 3, and
so were ECO 1 (section 4), the power recovery of release 2.0 (section 5), the
full pilot coverage of release 3.0 (section 6), the 100 MHz grade of
release 4.0 (section 7), the spare cells and metal-only ECO of release 4.1
(section 8), the repairs of release 4.2 (section 9) and the repairs of
releases 4.3 (section 10) and 4.4 (section 11).

1 Findings
==========

The findings are listed in the following table. Bench runs are the runs of
``tb/dcf_tb.sv``, selected by ``+test=``, and their results are those of the
testbench at commit 9508a98.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-1
     - Any frame at 1K 1/16, 2K 1/32 or 8K 1/128. The C-A and B-A sums each
       stay at full value for 61 samples, so the detected P1 end can be up to
       60 samples late, and the first P2 window then runs into the next
       symbol through a 64-sample guard.
     - Serious
     - B-A uses a 482-sample window matched to its delay (taps n-482 and
       n-964). The C-A sum keeps its 482-sample window (taps n-542 and
       n-1024) and is delayed so that its plateau covers the B-A peak, so the
       product peaks at one sample.
     - ``+test=p1_exact`` at 1K 1/16, exact P1 position and first P2 sample
       against the model (passes). The model finds the exact position on
       about 97% of clean P1 symbols and is one sample off on the rest, which
       stands as an open weakness of the detector (section 4.5)
   * - DR-2
     - 8K 1/8 PP2. The pilot reference is w(k) XOR pn(l), and pn(l) is 1 in
       data symbols 4 and 5, so without it their pilots are stored as -H and
       symbol 6 is interpolated from wrong estimates.
     - Serious
     - A tag FIFO carries each symbol index l from the FFT output to the cell
       sequencer, which applies pn(l).
     - ``+test=cfg_change``, a 1K frame of 17 symbols with pn(l) = 1 in
       eight of them, against the model (passes). The cell-path testbench
       runs the 8K PP2 case itself (passes)
   * - DR-3
     - 2K 1/32 PP7. P2 pilots stand on every k mod 3 = 0 at sqrt(31)/5. Read
       as scattered pilots they are divided by 7/3 and stored at 0.48 H.
     - Serious
     - A P2-pilot carrier class, chosen by the symbol tag, scales by the P2
       amplitude and refreshes every grid point.
     - ``+test=cfg_change`` and ``+test=workload``, frames with their P2
       symbols against the model (pass)
   * - DR-4
     - 2K 1/8 PP3 with an offset of 1/16 carrier. Sign-bit correlation ahead
       of the NCO reads 18.4 degrees for 22.5, and the open loop leaves
       0.011 carrier spacing, so held estimates lag by up to 69 degrees at
       PP8.
     - Serious
     - The guard correlator works on derotated samples, and its vector
       corrects the NCO step, so the loop drives the residual to zero where
       the sign-bit bias vanishes.
     - ``+test=cfo_residual``, residual against a bound from the model
       (passes since the loop gain was raised for large angles; at 18 dB SNR
       the model still exceeds the bound on some noise seeds, section 4.5)
   * - DR-5
     - Samples offered every 8 cycles. Guard and P1 samples never reach the
       FFT port, so the mean interval there is 8(N+G)/N, 10.0 at 8K 1/4, and
       the 25 ns sample clock does not give the power workload.
     - Serious
     - The interval is measured within each symbol, from its flag to its last
       pair, with exactly N pairs per symbol and no overflow asserted. Power
       comes from a run at the stated clock periods.
     - ``+test=capacity`` for the interval (passes, 8.0 cycles),
       ``+test=workload`` for power
   * - DR-6
     - An 8K frame that switches to PP4 or to 2K at the next P1. The last
       symbol of the old frame returns from the FFT thousands of cycles after
       that P1 and would be handled with the new configuration.
     - Serious
     - The front ends switch at the P1. Each symbol's tag carries the FFT
       size and pilot pattern of its own frame, the cell path takes them at
       the symbol's first cell, and it clears the pilot store on a change of
       size or pattern (release 4.2, DR-55 to DR-58; release 4.1 tagged a
       one-bit generation instead).
     - ``+test=cfg_change`` with a packet in mid-frame (passes). The
       configuration unit testbench checks that ``frame_cfg`` changes only in
       the cycle after ``p1_accept`` (run, passes).
   * - DR-7
     - Branch B faded by 15 dB, or an SFN in which the branches lock to
       transmitters more than 511 samples apart. The aligner cannot form the
       difference, and nothing is sent.
     - Serious
     - The second P1 is accepted within 511 samples of the first. Otherwise
       both branches are timed from the P1 found, both are sent and
       ``branch_missing`` is raised, so the CSI weights the weak branch down.
     - ``+test=fade`` and ``+test=offset`` (pass)
   * - DR-8
     - ``rst_sample_n`` pulses 3,000 samples into an 8K symbol. The FFT gets
       a partial symbol, and the symbol count of the cell path slips for good
       because the core is not reset.
     - Serious
     - The aligner pads the symbol to N pairs and tags it void. The cell path
       drops it and restarts its frame count at the next P2 symbol.
     - ``+test=reset_sample`` in mid-traffic (passes). A symbol cut after its
       first pair is tagged void too, since each tag is pushed with the last
       pair of its symbol
   * - DR-9
     - 8K PP2 with 4 taps. Carrier 3 needs grid point -1, and carrier 6813
       needs grid points 1137 and 1138, which hold stale data or X.
     - Serious
     - One-sided coefficient sets at each band edge, chosen by grid index.
     - ``+test=band_edge`` against the model (passes) and the four-state
       reset simulation of the control outputs (passes). The gate-level runs
       belong to the sign-off run
   * - DR-10
     - Every macro has pins on every edge. With all ten macros at the die
       edge and both ports in use, no orientation turns every used pin toward
       the logic.
     - Serious
     - A 60 um channel on every edge with pins in use, the die side included.
       The top row then needs 2,805 um of core width, checked when the
       outline is frozen.
     - Floorplan check in CI (keep-outs, orientations, channel widths) and
       the congestion map of the first placement (both run: the check
       passes, and the estimate showed one overflow edge on met3)
   * - DR-11
     - ``fft_out_ready`` high at two edges in a row. Seen only through a
       register, ready makes the block send the same pair twice.
     - Serious
     - Each of the three ready inputs selects a two-entry skid stage in the
       same cycle, within 7.12, 5.87 and 5.22 ns.
     - ``+test=backpressure`` with ``fft_out_ready`` at random and the
       other readys toggling every cycle, no word duplicated or lost
       (passes), and the port budgets in sign-off.
       The configuration unit testbench checks the ``cfg_out`` skid stage
       against its model with ready held low, toggling and random (run,
       passes).
   * - DR-12
     - The latency table had no cycle for the wire of about 1 mm from the
       pilot stores to the combiner.
     - Minor
     - The wire is carried inside cycle 6, and the output register is
       reached at cycle 9.
     - Figure ``cell_latency`` of ``+test=workload`` (9 cycles)
   * - DR-13
     - The unit estimates summed to 37,800 cells at 4 taps, 300 more than
       the plan stated.
     - Minor
     - The total was corrected. ``FI_TAPS`` is set from the first synthesis.
     - Cell count of the first synthesis of ``dcf`` (39,954 cells at four
       taps and 36,464 at two, so ``FI_TAPS`` is 2)

2 Second review
===============

The cases of the second reading are listed in the following table. The bench
results are those of the testbench at commit 456c53a, and the ideal checks
are those of ``model/ideal_checks.py`` (``make check-ideal``), which compares
the cell path model with the known channel rather than with itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-14
     - 8K PP3. The guard correlator moves the symbol start by one sample.
       Every cell of that branch turns by 2 pi b / N for FFT bin b, about
       150 degrees at the band edges, but only a quarter of the grid is
       refreshed, so the interpolator mixes old and new phases until the
       whole grid is refreshed Dy symbols later.
     - Serious
     - Each tag carries the timing move of each branch (DR-2). The cell path
       keeps the accumulated move S of each branch in the frame, stores every
       estimate turned back by the phase ramp of its own symbol, and turns
       each estimate read from the store, and the head registers, into the
       current symbol's phase, outside the 10-cycle path of the cell.
     - Ideal checks timing_move_in_frame and opposite_moves_in_frame
       (pass, and fail on the model that ignores the moves). Cell path
       testbench case with moves of both signs on both branches, 8K PP3
       among them (passes). ``+test=reset_sample``, ``cfg_change``,
       ``cfo_residual`` and ``backpressure``, which move inside a frame
       (pass)
   * - DR-15
     - 8K PP7 after a change of pattern, flat channels. In the first P2
       symbol the grid points ahead of a carrier read as zero, so carrier 36
       gets half the channel, a quarter of the CSI and twice the amplitude at
       the demapper in the symbol that carries L1 signalling. A model written
       from the plan agrees with such RTL.
     - Serious
     - P2 symbol 0 of every frame takes, for each carrier, the LS estimate of
       the newest P2 pilot of its own symbol, at most two carriers back,
       instead of the interpolation window. Since every frame is timed from
       its own P1, this also keeps estimates of a frame with another window
       position out of the next frame.
     - Ideal checks first_p2_after_clear, with and without an echo, and
       new_p1_position (pass, and fail on the model without the rule). The
       cell path testbench runs an 8K PP7 frame after a clear (passes)
   * - DR-16
     - ``rst_core_n`` alone while the FFT engine holds a whole symbol and
       part of the next. The engine returns the whole symbol untagged and
       completes the partial one with pairs of the next frame's first P2,
       which then takes that P2's tag, and every later tag slips.
     - Serious
     - Interface rule: the FFT engine discards every symbol of the block,
       whole or partial, when ``rst_core_n`` is asserted, before either FFT
       port restarts. The block cannot tell a completed partial symbol from a
       new one.
     - ``+test=reset_core`` with a symbol in return and the next partly sent
       at the reset, and an FFT engine that follows the rule, every later
       symbol against the model and ``tag_missing`` never reported (passes)
   * - DR-17
     - ``rst_sample_n`` 3,000 samples into an 8K data symbol whose flag has
       been sent. A tag pushed with the flag would already say data, and the
       padded symbol's cells and pilots would be used.
     - Serious
     - None needed. Each tag is pushed with the symbol's last pair, when its
       void state is known (DR-8), so the padded symbol is tagged void.
     - ``+test=reset_sample`` cutting a 2K data symbol after its first pair,
       none of its cells at ``dmp`` (passes). Whether its pilots would be
       written cannot be seen at the ports, because the next symbol is
       always a P2 symbol 0, which takes no stored estimate and rewrites
       every grid point
   * - DR-18
     - ``rst_sample_n`` alone asynchronously clears the read pointer and
       ``not_empty`` of the sample FIFOs in the core clock while the front
       ends run. A clear just before an edge can reach running registers,
       clock gates and SRAM controls inside their setup window.
     - Serious
     - No register is reset by the other domain's reset. The FIFOs restart
       through a four-phase handshake of synchronized levels, each side
       clearing its own pointer only while the other cannot read it, and
       both branches restart on one sample.
     - Reset-domain check of the synthesized netlist (passes, 80 flip-flops
       reported on the previous design). FIFO testbench with random resets
       of both domains and late synchronizer inputs (passes, and fails on
       six faulty copies). All bench runs with resets (pass)
   * - DR-19
     - Branch B's P1 comes 300 samples after branch A's, and a packet
       changing 8K to 4K completes between them. If each branch switched at
       its own P1, one frame would join symbols of two sizes.
     - Serious
     - None needed. The configuration is applied only at the first accepted
       P1 of a frame, for both branches, and a later P1 of the frame does not
       apply it. The interface description now states this.
     - ``+test=cfg_change`` with branch B 300 samples late and the MODE write
       100 samples after A's P1 (passes)

3 Frame PN table and fixed outline
==================================

A reading of the signed-off block found that the cell path held only 64 chips
of pn(l). The fix (a table of the whole sequence read when the symbol tag is
built, and a ``SYMBOLS`` limit) and the outline fixed at freeze were then
reviewed against the requirements and the plan in the same way. The cases are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-20
     - 1K GI 1/16 PP4 with 16 P2 and 85 data symbols. The cell path took
       pn(l mod 64), which differs from pn(l) at 20 of the 37 symbols from 64
       to 100, so their pilots were stored as -H and the cells around them
       were combined with inverted channel estimates.
     - Serious
     - The whole sequence of 2,624 chips is held in ``dcf_pn_rom``, read in
       ``dcf_fft_out`` when the symbol tag is built and carried in its
       ``pn`` bit, off the cell path's timing (specification, sections 1.2
       and 4.6). A ``SYMBOLS`` write above 2,608 is refused, so no frame
       passes the table at any FFT size.
     - Ideal check ``frame_past_64`` (34.3 dB, and -10.7 dB on the model with
       64 chips). Cell-path unit case ``long``, symbols 60 to 130 and 2,600
       to 2,623 (passes, and fails on the 64-chip sequencer). Framing unit
       case ``long`` (passes, and fails on a table read with l modulo 64).
       PN table bench over every address (passes, and fails with one chip
       inverted). Configuration unit writes of 2,608, 2,609 and 4,095
       (pass, and fail on the old unit). ``+test=p1_exact``, a 1K frame of
       80 symbols against the model (passes, and fails on the RTL with 64
       chips, first at symbol 64)
   * - DR-21
     - The derivation rows of specification section 6.1 gave a core width
       of 1.25 x 2,301.12 = 2,876.4 um, a die of core plus 10 um, and 70.9 um
       to spare on the top row, none of which is the frozen outline
       (2,875.46 um, margins of 10.12 and 10.88 um, 69.7 um after the macros
       are snapped to the site grid).
     - Minor
     - Each row now gives the value as the floorplan derives it.
     - Floorplan check of the placed block against the fixed die and core
       (passes, and fails on a die 4.6 um wider)
   * - DR-22
     - The specification gave 48% and 1.25:1 with no tolerance, while the
       floorplan check allowed 47.5% to 50% and 1% on the die's ratio. With
       496,000 um2 of cells the utilization is 48.04%, which a reader of the
       specification alone could not judge.
     - Minor
     - Section 6.1 states that utilization follows the netlist at the
       frozen outline, and gives the check's band and tolerance.
     - Floorplan check (48.05% at commit 981b532, passes)

The following cases were worked through and held. A frame of 16 P2 and 2,608
data symbols in 1K ends at l = 2,623, which the 12-bit tag index holds; the
table is read at the symbol's last take, before the count steps. Frames of
2,608 data symbols in 2K, 4K and 8K are 2,616, 2,612 and 2,610 symbols long.
The longest legal frame at the block's sample rate is 2,098 symbols (1K GI
1/16), recomputed for every FFT size and guard. A refused ``SYMBOLS`` write
leaves the pending value and raises ``cfg_refused``. A configuration change
between frames, a void symbol, a sample reset just after an accepted P1 and
a core reset in mid-frame each leave pn(l) taken from the symbol's own count,
which starts at the first P2 symbol. P2 symbol 0 keeps pn(0) = 0 for its held
estimate. The table equals the model's sequence bit for bit, and the model's
sequence was compared with a second, independent copy of the standard's table.
The fixed core is 846 rows of 6,251 sites with whole-site and whole-row
margins, and both macro columns fit its height. The die area meets the
specification's goal of 6,726,364 um2 with 0.4 um2 to spare.

4 ECO 1, frequency-offset read-back
===================================

The ECO of release 1.1 (run record ``runs/eco_1.rst``) was worked through against
the requirements, the interface document and the released layout in the same
way. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-23
     - A read header of ``OFFSET_A`` decoded in the cycle in which a P1 or
       guard estimate loads ``phase_step``. Without a rule the response may
       carry either word.
     - Minor
     - The word is sampled at the edge that decodes the header, so the
       response carries the word from before the load. The interface
       document states it as a request that meets (section 6).
     - Configuration unit bench of the patch, read-back with inputs that
       change every cycle (passes, and fails on the released unit)
   * - DR-24
     - The cones of the new read values join the ``phase_step`` registers of
       ``u_cfo_a`` and ``u_cfo_b``, hundreds of microns from the
       configuration unit, to its read queue. The released registers
       (``sdfrtp_1``) and the buffers that the layout put on some unit inputs
       were sized for their old loads. A layout repaired to the limits by
       the flow's own extraction still broke 42 slew and 7 capacitance
       limits at sign-off.
     - Serious
     - Sources are joined ahead of the released buffers, and a first repair
       round buffers the ECO's nets alone to 20% inside their limits, with
       every start cell and untouched start net held.
     - Sign-off electrical check of the ECO layout (passes, and failed on
       the layout repaired without the margins)
   * - DR-25
     - A repair round run over the whole design after the edits added hold
       buffers on released nets far from the change, and legalization moved
       them into the ECO's free sites, 1 mm from their loads.
     - Serious
     - A round runs only the repairs that its violations call for, on the
       ECO's nets, with the untouched start nets dont_touch.
     - ECO stage report (cells moved 0) and the frozen check's placement
       and cells_moved goal
   * - DR-26
     - A read of address 8 to 15 after the change. Were ``readable`` widened
       past 7, the read would queue a response of the status word.
     - Minor
     - ``readable`` covers 0 to 7 alone, and a read above it raises
       ``bad_packet`` with no response (interface, section 5.2).
     - ``+test=offset`` read of address 8, and unit reads of 8 and 15 (pass,
       and fail on a copy that reads up to 8)

The following cases were worked through and held. No register is added, so
the scan chains, the clock tree and the reset domains of release 1.0 stand,
and the own checks on the ECO layout confirm them. The new words cross no
clock domain, since ``phase_step`` and the read queue are both clocked by
``clk_core`` and reset by the core reset.

5 Release 2.0, power recovery
=============================

The plan of release 2.0 (gated macro clocks and lower logic power, with the
function, outline, pins and targets of release 1.1) was read against the
requirements, the specification and the macro's control netlist and Liberty
files in the same way. The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-27
     - The aligner of the branch that is not delayed runs nearly empty, so
       word w is read on port 1 and word w+1, in the same row in three cases
       of four, is written on port 0 about nine cycles later with no port-1
       edge between. In 8K the guard window reads word b and writes it 15
       samples later. The macro registers its select on the rising edge and
       drives the word line while the clock is low with that register set,
       so with the read clock stopped after the read the row stays open and
       the write meets bit lines held by it. No model or testbench shows it.
     - Serious
     - Each gate also passes the edge after every selected edge (enable =
       select or a one-cycle issued register), so the macro pins see the
       edges of release 1.1 around every access. The ten macros' model
       figure rises from about 3.4 to about 5.8 mW, and the power goal from
       75 to 78 mW.
     - Assertions in each wrapper, three per port, in every bench run; the
       faults ``select_only_gate.patch`` and ``open_gate.patch`` of the
       sign-off configuration fail the top-level bench (12 of 12 runs each);
       the wrapper unit testbench (``make check-sram-unit``) counts the
       edges at both macro clock pins
   * - DR-28
     - The clock-tree stage of release 1.1 takes each macro clock pin off its
       net and looks for the tree's leaves on that net to start the pin's
       buffer chain. Behind a gate that net is the gate's output, whose only
       load was the pin, so no leaf is found and the stage stops. Pointed at
       the gate's input, the chain would bypass the gate and save nothing.
     - Serious
     - The chain starts at the gate's clock output, and the gate is fed from
       the tree net that the chain of release 1.1 started from
       (specification, section 9.2).
     - ``scripts/check_macro_clocks.py`` on the routed netlist (each macro
       clock pin through its own gate, the gate on the tree; fails on four
       rewired netlists), equivalence of the routed netlist with the RTL,
       and hold at the macro pins at ff in sign-off
   * - DR-29
     - The P1 delay line's read port is selected four cycles in 8.75, not
       once per sample.
     - Minor
     - The plan's duty was corrected. The estimate still holds, because the
       guard-window ports run at about one cycle in 140.
     - Specification, section 9.1
   * - DR-30
     - The read-issued register as a candidate for logic power. Gated by the
       read select it could only load 1, the capture gate would then open in
       every cycle, and with the trailing edge it would reload the read data
       that the guard correlator indexes for 16 samples.
     - Minor
     - It stays on the wrapper's clock and is no candidate.
     - Top-level bench (the capture register's data are compared at the
       ports)
   * - DR-31
     - The gate enable named as the active-low select (``csb``), and the
       release 1.1 power figures quoted without the layout they belong to.
     - Minor
     - The enables are ``wr_en & ~test_mode`` and ``rd_en & ~test_mode``.
       The figures are 116.7 mW for the layout of release 1.0 and 116.8 mW
       for that of release 1.1, and 8,861 register and gate instances in the
       power check against 8,846 scan registers.
     - Wrapper RTL, and the power figures of ``runs/signoff.csv``

The following were worked through and held: the gate's enable setup (+4.34
ns at ss on the layout, specification section 9.2), the read data to the capture register
at ss, the macro's hold with balanced pins, the hold-buffer share, scan shift
and capture, the first cycle after each reset, and back-to-back reads at RTL.
A transistor-level run of the bit cell for DR-27 was not made.

6 Release 3.0, full pilot coverage
==================================

The plan of release 3.0 (a third pilot store per branch so that PP1 in 8K is
served, twelve macros and a new outline, everything else of release 2.0
kept) was read against the requirements, the specification of release 2.0
and the kit's macro views. 8K PP1 operation, the store boundaries, mode
changes and the budgets were worked through it. No serious fault was found.
The cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-32
     - The power goal was set below the plan's own estimate: 70.57 mW of
       release 2.0, 10 mW of fixed estimate for the two added macros and
       1.5 mW for the added logic give 82.07 mW against a goal of 82 mW,
       before the clock tree grows over a die 12% larger (about 0.45 mW
       if the free tree scales with the square root of the area).
     - Minor
     - Goal of 84 mW, which is 82.6 mW with the tree plus 1.4 mW of
       margin (specification, section 9).
     - Power goal of the sign-off configuration, in the sign-off run of the
       3.0 layout
   * - DR-33
     - The 3:1 read select was planned in cycle 5. The prefetch read is
       taken at the edge that ends cycle 4 and the capture register loads
       one edge later, so read data exist from cycle 6, and a select in
       cycle 5 would stand between the macro pins and the capture register
       in the half-cycle path.
     - Minor
     - The select is in rotator stage R in cycle 6, driven by a registered
       copy of g[11:10].
     - Cell path unit testbench at the store boundaries, and the read data
       path at ss in sign-off
   * - DR-34
     - The macro area was summed with six 512 x 32 macros (2,495,203 um2),
       0.57 mm2 short of the stated 3,064,280 um2.
     - Minor
     - Eight 512 x 32 macros in the sum.
     - Outline derivation (specification, section 6.1) and the floorplan
       check
   * - DR-35
     - The gap between the two second stores in the east column was given
       as 532 um, which includes the 60 um channels at both stores' read
       faces, so only 412 um is placeable.
     - Minor
     - 412 um is the figure used for the combiner's region.
     - First placement's congestion map and the combiner's placed timing
   * - DR-36
     - The third store of branch A, placed 60 um below the top row, covers
       with its channel x = 1,704 to 2,304 um, under the B aligner's read
       data pins (x = 1,462 to 1,849 um on its south edge), so read data
       bits 20 to 31 have no register site below them. Bit 31 would need
       about 42 fF of wire and pin against the macro's 27.56 fF output
       limit, and repair would put buffers between the pins and the
       capture registers.
     - Minor
     - The third store of branch A stands clear of the aligner's read
       face, and the floorplan check holds placeable register sites within
       reach of every read-data pin of every macro.
     - Floorplan check, seen to fail on a floorplan whose store covers an
       aligner's read face, and the capacitance check at the macro pins in
       sign-off

The covers were run on release 3.0 as follows. The sign-off run of the
layout of commit 172a2f6 measured 80.92 mW against the goal of 84 mW
(DR-32). The cell path unit testbench passed its 24 runs, the 8K PP1 case
among them, and failed on a 2:1 read select and on an 11-bit grid index
(DR-33). The outline of specification section 6.1 sums eight 512 x 32
macros, and the floorplan check holds the layout to it (DR-34). The east
column leaves 312 um placeable between the second stores, because the corner
macros stand a band of rows further in (specification, section 6.2), and
the combiner's worst placed path has +0.49 ns in the layout of commit
dbe8bbc (DR-35). The floorplan check holds a register site within 120 um of
every read-data pin and fails on ``tests/cases/floorplan/store_under_aligner.py``,
and in the layout every read-data pin in use drives its capture register
with no buffer between (DR-36, ``runs/closure_3_0.rst``).

The following were worked through and held: store select and word address
at g = 1023 and 1024, 2047 and 2048, and 2,272, the 12-bit grid index and
fill pointer, phase and ramp, the band-edge window, prefetch lead and rate,
rotator occupancy, the hold of the first P2 symbol, latency, the trailing
edge, test mode and scan on the new wrapper, the outline arithmetic against
the ceiling, the top row and the east column, pin counts on the new edges,
IR drop, the cell estimate and the GDS merge of the third macro type. The
routing capacity of the channels around the second stores, the CI run time
with an 8K PP1 run, chip-level effects of the moved pins and anything at
transistor level were not worked through.

7 Release 4.0, 100 MHz speed grade
==================================

The plan of release 4.0 (a faster grade of release 3.0 for 10 MHz channels,
with ``clk_core`` at 10 ns and ``clk_sample`` at 21.875 ns, every budget in
cycles kept, and the function, registers, packets, ports, modes, memories,
die and pins of release 3.0) was read against the requirements, the
specification's limits, the sign-off command's rules for benches, ports and
timing, and the specification, interface description, testbench, case files,
constraints and run records of release 3.0. Operation, resets, scan, mode
changes and the budgets were worked through it. Every fault was fixed in the
plan, and no requirement was eased. The cases are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-37
     - The twelve bench runs of release 4.0 would read a 100 MHz case set
       written afresh by the model, which nothing locks, and no sign-off run
       would read the released cases, so a wrong ``demap.hex`` in the new
       set would pass.
     - Serious
     - A committed script derives the 100 MHz set from the released cases
       and changes only the sample clock period word of each ``info.hex``
       (27,340 to 21,875 ps, 25,000 to 20,000 ps) and its generator line.
       CI derives the set again and compares it byte for byte with the
       committed one. The derived set joins the locked stimulus at release.
     - ``make check-grade-cases`` in CI, seen to fail on a changed cell by
       ``make check-grade-cases-case``
   * - DR-38
     - The worst recovery path of release 3.0, ``u_rst_core/second_stage``
       to ``u_align_a/read_pointer[4]``, had +1.155 ns at 12.5 ns and would
       miss by about 1.35 ns at 10 ns. The release net spans the die, so no
       cut in a unit's schedule reaches it, and another release stage would
       change the reset edge counts of the interface description.
     - Serious
     - The release net is a buffered tree timed for recovery at 10 ns, and
       the edge counts stay as they are.
     - Recovery and removal paths at ss in the sign-off slack check, and
       ``+test=reset_core`` and ``+test=reset_sample``, which hold the edge
       counts
   * - DR-39
     - The combiner's branch sum (``partial_a`` to ``branch_a``, about
       -1.22 ns at 10 ns) needs the one spare cycle of the cell path by
       itself, and the plan also let the interpolator's tap sums take a
       stage, which gives 11 cycles against the specification's 10.
     - Serious
     - Only the combiner gains a stage, so the cell path takes 10 cycles,
       and every other step closes inside its own cycle. The first run at
       10 ns reports the slack of each cycle.
     - The latency goal of at most 10 cycles in sign-off, and the latency
       check of the testbench
   * - DR-40
     - The functional constraints bound ``scan_in`` and ``scan_out`` with a
       maximum delay of 12.5 ns, above the specification's longest maximum
       delay of 10 ns, so the sign-off constraints check fails.
     - Serious
     - Every maximum delay of ``func``, on the crossings, the reset inputs
       and the scan ports, is one core period, 10 ns.
     - Constraints check (sdc) in sign-off
   * - DR-41
     - An 80 MHz bench run cannot be added and would test nothing new. The
       derived set takes all twelve runs that the sign-off command allows,
       the command sets one core period for every run, the two case sets
       exercise the same cycles (27.34/12.5 and 21.875/10 differ by 0.01%),
       and CI already takes 26 minutes.
     - Serious
     - No 80 MHz run. The 80 MHz grade rests on the equal ratio of the
       clocks and on setup at 10 ns covering setup at 12.5 ns for port,
       half-cycle, crossing and recovery paths, with hold independent of the
       period.
     - The argument of the specification, section 2.5
   * - DR-42
     - The frequency word and the frame length were given for 8 MHz
       channels only. One LSB of the word is 139.51 Hz at 9.143 Msps and
       174.39 Hz at 11.43 Msps, and at T = 7/80 us the 250 ms frame of 1K
       1/16 has 2,624 symbols, which the PN table and the ``SYMBOLS`` limit
       hold exactly.
     - Minor
     - Both grades in the interface description (sections 2, 3.2 and 5.6)
       and in the specification (sections 1.2 and 2.4).
     - The documents, and ``+test=offset``, which checks the words in LSB
       and so holds in both grades
   * - DR-43
     - The extra bench and the power workload named runs of the released
       set. The extra bench would run ``band_edge`` with a sample every 10
       core cycles, and the workload would not run at the stated periods.
     - Minor
     - Both name runs of the derived set.
     - The workload figure of the power check, and the extra bench in the
       mutant check
   * - DR-44
     - Scaled to 55% of 10 ns, the configuration delay would fall to
       5.5 ns. These ports reach the far side of the chip, whose flight time
       does not shrink with the period, so the block would be given time
       that the chip cannot spare.
     - Minor
     - The configuration delays stay 6.9 ns, which leaves 2.72 ns from
       ``cfg_out_ready`` to the skid select.
     - Port budgets in sign-off
   * - DR-45
     - The enables of the SRAM port gates were not among the paths expected
       to fail, though they missed by 3.09 ns before repair at 12.5 ns on
       the first placement of release 3.0, and no pipeline register can cut
       them.
     - Minor
     - The first run at 10 ns lists them.
     - Their list in the first run's record (``runs/first_4_0.rst``), and
       the clock-gating checks at ss in sign-off
   * - DR-46
     - Figures of release 3.0 were quoted wrongly in the plan. The 0.51 ns
       on the combiner path was the skew between its launch and capture
       registers, and the gates ``u_stage6_gate`` and ``u_stage7_gate`` were
       0.343 ns apart. The cause of the extra hold buffers on shift paths
       was given as found, though it was not. The die-area goal was called
       exact, and 520,000 um2, the estimate for release 4.0, was given as
       the cell area of release 3.0, which is 495,141 um2.
     - Minor
     - The plan was corrected.
     - None needed

The following were worked through and held: the port budgets and the
ready-to-skid times of both grades, 8.75 core cycles to a sample at 100 MHz,
the SRAM read data in half a cycle (about +3.3 ns at 10 ns), the arithmetic
of the power goal, a utilization of about 48.3% inside the band of the
floorplan check, the cell ceiling, and the derived set against the sign-off
command's rules for benches (twelve runs, one core period for every run,
each clock's period applied within 1%). The register-transfer code, the flow
scripts, the unit testbenches, most unit documents and every Liberty view
other than the timing arcs of the 512 x 32 macro were not read.

Of the covers, the documents of DR-42 and the first run's list of DR-45 have
been made. The first run at 10 ns (``runs/first_4_0.rst``) found every port
gate enable meeting its clock-gating check, by at least 2.49 ns at
placement and 1.53 ns after routing, and the worst recovery path,
``u_rst_core/second_stage`` to ``u_align_a/read_pointer[6]``, at +1.96 ns
after routing on the flow's extraction. The other covers ran in the record
run of commit 1455764 (every sign-off check but the antenna check passed,
with a cell latency of 10, recovery at +1.45 ns at ss and removal at
+0.37 ns at ff), in the record and release runs of release 4.0
(``runs/release_4.0.rst``) and in CI, where ``make check-grade-cases``
derives the 100 MHz cases again and ``make check-grade-cases-case`` fails
on a changed cell.

8 Release 4.1, spare cells and a metal-only ECO
===============================================

Release 4.1 rebuilds the layout of release 4.0 from its frozen RTL with
groups of spare cells placed in it, and then changes the configuration unit
in the metal and via layers alone, so that a read of an address above 7 gets
a response with the data word 0x0000. Its plan is section 13 of the
*Contrail-DCF architecture plan*. The plan was read against the
requirements, the whole plan and the sign-off command's rules. The spare
cells, the ECO stage, the changed read and both sign-off configurations were
worked through operation, limits, mode changes and the budgets. Every fault
was fixed in the plan, and no requirement was eased. The cases are listed in
the following table, in which a section number is one of that plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-47
     - A group of the planned kinds takes about 100 um2. At 1% of the cell
       area the block holds about 52 groups, on a grid of about 280 um over
       the placeable area, and the farthest register is then about 200 um
       from a group, where 150 um is asked for.
     - Serious
     - About 100 groups on a grid of about 200 um, which is about 2% of the
       cell area and puts every register within about 150 um of a group
       (section 13.2).
     - The largest register-to-group distance, the group count and the
       spare share in ``make check-floorplan``, and the failing case of
       ``make check-floorplan-case``
   * - DR-48
     - Every spare was to be dont_touch. The clock-tree builder stops on a
       dont_touch flip-flop, so the base build would end at the clock tree.
     - Serious
     - Only the combinational spares are dont_touch. The spare flip-flops
       are left free with their clock tied inactive, and the ECO clears
       dont_touch on each spare that it takes (section 13.2).
     - The base build and its sign-off in ``make signoff``
   * - DR-49
     - The timing of the ECO was argued from the cycle, about 9 ns after
       uncertainty, and not from the slack of the base. A spare gate
       reached over a detour of a few hundred micrometres costs about
       0.5 ns at ss, and no repair may follow it.
     - Serious
     - The ECO stage reports the base's setup and hold slack on every path
       that the change touches, before and after the change, and chooses
       each spare by its distance and that slack (section 13.3).
     - The stage's slack report of every touched path, before and after,
       and the slack check of the ECO's sign-off
   * - DR-50
     - The change was counted in the RTL, not in the routed netlist that the
       ECO edits. Release 4.0 never loads a 1 into address bit 3 of a
       read-queue entry, so synthesis may have removed that bit, and the
       ``readable`` term may be folded into several enables. A read of
       address 12 would then carry address 4 in its response header, and
       the change would need flip-flops that the count left out.
     - Serious
     - The change is counted by mapping the synthesis of the patched RTL
       onto the routed netlist of the base. A register bit that the base
       lacks is rebuilt from a spare flip-flop, joined to its clock tree in
       metal and listed under the exceptions of the ``[frozen]`` table
       (sections 13.1 and 13.3).
     - Equivalence of the ECO netlist with the patched RTL in the ECO's
       sign-off, and the run of the patched bench that reads addresses
       above 7
   * - DR-51
     - With ``cfg_out_ready`` low, a read of address 9 now holds a
       read-queue entry, so ``cfg_in_ready`` falls earlier and a following
       write waits, where release 4.0 takes it at once.
     - Minor
     - The plan states that a read of an unknown address takes a queue
       entry, and that only packet sequences without such a read keep the
       timing of release 4.0 (section 13.1).
     - The run of the patched bench with ``cfg_out_ready`` toggling
   * - DR-52
     - A rerouted net of the ECO can break the antenna rule. The usual
       repair inserts diode cells, which adds cells and changes the frozen
       base layers.
     - Minor
     - Each group holds an unconnected antenna diode, and the ECO mends a
       violation by a layer change or by that diode (sections 13.2 and
       13.3).
     - The antenna check of the ECO's sign-off
   * - DR-53
     - A spare flip-flop whose clock pin is joined to a leaf net adds a sink
       to the clock tree, which the kept tree of the frozen check does not
       allow.
     - Minor
     - Such a flip-flop is listed under ``except`` in the ``[frozen]``
       table with its reason, and the skew and hold at that sink are
       reported (section 13.3).
     - The frozen check of the ECO's sign-off
   * - DR-54
     - The plan placed the groups on a regular grid, in proportion to each
       unit's logic and where the routes of release 4.0 leave room, which
       give three different counts. The routes of release 4.0 do not exist
       in a full rebuild.
     - Minor
     - The regular grid alone (section 13.2).
     - The group count, spacing and share that the floorplan script reports

A configuration under a name of its own that includes the locked limits of
``dcf`` was checked against the lock rule. The configuration of ECO 1 does
so and passed the lock check in the release run of release 1.1, so the ECO
configuration of release 4.1 is built the same way.

The following were worked through and held: the port budgets and the
ready-to-skid times, the macro area, a utilization of about 48.4% with the
spares, the cell ceiling, the approved kinds of each spare, the ``[frozen]``
items and the ECO's figures against the sign-off command's own, the spares
in scan shift and in ``test_mode``, a read of an unknown address in the
first cycle after reset, hold after rerouting, power and the CI time. The
register-transfer code, the flow scripts, the testbench and the case files
were not read.

The covers were run in the record run of release 4.1 (commit 54957c0) and
its release run (commit cbf468a), with the results of the following table.
DR-49 is met in part: the stage reports the slack before and after and
fails on any miss, but it chooses each spare by the wire it adds, not by
its slack, which never bound (known issues, item 7.2). DR-50 found no
removed bit, since synthesis keeps every register, so no spare flip-flop
was needed, and DR-52 and DR-53 had nothing to mend or list.

====== ======================================================================
Case   Result of its cover
====== ======================================================================
DR-47  114 groups, 1.99 % of the cell area, farthest register 145.1 um;
       the case without the busiest group fails the floorplan check
DR-48  the base built through the clock tree and passed sign-off
DR-49  least setup slack of a touched net 1.938 ns before and 1.461 ns
       after the change; ECO sign-off setup +0.335 ns
DR-50  43 registers changed, none missing from the base, 8 spare gates;
       sign-off equivalence of the ECO's netlist with the patched
       synthesis passed
DR-51  the patched backpressure run, with every ready toggling, passed
DR-52  no antenna violation on the rerouted nets; sign-off antenna passed
DR-53  no spare flip-flop taken, nothing under ``except``; frozen passed
DR-54  the regular grid of 15 x 12 points, with 5 groups added beside
       registers out of reach
====== ======================================================================

9 Release 4.2, repairs of the cell path and the P1 detectors
=============================================================

Release 4.2 mends three faults of release 4.1 that legal input shows at the
ports. In 8K the pilots take the reference sequence from carrier 48 of the
extended carrier grid. Each symbol tag carries the FFT size and pilot
pattern of its frame, so that the cell path never takes another frame's
configuration. Both P1 detectors restart their search while the sample
domain is in reset. The repair plan was read against the requirements, the
architecture plan, the specification with its unit chapters and the
interface description, and the register-transfer code of the P1 detector,
the sample FIFO, the reset synchronizer, the FFT output unit and the cell
sequencer. Tag occupancy, configuration writes around a P1, resets of each
domain and the cell path's cycles were worked through by hand. The cases
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-55
     - ``rst_sample_n`` pulsed low for one sample period within about one
       sample period of branch A's declaration. ``sample_in_reset`` is high
       for about 11 core cycles, while ``p1_found`` follows the declaration
       by 14 to 25 cycles, so a restart of the fill count, sums, hold and
       candidate alone lets the vector sequence finish after the gap.
       ``dcf_fft_out`` then starts a frame from an index before the gap, and
       the real frame is lost as in the fault being mended.
     - Serious
     - While ``sample_in_reset`` is high each detector also clears its stage
       register, returns the vector sequence to idle and holds ``p1_found``
       low. A guard in ``dcf_fft_out`` that ignores P1 events for 1,024
       pairs after a restart was not added, because the restarted fill count
       already keeps any declaration away until the taps hold samples after
       the gap.
     - The ``p1_cut_vector`` run of the front-end unit testbench, which
       resets while branch A's vector is formed and fails on a copy without
       the vector clear
   * - DR-56
     - The 8K start state of the reference register chosen from the held
       FFT size, which is loaded only at the end of carrier 0. The first P2
       symbol of an 8K frame after a 2K frame then negates 1,136 of its
       2,273 pilot estimates, and the 2K symbol after an 8K frame fails the
       same way.
     - Minor
     - The start state is chosen from the size of the tag popped in the
       same cycle.
     - The ``band_edge`` run (2K after 8K) and the main case of the cell
       path unit testbench (8K PP2 after 2K PP7)
   * - DR-57
     - The mended model changes the 8K ``band_edge`` case of both case sets,
       and the failing cases of the other faults need runs that the twelve
       runs of design.json cannot take.
     - Minor
     - Both case sets are generated again by the committed generators and
       no longer locked. The new runs ``cfg_alias``, ``p1_cut`` and
       ``p1_cut_inside`` read the locked testbench through an extra bench
       and ``make check-extra-runs``, and the late FFT engine is a case of
       the cell path unit testbench.
     - ``make check-grade-cases``, ``make check-extra-runs`` and its failing
       cases
   * - DR-58
     - The plan pushed the tag at the symbol flag. The specification and
       the RTL push it with the symbol's last pair. At the flag, an engine
       that returns carrier 0 of a symbol 3.1 symbol durations after its
       last pair would need a fifth entry, and a tag would be lost.
     - Minor
     - The tag is pushed with the last pair, as before, and takes the size
       and pattern that the FFT output unit latched at the frame start.
     - The FFT output unit testbench, which checks each tag at the last
       pair with its size and pattern

The following were worked through and held: the start state 11'h37f, which
is the state 48 steps after all ones in the register's bit order, the
cycle-1 logic of the reference sign, the tag cases of the plan (a void
frame between two configurations and an FFT engine 2.25 symbols late), a
configuration write in the cycle of a P1, a core reset alone, the offset
estimator's read of the live FFT size, samples in flight through the P1
detector at a restart, and the tag FIFO's depth with four more bits an
entry. The text of the standard's clause on the reference sequence was not
at hand, so the offset of 48 carriers rests on its citation in the
specification. No timing and no simulation were run in the review.


10 Release 4.3, P1 accepted while a cut symbol is padded
=========================================================

Release 4.3 accepts a P1 that is found while the FFT output unit still
drains or pads a symbol cut by a sample reset. The frame state returns to
idle at the reset, the padding goes on by itself, the new frame's front
ends start at once, and its counts and sizes load after the last pad pair.
The aligners gain ``take_zero``, so the rest of the pad reads none of the
new frame's samples. The repair plan was read against the requirements,
the framing chapter, the interface description and the register-transfer
code of the FFT output unit, the aligner and the guard correlator, and
resets around the launch, the load and the end of the padding, the second
P1 window, frame changes, tags, core reset and scan were worked through.
Scratch copies of the framing unit testbench ran the cases below. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-59
     - ``pad_2k`` (8K cut after 191 pairs, then a 2K 1/32 frame, B 40
       samples late) with 3,725 held cycles and random ready overflows
       branch A's FIFO on 3 of 12 seeds. The new frame's window samples
       collect there until the last pad pair, so with 3,725 held cycles
       alone it starts at a fill of 278, and a later hold-off of 312
       samples overflows it.
     - Serious
     - No change of the RTL. The padding of an 8K symbol takes 16,382
       cycles at the two pairs in four cycles that the interface allows,
       and the FIFOs are the only store, so the limit is stated instead:
       the last pad pair must be taken less than 512 sample periods after
       the new frame's first window sample, about 6,600 held cycles in the
       worst served case, and the backlog then drains at two pairs in four
       cycles. The interface description gives the figure.
     - Runs ``pad_2k_held_limit`` (5,400 cycles, passes) and
       ``pad_2k_held_over`` (5,800 cycles, overruns as required) of the
       framing unit testbench. ``pad_2k_held_random`` fails in the
       four-state simulator and stays as a listed miss
   * - DR-60
     - The port held off across the reset for 2,100 to 2,400 samples, until
       the new P1: the flush drops held samples of the cut symbol. A P2
       symbol whose samples were all held leaves as a void symbol of zeros,
       a cut symbol with no pair sent leaves nothing and raises no
       ``void_symbol``, and 98 held pairs of an 8K symbol become zeros. The
       model drains them at once.
     - Minor
     - No change of the RTL. No pair leaves that the FFT would take as part
       of a real symbol, and the cut frame is ended by the reset either way.
       The specification states the outcomes.
     - Specification, framing 4.6.7, and known issues 5.11. Shown by
       scratch runs only
   * - DR-61
     - A second sample reset 150 samples after a P1 accepted during a
       held-off padding (``pad_2k`` with 3,725 held cycles) ends the new
       frame with no pair sent and one void symbol, where the model, which
       pads at once, has already started the frame and expects a second
       void symbol and 10,240 pairs.
     - Minor
     - No change of the RTL. As a reset before the second P1 is decided,
       the reset ends a frame of which nothing has been taken. The
       specification states the rule, and the model's difference is listed.
     - Specification, framing 4.6.7, and known issues 5.10. Shown by a
       scratch run only

The following were worked through and held: a sample reset in the cycles
of the launch, of the deferred load and of the last pad take, a second
reset before the new P1, the second P1 and the 544-sample timeout during
the padding, a cut in the last symbol of a frame and one with nothing sent,
a new frame of another FFT size, the void tag's size and pattern, the read
of ``frame_cfg`` at the deferred load, a core reset, and the clock gates and
scan of the new register. Synthesis, equivalence and mutants were not part
of the review.


11 Release 4.4, tags behind a void symbol
=========================================

Release 4.4 takes the cells that the cell path drops, a void symbol's among
them, every other cycle, and holds eight symbol tags, so that a 1K frame
that follows a sample reset cutting an 8K symbol keeps every tag. The repair
was read twice against the requirements, the interface description, the
cell path and framing chapters and the register-transfer code of the cell
sequencer, and worked through kept and dropped cells in every order, core
reset, scan and the first cycle after reset, resets at every place in an 8K
frame followed by 1K frames at every guard, and a port that holds back the
padding. Scratch cases of the generator, scratch copies of the testbench
with a monitor of the tag FIFO, and a scratch FIFO testbench against a
queue model ran the cases below. The first reading found DR-62 and DR-63 in
the first mend, which took dropped cells faster but kept four tags. The
second found the others in the repair with eight tags. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - DR-62
     - 8K GI 1/128 PP7, sample reset 8 samples into the window of P2
       symbol 1, then 1K GI 1/16 PP7 whose P1 follows the restart after 16
       samples, at the line rate. The kept P2 symbol 0 needs 54,536 cycles
       at ``fft_in`` and the void symbol 13,634 more, so the fifth 1K tag
       is pushed 1,475 cycles before the first 1K carrier 0 can be taken and
       is lost (11,778 errors). At one sample every 8 cycles the fourth is
       lost.
     - Serious
     - The tag FIFO holds eight tags. No rate of dropping closes the case,
       because the kept symbol alone takes almost as long as five 1K
       symbols. The bound is derived in the specification, cell path
       section 4.7.6.
     - Runs ``kept_void`` and ``kept_void_fast`` of the locked testbench,
       which fail with four tags (``tag_depth_4``) and with the credit of
       release 4.3 (``void_credit``)
   * - DR-63
     - The head scan's rule asked for the next carrier 0 at least 8 cells
       after carrier Dx (T - 1), which assumed 8 cycles a cell. Dropped
       cells now take 2.
     - Minor
     - The rule is given in cycles (64). A legal engine sends hundreds of
       cells between, so no case fails.
     - Specification, cell path 4.7.4
   * - DR-64
     - No run pushed a tag in the cycle in which carrier 0 pops one. A copy
       whose write index leaves out the pop (``write_index = count``), which
       overwrites the tag behind the head, passed every committed run.
     - Minor
     - The main case of the cell path unit testbench pushes a tag in the
       cycle of each pop, with 1 to 8 tags waiting.
     - Cell path unit testbench, main case. The copy fails 7 of its 8 runs
   * - DR-65
     - The first derivation counted each tag from its symbol flag, and
       stated that a port holding back the padding leaves at most three
       tags waiting. Tags are pushed with the last pair, and a scratch run
       of ``kept_void_fast`` with ``fft_out_ready`` held low for 8,866
       cycles across the kept symbol's last pairs had six tags waiting.
     - Minor
     - The derivation starts from the push at the last pair and allows for
       the 512 samples that the aligners hold back: at most six tags wait,
       and the engine keeps more than 20,000 cycles of latency.
     - Specification, cell path 4.7.6. Shown by a scratch run only
   * - DR-66
     - No committed top-level run reaches six tags waiting. The committed
       runs reach five, and the locked testbench cannot hold
       ``fft_out_ready`` low over a chosen window.
     - Minor
     - No change. The locked testbench stays as it is, and the unit
       testbench reaches six tags from the model in its late case.
     - Known issues 4.14

The reviews also found stale text, which was mended: the main and late case
tables of the cell path unit testbench, the comment on the FIFO's depth, and
documents that still gave every cell 8 cycles. Checked without a fault: the
8-cycle spacing of kept cells in every order of kept and dropped cells, the
``outstanding`` credit, ``fft_in_ready`` low in a core reset and the cycle
after it, the shifting FIFO against a queue model over about 78,000 pushes
a seed at every count with push and pop together, pushes into a full FIFO,
``tag_overflow``, unknown values after reset, synthesis of the 136 entry
registers, the three failing copies, and two resets in a row, 1K at every
guard and 2K or 4K frames after 8K by arithmetic. Not run in the reviews:
scan shift, the four-state netlist check, equivalence, static timing of the
head path, the sign-off command and its mutant check.
