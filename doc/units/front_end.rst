4.5 Front end
-------------

Each branch has its own acquisition front end. The samples of a branch are
captured on ``clk_sample`` and cross into ``clk_core`` through a sample FIFO.
The sample pacer pops both FIFOs together and gives each popped pair its index
n. The raw sample of each branch goes to the P1 detector and to the NCO
derotator. The P1 detector finds the end of the P1 symbol and measures the
P1 correlation vector. The offset estimator turns that vector, and the guard
vector returned by the guard correlator, into the phase step of the NCO. The
NCO derotator removes the offset and hands the derotated samples to the
framing units.

Every unit after the FIFOs takes a sample strobe at any spacing of 8 core
cycles or more. Signed values are two's complement. The Python model
``model/front_end.py`` (class ``BranchFrontEnd``) is bit-accurate with the RTL
for every value named in this section.

4.5.1 Sample FIFO
^^^^^^^^^^^^^^^^^

``dcf_smp_fifo`` (``u_fifo_a``, ``u_fifo_b``) captures the sample pins in port
registers on ``clk_sample``. A captured sample with ``in_valid`` high is
written into an 8-entry FIFO whose pointers cross in Gray code, each bit
through a ``dcf_sync`` in the other clock. When the FIFO is full the sample
is dropped, and ``overflow`` is set in the core domain and held until a core
reset. The entry at the read pointer (``head_i``, ``head_q``) is read
combinationally and is stable while ``not_empty`` is high. A sample on the
pins at a ``clk_sample`` edge is written at the next one, and ``not_empty``
rises after the second core edge that follows the write. The ports are listed
in the following table.

================== ==== ====== ===============================================================
Port               Dir. Clock  Function
================== ==== ====== ===============================================================
clk_sample         in          sample clock
rst_sample_n       in   sample synchronized sample-domain reset, active low, read as data
in_i, in_q         in   sample sample pins, 12 bits each
in_valid           in   sample sample strobe
clk                in          core clock
rst_n              in          synchronized core reset, active low
scan_en            in          clock-gate test enable
test_mode          in          not used, because each side takes only its own reset
pop                in   core   removes the head entry (ignored when empty)
not_empty          out  core   at least one entry, low while the read side is down
head_i, head_q     out  core   head entry, 12 bits each
overflow           out  core   a sample was dropped, sticky until a core reset
sample_in_reset    out  core   the read side is down (``read_up`` low)
write_open         out  sample writes are accepted
write_clear        out  sample the write pointer and drop flag are cleared at the next edge
read_up            out  core   the read side is running
read_clear         out  core   the read pointer is cleared at the next edge
leader_write_open  in   sample ``write_open`` of the leader, used when ``FOLLOWER`` is 1
leader_write_clear in   sample ``write_clear`` of the leader
leader_read_up     in   core   ``read_up`` of the leader
leader_read_clear  in   core   ``read_clear`` of the leader
================== ==== ====== ===============================================================

Handshake
"""""""""

Neither reset reaches a register of the other domain. The write side has no
asynchronous reset at all, and the core side resets only its own control
registers from ``rst_n``. Each side learns of the other's reset through a
four-phase handshake of three levels, each crossing in a ``dcf_sync``.

============ ====== ==================================================================
Level        Domain Meaning
============ ====== ==================================================================
write_down   sample the write side is down (``write_up`` is its inverse)
read_up      core   the read side is running, the acknowledge of ``write_up``
core_up      core   the core has seen the write side down since its own reset
============ ====== ==================================================================

The sample side takes ``rst_sample_n`` through a ``dcf_sync`` (``u_stop``)
as a synchronous stop. It lowers ``write_up`` on a stop once the core has
acknowledged the raise (``read_up`` seen high), or at once when ``core_up``
is seen low. It clears its write pointer and drop flag at every edge while it
is down and the core is known to hold its read side clear, that is while
``read_up`` is seen low with ``core_up`` seen high, or ``core_up`` is seen
low. It raises ``write_up`` when the stop has ended, the core has acknowledged
the down state (``read_up`` low, ``core_up`` high) and the pointer was already
cleared at the previous edge. A stop that comes after the raise but before
its acknowledge is held in ``stop_pending``, which closes the writes and
lowers ``write_up`` as soon as the acknowledge arrives.

The core keeps ``read_up`` and ``core_up`` at 0 in reset. Its copy of the
write side's state is ``write_down`` through ``u_write_down``, whose reset
value 0 reads as "not seen down". ``core_up`` is set when ``write_down`` is
seen high and stays set until a core reset. ``read_up`` follows
``core_up`` and ``write_up`` as seen, one edge later. While ``read_up`` is low
the read side is down: ``not_empty`` is low, ``overflow`` cannot be set and,
once ``write_down`` is seen high, the read pointer is cleared at every edge.
The read pointer has no reset, so a core reset never moves it while the write
side still reads it. The pointer copies and the drop flag copy run freely and
are read only while ``read_up`` is high.

``u_fifo_b`` is built with ``FOLLOWER`` at 1 and takes ``write_open``,
``write_clear``, ``read_up`` and ``read_clear`` from ``u_fifo_a``, so both
FIFOs clear, reopen and fill on the same edges and the pacer pops the same
pair from both. ``sample_in_reset`` of ``u_fifo_a`` goes to the framing units.

Reset timing
""""""""""""

The restart bounds are counted in rising ``clk_sample`` edges after the
release of a reset port, edge 1 being the first. A sample on the pins at the
bound or at any later edge is written, as long as no reset is asserted again.
They hold for a sample clock from 25 to 30 ns with the core clock at 12.5 ns
and from 20 to 24 ns with the core clock at 10 ns, and assume that a first synchronizer stage may resolve to the old value. The
bounds are given in the following table.

================================= ======== ========= ===============================================
Event                             Bound    Measured  Worst case
================================= ======== ========= ===============================================
rst_sample_n rises                13 edges 11 edges  a second sample reset within two edges before
                                                     the raise, which must be acknowledged and
                                                     lowered again
rst_core_n rises, the later       9 edges  8 edges   a short core reset that the write side sees
release                                              only after the release
rst_sample_n falls with the       14 core  12 core   stop seen in up to three edges, lowered at the
handshake up, to                  edges    edges     next, seen by the core in up to four
``sample_in_reset`` high
================================= ======== ========= ===============================================

The measured column is the worst of the unit testbench runs at 25, 26.1,
27.34, 28.7 and 30 ns with the core clock at 12.5 ns, and the same figures
came from the runs at 20, 20.88, 21.875, 22.96 and 24 ns with the core clock
at 10 ns (``tb/unit/run_smp_fifo.sh``). After a long reset of
one domain while the other runs, the same derivation gives 5 edges for the
sample reset and 7 for the core reset. A sample on the pins at
the first or second edge after ``rst_sample_n`` falls may still be written
and popped before ``sample_in_reset`` rises. From the third edge until the
restart no sample is written. After a core reset the samples of the FIFO and
those on the pins until the restart are lost.

Races
"""""

Each race of the two resets was argued as follows, and the unit testbench
exercises them with a synchronizer model that resolves late inputs at random.

* A core reset asserted next to a core edge changes only core registers that
  are in reset, and ``not_empty``, which they gate. The read pointer can
  take its next value or keep its old one, which differ in one Gray bit, so
  the write side sees either. It is cleared before ``read_up`` rises again.
* A sample reset asserted next to a sample edge reaches only the first stage
  of ``u_stop``. Every other write-side register changes at ``clk_sample``
  edges from synchronized levels.
* The write pointer jumps to 0 only while ``read_up`` is low and cannot rise
  before the write side comes up again. With ``read_up`` seen low and
  ``core_up`` seen high, the core lowered ``read_up`` on seeing the write
  side down and raises it only after seeing it up again. With ``core_up``
  seen low, the core was reset since its last acknowledge, and ``core_up``
  stays low until it sees the write side down. After a core reset the two
  copies can disagree for one edge (``read_up`` low, ``core_up`` still high),
  which clears the pointer harmlessly, and the raise needs the clear of the
  edge before, so it waits until ``core_up`` is seen low.
* ``write_up`` rises one edge after the pointer clear. ``read_up`` rises at
  the third core edge after that at the earliest, and the pointer copies read
  then were sampled after the clear, so the core never sees an old pointer.
* The read pointer is cleared only while ``read_up`` is low and
  ``write_down`` is seen high. The write side does not read it while down,
  and comes up only at least two sample edges after the first clear, because
  it must first see ``read_up`` low or ``core_up`` high. Later clears before
  ``read_up`` rises find the pointer at 0 already.
* A short core reset cannot restart against a write pointer that never went
  to 0, because ``core_up`` needs the write side seen down after the reset.
* A stop during the raise closes the writes at once and lowers the handshake
  at the acknowledge, so every sample reset leaves a gap in the stream that
  ``sample_in_reset`` covers.
* Both FIFOs share one handshake, so a reset of either kind cannot leave
  branch A a sample ahead of branch B.
* With both resets held and both clocks running, ``read_up``, ``core_up`` and
  the core copies are 0 at once, ``u_stop``, ``read_up`` and ``core_up`` copies
  are known after two sample edges, ``write_down`` is 1 at the third and the
  write pointer and drop flag are cleared from the fourth. The read pointer is
  cleared after the core release. ``not_empty`` and ``overflow`` are known
  throughout.

Verification
""""""""""""

``tb/unit/dcf_smp_fifo_tb.sv`` wires both FIFOs, both reset synchronizers and
the pacer as the top module does. It starts every register at a random value
with both resets held and both clocks running, offers a pair on one sample
edge in four with random gaps, and pulses ``rst_sample_n`` and ``rst_core_n``
at random moments, from a fraction of an edge to 60 edges, alone and
overlapping. ``tb/unit/dcf_sync_random.sv`` replaces ``dcf_sync`` there and
takes an input that changed, or a reset released, within 2 ns of the edge at
its old or new value at random. The scoreboard checks that every popped pair
was offered, comes after the one popped before, matches on both branches,
is never popped from an empty FIFO and was not offered from the third edge of
a sample reset to its release. Pairs may be lost only at a restart, when
offered from 16 edges before a reset to the bound after its release, and the
first pair after a restart was offered after ``read_up`` fell. It also checks
the bounds above, no overflow and that every pair after the last reset is
popped. ``tb/unit/run_smp_fifo.sh`` runs it with Verilator, with the core
clock at 10 ns and the periods of the 100 MHz grade, as follows. Every
period is that of the earlier runs at 12.5 ns scaled by 0.8, so each run
keeps the ratio of its clocks. The figures are from the runs of commit
3f845ac.

=========== ============================================= ====== ========================
Run         Clocks and resets                             Result Restart (sample, core)
=========== ============================================= ====== ========================
nominal_1-3 21.875 ns, random phase, 300 resets           pass   10, 7 edges at most
period_*    20.0, 20.88, 22.96 and 24.0 ns, 300 resets    pass   11, 7
close_1-3   21.875, 20 and 24 ns, 3,000 resets, half of   pass   10, 7
            them within 20 edges of the one before
race_1-3    21.875, 20 and 24 ns, 2,000 resets, half with pass   11, 8
            a second pulse at the raise and a sample on
            every edge around it
fast_8000   8 ns, a pair every 12 edges, bounds 20 and    pass   15, 10
            16, so that no step is safe by the ratio
=========== ============================================= ====== ========================

At 12.5 ns, with the periods above divided by 0.8, the same runs gave 10 and
7 edges at most in nominal and period, 11 and 8 in close and race, and 15 and
10 in fast_10000. The bad copies of the following table were run at those
periods and have not been run at the new ones.

Each check was seen to fail on a bad copy of the FIFO, as the following
table gives. The previous design was run with the new ports added and left
unused.

=============================================== =============================== ==========================================
Bad copy                                        Runs failed                     First failures
=============================================== =============================== ==========================================
previous design, each side reset by the other   12 of 14 (not period_25000,     ``not_empty`` and ``sample_in_reset``
                                                race_2)                         differ between branches, branches popped
                                                                                different pairs
``not_empty`` without ``read_up``               14 of 14                        pairs out of order, branches popped
                                                                                different pairs
raise without the acknowledge                   10 of 14                        overflow, pairs out of order
stop during the raise not held                  4 of 14 (race_1-3, fast_10000)  pairs lost while the read side ran
raise in the edge of the first pointer clear    2 of 14 (race_3, fast_10000)    a pair from before a restart popped
write pointer cleared without the acknowledge   1 of 14 (fast_10000)            pairs popped out of order
=============================================== =============================== ==========================================

The last two pass every run at 25 to 30 ns, because at these ratios the core
lowers ``read_up`` before its copies can show the early pointer change. Only
fast_10000 sees them, which is why it is run.

The top-level testbench passed its twelve runs with this FIFO, with the next
sample after each reset offered 16 sample edges after the release. The
sample_reset run of the front-end unit testbench (section 4.5.7) expects
``sample_in_reset`` high and ``not_empty`` low from the 15th core edge after
``rst_sample_n`` falls, compares the pops before it with the samples fed
before the reset, and takes the first sample kept after the restart from the
first four offered after the release. It failed on a copy whose
``sample_in_reset`` stays low. ``scripts/check_reset_domains.py`` traces
the asynchronous reset and set pins of every flip-flop of the synthesized
netlist to their sources and the clock pin to its clock port, and fails on a
reset from anything but the flip-flop's own reset synchronizer, its own reset
port, ``test_mode`` or a constant. It passes on the netlist of this design
(8,255 flip-flops) and reported 80 offending flip-flops in the netlist of the
previous FIFO, each reset through the other domain's running flag.

4.5.2 Sample pacer
^^^^^^^^^^^^^^^^^^

``dcf_pacer`` (``u_pacer``) asserts ``pop`` when both FIFOs are non-empty and
at least 8 cycles have passed since the previous pop. ``pop`` is combinational
on the two ``not_empty`` flags, so a pair is never popped from an emptied FIFO.
``n`` is the index of the pair popped in the current cycle. It is 0 for the
first pop after a core reset and counts pops modulo 2^16. A sample reset does
not change ``n``. The ports are listed in the following table.

=========== ==== ================================================
Port        Dir. Function
=========== ==== ================================================
clk, rst_n  in   core clock and reset
not_empty_a in   FIFO of branch A non-empty
not_empty_b in   FIFO of branch B non-empty
pop         out  pops both FIFOs, the sample strobe of every unit
n[15:0]     out  index of the pair popped in this cycle
=========== ==== ================================================

4.5.3 P1 detector
^^^^^^^^^^^^^^^^^

Quantization
""""""""""""

``dcf_p1_detect`` (``u_p1_a``, ``u_p1_b``) works on raw samples. Each of I
and Q is cut to a 4-bit code q, bits 10 to 7 of the sample, saturated to -8
to 7. The code stands for the level v = 2q + 1, an odd value from -15 to 15.
The codes of the last 1,024 samples are held in ``u_delay_line``
(``dcf_sram_1024x8``, I code in bits 7:4, Q code in bits 3:0) at address
n mod 1024. Four taps are read for every sample, A at n-482, B at n-542, C at
n-964 and D at n-1024, and the new code is written afterwards. A tap that lies
before the first sample after a core reset or a sample-domain reset reads as
level 0.

Correlations
""""""""""""

Let u(m) be level v(m) turned by exp(-j 2 pi m / 1024), with m the sample's
own index. The rotation uses the phase of the middle of each block of 16
samples, coefficients c = round(31 cos t) and s = round(31 sin t) for
t = 2 pi (k + 0.5) / 64, k = bits 9:4 of m, and each part of the product is
shifted right by 3 (floor). The detector keeps two running correlations over
482 products and their energies.

======== ====================================== ================================== =====================================================
Sum      Product entering at sample n           Product leaving at sample n        Energy, k from n-481 to n
======== ====================================== ================================== =====================================================
S_BA     conj(v(n-482)) u(n)                    conj(v(n-964)) u(n-482)            E_BA = sum of abs(v(k))^2 + abs(v(k-482))^2
S_CA     conj(u(n-542)) v(n)                    conj(u(n-1024)) v(n-482)           E_CA = sum of abs(v(k))^2 + abs(v(k-542))^2
======== ====================================== ================================== =====================================================

The leaving product is recomputed from the taps, so each sum is exact and
never drifts. The sums are 22 bits signed per part, the energies 19 bits. With
the frequency shift referenced to the first sample of the P1 symbol (sample m
of the symbol shifted by exp(j 2 pi m / 1024)), S_BA peaks at the last sample
of part B (s + 2047) with phase -2 pi s / 1024, and S_CA holds a 61-sample
plateau from s + 1023 to s + 1083 with phase +2 pi s / 1024, for a P1 starting
at index s.

Metric and threshold
""""""""""""""""""""

For each sum the magnitude is M' = max(M, M - M/8 + m/2), where M and m are
the larger and the smaller absolute part (shifts floor). The scaled energy is
E3 = 2E - E/16. The metric is D = M' - E3. Because the rotated products carry
a gain of 3.875, D is close to 0 when every pair in the window matches, and
each pair that does not match lowers it, so D peaks at the exact end of part B
even where the magnitude alone has a flat or noisy top. A sum passes the
threshold when M' > p1_threshold x floor(E3 / 256). The threshold is a
correlation coefficient in units of 1/256. Its reset value in the
configuration unit is 96 (0.375). A threshold of 0 passes any non-zero sum.

Peak search
"""""""""""

The C-A plateau comes 964 to 1,024 samples before the B-A peak, so the
detector holds it rather than delaying S_CA. The following steps run once per
sample, in this order.

1. C-A hold: a valid hold ages by one and expires at an age of 1,088. A
   passing S_CA is taken into the hold (metric, vector, age 0) when the hold
   is not valid or its metric is larger than the held one.
2. B-A candidate: a passing S_BA while the hold is valid becomes the candidate
   when there is none or its metric is larger. Otherwise a candidate ages by
   one sample.
3. Declaration: a candidate that has not been replaced for 24 samples is a P1.
   The candidate and the hold are cleared, and steps 1 and 2 are skipped for
   the next 4 samples.

``p1_index`` is the candidate's index plus one, the first sample after the P1
symbol. The correlation vector is the product S_BA x S_CA of the candidate and
the hold, whose angle is 2 pi df x 1024 for an offset of df cycles per sample.
Both sums are shifted right together (floor) until all four parts fit 11 bits
signed, multiplied exactly, and shifted right by 7, so ``p1_corr_re`` and
``p1_corr_im`` lie within -2^14 to 2^14.

Timing
""""""

The sample schedule takes 13 cycles after the pop. The vector takes at most 25
cycles after the declaration, so ``p1_found`` rises at most 38 cycles after
the pop of sample p1_index + 23, and always before the derotated sample
p1_index + 32 leaves the NCO. The ports are listed in the following table.

======================== ==== ========================================================
Port                     Dir. Function
======================== ==== ========================================================
clk, rst_n               in   core clock and reset
scan_en, test_mode       in   clock-gate test enable, SRAM selects held in test mode
smp_valid                in   sample strobe (``pop``)
smp_n[15:0]              in   index of the sample
smp_i[11:0], smp_q[11:0] in   raw sample (FIFO head)
sample_in_reset          in   sample domain in reset, restarts the search
p1_threshold[7:0]        in   threshold, applies from the next sample
p1_found                 out  one-cycle pulse per P1
p1_index[15:0]           out  first sample after the P1 symbol, held
p1_corr_re, p1_corr_im   out  correlation vector, 16 bits signed, held
======================== ==== ========================================================

4.5.4 Offset estimator
^^^^^^^^^^^^^^^^^^^^^^

``dcf_cfo_cordic`` (``u_cfo_a``, ``u_cfo_b``) measures the angle of a P1
vector or a guard vector with a vectoring CORDIC. The vector is shifted left
by 3, turned by half a cycle when its real part is negative, and run through
18 iterations on 22-bit parts. Iteration i, for i = 0 to 17, takes d = +1
when the imaginary part y is zero or positive and d = -1 when it is negative,
and sets the real part x to x + d (y >> i), y to y - d (x >> i) and the angle
to angle + d round(2^20 atan(2^-i) / 2 pi). Both shifts are arithmetic
(floor) and read the parts from before the iteration. The angle is in units
of 2^-20 cycles, wrapping modulo one cycle. Each iteration takes two cycles,
so a new step is ready 40 cycles after its event strobe. Events are estimated
one at a time, and a P1 event is served first when both are waiting. A guard
angle is small when it lies from -2^15 to 2^15 - 1 (within 1/32 cycle). The
phase step is updated as follows, with rounding by adding half before the
arithmetic shift.

=========== ====================================== ==============================================
Event       New phase step                         Meaning
=========== ====================================== ==============================================
P1          round(angle / 2^6)                     angle over 1,024 samples
Guard       step + round(angle / 2^(6 + fft_size)) angle over N samples, loop gain 1
Guard       step + round(angle / 2^(7 + fft_size)) small angle over N samples, loop gain 1/2
=========== ====================================== ==============================================

The guard update adds to the newest step, including one that has not yet
taken effect, and wraps modulo 2^24. The P1 estimate covers offsets within
half a P1 carrier spacing (1/2048 cycles per sample). A new step applies to
every sample whose index is at least the event index plus 64, modulo 2^16.
The event index is ``p1_index`` for a P1 and ``gi_n`` for a guard vector. The
event strobe must therefore come at least 41 cycles before the pop of sample
event index + 63, and an assertion checks that no estimate is still running
at that pop. An event that arrives before the previous step has taken effect
replaces it. The phase step is not reset at a P1. The ports are listed in the
following table.

======================== ==== ==========================================================
Port                     Dir. Function
======================== ==== ==========================================================
clk, rst_n, scan_en      in   core clock, reset and clock-gate test enable
p1_found, p1_index       in   P1 event and its index
p1_corr_re, p1_corr_im   in   P1 vector, 16 bits signed
gi_valid, gi_n           in   guard vector event and the index of its last sample
gi_re, gi_im             in   guard vector, 16 bits signed
fft_size[1:0]            in   FFT size code of the current frame
smp_valid, smp_n         in   sample strobe and index
phase_step[23:0]         out  cycles per sample x 2^24, signed
======================== ==== ==========================================================

Loop gain
"""""""""

The guard vector is a sum of sign products, so its angle is biased toward
zero. By the arcsine law of hard-limited correlation, a residual of df
carrier spacings at high SNR reads as about 0.93 df at 0.1 spacing and as
about 2/pi df (0.64 df) when df is small. With a loop gain of 1/2 on every
angle the loop therefore removed only a third of a small residual per symbol.
In the ``cfo_residual`` run of the top-level testbench, branch A read 0.098,
0.051, 0.032, 0.025, 0.017, 0.011, 0.008 and 0.001 spacing in symbols 1 to 8
after a step of 0.1 spacing, and failed its bound of 0.01 at symbol 6. The
full gain on an angle of 1/32 cycle or more removes most of such a step in
one symbol. Near lock the noise of the vector itself dominates, and the half
gain passes less of it on. The product of gain and bias stays between about
0.3 and 1.1, so without noise every update shrinks the residual and the loop
cannot oscillate.

With these gains the same run reads 0.098, 0.006, 0.006, 0.006, 0.006, 0.005,
0.005 and -0.001 spacing on branch A in symbols 1 to 8, and its worst residual
from symbol 6 on is 0.0048 spacing on either branch.
``tb/unit/loop_residual.py`` runs the model on the case of that run over 32
seeds at two noise levels. Its results are given in the following table,
where the mean is that of the absolute residual over both branches and all
seeds, in carrier spacings.

============== ============= ============= ==================== ===============
SNR, A and B   Mean, sym. 2  Mean, sym. 6  Worst from symbol 6  Seeds over 0.01
============== ============= ============= ==================== ===============
24 and 22 dB   0.0125        0.0028        0.0116               2 of 32
18 and 16 dB   0.0121        0.0049        0.0155               11 of 32
============== ============= ============= ==================== ===============

Most of the step is removed in one symbol on every seed, but the limit of 0.01
is not met on every seed, because the tail of the vector noise alone can
exceed it in the four symbols checked. In the bench case the worst residual
is 0.0048 against a bound of 0.0092.

4.5.5 NCO derotator
^^^^^^^^^^^^^^^^^^^

``dcf_nco_derot`` (``u_nco_a``, ``u_nco_b``) keeps a 24-bit phase in cycles.
For sample n the phase is phase(n) = phase(n-1) + step(n), with phase 0
before the first sample after a core reset, and the output is the sample
times exp(-j 2 pi phase(n)). The top 18 bits of the phase give the angle. The
sample is turned by the nearest quarter cycle exactly, scaled by 311/16 (32
over the CORDIC gain, floor) into 18-bit parts, and turned by the remaining angle,
at most an eighth of a cycle, in 15 pipelined CORDIC iterations. Each output
part is (x + 16) >> 5, saturated to -2048 to 2047. ``drot_valid`` is high 19
cycles after the pop of the sample it carries. The ports are listed in the
following table.

======================== ==== ==================================================
Port                     Dir. Function
======================== ==== ==================================================
clk, rst_n, scan_en      in   core clock, reset and clock-gate test enable
smp_valid, smp_n         in   sample strobe and index
smp_i, smp_q             in   raw sample, 12 bits signed
phase_step[23:0]         in   taken in the pop cycle of each sample
drot_valid               out  one-cycle pulse per sample
drot_re, drot_im         out  derotated sample, 12 bits signed
drot_n[15:0]             out  index of the derotated sample
======================== ==== ==================================================

4.5.6 Resets
^^^^^^^^^^^^

Neither FIFO side is reset by the other domain. A reset of either domain
lowers the handshake of section 4.5.1, which empties both FIFOs and restarts
both pointers at 0 together. A reset of the sample domain alone raises
``sample_in_reset`` at most 14 core edges after ``rst_sample_n`` falls and
holds it until the restart. A sample on the pins from the 13th rising edge
after ``rst_sample_n`` rises is written. The core units run on and ``n``
continues. The P1 detector of each branch takes the ``sample_in_reset`` of its
own FIFO. While it is high, the detector clears the delay-line fill count, the
sums and energies, the hold and the candidate, as a core reset does, drops the
samples in its stages and a vector in progress, and gives no ``p1_found``. It
therefore finds the next P1 once its taps hold samples after the gap, and no
P1 is reported from taps that hold samples before it. A P1 is lost with its
vector when ``sample_in_reset`` rises before its ``p1_found``, which comes at
most 38 cycles after the pop of sample p1_index + 23. The model still reports
such a P1, so the cases of the top-level testbench pause the samples before
every sample reset. The offset estimate, the phase step and the NCO phase are
kept. A reset of the core domain alone clears ``n``, the delay-line fill
count, the sums, the hold and candidate, the phase step and the phase, and
empties both FIFOs. A sample on the pins from the 9th rising ``clk_sample``
edge after ``rst_core_n`` rises is written.

4.5.7 Model and unit testbench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tb/unit/front_end_case.py`` writes a case from a test signal of two P1
symbols among OFDM-like noise, with a frequency offset and added noise, and
four guard vectors injected after the P1 symbols. Two of them have angles
drawn within 0.4 cycle and two within 0.03 cycle, across the step of the loop
gain at 1/32 cycle. ``tb/unit/front_end_tb.sv`` runs both FIFOs, the pacer,
both P1 detectors and branch A's offset estimator and NCO on it. Branch B's
FIFO is built as a follower of branch A's handshake, as in the top module. In
the stream runs it gets every sample one sample edge after branch A, so that
the pacer waits for the later FIFO. The runs with a reset offer both branches
on the same edge, because only samples offered on one edge are paired across
a restart. The testbench compares every derotated sample of branch A and
every P1 event and popped sample of both branches with the case, checks the
pop spacing, the NCO latency of 19 cycles and the P1 strobe bound on both
detectors, and stops on an unexpected overflow. No ``p1_found`` may come
while ``sample_in_reset`` is high. From the core release after the first
reset on, ``pop``, ``n``, both ``not_empty``, ``sample_in_reset`` and
``overflow`` flags, both ``p1_found``, ``drot_valid`` and ``phase_step`` must
be known at every core edge. A failed run ends with ``$fatal``, so that either
simulator exits with an error.

Both resets are released at the start of every run, the sample reset first,
and the first sample reaches the pins at the 13th sample edge after that
release, the restart bound of section 4.5.1. The sample_reset run releases
``rst_sample_n`` at an edge after which the feed puts a sample on the pins at
the next edge, so that a sample is offered in the first cycle after the
release.

The cut cases give branch B a stream of its own, the signal of branch A
delayed by 200 or 300 samples. Both branches stop after the same sample
inside the second P1, the sample domain alone is reset, and the samples
resume at the restart bound with 2,500 samples of noise and a third P1, all
6 dB quieter than before the gap, so that energies kept across the reset
would hide the third P1. Every sample is kept and compared, and the model
restarts both detectors at the gap. After the reset a P1 fails the run when
its index is less than 1,025 samples after the first sample after the gap,
since a tap of its peak then reaches before the gap. The p1_cut_vector run
stops the feed after the sample that declares branch A's second P1, and
holds ``rst_sample_n`` low for two sample edges from 8 cycles after the pop
of that sample, so that ``sample_in_reset`` rises while the vector is being
formed and falls, 12 cycles later, before it would be out. The case drops
that P1 from the model's events and from its offset estimate.

``tb/unit/run_front_end.sh`` writes seven cases, builds the testbench with
Verilator and runs the runs below. It also writes an argument file for each
run (``RUN.f``, the sources and the run's plusargs), from which the four-state
simulator runs the same bench. ``MODELS`` names one file that holds the kit's
cell and SRAM simulation models. The results are given in the following
table.

============= ===================================== ========= ========== =============================================
Run           Case                                  Verilator Four-state Compared
============= ===================================== ========= ========== =============================================
stream_case1  seed 1, offset 0.31 spacings, 25 dB   pass      pass       9,596 derotated samples, 2 P1 events
stream_case2  seed 3, -0.46 spacings, 1200 rms,     pass      pass       9,596 derotated samples, 2 P1 events
              15 dB, clipped input
stream_case3  seed 4, 150 rms, FFT size 8K          pass      pass       9,596 derotated samples, 2 P1 events
stream_case4  seed 5, threshold 40                  pass      pass       9,596 derotated samples, 2 P1 events
core_reset    case 1, core reset in mid-traffic,    pass      pass       9,596 derotated samples, 2 P1 events after
              a sample in the first cycle after                          the reset, no activity during it
sample_reset  case 1, sample reset in mid-traffic,  pass      pass       5,199 derotated samples, 1 P1 event before
              the feed going on, a sample in the                         the reset, every pop after it, in order from
              first cycle after the release                              one of the first four samples after the
                                                                         release
overflow      case 1, samples every 72 ns           pass      pass       overflow held through a sample reset,
                                                                         cleared by a core reset
============= ===================================== ========= ========== =============================================

These results are from the front-end RTL of commit 1465cc8, which is the
same as that of commit c31abad, the sample FIFO with the reset handshake.
Each four-state run compiled and ran in 0.3 to 3.6 s, and each Verilator run
took at most 1.2 s after a build of 11 s.

With branch B's detector in the bench, all ten runs passed in both
simulators on the RTL of commit 68876f6, whose detectors restart their
search at a sample reset. The three cut runs are given in the following
table, with their first failure on the RTL of commit 16b3ef7 (Verilator,
the new port left unconnected), where the seven earlier runs still pass.
Each cut run took about 2.2 s in Verilator.

============= ======================================= =========================== ===========================================
Run           Case                                    Compared on commit 68876f6  First failure on commit 16b3ef7
============= ======================================= =========================== ===========================================
p1_cut        seed 6, B 300 behind, reset after A's   14,244 derotated samples,   ``branch B P1 at index 8990 from taps that
              P1 was found (2,148 of its samples on   3 and 2 P1 events           reach before the gap at 8796``
              A, 1,848 on B)
p1_cut_inside seed 7, B 200 behind, reset inside the  14,096 derotated samples,   ``branch A P1 at index 8696 from taps that
              P1 (2,000 and 1,800 samples)            2 and 2 P1 events           reach before the gap at 8648``
p1_cut_vector seed 8, B 300 behind, reset while A's   14,168 derotated samples,   ``branch A P1 at index 8696 from taps that
              P1 vector is formed                     2 and 2 P1 events           reach before the gap at 8720``
============= ======================================= =========================== ===========================================

Copies of the detector of commit 68876f6 with one clear removed were run on
the three cut runs in Verilator, with the results of the following table.
The stage clear and the ``p1_found`` gate matter only for a
``sample_in_reset`` pulse shorter than a sample's 13 stages or the vector,
and the FIFO handshake gave 12 cycles for the shortest reset tried, so no
run checks them.

================================= ================= ==========================================================
Clear removed                     Runs failed       First failure
================================= ================= ==========================================================
hold and candidate                all three         a P1 of branch B from the candidate formed before the gap
sums                              all three         a P1 of branch B from the sums before the gap
energies                          all three         the third P1 missed under the energy from before the gap
fill count, counting on in reset  all three         a P1 from taps before the gap, or derotated samples
vector sequence                   p1_cut_vector     the P1 before the gap reported after the reset ended
stage register                    none
``p1_found`` gate                 none
================================= ================= ==========================================================

The four-state runs before and after the change of the bench are given in the
following table. Before it, the bench built branch B's FIFO as a second leader
with a handshake of its own, fed one edge after branch A in every run. Both
handshakes open the writes on the same edge. After the sample reset of the
four-state run, that edge came when branch B's port register held a sample
whose copy in branch A's port register had been dropped one edge earlier, so
branch B kept one sample more than branch A. In Verilator the writes opened
one sample edge earlier, when branch A's port register held the sample, and
the run passed.

========================= ===================== =====================================================
Bench                     Four-state result     First failure
========================= ===================== =====================================================
before, B a second leader 6 of 7 (sample_reset  ``branch B pop n=5200 head 1d9253 expected f81e52``,
                          failed, 4,392 errors) branch B one sample behind branch A from the restart
after, B a follower       7 of 7
========================= ===================== =====================================================

Each check was seen to fail on a bad input: a corrupted expected sample, a
FIFO whose sample side ignores the core reset, a P1 confirmation of 32
samples, an overflow flag that is not sticky and a pop spacing of 7 cycles.
With the present bench, four more bad inputs were run and failed as the
following table gives.

=========================================== =========================== ===================================================
Bad input                                   Runs failed                 First failure
=========================================== =========================== ===================================================
expected sample 100 corrupted               stream_case1, both          derotated sample 100, exit status 1
                                            simulators
overflow flag without its reset             stream_case1, core_reset,   unknown control output, ``overflow`` unknown
                                            sample_reset, four-state
writes opened 12 sample edges after the     stream_case1, core_reset,   pop n=0 is sample 1, because sample 0 was lost
synchronized stop ends                      sample_reset, Verilator
``sample_in_reset`` held low                sample_reset, four-state    ``sample_in_reset`` low during the reset
=========================================== =========================== ===================================================

The derotated samples of every stream run differ when the guard gain is 1 for
every angle or when the small range ends at 1/64 cycle, and those of
stream_case1 and stream_case3 when it ends at 1/16 cycle. A blanking of
one sample instead of four after a detection is not seen by any run, because
no hold or candidate forms in the samples after a P1 of these cases. The
checks of the earlier list were not repeated on the present bench.

In case 3 the model places the first P1 one sample late, as measured below.

``tb/unit/p1_position.py`` measures the P1 position error of the model over
60 seeds for each condition, on a P1 symbol between OFDM-like noise of the
same power. Its results are given in the following table.

====================== ============ ======= ===========================================
Offset (P1 spacings)   Added noise  RMS     Error in samples: cases
====================== ============ ======= ===========================================
0.0                    none         400     -2: 1, 0: 57, 1: 2
0.3                    none         400     0: 59, 2: 1
0.3                    20 dB SNR    400     0: 58, 1: 1, 2: 1
0.2                    none         1200    -1: 2, 0: 57, 3: 1
0.1                    none         150     -2: 2, -1: 3, 0: 51, 1: 4
0.3                    10 dB SNR    400     -2: 2, -1: 2, 0: 50, 1: 3, 2: 2, 4: 1
====================== ============ ======= ===========================================

The position is therefore exact in most but not every clean case. The 4-bit
delay line is the limit, because the quantization error of a matching pair can
exceed the mismatch of an unrelated pair of small samples, and at 150 rms most
codes are the two smallest levels.

Each unit was synthesized alone for the slow corner with the approved cell
list (``make synth-unit UNIT=...``), and ``dcf_cfo_cordic`` again after the
change of its loop gain. The figures of those runs are given in the following
table. The slack is the synthesis estimate with the layout estimate, before
placement. The delay-line macro counts as one cell.

============== ======== ========= ============== ==========
Unit           Cells    Registers Planned cells  Slack (ns)
============== ======== ========= ============== ==========
dcf_smp_fifo   484      257       600            +7.33
dcf_pacer      65       20        (in FIFO)      +4.91
dcf_p1_detect  4,585    847       2,800          +0.04
dcf_cfo_cordic 1,757    342       1,200          +0.008
dcf_nco_derot  3,725    1,018     2,600          +0.002
============== ======== ========= ============== ==========
