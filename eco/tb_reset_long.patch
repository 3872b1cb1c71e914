--- a/tb/brx_slice_tb.sv
+++ b/tb/brx_slice_tb.sv
@@ -2480,6 +2480,156 @@
     end
 
     check_marker_at_slot_start();
+    check_long_adc_reset();
+  endtask
+
+  // A clk_adc reset that outlasts the window of the burst it breaks. The burst stays in the front end
+  // until the first sample after the reset, so the bank must keep running for that sample, and the
+  // burst then ends with the decisions sent so far and its end word.
+  //
+  // The start word leaves with the first payload decision, and on a narrow channel the next instant
+  // is 80 samples on. The reset falls clear of the frame that carries that instant, before it or
+  // after it, so the number of payload symbols decided before the reset is known.
+  localparam int LONG_RESET_CHANNEL = 2;
+  localparam int LONG_RESET_BIN = 6;
+  localparam int LONG_RESET_SPS = 80;
+  localparam int LONG_RESET_PAYLOAD = 8;
+  localparam int LONG_RESET_AHEAD_TICKS = 40;
+  localparam int LONG_RESET_PAST_SAMPLES = 2048;
+  localparam int LONG_RESET_INSTANT_DELAY = 352;
+  localparam int FIFO_FLUSH_TAIL_CYCLES = 12;
+
+  task automatic check_long_adc_reset();
+    int channel;
+    int modem;
+    int length;
+    int start;
+    int second_instant;
+    int close;
+    int decided;
+    int symbols;
+    int cycles;
+    real release_time;
+    real bound_ns;
+    logic [31:0] preamble;
+    logic [31:0] broken_before;
+    logic [31:0] broken_after;
+    logic [31:0] expected;
+    logic [31:0] last_word;
+    logic [191:0] initial_entry;
+    logic [191:0] entry;
+
+    channel = LONG_RESET_CHANNEL;
+    if (!channel_done(channel) || probe_channel == channel) begin
+      fail($sformatf("case error: the long clk_adc reset needs channel %0d for its own grant", channel));
+    end
+    while (!bursts_done() || grant_next < grant_count) begin
+      @(posedge clk_core);
+    end
+
+    // a fresh entry and one narrow QPSK burst
+    read_checked(REG_PREAMBLE, preamble);
+    read_checked(REG_BURSTS_BROKEN, broken_before);
+    length = int'(preamble[6:0]) + LONG_RESET_PAYLOAD;
+    modem = unused_modem();
+    write_new_entry(modem);
+    read_entry(modem, initial_entry);
+    write_checked(REG_CHAN_CFG + 16'(4 * channel), 32'(3 | (LONG_RESET_BIN << 4)), 4'hF);
+    own_channel[channel] = 1'b1;
+    own_count[channel] = 0;
+    start = relative_ticks(mac_ts_value) + lead_ticks + LONG_RESET_AHEAD_TICKS;
+    second_instant = start * SAMPLES_PER_TICK + LONG_RESET_SPS * (int'(preamble[6:0]) + 1) + LONG_RESET_INSTANT_DELAY;
+    close = start * SAMPLES_PER_TICK + LONG_RESET_SPS * length + 1024;
+    offer_own_grant(channel, modem, length, start);
+
+    // The frame that carries an instant ends up to 16 samples before it. The reset either misses
+    // that frame by 4 samples or comes 8 samples after the instant.
+    while (own_count[channel] == 0) begin
+      @(posedge clk_core);
+      if (sample_index > close) begin
+        fail($sformatf("long clk_adc reset: no start word on channel %0d by the window's close", channel));
+      end
+    end
+    decided = 1;
+    if (sample_index + 4 >= second_instant - 16) begin
+      wait_sample(second_instant + 8);
+      decided = 2;
+    end
+
+    // reset from there to well past the window's close
+    @(posedge clk_adc);
+    past_edge();
+    rst_adc_n = 1'b0;
+    if (own_count[channel] != 1) begin
+      fail($sformatf("long clk_adc reset: %0d words on channel %0d before the reset, expected the start word alone", own_count[channel], channel));
+    end
+    $display("long clk_adc reset from sample %0d to %0d after %0d payload decisions, window of the burst on channel %0d closes at sample %0d", sample_index, close + LONG_RESET_PAST_SAMPLES, decided, channel, close);
+    while (sample_index < close + LONG_RESET_PAST_SAMPLES) begin
+      @(posedge clk_core);
+      if (own_count[channel] != 1) begin
+        fail($sformatf("long clk_adc reset: word %08h on channel %0d during the reset", own_words[channel][own_count[channel] - 1], channel));
+      end
+    end
+    @(posedge clk_adc);
+    past_edge();
+    rst_adc_n = 1'b1;
+    adc_release_sample = sample_index;
+    release_time = $realtime;
+    own_windows_broken = own_windows_broken + 1;
+
+    // Bound from the release: the clk_adc synchronizer (2 samples), the end of the reset reaching
+    // clk_core and the flush tail (3 + 12 cycles), the first pair (2 samples), and the 1024 samples
+    // plus one symbol that a burst's end word may take after its last symbol at the pins.
+    bound_ns = (2 + 2 + LONG_RESET_SPS + 1024) * ADC_PERIOD_NS + (3 + FIFO_FLUSH_TAIL_CYCLES) * core_period_ns;
+    cycles = 0;
+    last_word = own_words[channel][0];
+    while (last_word[31:30] != WORD_END && $realtime - release_time <= bound_ns) begin
+      @(posedge clk_core);
+      cycles = cycles + 1;
+      if (own_count[channel] > 0 && own_count[channel] <= MAX_OWN_WORDS) begin
+        last_word = own_words[channel][own_count[channel] - 1];
+      end
+    end
+    if (last_word[31:30] != WORD_END) begin
+      fail($sformatf("long clk_adc reset: no end word on channel %0d within %0.0f ns of the release (%0d words so far)", channel, bound_ns, own_count[channel]));
+    end else begin
+      $display("long clk_adc reset: end word %0.1f ns (%0d clk_core cycles) after the release, bound %0.1f ns", $realtime - release_time, cycles, bound_ns);
+    end
+
+    // start word, the decisions before the reset in one data word, and the end word
+    wait_core_cycles(200);
+    if (own_count[channel] != 3) begin
+      fail($sformatf("long clk_adc reset: channel %0d sent %0d words (last %08h), expected the start word, one data word and the end word", channel, own_count[channel], last_word));
+    end
+    expected = {WORD_START, 3'(channel), 2'd0, 1'b0, 8'(modem), 16'(LONG_RESET_PAYLOAD)};
+    if (own_words[channel][0] != expected) begin
+      fail($sformatf("long clk_adc reset: start word %08h, expected %08h", own_words[channel][0], expected));
+    end
+    symbols = int'(own_words[channel][1][26:24]) + 1;
+    if (own_words[channel][1][31:27] != {WORD_DATA, 3'(channel)} || (own_words[channel][1][23:0] >> (2 * symbols)) != 24'd0) begin
+      fail($sformatf("long clk_adc reset: data word %08h is not a data word of QPSK symbols on channel %0d", own_words[channel][1], channel));
+    end
+    expected = {WORD_END, 3'(channel), 3'd0, 4'b1001, 4'd0, 16'(symbols)};
+    if (own_words[channel][2] != expected) begin
+      fail($sformatf("long clk_adc reset: end word %08h after a data word of %0d symbols, expected %08h", own_words[channel][2], symbols, expected));
+    end
+
+    // counted as broken, and no write-back
+    read_checked(REG_BURSTS_BROKEN, broken_after);
+    if (broken_after != broken_before + 1) begin
+      fail($sformatf("long clk_adc reset: BURSTS_BROKEN went from %0d to %0d", broken_before, broken_after));
+    end
+    wait_core_cycles(400);
+    read_entry(modem, entry);
+    if (entry != initial_entry) begin
+      fail($sformatf("long clk_adc reset: the broken burst of modem %0d changed its entry from %048h to %048h", modem, initial_entry, entry));
+    end
+
+    // the symbols decided before the reset and no more
+    if (symbols != decided) begin
+      fail($sformatf("long clk_adc reset: data word %08h holds %0d symbols, expected the %0d decided before the reset", own_words[channel][1], symbols, decided));
+    end
+    own_channel[channel] = 1'b0;
   endtask
 
   task automatic adc_reset_pulse();
