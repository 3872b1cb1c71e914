=============================
Muchalat-BRX slice: interface
=============================

This is what the MAC, the converter, the control processor and the tester
see of ``brx_slice``. The behaviour behind it is in the plan, and the pins,
supplies and clocking that chip integration provides are in the integration
notes.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 137 MHz core clock from the chip PLL
   * - clk_axi
     - in
     - 1
     -
     - 68.5 MHz register clock, same PLL, rising edges on clk_core rising edges
   * - clk_adc
     - in
     - 1
     -
     - 102.4 MHz clock forwarded by the converter, asynchronous
   * - scan_clk
     - in
     - 1
     -
     - 25 MHz tester clock, used only with scan_mode high
   * - rst_core_n, rst_axi_n, rst_adc_n
     - in
     - 1 each
     - async
     - active-low resets of the three domains, synchronized inside, each
       low for at least four cycles of its domain's clock
   * - adc_data
     - in
     - 12
     - clk_adc
     - sample, two's complement
   * - adc_valid
     - in
     - 1
     - clk_adc
     - sample present; must be high in every cycle from a grant's acceptance
       until its end word, because each cycle with it low delays the later
       symbol instants of every running burst by one sample
   * - mac_grant_valid, mac_grant_ready
     - in, out
     - 1
     - clk_core
     - grant handshake; a grant moves when both are high at a rising edge
   * - mac_grant_desc
     - in
     - 64
     - clk_core
     - grant descriptor (below)
   * - mac_ts_value
     - in
     - 32
     - clk_core
     - DOCSIS timestamp, counting at 10.24 MHz
   * - mac_ts_tick
     - in
     - 1
     - clk_core
     - high for one cycle when mac_ts_value has advanced
   * - mac_dec_valid, mac_dec_ready
     - out, in
     - 1
     - clk_core
     - decision handshake
   * - mac_dec_data
     - out
     - 32
     - clk_core
     - decision word (below)
   * - s_axi_*
     - 
     - 
     - clk_axi
     - AXI4-Lite subordinate, 16-bit address, 32-bit data, no protection
       checks (awprot and arprot are not used)
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan_clk
     - scan chains; scan_out is low while scan_mode is low
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock root and bypasses the reset synchronizers

The converter's data and valid change 1.0 to 4.4 ns after clk_adc rises at
the pins. The MAC's inputs arrive 2.9 ns after clk_core and its outputs are
needed 3.6 ns before the next edge. The AXI and scan ports have 6.6 ns on
each side.

Grant descriptor
================

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - start
     - timestamp of the burst's first symbol, in 10.24 MHz ticks
   * - 47:32
     - length
     - symbols in the burst, preamble included, at least 1
   * - 55:48
     - modem
     - tap store index of the modem on this channel
   * - 58:56
     - channel
     - channel number, below CHANNELS
   * - 60:59
     - modulation
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 reserved
   * - 63:61
     - reserved
     - ignored

Grants for one channel must not overlap, and a later grant for a channel
must start at least five symbols after the earlier one ends. The MAC sends
grants in start-time order.

At that spacing the slice sends the words of every grant that it accepts,
however short the bursts, on every channel at once, and whatever the bursts
carry. The closest case is a
grant of one symbol every 24 ticks on a wide channel (six symbols of four
ticks), or every 48 ticks on a narrow one. A grant that starts closer to the
one before it than the rule allows can be lost without a word, and no
counter shows it.

The slice compares times modulo 2^24 samples, using bits 23:0 of ``start``
and of ``mac_ts_value``, so a grant must start less than 838,860 ticks
(81.9 ms) from the timestamp. Grants wait in an eight-entry queue and are
judged in order when they reach its head. A grant is dropped there and
counted in GRANTS_LATE when its channel is at or above CHANNELS or disabled,
when its modulation is 3, when the enable bit in CTRL is 0, or when its
start is less than ``late_ticks`` ahead. Otherwise it goes to its channel
once its start is at most ``lead_ticks`` ahead and the channel has taken its
previous burst, and GRANTS_ACCEPTED counts it. Until then it holds the head
and the grants behind it wait. The head is judged again in every cycle until
it leaves, so a grant waiting there is dropped once the enable bit in CTRL is
cleared. Bursts already handed to a channel run to their end.

Decision words
==============

.. list-table::
   :header-rows: 1

   * - Word
     - 31:30
     - 29:27
     - 26:0
   * - start
     - 01
     - channel
     - 26:25 modulation, 23:16 modem, 15:0 payload symbols granted
   * - data
     - 10
     - channel
     - 26:24 symbol count less one, 23:0 symbols, first in the low bits
   * - end
     - 11
     - channel
     - 23:20 status, 15:0 payload symbols delivered

Unlisted bits are zero. A data word carries 4 (64QAM), 6 (16QAM) or 8 (QPSK)
symbols of 6, 4 or 2 bits, fewer in a burst's last word. Payload symbols are
the burst's symbols after the preamble. End status bits are: 0 broken by a
clk_adc reset or by a late start (below), 1 aborted, 2 decisions dropped for lack of buffer, 3 taps not
written back. Words of different channels interleave; within a channel they
keep their order, and a channel's end word always follows its data.

The payload symbols granted in a start word are the grant's length less the
preamble length in PREAMBLE when the burst's first symbol reached the
equalizer, or zero when the length is not larger. The payload symbols
delivered in an end word count the symbols of the data words that were
sent. A burst with no payload symbols sends its start and end words only.

A burst whose first symbol instant has already passed when the front end
marks it, or takes it over from its queue, does not run late. It sends its
start word and its end word only, with status bits 0 and 3. On time the
front end marks a burst about 990 samples ahead of its first instant. A long
gap in the samples (adc_valid low, or clk_adc stopped) can cause this, and so
can a clk_adc reset that covers the first instants of a burst that waits
behind the channel's oldest burst not yet marked (see rst_adc_n under
"Resets").

Every accepted burst whose grant keeps the spacing rule ends with its end
word by the close of its window, ``start + SPS x length + 1024`` samples of
slice time (``SPS`` is 40 on a wide channel and 80 on a narrow one, and a
tick is 10 samples), as long as mac_dec_ready is high from the grant's
acceptance to that time and neither reset nor a CHAN_CFG write intervenes
(see "Resets" and "Registers"). A one-symbol grant on a wide channel starting at
tick 1000, for example, ends by sample 11,064 (tick 1106.4). This holds for
a burst that cannot be decoded too, such as one under an interferer, because
the slice never moves a burst's symbol instants more than 16 samples from
where the grant puts them (20 samples for a burst that starts on the sample
at which a clk_adc reset ends the channel's running burst, design review
findings, RV15). Such a burst's end word carries the usual status,
and no register counts it. The MAC finds its bad decisions as it finds those
of any noisy burst. While mac_dec_ready is low, the end word waits for its
turn in the decision buffer.

The slice holds 16 words for the MAC. A data word that finds no room is
dropped, and so are the later data words of its burst, whose end word then
carries status bit 2. A start or end word that finds no room waits and is
sent later, and while a start word waits the data words of its burst are
dropped. A burst whose first decision comes while its channel still waits to
send the previous burst's end word sends no words at all, and each word it
would have sent, start and end words included, counts in DEC_OVERFLOWS. The
previous burst's owed words are still sent, its start word before its end
word. Every dropped word counts once in DEC_OVERFLOWS.

Registers
=========

Addresses are byte addresses; every register is 32 bits and must be
accessed whole, except the windows, which honour the write strobes.
Counters wrap, and a write of any value clears them. Every register resets
to the value in the table, and the windows' memories keep their contents.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x42525831
     - 0x42525831
   * - 0x0004
     - CTRL
     - RW
     - 0
     - 0 enable; 5:4 coefficient set
   * - 0x0008
     - STATUS
     - RO
     - live
     - 0 to 3 bank, fe, eq, mem clocks on
   * - 0x000C
     - CONFIG
     - RO
     - CHANNELS
     - 3:0 CHANNELS
   * - 0x0010
     - PREAMBLE
     - RW
     - 0x7F20
     - 6:0 length in symbols; 14:8 PRBS seed (not zero)
   * - 0x0014
     - LOOPS
     - RW
     - 0
     - 3:0 timing gain; 7:4 carrier gain; 11:8 mu_train; 15:12 mu_track
   * - 0x0018
     - WB_LIMIT
     - RW
     - 0
     - 15:0 largest mean ``|e_re| + |e_im|`` that still writes taps back
   * - 0x001C
     - LEAD
     - RW
     - 0
     - 15:0 lead_ticks; 31:16 late_ticks
   * - 0x0020 + 4c
     - CHAN_CFG[c]
     - RW
     - 0
     - 0 enable; 1 narrow (1.6 MHz); 8:4 bin, 0 to 16
   * - 0x0040
     - GRANTS_ACCEPTED
     - RW0C
     - 0
     - grants handed to a channel
   * - 0x0044
     - GRANTS_LATE
     - RW0C
     - 0
     - grants dropped as late or invalid
   * - 0x0048
     - BURSTS_BROKEN
     - RW0C
     - 0
     - bursts ended by a clk_adc reset
   * - 0x004C
     - WB_SKIPPED
     - RW0C
     - 0
     - write-backs skipped
   * - 0x0050
     - SLOT_OVERFLOWS
     - RW0C
     - 0
     - symbols that found their channel's slot full
   * - 0x0054
     - DEC_OVERFLOWS
     - RW0C
     - 0
     - decision words dropped
   * - 0x0058
     - DEC_WORDS
     - RW0C
     - 0
     - decision words sent
   * - 0x005C
     - FIFO_OVERRUNS
     - RW0C
     - 0
     - sample words dropped at a full FIFO
   * - 0x0080
     - SNAP_CTRL
     - RW
     - 0
     - 0 arm (write 1); 1 done (RO)
   * - 0x0100 + 4b
     - SNAP_DATA[b]
     - RO
     - kept
     - branch b of the snapshot frame, sign-extended
   * - 0x4000 to 0x43FF
     - COEF
     - RW
     - kept
     - set s, branch b, half h at 0x4000 + 8 (32 s + b) + 4 h
   * - 0x8000 to 0x9FFF
     - TAPS
     - RW
     - kept
     - modem m, word w (0 to 5) at 0x8000 + 32 m + 4 w

CHAN_CFG[c] should be written only while channel ``c`` has no grant
queued or in progress, that is, after its last burst's end word, and
PREAMBLE only while no channel has. The front end and the scheduler read
these registers while a burst runs, so a write during a burst takes effect
on that burst. It can leave the burst with a payload count other than its
start word's, with moved instants or, with the enable cleared, with no end
word, and the end word's deadline under "Decision words" does not hold for
it.

A bin above 16 is not allowed. The FFT makes bins 0 to 16 only, so a
channel set to a higher bin gets no samples. Its grants are accepted and
never send a word, the grants behind them wait until they are late, and the
bank never stops.

A grant goes to its channel once its start is at most ``lead_ticks`` ahead,
and at once if it reaches the head later than that. A grant that wakes a
stopped slice is decoded only if it goes to its channel at least 66 ticks
before its start, because the bank's first two frames after its clock starts
hold samples from before the stop (plan, "Regional clock gates"). With
``late_ticks`` at 66 or more, such a grant is dropped and counted as late
instead. With a smaller ``late_ticks`` (the bench's cases use 8) the MAC must
send its grants early enough itself.

A read or write of an unlisted address answers DECERR. SNAP_CTRL armed
captures the 32 branch outputs of the next whole frame.

The PREAMBLE reset value is a length of 32 symbols and a seed of 0x7F.
Address bits 1:0 are ignored. CHAN_CFG[c] for ``c`` at or above CHANNELS,
and TAPS words 6 and 7 of an entry, are unlisted. The registers ignore the
write strobes, so a register write sets all of its bits. A write to a
read-only register answers OKAY and changes nothing, and so does a write of
0 to SNAP_CTRL. Bits that a register does not list read as zero.

SNAP_CTRL bit 0 reads 1 from the arm until the whole frame is captured, and
then bit 1 reads 1. Arming does not ask for the bank clock, so with no
burst near the snapshot waits until the bank region opens. CTRL's
coefficient set applies from the next whole frame.

FIFO_OVERRUNS counts every dropped word once, except a word whose drop
reaches clk_core while the FIFO is being flushed. BURSTS_BROKEN counts one
for each channel whose burst window has passed its mark time
(``start - 640`` samples) when a flush starts, once for each burst. The
window runs to ``start + SPS * length + 1024`` samples, with ``SPS`` 40 on a
wide channel and 80 on a narrow one, so a wide burst that ends just before a
flush can still be counted. Only the burst that a channel was last handed
has a window, so a flush counts at most one burst a channel. The bursts
handed to the channel before it, and a burst whose mark time comes after the
flush starts, end broken without being counted.

A COEF half ``h`` holds taps ``2h`` and ``2h+1`` of the branch, tap ``2h`` in
the low 16 bits. A TAPS word ``w`` is bits ``32w+31:32w`` of the 192-bit
entry. A window write changes only the bytes that its strobes select: the
SRAM's bit mask comes from the addressed half and the strobes, so one SRAM
cycle changes only those bits and no read-modify-write is needed.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI access and the bank on u_coef0 or u_coef1
     - The bank wins. The access waits for a cycle in which the bank does
       not read that SRAM (five of every 21 cycles in steady state) and for
       the bank clock, then completes. A write lands between two frames'
       reads, so a frame uses either the old or the new word, never half.
   * - AXI access and burst load or write-back on u_taps*
     - The equalizer's request wins. The access completes in the next free
       cycle. An AXI write to an entry that a burst is using is overwritten
       by that burst's write-back.
   * - Two bursts on one modem index
     - Each loads the entry when its first symbol reaches the equalizer; the
       later write-back wins.
   * - Back-to-back bursts on one channel
     - The second burst's load follows the first one's write-back in order,
       so it sees the written taps.
   * - Grant queue full
     - mac_grant_ready is low until the head grant leaves the queue.
   * - A burst whose timing loop reaches its limit
     - The symbol instants stay within 16 samples of the grant's, and with
       mac_dec_ready high from the grant's acceptance the burst ends by its
       window's close with its usual end word. Its decisions can be wrong,
       and neither the end word nor a register says so. The bursts queued
       behind it start as granted.
   * - Late grant
     - Dropped with no decision words, counted in GRANTS_LATE.
   * - Due grant and its channel's previous burst not yet taken
     - The grant waits at the head of the queue, and the grants behind it
       wait too. It is dropped as late if its start comes within
       ``late_ticks`` meanwhile.
   * - AXI write and AXI read both complete in the port
     - The write is handed to the registers first. A complete write waiting
       in the port holds back a complete read, also while the B channel
       still holds the previous write's response because bready is low. The
       read is handed over only after that write has been handed over and
       answered.
   * - Register write to a counter and an event of that counter in the
       same cycle
     - The counter is cleared and the event is counted, so it reads 1.
   * - CTRL write of the coefficient set during a frame
     - The frame being read keeps its set, and the new set applies from the
       next whole frame.
   * - SNAP_CTRL arm during a capture
     - The capture restarts on the next whole frame. Until it is done,
       SNAP_DATA may return values of either snapshot.
   * - mac_dec_ready low and the decision buffer full
     - The rules under "Decision words" apply. The words in the buffer are
       sent in order once mac_dec_ready returns.
   * - Register write and the start of a clk_core reset
     - A write that the registers have taken when the reset starts may take
       effect before it, and be cleared by it, or after it. Either outcome
       is correct.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - rst_core_n
     - Aborts every burst, clears every register and the grant queue, and
       empties the decision buffer. While it lasts mac_grant_ready and
       mac_dec_valid are low, and the AXI port accepts nothing and answers a
       transfer that it has already accepted but not handed over with
       SLVERR. A write already handed to clk_core completes. The SRAM
       contents are kept. A read already handed over is also answered with
       SLVERR, with zero data. A write already handed over is handed over
       again when the reset ends and answered as usual. The reset also
       empties the sample FIFO, but the pairing of samples carries on. Words
       of aborted bursts that have not been sent are lost, and no end word
       follows them. The slice time stays right, because it is not reset.
   * - rst_axi_n
     - Drops the AXI transfer in flight and keeps every register. After it,
       the port accepts nothing until the registers report that no access it
       handed over is still pending.
   * - rst_adc_n
     - Empties the sample FIFO, restarts the pairing of samples, and breaks
       every burst in progress and every burst queued behind it in the front
       end. A broken burst ends with status bits 0 and 3 and writes no taps
       back. The data words of the burst in progress hold the decisions made
       before the reset, and a burst broken before its first decision sends
       its start word and its end word only. The channel's oldest
       burst that waits for its mark is broken as well if its mark time
       passes while the FIFO is flushed: it sends its start word and its end
       word only, with status bits 0 and 3. A later burst whose mark time
       also passed during the flush, and a burst whose mark time comes after
       the flush has ended, is decoded as usual if its first symbol instant
       is still ahead when it is marked, and broken in the same way if
       not. The end word of the
       burst in progress follows the channel's first sample after the reset,
       within ``SPS + 1028`` samples and 15 clk_core cycles of the reset's
       end however long the reset lasted, while mac_dec_ready is high. The
       other broken bursts end on the channel's following samples, one a
       sample (16 samples apart) and oldest first, before any later burst
       starts. A burst marked broken on a sample picked while the flush
       lasts can send its two words before the reset ends. The FIFO stays
       empty until 12 clk_core cycles after the end of the reset reaches
       clk_core, and BURSTS_BROKEN counts as stated under "Registers".

The first access after any reset ends is accepted normally, in its first
cycle.

A reset pin may be asserted at any time and in any order with the others.
It must stay low for at least four cycles of its own domain's clock, with
that clock running, because the reset is synchronized and applied through
the flops' data inputs.
