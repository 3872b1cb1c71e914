=======================================
Slice bench, first integration (R3, R4)
=======================================

The eleven runs of tb/brx_slice_tb.sv were first run on the whole slice once
every unit was in. The bench checks each channel's decision words against
the model's cases word for word.

Symbol instants five samples late
=================================

Ten of eleven runs failed at the first 64QAM data word, and only
``impulse`` passed. Because ``impulse`` compares the bank outputs bit for bit,
the sample stream and the frame boundaries were right, and the fault lay in
timing. Fitting the front end's preamble symbols against the model put the
sampling instant 4.75 to 5.0 samples late on every channel of both widths.

The frame stamp is ``now_time`` latched when a frame's last pair leaves the
FIFO, less ``CAPTURE_LATENCY``. We had set 6 samples from the capture and
FIFO delay alone, but ``now_time`` itself lags the pins by two cycles, which
cancels most of it. With 1 sample every run decoded.

.. list-table::
   :header-rows: 1

   * - CAPTURE_LATENCY
     - Runs passing
   * - 6 (first value)
     - 1 of 11
   * - 11
     - 1 of 11
   * - 1
     - 10 of 11

The remaining failure was the workload's idle stretch, in which the bench
reads STATUS and found all four regional clocks still on. Two faults kept
them on. The bank streams while it is clocked, so it never reported idle,
and the scheduler's burst windows took 80 samples a symbol for every channel,
so a 2,048-symbol wide burst held its window open for 0.8 ms after it ended.
The scheduler now holds the bank at a frame boundary before stopping its
clock, and a window uses the channel's own symbol rate. After that all
eleven runs pass (``signoff --only lock,design,bench``: 17 of 17 items,
bench_msym_per_s 10.24).

The RTL as Yosys reads it
=========================

The mutant check simulates the RTL as Yosys reads it, and its first run with
no mutant on failed the workload: every data word came out nearly empty. We
swapped one unit at a time for its Yosys reading in the bench and found the
decision packer, then the tap store's window strobes. Both wrote a variable
part-select (``result[6*position +: 6]``, ``window_bytes[4*word +: 4]``) that
Yosys read differently from Verilator. Writing the positions against
constants fixed both, and the mutant check then ran to the end:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 380 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
         equivalent, 2 set aside)

The control set passed. Of the six survivors over all modules, the drop
toggle's synchronizer stuck at 1 (FIFO_OVERRUNS never counting) is now
caught: the workload run checks that FIFO_OVERRUNS grows by one word for
every two samples while the bank clock is stopped, and it fails with that
fault planted (``grew by 0 over 768 samples``). The others change only the
low bits of two FFT products, a burst length bit above 32,767 symbols, the
FIFO's preload of its output register (one cycle of latency), and the
scan-out gate, which is constant in func.

The length bit was then reached after all: the ``impulse`` run now grants
channel 2 a burst of 40,000 symbols and checks that its start word carries
39,968 payload symbols, which fails with that bit stuck (``start word
54071c20 ... expected 39968``). With it the check passes (run R6):

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught
   control: 70 % (at least 70), 14 of 20 caught

The four left over all modules change only the low bits of two FFT
products, the FIFO's preload of its output register and the scan-out gate,
and no short run reaches them through the decisions. The control set passes
with nothing to spare.

A later front end with hand-written Booth multipliers passed the bench but
failed the same Yosys reading by one bit of the first data word, so a
synthesized netlist would not have matched the bench. It was taken back out
and the earlier front end kept.

Not run
=======

Gate-level simulation, equivalence and the four-state reset check were not
run yet.

Tests for the surviving mutants
===============================

With all twelve runs passing, the mutant check passed with little to
spare and left nine survivors:

.. code-block:: text

   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

We planted each survivor by hand in a copy of the RTL, worked out from the
plan and the interface what a port could show of it, and added a check
inside an existing run. Every new check was run on its planted copy and on
the real RTL, which is unchanged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Fault
     - Outcome
   * - 1, sample_fifo
     - the read register is not loaded while the bank holds off
     - workload: ``frame 7 after the wake shows 16 stale pairs from the
       FIFO, expected 17 (two frames and one pair)``
   * - 3, fft_twiddle
     - one copy of a Booth digit of the twiddle of item 9 drops to zero
     - not caught
   * - 6, fft_sdf_stage
     - bit 4 of the second stage's sum adder stuck at 0
     - not caught
   * - 28, brx_scan_out_gate
     - scan_out[5] follows scan_mode alone
     - neighbours: ``scan_out is 7a after 4096 shift cycles of scan_in 5a``
   * - 94, lms_equalizer
     - end_pending_modem loads in every cycle except the one with burst_end
     - equivalent
   * - 97, fft_real_split
     - the real part of the partner stack pops one place short
     - reset_axi: ``channel 2 burst 0: got 93ccb7b2, expected 93cc377f``
   * - 101, csr_regs
     - SNAP_DATA 28 and 29 follow the live branch outputs
     - workload: ``the frame captured after the wake fits no stop of the
       bank with 17 stale pairs and zeros after them``
   * - 104, axi_lite_port
     - s_axi_wready stays high through a clk_axi reset
     - reset_axi: ``AXI port ready during the clk_axi reset (awready 0,
       wready 1, arready 0)``
   * - 110, lms_equalizer
     - channel 2 takes its modulation from the slot in every cycle except
       the start of a first symbol
     - equivalent under the grant rules

While the bank is stopped the FIFO holds 17 pairs, 16 in its store and one
in its read register, and the bank reads them first when its region opens
again. Without the preload the register stays empty, so only 16 are left.
No decision shows this, because the lead time covers the stale frames. The
workload run now opens the bank region after its idle stretch with a grant
of one symbol, once the ADC sends zeros, and takes a snapshot a few frames
after the wake (frame 7 in practice). That frame reaches back past the last
stale sample, so the bench can compute it from adc.hex and the working
coefficient set. It tries every stop of the bank near the idle stretch,
frames 3 to 10 after the wake, and 17 or 16 stale pairs, and passes only if
17 fits and 16 does not. The same snapshot catches survivor 101, whose
branches 28 and 29 no longer hold the captured frame.

Survivor 97 gives item 15 of the split the real part of Z_9 as its partner
in place of Z_1, which reaches bins 1 and 15 only. A burst on bin 15 alone
did not show it: with nothing in Z_9 the error is a change of gain and
phase (bin 15 came out at about 0.6 of its size), which the equalizer
trains out, and every word matched. The reset_axi case now adds a 64QAM
burst on bin 15 beside its narrow burst on bin 9, so that Z_9 carries a
signal, and the planted copy fails at the first data word. Bin 15 lies
above the DOCSIS band, but a channel may take any bin up to 16, and only
bins 1 and 15 reach this item.

The three clk_axi resets of reset_axi all came with an access pending, in
which case the port's readies are low anyway. A fourth reset with nothing
pending, a read in the first cycle after it, and a check that awready,
wready and arready are low from the fourth cycle of every clk_axi reset now
catch survivor 104.

In the RTL scan_out is scan_in gated by scan_mode, because the chains are
stitched after placement. At its end the neighbours run switches to shift
mode, runs scan_clk at 40 ns for 4,096 cycles with scan_in at 5a and then
a5, checks scan_out after each, and checks that it is low again once
scan_mode falls. 4,096 cycles are more than the longest chain of the final
netlist (2,159 flops at the first synthesis), so the check is sized for the
netlists too.

Survivor 94 is equivalent. end_pending_modem is read only in the end beat,
and that beat always comes in the cycle after burst_end. A symbol beat comes
exactly four cycles after the last step of its filter job, and the update
job that raises burst_end holds the multipliers for the four cycles before
it, so no symbol beat can delay the end beat. In the cycle before burst_end
step_channel already names the ending channel, so the register holds the
same modem either way. The axi_windows run now also sends nine grants of one
symbol on its spare channel and checks their start words, which are built
in the end beat. No run had a burst without payload before, but this check
catches none of the survivors.

Survivor 110 is equivalent as long as the grants keep the interface's guard
of five symbols. The slot's modulation changes only when the first symbol
of a new burst is captured, and that symbol waits at least one cycle for
its tap load before it starts, so the mutant takes the new modulation a few
cycles early. By then the channel's previous burst has long ended, and
nothing reads its modulation in between.

Survivors 3 and 6 stay. Survivor 3 moves item 9's product by 16 for every
1,024 of its operand sum, and survivor 6 takes 8 off a second-stage sum
whenever bit 4 of its adder is set. The bins then move by a unit or two,
far inside every decision distance, and the top-level bench sees no bin and
has no bit-exact model of the front end. The bank unit check compares the
bins with model/bank.py bit for bit and fails on both planted copies, but
sign-off counts only benches of the top:

.. code-block:: text

   bank_tb: cycle 2788: frame 7 bin 3 is 022c 000d, expected 022b 000e   (survivor 3)
   bank_tb: cycle 2776: frame 7 bin 0 is f960 0000, expected f961 0000   (survivor 6)

Afterwards (``signoff --only design,bench,coverage,mutants``, three threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants, all
     - 86.667 % (26 of 30)
     - 93.333 % (28 of 30)
   * - Mutants, control
     - 75 % (15 of 20)
     - 90 % (18 of 20)
   * - Coverage, lines and branches
     - not taken
     - 99.208 % and 98.387 %

The twelve runs now take 6.9 s of RTL simulation. The bench check failed
one item, ``clock/scan_clk: period_ns is null; the runs applied 40.0 ns``,
until design.json gave scan_clk its period of 40 ns; with it, bench passes
18 of 18. The scan stretch runs on the netlists only in sign-off's gatesim.

Short bursts lost
-----------------

The one-symbol grants showed that a channel loses bursts when its grants
come close together. On a wide channel the interface allows a one-symbol
grant every 24 ticks (one symbol and the guard of five). The slice accepts
and counts every such grant and reports none as late, but sends words for
only some of them:

.. list-table::
   :header-rows: 1

   * - Start to start (ticks)
     - Grants
     - Bursts with words
   * - 24
     - 22
     - 7
   * - 36
     - 14
     - 8
   * - 46
     - 11
     - 6
   * - 50
     - 10
     - 10
   * - 57
     - 9
     - 9

The front end keeps one current and one queued burst for each channel, and
bin_select marks a burst 640 samples ahead of its start. A third burst marked
before the current one has ended replaces the queued one. That happens
when two spacings are shorter than the mark lead, the front end's fixed
delay of 351.5 samples and the burst together, about 100 ticks for a burst
of one symbol. Neither the interface nor the plan states such a limit. The axi_windows run keeps its grants 57 ticks apart,
and no run tests the closer spacing yet, because it would fail.

Grants at the closest spacing
-----------------------------

The grants run now ends with short bursts on all four channels at the
closest spacing that the interface allows. Each channel gets twelve
one-symbol grants 24 ticks apart, bursts of 2, 3, 5, 8 and 13 symbols each
five symbols after the one before, a QPSK burst with 8 payload symbols, four
more one-symbol grants and a 16QAM burst with 12 payload symbols, 23 grants
in all. The channels start 2 ticks apart, so the grant queue is full for much
of the stretch. The model lists the start and end words of every burst and
the data words of the two longer ones. The stretch draws from its own random
generator, so the first 10,236 samples of the case and every word of its
earlier bursts are as before. The run also checks that every channel has at
least five one-symbol grants in a row at the closest spacing, and it fails
when it is asked for more than the twelve that the case has.

The stretch went into the grants run rather than a run of its own, because
the bench may have twelve runs at most and sign-off's design check counts
them (``bench/runs: 12 runs (at most 12)``).

On the RTL as it was, the run failed at the fifth one-symbol grant of
channel 0 (``signoff --only design,bench`` on a copy with the earlier front
end, in which all other runs passed):

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 31 s
         fail run/test=grants: BENCH FAIL channel 0 burst 7: got 40640000, expected start word 42640000 (expect_c0.hex word 38) (test grants, 172655.546 ns)

With the bench's stop on the first failure taken out, each channel sent
words for 11 of its 26 bursts, the three earlier ones and 8 of the 23 short
ones. The cause was the one found above. The front end's context kept one
burst in progress and one queued, and a third mark replaced the queued one.
A mark on the sample on which the current burst ended also started at once
and dropped the queued burst.

We made the queue deeper rather than narrowing the interface. Each channel's
context now queues four marked bursts behind the current one, the most that
the closest grants can put there, as derived in the plan ("Front-end burst
queue"). The oldest takes over on the sample that carries the last instant
of the burst before it, and a mark on that sample joins the queue behind the
others. A queued burst keeps its countdown in whole samples. Synthesized
alone, the front end gained 346 flops and 2,467 cells (buffers and ties
aside). With the depth forced to three in a copy, the grants run fails at the
same grant (``got 44640000``). With four it passes, and a monitor outside the
repository saw every channel's queue reach four entries.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - grants run
     - fails at channel 0, burst 7
     - passes
   * - Bursts with words, each channel of the grants run
     - 11 of 26
     - 26 of 26
   * - Runs passing
     - 11 of 12
     - 12 of 12

Not checked: a clk_adc reset while bursts are queued. The flush empties the
queue, so up to four marked bursts of a channel end without a word, and
BURSTS_BROKEN counts the channel once. No run resets the converter with
bursts queued. The flow has not been run on the new front end, so its timing
and the cell count of the whole slice with it are not known yet.

FFT survivors 3 and 6 at the top
--------------------------------

Survivor 3 is narrower than the table above puts it. In the netlist that the
mutant check simulates, only the 101 match of digit 3 is lost, in the copy of
the cosine digits that forms the upper half of each term. Of all twiddles
only item 9's cosine (946) has that window, so the turned item 9 is off by a
multiple of 64 in both parts whenever its operand sum lies outside -1024 to
-1. A planted copy of that form fails the bank unit check at the same place
as before (``cycle 2788: frame 7 bin 3``).

A silent input reaches neither survivor through the decisions. Both then put
the same error into odd bins in every frame, and the odd-frame sign turns it
into a sequence that alternates from frame to frame. The matched filter's
gain there is 0.006 on a wide channel and 0.016 on a narrow one, against
1.955 at zero frequency, so nothing reaches the symbols. A constant input of
-100 brings survivor 6 into bin 16 (-4 in every frame) but leaves item 9's
operand inside -1024 to -1, where survivor 3 does nothing.

The impulse run now ends with two bursts on bins that are exactly zero while
the bins around them are not. The bench writes a spare coefficient set with
one tap of 4096 per branch, so that each branch output is one sample, and
sends a 32-sample pattern from model/flat_bins.py. The pattern is worked out
backwards from the second stage's outputs. Item 8 cancels the twiddled item 9
in Z_1, with item 9 at 1207 + 1188j, and items 0 to 3 sum to zero, so bins 0,
1, 15 and 16 stay at zero in frames of both parities (the script checks this
with the bit-exact model, and fails when the items do not cancel). In odd
frames item 9 changes sign and so does its error, which the odd-frame sign
turns back, so the error keeps its sign from frame to frame and the matched
filter passes it. A snapshot of the one-tap set first confirms that the bank's
frames start where the bench expects them. A 64QAM burst with 40 payload
symbols then runs on bin 1 and on bin 16. With zeros through the whole front
end, every payload symbol must be decided at level index 4 on both axes, and
the tap entry must be written back unchanged.

Planted by hand in copies of the RTL, both survivors now fail the impulse
run, and the RTL itself passes:

.. code-block:: text

   impulse: BENCH FAIL flat bin 1: taps of modem 255 moved to ff9ff7ff9ff7ff9ff7ff9ff7ff9ff7ff9ff7ffaff7021407   (survivor 3)
   impulse: BENCH FAIL flat bin 16 on channel 3: word 1 is 9b596596, expected 9bdb6db6   (survivor 6)

Survivor 3 leaves the decisions as they are and moves the taps, so the check
of the entry is needed. The mutant check agrees (``signoff --only
lock,design,bench,coverage,mutants``, four threads, 11 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 641 s
         pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
         pass control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

   3,all,caught,test=impulse,"rtl/fft_twiddle.sv:64: the case match for '3'b101, 3'b110: ..."
   6,all,caught,test=impulse,"rtl/fft_sdf_stage.sv:195: bit 4 of '17'(partner_re) + 17'(sum_operand)' ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants, all
     - 93.333 % (28 of 30)
     - 100 % (30 of 30)
   * - Mutants, control
     - 90 % (18 of 20)
     - 80 % (16 of 20)
   * - Coverage, lines and branches
     - 99.208 % and 98.387 %
     - 99.214 % and 98.418 %
   * - RTL simulation of the twelve runs
     - 4.8 s
     - 5.4 s

The simulation time before is that of ``signoff --only lock,design,bench``
on the bench and RTL as they were, and the other figures before are those of
the table above.

The control draw changed with the front end's queue, because mutants are
drawn by structure. Two of its survivors are the earlier equivalents (now 93
and 107). Two are new and have no test yet:

- 108, lms_equalizer: a symbol that arrives in the cycle in which its
  channel's slot starts a job is dropped instead of taking the slot. A slot
  holds its symbol only until the symbol's filter job starts, which the
  interlock keeps well inside the 42.8 cycles to the channel's next symbol,
  so no run brings a symbol in at that moment.
- 110, fft32_real: ``middle_odd`` follows the parity of the newest frame in
  every cycle instead of taking it with the second stage's first item. By
  the pipeline's delays that gives a wrong parity only when the next frame
  enters before the third stage starts, which we expect only while the bank
  catches up after its region opens. Those frames are stale and fall within
  the lead time. This was not checked in simulation.

Survivors 108 and 110
---------------------

Survivor 108 is caught now, and the note on it above was wrong. It left out
the marker that a clk_adc reset adds to a burst. The front end takes the
marker from the channel's first sample after the flush, and that sample can
come one frame after the burst's first symbol. A burst's first symbol waits
in the equalizer's slot for its tap load, so the marker can arrive in the
very cycle in which the slot hands that symbol to its filter job. The RTL
lets the marker take the slot in that cycle. With ``job_free`` stuck at 0 in
that term the marker is dropped and counted in SLOT_OVERFLOWS, and the burst
never ends and sends no word at all. The term sits in the loop over channels,
and the draw mutates channel 2's copy of it.

The reset_adc run now ends with twelve such stretches, three on each channel.
The broken channel shares bin 8 with the next channel up, and the other two
channels are on bins 4 and 2, which leave the FFT just after it. A one-symbol
grant on the broken channel alone first makes it the last channel that bin
selection picked. In the frame of its first symbol it is then picked after
the other three, 12 cycles after its neighbour on bin 8. The neighbour's own
one-symbol burst starts with it, and its tap load and filter job hold the
first symbol in the slot for 9 cycles. The bench then switches the neighbour
off, so that the broken channel is picked first in the next frame, and resets
the converter so that this frame is flagged broken but still reaches bin
selection. The marker then comes exactly 9 cycles after the first symbol when
the two frames start 21 cycles apart, as three frames in five do.

Every step keeps to the interface. Two channels may name one bin, the
neighbour is switched off only after its one symbol has left bin selection,
and a converter reset may come at any time. The run checks the start and end
words of all three bursts of a stretch, the broken one with status 9 (broken,
taps not written back). BURSTS_BROKEN counts both channels of a stretch,
because both windows are still open at the flush, as the interface says.

A monitor outside the repository saw the marker meet the slot's start in all
twelve stretches. The stretch still hits with the switch-off anywhere from 22
to 34 samples after the frame of the first symbols and with the reset from 14
to 20 samples, and the bench uses 28 and 17. The first version broke channel 0
only. Its planted copies failed, but the first sign-off run of this change
still counted 108 as a survivor, because the mutated term is channel 2's.

.. list-table::
   :header-rows: 1

   * - Design simulated
     - reset_adc
   * - RTL as written
     - passes, 12 stretches
   * - RTL with 108 planted for channel 0, 1, 2 or 3
     - fails at the first stretch on that channel, for channel 2
       ``marker stretch 2: channel 2 sent 2 words, expected 4``
   * - sign-off's mutated netlist, ``+signoff_mutant=108``
     - fails at stretch 2 with the same message

Survivor 110 is equivalent under the plan's lead-time rule. With the
condition stuck at 1, ``middle_odd`` takes the parity of the newest frame in
every cycle. A frame's item 0 reaches the third stage 22 cycles after it
entered, so the parity goes wrong only when the next frame entered at most 20
cycles after it. Frames come 21 or 22 cycles apart, and 17 or 18 only while
the bank works off the FIFO after its region opens again. That happens in the
first six or seven frames after a wake, and their odd bins then change sign.
Every enabled channel receives those bins, but within the rule no symbol uses
them. Up to the tenth frame after a wake, the bank's frames still hold samples
from before the stop, and the plan requires the lead time to keep every symbol
clear of them. A symbol depends on 35 bin samples of its channel in a row
(the matched filter and the interpolator), so one that reaches back into the
first seven frames also reaches frames 8 to 10.

We drove the case in a copy of the bench outside the repository. After the
workload run's wake check, the ADC sends a tone on bin 3 (a 32-sample pattern
of amplitude 900), the bank region closes, and a 64QAM grant of 72 symbols on
bin 3 arrives 2 ticks before it is due, with LEAD set between 12 and 128
ticks. In the mutant, bin 3 of the first seven frames after the wake changes
sign (1678 to -1678 in the first). The table compares the decision words and
the written-back entry.

.. list-table::
   :header-rows: 1

   * - LEAD (ticks)
     - Oldest frame after the wake that the first symbol uses
     - RTL output as at 128 ticks
     - Mutant output as the RTL's
   * - 128
     - 68
     - yes
     - yes
   * - 34
     - 8
     - yes
     - yes
   * - 32
     - 7
     - yes
     - no
   * - 28
     - 5
     - no
     - no
   * - 12 to 24
     - 2 or earlier
     - no
     - no

The mutant changes the output only once the first symbol reaches back into
the frames of the catch-up, at 32 ticks and below. The RTL's first symbols
then already use samples from before the stop, which the rule excludes, and
the rule needs about 39 ticks here (frame 11 onwards). The cases use 128. A
grant that arrives inside its lead time is the same case. Neither the
interface nor the model says what such a burst decodes, so no check can judge
it, and we record 110 as equivalent under the lead rule, as 93 and 107 are
under the grant rules. With 110 planted, all twelve runs pass.

After the change (``signoff --only lock,design,bench,coverage,mutants``,
four threads, 12 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 724 s
         pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
         pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

   108,control,caught,test=reset_adc,"rtl/lms_equalizer.sv:211: u_eq.job_free stuck at 0 ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants, all
     - 100 % (30 of 30)
     - 100 % (30 of 30)
   * - Mutants, control
     - 80 % (16 of 20)
     - 85 % (17 of 20)
   * - Coverage, lines and branches
     - 99.214 % and 98.418 %
     - 99.214 % and 98.418 %
   * - RTL simulation of the twelve runs
     - 5.4 s
     - 6.6 s

The control survivors are 93, 107 and 110, all recorded as equivalent. Gate
simulation of the new stretches on the netlists was not run. The stretches
pass whether or not the marker meets the slot's start, so only the mutant
check shows that they still hit it. A change of latency in bin selection, the
front end or the equalizer can move them off that cycle without any run
failing. The interface says that a burst broken by a converter reset delivers
one more payload symbol in a data word. A burst broken in its preamble, as
here, sends its start and end words only.

Survivors 93, 107 and 110
-------------------------

The mutant check above passed with three control survivors, all recorded as
equivalent. We worked each one through the RTL again. Survivor 107 is not
equivalent, and the silent_grant run now catches it. The other two remain,
for the reasons below.

.. code-block:: text

   pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   note: survivor 107 (control): rtl/lms_equalizer.sv:957: the value after 'if (start_now[c]) begin' inverted, in the logic of u_eq.context_modulation

Survivor 107 inverts the write enable of channel 2's ``context_modulation``,
so the register takes the slot's modulation in every cycle except the start
of a first symbol. It differs from the RTL only between the capture of a
burst's first symbol in the slot and the start of that symbol, and only
matters if the previous burst of the channel still reads its modulation
then. The earlier note relied on the guard of five symbols to keep the two
bursts apart. That holds for the instants as granted, but the timing loop
moves every instant by up to four samples a symbol and nothing bounds the
sum. The plan's "Front-end burst queue" assumes that a last instant never
comes 208 samples late. A carrier on the channel's bin, amplitude-modulated
at 1.2 MHz, pulls the loop at timing gain 0 by about 2.7 samples a symbol,
and over 127 symbols the last instant moves about 350 samples late. A
one-symbol burst granted at the guard then takes over on that instant with
its countdown already spent, and its first symbol reaches the equalizer 21
or 22 cycles after the last symbol of the burst before. When both bursts
are all preamble, the first one's start word is built in its end beat from
``context_modulation``. With the other three channels' last symbols in the
same frame, its last update waits behind their jobs, and the end beat comes
3 or 4 cycles after the new symbol has entered the slot. The mutant then
puts the second burst's modulation into the first burst's start word.

The silent_grant run now ends with 16 such stretches, after its silent
grants are judged. PREAMBLE is set to 127 symbols and the timing gain in
LOOPS to 0. All four channels take the interferer's bin (3, 6, 9 and 12 in
turn) and a 127-symbol grant at the same start, and one channel in turn
also gets a one-symbol grant five symbols after its burst ends, with QPSK
and 64QAM swapped every four stretches. The bench computes the interferer
itself, a 256-sample period, so no case file changed. Each stretch checks
every start and end word against the interface. A burst with no payload
symbols has zero payload symbols granted and delivered, and its end status
is 0, because no payload symbol adds to the write-back sum. The run also
fails when the one-symbol burst's start word comes more than 100 cycles
after the first end word, since the stretch then no longer slips. Every
step keeps to the interface: the grants keep the guard, several channels
may share a bin, and every register value is allowed.

Survivor 93 is equivalent. ``end_pending_modem`` reaches the MAC only in
the start word of a burst without payload, built in the end beat, and the
end beat always comes in the cycle after ``burst_end``. A symbol beat in that
cycle would need a filter job whose last step comes two cycles before the
last step of the update job that raises ``burst_end``, and the job stage
runs one job of four steps at a time. In
the cycle before ``burst_end``, ``step_channel`` holds the ending channel
(step 2 of the same update), and that channel's modem cannot change while
it is busy. The register therefore holds the same modem whenever it is
read, whatever the front end does.

Survivor 110 is equivalent under the plan's lead-time rule, as recorded
above, with one exception that no check can use. With a probe outside the
repository we saw the parity go wrong in six frames after every wake, 17
cycles apart, and nowhere else in the twelve runs. The exception is a burst
whose instants slip past its scheduler window, which closes at
``start + SPS * length + 1024`` samples. A 300-symbol grant on the same
interferer, with nothing else near, keeps its channel waiting for samples
after the bank has stopped, with STATUS at 0xE, until an unrelated grant
opens the bank again. Its remaining symbols then come from the catch-up
frames, where the mutant acts, but they carry the interferer, whose
decisions the interface does not determine. No run covers this stall,
because the RTL holds such a burst's end word until another grant arrives.

Each check was run on hand-planted copies of the RTL and on the RTL itself:

.. list-table::
   :header-rows: 1

   * - Design simulated
     - Earlier bench
     - Bench with the slip stretches
   * - RTL as written
     - 12 of 12 pass
     - 12 of 12 pass
   * - 107 planted on channel 0, 1, 2 or 3
     - 12 of 12 pass
     - silent_grant fails at the stretch of that channel
   * - 93 planted
     - 12 of 12 pass
     - 12 of 12 pass
   * - 110 planted
     - 12 of 12 pass
     - 12 of 12 pass

.. code-block:: text

   silent_grant: BENCH FAIL slip stretch 2: channel 2 word 0 is 54ff0000, expected 50ff0000   (107 on channel 2)

The mutated netlist of the mutant check fails with the same line. After the
change (``signoff --only lock,design,bench,coverage,mutants``, three
threads, 14 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 867 s
         pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
         pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

   107,control,caught,test=silent_grant,"rtl/lms_equalizer.sv:957: the value after 'if (start_now[c]) begin' inverted, ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants, all
     - 100 % (30 of 30)
     - 100 % (30 of 30)
   * - Mutants, control
     - 85 % (17 of 20)
     - 90 % (18 of 20)
   * - Coverage, lines and branches
     - 99.214 % and 98.418 %
     - 99.379 % and 98.757 %
   * - CPU time of the twelve runs
     - 9.4 s
     - 10.9 s
   * - CPU time of silent_grant
     - 0.28 s
     - 2.4 s

The figures before are those of the last table, except the CPU times, which
come from ``signoff --only design,bench`` on the bench as it was. We did not
repeat the mutant or coverage check on the earlier bench.

Not checked: gate simulation of the new stretches. The end beat comes 3 or 4
cycles after the new symbol, where 2 are needed, so a cycle or two of added
latency in the equalizer could take the stretches off the mutant without a
run failing. The 100-cycle check only shows that the bursts still slip. The
slip also breaks the plan's reasoning for a front-end queue of four, since a
burst that ends 208 samples late can leave a fifth marked burst with no
place, but no run sends close grants behind a slipping burst.
