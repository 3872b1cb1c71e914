--- a/tb/brx_slice_tb.sv
+++ b/tb/brx_slice_tb.sv
@@ -1,4 +1,4 @@
-// Top-level testbench of brx_slice, one case folder per run
+// Top-level testbench of brx_slice, one or two case folders per run
 module brx_slice_tb;
 
   // case sizes
@@ -110,6 +110,7 @@
   localparam int MAX_OWN_WORDS = 64;
   bit          own_channel [CHANNEL_SLOTS];
   logic [31:0] own_words [CHANNEL_SLOTS][MAX_OWN_WORDS];
+  real         own_times [CHANNEL_SLOTS][MAX_OWN_WORDS];
   int          own_count [CHANNEL_SLOTS];
 
   // a 32-sample period that a run may send once the case runs out
@@ -195,6 +196,7 @@
 
   // case contents
   string       test_name;
+  string       case_name;
   string       case_dir;
   logic [31:0] meta [0:31];
   logic [11:0] adc_samples [0:MAX_SAMPLES-1];
@@ -275,6 +277,7 @@
 
   // MAC port control
   bit          ready_pattern_on;
+  bit          ready_held;
   bit          mac_stall;
   logic [15:0] ready_lfsr;
   bit          held_valid;
@@ -285,6 +288,7 @@
   bit          verbose;
   bit          count_errors;
   string       late_failure;
+  real         watchdog_end;
   int          symbol_errors;
   int          word_errors;
 
@@ -304,7 +308,11 @@
   task automatic fail(input string reason);
     if (!failed) begin
       failed = 1'b1;
-      $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
+      if (case_name != test_name) begin
+        $display("BENCH FAIL %s (test %s, case %s, %0.3f ns)", reason, test_name, case_name, $realtime);
+      end else begin
+        $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
+      end
     end
     $finish;
   endtask
@@ -370,6 +378,9 @@
       end
       adc_valid <= 1'b1;
       sample_index = sample_index + 1;
+    end else begin
+      adc_data <= '0;
+      adc_valid <= 1'b0;
     end
   end
 
@@ -513,7 +524,7 @@
     if (mac_stall || !ready_pattern_on) begin
       mac_dec_ready <= 1'b0;
     end else begin
-      mac_dec_ready <= (ready_lfsr[2:0] != 3'b000);
+      mac_dec_ready <= ready_held || (ready_lfsr[2:0] != 3'b000);
     end
   end
 
@@ -586,6 +597,7 @@
     if (own_channel[channel]) begin
       if (own_count[channel] < MAX_OWN_WORDS) begin
         own_words[channel][own_count[channel]] = word;
+        own_times[channel][own_count[channel]] = $realtime;
       end
       own_count[channel] = own_count[channel] + 1;
       if (word[31:30] == WORD_END && word[23]) begin
@@ -1144,7 +1156,7 @@
   endfunction
 
   // case files
-  task automatic load_case();
+  task automatic load_case(input string name);
     int channel;
     int index;
     int grant;
@@ -1158,11 +1170,8 @@
     int last_symbol;
     int address;
 
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "";
-      fail("no +test=<case> given");
-    end
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_name = name;
+    case_dir = {"tests/cases/", name, "/"};
 
     for (index = 0; index < 32; index++) begin
       meta[index] = 32'hFFFF_FFFF;
@@ -1357,6 +1366,7 @@
     reset_epoch = 0;
     adc_release_sample = 0;
     ready_pattern_on = 1'b0;
+    ready_held = 1'b0;
     mac_stall = 1'b0;
     ready_lfsr = 16'hACE1;
     held_valid = 1'b0;
@@ -1385,7 +1395,11 @@
       taps_shadow[index] = '0;
     end
 
-    load_case();
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "";
+      fail("no +test=<case> given");
+    end
+    load_case(test_name);
     mac_ts_value = ts_base;
 
     // watchdog
@@ -1396,10 +1410,13 @@
     if (test_name == "silent_grant") begin
       limit_ns = limit_ns + SLIP_STRETCHES * 100000.0;
     end
+    watchdog_end = limit_ns;
     fork
       begin
-        #(limit_ns);
-        fail($sformatf("watchdog after %0.0f ns, words still owed on %s", limit_ns, owed_text()));
+        while ($realtime < watchdog_end) begin
+          #(watchdog_end - $realtime);
+        end
+        fail($sformatf("watchdog at %0.0f ns, words still owed on %s", watchdog_end, owed_text()));
       end
     join_none
 
@@ -1471,6 +1488,18 @@
     if (test_name == "grants" && queue_full_seen == 0) begin
       fail("the grant queue was never seen full");
     end
+
+    // further cases
+    if (test_name == "grants") begin
+      play_case("slip_queue");
+    end
+    if (test_name == "back_to_back") begin
+      play_case("slip_window");
+    end
+    if (test_name == "modulations") begin
+      play_case("levels_edge");
+    end
+
     if (symbol_errors > 0) begin
       fail($sformatf("%0d payload symbols wrong in %0d data words", symbol_errors, word_errors));
     end
@@ -1486,6 +1515,104 @@
     $finish;
   end
 
+  // A further case after the run's own. Every domain is reset and the stream stopped as at the
+  // start of a run, because the bank's frames and sample pairs restart only at a clk_adc reset and
+  // the model counts them from the case's first sample. The memories keep the last case's contents,
+  // so the shadows are cleared and only what this case's setup.hex writes is known.
+  task automatic play_case(input string name);
+    int channel;
+    int index;
+    logic [31:0] data;
+
+    grants_open = 1'b0;
+    stream_on = 1'b0;
+    wait_core_cycles(20);
+    past_edge();
+    rst_core_n = 1'b0;
+    rst_axi_n = 1'b0;
+    rst_adc_n = 1'b0;
+    wait_core_cycles(20);
+
+    // bench state of a fresh run
+    stream_started = 1'b0;
+    sample_index = 0;
+    grant_next = 0;
+    grants_accepted_epoch = 0;
+    queue_full_seen = 0;
+    words_epoch = 0;
+    broken_epoch = 0;
+    own_windows_broken = 0;
+    skipped_epoch = 0;
+    completed_after_reset = 0;
+    reset_epoch = 0;
+    mac_stall = 1'b0;
+    ready_held = 1'b0;
+    probe_offer = 1'b0;
+    probe_channel = -1;
+    probe_started = 0;
+    probe_ended = 0;
+    probe_taken = 0;
+    adc_pattern_on = 1'b0;
+    interferer_on = 1'b0;
+    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
+      current_burst[channel] = 0;
+      current_word[channel] = 0;
+      in_burst[channel] = 1'b0;
+      partial_seen[channel] = 1'b0;
+      channel_narrow[channel] = 1'b0;
+      own_channel[channel] = 1'b0;
+      own_count[channel] = 0;
+    end
+    for (index = 0; index < 256; index++) begin
+      coef_known[index] = 4'h0;
+    end
+    for (index = 0; index < 2048; index++) begin
+      taps_known[index] = 4'h0;
+    end
+
+    load_case(name);
+    mac_ts_value = ts_base;
+    mac_ts_tick = 1'b0;
+    watchdog_end = $realtime + 200000.0 + setup_count * 3000.0 + sample_count * ADC_PERIOD_NS * 1.2;
+
+    past_edge();
+    rst_core_n = 1'b1;
+    rst_axi_n = 1'b1;
+    rst_adc_n = 1'b1;
+    wait_core_cycles(20);
+    expect_register(REG_ID, ID_VALUE, "ID");
+    read_checked(REG_CONFIG, data);
+    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
+      if (burst_count[channel] > 0 && channel >= int'(data[3:0])) begin
+        fail($sformatf("CONFIG gives %0d channels, the case uses channel %0d", data[3:0], channel));
+      end
+    end
+
+    run_setup(1'b0);
+    past_edge();
+    grants_open = 1'b1;
+    stream_on = 1'b1;
+    wait (stream_started);
+    $display("case %s from %0.3f ns", name, $realtime);
+
+    case (name)
+      "slip_queue": run_slip_queue();
+      "slip_window": run_slip_window();
+      "levels_edge": run_levels_edge();
+      default: fail({"unknown case ", name});
+    endcase
+
+    while (!bursts_done() || sample_index < sample_count) begin
+      @(posedge clk_core);
+    end
+    wait_core_cycles(DRAIN_CYCLES);
+
+    check_counters();
+    if (name == "levels_edge") begin
+      check_written_back();
+    end
+  endtask
+
   function automatic string owed_text();
     string text;
     int channel;
@@ -1933,20 +2060,38 @@
     return 12'($rtoi(SLIP_AMPLITUDE * carrier * beat));
   endfunction
 
-  // Bursts whose instants slip behind their grant. With the timing loop at full gain, 127 symbols
-  // of the interferer move a burst's last instant about 350 samples late, more than the guard of
-  // five symbols. A one-symbol burst granted at the guard then takes over on that last instant and
-  // has its first symbol on the channel's next sample, a frame later. Both bursts are all preamble,
-  // so each start word is built with the end beat, and the start words must carry their own
-  // modulations.
+  // Bursts that the interferer pulls behind their grant. With the timing loop at full gain, 127
+  // symbols of the interferer would move a burst's last instant about 320 samples late, but the
+  // front end holds every instant within 16 samples of the grant. A one-symbol burst granted at the
+  // guard then starts on its own instant, six symbols after the first burst's last one, and every
+  // burst ends by the close of its scheduler window. Both bursts are all preamble, so each start
+  // word is built with the end beat, and the start words must carry their own modulations.
   //
-  // The first burst's end beat comes after the one-symbol burst's first symbol has reached the
-  // equalizer only if the last update waits behind other jobs. All four channels therefore take
-  // the interferer's bin and the same 127-symbol burst, so that their last symbols arrive in one
-  // frame, and each channel in turn is the one whose burst is followed.
+  // All four channels take the interferer's bin and the same 127-symbol burst, so that their last
+  // symbols arrive in one frame and the last updates wait behind each other's jobs, and each channel
+  // in turn is the one whose burst is followed.
   localparam int SLIP_LENGTH = 127;
   localparam int SLIP_AHEAD_TICKS = 40;
-  localparam int SLIP_TAKEOVER_CYCLES = 100;
+  localparam int SLIP_LIMIT_SAMPLES = 16;
+  localparam int FRAME_SAMPLES = 16;
+  localparam int EQ_WAIT_CYCLES = 53;
+  localparam int WINDOW_DRAIN_SAMPLES = 1024;
+
+  // Distance of two all-preamble bursts' end words on one wide channel, in samples, against the
+  // distance of their last instants as granted. Each end beat follows its last instant by the same
+  // pipeline, give or take a frame and the equalizer's wait, so the distance falls short of the
+  // granted one by the first burst's slip within that allowance.
+  function automatic string slip_miss(input real first_end, input real second_end, input int planned);
+    real distance;
+    real allowance;
+
+    distance = (second_end - first_end) / ADC_PERIOD_NS;
+    allowance = SLIP_LIMIT_SAMPLES + FRAME_SAMPLES + EQ_WAIT_CYCLES * core_period_ns / ADC_PERIOD_NS;
+    if (distance < planned - allowance || distance > planned + allowance) begin
+      return $sformatf("end words %0.1f samples apart, %0d granted, so the first burst's last instant moved more than %0d samples", distance, planned, SLIP_LIMIT_SAMPLES);
+    end
+    return "";
+  endfunction
 
   task automatic check_slipped_bursts();
     int slip_bins [4];
@@ -1954,6 +2099,7 @@
     int modulations [2];
     logic [31:0] expected [4][4];
     int counts [4];
+    int closes [4][2];
     logic [31:0] preamble;
     logic [31:0] loops;
     int stretch;
@@ -1962,6 +2108,7 @@
     int start;
     int word;
     int cycles;
+    string miss;
 
     slip_bins = '{3, 6, 9, 12};
     if (probe_channel >= 0) begin
@@ -1986,6 +2133,7 @@
       own_channel[role] = 1'b1;
       own_count[role] = 0;
     end
+    ready_held = 1'b1;
 
     for (stretch = 0; stretch < SLIP_STRETCHES; stretch++) begin
       slipping = stretch % 4;
@@ -2014,20 +2162,14 @@
         if (role != slipping) begin
           offer_own_grant(role, modems[2], SLIP_LENGTH, start, 1);
         end
+        closes[role][0] = start * SAMPLES_PER_TICK + 40 * SLIP_LENGTH + WINDOW_DRAIN_SAMPLES;
       end
       offer_own_grant(slipping, modems[1], 1, start + 4 * (SLIP_LENGTH + 5), modulations[1]);
+      closes[slipping][1] = (start + 4 * (SLIP_LENGTH + 5)) * SAMPLES_PER_TICK + 40 + WINDOW_DRAIN_SAMPLES;
 
-      // The one-symbol burst's start word comes a frame or two after the first burst's end word
-      // only if the slip took place. Otherwise they are five symbols apart.
       while (own_count[slipping] < 2) begin
         @(posedge clk_core);
       end
-      for (cycles = 0; own_count[slipping] < 3 && cycles < 4000; cycles++) begin
-        @(posedge clk_core);
-      end
-      if (cycles >= SLIP_TAKEOVER_CYCLES) begin
-        fail($sformatf("slip stretch %0d: the one-symbol burst on channel %0d started %0d cycles after the first one ended, so the interferer no longer moves the instants", stretch, slipping, cycles));
-      end
       for (role = 0; role < 4; role++) begin
         for (cycles = 0; own_count[role] < counts[role] && cycles < 4000; cycles++) begin
           @(posedge clk_core);
@@ -2045,16 +2187,155 @@
             fail($sformatf("slip stretch %0d: channel %0d word %0d is %08h, expected %08h", stretch, role, word, own_words[role][word], expected[role][word]));
           end
         end
+        for (word = 1; word < counts[role]; word += 2) begin
+          if (own_times[role][word] > sample_time(closes[role][word / 2])) begin
+            fail($sformatf("slip stretch %0d: channel %0d sent end word %0d %0.1f samples after its window closed", stretch, role, word, (own_times[role][word] - sample_time(closes[role][word / 2])) / ADC_PERIOD_NS));
+          end
+        end
         own_count[role] = 0;
       end
+      miss = slip_miss(own_times[slipping][1], own_times[slipping][3], 40 * 6);
+      if (miss != "") begin
+        fail($sformatf("slip stretch %0d: channel %0d %s", stretch, slipping, miss));
+      end
     end
 
+    ready_held = 1'b0;
     for (role = 0; role < 4; role++) begin
       own_channel[role] = 1'b0;
     end
     write_checked(REG_PREAMBLE, preamble, 4'hF);
     write_checked(REG_LOOPS, loops, 4'hF);
-    $display("%0d bursts slipped past the guard, each followed by a one-symbol burst with its own modulation", SLIP_STRETCHES);
+    $display("%0d bursts held within %0d samples of their grants, each followed by a one-symbol burst at the guard with its own modulation", SLIP_STRETCHES, SLIP_LIMIT_SAMPLES);
+  endtask
+
+  // The close of a burst's scheduler window, in pin samples. While mac_dec_ready stays high, the
+  // burst's end word is sent by then.
+  function automatic int window_close(input int grant);
+    int spacing;
+
+    spacing = channel_narrow[grant_channel[grant]] ? 80 : 40;
+    return relative_ticks(grant_lines[grant][31:0]) * SAMPLES_PER_TICK + spacing * int'(grant_lines[grant][47:32]) + WINDOW_DRAIN_SAMPLES;
+  endfunction
+
+  // every burst of the case ended by its window's close, judged at each close in turn
+  task automatic check_end_deadlines();
+    int order [MAX_GRANTS];
+    int count;
+    int index;
+    int next;
+    int grant;
+    int channel;
+    int burst;
+    int close;
+
+    count = 0;
+    for (grant = 0; grant < grant_count; grant++) begin
+      if (grant_burst[grant] >= 0) begin
+        order[count] = grant;
+        count = count + 1;
+      end
+    end
+    for (index = 1; index < count; index++) begin
+      for (next = index; next > 0 && window_close(order[next]) < window_close(order[next - 1]); next--) begin
+        grant = order[next];
+        order[next] = order[next - 1];
+        order[next - 1] = grant;
+      end
+    end
+
+    for (index = 0; index < count; index++) begin
+      grant = order[index];
+      channel = grant_channel[grant];
+      burst = grant_burst[grant];
+      close = window_close(grant);
+      while ($realtime < sample_time(close)) begin
+        @(posedge clk_core);
+      end
+      if (burst_result[channel][burst] == RESULT_NONE) begin
+        fail($sformatf("channel %0d burst %0d: no end word by sample %0d, the close of its window, with words still owed on%s", channel, burst, close, owed_text()));
+      end else begin
+        $display("channel %0d burst %0d: end word %0.1f samples before its window closed", channel, burst, (sample_time(close) - burst_end_time[channel][burst]) / ADC_PERIOD_NS);
+      end
+    end
+  endtask
+
+  // A burst that the interferer pulls behind its grant, then one-symbol grants at the closest
+  // spacing. Four of them are marked while the first burst is still in the front end, and a fifth
+  // would be too if the first burst's last instant came more than 208 samples late, with no place
+  // left in the queue. Every burst is all preamble, so each start word is built in its end beat and must carry
+  // the burst's own modem and modulation.
+  localparam int SLIP_FOLLOWERS = 5;
+
+  task automatic run_slip_queue();
+    int first;
+    int second;
+    int previous;
+    int grant;
+    int channel;
+    int symbol_ticks;
+    int followers;
+    string miss;
+
+    first = first_burst_grant();
+    channel = grant_channel[first];
+    symbol_ticks = channel_narrow[channel] ? 8 : 4;
+    if (channel_narrow[channel] || int'(grant_lines[first][47:32]) != preamble_length) begin
+      fail("case error: slip_queue needs an all-preamble burst on a wide channel first");
+    end
+    second = -1;
+    previous = first;
+    followers = 0;
+    for (grant = 0; grant < grant_count; grant++) begin
+      if (grant_channel[grant] == channel && grant_burst[grant] > grant_burst[previous] && grant_lines[grant][47:32] == 16'd1
+          && relative_ticks(grant_lines[grant][31:0]) - relative_ticks(grant_lines[previous][31:0]) == symbol_ticks * (int'(grant_lines[previous][47:32]) + 5)) begin
+        if (second < 0) begin
+          second = grant;
+        end
+        followers = followers + 1;
+        previous = grant;
+      end
+    end
+    if (followers < SLIP_FOLLOWERS) begin
+      fail($sformatf("case error: %0d one-symbol grants at the guard behind the first burst, at least %0d needed", followers, SLIP_FOLLOWERS));
+    end
+
+    ready_held = 1'b1;
+    check_end_deadlines();
+    miss = slip_miss(burst_end_time[channel][grant_burst[first]], burst_end_time[channel][grant_burst[second]], 40 * 6);
+    if (miss != "") begin
+      fail($sformatf("channel %0d: %s", channel, miss));
+    end
+    $display("%0d one-symbol bursts at the guard behind the slipping burst, each with its own start and end word", followers);
+  endtask
+
+  // One long grant on the interferer with nothing else near. Without a bound on its slip, its last
+  // instants would come after its window closed and the bank clock stopped, and the burst would wait
+  // for samples until another grant opened the bank. Its end word must come by the close, and every
+  // regional clock must stop after it.
+  task automatic run_slip_window();
+    int grant;
+    logic [31:0] data;
+
+    grant = first_burst_grant();
+    if (grant_count != 1 || !burst_unlisted[grant_channel[grant]][grant_burst[grant]]) begin
+      fail("case error: slip_window needs one interfered grant with payload and nothing else");
+    end
+
+    ready_held = 1'b1;
+    check_end_deadlines();
+    wait_core_cycles(2000);
+    read_checked(REG_STATUS, data);
+    $display("STATUS 2000 cycles after the window closed %08h", data);
+    if (data[3:0] != 4'd0) begin
+      fail($sformatf("regional clocks still on 2000 cycles after the window closed (STATUS %08h)", data));
+    end
+  endtask
+
+  // 64QAM at the edges of the acquisition range, every word from the model
+  task automatic run_levels_edge();
+    ready_held = 1'b1;
+    check_end_deadlines();
   endtask
 
   // grants, a case that can fill the queue, has a late grant, and sends grants on every channel at
