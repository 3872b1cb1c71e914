==========================
Muchalat-BRX slice: plan
==========================

``brx_slice`` is one slice of a four-channel DOCSIS upstream burst receiver.
It takes one return port's 12-bit samples at 102.4 Msps, splits 5 to 42 MHz
into 3.2 MHz bins with a 32-branch polyphase filter bank and one real FFT,
demodulates up to ``CHANNELS`` bursts at a time, and hands hard decisions to
the MAC. It is one flat level on IHP SG13G2 with nine kit SRAMs, clocked at
137 MHz. This document is the specification. Ports, registers and word
formats are in the interface specification, and pins, supplies and what
chip integration must provide are in the integration notes.

The filter bank and FFT follow "A Programmable, Flexible Headend for
Interactive CATV Networks", sections V.B and V.C: the CMTS puts carriers on
a uniform grid, so one FFT after a block-windowing filter bank serves every
channel.

Time base
=========

All burst timing is kept in ADC samples. The MAC's timestamp counts at
10.24 MHz, which is exactly ten samples a tick. The scheduler keeps the
slice time ``now_time`` (24 bits, wrapping) as

``now_time = 10 * mac_ts_value + fraction``

where ``fraction`` is the number of clk_core cycles since the last
``mac_ts_tick`` times 0.75, rounded down and held at 9. A grant's start time
in ticks becomes ``10 * start`` in slice time. All comparisons of slice
times are done on the wrapped difference as a signed 24-bit number, so only
the low 24 bits of the timestamp and of a grant's start are used.

The pins are registered before use, and a timestamp or tick present at a
rising edge shows in ``now_time`` from the second edge after it. Nothing on
this path is reset, because the timestamp keeps running through a core
reset and the slice time must stay right across one.

A frame is 16 new samples. When the last sample pair of a frame leaves the
sample FIFO, the bank latches ``now_time``. The frame time is that stamp less
``CAPTURE_LATENCY`` (1 sample), and it is the pin time of the frame's newest
sample. Because the bank drains the FIFO faster than it fills, the stamp is
accurate to about one sample, which is 0.025 symbol at 2.56 Msym/s. The frame
time travels with the branch outputs, the bins and each channel's bin sample.

``CAPTURE_LATENCY`` nets the delay through the ADC capture and the FIFO
against the two-cycle lag of ``now_time`` behind the timestamp pins. We first
took 6 samples, the capture and FIFO delay alone. With that value the symbol
instants of the model's cases fell about 5 samples late in the bench and the
64QAM bursts failed. We then set it to 1, which puts the instants of every
case on time.

This fixes the phase of the timestamp against the converter's samples. The
sample at the adc pins at the first clk_core edge at which the pins show
``mac_ts_value = T``, with ``mac_ts_tick`` high, has pin time ``10T``. The
testbench changes mac_ts_value on the first clk_core edge after the clk_adc
edge that puts sample ``10T`` on the pins, so the slice registers ``T`` one
edge later, with sample ``10T`` or ``10T + 1`` at the pins.

The timing loop pulls the instants in during the preamble, so bursts are
decoded within a little of this phase. We measured how little by moving the
testbench's timestamp against its samples in the modulations run, which
plays levels_edge after its own case. Every payload symbol was right with
mac_ts_value changing up to 2 samples earlier or 1.25 samples later than
usual. At 2.25 samples earlier and at 1.5 samples later the first wrong
symbols appeared, in the 64QAM burst at -3 dB, and at 3 samples either way
whole 64QAM bursts failed. The MAC must therefore hold the phase above
within one sample (9.8 ns).

DOCSIS upstream symbol clocks are locked to the timestamp, so a symbol of a
burst that starts at slice time ``S`` arrives at the pins at
``S + k * SPS`` where ``SPS`` is 40 samples (2.56 Msym/s, wide channel) or 80
samples (1.28 Msym/s, narrow channel). The timing loop only tracks the
residual, which is the ranging error and the stamp error.

Data path
=========

ADC capture and sample FIFO
---------------------------

``adc_capture`` registers ``adc_data`` (two's complement) and ``adc_valid``
at the pins on clk_adc and packs two valid samples into one 24-bit word, the
older sample in bits 11:0. The first valid sample after a clk_adc reset is
the older half. This is the sample at the third rising edge of clk_adc at
which rst_adc_n is high, or the fourth when the release comes too close to
an edge for the synchronizer. A cycle with ``adc_valid`` low adds nothing, and the pairing
goes on with the next valid sample.

``sample_fifo`` holds 16 words with Gray pointers, and its read data
register holds one more. When the FIFO is full a word is dropped and
``overrun`` pulses (in clk_core) once for every dropped word, which is the
normal state while the bank region is stopped. A drop whose pulse reaches
clk_core while ``adc_flush`` is high is not counted.

``adc_flush`` is a clk_core signal on the ungated clock. It is high while the
core is in reset, and while the write side is in reset as seen through a
synchronizer in clk_core, and it stays high for 12 core cycles after the
later of the two ends. The write side is reset by a clk_adc reset and also by
a clk_core reset, which reaches it through a synchronizer in clk_adc. The
tail covers the write side leaving its reset up to about nine core cycles
after a core reset ends. While ``adc_flush`` is high the read pointer
follows the synchronized write pointer, so the FIFO stays empty until both
sides agree, and no word is read.

Filter bank
-----------

The prototype has 128 taps ``h[0..127]`` (16-bit signed, Q1.15). Sample
``x[n]`` is the n-th sample since the ring was last reset or flushed. Frame
``m`` holds samples ``16m`` to ``16m+15`` and its newest sample is
``N = 16m + 15``. For each branch ``b`` (0 to 31) the bank computes

``acc_b = sum over t = 0..3 of h[b + 32t] * x[N - b - 32t]``

in 30 bits, and the branch output is ``v_b = (acc_b + 2048) >>> 12``, an
18-bit signed value (no saturation is needed). Frames 0 to 6 after a reset
or flush also read samples from before it, so their outputs, and a snapshot
of them, are not defined.

The ring holds 2048 samples in ``u_ring0`` to ``u_ring3``. Sample ``n`` is in
SRAM ``(n / 32) mod 4`` at word ``16 * ((n / 128) mod 16) + (n / 2) mod 16``.
A word holds the even sample in bits 11:0 and the odd one in bits 27:16, and
bits 15:12 and 31:28 are written as zero. Port B writes one word a sample
pair. Port A reads. In cycle ``r`` of a frame (``r = 0..15``) the bank reads
the four tap columns of branch pair ``(2r, 2r+1)``. Because ``N - 2r`` is
odd, both samples of a tap column lie in one word, and the even branch takes
the odd sample. The four reads of a cycle lie 32 samples apart and so always
fall in four different SRAMs. The SRAM that serves tap ``t`` of branch ``b``
is chosen on every read from ``((N - b - 32t) / 32) mod 4``, and the
coefficient fields are rotated to match, because in every second frame a tap
column spans two 32-sample blocks. The ring holds 16 prototype lengths, so a
write never lands on a sample that the current frame still reads.

The coefficients are in ``u_coef0`` (even branches) and ``u_coef1`` (odd
branches). Branch ``b`` of set ``s`` is at address ``16s + b/2``, with tap
``t`` (``h[b + 32t]``) in bits ``16t+15:16t``. ``coef_set`` selects the set.
It is taken when a frame starts, so a change applies from the next whole
frame.

A frame starts reading once its eighth pair is in the ring and the previous
frame's 16 reads are done, so frames start at least 17 cycles apart. The
coefficient SRAMs are free in every cycle in which no frame is read, at
least one a frame, and a register access uses one of those cycles. A flush
restarts the sample count at zero and drops a frame that has not started.
While ``hold`` is high the bank takes no sample pair that would begin a new
frame, so it stops between frames and drains to idle.

Every SRAM output goes straight into a flop in its wrapper, so read data is
available in the second cycle after the request.

FFT
---

Bin ``k`` (0 to 16) of frame ``m`` is

``Y_k = (-1)^(k m) * sum over b of v_b * exp(+j 2 pi k b / 32)``

which is the signal around ``k * 3.2 MHz`` moved to zero frequency, with the
alternating sign that the 16-sample frame advance leaves removed (the
odd-frame sign correction). The frame number ``m`` counts from the last reset
or flush, like the sample number. ``fft32_real`` computes it with a 16-point
complex radix-2^2 single-path delay feedback pipeline on
``z_r = v_2r + j v_2r+1``, one input a cycle, and the real split. Its output
is ``Y_k / 32`` in 16-bit signed parts, at most one bin a cycle with its
index, together with the frame time. The scaling is done in these steps.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Rounding
   * - Entry
     - both parts of ``z_r`` clamped to +-23170
     - none
   * - Stage 1 (delay 8)
     - butterfly, both outputs halved
     - ``(x + 1) >> 1``
   * - Stage 2 (delay 4)
     - last quarter of each block times +j, butterfly, halved
     - ``(x + 1) >> 1``
   * - Twiddle
     - item ``8 k1 + 4 k2 + n3`` times ``exp(+j 2 pi n3 (k1 + 2 k2) / 16)``,
       Q1.10
     - ``(x + 512) >> 10``
   * - Stage 3 (delay 2)
     - butterfly, halved
     - ``(x + 1) >> 1``
   * - Stage 4 (delay 1)
     - last quarter times +j, butterfly, halved
     - ``(x + 1) >> 1``
   * - Real split
     - ``Y_k / 32 = (A + C_k B) / 4`` with ``A = Z_k + conj(Z_16-k)``,
       ``B = Z_k - conj(Z_16-k)``, ``C_k = -j exp(+j pi k / 16)``, Q1.10
     - one step, ``(x + 2^11) >> 12``, then negated for odd ``k`` in odd
       frames

After stage 4 the pipeline holds ``Z_k / 16`` in bit-reversed order, so the
bins of a frame leave in the order 0, 16, 8, 12, 4, 6, 10, 14, 2, 3, 13, 11,
5, 7, 9, 15, 1. Bin 0 always comes first, and the frame time is taken with it.
The units after the FFT use only the index, so the order is not a rule for
them. The prototype's taps sum to 15.0, so a tone at a bin centre leaves the
FFT at 1.875 times its complex envelope, and a full-scale tone gives 3840.
Saturation is reached only with a coefficient set far above that gain.

Bin selection
-------------

Each channel ``c`` has a configured bin, width and enable. ``bin_select``
takes each enabled channel's bin once a frame and passes it on with the
channel number and the frame time, so each enabled channel sees a
continuous 6.4 Msps stream. Two channels may name the same bin. Each
channel's bin is caught in a holding register, and the full registers are
passed on in round-robin order, one sample at most every four cycles, which
is the rate the front end takes. A frame of 21.4 cycles therefore serves up
to five channels. With five channels a bin can be overwritten before it is
passed on when frames come less than 20 cycles apart, which happens only
while the bank catches up after its region opens.

The scheduler hands each channel one burst at a time through a slot.
``bin_select`` holds one pending burst per channel, takes it from the slot
(which frees the slot), and marks the first sample of that channel whose
time is at or after ``start - MARK_LEAD`` (640 samples, 16 symbols at
2.56 Msym/s) with ``sel_first`` and the burst description. The mark is how a
burst boundary moves with the data: the samples of a grant's start time are
still 3 to 4 us from the equalizer when the timestamp reaches it. A pending
burst whose mark time has already passed is marked on the channel's next
sample.

When a clk_adc reset flushes the FIFO, every channel that was enabled at any
time during the flush gets ``sel_broken`` on its first sample picked after
the flush ends. The flag breaks the channel's burst in progress and every
burst queued behind it in the front end. While the flush lasts, bin selection compares
``now_time`` with the mark time of each pending burst. A pending burst whose
mark time passes while the FIFO is flushed is marked broken
(``sel_first_broken``) and is broken as well: it sends its start word and its
end word only, with status bits 0 and 3. A burst still in the scheduler's
slot behind it, and a burst whose mark time comes after the flush has ended,
is marked as usual, also on the first sample after the flush. It runs if
its first instant is still ahead and is cut as late if not (front end,
below). The flag of a finished flush is kept apart from
that of a flush in progress. Samples picked during a flush were converted
before it and carry no flag of their own, but the first sample picked after
a flush still takes that flush's flag when a later flush is already in
progress.

Front end
---------

``chan_frontend`` keeps one context per channel and processes one bin sample
every four cycles at most. For each sample it runs:

- the root-raised-cosine matched filter (alpha 0.25) at the bin rate, with
  one 33-tap coefficient set for each width (2.5 and 5 samples per symbol);
- the Farrow cubic interpolator, which produces the on-time and the
  mid-symbol interpolants of every symbol whose instant falls in the sample;
- the carrier derotator with a per-channel NCO;
- the Gardner timing error on the interpolants, which moves the channel's
  timing offset.

The RRC runs ahead of any rate change. A 128-tap prototype leaves the inner
half of each neighbouring channel in the bin output, and an interpolator run
first folds it into the band. The RRC length is set by the reference model
so that 64QAM keeps 30 dB of MER on both widths with equal-density channels
in both neighbouring bins. At 33 taps the model's check (model/check_mer.py,
ten symbol phases for each width, no noise beyond the converter's
quantization, LOOPS 0x5465 with the main tap alone for the first 16
symbols, as the RTL runs) gives a worst case of 35.6 dB at 3.2 MHz and
36.4 dB at 1.6 MHz, with no symbol errors. The coefficients (Q1.15, DC gain 1.955 for
both sets) are generated by the reference model into the RRC package.

Bins are limited to 13 bits as they enter, which clips nothing that the
converter can deliver. The RRC output is rounded from Q1.15 and limited to
14 bits, the interpolant to 13 bits, and the symbol to 12 bits.

From the burst start ``S`` the front end produces exactly ``length`` symbols
at ``S + k * SPS`` plus the fixed delay of the bank, the RRC and the
interpolator, plus the channel's timing offset. The fixed delay is
351.5 samples: 63.5 for the bank, 256 for the RRC (16 bin samples), and 32
because the interpolant lies between the third and second newest RRC
outputs. For each channel a countdown in 1/256 sample holds the time from the
newest bin sample to the next interpolation instant. Every bin sample takes
16 samples off it, and a sample with less than 16 samples left carries an
instant at the fraction ``mu`` (10 bits of a bin sample). Instants alternate
on-time and mid-symbol, half a symbol apart, starting on-time. A marked
sample starts the countdown at ``S - t + 351.5`` samples plus 2/256, where
``t`` is the sample's frame time, so that the truncation of ``mu`` rounds.
On time, a mark therefore finds the first instant about 990 samples ahead.
A burst marked, or taking over from the queue, with its first instant
already behind that sample (a negative countdown) does not run late. It is
broken on the channel's next sample, as a flush breaks a burst (below), and
sends its start word and its end word only, with status bits 0 and 3. Only
a mark delayed by some 990 samples, as after a long stop of the samples,
meets a negative countdown.

Each channel's context holds the burst in progress and a queue of up to four
marked bursts behind it, oldest first. A mark starts its burst at once only
on a channel with no burst in progress or queued, and otherwise joins the
queue. The oldest queued burst takes over on the sample that carries the
last instant of the burst before it, or on the sample on which that burst
is cut as late, with its countdown as if it had been marked on that sample, and a mark on that same sample joins
the queue behind the others. The depth is derived from the closest grants
that the interface allows, under "Front-end burst queue" below. A mark that
finds the queue full is dropped without a word, which only grants closer than
the interface allows can cause.

The first ``preamble_len`` symbols are the preamble: QPSK symbols from the
PRBS ``x^7 + x^6 + 1`` seeded with ``preamble_seed`` at the burst start, two
bits a symbol, the first for I. The register shifts left, and each new
bit, bit 6 xor bit 5, enters at bit 0 and is also the output bit. The
preamble symbols are flagged ``sym_train`` with their
reference ``sym_ref``. The last symbol is flagged ``sym_last``. The
preamble length and seed are taken from the registers when the burst starts
in the front end. A new modem's entry starts with the main tap at 1.0 (1024)
and the others at zero, and the LMS and the carrier loop train on the
preamble (32 symbols by default).

A channel at the nominal input level has an RMS of 160 LSB at the pins
(about -22 dBFS). The RRC gain puts such a burst at an RMS of 829.6 at the
front end's output, which is the RMS of the 64QAM grid (``128 * sqrt(42)``).
The reference model sends the preamble on the scale of the payload's grid,
so with a 64QAM payload the preamble lands on +-512.

The pipeline has these delays, counted from the cycle in which
``sel_valid`` is high for the bin sample that carries the instant.

.. list-table::
   :header-rows: 1

   * - Result
     - Cycles after ``sel_valid``
   * - Instant record with ``mu``
     - 2
   * - Matched-filter output
     - 8
   * - Interpolant
     - 11
   * - Timing step written back
     - 17 (15 up to release 1.0)
   * - Slip updated (from release 1.1)
     - 18
   * - Symbol (``sym_valid``)
     - 15

The front end's share of the slice is in the size table below.

The NCO keeps a phase and a frequency for each channel in 1/65536 turn, both
set to zero at a burst's first symbol. Each on-time interpolant is turned by
minus the phase, rounded to 1/1024 turn and looked up in a table of
``round(2048 sin)`` that covers the whole turn with its sign, and the
product is rounded back by 11 bits and limited to 12 bits. The table is
built at elaboration from its first quarter. Each phase register holds the
phase plus the rounding half (32), so that the rounding is a bit select and
the lookup has no adder in front of it. A phase of zero is stored as 32. The
frequency is added to the phase after every on-time symbol. The equalizer's
carrier error ``c`` moves the phase by ``(c << 8) >>> carrier_gain`` plus
``(c << 8) >>> (carrier_gain + 6)``, and adds the second term to the
frequency. With QPSK points at +-512 a symbol 15 degrees off gives ``c`` of
about 265, which moves the phase by about 5.9 degrees at ``carrier_gain`` 6.

The NCO reads the channel's phase when the interpolant arrives, 4 cycles
before the symbol leaves, and a carrier error moves the phase in the cycle
after ``car_valid``. The error of one symbol therefore acts on the
channel's next symbol only if ``car_valid`` is high at least 5 cycles
before that symbol's ``sym_valid``. Otherwise it acts one symbol later. The
reference model applies every error to the next symbol. In the eleven bench
runs at RTL freeze the equalizer returned each error 13 to 21 cycles after its symbol, and
at least 22 cycles before the channel's next one.

The Gardner error ``e = Re{(y_k - y_k-1) conj(y_k-1/2)}`` is taken on the
interpolants before derotation, for every on-time symbol except a burst's
first and last. The step ``-((e + 2^(9 + timing_gain)) >>> (10 +
timing_gain))``, the error shifted with rounding and limited to +-1023
(1/256 sample), is added to the countdown before the next on-time instant.

Each channel also keeps its slip, the sum of the steps of the burst in
progress, which its first on-time interpolant clears. A step that would take
the slip past 16 samples either way (4096 in 1/256 sample) is cut so that
the slip stops at the limit, and then only steps back toward zero move the
instants. A burst's instants therefore never lie more than 16 samples from
where its grant puts them, except a burst that starts on a sample that
a converter flush broke while the last step of the burst before it was in
flight: that step can move it by up to 4 samples more (design review,
RV15). A modem that ranging has placed needs far less
(the model's cases and its acquisition check offset bursts by at most 0.4
sample). A loop that has moved further has lost the burst, whose decisions
then mean nothing, but the burst still ends on time with its end word.
Without the limit, a carrier on the channel's bin amplitude-modulated at
1.2 MHz pulls the loop about 2.7 samples a symbol, and a 127-symbol burst
ended about 350 samples late (design review, RV6 and RV7).

The rounding and the slip lengthen the step's logic, so release 1.1 gives
it two more cycles. In the cycle after the products the detector forms
``2^(9 + timing_gain) - 1 - e``, whose floor after the shift by ``10 +
timing_gain`` is the rounded step with its sign already turned, and takes
the channel's slip and ``timing_gain``, which travels with the step, so
that a LOOPS write takes effect from the next step formed after it. The
next cycle shifts the step and works out the room between the slip and the
limit on each side, capped at 1023, and the last cycle only holds the step
within that room. A core reset clears the stages' valid bits with the
rest. The step then reaches the schedule 17 cycles after ``sel_valid``,
two cycles later than in release 1.0, and the slip is updated 18 cycles
after it. A step must reach the countdown before the channel's sample that
can carry the next on-time instant. That sample comes at least two of the
channel's samples after the on-time instant on a wide channel (mid-symbol
to on-time is at least 20 - 4 samples) and four on a narrow one. Frames
start at least 17 cycles apart, and a channel's place in a frame can move
up by at most (CHANNELS - 1) x 4 cycles when other channels are switched
off, 12 at four channels, so that sample comes at least 22 cycles after
the on-time instant's, and the extra cycles change no instant of a running
burst. The schedule adds the step in the first cycle at or after its
arrival in which the countdown heads to an on-time instant. The slip is
read by the channel's next step in that step's 15th cycle, 37 cycles or
more after the on-time instant's ``sel_valid``, well after the update. A
step still in flight when its burst ends is not dropped, and a burst that
takes over in the same cycle takes it (design review, RV15). A single
cycle for the shift and the limits met the clock at synthesis, but on the
routed block, where the new cells sit in the room that release 1.0's cells
leave, it missed by far (release 1.1 record, "Timing"). The change costs
138 flops at four channels (56 of slip, 82 of the extra cycles), and
release 1.1 makes it as an ECO on the routed block.

If a sample carrying ``sel_broken`` reaches a channel with a burst in
progress, that burst ends at once with one more symbol, flagged broken and
last (and first if no symbol has left yet). It is interpolated at
``mu = 0`` and means nothing. A burst cut as late ends the same way on the
channel's next sample. The flag also breaks every queued burst of the
channel, and a burst marked broken joins the queue broken. Each
broken queued burst leaves on one of the channel's following samples,
oldest first, as a single symbol flagged broken, first and last, so it
sends its start word and its end word only, with status bits 0 and 3. A
later burst starts only once they have all left.

Equalizer and slicer
--------------------

``lms_equalizer`` is an 8-tap complex symbol-spaced LMS equalizer with the
main tap first:

``y_k = sum over i = 0..7 of w_i x_(k-i)``
``e_k = d_k - y_k``
``w_i := w_i + round(e_k conj(x_(k-i)) / 2^(10 + mu))``

Taps are 12+12 bits, Q2.10 (1.0 is 1024). ``y_k`` is rounded half up from
Q.10 and limited to 12 bits, ``e_k`` has 13 bits, and each tap is limited to
12 bits after its update. The update rounds half up. A burst starts with an
empty delay line, and symbols before its first count as zero. ``d_k`` is the
preamble reference during training (``mu = mu_train``) and the slicer
decision after it (``mu = mu_track``). The first 16 symbols of a burst, as
far as they are preamble symbols, update the main tap ``w_0`` alone with
``mu = 0``, and the other seven taps keep their values. We do this because
no single step lets all eight taps take up a level 3 dB low within the
preamble and still stay stable 3 dB high, while the main tap alone at
``mu = 0`` does both. The equalizer holds one waiting symbol per channel and
issues any channel whose taps are written, oldest first, and each tap update
is applied before that channel's next symbol. A symbol that finds
its channel's slot full is dropped and counted, but a last mark that it
carries is kept so that the burst still ends.

Each symbol makes two jobs of four cycles on the two complex multipliers, a
filter job and, once its error is known, an update job. Filter jobs go
first. From a symbol's arrival, through its wait, to its updated taps written
takes at most 42 cycles at ``CHANNELS`` channels in the worst alignment;
53 cycles is the hard bound. The carrier error
``c = Im(y_k conj(d_k)) >>> 9``, limited to 12 bits, goes back to the front
end's NCO. With ``d = f D`` on a grid of spacing ``D`` it is
``D (f_re y_im - f_im y_re) / 512``, so a QPSK point ``theta`` off gives
about ``1024 sin(theta)``.

``qam_slicer`` decides QPSK, 16QAM and 64QAM. The levels on each axis are
``(2i - (L-1)) * D`` for ``i = 0..L-1``, with ``L = 2, 4, 8`` and
``D = 512, 256, 128``. The level index on an axis is
``floor(v / 2D) + L/2``, limited to ``0..L-1``. The bits of an axis are the
Gray code ``i ^ (i >> 1)``, and a symbol is the I bits above the Q bits.

Preamble references are QPSK points at ``+-512``: PRBS bit pair ``(b1, b0)``
gives I level index ``b1`` and Q level index ``b0``.

Tap store and burst boundaries
------------------------------

``u_taps0`` to ``u_taps2`` hold eight complex taps (192 bits) for each of
256 modem indices. Tap ``i`` is bits ``24i+23:24i`` of the entry, real part
in the lower 12 bits; SRAM ``j`` holds bits ``64j+63:64j``. An index names
one modem on one channel.

When a symbol marked first reaches the equalizer, its channel loads the
entry of the burst's modem index before the symbol is filtered. After the
update of a burst's last symbol the taps are written back, unless the burst
was broken or its mean error ``|e_re| + |e_im|`` over the payload symbols is
above ``wb_limit``; a skipped write-back is counted. The test is done on the
running sum of ``|e_re| + |e_im| - wb_limit`` over the payload symbols, and
the taps are written back when it is at most zero. A write-back always
completes before a later load of the same entry, because the equalizer
issues both to the tap store in order and the store serves them in order.
Where two active bursts share one index, the later write-back wins. The
equalizer's requests win every SRAM cycle they ask for, and a register
access takes a cycle with no request.

Decision packer
---------------

``decision_packer`` turns decisions into 32-bit words for the MAC: a start
word, data words of 4 (64QAM), 6 (16QAM) or 8 (QPSK) payload symbols, and an
end word with the burst's status. Preamble symbols are not sent. It holds 16
words. That covers 700 cycles of ``mac_dec_ready`` low at the full
four-channel 64QAM load. If the buffer is full, the burst's further data
words are dropped, its end word carries the overflow status, and the event
is counted.

The 16 places are a 15-word ring and the output register, and every word
passes a staging register on the way in. A data word takes any free place
or is dropped, and after one data word of a burst is dropped the rest of its
data words are dropped too. A start or end word that finds no place is owed
by its channel and goes in a later cycle with no decision, start words
before end words and the lowest channel first. While a burst's start word is
owed, its data words are dropped. A burst whose first decision arrives while
its channel still owes the previous burst's end word is not sent at all,
and each word it would have sent, start and end words included, counts as
dropped. It leaves the owed words of the burst before it alone, so an owed
start word is still sent before that burst's end word. Every dropped word,
of either kind, adds one to the overflow count. A burst
with no payload symbols sends its start and end words.

Control
=======

Scheduler
---------

``burst_scheduler`` queues up to eight grants in arrival order.
``mac_grant_ready`` is low while the queue is full. The head grant goes to
its channel's slot when the slot is free and its start is at most
``lead_ticks`` ahead of the timestamp. A grant whose start is less than
``late_ticks`` ahead when it reaches the head is dropped and counted. A
grant for a disabled channel, or with a reserved modulation code, is
dropped and counted as late. The same holds for a channel number at or
above ``CHANNELS`` and for every grant while the enable bit in CTRL is 0.

The head is fetched, scaled to samples and compared over three registered
stages, so a new head is decided in its fourth cycle and every pop restarts
them. A head that is due but finds its slot busy waits there, blocking the
grants behind it, and is dropped if it becomes late while it waits.

Each channel keeps a window for the burst that its slot last held. The
window opens at dispatch, counts as running from the burst's mark time
``start - 640`` samples, and closes at ``start + SPS * length + 1024``
samples. ``SPS`` is the channel's own symbol length, 40 samples on a wide
channel and 80 on a narrow one, taken from the width bit of CHAN_CFG. The
1024 samples cover the pipeline and the filter tails after the last symbol.
A 2,048-symbol burst on a wide channel, for example, keeps its window until
82,944 samples after its start. The last instant of a burst comes at most
351.5 + 16 samples after the pin time of its last symbol, so the window
outlasts it by at least ``SPS + 656`` samples (6.8 us on a wide channel).
In the bench's slip_window case, a 300-symbol burst under an interferer,
the end word reached the MAC port 643 samples before the window closed. Every burst therefore sends its end word before its window closes,
and the interface states this bound. The width bit is read live, so the
interface asks the MAC to change CHAN_CFG only between a channel's bursts. In release 1.0 a burst whose instants slipped
past its window kept its channel waiting once the bank clock stopped, until
an unrelated grant woke the bank (RV7). Channels are checked in turn,
one a cycle. When ``adc_flush`` rises, every channel whose window is past its
mark time is marked broken and counted once in BURSTS_BROKEN. A broken
window is not counted again before its channel's next dispatch.

Regional clock gates
--------------------

The four regional gate enables are flops in the scheduler. A region is
opened ``lead_ticks`` before the first burst that needs it, while the
registers ask for its clock, and throughout a reset. It is closed only when
it reports itself idle, with nothing in flight and no valid held at an
output, and no grant is within ``lead_ticks``. The lead time must cover the
bank's wake-up, which sets the smallest lead derived at the end of this
section, and the model's cases use 128 ticks.

A burst is near when the head grant is valid and due, when any slot holds a
burst, when any channel's window is open, while bin selection holds a burst
taken from its slot and not yet marked, or while the front end holds a burst
in progress or queued. The last two terms matter only when a burst outlives
its window. A clk_adc reset that lasts past the window's close, for example,
leaves the broken burst in the front end, or a burst waiting for its mark in
bin selection, until the channel's first sample after the reset, and without
these terms the bank would stop before that sample arrived. Every enable is
on during a core reset and while ``adc_flush`` is high, and otherwise:

.. list-table::
   :header-rows: 1

   * - Enable
     - On while
   * - en_bank
     - a burst is near, the registers ask for the bank clock, or the bank
       or FFT is busy
   * - en_fe
     - a burst is near, or the bank and FFT, bin selection and front end,
       or equalizer and packer are busy
   * - en_eq
     - a burst is near, or bin selection and front end, equalizer and
       packer, or tap store are busy
   * - en_mem
     - a burst is near, the registers ask for the tap clock, or the
       equalizer and packer or the tap store are busy

A unit that reports idle has no valid or event pulse on its outputs, and it
needs at least one clock edge after it leaves idle before any output goes
valid. The enables are registered, so a region that a neighbour wakes gets
its clock in time for the first output that reaches it. The packer reports
busy while it holds words for the MAC, so its region stays open until the
MAC has taken them. STATUS shows the four enable flops.

The bank takes samples for as long as it is clocked, so it would never
report idle by itself. The scheduler therefore also drives ``bank_hold``, a
flop beside the enables that is high when no burst is near, the registers do
not ask for the bank clock and ``adc_flush`` is low, and low during a core
reset. The bank then stops at the next frame boundary, finishes the frame in
hand and reports idle together with the FFT, after which ``en_bank`` falls.
While the bank clock is stopped the FIFO stays full and every word that the
ADC writes is dropped, so FIFO_OVERRUNS grows by one for every two samples.
The workload run checks this rate in its idle stretch.

When the region opens again, the bank first reads the 17 words left in the
FIFO (two frames and one pair), which hold samples from the time it stopped.
It takes them at about one pair a cycle, so these two old frames are stamped
about 8 and 14 samples after the grant's dispatch, and the third frame, the
first of new samples, is stamped within a sample of its right time. A burst
must not be marked on an old frame, because its countdown would start from a
time that the next frames do not continue. In the bench such marks put the
instants 8 to 18 samples early, which 64QAM does not survive. Both old frames
must therefore be stamped before the mark time ``start - 640``, so a grant
that wakes a stopped slice needs a lead of at least (640 + 14) / 10 ticks,
which is 66 ticks. That a mark up to about 990 samples late still finds its
first instant ahead does not help here, because the first samples after the
wake-up are the old ones. The ring refill needs no more time. The eight
frames after the old ones read ring words from before the stop, and at the
shortest lead the last of them is stamped about 520 samples before the
start, while the first symbol's matched filter and interpolator reach back
only about 340 samples. A grant that reaches the head less than
``lead_ticks`` ahead of its start is dispatched at once, so ``late_ticks``
sets the shortest lead that an accepted grant gets. At 66 ticks or more it
turns every grant that would come too late for a stopped slice into a late
grant. The bench's cases keep ``late_ticks`` at 8 and send every grant well
ahead of its start.

The modulations run of the bench, with levels_edge after it, wakes a stopped
slice with the first grant of each case. With ``lead_ticks`` set to 66 ticks
or more every payload symbol was right. At 65 ticks the first burst of
levels_edge (64QAM at -3 dB) was marked on the second old frame and failed
throughout, and at 64 ticks and below whole bursts failed, QPSK included.

Registers and AXI port
----------------------

``axi_lite_port`` is an AXI4-Lite subordinate on clk_axi with a 16-bit
address and 32-bit data. It hands one access at a time to ``csr_regs`` on
clk_core by a toggle handshake. clk_axi is phase aligned to clk_core at half
its rate, so these signals are timed as single-cycle paths at 7.299 ns and
every signal from clk_core to clk_axi is held for two core cycles.
Coefficient and tap accesses wait for a cycle in which the bank or the tap
store does not use that SRAM, and first ask for the region's clock.

The port has its own holding register for a write address, write data and a
read, so write address and data can come in either order and a read can wait
behind a write. When both a write and a read are complete, the write is
handed over first. A complete write waiting in the port holds back a
complete read, also while the B channel still holds the previous write's
response because bready is low. The read is handed over only after that
write has been handed over and answered. ``csr_regs`` copies an access in the cycle after the
toggle flips and decodes it in the next. A register access is answered
there. The register selects are decoded as the access is copied, so the
decode cycle only ORs the selected words, in a balanced tree. A window
access asks for its region's clock, waits until the enable flop is on, and
then holds a request to the memory's owner until that owner acknowledges.
The read data is taken in the cycle of the acknowledge, and the request
drops in the cycle after it.

``csr_regs`` holds its reset, and its ``in_reset`` indication to the port,
one core cycle longer than the core reset, so that clk_axi always sees it.
While the indication is high the port hands nothing over and does not trust
the response toggle, since the reset of ``csr_regs`` looks like an answer.
After a clk_axi reset the port sets its request toggle to the value that
``csr_regs`` has already seen, so an access handed over before that reset
cannot answer a later one. The outcomes at the port are in the interface
specification.

Clocks, resets and modes
========================

Each domain has its own reset. ``rst_core_n``, ``rst_axi_n`` and
``rst_adc_n`` each pass through a two-flop synchronizer clocked by their own
domain, and the synchronized reset is applied synchronously, through the
flops' data inputs, so that ordinary setup and hold checks cover both edges
of every reset. The clk_core reset has a third stage, built six times (one
copy for each region, the scheduler and the registers), so that no single
flop drives a reset tree across the die. The copies hang on the second stage
and not on the first, because copies that sample a metastable first stage
could resolve it differently and leave reset a cycle apart. ``rst_core``
therefore follows ``rst_core_n`` by three clk_core edges, and ``rst_axi``
and ``rst_adc`` follow their pins by two edges of their own clocks.

All four regional gates are held open while ``rst_core`` is asserted, so
that every region sees it. A reset pin must be held low for at least four
cycles of its own domain's clock, with that clock running. The
synchronizer delays the reset without shortening it, the enable flops open
the gates one cycle after ``rst_core`` rises, and the gated regions must
then see at least one edge with the reset still high.

A clk_core reset also resets the FIFO's write side through a synchronizer in
clk_adc, and ``adc_flush`` follows it as described above. The pairing of
samples in ``adc_capture`` is restarted only by a clk_adc reset.

In shift mode ``scan_mode`` selects ``scan_clk`` at each clock root and
bypasses the synchronizers, so the reset pins drive the flops directly.
Every regional gate is opened by its test enable, which ``scan_mode``
drives, and ``scan_out`` is held low while ``scan_mode`` is low.

Clock tree
----------

The clock tree is planned and built by our own scripts, level by level, so
that every clk_core sink sits behind the same cells and the regions match by
structure rather than by delay chains. Every gate is a kit sg13g2_slgcp_1
with its test enable driven by ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Region
     - Contents
   * - u_cg_bank
     - bank
     - pfb_bank, fft32_real, u_ring0 to u_ring3, u_coef0 and u_coef1, the
       FIFO's read side
   * - u_cg_fe
     - fe
     - bin_select, chan_frontend
   * - u_cg_eq
     - eq
     - lms_equalizer with its qam_slicer, decision_packer
   * - u_cg_mem
     - mem
     - modem_tap_store, u_taps0 to u_taps2
   * - none
     - ungated
     - burst_scheduler, csr_regs, the FIFO's flush and overrun logic, the
       clock and reset cells

The targets are a trunk latency of at most 1.1 ns to every gate, with the
gates within 0.2 ns of each other, and an insertion delay of at most 2.7 ns
with 0.6 ns of skew over every clk_core flop and SRAM clock pin. Between
clk_axi and clk_core the target is taken pair by pair. A crossing pair is a
register and a register on the other clock that feeds its D input through
logic alone, and the clock arrivals at the two must be within 0.3 ns of each
other. clk_adc has at most 1.5 ns of insertion and 0.5 ns of skew. The
routed block's clock report measures all of these at the slow corner.

clk_core enters in the middle of the south edge. The scan mux drives only a
sg13g2_buf_16 root buffer beside it. A stem of sg13g2_buf_16 repeaters, at
most 600 um apart, runs north to the hub, which is the mean place of all
clk_core sinks, near the middle of the die. There one sg13g2_buf_16 drives
the four regional gates and the ungated tap buffer, which stand in one row
12 um apart, so that the gates see the same trunk by construction. The stem
and hub nets are routed with double width and spacing on Metal4 and
Metal5. Each gate drives a sg13g2_buf_16 tap right above it, because the
gate cell is too weak for a tree. clk_axi, whose pin is next to clk_core's,
gets a root buffer, a stem with as many repeaters and a tap at the west end
of the hub row, so that its tree starts at the same level.

Below each tap the tree has four levels of buffers. The sinks, flops and
SRAM clock pins alike, are split into equal parts by count, each cut across
the wider spread of its points and moved into the widest gap within a tenth
of the count, and each part gets a buffer at its mean place. The fanout of a
level is the same throughout a tree and is set from its sink count, so that
a leaf drives at most 8 sinks, the kit's fanout limit on clocks. The upper
levels are sg13g2_buf_16, the leaves sg13g2_buf_8. The first level runs
from the hub to the far parts of the region, up to about 1.9 mm, so every
first-level branch of every tree gets the same number of sg13g2_buf_16
repeaters, as many as the longest needs. The plan first spaced them 400 um
apart, which takes four. The built tree uses three, at most 600 um apart,
because the budget below ended at the insertion target with four (design
review, finding CT1). Trial C5, which made this change and put the stem
repeater back, brought the balanced clk_core insertion from 2.46 to 2.86 ns
down to 2.33 to 2.75 ns on placement estimates, as the run record
"Planned clock tree, tree stage alone" shows in its section "Runs". Clock
nets route on Metal4 and Metal5, and the wire estimates take those layers.

A channel between two stacked SRAMs opens on one side only, and no vertical
layer below TopMetal1 crosses an SRAM, so a clock net from a channel sink to
a buffer above or below the stack would have to go round by the mouth. The
parts are therefore cut on planning points where a channel's sinks stand
just outside the stack, level with their channel: the buffers above the
leaves come out beside the stack, and a leaf, placed at the real mean of its
sinks, sits in its channel. The channel buffers that global route puts on
signal nets at the mouths are kept off clock nets, since each would add
about 0.2 ns to the channel's sinks alone. R12 had up to five on one path,
as its run record shows in the section "Clock tree, routed".

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks, frozen RTL
     - Sinks, R13
     - Fanout by level
     - Buffers, planned
   * - bank
     - 4,030
     - 4,030
     - 5, 5, 5, 5
     - 800
   * - fe
     - 7,822
     - 8,168
     - 6, 6, 6, 5
     - 1,362
   * - eq
     - 4,443
     - 4,443
     - 5, 5, 5, 5
     - 800
   * - mem
     - 437
     - 437
     - 3, 3, 3, 3
     - 132
   * - ungated
     - 2,378
     - 2,379
     - 5, 4, 4, 4
     - 445
   * - clk_axi
     - 120
     - 120
     - 2, 2, 2, 2
     - 38

The trees were planned for the frozen RTL's sinks. The RTL built in R13 has 346
more in the fe region, as many flops as the four-deep burst queue added to
the front end, and 19,457 clk_core sinks in all. The fanouts and buffer
counts are those of the plan.

The budget below is the plan's estimate for the slow corner with maximum
RC, from the delays that the timer gave on R10's placement with the tree of
trial C2 built, four first-level repeaters at 400 um included. The leaf and
its wire vary most, with how far apart a leaf's sinks lie.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and load
     - Delay (ns)
     - Arrival (ns)
   * - pin to scan mux output
     - sg13g2_mux2_2, root buffer beside it
     - 0.21
     - 0.21
   * - root buffer
     - sg13g2_buf_16, 560 um of stem
     - 0.19
     - 0.40
   * - stem repeater
     - sg13g2_buf_16, 560 um to the hub
     - 0.26
     - 0.66
   * - hub buffer
     - sg13g2_buf_16, five loads within 60 um
     - 0.24
     - 0.90
   * - regional gate
     - sg13g2_slgcp_1, its tap
     - 0.22
     - 1.12
   * - tap
     - sg13g2_buf_16, five or six first-level branches
     - 0.17
     - 1.29
   * - first-level repeaters
     - four sg13g2_buf_16, at most 400 um apart (three at 600 um as built)
     - 0.52
     - 1.81
   * - first level
     - sg13g2_buf_16, fanout 5 or 6
     - 0.17
     - 1.98
   * - second level
     - sg13g2_buf_16, fanout 5 or 6
     - 0.25
     - 2.23
   * - third level
     - sg13g2_buf_16, fanout 5 or 6
     - 0.20
     - 2.43
   * - leaf and sink
     - sg13g2_buf_8, at most 8 sinks
     - 0.15 to 0.30
     - 2.58 to 2.73

The table's stem repeater and hub buffer delays (0.26 and 0.24 ns) are too
high. The design review (finding CT1) put them at 0.16 and 0.13 ns from the
Liberty tables, and the routed trunk reached every gate at 0.680 ns in R13
against the 0.90 ns of the table. On R13's routed and extracted database
clk_core's insertion was 1.999 to 2.590 ns with 0.591 ns of skew.

The ungated tree skips the gate (0.22 ns) and the clk_axi tree skips the
hub buffer and the gate, so both are trimmed as below. After the tree,
sg13g2_buf_4 stages of about 0.14 ns go between a gate and its tap and
before the ungated tap, until every region's mean arrival is within one
stage of the latest. The clk_core registers of the crossing pairs hang off
leaves all over the ungated tree, about 0.35 ns apart at the placement
estimates, which no single clk_axi arrival can meet within 0.3 ns. So each
leaf that drives one of them gets stages in front of it, up to the latest of
them, and clk_axi gets the number of stages in front of its root buffer
that gives the smallest worst difference over the pairs. A trial of this
balance on run R16's clock tree database took the worst pair from 0.445 to
0.176 ns at the placement estimates, with 83 leaf stages on 54 leaves.

In shift mode ``scan_clk`` reaches all three roots through the scan muxes.
clk_adc keeps the tree builder's own tree (436 sinks, about 1.4 ns in the
plan and 1.023 ns at most in R13), which is about 1 ns shorter than
clk_core's, so sg13g2_buf_4 stages on the scan leg of the clk_adc mux,
which func never selects, bring its mean arrival in shift to clk_core's,
and the same is done for clk_axi. Hold is then repaired with the shift
constraints as well as the functional ones.

With every gate closed, the trunk, the ungated tree (445 buffers in the
plan) and the clk_axi tree (38) keep running, and the four gated trees
(3,094 buffers in the plan, about 500 of them sg13g2_buf_16) stop with
their registers.

Floorplan
=========

The outline is a rectangle 1.3 wide to 1 high, sized for 52% starting
utilization. The bank's six SRAMs are stacked in the south-west corner as
three face-to-face pairs, ring, coefficient and ring from the south, with the
DOUT flops and hold cells in the channels between each pair and the
multipliers east of the stack. The three tap SRAMs are stacked in the
north-east corner with their pins facing south, and the equalizer lies below
them. The ADC capture sits on the west edge above the SRAM stack, the FFT
and front end in the centre east of the bank, the scheduler and packer by
the MAC pins on the east edge, and the registers and AXI port on the north
edge between the two SRAM groups.

Signals route on Metal1 to Metal5. The grid is on Metal5 (horizontal) and
TopMetal1 (vertical), with the block's supply pins on TopMetal1, and
TopMetal2 is left to the chip. The SRAMs block Metal1 to Metal4, so only
Metal5 crosses them. Their supply pins run upright on Metal4 and are joined
by Metal5 straps in a macro grid. The bank region holds ten SRAM clock pins
and about a fifth of the clk_core sinks, and its tree reaches the stack from
the hub in the middle of the die.

Sizes and margins
=================

Size
----

The slice is planned at about 127,000 cells with ``CHANNELS`` at 4, which
is what the RTL synthesized to at the freeze (127,083 cells and 19,646
flops, buffers, ties and SRAMs aside). The RTL changed after the freeze
(the four-deep burst queue, release 1.1's step pipeline and the port fixes
of release 1.2 among other changes) and synthesizes to 132,992 cells and
20,166 flops in R17. The requirements give about 31,000 cells, an estimate
made before the units were written, and the slice misses it by a factor of
4.3. Fewer channels do not close the gap, because the filter bank, the FFT
and the shared front end and equalizer pipelines do not scale with them: at
``CHANNELS`` = 2 the RTL synthesizes to 110,352 cells and 15,606 flops
(trial synthesis T2). Four channels are kept, because the specification
describes a four-channel slice and its throughput and power targets are for
four channels. The size check allows twice the planned count, 254,000
cells.

The table gives each unit's share in the frozen RTL, before the four-deep
burst queue, from a synthesis that keeps the hierarchy (``make
unit_sizes``). Since no optimization crosses a unit's boundary there, the
units add up to 151,368 cells, 19% more than the flat netlist, but the
proportions hold. The front end and the equalizer are two
thirds of the slice, and each channel costs about 9,300 cells.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Cells
     - Flops
   * - u_fe
     - chan_frontend
     - 59,173
     - 7,306
   * - u_eq
     - lms_equalizer
     - 30,831
     - 3,573
   * - u_fft
     - fft32_real
     - 22,068
     - 2,542
   * - u_bank
     - pfb_bank
     - 14,372
     - 1,217
   * - u_csr
     - csr_regs
     - 5,462
     - 1,114
   * - u_sched
     - burst_scheduler
     - 5,443
     - 1,245
   * - u_pack
     - decision_packer
     - 5,256
     - 892
   * - u_binsel
     - bin_select
     - 4,462
     - 562
   * - u_fifo
     - sample_fifo
     - 1,980
     - 463
   * - u_store
     - modem_tap_store
     - 1,378
     - 242
   * - u_axi
     - axi_lite_port
     - 382
     - 116
   * - others
     - SRAM wrappers, capture, clock and reset cells
     - 561
     - 443
   * - total
     -
     - 151,368
     - 19,757

Frame
-----

A frame is 16 samples at 102.4 Msps, 156.25 ns, which is 21.4 cycles of
clk_core. Every unit that serves all channels fits its work for one frame
into that.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles a frame
   * - Bank (16 reads and at least one free cycle)
     - 17
   * - FFT (17 bins)
     - 17
   * - Bin selection and front end (4 a channel, four channels)
     - 16
   * - Equalizer (two 4-cycle jobs a symbol, four wide channels at 0.4
       symbols a frame)
     - 12.8

The spare 4.4 cycles a frame let the bank catch up after a wake-up and leave
the coefficient SRAMs about five free cycles a frame for register accesses.

SRAM read path
--------------

At the slow corner the kit's SRAMs give DOUT 5.31 ns after the clock at a
0.15 ns clock slew. With 5% OCV, a scan flop's 0.39 ns setup and 0.22 ns of
uncertainty that leaves

``7.299 - 5.31 * 1.05 - 0.39 - 0.22 = 1.1 ns``

for the wire from DOUT to its flop. Every DOUT bit therefore goes straight
into a flop placed at its pin, and the SRAM clock pins may be clocked early
within the 0.6 ns skew target. SRAM inputs need up to 1.03 ns of hold at the
slow corner (0.4 ns at fast), so about 600 input pins get hold cells in the
channels between the pairs.

Equalizer loop
--------------

A wide channel's symbols are 137 / 2.56 = 53.5 cycles apart on average, which
gives the hard bound of 53 cycles from a symbol's arrival to its updated
taps. Symbols leave the front end only with bin samples, so consecutive
symbols of one channel come two or three frames apart, 42.8 or 64.2 cycles.
The design target is therefore 42 cycles at ``CHANNELS`` channels in the
worst alignment, so that every update lands before the channel's next
symbol. The equalizer's unit check measures 37 cycles at four channels, and
40 cycles for a burst's first symbol, which also waits for its tap load.

Front-end burst queue
---------------------

A burst is marked on the first sample of its channel at or after
``start - 640`` samples, and it leaves the front end's context on the sample
that carries its last instant, at most 351.5 samples after the pin time of its
last symbol (the timing offset aside). With ``S(i)`` the start and ``L(i)``
the length of burst ``i`` of one channel, bursts ``j`` to ``j + n - 1`` are
all in the context at once when

``S(j+n-1) - 640 < S(j) + SPS * (L(j) - 1) + 351.5 + D``

where ``D`` is how late the timing loop has moved the last instant, at most
16 samples (see "Front end"). The interface requires each grant to start at
least five symbols after the one before it ends, and a grant has at least
one symbol, so ``S(j+n-1) - S(j) >= SPS * (L(j) + 5) + 6 * SPS * (n - 2)``,
and the condition then needs ``6 * SPS * (n - 1) < 991.5 + D``, at most
1007.5. That allows ``n - 1 = 4`` on a wide channel (``SPS`` 40,
1007.5 / 240 = 4.2) and 2 on a narrow one (1007.5 / 480 = 2.1). The context
therefore queues four bursts behind the current one. A fifth would be needed
only if a last instant came more than 208 samples late, which the slip limit
rules out. Release 1.0 had no limit, and behind a burst that an interferer
had pulled about 350 samples late the fifth burst at the minimum guard was
dropped without a word (RV6).

For example, one-symbol grants on a wide channel every 24 ticks start at 0,
240, 480, 720 and 960 samples. The first is marked at about -640 and leaves
at about 352, and the fifth is marked at about 320, so for one frame all five
are in the context. The grants run of the bench sends such grants on all four
channels and fills every channel's queue to four.

An entry holds a 13-bit countdown in whole samples (the fraction of a marked
burst is always the same), the length, the modem index, the modulation and a
broken flag, and with its valid bit it takes 41 flops, 656 at four channels. Synthesized
alone (flow/unit_synth.tcl, synthesis only), the front end gained 346 flops
and 2,467 cells, buffers and ties aside, over the single queued burst that it
had before.

Gate enable path
----------------

The gate enables are registered in the scheduler and reach their gates in
one cycle. The launch flop sits at full tree depth (about 2.5 ns) and the
gate at about 1.1 ns on the trunk, so the path loses 1.4 ns of the period to
the clock. With 0.22 ns of uncertainty and 0.2 ns for the spread between the
gates it has

``7.299 - 1.4 - 0.22 - 0.2 = 5.5 ns``

for the wire and the gate's enable setup (0.14 to 0.25 ns). The four enable
flops are placed beside the trunk, near the middle of the die.

ADC capture
-----------

The converter's data and valid change 1.0 to 4.4 ns after clk_adc rises at
our pins, so they are stable from 4.4 ns after one edge to 1.0 ns after the
next. The capture flops see each edge after the clk_adc insertion of 1.5 ns
(1.575 ns late with OCV), when the data at the pins may have been changing
for 0.575 ns already. The path from pin to flop must therefore delay the data
by at least 0.575 + 0.05 = 0.63 ns plus the flop's hold time, and the input
driver, the wire and hold cells provide it. Setup has ample room. The data
settles 4.4 ns after the edge and is captured at
``9.765 + 1.5 * 0.95 - 0.22 = 10.97 ns``, which leaves about 6.6 ns for the
input path, its hold cells and the flop's setup.

Outline
-------

The outline was derived from the frozen RTL and is now fixed, so that a
small RTL change cannot move it by a row. The area of the cells after the
scan flops replace the plain ones (2.433 mm2), plus the nine SRAMs (0.766
mm2, four 702.83 by 136.97 um, two 784.48 by 64.36 um and three 784.48 by
118.78 um), is divided by 0.52. The core width is the square root of 1.3
times that area, rounded to the 0.48 um site width, and the height is the
area over the width, rounded to the 3.78 um row height. That gives a core of
2827.20 by 2173.50 um and, with an 11.34 um margin on each side, a die of
2850.36 by 2196.18 um (6.26 mm2). The arithmetic is in the RTL freeze
record, section "Outline of the final netlist". The first plan of about
1960 by 1510 um rested on 0.8 mm2 of cells.

Known limits
============

The level range over which bursts are acquired has been measured on the
model alone. model/check_acquisition.py sends 2,048-symbol bursts at 40 dB
SNR with equal-density channels in both neighbouring bins, at levels from
-3 to +3 dB of nominal in steps of 0.5 dB, each level at 24 carrier phases
with a random timing offset within 0.4 sample and a carrier offset within
300 Hz. A burst fails when any payload symbol is wrong. With the settings
that the cases use (LOOPS 0x5465: ``timing_gain`` 5, ``carrier_gain`` 6,
``mu_train`` 4, ``mu_track`` 5) and the main tap starting alone, no burst
fails.

.. list-table::
   :header-rows: 1

   * - Modulation
     - Bursts failed
     - Worst MER, 3.2 MHz
     - Worst MER, 1.6 MHz
   * - QPSK
     - 0 of 624
     - 32.3 dB
     - 33.7 dB
   * - 16QAM
     - 0 of 624
     - 32.3 dB
     - 33.7 dB
   * - 64QAM
     - 0 of 624
     - 32.0 dB
     - 33.6 dB

Before the main tap started alone, with all eight taps training at
``mu_train`` 8 (LOOPS 0x4865), 406 of the 624 64QAM bursts failed, and only
the bursts 0.5 dB above nominal were all decoded. Release 1.0's cases all
ran at the nominal level. From release 1.1 one case covers the two ends of
the range, and the levels between them have been run on the model alone.

Up to release 1.0 the RTL floored the Gardner step, which gains half a
unit a symbol on average and walks a 2,048-symbol burst four samples off its
instants. From release 1.1 the RTL rounds it as the reference model does,
and both hold the slip within 16 samples, so the model's acquisition figures
above stand for the RTL's timing loop. The model still applies every carrier
error to the next symbol (see "Front end"), so its MER figures are those of
the algorithm, and the bench compares decisions rather than soft values. The
bench's levels_edge case, which the modulations run plays after its own,
sends 64QAM bursts at -3 and +3 dB on both widths through the RTL, with the
model's expected words (release 1.1 record).

``CAPTURE_LATENCY`` was set by calibration on the model's cases, not derived
from the delays of the capture, the FIFO and the time base, so a change to
any of them must repeat the calibration. The cases see it only together
with the front end's fixed delay of 351.5 samples, so what they confirm is
the sum of the two.
