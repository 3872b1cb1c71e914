=====================================
Equivalence proofs of mutants 93, 110
=====================================

The mutant check leaves two control mutants alive, 93 in the equalizer and
110 in the FFT. "Slice bench, first integration", section "Survivors 93, 107
and 110", argues that both are equivalent. We took each one to a formal
run on its own unit, the original against the mutated copy, from reset. 93
is now proved equivalent at its unit. 110 is proved equivalent only while
the bank's frames start at least 21 cycles apart, and we found that it is
not equivalent at its unit otherwise.

The mutants
===========

A fresh mutant check on this tree drew the same mutants as the earlier run
(``signoff run signoff/brx_slice.toml --only mutants -j 2 --out
build/formal_mut/so``, 808 s):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 808 s
         note: survivor 93 (control): rtl/lms_equalizer.sv:1015: u_eq.burst_end inverted as the condition of 'if (burst_end) begin', in the logic of u_eq.end_pending_modem
         note: survivor 110 (control): rtl/fft32_real.sv:192: 'second_valid & second_first' stuck at 1 as the condition of 'if (second_valid & second_first) begin', in the logic of u_fft.middle_odd

In the mutated netlist each one changes the enable of a single register:

.. code-block:: text

   assign _10555_ = _05735_ ^ _10619_[93];     (end_pending_modem)
   assign _10574_ = _01440_ | _10619_[110];    (middle_odd)

tests/cases/mutants/ holds each mutant as a patch of the RTL, together with
the two caught mutants that we used as bad inputs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line
     - RTL
     - Mutant
   * - 93
     - rtl/lms_equalizer.sv:1021, under ``if (burst_end)`` at 1015
     - ``end_pending_modem <= context_modem[end_channel];`` loads only with
       ``burst_end``
     - the same assignment under ``if (!burst_end)``, so it loads in every
       cycle except the one with ``burst_end``
   * - 110
     - rtl/fft32_real.sv:194, under ``if (second_valid & second_first)`` at
       192
     - ``middle_odd <= entry_odd;`` loads with the second stage's first item
     - the assignment moved out of the ``if``, so ``middle_odd`` follows
       ``entry_odd`` in every cycle
   * - 108 (caught by reset_adc)
     - rtl/lms_equalizer.sv:211
     - ``capture_here[c]`` includes ``job_free && oldest[c]``
     - channel 2's copy without that term
   * - 17 (caught by back_to_back)
     - rtl/fft32_real.sv:193
     - ``middle_time <= entry_time;``
     - bit 21 of ``entry_time`` reads as 1

How the proofs are built
========================

Each miter holds the original unit and the mutated copy, renamed to
``*_mutant``, with the same inputs and CHANNELS = 4. Reset is high in the
first cycle and free afterwards. Registers without a reset, memories
included, start at zero in both copies, as in sign-off's own mutant proofs.
The RTL's own assertions are taken out, as the mutant check also does. For
each miter, make runs a bounded search for a counterexample (30 cycles),
then the proof (ABC's signal correspondence, then PDR, which is complete),
then a cover that shows the compared case is reached.

Mutant 93
=========

``end_pending_modem`` reaches the outputs only as ``dec_modem`` in an end
beat, and the end beat comes in the cycle after ``burst_end``. The mutant
loads the register in the cycle before ``burst_end``, from step 2 of the same
update job and so from the same channel, and that channel's
``context_modem`` cannot change while the channel is busy. A symbol beat can
never delay the end beat, because the job stage runs one job at a time.

The miter compares every output in every cycle, except the decision fields
(``dec_channel`` to ``dec_granted``), which it compares while ``dec_valid``
is high. The decision packer registers them in every cycle but reads
``decision_modem`` only with ``decision_valid``, for the start word and the
channel's modem register. No assumption on the inputs was needed, so the
grant rules of the interface play no part. PDR did not finish without two
facts of the original, which the facts task proves on the original alone
and the miter then assumes. At most CHANNELS errors wait for their update
jobs, and a channel with a symbol anywhere in the job pipeline (the RTL's
``in_flight``) is busy.

.. code-block:: text

   SBY [build/formal/equalizer_facts] summary: engine_0 (abc pdr) returned PASS
   SBY [build/formal/equalizer_prove] summary: engine_0 (abc pdr) returned PASS
   SBY [build/formal/equalizer_cover] summary: reached cover statement ... step 22

The cover is an end beat of a burst without payload, the one case in which
the packer uses the modem of an end beat. In cycles without ``dec_valid`` the mutant's
register does differ, so the unit is equivalent only with the decision
fields judged this way. Sign-off's check will keep listing 93, because its
own proof runs on the whole slice and stops undecided after about a
minute.

Mutant 110
==========

The mutant gives a frame the parity of the next frame when that frame
enters before the first one's item 0 has reached the third stage. The split
then negates the wrong odd bins. The FFT miter makes the bank's frames
itself, from a free request, as the plan gives them under "Filter bank": 16
rows in consecutive cycles, the first flagged, and frames at least 17
cycles apart. Data, frame times and parities are free. The miter checks that
both units give the same outputs apart from bin values, that both real
splits see the same inputs, and that their parity agrees at every pair the
split takes, except within 22 cycles after a frame enters at most 20 cycles
after the frame before it. A second miter shows that two real splits with
equal inputs, whose parity agrees at every pair they take, give the same
outputs in every cycle.

.. code-block:: text

   SBY [build/formal/fft_prove] summary: engine_0 (abc pdr) returned PASS
   SBY [build/formal/fft_split] summary: engine_0 (abc pdr) returned PASS
   SBY [build/formal/fft_cover] summary: reached cover statement ... step 42

Together the two show that while frames start at least 21 cycles apart,
the mutated fft32_real gives the same outputs as the original in every
cycle. That is the steady state, with frames 21 or 22 cycles apart. Both
bounds are exact, as bounded searches run by hand with ``read_slang -G``
showed. Counting frames 20 cycles apart as spaced (``CLOSE_GAP=19``), the
search fails at step 25. Frames enter at steps 1 and 21, even then odd, and
the split takes a pair of the first frame with the odd parity. With 21
cycles of settling in place of 22 (``SETTLE_CYCLES=21``) it fails at
step 40.

110 is therefore not equivalent at its unit. After every wake the bank
works off the FIFO with frames 17 or 18 cycles apart, and the odd bins of
those frames change sign. No assumption on the FFT's inputs can stand for
the lead-time rule, because the FFT sees no grants, and the close frames
come after every wake however long the lead. We stated the rule where the
bench can check it instead, at the MAC port.

The lead-time rule
------------------

The plan, under "Regional clock gates", opens a region ``lead_ticks``
before the first burst that needs it, and the lead must cover the ring
refill and the samples left in the FIFO. Under "Scheduler", the head grant
goes to its slot once its start is at most ``lead_ticks`` ahead, and grants
come in start order. The bank therefore opens at least ``lead_ticks`` before
a burst whenever its grant reaches the slice at least ``lead_ticks`` before
its start. The rule at the port is then that every grant that is not late is
taken at least ``lead_ticks`` before its start. eco/tb_lead_rule.patch adds
that check to the bench, in its own block beside the grant source. It
leaves out grants whose start is less than ``lead_ticks`` after the first
sample, because the impulse case takes its grant 127 ticks ahead at the
start of the stream on purpose.

The patch applies with fuzz 0 on its own and with the ECO's other three
patches in either order. The bench passes with it, and fails on a copy of
the workload case whose first grant is offered 100 ticks ahead:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 24 s     (tb patch alone, on release 1.0)
   PASS  bench        18 of 18 items passed, 104 s    (all four patches in eco/)
   BENCH FAIL grant for channel 0 taken 100 ticks before its start, inside the lead time of 128 (test workload, 60214.451 ns)

The step from the rule to "no decision uses a changed bin" is argued in the
bench record and not proved. Under the rule a burst's first symbol uses no
frame before the 11th after a wake (the 68th at the cases' 128 ticks), and
the close frames are the first six or seven. The same record finds one case
in release 1.0 that the rule does not exclude, a burst whose instants slip
past its scheduler window, whose decisions the interface does not
determine.

Bad inputs
==========

With a caught mutant in place of the survivor, ``make prove_mutants``
fails with a counterexample:

.. code-block:: text

   make prove_mutants EQUALIZER_MUTANT=tests/cases/mutants/mutant_108.patch
   SBY [build/formal/equalizer_bmc] summary: engine_0 (abc bmc3) returned FAIL
   SBY [build/formal/equalizer_bmc] summary:   failed assertion equalizer_miter._witness_.check_6598 at equalizer_miter.sv:172.5-172.45 step 3
   make: *** [tests/formal/formal.mk:47: build/formal/equalizer_bmc.pass] Error 1

   make prove_mutants FFT_MUTANT=tests/cases/mutants/mutant_017.patch
   SBY [build/formal/fft_bmc] summary: engine_0 (abc bmc3) returned FAIL
   SBY [build/formal/fft_bmc] summary:   failed assertion fft_miter._witness_.check_3093 at fft_miter.sv:131.5-131.45
   make: *** [tests/formal/formal.mk:50: build/formal/fft_bmc.pass] Error 1

In the first, a symbol fills channel 2's slot at step 1 and a second one
arrives as its job starts at step 2. The original takes it, the mutant drops
it, and ``slot_overflow`` differs at step 3. In the second, ``bin_time`` and
the split's frame time differ in bit 21.

We first tried mutant 107. It changes the decisions and with them the taps,
so the two copies' data paths part, and neither PDR nor the bounded search
got far. The proof timed out after 1801 s without a counterexample, and the
search reached frame 10 in 425 s. The target failed, as a time-out must,
but not with a counterexample, so we took 108. The bounded search runs
ahead of the proof for this reason.

Runs
====

All runs on at most four threads. make ran with ``-j2``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``signoff run signoff/brx_slice.toml --only mutants -j 2``
     - 93 and 110 survive, same draw
     - 808 s
   * - ``make prove_mutants``
     - every task passes
     - 3 min 11 s
   * - facts, bmc, prove, cover of 93
     - pass
     - 61, 58, 62, 8 s
   * - bmc, prove, cover of 110, and split
     - pass
     - 10, 114, 6, 6 s
   * - ``make prove_mutants EQUALIZER_MUTANT=...mutant_108.patch``
     - fails, counterexample at step 3
     - 5 min 2 s
   * - ``make prove_mutants FFT_MUTANT=...mutant_017.patch``
     - fails, counterexample
     - 56 s

The time of a PDR proof varies. With the bank's frames assumed rather than
made in the miter, the FFT proof took 88 s once and 618 s once, and some
variants did not finish in 25 minutes. With the frames made in the miter it
took 90 to 185 s in six runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 93
     - survivor, argued equivalent
     - proved equivalent at lms_equalizer, decision fields judged with
       ``dec_valid``
   * - 110
     - survivor, argued equivalent under the lead-time rule
     - proved equivalent at fft32_real while frames start at least 21
       cycles apart, not equivalent for closer frames

Not covered
===========

- Neither proof runs at the slice. For 93 the slice-level claim rests on
  the packer reading ``dec_modem`` only with ``dec_valid``, which we read in
  the RTL. For 110 it rests on the lead-time rule, as argued in the bench
  record.
- That the wrong bins of 110 end soon after the parity agrees again is not
  proved. The split miter covers only traces in which the parity agrees at
  every pair.
- The bench check holds grants to the configured ``lead_ticks`` but not
  ``lead_ticks`` itself to a minimum. The plan gives no figure, and the
  bench record finds about 39 ticks needed for one case, against 128 in the
  cases. The interface does not ask the MAC for any lead.
- Only a start from zeros is covered, and only the RTL as yosys-slang reads
  it. The release 1.0 case of a burst slipping past its window was not run.
- The bench check was run with the other ECO patches as they stand now.
