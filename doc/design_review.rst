==========================================================
Contrail-DCF design review
==========================================================

The plan was reviewed before design work by engineers who were given only the
requirements and the plan. Each looked for one class of fault (ordinary
operation, limits and mode changes, budgets) and reported only faults shown
with a failing case. Every finding was fixed in the plan, and no requirement
was eased.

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
     - The front ends switch at the P1. The cell path switches at the first
       cell of the first symbol whose tag carries the new generation, and
       clears the pilot store on a change of size or pattern.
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
     - ``+test=backpressure`` with ready toggling every cycle, no word
       duplicated or lost (passes), and the port budgets in sign-off.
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
