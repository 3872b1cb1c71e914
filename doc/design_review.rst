=======================
Design review findings
=======================

The plan was reviewed against the specification's targets before design
work, in independent passes that each worked concrete cases through it and
reported only faults that they could show. A later reading of the plan
against the specification's targets added the cases RV1 to RV5, found by
reading alone, and a bench stretch written for a surviving mutant found RV6
and RV7. Release 1.1 fixes both. Its change to the plan was reviewed once,
as the plan was, by a pass that read only the specification and the changed
plan and worked concrete cases through them (slip at each channel width,
mode changes and resets during a slipped burst, the queue at its full depth,
the regional gates while a burst runs to the end of its window). It found
RV8 to RV12. The new bench stretches found RV13, and the kit's extra DRC
rules, run once on release 1.0's GDS, found RV14. After that review the
step's logic got one more cycle to meet the clock, and a second pass of the
same kind on that change found RV15, and the equalizer unit case written
for mutant 107 found RV16. The step then got a second extra cycle, since
the first left it far over the clock on the routed block, and a third pass
of the same kind worked that change. The table keeps each finding, its fix, and the
test or check that covers it.

Bench runs and model checks are given with their result on the RTL as it
stands. For the checks on the routed design, the figures of the released
design are in the release 1.0 record, whose run R15 gave SIGNOFF PASS with
the release bars and passed every own check. Earlier runs are named where
they show how a finding was fixed. R13's figures, where they stand below,
are those of the same RTL and tree, and R15 passed each check that they
illustrate.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - A cubic interpolator on the 6.4 Msps bin output, ahead of the matched
       filter, folds the inner half of each neighbouring channel into the
       band. A numerical model gave 18 dB of MER for a 3.2 MHz channel and
       4 dB for a 1.6 MHz channel with neighbours in both bins.
     - The RRC runs at the bin rate ahead of the interpolator and is sized
       for 1.6 MHz channels at 5 samples per symbol. The model then gave 33
       and 41 dB.
     - model/check_mer.py (at least 30 dB for 64QAM on both widths, with
       equal-density neighbours in both bins) passes, with a worst case of
       35.6 dB at 3.2 MHz and 36.4 dB at 1.6 MHz for the 33-tap RRC. The
       bench run ``neighbours`` (four 64QAM channels, two of each width,
       with neighbours in both bins) passes.
   * - DR2
     - high
     - Symbols of one channel leave the front end 42.8 or 64.2 cycles apart,
       and several channels often leave in one frame. One shared queue
       whose head waits for its taps grows without bound and loses symbols.
     - One waiting symbol per channel, any ready channel issues, oldest
       first, 42 cycles from arrival to taps written at CHANNELS channels.
     - The bench run ``workload`` (four 64QAM channels, 2,048-symbol bursts,
       starts 30 samples apart) passes with FIGURE msym_per_s 10.24. The
       equalizer's assertions, that no symbol starts before its channel's
       taps are written and that no symbol finds its slot full, held in all
       eleven runs that the bench had at RTL freeze. A twelfth run,
       ``silent_grant``, was added later. The equalizer's unit check passes
       at 37 cycles (40 for a burst's first symbol).
   * - DR3
     - high
     - Switching bursts when the timestamp reaches a grant decides the last
       symbols of burst A with burst B's taps, and B's load can overtake A's
       write-back when one modem has both.
     - Frames carry their time, burst marks move with the samples, and the
       equalizer issues write-back and load to the tap store in order.
     - The bench run ``back_to_back`` (bursts at the minimum guard time, one
       modem twice in a row, one index on two channels at once) passes. It
       checks every decision and that each completed burst's entry was
       written back, but does not compare the stored taps with the model.
   * - DR4
     - high
     - An AXI coefficient read waits for a free SRAM cycle. A clk_axi reset
       during the wait lets the stale completion answer the next read, and a
       clk_core reset clears the request so that RVALID never rises.
     - After its own reset the AXI port accepts nothing until the registers
       report nothing pending. During a clk_core reset an accepted transfer
       is answered with SLVERR, and a write already handed over completes.
     - The bench runs ``reset_axi`` (a coefficient read and a tap read
       pending at the reset) and ``reset_core`` (a read in flight answered
       with SLVERR) pass. Both make an access in the first cycle after the
       reset.
   * - DR5
     - medium
     - In every second frame a tap column spans two 32-sample blocks, so a
       ring SRAM chosen once a frame multiplies branches 16 to 31 by the
       wrong column.
     - The SRAM for each tap is chosen on every read, with the coefficient
       fields rotated to match. The ring holds 16 prototype lengths.
     - model/check_bank.py and the bank unit check (impulses at sample
       32k + 16, every bin compared bit for bit) pass, and so does the
       bench run ``impulse``, whose snapshot of such a frame matches the
       model.
   * - DR6
     - medium
     - A modem bonded on two channels shared one tap entry, and a clk_adc
       reset in mid-burst let taps adapted across the gap overwrite good
       ones.
     - A modem index names one modem on one channel, the later write-back
       wins, and a broken burst writes nothing back.
     - The bench run ``reset_adc`` (two bursts broken, both entries read
       back unchanged) passes. Two bursts on one index run in
       ``back_to_back``, but no run checks which write-back wins.
   * - DR7
     - medium
     - An asynchronously asserted core reset cleared mac_dec_valid inside the
       MAC's setup window and moved SRAM inputs inside their hold window.
     - Every reset passes a two-flop synchronizer in its own domain and is
       applied synchronously, so the ordinary setup and hold checks cover
       it. scan_mode bypasses the synchronizers.
     - The bench run ``reset_core`` (reset while a decision word is held at
       the MAC port) passes. No run aims a reset at a tap write-back.
       Sign-off's crossings check covers the synchronizers and its slack
       check the reset paths, with figures in the release 1.0 record.
       Crossings failed on R10 and R11, where the first stage of the
       clk_core synchronizer drove six regional copies, and on R12, where
       u_rsync_axi's first stage also fed a scan lockup latch. The copies
       now hang on the second stage and no chain ends on a first stage. In
       R13 both checks passed every item.
   * - DR8
     - medium
     - The SRAM read path has about 1.1 ns of slack at the slow corner, not
       1.4 ns.
     - Every DOUT goes straight to a flop in its wrapper, placed at the pin.
     - Sign-off's slack check (setup at the slow corner with maximum RC)
       covers the SRAM read paths, with figures in the release 1.0 record.
       The read paths are not reported on their own. R11's report listed no
       SRAM read path among its worst 20, and R12's worst paths started at
       the tap store's response flops, whose clock came late through channel
       buffers. In R13 every setup item passed, at +0.144 ns at worst.
   * - DR9
     - none
     - Taking the MAC output delay from the clock at the port leaves only
       0.07 ns at 2.7 ns of insertion.
     - None needed. Port budgets count from the mean clock arrival at the
       registers, so the insertion cancels.
     - Sign-off's sdc and clocks checks, with figures in the release 1.0
       record. The clocks check failed on R10 and R11 on scan_clk's port
       skew in shift mode (3.03 ns against 1.2 ns on R11), which went away
       with the shift-mode balance of the scan legs. Both checks passed on
       R12 and R13.
   * - RV1
     - high
     - A burst that arrives with its carrier 90 degrees from the NCO phase
       lands every point on another valid point, so decision-directed loops
       stay there with zero error and wrong decisions. A first mark accurate
       only to a frame (0.4 symbol) can lose the first symbol.
     - Every burst starts with a known QPSK preamble (PRBS, length and seed
       in PREAMBLE), during which the LMS and the carrier loop train on the
       known symbols. Frame times are stamped to about one sample, and the
       symbol instants come from the timestamp, so the first symbol is found
       exactly.
     - The model's cases draw a random carrier phase for each burst, and
       every bench run compares each payload decision with the transmitted
       symbol. All twelve runs pass. The silent grants of ``silent_grant``
       carry no symbols, so their decisions are checked for form only.
   * - RV2
     - high
     - The MAC may hold mac_dec_ready low for 500 cycles, which valid/ready
       allows, and the plan gave no buffer, stall limit or overflow result.
     - A 16-word decision buffer, enough for 700 cycles at the full
       four-channel 64QAM load. On overflow the burst's further data words
       are dropped, its end word is marked, and DEC_OVERFLOWS counts it.
     - The bench run ``mac_stall`` (500 cycles of ready low at full load,
       nothing lost) passes.
   * - RV3
     - medium
     - A 32-bit AXI write to a 64-bit coefficient or tap word overwrote the
       other half with BM all ones.
     - AXI window writes drive BM from the addressed half and the strobes.
       Tap write-back keeps BM all ones.
     - The bench run ``axi_windows`` (half-word and strobed writes during
       bursts leave the other bytes intact) passes.
   * - RV4
     - medium
     - A grant in which the modem stays silent adapts the taps on noise and
       stores them.
     - Taps are written back only when the burst's mean error is within
       WB_LIMIT. Otherwise the entry is kept, WB_SKIPPED counts the event,
       and the end word carries status bit 3.
     - The bench run ``silent_grant`` passes. Three grants whose modems
       send nothing (64QAM, 16QAM and QPSK, noise only) run beside a 64QAM
       burst that decodes. Each silent grant ends with status bit 3, adds
       one to WB_SKIPPED and leaves its entry as setup wrote it, and the
       decoding burst's taps are written back. The run sets WB_LIMIT to 128.
       At the 512 of the other runs, silent 64QAM and 16QAM grants (mean
       errors of about 246 and 503 in the model) would still be written
       back, because the limit does not scale with the modulation.
   * - RV5
     - medium
     - The cleared flops of an asynchronously asserted reset could change
       SRAM address and write pins inside their setup or hold window, on a
       path that static timing does not check.
     - Resets are applied synchronously through the data inputs, and the
       four regional gates are held open throughout a core reset.
     - The bench run ``reset_core`` passes. Sign-off's slack check covers
       the reset paths to the SRAM inputs in both modes at every corner,
       with figures in the release 1.0 record. R11 missed setup by 0.55 ns
       on 30 endpoints. In R13 every setup and hold item passed (setup
       +0.144 ns, hold +0.026 ns).
   * - RV6
     - medium
     - The timing loop moves every symbol instant by up to four samples a
       symbol, and nothing bounds the sum. With a carrier on the channel's
       bin, amplitude-modulated at 1.2 MHz, a 127-symbol burst ended about
       350 samples late. The front-end queue of four rests on no last
       instant coming 208 samples late ("Front-end burst queue" in the
       plan), so behind such a burst a fifth marked burst can be dropped
       without a word.
     - Release 1.1 rounds the Gardner step and holds each burst's slip, the
       sum of its steps, within 16 samples either way (plan, "Front end").
       The queue condition then holds with 16 samples to spare at most
       (plan, "Front-end burst queue").
     - The grants run plays the slip_queue case, a 127-symbol burst under
       the interferer followed by six one-symbol grants at the minimum
       guard. On 1.0's RTL the fifth burst is lost and the sixth's start
       word comes in its place. On 1.1 every word matches. The silent_grant
       slip stretches check that the end words of a slipping burst and the
       burst at its guard lie as the limit allows.
   * - RV7
     - medium
     - A burst whose instants slip past its scheduler window, which closes
       at start + SPS x length + 1024 samples, keeps its channel waiting
       after the bank clock has stopped. A 300-symbol grant on the same
       interferer, with nothing else scheduled, stalled with STATUS at 0xE,
       and its end word came only when an unrelated grant woke the bank.
     - The slip limit keeps a burst's last instant at least SPS + 656
       samples before its window closes (plan, "Scheduler"), and the
       interface states that the end word comes by the window's close
       ("Decision words").
     - The back_to_back run plays the slip_window case, a 300-symbol grant
       under the interferer with nothing else scheduled, and checks that
       the end word comes by the window's close. On 1.0's RTL it does not
       come. On 1.1 it comes 643 samples before the close, with the status
       and payload count that the model gives.
   * - RV8
     - medium
     - A clk_adc reset that lasts past a burst's window close leaves the
       broken burst in the front end. Once the flush ends no burst is near,
       the bank stops, and the first sample after the reset, which would
       end the burst, never arrives. A one-symbol wide grant at tick 1000
       with rst_adc_n low from sample 10,100 to 12,100 shows it.
     - A burst that the front end still holds counts as near, so the bank
       runs until the burst has ended (plan, "Regional clock gates"). The
       interface bounds the broken burst's end word from the reset's end
       ("Resets").
     - The reset_adc run ends with a stretch that grants one narrow burst,
       holds rst_adc_n low from after its start word to 2,048 samples past
       its window's close, and checks the broken burst's words and that its
       end word comes within the interface's bound of the release. On 1.0's
       RTL no end word comes. On 1.1 it comes 979 ns after the release.
   * - RV9
     - medium
     - A CHAN_CFG write during a burst breaks the end word's deadline.
       With the enable cleared, the channel's bins stop and the burst never
       ends. With the width changed, the window and the instants follow the
       new symbol length.
     - The interface asks the MAC to write CHAN_CFG[c] only while channel c
       has no grant queued or in progress ("Registers"), and its deadline
       holds only then ("Decision words").
     - Document only. An assertion written for the rule found that three
       runs write CHAN_CFG during a burst or its window on purpose: the
       reset_adc marker stretch (12 writes), impulse (3) and the silent_grant
       slip stretches (61, all after the end word). They pass, and the
       cases that check the deadline write neither register during their
       bursts. The assertion was not kept, because the rule conditions the
       deadline rather than forbidding the write.
   * - RV10
     - low
     - PREAMBLE is read when a burst starts in the front end for its
       training symbols and when its first symbol reaches the equalizer for
       its start word, so a write between the two gives a start word whose
       payload count the burst does not deliver.
     - The interface asks the MAC to write PREAMBLE only while no channel
       has a grant queued or in progress ("Registers").
     - Document only, as for RV9.
   * - RV11
     - low
     - The end word's deadline as first written left out the bursts that a
       clk_core reset aborts (no end word follows them) and grants closer
       than the spacing rule, which can be accepted and then lost.
     - The deadline applies to grants that keep the spacing rule and to no
       burst that a reset ends ("Decision words").
     - Document only. The bench's cases keep the spacing rule, and the
       reset runs check the words of aborted and broken bursts as before.
   * - RV12
     - low
     - A burst whose channel still owes the previous burst's end word sends
       no words at all, so "mac_dec_ready high" must hold from the grant's
       acceptance, not merely from the burst's first decision.
     - The deadline and the new row of "Requests that meet" require
       mac_dec_ready high from the grant's acceptance to the window's
       close.
     - Document only. The deadline is checked only in cases that hold
       mac_dec_ready high throughout, and no run checks it under a stall.
   * - RV13
     - medium
     - The interface's rst_adc_n row promised one more payload symbol,
       taken from the first sample after the reset, before a broken
       burst's end word. The RTL sends none, because the marker symbol that
       ends the burst sends no decision, and the bench's check of broken
       bursts accepted any prefix of the data, so no run saw it. The long
       clk_adc reset stretch of release 1.1 found it on 1.0's RTL and on
       1.1's.
     - The interface states what the RTL does: the data words hold the
       decisions made before the reset ("Resets").
     - The long clk_adc reset stretch checks that the data word holds
       exactly the decisions made before the reset.
   * - RV14
     - low
     - The kit's extra DRC rules, run once on release 1.0's GDS (R15's),
       flag 31 shapes: 21 under M3.d and 10 under M4.d, the minimum metal
       area of 0.144 um2. They are the pins of the 31 unread inputs
       (s_axi_awprot, s_axi_arprot, the byte bits of the AXI addresses,
       bits 23 to 31 of mac_grant_desc and mac_ts_value, and bits 61 to 63
       of mac_grant_desc), whose 0.6 by 0.2 um pin shapes have no wire
       joined to them. Sign-off's release bars leave these rules out above
       10,000 cells, so release 1.0 never ran them.
     - The final stage adds a metal stub, on the pin's own layer and
       reaching inward from the die edge, to each pin whose merged shape is
       under its layer's minimum area (flow/pin_stubs.tcl; release 1.1 did
       it in its ECO routing stage). The pin shapes themselves stay as
       they are.
     - The extra rules on release 1.2's GDS (release 1.2 record).
   * - RV15
     - low
     - A channel's samples are not always a frame apart. With four
       channels on bin 0 and only channel 3 in a burst, the MAC may switch
       channels 0 to 2 off between two frames (they have no grant), and
       channel 3's next sample then comes 9 cycles after the last one
       instead of 21. A Gardner step, written back 17 cycles after its
       sample (15 in release 1.0), then arrives after that next sample. The
       schedule only adds it once the countdown has turned toward the next
       on-time instant, which is at least 22 cycles away, so an ordinary
       burst loses nothing. If that short-gap sample also carries
       ``sel_broken`` from a clk_adc flush and a new mark on the channel,
       the broken burst's late step is taken by the new burst and moves
       its first instant by up to 4 samples. The third pass found that the
       second extra cycle widens the case: at 17 cycles the step can meet
       the next sample of the channel at the minimum frame spacing (17
       cycles) with no channel switched off, and the schedule keeps a step
       that arrives in the cycle of a takeover (its set wins over the
       takeover's clear). The new burst's instants can then lie up to 20
       samples from its grant, not 16, while its slip does not count the
       step.
     - Not fixed in release 1.1. It needs a flush and a new mark on the
       channel's next sample while the last step of its running burst is
       in flight, and it was present in release 1.0 too (there only after
       a channel was switched off). The plan ("Front end") and the
       interface ("Decision words") now give 20 samples for such a
       burst; the window and the queue keep their margins at 20. A fix
       would carry a burst tag with the step and drop a step whose burst
       has ended, in the schedule (about 3 flops a channel).
     - None yet. The fe_timing unit check (``make unit_timing``) checks
       each step's cycle, but not the schedule's use of a late step.
   * - RV16
     - low
     - After a converter reset, a broken burst's marker and the next
       burst's first symbol can reach the equalizer one frame apart on
       every channel. In the equalizer unit check's handover case,
       channel 3's first symbol then has its taps written 54 cycles after
       it arrived, past the hard bound of 53 that the plan gives in
       "Equalizer loop" (42 on the other channels). With the symbols of one
       frame arriving in consecutive cycles it was 62. The channel's next
       symbol waits on the slot, and every word, carrier error and tap
       entry matched the bench's model.
     - Not fixed. The plan's bound does not count a marker's end beat and
       tap load ahead of a first symbol one frame later.
     - ``make unit_eq`` plays the case and prints the handover timing. Its
       latency figures keep one arrival per channel, so they do not flag
       it.
   * - RV17
     - medium
     - Third pass, on the second extra cycle of the step. The plan's delay
       table still gave 16 cycles for the step where the changed text gave
       17, and had no row for the slip's update. The text's reason for the
       step's deadline was wrong: on a wide channel the countdown can turn
       toward the next on-time instant one sample after the on-time
       instant, not two; what lies at least two samples away is the
       sample that can carry the next on-time instant. The bound on a
       channel's move within a frame counts every other channel, not only
       those on its bin ((CHANNELS - 1) x 4 cycles), and the slip is read
       37 cycles or more after the on-time instant, not 22.
     - Fixed in the plan ("Front end"): delay table 17 for the step and 18
       for the slip, the deadline argued from the sample that can carry
       the next on-time instant, the move bound and the read cycle as
       above. The conclusion stands: at least 22 cycles at four channels.
     - ``make unit_timing`` checks each step on its cycle (six cycles after
       the interpolant) and fails on the release 1.1 RTL with the earlier
       figure of five.
   * - RV18
     - low
     - Third pass. The plan did not say when ``timing_gain`` is taken. If
       the rounding offset and the shift took it in different cycles, a
       LOOPS write between them would mix two gains: from 15 to 0, a zero
       error would give a step of 16383, cut to 1023 (4 samples on one
       symbol).
     - Fixed in the plan: the gain is taken once, with the error, and
       travels with the step, so a LOOPS write acts from the next step
       formed after it. The RTL takes it so (``turned_gain``).
     - The fe_timing unit check (``make unit_timing``, in CI) has a group
       in which ``timing_gain`` is written in about every other cycle,
       apart from the interpolants, and expects each step from the gain of
       the cycle after the products (three cycles after the interpolant);
       133 of its steps have the gain written again while in flight. It
       fails on two deliberate bugs in tests/cases/timing_gain (``make
       unit_timing_bad``): the shift reading the live gain (59 of 2,292
       steps wrong) and the gain taken with the interpolant (110).

Recomputed budgets
==================

The pin counts (133 east, 138 north), the gate enable path (5.5 ns), the
Gray pointer bound, the clk_axi crossing and the grid were recomputed and
held.

The outline (0.766 mm2 of SRAM and about 0.8 mm2 of cells at 52% in about
1960 by 1510 um) did not hold once the cells were counted. The frozen RTL
needs 2.43 mm2 of cells and a core of 2827 by 2174 um, as the RTL freeze
record derives in its section "Outline of the final netlist".

The trunk (about 0.85 ns to the farthest gate at slow) did not hold in R10
and R11, whose trunk, built before the planned clock tree, took 1.2 to 1.5
ns extracted. The planned trunk reached every gate at 0.680 ns in R12 and
R13. ``make clock_report`` measures it, and the release figure is in the
release 1.0 record.

The idle-to-full-load power ratio was estimated at 5 to 10%. ``make
power_ratio`` measured 12.3% on R10 and 12.2% on R13 (28.2 mW idle against
230.9 mW busy), within the 15% target, and the release figure is in the
release 1.0 record.

Clock tree review
=================

The planned clock tree (plan, section "Clock tree") was reviewed before it
was routed, in one pass that read only the specification's targets and the
plan and worked stage delays from the kit's Liberty tables and wire values.
Its findings, the fixes and the checks that cover them are below. Runs C1
to C7 are the tree stage alone on R10's placement, and C8 the tree stage and
global route on R12's placement, as the run record "Planned clock tree, tree
stage alone" describes in its section "Runs".

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CT1
     - high
     - The budget ended at 2.58 to 2.73 ns against 2.7 ns before any
       derate, and several stage figures disagreed with the Liberty tables
       (stem and hub 0.26 and 0.24 ns against 0.16 and 0.13).
     - The stage figures are taken from the timer on the built tree. The
       first-level repeaters went from four to three (600 um spacing), and
       far sinks and SRAM clock pins got leaves of their own (CT3).
     - ``make clock_report`` on the routed design, with figures in the
       release 1.0 record. Run C6 gave 2.33 to 2.75 ns over all clk_core
       sinks on placement estimates. Routed, R12 met the trunk targets but
       its bank and mem sinks reached 3.45 ns in the SRAM channels, where
       the channel split at global route had put up to five buffers on the
       tree's nets. From C8 on, clock nets stay out of the channel split and
       channel sinks are planned from the channel mouths. R13 met all 13
       targets, with the trunk at 0.680 ns, the gates within 0.001 ns,
       insertion of 1.999 to 2.590 ns and 0.591 ns of skew.
   * - CT2
     - high
     - Moving a cut into the widest gap by a tenth of the count can give a
       leaf more than 8 sinks, since the leaves hold 7.2 on average in the
       front end's tree.
     - A cut moves only as far as every part still fits the leaves below
       it at 8 sinks each.
     - Sign-off's electrical check (fanout) on the routed design, with
       figures in the release 1.0 record. The tree report of C6 listed the
       fanouts. R13's electrical check reported slew misses only.
   * - CT3
     - high
     - Equal cuts of the ungated tree join clusters a millimetre and more
       apart on one unrepeated net (in the model, a 2.1 mm leaf net and 0.66
       ns of skew in that tree alone).
     - Cuts go into the widest gap, and a sink more than 150 um from its
       leaf moves to a leaf of its own, hung on the nearest last-level
       buffer with room, at the same depth.
     - ``make clock_report`` (skew by region), with figures in the release
       1.0 record. Run C4 against C2 on placement estimates: bank's latest
       sink 3.13 ns to 2.87 ns (one leaf had joined u_bank.frame_time[0] to
       FFT flops 1.2 mm away), ungated skew 0.33 to 0.24 ns. Routed, R13's
       ungated skew was 0.334 ns.
   * - CT4
     - medium
     - The same number of repeaters on first-level branches of 0.3 and 1.9
       mm differs by about 0.14 ns, and one trim stage is 0.14 to 0.15 ns, so
       with 5% OCV the skew could reach 0.62 ns.
     - Repeaters are spaced evenly along each branch. The regions are
       trimmed to the latest mean in whole stages.
     - ``make clock_report`` (skew over all clk_core sinks), with figures in
       the release 1.0 record. Run C6 gave 0.42 ns on placement estimates,
       and R13, routed, 0.591 ns against 0.6 ns.
   * - CT5
     - medium
     - clk_axi is matched to clk_core on mean arrivals, while the target
       applies at the crossing flops, where the two trees share nothing.
     - The clock report finds every register pair that crosses between
       the clocks and reports the worst difference of clock arrival against
       0.3 ns. The clock tree stage gives the leaves of the crossing
       clk_core registers stages up to the latest of them and clk_axi the
       stage count that makes the worst pair smallest.
     - Closed. ``make clock_report`` on R17's final database: 0.134 ns over
       2,480 pairs (0.445 ns on R16's clock tree with the mean balance).
       The check was seen failing with clk_axi made 1 ns late (the
       clock_crossing case of ``make check_bad_inputs``, run on R16's clock
       tree database).
   * - CT6
     - medium
     - In shift, scan_clk runs 2.3 mm to the clk_adc mux on the west edge,
       and matching means does not bound the skew between the domains.
     - The stages on the scan legs are counted from the arrivals measured
       in shift, scan_clk's wire included, and hold is repaired with the
       shift constraints after the tree.
     - Sign-off's slack check (hold in shift at every corner) and clocks
       check, with figures in the release 1.0 record. In run C2 four stages
       brought clk_adc's mean in shift to 3.14 ns against clk_core's 3.07
       ns, and hold in shift was +0.026 ns at the tree stage. Routed, shift
       hold was -3.176 ns on R11 and -0.461 ns on R12, at u_fifo's pointer
       synchronizers. The ECO stage now balances the scan legs again on the
       extracted routes and repairs shift hold first. In R13 hold passed in
       both modes (+0.026 ns at worst) and so did the clocks check. The
       nets of the 50 cells that this repair added were the ones left open
       in R13.
   * - CT7
     - low
     - clk_adc's insertion of about 1.4 ns is close to its 1.5 ns target.
     - Not changed. The figure is from the clk_adc pin to its sinks.
     - ``make clock_report`` (clk_adc insertion), with figures in the
       release 1.0 record. Run C6 gave 1.42 to 1.46 ns on placement
       estimates. Routed, R12 gave 1.00 to 1.02 ns and R13 1.002 to 1.023
       ns.
   * - CT8
     - medium
     - The idle power claim leaves out clk_adc, and by switched clock
       capacitance idle clock power is about 16% of full-load clock power.
     - Not changed.
     - ``make power_ratio`` on the routed design, with figures in the
       release 1.0 record. It gave 12.3% on R10 and 12.2% on R13 (28.2 mW
       idle, 230.9 mW busy) against the 15% target.
