==============================
Bench: long clk_adc reset
==============================

Release 1.1 makes a burst count as near while the front end still holds it
(the plan, "Regional clock gates"). Without that term, a clk_adc reset that
outlasts a burst's window leaves the broken burst in the front end with the
bank stopped, and its end word never comes. The reset_adc run had no reset
that long, so we added a stretch for it, in eco/tb_reset_long.patch.

The stretch
===========

The stretch runs at the end of reset_adc, after the marker stretch, once the
case's bursts are done. It takes channel 2 as its own, narrow on bin 6, and
grants one QPSK burst of the preamble plus 8 payload symbols on a fresh
entry. The start word leaves with the first payload decision. We then hold
rst_adc_n low until 2,048 samples past the window's close, with nothing else
granted, and release it.

The number of payload symbols decided before the reset has to be known,
because the data word is judged on it. On a wide channel the start word
arrives about 56 samples after the first instant, close to the frame that
carries the second one, and in trials the word held one symbol more or less
depending on where the reset fell. On a narrow channel the second instant is
80 samples on. The stretch resets right after the start word when it is at
least 4 samples clear of the frame that carries the second instant (which
ends up to 16 samples before the instant, see the plan, "Front end"), and
otherwise waits until 8 samples after that instant. The reset then follows
one or two decisions.

After the release the stretch expects, per the interface specification
("Resets", rst_adc_n): the start word already seen, one data word with the
symbols decided before the reset, and the end word with status 9 and that
count. It also checks that no word comes during the reset, that
BURSTS_BROKEN rises by one and that the entry is not written back.

The end word must come within 10,929.8 ns of the release (about 1,497
clk_core cycles). We built the bound from the interface's numbers: 2 samples
for the clk_adc synchronizer, 3 clk_core cycles for the end of the reset to
reach clk_core and the 12-cycle flush tail, 2 samples for the first pair,
and the SPS + 1024 samples (80 + 1024 here) that a burst's end word may take
after its last symbol's pin time, which is what the window close at
``start + SPS x length + 1024`` allows. On 1.1 the end word came 979.0 ns
(135 clk_core cycles) after the release.

Results
=======

``signoff run signoff/brx_slice_eco.toml --only design,bench`` on 1.1 and
``-D copy=before --only bench`` on 1.0's RTL, with eco/ holding rtl.patch,
tb_slip.patch and tb_reset_long.patch (build/bench_v3/after and before):

.. code-block:: text

   1.0:  long clk_adc reset from sample 73398 to 76702 after 1 payload decisions, window of the burst on channel 2 closes at sample 74654
         BENCH FAIL long clk_adc reset: no end word on channel 2 within 10930 ns of the release (1 words so far) (test reset_adc, 771202.742 ns)
   1.1:  long clk_adc reset: end word 979.0 ns (135 clk_core cycles) after the release, bound 10929.8 ns
         reset_adc passes

On 1.0 the burst never ends, which is the fault that the ECO fixes. On 1.1
the end word is on time, and its words, BURSTS_BROKEN and the entry all
pass.

The first version of the stretch followed the interface as it then read,
which promised one more payload symbol, taken from the first sample after
the reset, before the end word. It failed on 1.0 and on 1.1 with ``data word
90000003 holds 1 symbols, expected 2``. The equalizer's marker symbol passes
the pipeline like any other but sends no decision, so the packer only
flushes the partial word. Two trial variants showed the same: a reset after
two decisions gave 9100000f (two symbols, three expected), and a burst
broken in its preamble sent only its start word 50ff0008 and end word
d0900000. The existing check of broken case bursts accepts a prefix of the
model's words, which fits the RTL, so no run had seen it. The RTL's
behaviour is the useful one, because the extra symbol carried no
information, so the interface now states it (design review, RV13) and the
stretch checks that the data word holds exactly the decisions made before
the reset.

The register rule
=================

We also wrote an assertion of the interface's rule on CHAN_CFG and PREAMBLE
writes in the register write path, holding a channel from a grant's offer to
its window's close. Three runs break it on purpose: the reset_adc marker
stretch switches the next channel off while its one-symbol burst has no end
word yet (12 writes), impulse clears CHAN_CFG[2] while its 40,000-symbol
burst runs and clears two more channels inside their windows (3), and the
silent_grant slip stretches reconfigure every channel between end word and
window close (61). They pass, and they test behaviour beyond the rule. The
interface therefore states the rule as the condition of the end word's
deadline, not as a prohibition, and the assertion was not kept. The cases
that check the deadline (slip_queue, slip_window and this stretch) write
neither register during their bursts.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0 RTL
     - 1.1 RTL
   * - reset_adc
     - fail, no end word after the long reset
     - pass
   * - grants, back_to_back, silent_grant
     - fail, in the slip checks of the bench's slip record
     - pass
   * - the other eight
     - pass
     - pass

What was not checked
====================

The bound is eleven times the measured figure, so a 1.1 end word up to
about 9.9 us late would still pass. The lower end of the delay (the 12-cycle
flush tail) is not judged. The stretch covers one narrow QPSK burst on one
channel, with the reset just after the first payload decision. Gate
simulation, coverage and mutants were not run with these changes.
