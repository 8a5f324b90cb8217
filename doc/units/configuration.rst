4.8 Configuration unit
----------------------

The configuration unit (``dcf_cfg``, instance ``u_cfg``) connects the block to
the L1 decoder. It decodes the packets that arrive on ``cfg_in``, keeps the
frame settings in pending registers until the next accepted P1, drives the
P1 threshold at once, and returns read responses and event packets on
``cfg_out``. The packet format, the register map with its reset values and
the event bits are given in section 5 of *Contrail-DCF interface*. This
section describes how the unit produces them.

4.8.1 Ports
^^^^^^^^^^^

The unit has no clock gate and no memory, so it takes neither ``scan_en`` nor
``test_mode``. Its ports are listed in the following table. The ``cfg_`` ports
are the top-level pins, connected with no logic in between.

=============== ===== ====== ==================================================
Port            Dir.  Width  Function
=============== ===== ====== ==================================================
clk             in    1      ``clk_core``
rst_n           in    1      synchronized core reset, active low
cfg_in_valid    in    1      packet word valid
cfg_in_ready    out   1      packet word ready, from a register
cfg_in_data     in    16     packet word
cfg_out_valid   out   1      status word valid, from a register
cfg_out_ready   in    1      status word ready, selects the skid stage
cfg_out_data    out   16     status word, from a register
p1_accept       in    1      pulse, a frame is started (from the framing units)
frame_cfg       out   21     applied configuration (``dcf_pkg::frame_cfg_t``)
p1_threshold    out   8      P1 detection threshold (section 4.5)
fifo_overflow_a in    1      level, sticky overflow of ``u_fifo_a``
fifo_overflow_b in    1      level, sticky overflow of ``u_fifo_b``
p1_found_a      in    1      pulse, P1 found on branch A
p1_found_b      in    1      pulse, P1 found on branch B
branch_missing  in    1      pulse, second branch had no P1 within 511 samples
fft_overrun     in    1      level, sticky FFT output overrun
void_symbol     in    1      pulse, a symbol was padded and tagged void
tag_missing     in    1      pulse, cells arrived with no tag
tag_overflow    in    1      level, sticky tag FIFO overflow
=============== ===== ====== ==================================================

4.8.2 Packet path
^^^^^^^^^^^^^^^^^

``cfg_in_valid`` and ``cfg_in_data`` are captured in registers at every edge,
with no logic in front, together with a copy of ``cfg_in_ready``. A captured
word counts only when both the captured valid and the captured ready are high,
and it is decoded in the following cycle. A word is a header unless it follows
a write header, in which case it is that write's data word.

A read header loads the value of the addressed register into a two-entry read
queue in its decode cycle. The response therefore holds the state after every
word taken before the read and before any word taken after it. The packet
builder takes a read response or an event packet when it is idle or while it
sends the last word of the previous packet, and sends the header and then the
data word. Two packets never interleave.

``cfg_in_ready`` is a register that is high when the read queue will be empty
after the current edge. Because it is set one edge before the words that it
admits are decoded, the queue needs two entries: one for the word in decode
and one for the word captured behind it. A stream of writes is taken at one
word a cycle. ``cfg_in_ready`` falls in the second cycle after a read header
is taken and stays low until the response has left the queue for the packet
builder.

The output is a two-entry skid stage: the output registers that drive
``cfg_out_valid`` and ``cfg_out_data``, and one skid register behind them.
The output word (``cfg_out_data``) loads through a clock gate of its own
(``u_word_gate``), whose enable is the only word-wide logic that
``cfg_out_ready`` reaches. The next values of ``cfg_out_valid`` and of the
skid valid flag are prepared from registers for ready high and for ready
low, and ``cfg_out_ready`` selects between them in the same cycle as the last
multiplexer ahead of those two registers. The builder pushes a word only when
the skid register is empty, and the skid word loads at every push, so
``cfg_out_ready`` reaches no other logic. The port budget leaves this path
2.72 ns before setup and OCV at 10 ns, and the gate enable is held to the
clock-gating check of the gate.

The latencies in the following table hold when ``cfg_out_ready`` is high and
the builder is idle. Cycle 0 is the cycle of the handshake or of the input
pulse.

================================================ ===========================
Step                                             First cycle of the result
================================================ ===========================
read header taken, response header on cfg_out    4
status input pulse, event header on cfg_out      3
threshold data word taken, new p1_threshold      2
p1_accept high, new frame_cfg                    1
================================================ ===========================

4.8.3 Applying a configuration
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Writes to ``MODE`` and ``SYMBOLS`` load the pending registers. In a cycle in
which ``p1_accept`` is high, the pending values are compared with
``frame_cfg``. If any field differs, ``frame_cfg`` takes the pending values at
the end of that cycle, its ``generation`` bit is inverted and the
``cfg_applied`` event is raised. If none differs, ``frame_cfg`` keeps its
value and its generation. The framing units read ``frame_cfg`` from the cycle
after ``p1_accept`` for the frame that this P1 starts. The FFT output unit
copies its FFT size and pilot pattern into the tag of every symbol of the
frame, and the cell path takes them from the tag (section 4.7.6), so a
later change of ``frame_cfg`` never reaches a symbol of an earlier frame.
The generation bit is read back in ``APPLIED_MODE`` and plays no part in the
data path.

A data word decoded in the same cycle as ``p1_accept`` becomes pending and is
applied at the following P1, because the comparison uses the pending values
held in that cycle. A packet that arrives during a frame therefore never
changes that frame. A write that restores the applied values before the next
P1 leaves the generation unchanged.

A write to ``THRESHOLD`` drives ``p1_threshold`` from the second cycle after
its data word is taken, without waiting for a P1, so that the detectors can be
tuned while they search.

4.8.4 Refused settings
^^^^^^^^^^^^^^^^^^^^^^

A ``MODE`` write is taken whole or not at all. It is refused when its guard
code is not served at its FFT size (section 1.1, code 7 included). Every
pilot pattern is served at every FFT size from release 3.0 on, PP1 in 8K
included, and the pattern is not held to the guards that the standard pairs
it with. A ``SYMBOLS`` write is refused when bits 11:0 are 0 or above 2,608,
which keeps every frame within the 2,624 chips of pn(l) (section 1.2). Bits
15:12 are ignored before the compare. A refused write leaves every
pending field as it was and raises ``cfg_refused``.

4.8.5 Status events
^^^^^^^^^^^^^^^^^^^

Each event sets its own bit in a pending-event register. Pulse inputs set
their bit in the cycle they are high. Level inputs (the sticky overflow flags)
set their bit in the cycle they rise, and a level that falls and rises again
is reported again. ``cfg_applied``, ``cfg_refused`` and ``bad_packet`` are
raised by the unit itself.

An event packet carries every pending bit and clears them when the builder
takes it. An event in that same cycle stays pending for the next packet, so
no event is lost. Events of one kind that occur while a packet waits merge
into one bit. While ``cfg_out_ready`` is low the bits accumulate, and the
packet that follows reports all of them together. When a read response and an
event packet both wait, the kind that was not sent last goes first, starting
with the read response after reset, so neither kind can hold the other off.

4.8.6 Reset
^^^^^^^^^^^

A core reset returns every register of the unit to its reset value, including
the pending and applied settings and ``p1_threshold``, with ``generation`` 0.
A write header whose data word has not arrived is forgotten, so the first
word after reset is a header. Queued responses, pending events and status
words in the skid stage are dropped. ``cfg_in_ready`` and ``cfg_out_valid``
are low during reset. ``cfg_in_ready`` rises at the first edge after the
release, so a word offered in the first cycle after the release is taken at
the second edge.

A reset of the sample domain alone does not reset this unit. Its effects
reach the unit only as status events (``void_symbol`` from the aligner, and
the overflow levels when they change).

4.8.7 Verification
^^^^^^^^^^^^^^^^^^

``model/config.py`` holds the packet helpers, the reset values and a cycle
model of the unit. The same file writes the unit testbench cases
(``tests/cases/cfg_unit_stimulus.mem`` and ``cfg_unit_expected.mem``). The
testbench ``tb/unit/dcf_cfg_tb.sv`` drives the stimulus cycle by cycle and
compares every output of the unit with the model in every cycle. It also
checks that a status word held against a low ``cfg_out_ready`` does not
change and that both ports are idle in reset. The cases are written by
``python3 model/config.py tests/cases``. The testbench is built with
``verilator --binary --timing --timescale 1ns/1ps --top-module dcf_cfg_tb
rtl/dcf_pkg.sv rtl/dcf_cfg.sv tb/unit/dcf_cfg_tb.sv`` and run from the project
root, where it finds its cases. Verilator 5.046 refuses the build without
the timescale.

The cases of commit 981b532 run 2,141 cycles. They read every address after
reset, write served and refused settings, write ``SYMBOLS`` at the limit
(2,608, taken), above it (2,609 and 4,095, refused) and with the upper bits
set (0xFA30, taken as 2,608) and read each back, apply settings at P1 (also
with a write and a P1 at the same edge), stall ``cfg_out`` while every kind
of event arrives, send random packets (bad opcodes and addresses included)
at five mixes of offered rate, ready rate and event rate, and reset the core
in mid-traffic and between a write header and its data word. The case writer also checks the model's
status stream at packet level, independently of timing: every packet is
whole, responses follow the reads in order, the writable registers read back
what was written or refused, and every event is reported by a packet that
arrives after it. The results are listed in the following table. The first
three rows use the cases of commit 981b532, and the others the cases before
it, which ran 2,131 cycles and gave 626 status words.

=============================================== ==============================
Run                                             Result
=============================================== ==============================
unit testbench, Verilator 5.046                 pass, 646 status words
unit testbench, four-state simulator            pass, 646 status words
RTL of the parent commit, refusing only 0       fails, 1,486 cycles differ
one expected word altered                       fails, 1 cycle differs
seven altered copies of the RTL                 each fails
two altered copies of the model                 packet-level check fails
=============================================== ==============================

The RTL of the parent commit takes the writes of 2,609 and 4,095, so its
read-back values and events differ from the model.

The altered RTL copies inverted the turn-taking of the builder, refused PP2
instead of PP1 in 8K, cleared events that arrived as a packet was taken,
let ``cfg_in_ready`` stay high with one read queued, fixed ``generation`` at
1, advanced the output registers only on ``cfg_out_ready``, and overwrote a
held status word. The queue assertion of the unit caught the ready change,
the port check of the testbench caught the overwrite, and the comparison with
the model caught the others.

The unit answers ``OFFSET_A`` and ``OFFSET_B`` since release 1.1, and its
cases run 2,249 cycles: read-back of both words with inputs that change in
every cycle, reads of addresses 8 and 15, and reads from the first cycle
after a core reset. ``make check-cfg-unit`` builds and runs the testbench on
``rtl/dcf_cfg.sv`` and passed on commit 9c21fcb. ``make check-cfg-unit-case``
runs it on a copy that also reads address 8, where 7 cycles differ from the
model. From release 3.0 on the cases write PP1 in 8K, which is
taken and read back, and then every guard that an FFT size does not serve,
with PP1 and with PP8, each refused. The cases of release 3.0 differ from
the unit of release 2.0 in 1,224 cycles, so that unit fails them, and two
altered copies of the unit that serve guard code 7 in 8K or GI 19/128 in 4K
fail them as well. The case after the core reset is weak at this level, since the unit
only selects its inputs and the 0 comes from the stimulus; the top-level
offset run reads the word after a core reset too.

A synthesis of the unit alone with the approved cell list at ss 1.60 V
100 C (``make synth-unit UNIT=dcf_cfg``), from the RTL before commit
981b532, gave 586 cells, 193 of them flip-flops, with 2.98 ns of estimated
slack. The equivalence check proved that netlist equal to that RTL. These
results were not renewed for commit 981b532, which adds the compare against
2,608. The plan estimated 1,800 cells for this unit, and nothing was added
to reach that size.

The cycle model and the RTL were written together, so a rule that both
misread would pass the comparison. The packet-level check covers ordering, read
values of the writable registers and event delivery, but not the values of
``APPLIED_MODE``, ``APPLIED_SYMBOLS`` and ``STATUS``, which only the cycle
model checks. The unit testbench is not one of the sign-off runs, so the
coverage and mutants of this unit count only what the top-level testbench
sends to it.
