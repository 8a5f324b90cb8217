==========================================================
Contrail-DCF known issues
==========================================================

Release 4.4 of ``dcf`` (commit 6cefbba) is signed off, and no row stands in
``signoff/pending``. The weaknesses listed here were found by the tests, by
the checks and by reasoning, and stay open. Each is given once, with the
document that holds its detail. Figures are those of the runs of release
4.4 unless another run is named.

1 Timing and power margins
==========================

The margins that are thin, or that rest on estimates, are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 1.1
     - Hold at ff has +0.095 ns in ``shift`` on the path from
       ``u_fifo_a/g_leader.core_up`` to the first stage of its synchronizer,
       and +0.100 ns in ``func`` on the port path ``smp_b_q[9]`` to
       ``u_fifo_b/port_q[9]`` (+0.088 ns in release 4.3, +0.081 ns in
       release 4.2, +0.036 ns in release 4.0). The layout's
       hold margins are now derived from the measured gap between its own
       extraction, which uses one model for both corners, and sign-off's at
       ff (at most 0.057 ns on the 200 worst endpoints), so the figure is
       planned, but it stays under 0.1 ns.
     - Specification, section 7.2
   * - 1.2
     - The workload draws 87.33 mW against the goal of 89 mW, which leaves
       1.67 mW. Every macro figure in it is an estimate.
     - Specification, section 9.4
   * - 1.3
     - Every timing and power figure through the SRAMs rests on their
       typical-only view and is an estimate.
     - Integration notes, section 7
   * - 1.4
     - The clock trees are balanced on the placement estimate and not again
       on the routed wires. After routing the gated trees of one unit spread
       by up to 0.335 ns at ss (``u_p1_a``), and the ``clk_sample`` tree ends
       0.79 ns later than ``clk_core`` at ss. The sample-to-core paths of
       ``shift`` gain from that offset, and the few core-to-sample paths pay
       for it in hold buffers.
     - Specification, section 6.6
   * - 1.5
     - The combiner's stages were planned at about 6.5 ns of logic each and
       reach 8.5 to 8.8 ns in the netlist, because synthesis builds ripple
       adders wherever its estimate shows time to spare. They meet setup.
     - Run record of the RTL cuts of release 4.0, section 2
   * - 1.6
     - The release of the core reset is a buffer tree of about 200 cells
       that design and setup repair built, not a planned tree. Its worst
       recovery slack is +1.45 ns at ss.
     - Run record of release 4.0, section 5
   * - 1.7
     - The free part of the clock tree draws most of the tree's power, to
       reach the gates and about 750 ungated registers. The configuration
       unit and the port registers that reload while their valid is low stay
       on the free clock.
     - Specification, section 9.3

2 Layout
========

The weaknesses of the routed block are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 2.1
     - The repair stage buffers every SRAM input pin with more than 12 um of
       met3 or met4 joined to it (311 pins). That rule is cruder than the
       sign-off antenna check, which had failed on one such pin. No timing
       repair follows the buffers, so only the sign-off slack check judges
       them.
     - Run record of release 4.0, section 1
   * - 2.2
     - Global routing ends with one gcell edge one track over its adjusted
       capacity, with physical tracks still free. Detailed routing is clean.
     - Layout runs, run table
   * - 2.3
     - The scan stitch moves a synchronizer pair whose clock runs are too
       short into one chain. No test case holds that step.
     - Run record of the flow of release 4.0, section 1
   * - 2.4
     - The corner macros stand a band of rows in from the die edge so that
       their read data have register sites. This leaves 312 um placeable
       between the second pilot stores, against 412 um in the plan. The
       combiner meets timing there with the margins of section 1.
     - Specification, section 6.2
   * - 2.5
     - The static IR drop is fed over every met5 strap of the block, which
       are its supply pins. No chip feed points were given, so the figure is
       optimistic.
     - Integration notes, section 5
   * - 2.6
     - No model shows the open word line of a stopped macro clock, and no
       transistor-level run of the bit cell was made. The wrapper assertions
       check the edges that the fix provides, not the hazard itself.
     - Design review, DR-27

3 Top-level testbench and sign-off checks
=========================================

The limits of the top-level testbench and of the checks that judge it are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 3.1
     - The sign-off command allows at most twelve bench runs, so the 8K PP1
       frame that fills all 2,273 grid points and reads all three pilot
       stores is the first frame of the ``band_edge`` run, not a run of its
       own.
     - Testbench cases, section 6
   * - 3.2
     - No bench run is made at 80 MHz. The 80 MHz grade rests on the equal
       ratio of its clocks to those of the 100 MHz cases and on setup at
       10 ns covering every budget at 12.5 ns.
     - Specification, section 2.5
   * - 3.3
     - The twelve bench runs took 51 s in the bench check of the record run
       of release 4.4 and 48 to 61 s in its release runs (41 s with less
       load), over the 40 s for which the sign-off command plans its
       gate-level and mutant checks. Both checks passed. CI took 21 min 20 s
       on commit 6cefbba with a release run on 8 other cores, and 25 min 27 s
       on commit 6ad6e9f with the machine otherwise idle, over its aim of 20
       minutes, since the mutant check now runs six extra runs and the
       failing copies of ``make check-extra-runs-case`` build five benches.
       Every part ran slower in the second run, so the machine's speed
       varies more than the load explains.
     - Run record of release 4.4
   * - 3.4
     - The macro port clock checker (``tb/dcf_port_clocks.sv``) is bound
       into the macros, which the sign-off design check forbids in the main
       bench. It runs in an extra bench, which the mutant check runs and
       which catches mutant 94 (a read-issued register stuck at 1), but which
       does not count at a release. The main bench catches the same fault
       planted in the RTL through the wrappers' select-history checks (the
       fault check caught all five faults), but the mutant check simulates a
       netlist without assertions. In the release run mutant 94 therefore
       survives, with mutants 5, 95 and 98 of release 1.0, which no output
       can show, and control mutants reach 17 of 20. Mutant 29, a survivor
       of release 3.0, is caught at 10 ns by the ``early_b`` run.
     - Testbench cases, section 7
   * - 3.5
     - The main bench has no way to see a port clock gate held open at the
       block's ports.
     - Testbench cases, section 10
   * - 3.6
     - No top-level run goes past symbol 79. The whole PN table is read by
       its own bench, and the cell path testbench covers symbols 2,600 to
       2,623 with pn(l) from the model.
     - Specification, sections 4.6 and 4.7
   * - 3.7
     - The read of a frequency word after a core reset is tested after an
       idle reset at the end of the ``offset`` run, not in mid-traffic, and
       no bench reads the words across a sample reset. The load time of the
       word, and the rule that a read in the load cycle returns the old word,
       are checked by the configuration unit testbench alone. The check of
       the word against the applied offset rests on one noisy case per
       branch.
     - Interface, sections 5.3 and 5.6
   * - 3.8
     - Whether the pilots of a padded symbol are written to the store cannot
       be seen at the ports, because the symbol after a sample reset is
       always a P2 symbol 0, which takes no stored estimate and rewrites
       every grid point. Two faulty copies of the cell path passed its
       testbench for the same kind of reason, and one FIFO fault is caught
       only by the 10 ns clock run of its testbench.
     - Specification, sections 4.5.1 and 4.7.12
   * - 3.9
     - The bench runs take more processor time than those of release 1.1.
       On the RTL of release 2.0 the simulator counted 9.76 G instructions
       for the workload run against 8.67 G for release 1.1 (+12.5%), and
       3.90 G against 3.55 G for the fade run (+10.1%). About three quarters
       of the fade run's increase is the scheduling of the 22 gated clocks of
       the register groups and a quarter the gate assertions of the SRAM
       wrappers, while the SRAM port gates alone saved 3%. The bound that the
       bench's run time may not grow was therefore not met. No later count
       is recorded.
     - Run record of release 2.0, section 6
   * - 3.10
     - The top-level bench holds ``scan_en`` low, so the port clock gates in
       scan shift are tested by the SRAM wrapper testbench alone.
     - Testbench cases, section 10
   * - 3.11
     - The runs cfg_alias, p1_cut, p1_cut_inside, void_1k, kept_void and
       kept_void_fast cannot join the twelve runs of the sign-off bench.
       They run in an extra bench, which counts for coverage and mutants but
       not at a release, and in ``make check-extra-runs``. Each takes 6 to
       15 s, because every FFT size
       spends about 16,900 samples in P2 symbols before its first data
       symbol.
     - Testbench cases, sections 6.3 and 6.4

4 Unit testbenches
==================

The limits of the unit testbenches are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 4.1
     - The SRAM wrapper testbench starts with two edges of scan shift,
       because the wrappers' issued registers power up unknown and may pass
       one unselected edge before any access. Such a first edge selects no
       row and was not otherwise examined.
     - Testbench cases, section 10
   * - 4.2
     - The select-history assertions of the SRAM wrappers are not evaluated
       until two rising edges of the clock have passed, because the history
       has no reset and holds real selects only from then on. A port clock
       edge before that is judged by the issued-register assertions alone.
     - Specification, section 4.7.12
   * - 4.3
     - Six unit testbenches (aligner, guard correlator, FFT output, front
       end, FIFO and configuration) dropped reset at time 0. Reset now falls
       1 ns into every run. In the guard correlator, FFT output and front-end
       testbenches some registers had not been reset before.
     - This list only
   * - 4.4
     - The faulty copies of the sample FIFO in the front-end unit document
       were run at the periods of release 3.0 only.
     - Specification, section 4.5.1
   * - 4.5
     - The framing unit testbench reaches the aligner's FIFO assertion in
       only 12 of the 28 runs that read the aligner, so a fault that only
       that assertion shows would pass the other 16.
     - Testbench cases, section 8
   * - 4.6
     - The changed skid stages of the FFT output and configuration units
       keep their port behaviour by simulation alone (unit and top-level
       testbenches). A bounded formal comparison of the old and new
       configuration units found no difference in about 15 cycles after
       reset and then ran out of time.
     - Specification, section 7.1
   * - 4.7
     - An FFT engine later than the locked testbench's fixed delay is tested
       only in the cell path unit testbench (the ``late`` case), whose tags
       come from the model and not from ``dcf_fft_out``.
     - Run record of the repairs of release 4.2, section 4
   * - 4.8
     - The framing unit testbench cannot tell the size and pattern that
       ``dcf_fft_out`` latches at the frame start from the live
       configuration, because the configuration never changes within a
       frame there.
     - Run record of the repairs of release 4.2, section 4
   * - 4.9
     - No run sweeps a sample reset of one sample period across the cycles
       around a P1 declaration. The ``p1_cut_vector`` run of the front-end
       unit testbench resets once while the vector is formed. The clear of
       the detector's stage register and the hold of ``p1_found`` matter only
       for a reset shorter than the shortest that any run makes (12 cycles
       of ``sample_in_reset``).
     - Design review, DR-55
   * - 4.10
     - In Verilator the synchronizer model of the sample FIFO unit testbench
       (``tb/unit/dcf_sync_random.sv``) never applies its random late
       resolution, so those runs never test a late-resolving synchronizer.
       In the four-state simulator, where the model works, the testbench
       fails its check that ``not_empty`` agrees between the branches,
       because the two FIFOs' synchronizers resolve independently while the
       pacer pops only when both hold a sample. The check looks too strict,
       but it has not been settled.
     - Specification, section 4.5.1
   * - 4.11
     - The front-end unit cases are generated into the build folder when the
       testbench runs, not committed under ``tests/cases``. The framing unit
       cases are generated the same way.
     - Specification, section 4.5.7
   * - 4.12
     - The framing unit run ``pad_2k_held_random`` fails in the four-state
       simulator, where its random ready and the 3,725 held cycles hold the
       padding back by more than the aligner of branch A can absorb, and
       the FIFO overflows (22,017 errors, peak fill 512). It passes in
       Verilator, whose draw leaves that FIFO at 510. Its hold-off lies
       beyond the limit of section 4.6.7, which ``pad_2k_held_limit`` and
       ``pad_2k_held_over`` test, so ``make check-framing-unit`` fails on it.
     - Specification, section 4.6.10
   * - 4.13
     - The framing unit testbench takes N for its tag-timing check from
       ``frame_cfg`` at each symbol flag. A void symbol whose first pair
       leaves after a P1 that changed the FFT size would be judged with the
       new N. No case sends one.
     - Specification, section 4.6.10
   * - 4.14
     - No committed run of the locked testbench reaches the six tags
       waiting that the specification derives behind a kept 8K symbol and a
       void symbol. ``kept_void`` and ``kept_void_fast`` reach five, the
       locked testbench cannot hold ``fft_out_ready`` low over a chosen
       window, and only the cell path unit testbench, whose tags come from
       the model, keeps six waiting. The largest number waiting was read by
       a scratch monitor, which is not committed.
     - Design review, DR-66

5 Function
==========

The known limits of the signal processing are listed in the following
table. None of them breaks a target.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 5.1
     - On clean signals the P1 detector gives the exact position on about
       97% of P1 symbols and is one sample off on the rest, because of the
       4-bit delay line. The bench's ``p1_exact`` case is one of the exact
       ones.
     - Specification, section 4.5
   * - 5.2
     - The offset loop meets the residual bound of the ``cfo_residual`` run,
       but the model exceeds it on 2 of 32 noise seeds at 24 dB SNR and on
       11 of 32 at 18 dB.
     - Specification, section 4.5
   * - 5.3
     - P2 symbol 0 of a frame holds the newest P2 pilot estimate, up to two
       carriers back, instead of interpolating. With echoes of 10 and 16
       samples it still meets the ideal checks (36.6 dB), but long echoes
       lower its MER.
     - Specification, sections 4.6 and 4.7
   * - 5.4
     - A head register of the cell path that is not rewritten carries one
       rounding per timing move until it is.
     - Specification, section 4.7
   * - 5.5
     - A branch started in the middle of its first window gives no timing
       move to the tag.
     - Specification, section 4.6
   * - 5.6
     - The register ``step`` of the cell sequencer holds no defined value
       from reset until the first kept carrier 0. It is not read before
       then, and no port shows it.
     - Specification, section 4.3
   * - 5.7
     - The model still reports a P1 whose vector is not out when a sample
       reset begins, where the RTL drops it. The cases pause the samples
       before every sample reset, so none meets that window.
     - This list only
   * - 5.8
     - A sample reset one cycle after both branches' P1s are accepted
       together cancels the launch of the frame without a flush, and
       samples left in the aligners by an earlier cut frame can then leave
       as a void symbol of the old FFT size, which the model does not
       predict. Found by reasoning, not run.
     - Specification, section 4.6.7
   * - 5.9
     - The offset of 48 carriers of the 8K reference sequence rests on the
       standard's clause on the reference sequence as the specification
       cites it. The start state 11'h37f was computed from the generator,
       but the text of the clause was not read here.
     - DVB-T2 figures, section 1.1
   * - 5.10
     - The model pads a cut symbol at once. A second sample reset that
       comes after a P1 accepted during a held-off padding, once that
       frame's first window samples have arrived and before the padding
       ends, ends the frame with nothing of it sent in the RTL, while the
       model has already started the frame and pads one of its symbols as
       a second void symbol. A run of a scratch copy of the framing unit
       testbench (``pad_2k`` with a second reset 150 samples after the new
       P1 and 3,725 held cycles) gave 8,192 pairs and one void symbol
       against the model's 10,240 and two. No committed case does this.
     - Specification, section 4.6.7
   * - 5.11
     - A port held off from the cut until after the next P1 is accepted,
       about 2,000 samples, leaves the held samples of the cut symbol in
       the aligners until the new frame flushes them (section 4.6.7). The
       model drains them at once. Runs of a scratch copy of the framing
       unit testbench showed the three outcomes: a P2 symbol whose samples
       were all held left as a void symbol of zeros where the model keeps
       it, a cut symbol with no pair sent left nothing and no
       ``void_symbol`` where the model pads it, and 98 held pairs of an 8K
       symbol became zeros. No committed case holds the port off that long.
     - Specification, section 4.6.7

6 Integration and hand-off
==========================

The points that the chip must take into account are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 6.1
     - The block relies on the FFT engine to discard every symbol of the
       block, whole or partial, when ``rst_core_n`` is asserted. The block
       cannot detect an engine that does not.
     - Interface, section 3.4
   * - 6.2
     - The hand-off timing models carry no derates, so the chip must add 5%
       OCV and 10% on the SRAM arcs.
     - Integration notes, section 7
   * - 6.3
     - The hand-off SPEF reads more capacitance than the sign-off
       extraction.
     - Integration notes, section 7
   * - 6.4
     - The cell list removes AND4, OR4 and the four-high AO and OA cells as
       four-high stacks. It has not been compared with the fab's decided
       list.
     - Integration notes, section 6

7 Spare cells and the ECO of release 4.1
========================================

The limits of the spare cells and of the ECO of release 4.1 are listed in
the following table. Release 4.2 holds that change in its RTL, and the ECO
stage runs at commit cbf468a, so the items on the stage describe the method
that a later metal-only change would start from.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue
     - Detail
   * - 7.1
     - The mapping of the spare-gate table compares the base with the patch
       against the patched synthesis on 65,536 random vectors, which is no
       proof. The proof is sign-off's equivalence check of the ECO's routed
       netlist against the patched synthesis.
     - Specification, section 10.1
   * - 7.2
     - The ECO stage takes each spare by the wire that it adds, not by the
       slack of its paths. It reports the slack of every touched net before
       and after the change and fails on any miss, and the touched paths
       kept at least 1.46 ns of setup, so the slack never had to decide.
     - Run record of the ECO, section 2
   * - 7.3
     - A changed net is routed again whole, so no net that the change
       touches may carry met4 wiring in the base. Two such nets of the
       first table were replaced by others that carry the same signal, and
       a later change must do the same; the stage stops otherwise. Tie
       nets that lose a pin are routed again for all their pins.
     - Specification, section 10.1
   * - 7.4
     - No hold repair, antenna diode or spare flip-flop was needed, so the
       stage's use of a spare buffer, inverter pair or diode, and the joining
       of a spare flip-flop to a clock tree, a reset and a chain, have never
       run. The stage fails on a miss instead.
     - Integration notes, section 10.2
   * - 7.5
     - The patched top-level bench checks only that ``bad_packet`` is
       reported once in a run, not after each unknown read. The patched
       unit testbench checks it after each, but an event packet already on
       its way can clear that check.
     - Testbench cases, section 14
   * - 7.6
     - The kit's cell models in Verilator fail the locked ``offset`` run on
       a routed netlist, that of release 4.0 too, so the run of the locked
       bench on the ECO's routed netlist uses the own checks' simulator with
       a unit delay.
     - Testbench cases, section 14
   * - 7.7
     - The spare flip-flops are marked dont_touch from the clock tree on,
       because timing repair would take them down to ``sdfrtp_1``. Four
       groups stand off the grid, three of them in macro channels, to keep
       every register within 141.6 um of a group.
     - Specification, section 6.7
   * - 7.8
     - The reset-domain check accepts any constant on the reset pin of an
       ordinary register, one that holds it in reset too. The four-state
       reset check on the routed netlist leaves the scan outputs to the
       scan check, because they are chain registers there.
     - Run record of the base of release 4.1
   * - 7.9
     - The hand-off abstract of release 4.1 equals that of release 4.0 in
       size, pins and obstructions, but the antenna figures of 193 pins
       differ, because the rebuilt base wires them differently inside.
     - Integration notes, section 7.5

8 Closed since release 4.0
==========================

The items that were open at release 4.0 or 4.1 and have since been closed
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Issue and fix
     - Detail
   * - 8.1
     - The two random-start runs of the cell path unit testbench failed at
       the first falling edge, on a select-history assertion of the 512 x 32
       wrapper, because the history has no reset and starts at random
       values. The fault was in the checker. From commit d67d0e8 the
       select-history assertions wait for two edges (item 4.2), the
       synthesized netlist is the same byte for byte, and all 24 runs of
       ``make check-cell-path-unit`` pass. The target is now a part of CI.
     - Specification, section 4.7.12
   * - 8.2
     - Release 4.1 took the 8K pilot reference from carrier 0 of the normal
       grid, could combine a frame with another frame's configuration, and
       could report a P1 formed before a sample reset just after it.
       Release 4.2 mends all three in the RTL and tests each with a run that
       fails on the RTL before the mend.
     - Run record of the repairs of release 4.2
   * - 8.3
     - Release 4.2 dropped a P1 found while the padding of a symbol cut by
       a sample reset was still held back by the port, and lost that frame.
       Release 4.3 accepts it and sends its frame after the last pad pair.
       The framing unit runs with the port held off fail on the RTL of
       release 4.2 and pass now.
     - Run record of the repair of release 4.3
   * - 8.4
     - Release 4.3 took the cells of a void symbol at one in 8 cycles and
       held four tags, so a 1K frame that followed a sample reset cutting an
       8K symbol lost a tag and was combined with the tags of other
       symbols. Release 4.4 takes dropped cells every other cycle and holds
       eight tags. The runs ``void_1k``, ``kept_void`` and
       ``kept_void_fast`` fail on the cell sequencer of release 4.3 and pass
       now.
     - Run record of the repair of release 4.4

