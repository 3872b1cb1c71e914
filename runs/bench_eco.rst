=========================================
Release 1.1 bench: slip limit and windows
=========================================

Release 1.1 closes the design review findings RV6 and RV7. The front end now
rounds the Gardner step and keeps each channel's slip, the sum of its
burst's steps, within 16 samples (4096 in 1/256 sample). A burst's last
instant then comes at most 16 samples late, the queue of four marked bursts
holds at the closest grants, and every burst ends inside its scheduler
window. The interface specification of release 1.1 states the deadline that
follows: with mac_dec_ready high, a burst's end word is sent by
``start + SPS * length + 1024`` samples, the close of its window.

We added three cases and reworked the slip stretches of silent_grant. The
bench may have twelve runs at most, and release 1.0 already has twelve, so
the new cases are played by existing runs after their own case. This record
gives what the model predicts for each case, how the runs play them, the
results on release 1.0's RTL and on 1.1, and what the runs leave out.

Model and cases
===============

The model's loop settings take a slip limit as an option. With no limit, as
before, ``python3 model/make_cases.py --out`` into a scratch folder wrote
all twelve committed cases of release 1.0 byte for byte (``diff -r`` found
no difference), and the three new cases as committed. Each result now also
carries the timing offset of every instant, so the generator prints each
interfered burst's slip with and without the limit.

The interferer is the one that found RV6: a carrier on the channel's bin
centre of amplitude 1400, amplitude-modulated at 1.2 MHz (three periods in
256 samples), with the timing gain in LOOPS at 0. The new cases carry it in
their ADC stream, written by the model, so the model predicts the slip from
the same samples that the slice receives. The modem of an interfered grant
sends nothing. The silent_grant stretches keep the bench's own generator of
the same formula, because they run on the bench's own grants after the case.

.. list-table::
   :header-rows: 1

   * - Case
     - Bursts
     - Last instant, with the limit
     - Without the limit
     - Words
   * - slip_queue
     - channel 0, wide, bin 3. A 127-symbol grant (PREAMBLE 127, so all
       preamble), then six one-symbol grants at the guard (24 ticks apart),
       modems 121 to 126, QPSK, 16QAM and 64QAM in turn
     - +11.3 samples
     - +314.0 samples
     - start and end word of each burst, no payload; the first window closes
       at sample 7704
   * - slip_window
     - channel 0, wide, bin 6. One 300-symbol 64QAM grant, PREAMBLE 32
     - +4.2 samples (16.0 at most)
     - +770.1 samples
     - start word ``4482010c``, 268 data symbols judged by count and form,
       end word ``c000010c`` (written back, mean error 194.8 against
       WB_LIMIT 512, 264.0 without the limit); the window closes at sample
       14624
   * - levels_edge
     - 64QAM at -3 dB on channels 0 (wide, bin 3) and 2 (narrow, bin 9),
       +3 dB on channels 1 (wide, bin 6) and 3 (narrow, bin 12), two bursts
       each (200 and 100 symbols), equal-density neighbours in both bins as
       in the acquisition check, LOOPS 0x5465
     - below 0.4 sample, so the limit never acts
     - the same
     - every word, MER 30.6 to 36.2 dB, no payload error in the model

Without the limit the slip_queue burst's last instant comes 314 samples
late, beyond the 208 samples that the plan's section "Front-end burst queue"
allows, so the fifth one-symbol grant is marked while four are queued. The
slip_window burst needs samples up to about 13,080 samples after its start,
while its window closes at 13,024.

A narrow channel cannot fill the queue this way. It would need a last
instant 1,409 samples late, and an all-preamble burst of 127 symbols has 126
steps of at most 1023/256 sample, 504 samples in all. Under this interferer
the model gives a narrow channel no slip at all, since its matched filter
removes the sidebands at 1.2 MHz. slip_queue therefore has no narrow part.

Bench
=====

The changes are in eco/tb_slip.patch. The run list of the design
description is release 1.0's, twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Its own case
     - Then plays
   * - grants
     - grants
     - slip_queue
   * - back_to_back
     - back_to_back
     - slip_window
   * - modulations
     - modulations
     - levels_edge
   * - silent_grant
     - silent_grant, then the 16 slip stretches
     - nothing more

Once the run's own case has drained and its counters are checked, the bench
stops the ADC stream (adc_valid low), holds all three resets for 20 clk_core
cycles, reloads the case files and clears its per-case state and window
shadows. It then releases the resets, writes the whole setup.hex and starts
the stream at the case's sample 0 with mac_ts_value at its base, exactly as
at the start of a run, and gives the case its own watchdog. We reset
clk_adc as well as clk_core because the bank's frames and sample pairs
restart only at a clk_adc reset, and the model counts them from the case's
first sample. Every word is then checked against the case's expect files,
followed by the drain and the counter check (and the write-back check for
levels_edge), as in a run of its own. A failure names both, for example
``(test grants, case slip_queue, ...)``.

The new checks are these.

- slip_queue, slip_window and levels_edge hold mac_dec_ready high and check
  each burst's end word at its window's close, in the order of the closes.
  slip_window's data words are judged by count and form only, as for silent
  grants.
- slip_queue also checks that the first one-symbol burst's end word follows
  the slipping burst's by the granted six symbols (240 samples) less at most
  16 samples of slip. Both end beats follow their last instants by the same
  pipeline, so the allowance adds a frame (16 samples) and the equalizer's
  53 cycles (40 samples).
- slip_window then reads STATUS 2000 cycles after the close and expects
  every regional clock off.
- The silent_grant stretches no longer require a slip past the guard. Each
  still checks every start and end word, the modulations swapped and the
  one-symbol burst's own modem, and now also each end word against its
  window's close (mac_dec_ready held high) and the same 240-sample distance.

A run stops at its first failure, so a case played after another is only
judged when the first one passes. We therefore kept slip_queue and
slip_window out of silent_grant, where the stretches fail first on 1.0 and
would hide both.

Commands
========

.. code-block:: text

   make eco_src eco_before
   signoff run signoff/brx_slice_eco.toml --only design,bench -j 4 --out build/fold/after
   signoff run signoff/brx_slice_eco.toml -D copy=before --only bench -j 4 --out build/fold/before

Results
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 RTL, 1.1 bench
     - Release 1.1
   * - workload, reset_core, reset_axi, reset_adc, axi_windows, neighbours,
       impulse, mac_stall
     - pass
     - pass
   * - grants (then slip_queue)
     - fails in slip_queue where the fifth one-symbol burst should start
     - passes
   * - back_to_back (then slip_window)
     - fails in slip_window at the window's close
     - passes
   * - modulations (then levels_edge)
     - passes
     - passes
   * - silent_grant
     - fails at stretch 0
     - passes
   * - design check
     - not run
     - 14 of 14 items, ``bench/runs: 12 runs (at most 12)``
   * - bench check
     - 15 of 18 items, 29 s
     - 18 of 18 items, 34 s

.. code-block:: text

   release 1.0 RTL
   fail run/test=grants: BENCH FAIL channel 0 burst 5: got 447e0000, expected start word 427d0000 (expect_c0.hex word 10) (test grants, case slip_queue, 356167.004 ns)
   fail run/test=back_to_back: BENCH FAIL channel 0 burst 0: no end word by sample 14624, the close of its window, with words still owed on channel 0 (burst 0, word 1) (test back_to_back, case slip_window, 300774.893 ns)
   fail run/test=silent_grant: BENCH FAIL slip stretch 0: channel 0 end words 18.7 samples apart, 240 granted, so the first burst's last instant moved more than 16 samples (test silent_grant, 211712.495 ns)

   release 1.1, grants
   case slip_queue from 273157.514 ns
   channel 0 burst 0: end word 630.6 samples before its window closed
   ...
   channel 0 burst 6: end word 643.1 samples before its window closed
   6 one-symbol bursts at the guard behind the slipping burst, each with its own start and end word

These are the same failures, word for word, as when the three cases had runs
of their own. On 1.0 the fifth one-symbol burst (modem 125, 16QAM) is lost
without a word, and the sixth's start word comes in its place. Its end
margin puts the slipping burst's last instant about 316 samples late (642.8
less 326.4), against 314 in the model, which rounds the step where release
1.0 floors it. On 1.1 the same difference is 12 samples, against 11.3 in the
model. The slip_window burst on 1.0 never ends. A copy of the bench that
only noted the missed close read STATUS 0x0000000E 2000 cycles later, as RV7
describes. On 1.1 it ends 642.8 samples before the close and STATUS reads 0.

The end margins of levels_edge are 637.8 to 687.1 samples on 1.1. In the
silent_grant stretches the end words lie 223.5 to 239.9 samples apart on
1.1, and 18.7 on 1.0.

Each new check was also seen to fail on a bad input: the STATUS check as
above, the stretches' window check with the drain cut to 400 samples
(``slip stretch 0: channel 2 sent end word 1 2.2 samples after its window
closed``), and the case check of slip_queue when asked for seven followers.
To see that a played case is checked word by word, a scratch copy of
levels_edge with one bit of expect_c2.hex word 4 flipped made modulations
fail at that word.

.. list-table::
   :header-rows: 1

   * - Run
     - Own case alone
     - Played case alone
     - Run now
     - CPU now
   * - grants
     - 260 us
     - slip_queue, 130 us
     - 389 us
     - 0.43 to 0.50 s
   * - back_to_back
     - 149 us
     - slip_window, 189 us
     - 338 us
     - 0.36 s
   * - modulations
     - 190 us
     - levels_edge, 233 us
     - 423 us
     - 0.48 to 0.53 s

The times are simulated time and the CPU seconds of one run. The twelve
runs take 6.7 s of simulation on 1.1 (silent_grant 1.7 s and workload 1.2 s
of it), against the bench's limit of 40 s.

Not checked
===========

- A played case starts from a reset, not from power-up. The memories keep
  the previous case's contents. Every case writes its own coefficient set
  and modem entries, but a case that read a word it never wrote would not be
  caught there, even at gate level, where only the first case sees the
  random fill.
- The played case's stream starts at another phase of clk_core against
  clk_adc than its own run did, so the frame stamps differ by a fraction of
  a sample. The end margins moved by up to 0.5 sample, and the written-back
  entry of modem 141 in levels_edge differs (the check only asks that it
  changed). A run of levels_edge alone with its stream started 20 ns later
  gave the same entry, so this is the phase and not state left over.
- A played case is judged only when the run's own case passes.
- The ports show the slip only to within a frame and the equalizer's wait,
  so the distance check allows 72 samples where the limit is 16. An instant
  that moved 50 samples would pass. slip_queue bounds it more tightly only
  through the queue, which loses a burst beyond 208 samples.
- Mutant 107 is no longer caught. Planted in a copy of the 1.1 RTL, all
  twelve runs pass, and on 1.0's RTL the old stretches catch it. With the
  limit, the one-symbol burst's first symbol reaches the equalizer about 300
  cycles after the slipping burst's last one, so 107 is equivalent again
  under the grant rules. The mutant and coverage checks were not run.
- levels_edge runs two carrier phases at each width and level, against the
  24 of the model's acquisition check.
- The deadline is checked only in the cases that hold mac_dec_ready high.
- Gate-level simulation of the new cases was not done.
