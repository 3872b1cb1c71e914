// Top-level testbench of brx_slice, one or two case folders per run
module brx_slice_tb;

  // case sizes
  localparam int MAX_SAMPLES = 1 << 19;
  localparam int MAX_GRANTS = 256;
  localparam int MAX_SETUP = 4096;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_BURSTS = 512;
  localparam int MAX_FRAMES = 1024;
  localparam int CHANNEL_SLOTS = 8;

  // port timing
  localparam real ADC_PERIOD_NS = 9.765625;
  localparam real ADC_PHASE_NS = 3.217;
  localparam real CORE_PHASE_NS = 5.0;
  localparam real TICK_NS = 97.65625;
  localparam int SAMPLES_PER_TICK = 10;
  localparam int MARK_LEAD = 640;
  localparam real DRIVE_NS = 1.0;

  // bench limits
  localparam int AXI_TIMEOUT_CYCLES = 4000;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int ADC_RESET_CYCLES = 6;
  localparam int STALL_CYCLES = 500;
  localparam int DRAIN_CYCLES = 3000;
  localparam int QUEUE_DEPTH = 8;
  localparam int SHORT_CHANNEL = 3;
  localparam int SHORT_SPACING_TICKS = 57;
  localparam int SCAN_FLUSH_CYCLES = 4096;
  localparam int MARKER_STRETCHES = 12;
  localparam int SLIP_STRETCHES = 16;
  localparam real SCAN_PERIOD_NS = 40.0;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONFIG = 16'h000C;
  localparam logic [15:0] REG_PREAMBLE = 16'h0010;
  localparam logic [15:0] REG_LOOPS = 16'h0014;
  localparam logic [15:0] REG_WB_LIMIT = 16'h0018;
  localparam logic [15:0] REG_LEAD = 16'h001C;
  localparam logic [15:0] REG_CHAN_CFG = 16'h0020;
  localparam logic [15:0] REG_GRANTS_ACCEPTED = 16'h0040;
  localparam logic [15:0] REG_GRANTS_LATE = 16'h0044;
  localparam logic [15:0] REG_BURSTS_BROKEN = 16'h0048;
  localparam logic [15:0] REG_WB_SKIPPED = 16'h004C;
  localparam logic [15:0] REG_SLOT_OVERFLOWS = 16'h0050;
  localparam logic [15:0] REG_DEC_OVERFLOWS = 16'h0054;
  localparam logic [15:0] REG_DEC_WORDS = 16'h0058;
  localparam logic [15:0] REG_FIFO_OVERRUNS = 16'h005C;
  localparam logic [15:0] REG_SNAP_CTRL = 16'h0080;
  localparam logic [15:0] REG_SNAP_DATA = 16'h0100;
  localparam logic [15:0] COEF_BASE = 16'h4000;
  localparam logic [15:0] TAPS_BASE = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h42525831;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // decision word kinds
  localparam logic [1:0] WORD_START = 2'b01;
  localparam logic [1:0] WORD_DATA = 2'b10;
  localparam logic [1:0] WORD_END = 2'b11;

  // what a burst may do in this run
  localparam int RULE_REQUIRED = 0;
  localparam int RULE_OPTIONAL = 1;
  localparam int RULE_MUST_BREAK = 2;
  localparam int RULE_MAY_BREAK = 3;
  localparam int RULE_SKIPPED = 4;

  // what it did
  localparam int RESULT_NONE = 0;
  localparam int RESULT_COMPLETE = 1;
  localparam int RESULT_BROKEN = 2;
  localparam int RESULT_ABORTED = 3;
  localparam int RESULT_DROPPED = 4;

  // ports of the slice
  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_adc = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_adc_n = 1'b0;
  logic [11:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        mac_grant_valid = 1'b0;
  logic [63:0] mac_grant_desc = '0;

  // grants offered by a run itself, outside the case's grants, on a channel with no case burst to
  // come; the run judges their start words
  localparam int MAX_PROBES = 32;
  logic        probe_offer = 1'b0;
  logic [63:0] probe_desc = '0;
  int          probe_channel = -1;
  logic [31:0] probe_starts [MAX_PROBES];
  int          probe_started = 0;
  int          probe_ended = 0;
  int          probe_taken = 0;

  // channels of a run's own grants whose words the run keeps and judges in full
  localparam int MAX_OWN_WORDS = 64;
  bit          own_channel [CHANNEL_SLOTS];
  logic [31:0] own_words [CHANNEL_SLOTS][MAX_OWN_WORDS];
  real         own_times [CHANNEL_SLOTS][MAX_OWN_WORDS];
  int          own_count [CHANNEL_SLOTS];

  // a 32-sample period that a run may send once the case runs out
  logic [11:0] adc_pattern [32];
  bit          adc_pattern_on = 1'b0;

  // an interferer on one bin that a run may send once the case runs out
  bit          interferer_on = 1'b0;
  int          interferer_bin;

  logic        mac_grant_ready;
  logic [31:0] mac_ts_value = '0;
  logic        mac_ts_tick = 1'b0;
  logic        mac_dec_valid;
  logic [31:0] mac_dec_data;
  logic        mac_dec_ready = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  brx_slice dut (
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .clk_adc         (clk_adc),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_axi_n       (rst_axi_n),
    .rst_adc_n       (rst_adc_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .mac_grant_valid (mac_grant_valid),
    .mac_grant_desc  (mac_grant_desc),
    .mac_grant_ready (mac_grant_ready),
    .mac_ts_value    (mac_ts_value),
    .mac_ts_tick     (mac_ts_tick),
    .mac_dec_valid   (mac_dec_valid),
    .mac_dec_data    (mac_dec_data),
    .mac_dec_ready   (mac_dec_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awprot    (s_axi_awprot),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arprot    (s_axi_arprot),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode)
  );

  // case contents
  string       test_name;
  string       case_name;
  string       case_dir;
  logic [31:0] meta [0:31];
  logic [11:0] adc_samples [0:MAX_SAMPLES-1];
  logic [79:0] grant_lines [0:MAX_GRANTS-1];
  logic [47:0] setup_lines [0:MAX_SETUP-1];
  logic [31:0] expect_words [0:CHANNEL_SLOTS*MAX_WORDS-1];
  logic [17:0] snap_values [0:MAX_FRAMES*32-1];

  int          sample_count;
  int          grant_count;
  int          setup_count;
  int          expect_count [CHANNEL_SLOTS];
  logic [31:0] ts_base;
  int          idle_first;
  int          idle_last;
  int          busy_first;
  int          busy_last;
  int          busy_symbols;
  int          snap_frames;

  // configuration taken from setup.hex
  int          preamble_length;
  int          lead_ticks;
  int          late_ticks;
  int          coef_set;
  logic [31:0] setup_register [0:63];
  bit          setup_register_written [0:63];
  bit          channel_narrow [CHANNEL_SLOTS];

  // what the slice's windows should hold, byte by byte
  logic [31:0] coef_shadow [0:255];
  logic [3:0]  coef_known [0:255];
  logic [31:0] taps_shadow [0:2047];
  logic [3:0]  taps_known [0:2047];

  // bursts of each channel, as expect_c<c>.hex lists them
  int          burst_count [CHANNEL_SLOTS];
  int          burst_first_word [CHANNEL_SLOTS][MAX_BURSTS];
  int          burst_grant [CHANNEL_SLOTS][MAX_BURSTS];
  int          burst_rule [CHANNEL_SLOTS][MAX_BURSTS];
  int          burst_result [CHANNEL_SLOTS][MAX_BURSTS];
  int          burst_delivered [CHANNEL_SLOTS][MAX_BURSTS];
  bit          burst_unlisted [CHANNEL_SLOTS][MAX_BURSTS];
  int          burst_window_first [CHANNEL_SLOTS][MAX_BURSTS];
  int          burst_window_last [CHANNEL_SLOTS][MAX_BURSTS];
  real         burst_end_time [CHANNEL_SLOTS][MAX_BURSTS];

  // grants
  int          grant_channel [MAX_GRANTS];
  int          grant_burst [MAX_GRANTS];
  int          grant_epoch [MAX_GRANTS];
  int          grant_next;
  bit          grants_open;
  int          grants_accepted_epoch;
  int          queue_full_seen;

  // decision checking state
  int          current_burst [CHANNEL_SLOTS];
  int          current_word [CHANNEL_SLOTS];
  bit          in_burst [CHANNEL_SLOTS];
  bit          partial_seen [CHANNEL_SLOTS];
  int          words_epoch;
  int          broken_epoch;
  int          own_windows_broken;
  int          skipped_epoch;
  int          completed_after_reset;
  int          window_expected [CHANNEL_SLOTS];
  int          window_decided [CHANNEL_SLOTS];
  int          reset_epoch;

  // stream and time base
  int          sample_index;
  bit          stream_on;
  bit          stream_started;
  real         stream_time;
  real         core_period_ns;
  int          adc_release_sample;

  // MAC port control
  bit          ready_pattern_on;
  bit          ready_held;
  bit          mac_stall;
  logic [15:0] ready_lfsr;
  bit          held_valid;
  logic [31:0] held_data;
  int          core_reset_cycles;
  bit          checks_on;
  bit          failed;
  bit          verbose;
  bit          count_errors;
  string       late_failure;
  real         watchdog_end;
  int          symbol_errors;
  int          word_errors;

  // one-symbol grants of the axi_windows run
  int          short_count;
  int          short_modem;

  // AXI bookkeeping
  int          reads_outstanding;
  int          writes_outstanding;
  bit          axi_held_r;
  bit          axi_held_b;
  logic [33:0] axi_held_r_value;
  logic [1:0]  axi_held_b_value;
  int          axi_reset_cycles;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      if (case_name != test_name) begin
        $display("BENCH FAIL %s (test %s, case %s, %0.3f ns)", reason, test_name, case_name, $realtime);
      end else begin
        $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
      end
    end
    $finish;
  endtask

  // Sequences drive a little after the clock edge that woke them, as a flop would, so that the slice
  // never sees a change on the edge where the bench decided it.
  task automatic past_edge();
    #(DRIVE_NS);
  endtask

  // clk_core, and clk_axi rising on every second clk_core edge
  initial begin
    longint edge_count;
    real next_time;

    core_period_ns = 7.299;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    edge_count = 0;
    forever begin
      next_time = CORE_PHASE_NS + edge_count * core_period_ns;
      #(next_time - $realtime);
      clk_core = 1'b1;
      clk_axi = ~edge_count[0];
      next_time = next_time + core_period_ns / 2.0;
      #(next_time - $realtime);
      clk_core = 1'b0;
      edge_count = edge_count + 1;
    end
  end

  // clk_adc from an unrelated phase
  initial begin
    longint edge_count;
    real next_time;

    edge_count = 0;
    forever begin
      next_time = ADC_PHASE_NS + edge_count * ADC_PERIOD_NS;
      #(next_time - $realtime);
      clk_adc = 1'b1;
      next_time = next_time + ADC_PERIOD_NS / 2.0;
      #(next_time - $realtime);
      clk_adc = 1'b0;
      edge_count = edge_count + 1;
    end
  end

  // ADC stream, then zeros or a run's own pattern once the case runs out
  always @(posedge clk_adc) begin
    if (stream_on) begin
      if (!stream_started) begin
        stream_time = $realtime;
        stream_started = 1'b1;
      end
      if (sample_index < sample_count) begin
        adc_data <= adc_samples[sample_index];
      end else if (adc_pattern_on) begin
        adc_data <= adc_pattern[sample_index % 32];
      end else if (interferer_on) begin
        adc_data <= interferer_sample(sample_index);
      end else begin
        adc_data <= '0;
      end
      adc_valid <= 1'b1;
      sample_index = sample_index + 1;
    end else begin
      adc_data <= '0;
      adc_valid <= 1'b0;
    end
  end

  function automatic real sample_time(input int index);
    return stream_time + index * ADC_PERIOD_NS;
  endfunction

  // timestamp, advanced on clk_core edges
  always @(posedge clk_core) begin
    logic [31:0] value;

    if (stream_started) begin
      value = ts_base + 32'($rtoi(($realtime - stream_time) / TICK_NS));
      if (value != mac_ts_value) begin
        mac_ts_value <= value;
        mac_ts_tick <= 1'b1;
      end else begin
        mac_ts_tick <= 1'b0;
      end
    end
  end

  function automatic int ticks_ahead(input logic [31:0] start, input logic [31:0] now);
    return $signed(start - now);
  endfunction

  function automatic int relative_ticks(input logic [31:0] value);
    return $signed(value - ts_base);
  endfunction

  // grant source
  always @(posedge clk_core) begin
    int index;
    int surely_queued;
    int earliest_ahead;

    // eight grants that cannot have left the queue, and a ninth offered
    surely_queued = 0;
    earliest_ahead = 32'h7fffffff;
    for (index = 0; index < grant_next; index++) begin
      if (grant_epoch[index] == reset_epoch) begin
        surely_queued = surely_queued + 1;
        if (ticks_ahead(grant_lines[index][31:0], mac_ts_value) < earliest_ahead) begin
          earliest_ahead = ticks_ahead(grant_lines[index][31:0], mac_ts_value);
        end
      end
    end
    if (checks_on && rst_core_n && surely_queued >= QUEUE_DEPTH && earliest_ahead > lead_ticks + 2 && mac_grant_valid) begin
      if (mac_grant_ready) begin
        fail($sformatf("grant accepted with %0d grants queued", surely_queued));
      end
      queue_full_seen = queue_full_seen + 1;
    end

    if (mac_grant_valid && mac_grant_ready) begin
      if (probe_offer && mac_grant_desc == probe_desc) begin
        probe_offer = 1'b0;
        probe_taken = probe_taken + 1;
      end else begin
        grant_taken(grant_next);
        grant_next = grant_next + 1;
      end
    end

    if (grants_open && stream_started && grant_next < grant_count && relative_ticks(mac_ts_value) >= $signed({16'b0, grant_lines[grant_next][79:64]})) begin
      mac_grant_valid <= 1'b1;
      mac_grant_desc <= grant_lines[grant_next][63:0];
    end else if (probe_offer) begin
      mac_grant_valid <= 1'b1;
      mac_grant_desc <= probe_desc;
    end else begin
      mac_grant_valid <= 1'b0;
    end
  end

  // Lead-time rule at the MAC port: every grant reaches the slice at least lead_ticks before its start.
  // Late grants, which the slice drops, and grants whose lead time would begin before the first sample
  // are left out.
  always @(posedge clk_core) begin
    int ahead;

    if (checks_on && mac_grant_valid && mac_grant_ready) begin
      ahead = ticks_ahead(mac_grant_desc[31:0], mac_ts_value);
      if (ahead < lead_ticks && ahead >= late_ticks && relative_ticks(mac_grant_desc[31:0]) >= lead_ticks) begin
        fail($sformatf("grant for channel %0d taken %0d ticks before its start, inside the lead time of %0d", mac_grant_desc[58:56], ahead, lead_ticks));
      end
    end
  end

  // A grant taken after a core reset may already be too close to its start. The bench then accepts
  // either the whole burst or nothing, because the slice judges lateness when the grant reaches the head.
  task automatic grant_taken(input int index);
    int channel;
    int burst;
    int ahead;

    channel = grant_channel[index];
    burst = grant_burst[index];
    grant_epoch[index] = reset_epoch;
    grants_accepted_epoch = grants_accepted_epoch + 1;
    if (verbose) begin
      $display("%0.3f ns: grant %0d taken, channel %0d, burst %0d, start %0d ticks ahead", $realtime, index, channel, burst, ticks_ahead(grant_lines[index][31:0], mac_ts_value));
    end
    if (burst < 0) begin
      return;
    end
    if (reset_epoch > 0) begin
      ahead = ticks_ahead(grant_lines[index][31:0], mac_ts_value);
      if (ahead < late_ticks - 2) begin
        burst_rule[channel][burst] = RULE_SKIPPED;
      end else if (ahead < late_ticks + 16) begin
        burst_rule[channel][burst] = RULE_OPTIONAL;
      end
    end
  endtask

  // decision sink
  always @(posedge clk_core) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};

    if (!rst_core_n) begin
      core_reset_cycles = core_reset_cycles + 1;
    end else begin
      core_reset_cycles = 0;
    end

    if (checks_on && !rst_core_n && core_reset_cycles > RESET_SETTLE_CYCLES) begin
      if (mac_dec_valid) begin
        fail("mac_dec_valid high during the core reset");
      end
      if (mac_grant_ready) begin
        fail("mac_grant_ready high during the core reset");
      end
    end

    if (checks_on && rst_core_n && held_valid) begin
      if (!mac_dec_valid) begin
        fail($sformatf("mac_dec_valid fell before word %08h was taken", held_data));
      end
      if (mac_dec_data != held_data) begin
        fail($sformatf("decision word changed from %08h to %08h while waiting", held_data, mac_dec_data));
      end
    end
    held_valid = rst_core_n && mac_dec_valid && !mac_dec_ready;
    held_data = mac_dec_data;

    if (checks_on && mac_dec_valid && mac_dec_ready) begin
      take_word(mac_dec_data);
    end

    if (checks_on && scan_out != 8'd0) begin
      fail($sformatf("scan_out is %02h with scan_mode low", scan_out));
    end

    if (mac_stall || !ready_pattern_on) begin
      mac_dec_ready <= 1'b0;
    end else begin
      mac_dec_ready <= ready_held || (ready_lfsr[2:0] != 3'b000);
    end
  end

  function automatic int bits_per_symbol(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 2;
      2'd1: return 4;
      default: return 6;
    endcase
  endfunction

  function automatic int symbols_per_word(input logic [1:0] modulation);
    case (modulation)
      2'd0: return 8;
      2'd1: return 6;
      default: return 4;
    endcase
  endfunction

  function automatic string word_text(input int channel, input int index);
    return $sformatf("expect_c%0d.hex word %0d", channel, index);
  endfunction

  task automatic count_window(input int channel, input int burst, input int first_symbol, input int symbols);
    int low;
    int high;

    low = first_symbol;
    high = first_symbol + symbols - 1;
    if (burst_window_first[channel][burst] > low) begin
      low = burst_window_first[channel][burst];
    end
    if (burst_window_last[channel][burst] < high) begin
      high = burst_window_last[channel][burst];
    end
    if (high >= low) begin
      window_decided[channel] = window_decided[channel] + high - low + 1;
    end
  endtask

  task automatic take_word(input logic [31:0] word);
    int channel;
    int burst;
    logic [31:0] start_word;
    logic [31:0] expected;
    logic [1:0] modulation;
    int count;
    int expected_count;
    logic [23:0] mask;

    channel = word[29:27];
    words_epoch = words_epoch + 1;

    // the run's own grants: their start words are judged by the run
    if (channel == probe_channel) begin
      if (word[31:30] == WORD_START) begin
        if (probe_started < MAX_PROBES) begin
          probe_starts[probe_started] = word;
        end
        probe_started = probe_started + 1;
      end
      if (word[31:30] == WORD_END) begin
        if (word[23]) begin
          skipped_epoch = skipped_epoch + 1;
        end
        probe_ended = probe_ended + 1;
      end
      return;
    end
    if (own_channel[channel]) begin
      if (own_count[channel] < MAX_OWN_WORDS) begin
        own_words[channel][own_count[channel]] = word;
        own_times[channel][own_count[channel]] = $realtime;
      end
      own_count[channel] = own_count[channel] + 1;
      if (word[31:30] == WORD_END && word[23]) begin
        skipped_epoch = skipped_epoch + 1;
      end
      return;
    end
    if (expect_count[channel] == 0 && burst_count[channel] == 0) begin
      fail($sformatf("word %08h for channel %0d, which has no bursts", word, channel));
    end

    // start word, after the bursts that this run excuses
    if (!in_burst[channel]) begin
      burst = current_burst[channel];
      while (burst < burst_count[channel] && (burst_rule[channel][burst] == RULE_SKIPPED || (burst_rule[channel][burst] == RULE_OPTIONAL && word != expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]]))) begin
        burst_result[channel][burst] = RESULT_DROPPED;
        burst = burst + 1;
      end
      if (burst >= burst_count[channel]) begin
        fail($sformatf("extra word %08h on channel %0d after its last burst", word, channel));
      end
      current_burst[channel] = burst;
      start_word = expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]];
      if (word != start_word) begin
        fail($sformatf("channel %0d burst %0d: got %08h, expected start word %08h (%s)", channel, burst, word, start_word, word_text(channel, burst_first_word[channel][burst])));
      end
      in_burst[channel] = 1'b1;
      partial_seen[channel] = 1'b0;
      current_word[channel] = burst_first_word[channel][burst] + 1;
      burst_delivered[channel][burst] = 0;
      return;
    end

    burst = current_burst[channel];
    start_word = expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]];
    modulation = start_word[26:25];
    expected = expect_words[channel * MAX_WORDS + current_word[channel]];
    count = int'(word[26:24]) + 1;

    if (burst_unlisted[channel][burst] && word[31:30] == WORD_DATA) begin
      take_unlisted_word(channel, burst, word, start_word);
      return;
    end

    // For diagnosis, +count_errors lets a data word with wrong symbols through and counts them.
    // The run still fails at its end.
    if (count_errors && word != expected && word[31:24] == expected[31:24] && word[31:30] == WORD_DATA && !partial_seen[channel]) begin
      count_symbol_errors(word, expected, modulation);
      word = expected;
    end

    if (word == expected && !partial_seen[channel]) begin
      if (word[31:30] == WORD_DATA) begin
        count_window(channel, burst, burst_delivered[channel][burst], count);
        burst_delivered[channel][burst] = burst_delivered[channel][burst] + count;
        current_word[channel] = current_word[channel] + 1;
        return;
      end
      if (burst_rule[channel][burst] == RULE_MUST_BREAK) begin
        fail($sformatf("channel %0d burst %0d ended normally although the clk_adc reset hit it", channel, burst));
      end
      if (burst_unlisted[channel][burst] && burst_delivered[channel][burst] != int'(start_word[15:0])) begin
        fail($sformatf("channel %0d burst %0d: end word after %0d of %0d payload symbols", channel, burst, burst_delivered[channel][burst], start_word[15:0]));
      end
      if (word[23]) begin
        skipped_epoch = skipped_epoch + 1;
      end
      burst_result[channel][burst] = RESULT_COMPLETE;
      burst_end_time[channel][burst] = $realtime;
      if (verbose) begin
        $display("%0.3f ns: channel %0d burst %0d complete", $realtime, channel, burst);
      end
      if (reset_epoch > 0) begin
        completed_after_reset = completed_after_reset + 1;
      end
      in_burst[channel] = 1'b0;
      current_burst[channel] = burst + 1;
      return;
    end

    // A broken burst sends a prefix of its data, the last word possibly short, and then an end word
    // with status 9 (broken, taps not written back).
    if (burst_rule[channel][burst] == RULE_MUST_BREAK || burst_rule[channel][burst] == RULE_MAY_BREAK) begin
      if (word[31:30] == WORD_DATA && !partial_seen[channel] && expected[31:30] == WORD_DATA) begin
        expected_count = int'(expected[26:24]) + 1;
        mask = 24'((64'd1 << (count * bits_per_symbol(modulation))) - 1);
        if (count_errors && word[29:27] == expected[29:27] && count < expected_count && (word[23:0] & mask) != (expected[23:0] & mask)) begin
          count_symbol_errors(word & {8'hFF, mask}, expected & {8'hFF, mask}, modulation);
          word = (word & ~{8'h00, mask}) | (expected & {8'h00, mask});
        end
        if (word[29:27] == expected[29:27] && count < expected_count && (word[23:0] & ~mask) == 24'd0 && (word[23:0] & mask) == (expected[23:0] & mask) && word[26:24] == 3'(count - 1)) begin
          count_window(channel, burst, burst_delivered[channel][burst], count);
          burst_delivered[channel][burst] = burst_delivered[channel][burst] + count;
          partial_seen[channel] = 1'b1;
          return;
        end
      end
      if (word[31:30] == WORD_END) begin
        if (word[29:27] != 3'(channel) || word[26:24] != 3'd0 || word[19:16] != 4'd0) begin
          fail($sformatf("channel %0d burst %0d: malformed end word %08h", channel, burst, word));
        end
        if (word[23:20] != 4'b1001) begin
          fail($sformatf("channel %0d burst %0d: end word %08h after the clk_adc reset, status should be broken and not written back (9)", channel, burst, word));
        end
        if (int'(word[15:0]) != burst_delivered[channel][burst]) begin
          fail($sformatf("channel %0d burst %0d: end word %08h counts %0d symbols, %0d were delivered", channel, burst, word, word[15:0], burst_delivered[channel][burst]));
        end
        burst_result[channel][burst] = RESULT_BROKEN;
        burst_end_time[channel][burst] = $realtime;
        broken_epoch = broken_epoch + 1;
        in_burst[channel] = 1'b0;
        current_burst[channel] = burst + 1;
        return;
      end
    end

    fail($sformatf("channel %0d burst %0d: got %08h, expected %08h (%s)", channel, burst, word, expected, word_text(channel, current_word[channel])));
  endtask

  // A silent grant's decisions are noise, so only the form of its data words is judged.
  task automatic take_unlisted_word(input int channel, input int burst, input logic [31:0] word, input logic [31:0] start_word);
    int per_word;
    int width;
    int remaining;
    int count;
    logic [23:0] unused;

    width = bits_per_symbol(start_word[26:25]);
    per_word = symbols_per_word(start_word[26:25]);
    remaining = int'(start_word[15:0]) - burst_delivered[channel][burst];
    if (remaining <= 0) begin
      fail($sformatf("channel %0d burst %0d: data word %08h after all %0d payload symbols", channel, burst, word, start_word[15:0]));
    end
    count = remaining < per_word ? remaining : per_word;
    unused = ~24'((64'd1 << (count * width)) - 1);
    if (word[26:24] != 3'(count - 1) || (word[23:0] & unused) != 24'd0) begin
      fail($sformatf("channel %0d burst %0d: data word %08h, expected %0d symbols of %0d bits", channel, burst, word, count, width));
    end
    burst_delivered[channel][burst] = burst_delivered[channel][burst] + count;
  endtask

  task automatic count_symbol_errors(input logic [31:0] word, input logic [31:0] expected, input logic [1:0] modulation);
    int symbol;
    int width;

    width = bits_per_symbol(modulation);
    word_errors = word_errors + 1;
    for (symbol = 0; symbol * width < 24; symbol++) begin
      if ((((word[23:0] ^ expected[23:0]) >> (symbol * width)) & ((24'd1 << width) - 1)) != 24'd0) begin
        symbol_errors = symbol_errors + 1;
      end
    end
    if (verbose) begin
      $display("%0.3f ns: channel %0d word %08h, expected %08h", $realtime, word[29:27], word, expected);
    end
  endtask

  // everything that this channel still owes
  function automatic bit channel_done(input int channel);
    int burst;

    if (in_burst[channel]) begin
      return 1'b0;
    end
    for (burst = current_burst[channel]; burst < burst_count[channel]; burst++) begin
      if (burst_rule[channel][burst] != RULE_SKIPPED && burst_rule[channel][burst] != RULE_OPTIONAL) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit bursts_done();
    int channel;

    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (!channel_done(channel)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // AXI rules on the slice's side, and no answer without a request
  always @(posedge clk_axi) begin
    if (!rst_axi_n) begin
      axi_reset_cycles = axi_reset_cycles + 1;
      reads_outstanding = 0;
      writes_outstanding = 0;
      axi_held_r = 1'b0;
      axi_held_b = 1'b0;
      if (checks_on && axi_reset_cycles > 3 && (s_axi_rvalid || s_axi_bvalid)) begin
        fail("AXI response valid during the clk_axi reset");
      end
      if (checks_on && axi_reset_cycles > 3 && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("AXI port ready during the clk_axi reset (awready %b, wready %b, arready %b)", s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end else begin
      axi_reset_cycles = 0;
      if (axi_held_r && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != axi_held_r_value)) begin
        fail("AXI read response changed before it was taken");
      end
      if (axi_held_b && (!s_axi_bvalid || s_axi_bresp != axi_held_b_value)) begin
        fail("AXI write response changed before it was taken");
      end
      if (s_axi_arvalid && s_axi_arready) begin
        reads_outstanding = reads_outstanding + 1;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        writes_outstanding = writes_outstanding + 1;
      end
      if (checks_on && s_axi_rvalid && s_axi_rready) begin
        if (reads_outstanding == 0) begin
          fail($sformatf("AXI read response %08h with no read outstanding", s_axi_rdata));
        end
        reads_outstanding = reads_outstanding - 1;
      end
      if (checks_on && s_axi_bvalid && s_axi_bready) begin
        if (writes_outstanding == 0) begin
          fail("AXI write response with no write outstanding");
        end
        writes_outstanding = writes_outstanding - 1;
      end
      axi_held_r = s_axi_rvalid && !s_axi_rready;
      axi_held_r_value = {s_axi_rresp, s_axi_rdata};
      axi_held_b = s_axi_bvalid && !s_axi_bready;
      axi_held_b_value = s_axi_bresp;
    end
  end

  // AXI manager, one transfer at a time
  task automatic axi_read_issue(input logic [15:0] address);
    int cycles;

    past_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles = cycles + 1;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %04h never accepted", address));
      end
    end while (!(s_axi_arvalid && s_axi_arready));
    past_edge();
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_read_collect(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;

    cycles = 0;
    do begin
      @(posedge clk_axi);
      cycles = cycles + 1;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI read of %04h never answered", address));
      end
    end while (!(s_axi_rvalid && s_axi_rready));
    data = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_read_issue(address);
    axi_read_collect(address, data, response);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
    int cycles;
    bit address_done;
    bit data_done;

    past_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      cycles = cycles + 1;
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
      end
      past_edge();
      s_axi_awvalid = s_axi_awvalid && !address_done;
      s_axi_wvalid = s_axi_wvalid && !data_done;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write of %04h never accepted", address));
      end
    end
    do begin
      @(posedge clk_axi);
      cycles = cycles + 1;
      if (cycles > 2 * AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write of %04h never answered", address));
      end
    end while (!(s_axi_bvalid && s_axi_bready));
    response = s_axi_bresp;
  endtask

  // shadow of the windows
  task automatic shadow_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int index;
    int lane;

    if (address >= COEF_BASE && address < COEF_BASE + 16'h0400) begin
      index = int'(address - COEF_BASE) / 4;
      for (lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) begin
          coef_shadow[index][8*lane +: 8] = data[8*lane +: 8];
          coef_known[index][lane] = 1'b1;
        end
      end
    end
    if (address >= TAPS_BASE && address < TAPS_BASE + 16'h2000) begin
      index = int'(address - TAPS_BASE) / 4;
      for (lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) begin
          taps_shadow[index][8*lane +: 8] = data[8*lane +: 8];
          taps_known[index][lane] = 1'b1;
        end
      end
    end
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] response;

    axi_write(address, data, strobes, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI write of %08h to %04h answered %0d", data, address, response));
    end
    shadow_write(address, data, strobes);
  endtask

  task automatic read_checked(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;

    axi_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("AXI read of %04h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;

    read_checked(address, data);
    if (data != value) begin
      fail($sformatf("%s reads %08h, expected %08h", what, data, value));
    end
  endtask

  function automatic logic [31:0] coef_address(input int set, input int branch, input int half);
    return 32'(COEF_BASE) + 8 * (32 * set + branch) + 4 * half;
  endfunction

  function automatic logic [31:0] taps_address(input int modem, input int word);
    return 32'(TAPS_BASE) + 32 * modem + 4 * word;
  endfunction

  // a window word whose every byte the bench knows
  task automatic expect_window(input logic [15:0] address, input string what);
    logic [31:0] data;
    logic [31:0] value;
    int index;

    if (address >= TAPS_BASE) begin
      index = int'(address - TAPS_BASE) / 4;
      if (taps_known[index] != 4'hF) begin
        fail($sformatf("bench error: %s at %04h is not known", what, address));
      end
      value = taps_shadow[index];
    end else begin
      index = int'(address - COEF_BASE) / 4;
      if (coef_known[index] != 4'hF) begin
        fail($sformatf("case error: %s at %04h was never written by setup.hex", what, address));
      end
      value = coef_shadow[index];
    end
    read_checked(address, data);
    if (data != value) begin
      fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  // the bits that a read of a setup register gives back
  function automatic logic [31:0] register_mask(input logic [15:0] address);
    if (address == REG_CTRL) begin
      return 32'h0000_0031;
    end
    if (address == REG_PREAMBLE) begin
      return 32'h0000_7F7F;
    end
    if (address == REG_LOOPS || address == REG_WB_LIMIT) begin
      return 32'h0000_FFFF;
    end
    if (address == REG_LEAD) begin
      return 32'hFFFF_FFFF;
    end
    if (address >= REG_CHAN_CFG && address < REG_CHAN_CFG + 32) begin
      return 32'h0000_01F3;
    end
    return 32'h0;
  endfunction

  task automatic expect_setup_registers(input string when);
    int index;
    logic [31:0] data;
    logic [15:0] address;

    for (index = 0; index < 64; index++) begin
      address = 16'(4 * index);
      if (setup_register_written[index] && register_mask(address) != 0) begin
        read_checked(address, data);
        if ((data & register_mask(address)) != (setup_register[index] & register_mask(address))) begin
          fail($sformatf("register %04h reads %08h %s, setup wrote %08h", address, data, when, setup_register[index]));
        end
      end
    end
  endtask

  // setup.hex, all of it or only the registers outside the windows
  task automatic run_setup(input bit registers_only);
    int index;
    logic [15:0] address;

    for (index = 0; index < setup_count; index++) begin
      address = setup_lines[index][47:32];
      if (!registers_only || address < COEF_BASE) begin
        write_checked(address, setup_lines[index][31:0], 4'hF);
      end
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_sample(input int index);
    while (sample_index < index) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_bursts_started();
    int channel;
    bit waiting;

    do begin
      @(posedge clk_core);
      waiting = 1'b0;
      for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
        if (burst_count[channel] > 0 && current_burst[channel] == 0 && !in_burst[channel] && burst_rule[channel][0] == RULE_REQUIRED) begin
          waiting = 1'b1;
        end
      end
    end while (waiting);
  endtask

  // pin sample of a payload symbol
  function automatic int symbol_sample(input int grant, input int symbol);
    int channel;
    int spacing;

    channel = grant_channel[grant];
    spacing = channel_narrow[channel] ? 80 : 40;
    return relative_ticks(grant_lines[grant][31:0]) * SAMPLES_PER_TICK + (preamble_length + symbol) * spacing;
  endfunction

  function automatic int grant_end_sample(input int grant);
    return symbol_sample(grant, int'(grant_lines[grant][47:32]) - preamble_length);
  endfunction

  function automatic int grant_mark_sample(input int grant);
    return relative_ticks(grant_lines[grant][31:0]) * SAMPLES_PER_TICK - MARK_LEAD;
  endfunction

  // the earliest granted burst that the model expects to decode
  function automatic int first_burst_grant();
    int grant;
    int best;

    best = -1;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_burst[grant] >= 0) begin
        if (best < 0 || relative_ticks(grant_lines[grant][31:0]) < relative_ticks(grant_lines[best][31:0])) begin
          best = grant;
        end
      end
    end
    return best;
  endfunction

  function automatic int unused_modem(input int below = 256);
    int modem;
    int grant;
    bit used;

    for (modem = below - 1; modem >= 0; modem--) begin
      used = 1'b0;
      for (grant = 0; grant < grant_count; grant++) begin
        if (int'(grant_lines[grant][55:48]) == modem) begin
          used = 1'b1;
        end
      end
      if (!used) begin
        return modem;
      end
    end
    return -1;
  endfunction

  // main tap 1.0 and the rest zero, as setup.hex writes a new modem's entry
  task automatic write_new_entry(input int modem);
    int word;

    for (word = 0; word < 6; word++) begin
      write_checked(16'(taps_address(modem, word)), word == 0 ? 32'd1024 : 32'd0, 4'hF);
    end
  endtask

  task automatic read_entry(input int modem, output logic [191:0] entry);
    int word;
    logic [31:0] data;

    for (word = 0; word < 6; word++) begin
      read_checked(16'(taps_address(modem, word)), data);
      entry[32*word +: 32] = data;
    end
  endtask

  function automatic logic [191:0] setup_entry(input int modem, output bit known);
    int word;
    logic [191:0] entry;

    known = 1'b1;
    for (word = 0; word < 6; word++) begin
      entry[32*word +: 32] = taps_shadow[8 * modem + word];
      if (taps_known[8 * modem + word] != 4'hF) begin
        known = 1'b0;
      end
    end
    return entry;
  endfunction

  // case files
  task automatic load_case(input string name);
    int channel;
    int index;
    int grant;
    int burst;
    int next_burst [CHANNEL_SLOTS];
    logic [31:0] word;
    logic [31:0] start_word;
    logic [63:0] desc;
    int payload;
    int first_symbol;
    int last_symbol;
    int address;

    case_name = name;
    case_dir = {"tests/cases/", name, "/"};

    for (index = 0; index < 32; index++) begin
      meta[index] = 32'hFFFF_FFFF;
    end
    $readmemh({case_dir, "meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[17] == 32'hFFFF_FFFF) begin
      fail({"cannot read ", case_dir, "meta.hex"});
    end
    sample_count = int'(meta[0]);
    grant_count = int'(meta[1]);
    setup_count = int'(meta[2]);
    ts_base = meta[11];
    idle_first = int'(meta[12]);
    idle_last = int'(meta[13]);
    busy_first = int'(meta[14]);
    busy_last = int'(meta[15]);
    busy_symbols = int'(meta[16]);
    snap_frames = int'(meta[17]);
    if (sample_count > MAX_SAMPLES || grant_count > MAX_GRANTS || setup_count > MAX_SETUP || snap_frames > MAX_FRAMES) begin
      fail("case larger than the bench's arrays");
    end

    if (sample_count > 0) begin
      $readmemh({case_dir, "adc.hex"}, adc_samples, 0, sample_count - 1);
    end
    if (grant_count > 0) begin
      $readmemh({case_dir, "grants.hex"}, grant_lines, 0, grant_count - 1);
    end
    if (setup_count > 0) begin
      $readmemh({case_dir, "setup.hex"}, setup_lines, 0, setup_count - 1);
    end
    if (snap_frames > 0) begin
      $readmemh({case_dir, "snap.hex"}, snap_values, 0, 32 * snap_frames - 1);
    end
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      expect_count[channel] = int'(meta[3 + channel]);
      if (expect_count[channel] > MAX_WORDS) begin
        fail("case larger than the bench's arrays");
      end
      if (expect_count[channel] > 0) begin
        $readmemh($sformatf("%sexpect_c%0d.hex", case_dir, channel), expect_words, channel * MAX_WORDS, channel * MAX_WORDS + expect_count[channel] - 1);
      end
    end

    // configuration that the checks need
    preamble_length = 0;
    lead_ticks = 0;
    late_ticks = 0;
    coef_set = 0;
    for (index = 0; index < 64; index++) begin
      setup_register_written[index] = 1'b0;
    end
    for (index = 0; index < setup_count; index++) begin
      address = int'(setup_lines[index][47:32]);
      word = setup_lines[index][31:0];
      if (address < int'(COEF_BASE)) begin
        if (address >= 256) begin
          fail($sformatf("setup.hex line %0d writes %04h, which is not a setup register", index, address));
        end
        setup_register[address / 4] = word;
        setup_register_written[address / 4] = 1'b1;
      end
      if (address == int'(REG_PREAMBLE)) begin
        preamble_length = int'(word[6:0]);
      end
      if (address == int'(REG_LEAD)) begin
        lead_ticks = int'(word[15:0]);
        late_ticks = int'(word[31:16]);
      end
      if (address == int'(REG_CTRL)) begin
        coef_set = int'(word[5:4]);
      end
      if (address >= int'(REG_CHAN_CFG) && address < int'(REG_CHAN_CFG) + 32) begin
        channel_narrow[(address - int'(REG_CHAN_CFG)) / 4] = word[1];
      end
    end
    if (setup_count > 0 && (setup_lines[setup_count - 1][47:32] != REG_CTRL || !setup_lines[setup_count - 1][0])) begin
      fail("setup.hex does not end with the CTRL enable");
    end

    // bursts of each channel
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      burst_count[channel] = 0;
      index = 0;
      while (index < expect_count[channel]) begin
        word = expect_words[channel * MAX_WORDS + index];
        if (word[31:30] != WORD_START || int'(word[29:27]) != channel) begin
          fail($sformatf("%s (%08h) should start a burst of channel %0d", word_text(channel, index), word, channel));
        end
        burst = burst_count[channel];
        burst_first_word[channel][burst] = index;
        index = index + 1;
        while (index < expect_count[channel] && expect_words[channel * MAX_WORDS + index][31:30] == WORD_DATA) begin
          index = index + 1;
        end
        burst_unlisted[channel][burst] = index == burst_first_word[channel][burst] + 1 && word[15:0] != 16'd0;
        if (index >= expect_count[channel] || expect_words[channel * MAX_WORDS + index][31:30] != WORD_END) begin
          fail($sformatf("burst %0d of expect_c%0d.hex has no end word", burst, channel));
        end
        burst_rule[channel][burst] = RULE_REQUIRED;
        burst_result[channel][burst] = RESULT_NONE;
        burst_grant[channel][burst] = -1;
        burst_delivered[channel][burst] = 0;
        burst_count[channel] = burst + 1;
        index = index + 1;
      end
      next_burst[channel] = 0;
    end

    // Each listed burst belongs to the next grant of its channel with the same fields. The grants left
    // over are the ones that the model expects the slice to drop as late.
    for (grant = 0; grant < grant_count; grant++) begin
      desc = grant_lines[grant][63:0];
      channel = int'(desc[58:56]);
      grant_channel[grant] = channel;
      grant_burst[grant] = -1;
      grant_epoch[grant] = -1;
      payload = int'(desc[47:32]) > preamble_length ? int'(desc[47:32]) - preamble_length : 0;
      burst = next_burst[channel];
      if (burst < burst_count[channel]) begin
        start_word = expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]];
        if (start_word[26:25] == desc[60:59] && start_word[23:16] == desc[55:48] && int'(start_word[15:0]) == payload) begin
          grant_burst[grant] = burst;
          burst_grant[channel][burst] = grant;
          next_burst[channel] = burst + 1;
        end
      end
    end
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (next_burst[channel] != burst_count[channel]) begin
        fail($sformatf("burst %0d of expect_c%0d.hex matches no grant", next_burst[channel], channel));
      end
    end

    // payload symbols of each burst inside the all-channels-busy window
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      window_expected[channel] = 0;
      window_decided[channel] = 0;
      for (burst = 0; burst < burst_count[channel]; burst++) begin
        grant = burst_grant[channel][burst];
        payload = int'(expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]][15:0]);
        first_symbol = 0;
        last_symbol = -1;
        if (busy_first > 0) begin
          first_symbol = payload;
          last_symbol = -1;
          for (index = 0; index < payload; index++) begin
            if (symbol_sample(grant, index) >= busy_first && symbol_sample(grant, index) <= busy_last) begin
              if (index < first_symbol) begin
                first_symbol = index;
              end
              last_symbol = index;
            end
          end
        end
        burst_window_first[channel][burst] = first_symbol;
        burst_window_last[channel][burst] = last_symbol;
        if (last_symbol >= first_symbol) begin
          window_expected[channel] = window_expected[channel] + last_symbol - first_symbol + 1;
        end
      end
    end
  endtask

  // the run's main sequence
  initial begin
    int channel;
    int index;
    logic [31:0] data;
    real limit_ns;

    failed = 1'b0;
    verbose = $test$plusargs("verbose");
    count_errors = $test$plusargs("count_errors");
    symbol_errors = 0;
    word_errors = 0;
    late_failure = "";
    checks_on = 1'b0;
    stream_on = 1'b0;
    stream_started = 1'b0;
    stream_time = 0.0;
    sample_index = 0;
    grant_next = 0;
    grants_open = 1'b0;
    grants_accepted_epoch = 0;
    queue_full_seen = 0;
    words_epoch = 0;
    broken_epoch = 0;
    own_windows_broken = 0;
    skipped_epoch = 0;
    completed_after_reset = 0;
    reset_epoch = 0;
    adc_release_sample = 0;
    ready_pattern_on = 1'b0;
    ready_held = 1'b0;
    mac_stall = 1'b0;
    ready_lfsr = 16'hACE1;
    held_valid = 1'b0;
    held_data = '0;
    core_reset_cycles = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    axi_held_r = 1'b0;
    axi_held_b = 1'b0;
    axi_reset_cycles = 0;
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      current_burst[channel] = 0;
      current_word[channel] = 0;
      in_burst[channel] = 1'b0;
      partial_seen[channel] = 1'b0;
      channel_narrow[channel] = 1'b0;
      own_channel[channel] = 1'b0;
      own_count[channel] = 0;
    end
    for (index = 0; index < 256; index++) begin
      coef_known[index] = 4'h0;
      coef_shadow[index] = '0;
    end
    for (index = 0; index < 2048; index++) begin
      taps_known[index] = 4'h0;
      taps_shadow[index] = '0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=<case> given");
    end
    load_case(test_name);
    mac_ts_value = ts_base;

    // watchdog
    limit_ns = 200000.0 + setup_count * 3000.0 + sample_count * ADC_PERIOD_NS * 1.2;
    if (test_name == "reset_adc") begin
      limit_ns = limit_ns + MARKER_STRETCHES * 60000.0;
    end
    if (test_name == "silent_grant") begin
      limit_ns = limit_ns + SLIP_STRETCHES * 100000.0;
    end
    watchdog_end = limit_ns;
    fork
      begin
        while ($realtime < watchdog_end) begin
          #(watchdog_end - $realtime);
        end
        fail($sformatf("watchdog at %0.0f ns, words still owed on %s", watchdog_end, owed_text()));
      end
    join_none

    // all three resets asserted, then released
    wait_core_cycles(20);
    past_edge();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_adc_n = 1'b1;
    wait_core_cycles(20);
    checks_on = 1'b1;
    ready_pattern_on = 1'b1;

    expect_register(REG_ID, ID_VALUE, "ID");
    read_checked(REG_CONFIG, data);
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (burst_count[channel] > 0 && channel >= int'(data[3:0])) begin
        fail($sformatf("CONFIG gives %0d channels, the case uses channel %0d", data[3:0], channel));
      end
    end

    run_setup(1'b0);
    past_edge();
    grants_open = 1'b1;
    stream_on = 1'b1;
    wait (stream_started);

    if (idle_first > 0) begin
      $display("FIGURE idle_start_ns %0.3f", sample_time(idle_first));
      $display("FIGURE idle_end_ns %0.3f", sample_time(idle_last));
    end
    if (busy_first > 0) begin
      $display("FIGURE busy_start_ns %0.3f", sample_time(busy_first));
      $display("FIGURE busy_end_ns %0.3f", sample_time(busy_last));
    end

    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_adc": run_reset_adc();
      "axi_windows": run_axi_windows();
      "grants": run_grants();
      "back_to_back": ;
      "modulations": ;
      "neighbours": ;
      "impulse": run_impulse();
      "mac_stall": run_mac_stall();
      "silent_grant": run_silent_grant();
      default: fail({"unknown test ", test_name});
    endcase

    // every word owed, the whole stream, then a quiet tail for extra words
    while (!bursts_done() || sample_index < sample_count) begin
      @(posedge clk_core);
    end
    wait_core_cycles(DRAIN_CYCLES);

    check_counters();
    if (test_name == "back_to_back" || test_name == "silent_grant") begin
      check_written_back();
    end
    if (test_name == "workload") begin
      report_throughput();
    end
    if (test_name == "axi_windows") begin
      check_short_grants();
      check_read_behind_write();
    end
    if (test_name == "grants" && queue_full_seen == 0) begin
      fail("the grant queue was never seen full");
    end

    // further cases
    if (test_name == "grants") begin
      play_case("slip_queue");
    end
    if (test_name == "back_to_back") begin
      play_case("slip_window");
    end
    if (test_name == "modulations") begin
      play_case("levels_edge");
    end
    if (test_name == "mac_stall") begin
      play_case("owed_start");
    end
    if (test_name == "reset_adc") begin
      play_case("reset_queued");
      play_case("reset_twice");
      play_case("reset_mark");
    end

    if (symbol_errors > 0) begin
      fail($sformatf("%0d payload symbols wrong in %0d data words", symbol_errors, word_errors));
    end
    if (late_failure != "") begin
      fail(late_failure);
    end
    if (test_name == "neighbours") begin
      check_scan_out();
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // A further case after the run's own. Every domain is reset and the stream stopped as at the
  // start of a run, because the bank's frames and sample pairs restart only at a clk_adc reset and
  // the model counts them from the case's first sample. The memories keep the last case's contents,
  // so the shadows are cleared and only what this case's setup.hex writes is known.
  task automatic play_case(input string name);
    int channel;
    int index;
    logic [31:0] data;

    grants_open = 1'b0;
    stream_on = 1'b0;
    wait_core_cycles(20);
    past_edge();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_adc_n = 1'b0;
    wait_core_cycles(20);

    // bench state of a fresh run
    stream_started = 1'b0;
    sample_index = 0;
    grant_next = 0;
    grants_accepted_epoch = 0;
    queue_full_seen = 0;
    words_epoch = 0;
    broken_epoch = 0;
    own_windows_broken = 0;
    skipped_epoch = 0;
    completed_after_reset = 0;
    reset_epoch = 0;
    mac_stall = 1'b0;
    ready_held = 1'b0;
    probe_offer = 1'b0;
    probe_channel = -1;
    probe_started = 0;
    probe_ended = 0;
    probe_taken = 0;
    adc_pattern_on = 1'b0;
    interferer_on = 1'b0;
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      current_burst[channel] = 0;
      current_word[channel] = 0;
      in_burst[channel] = 1'b0;
      partial_seen[channel] = 1'b0;
      channel_narrow[channel] = 1'b0;
      own_channel[channel] = 1'b0;
      own_count[channel] = 0;
    end
    for (index = 0; index < 256; index++) begin
      coef_known[index] = 4'h0;
    end
    for (index = 0; index < 2048; index++) begin
      taps_known[index] = 4'h0;
    end

    load_case(name);
    mac_ts_value = ts_base;
    mac_ts_tick = 1'b0;
    watchdog_end = $realtime + 200000.0 + setup_count * 3000.0 + sample_count * ADC_PERIOD_NS * 1.2;

    past_edge();
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_adc_n = 1'b1;
    wait_core_cycles(20);
    expect_register(REG_ID, ID_VALUE, "ID");
    read_checked(REG_CONFIG, data);
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (burst_count[channel] > 0 && channel >= int'(data[3:0])) begin
        fail($sformatf("CONFIG gives %0d channels, the case uses channel %0d", data[3:0], channel));
      end
    end

    run_setup(1'b0);
    past_edge();
    grants_open = 1'b1;
    stream_on = 1'b1;
    wait (stream_started);
    $display("case %s from %0.3f ns", name, $realtime);

    case (name)
      "slip_queue": run_slip_queue();
      "slip_window": run_slip_window();
      "levels_edge": run_levels_edge();
      "owed_start": run_owed_start();
      "reset_queued": run_reset_queued();
      "reset_twice": run_reset_twice();
      "reset_mark": run_reset_mark();
      default: fail({"unknown case ", name});
    endcase

    while (!bursts_done() || sample_index < sample_count) begin
      @(posedge clk_core);
    end
    wait_core_cycles(DRAIN_CYCLES);

    check_counters();
    if (name == "levels_edge") begin
      check_written_back();
    end
  endtask

  function automatic string owed_text();
    string text;
    int channel;

    text = "";
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (!channel_done(channel)) begin
        text = {text, $sformatf(" channel %0d (burst %0d, word %0d)", channel, current_burst[channel], current_word[channel])};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  // counters since the last core reset
  task automatic check_counters();
    int grant;
    int late;
    int channel;
    int burst;

    late = 0;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_epoch[grant] == reset_epoch) begin
        if (grant_burst[grant] < 0) begin
          late = late + 1;
        end else if (burst_result[grant_channel[grant]][grant_burst[grant]] == RESULT_DROPPED) begin
          late = late + 1;
        end else if (burst_rule[grant_channel[grant]][grant_burst[grant]] == RULE_SKIPPED) begin
          late = late + 1;
        end
      end
    end
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      for (burst = 0; burst < burst_count[channel]; burst++) begin
        if (burst_rule[channel][burst] == RULE_OPTIONAL && burst_result[channel][burst] == RESULT_NONE) begin
          late = late + 1;
        end
      end
    end

    expect_register(REG_GRANTS_LATE, 32'(late), "GRANTS_LATE");
    expect_register(REG_GRANTS_ACCEPTED, 32'(grants_accepted_epoch - late + probe_taken), "GRANTS_ACCEPTED");
    expect_register(REG_DEC_WORDS, 32'(words_epoch), "DEC_WORDS");
    expect_register(REG_DEC_OVERFLOWS, 32'd0, "DEC_OVERFLOWS");
    expect_register(REG_SLOT_OVERFLOWS, 32'd0, "SLOT_OVERFLOWS");
    expect_register(REG_BURSTS_BROKEN, 32'(broken_epoch + own_windows_broken), "BURSTS_BROKEN");
    expect_register(REG_WB_SKIPPED, 32'(broken_epoch + skipped_epoch), "WB_SKIPPED");
  endtask

  // decided symbols over their air time while every channel is busy
  task automatic report_throughput();
    int channel;
    int expected_total;
    real rate;
    real symbol_us;

    if (busy_first == 0) begin
      fail("the workload case gives no all-channels-busy window");
    end
    expected_total = 0;
    rate = 0.0;
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (window_expected[channel] > 0) begin
        symbol_us = channel_narrow[channel] ? 0.78125 : 0.390625;
        expected_total = expected_total + window_expected[channel];
        rate = rate + window_decided[channel] / (window_expected[channel] * symbol_us);
      end
    end
    if (expected_total != busy_symbols) begin
      fail($sformatf("the busy window holds %0d payload symbols, meta.hex says %0d", expected_total, busy_symbols));
    end
    $display("FIGURE msym_per_s %0.4f", rate);
  endtask

  // taps written back by every completed burst
  task automatic check_written_back();
    int channel;
    int burst;
    int grant;
    int modem;
    bit known;
    logic [191:0] initial_entry;
    logic [191:0] entry;
    logic [31:0] last_word;
    bit checked [256];
    int count;

    for (modem = 0; modem < 256; modem++) begin
      checked[modem] = 1'b0;
    end
    count = 0;
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      for (burst = 0; burst < burst_count[channel]; burst++) begin
        grant = burst_grant[channel][burst];
        modem = int'(grant_lines[grant][55:48]);
        last_word = end_word(channel, burst);
        if (!checked[modem] && burst_result[channel][burst] == RESULT_COMPLETE && !last_word[23]) begin
          checked[modem] = 1'b1;
          initial_entry = setup_entry(modem, known);
          if (!known) begin
            fail($sformatf("case error: setup.hex leaves the entry of modem %0d unwritten", modem));
          end
          read_entry(modem, entry);
          if (entry == initial_entry) begin
            fail($sformatf("taps of modem %0d were not written back (entry %048h)", modem, entry));
          end
          $display("modem %0d taps %048h", modem, entry);
          count = count + 1;
        end
      end
    end
    if (count == 0) begin
      fail("no completed burst to check the write-back on");
    end
  endtask

  function automatic logic [31:0] end_word(input int channel, input int burst);
    int index;

    index = burst_first_word[channel][burst] + 1;
    while (expect_words[channel * MAX_WORDS + index][31:30] != WORD_END) begin
      index = index + 1;
    end
    return expect_words[channel * MAX_WORDS + index];
  endfunction

  // workload, regional clocks stopped in the idle stretch
  task automatic run_workload();
    logic [31:0] data;
    logic [31:0] overruns_first;
    logic [31:0] overruns_last;
    int          sample_first;
    int          sample_last;
    int          dropped;
    int          expected;

    if (idle_first == 0) begin
      fail("the workload case has no idle stretch");
    end

    // With the bank clock stopped, every word the ADC writes is dropped at the
    // full FIFO, so FIFO_OVERRUNS grows by one word for every two samples.
    sample_first = idle_first + (idle_last - idle_first) / 2;
    wait_sample(sample_first);
    read_checked(REG_FIFO_OVERRUNS, overruns_first);
    sample_last = idle_first + (idle_last - idle_first) * 3 / 4;
    wait_sample(sample_last);
    read_checked(REG_FIFO_OVERRUNS, overruns_last);
    dropped = int'(overruns_last - overruns_first);
    expected = (sample_last - sample_first) / 2;
    $display("FIFO_OVERRUNS grew by %0d in the idle stretch, %0d expected", dropped, expected);
    if (dropped < expected - 4 || dropped > expected + 4) begin
      late_failure = $sformatf("FIFO_OVERRUNS grew by %0d over %0d samples with the bank stopped", dropped, sample_last - sample_first);
    end

    read_checked(REG_STATUS, data);
    $display("STATUS in the idle stretch %08h", data);
    if (data[3:0] != 4'd0) begin
      late_failure = $sformatf("regional clocks still on in the idle stretch (STATUS %08h)", data);
    end

    check_wake();
  endtask

  // Wake-up after the idle stretch. Since the bank stopped, the FIFO has held the 17 pairs that
  // followed its last frame (16 in the store and one in the read register), and every later pair
  // was dropped. By now the ADC sends zeros. A grant of one symbol opens the bank region, and a
  // frame captured soon after the wake must hold those 34 samples and then zeros.
  task automatic check_wake();
    localparam int WAKE_POLLS = 400;
    localparam int WAKE_DELAY_TICKS = 40;
    localparam int WAKE_REARM_CYCLES = 60;
    int modem;
    int pass;
    int polls;
    int index;
    int branch;
    int cycle;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] captured [32];

    while (!bursts_done() || sample_index < sample_count + 64) begin
      @(posedge clk_core);
    end
    for (index = 0; index < 64; index++) begin
      if (coef_known[64 * coef_set + index] != 4'hF) begin
        fail("case error: setup.hex does not write the whole working coefficient set");
      end
    end
    read_checked(REG_STATUS, data);
    if (data[0]) begin
      fail($sformatf("bank clock on before the wake-up test (STATUS %08h)", data));
    end

    modem = unused_modem();
    if (modem < 0) begin
      fail("no unused modem index for the wake-up grant");
    end
    write_new_entry(modem);
    probe_channel = 0;
    write_checked(REG_SNAP_CTRL, 32'd1, 4'hF);
    past_edge();
    probe_desc = {3'b000, 2'd0, 3'd0, 8'(modem), 16'd1, mac_ts_value + 32'(lead_ticks + WAKE_DELAY_TICKS)};
    probe_offer = 1'b1;

    // The first capture is the first frame after the wake. Arming again 60 cycles after it is done
    // catches frame 7 or so, whose tap columns reach back past the last stale sample; frames 3 to
    // 10 would all serve.
    for (pass = 0; pass < 2; pass++) begin
      polls = 0;
      do begin
        read_checked(REG_SNAP_CTRL, data);
        polls = polls + 1;
        if (polls > WAKE_POLLS) begin
          fail("SNAP_CTRL never reported done after the wake-up grant");
        end
      end while (!data[1]);
      if (pass == 0) begin
        wait_core_cycles(WAKE_REARM_CYCLES);
        write_checked(REG_SNAP_CTRL, 32'd1, 4'hF);
      end
    end
    for (branch = 0; branch < 32; branch++) begin
      read_checked(16'(REG_SNAP_DATA + 4 * branch), captured[branch]);
    end
    judge_wake_snapshot(captured);

    // the grant has no payload, so its start word leaves with its end word
    for (cycle = 0; cycle < 20000 && probe_ended == 0; cycle++) begin
      @(posedge clk_core);
    end
    expected = {WORD_START, 3'd0, 2'd0, 1'b0, 8'(modem), 16'd0};
    if (probe_started != 1 || probe_ended != 1) begin
      fail($sformatf("wake-up grant of one symbol gave %0d start and %0d end words", probe_started, probe_ended));
    end
    if (probe_starts[0] != expected) begin
      fail($sformatf("wake-up grant of one symbol: start word %08h, expected %08h", probe_starts[0], expected));
    end
  endtask

  // Branch output of a frame whose newest sample is pin sample `newest`, with every sample after
  // `last` zero. Pin sample n is adc.hex line n, and zero past the end of the case.
  function automatic int wake_branch(input int newest, input int last, input int branch);
    int tap;
    int sample;
    int coefficient;
    int value;
    int sum;
    logic [31:0] word;

    sum = 0;
    for (tap = 0; tap < 4; tap++) begin
      sample = newest - branch - 32 * tap;
      word = coef_shadow[2 * (32 * coef_set + branch) + tap / 2];
      coefficient = (tap % 2 == 1) ? $signed(word[31:16]) : $signed(word[15:0]);
      value = (sample >= 0 && sample <= last && sample < sample_count) ? $signed(adc_samples[sample]) : 0;
      sum = sum + coefficient * value;
    end
    return (sum + 2048) >>> 12;
  endfunction

  // The bench does not know where the bank stopped, so it tries every stop in reach of the idle
  // stretch and frames 3 to 10 after the wake (frames 1 and 2 hold stale samples only, and from
  // frame 11 on only zeros), once with 17 stale pairs and once with 16.
  task automatic judge_wake_snapshot(input logic [31:0] captured [32]);
    int held;
    int newest;
    int frame;
    int branch;
    int first_newest;
    int found [2];
    int found_frame [2];
    bit same;
    bit zero;

    zero = 1'b1;
    for (branch = 0; branch < 32; branch++) begin
      if (captured[branch] != 32'd0) begin
        zero = 1'b0;
      end
    end
    if (zero) begin
      fail("the frame captured after the wake is all zero, so it came more than ten frames after the wake");
    end

    first_newest = (idle_first - 2048) | 1;
    for (held = 0; held < 2; held++) begin
      found[held] = 0;
      found_frame[held] = 0;
      for (newest = first_newest; newest < sample_count + 160; newest += 2) begin
        for (frame = 3; frame <= 10; frame++) begin
          same = 1'b1;
          for (branch = 0; branch < 32 && same; branch++) begin
            if (captured[branch] != 32'(wake_branch(newest, newest - 16 * frame + 2 * (17 - held), branch))) begin
              same = 1'b0;
            end
          end
          if (same) begin
            found[held] = found[held] + 1;
            found_frame[held] = frame;
          end
        end
      end
    end

    if (found[0] > 0 && found[1] > 0) begin
      fail($sformatf("frame %0d after the wake fits both 17 and 16 stale pairs in the FIFO, so it cannot tell them apart", found_frame[0]));
    end
    if (found[1] > 0) begin
      fail($sformatf("frame %0d after the wake shows 16 stale pairs from the FIFO, expected 17 (two frames and one pair)", found_frame[1]));
    end
    if (found[0] == 0) begin
      fail("the frame captured after the wake fits no stop of the bank with 17 stale pairs and zeros after them");
    end
    if (!failed) begin
      $display("frame %0d after the wake holds the 17 stale pairs and then zeros", found_frame[0]);
    end
  endtask

  // MAC stall in the middle of the full load
  task automatic run_mac_stall();
    int middle;
    int grant;

    if (busy_first > 0) begin
      middle = (busy_first + busy_last) / 2;
    end else begin
      grant = first_burst_grant();
      middle = (symbol_sample(grant, 0) + grant_end_sample(grant)) / 2;
    end
    wait_sample(middle);
    past_edge();
    mac_stall = 1'b1;
    wait_core_cycles(STALL_CYCLES);
    past_edge();
    mac_stall = 1'b0;
    $display("mac_dec_ready held low for %0d cycles from sample %0d", STALL_CYCLES, middle);
  endtask

  // Grants in which the modem sends nothing, beside a burst that decodes. Each silent grant must end
  // with status bit 3, add one to WB_SKIPPED and leave its modem's entry as setup wrote it.
  task automatic run_silent_grant();
    int order [MAX_GRANTS];
    int silent;
    int index;
    int next;
    int grant;
    int channel;
    int burst;
    int modem;
    int normal;
    bit known;
    logic [191:0] initial_entry;
    logic [191:0] entry;
    logic [31:0] last_word;
    logic [31:0] skipped;
    logic [31:0] skipped_start;

    // silent grants in the order of their ends
    silent = 0;
    normal = 0;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_burst[grant] >= 0) begin
        if (burst_unlisted[grant_channel[grant]][grant_burst[grant]]) begin
          order[silent] = grant;
          silent = silent + 1;
        end else begin
          normal = normal + 1;
        end
      end
    end
    if (silent == 0) begin
      fail("the case has no silent grant");
    end
    if (normal == 0) begin
      fail("the case has no burst beside its silent grants");
    end
    for (index = 1; index < silent; index++) begin
      for (next = index; next > 0 && grant_end_sample(order[next]) < grant_end_sample(order[next - 1]); next--) begin
        grant = order[next];
        order[next] = order[next - 1];
        order[next - 1] = grant;
      end
    end

    read_checked(REG_WB_SKIPPED, skipped_start);
    if (skipped_start != 32'd0) begin
      fail($sformatf("WB_SKIPPED reads %0d before any burst ended", skipped_start));
    end

    for (index = 0; index < silent; index++) begin
      grant = order[index];
      channel = grant_channel[grant];
      burst = grant_burst[grant];
      modem = int'(grant_lines[grant][55:48]);
      last_word = end_word(channel, burst);
      if (!last_word[23]) begin
        fail($sformatf("case error: silent grant of modem %0d is listed as written back", modem));
      end
      initial_entry = setup_entry(modem, known);
      if (!known) begin
        fail($sformatf("case error: setup.hex leaves the entry of modem %0d unwritten", modem));
      end
      if (burst_result[channel][burst] != RESULT_NONE) begin
        fail($sformatf("silent grant of modem %0d ended before the bench reached it; the case spaces them too closely", modem));
      end

      // The interface gives no order between the counter and the end word, so the bench waits a little.
      while (burst_result[channel][burst] == RESULT_NONE) begin
        @(posedge clk_core);
      end
      wait_core_cycles(100);
      read_checked(REG_WB_SKIPPED, skipped);
      if (skipped != 32'(index + 1)) begin
        fail($sformatf("WB_SKIPPED reads %0d after silent grant %0d of %0d (modem %0d)", skipped, index + 1, silent, modem));
      end

      wait_core_cycles(400);
      read_entry(modem, entry);
      if (entry != initial_entry) begin
        fail($sformatf("silent grant of modem %0d changed its entry from %048h to %048h", modem, initial_entry, entry));
      end
      $display("silent grant on channel %0d, modem %0d: end word %08h, WB_SKIPPED %0d, entry unchanged", channel, modem, last_word, skipped);
    end

    check_slipped_bursts();
  endtask

  // A carrier on the bin centre, amplitude-modulated at 1.2 MHz. The Gardner loop locks to it as to a
  // wide channel's symbols at 2.4 Msym/s, so each symbol instant comes about 2.7 samples later than
  // the one before. The period is 256 samples.
  localparam int SLIP_AMPLITUDE = 1400;
  localparam int SLIP_BEAT_PER_256 = 3;

  function automatic logic [11:0] interferer_sample(input int index);
    real carrier;
    real beat;

    carrier = $cos(2.0 * 3.141592653589793 * ((interferer_bin * index) % 32) / 32.0);
    beat = $cos(2.0 * 3.141592653589793 * ((SLIP_BEAT_PER_256 * index) % 256) / 256.0);
    return 12'($rtoi(SLIP_AMPLITUDE * carrier * beat));
  endfunction

  // Bursts that the interferer pulls behind their grant. With the timing loop at full gain, 127
  // symbols of the interferer would move a burst's last instant about 320 samples late, but the
  // front end holds every instant within 16 samples of the grant. A one-symbol burst granted at the
  // guard then starts on its own instant, six symbols after the first burst's last one, and every
  // burst ends by the close of its scheduler window. Both bursts are all preamble, so each start
  // word is built with the end beat, and the start words must carry their own modulations.
  //
  // All four channels take the interferer's bin and the same 127-symbol burst, so that their last
  // symbols arrive in one frame and the last updates wait behind each other's jobs, and each channel
  // in turn is the one whose burst is followed.
  localparam int SLIP_LENGTH = 127;
  localparam int SLIP_AHEAD_TICKS = 40;
  localparam int SLIP_LIMIT_SAMPLES = 16;
  localparam int FRAME_SAMPLES = 16;
  localparam int EQ_WAIT_CYCLES = 53;
  localparam int WINDOW_DRAIN_SAMPLES = 1024;

  // Distance of two all-preamble bursts' end words on one wide channel, in samples, against the
  // distance of their last instants as granted. Each end beat follows its last instant by the same
  // pipeline, give or take a frame and the equalizer's wait, so the distance falls short of the
  // granted one by the first burst's slip within that allowance.
  function automatic string slip_miss(input real first_end, input real second_end, input int planned);
    real distance;
    real allowance;

    distance = (second_end - first_end) / ADC_PERIOD_NS;
    allowance = SLIP_LIMIT_SAMPLES + FRAME_SAMPLES + EQ_WAIT_CYCLES * core_period_ns / ADC_PERIOD_NS;
    if (distance < planned - allowance || distance > planned + allowance) begin
      return $sformatf("end words %0.1f samples apart, %0d granted, so the first burst's last instant moved more than %0d samples", distance, planned, SLIP_LIMIT_SAMPLES);
    end
    return "";
  endfunction

  task automatic check_slipped_bursts();
    int slip_bins [4];
    int modems [3];
    int modulations [2];
    logic [31:0] expected [4][4];
    int counts [4];
    int closes [4][2];
    logic [31:0] preamble;
    logic [31:0] loops;
    int stretch;
    int slipping;
    int role;
    int start;
    int word;
    int cycles;
    string miss;

    slip_bins = '{3, 6, 9, 12};
    if (probe_channel >= 0) begin
      fail("case error: the slip stretch needs every channel for its own grants");
    end
    while (sample_index < sample_count) begin
      @(posedge clk_core);
    end
    wait_core_cycles(2000);

    read_checked(REG_PREAMBLE, preamble);
    read_checked(REG_LOOPS, loops);
    write_checked(REG_PREAMBLE, {preamble[31:7], 7'(SLIP_LENGTH)}, 4'hF);
    write_checked(REG_LOOPS, {loops[31:4], 4'd0}, 4'hF);
    modems[0] = unused_modem();
    modems[1] = unused_modem(modems[0]);
    modems[2] = unused_modem(modems[1]);
    for (role = 0; role < 3; role++) begin
      write_new_entry(modems[role]);
    end
    for (role = 0; role < 4; role++) begin
      own_channel[role] = 1'b1;
      own_count[role] = 0;
    end
    ready_held = 1'b1;

    for (stretch = 0; stretch < SLIP_STRETCHES; stretch++) begin
      slipping = stretch % 4;
      modulations[0] = (stretch / 4) % 2 == 0 ? 0 : 2;
      modulations[1] = 2 - modulations[0];
      for (role = 0; role < 4; role++) begin
        counts[role] = 2;
        expected[role][0] = {WORD_START, 3'(role), 2'd1, 1'b0, 8'(modems[2]), 16'd0};
        expected[role][1] = {WORD_END, 3'(role), 11'd0, 16'd0};
      end
      counts[slipping] = 4;
      for (word = 0; word < 2; word++) begin
        expected[slipping][2 * word] = {WORD_START, 3'(slipping), 2'(modulations[word]), 1'b0, 8'(modems[word]), 16'd0};
        expected[slipping][2 * word + 1] = {WORD_END, 3'(slipping), 11'd0, 16'd0};
      end

      // every channel on the interferer's bin, then the grants in start order
      interferer_bin = slip_bins[(stretch / 4) % 4];
      for (role = 0; role < 4; role++) begin
        configure_channel(role, 1'b1, interferer_bin);
      end
      interferer_on = 1'b1;
      start = relative_ticks(mac_ts_value) + lead_ticks + SLIP_AHEAD_TICKS;
      offer_own_grant(slipping, modems[0], SLIP_LENGTH, start, modulations[0]);
      for (role = 0; role < 4; role++) begin
        if (role != slipping) begin
          offer_own_grant(role, modems[2], SLIP_LENGTH, start, 1);
        end
        closes[role][0] = start * SAMPLES_PER_TICK + 40 * SLIP_LENGTH + WINDOW_DRAIN_SAMPLES;
      end
      offer_own_grant(slipping, modems[1], 1, start + 4 * (SLIP_LENGTH + 5), modulations[1]);
      closes[slipping][1] = (start + 4 * (SLIP_LENGTH + 5)) * SAMPLES_PER_TICK + 40 + WINDOW_DRAIN_SAMPLES;

      while (own_count[slipping] < 2) begin
        @(posedge clk_core);
      end
      for (role = 0; role < 4; role++) begin
        for (cycles = 0; own_count[role] < counts[role] && cycles < 4000; cycles++) begin
          @(posedge clk_core);
        end
      end
      wait_core_cycles(200);
      interferer_on = 1'b0;

      for (role = 0; role < 4; role++) begin
        if (own_count[role] != counts[role]) begin
          fail($sformatf("slip stretch %0d: channel %0d sent %0d words, expected %0d", stretch, role, own_count[role], counts[role]));
        end
        for (word = 0; word < counts[role]; word++) begin
          if (own_words[role][word] != expected[role][word]) begin
            fail($sformatf("slip stretch %0d: channel %0d word %0d is %08h, expected %08h", stretch, role, word, own_words[role][word], expected[role][word]));
          end
        end
        for (word = 1; word < counts[role]; word += 2) begin
          if (own_times[role][word] > sample_time(closes[role][word / 2])) begin
            fail($sformatf("slip stretch %0d: channel %0d sent end word %0d %0.1f samples after its window closed", stretch, role, word, (own_times[role][word] - sample_time(closes[role][word / 2])) / ADC_PERIOD_NS));
          end
        end
        own_count[role] = 0;
      end
      miss = slip_miss(own_times[slipping][1], own_times[slipping][3], 40 * 6);
      if (miss != "") begin
        fail($sformatf("slip stretch %0d: channel %0d %s", stretch, slipping, miss));
      end
    end

    ready_held = 1'b0;
    for (role = 0; role < 4; role++) begin
      own_channel[role] = 1'b0;
    end
    write_checked(REG_PREAMBLE, preamble, 4'hF);
    write_checked(REG_LOOPS, loops, 4'hF);
    $display("%0d bursts held within %0d samples of their grants, each followed by a one-symbol burst at the guard with its own modulation", SLIP_STRETCHES, SLIP_LIMIT_SAMPLES);
  endtask

  // The close of a burst's scheduler window, in pin samples. While mac_dec_ready stays high, the
  // burst's end word is sent by then.
  function automatic int window_close(input int grant);
    int spacing;

    spacing = channel_narrow[grant_channel[grant]] ? 80 : 40;
    return relative_ticks(grant_lines[grant][31:0]) * SAMPLES_PER_TICK + spacing * int'(grant_lines[grant][47:32]) + WINDOW_DRAIN_SAMPLES;
  endfunction

  // every burst of the case ended by its window's close, judged at each close in turn
  task automatic check_end_deadlines();
    int order [MAX_GRANTS];
    int count;
    int index;
    int next;
    int grant;
    int channel;
    int burst;
    int close;

    count = 0;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_burst[grant] >= 0) begin
        order[count] = grant;
        count = count + 1;
      end
    end
    for (index = 1; index < count; index++) begin
      for (next = index; next > 0 && window_close(order[next]) < window_close(order[next - 1]); next--) begin
        grant = order[next];
        order[next] = order[next - 1];
        order[next - 1] = grant;
      end
    end

    for (index = 0; index < count; index++) begin
      grant = order[index];
      channel = grant_channel[grant];
      burst = grant_burst[grant];
      close = window_close(grant);
      while ($realtime < sample_time(close)) begin
        @(posedge clk_core);
      end
      if (burst_result[channel][burst] == RESULT_NONE) begin
        fail($sformatf("channel %0d burst %0d: no end word by sample %0d, the close of its window, with words still owed on%s", channel, burst, close, owed_text()));
      end else begin
        $display("channel %0d burst %0d: end word %0.1f samples before its window closed", channel, burst, (sample_time(close) - burst_end_time[channel][burst]) / ADC_PERIOD_NS);
      end
    end
  endtask

  // A burst that the interferer pulls behind its grant, then one-symbol grants at the closest
  // spacing. Four of them are marked while the first burst is still in the front end, and a fifth
  // would be too if the first burst's last instant came more than 208 samples late, with no place
  // left in the queue. Every burst is all preamble, so each start word is built in its end beat and must carry
  // the burst's own modem and modulation.
  localparam int SLIP_FOLLOWERS = 5;

  task automatic run_slip_queue();
    int first;
    int second;
    int previous;
    int grant;
    int channel;
    int symbol_ticks;
    int followers;
    string miss;

    first = first_burst_grant();
    channel = grant_channel[first];
    symbol_ticks = channel_narrow[channel] ? 8 : 4;
    if (channel_narrow[channel] || int'(grant_lines[first][47:32]) != preamble_length) begin
      fail("case error: slip_queue needs an all-preamble burst on a wide channel first");
    end
    second = -1;
    previous = first;
    followers = 0;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_channel[grant] == channel && grant_burst[grant] > grant_burst[previous] && grant_lines[grant][47:32] == 16'd1
          && relative_ticks(grant_lines[grant][31:0]) - relative_ticks(grant_lines[previous][31:0]) == symbol_ticks * (int'(grant_lines[previous][47:32]) + 5)) begin
        if (second < 0) begin
          second = grant;
        end
        followers = followers + 1;
        previous = grant;
      end
    end
    if (followers < SLIP_FOLLOWERS) begin
      fail($sformatf("case error: %0d one-symbol grants at the guard behind the first burst, at least %0d needed", followers, SLIP_FOLLOWERS));
    end

    ready_held = 1'b1;
    check_end_deadlines();
    miss = slip_miss(burst_end_time[channel][grant_burst[first]], burst_end_time[channel][grant_burst[second]], 40 * 6);
    if (miss != "") begin
      fail($sformatf("channel %0d: %s", channel, miss));
    end
    $display("%0d one-symbol bursts at the guard behind the slipping burst, each with its own start and end word", followers);
  endtask

  // One long grant on the interferer with nothing else near. Without a bound on its slip, its last
  // instants would come after its window closed and the bank clock stopped, and the burst would wait
  // for samples until another grant opened the bank. Its end word must come by the close, and every
  // regional clock must stop after it.
  task automatic run_slip_window();
    int grant;
    logic [31:0] data;

    grant = first_burst_grant();
    if (grant_count != 1 || !burst_unlisted[grant_channel[grant]][grant_burst[grant]]) begin
      fail("case error: slip_window needs one interfered grant with payload and nothing else");
    end

    ready_held = 1'b1;
    check_end_deadlines();
    wait_core_cycles(2000);
    read_checked(REG_STATUS, data);
    $display("STATUS 2000 cycles after the window closed %08h", data);
    if (data[3:0] != 4'd0) begin
      fail($sformatf("regional clocks still on 2000 cycles after the window closed (STATUS %08h)", data));
    end
  endtask

  // 64QAM at the edges of the acquisition range, every word from the model
  task automatic run_levels_edge();
    ready_held = 1'b1;
    check_end_deadlines();
  endtask

  // With mac_dec_ready low from the start, channel 0's words fill the 16 places of the decision
  // buffer. Burst A on channel 1 then owes its start word, and after its end beat its end word too.
  // Burst B follows A at the guard and has its only decision while A's end word is still owed, so B
  // sends nothing, and once mac_dec_ready returns A's start word must still go ahead of A's end
  // word. The run judges the words of both channels itself.
  localparam int DECISION_PLACES = 16;
  localparam int OWED_RELEASE_SAMPLES = 2000;
  localparam logic [31:0] STATUS_DROPPED = 32'h0040_0000;

  function automatic string own_text(input int channel);
    string text;
    int word;

    text = "";
    for (word = 0; word < own_count[channel] && word < MAX_OWN_WORDS; word++) begin
      text = {text, (word > 0) ? " " : "", $sformatf("%08h", own_words[channel][word])};
    end
    return text;
  endfunction

  task automatic run_owed_start();
    logic [31:0] expected [2][DECISION_PLACES + 1];
    int counts [2];
    int channel;
    int word;
    int delivered;
    int release_sample;
    int dropped;
    logic [31:0] last_word;
    logic [31:0] overflows;

    for (channel = 2; channel < CHANNEL_SLOTS; channel++) begin
      if (burst_count[channel] > 0) begin
        fail($sformatf("case error: owed_start has a burst on channel %0d", channel));
      end
    end
    if (burst_count[0] != 1 || expect_count[0] <= DECISION_PLACES + 1) begin
      fail($sformatf("case error: owed_start needs one burst on channel 0 with more than %0d words", DECISION_PLACES + 1));
    end
    if (burst_count[1] != 2 || expect_words[MAX_WORDS + burst_first_word[1][0]][15:0] == 16'd0
        || expect_words[MAX_WORDS + burst_first_word[1][1]][15:0] != 16'd0) begin
      fail("case error: owed_start needs a burst with payload and then one without on channel 1");
    end

    // channel 0: the words that fit, then its end word with status bit 2 and the symbols sent
    delivered = 0;
    for (word = 0; word < DECISION_PLACES; word++) begin
      expected[0][word] = expect_words[word];
      if (word > 0) begin
        delivered = delivered + int'(expected[0][word][26:24]) + 1;
      end
    end
    last_word = end_word(0, 0);
    expected[0][DECISION_PLACES] = {last_word[31:16], 16'(delivered)} | STATUS_DROPPED;
    counts[0] = DECISION_PLACES + 1;

    // channel 1: A's start word, then its end word with status bit 2 and nothing sent
    expected[1][0] = expect_words[MAX_WORDS + burst_first_word[1][0]];
    last_word = end_word(1, 0);
    expected[1][1] = {last_word[31:16], 16'd0} | STATUS_DROPPED;
    counts[1] = 2;

    for (channel = 0; channel < 2; channel++) begin
      own_channel[channel] = 1'b1;
      own_count[channel] = 0;
    end
    if (words_epoch != 0) begin
      fail("case error: a decision word left before mac_dec_ready was held low");
    end
    past_edge();
    mac_stall = 1'b1;
    release_sample = grant_end_sample(burst_grant[1][1]) + OWED_RELEASE_SAMPLES;
    wait_sample(release_sample);
    past_edge();
    mac_stall = 1'b0;
    $display("mac_dec_ready held low from the start of the case to sample %0d", release_sample);

    while (sample_index < sample_count) begin
      @(posedge clk_core);
    end
    wait_core_cycles(200);

    for (channel = 0; channel < 2; channel++) begin
      if (own_count[channel] != counts[channel]) begin
        fail($sformatf("owed start: channel %0d sent %0d words (%s), expected %0d from %08h to %08h", channel, own_count[channel], own_text(channel), counts[channel], expected[channel][0], expected[channel][counts[channel] - 1]));
      end
      for (word = 0; word < counts[channel]; word++) begin
        if (own_words[channel][word] != expected[channel][word]) begin
          fail($sformatf("owed start: channel %0d word %0d is %08h, expected %08h", channel, word, own_words[channel][word], expected[channel][word]));
        end
      end
    end
    if (own_times[1][0] < own_times[0][DECISION_PLACES - 1]) begin
      fail("owed start: channel 1's start word overtook words already in the decision buffer");
    end

    // Every listed word that was not sent is a drop. The counter is cleared after the check, so
    // that the case's own counter check covers only what follows.
    dropped = expect_count[0] + expect_count[1] - own_count[0] - own_count[1];
    read_checked(REG_DEC_OVERFLOWS, overflows);
    if (overflows != 32'(dropped)) begin
      fail($sformatf("owed start: DEC_OVERFLOWS reads %0d, %0d words were dropped", overflows, dropped));
    end
    write_checked(REG_DEC_OVERFLOWS, 32'd0, 4'hF);
    $display("owed start: channel 1 sent %s, channel 0 its first %0d words and %08h, %0d words dropped", own_text(1), DECISION_PLACES, own_words[0][DECISION_PLACES], dropped);

    for (channel = 0; channel < 2; channel++) begin
      own_channel[channel] = 1'b0;
      current_burst[channel] = burst_count[channel];
    end
  endtask

  // grants, a case that can fill the queue, has a late grant, and sends grants on every channel at
  // the closest spacing
  task automatic run_grants();
    localparam int CLOSEST_IN_ROW = 5;
    int grant;
    int late;
    int channel;
    int previous;
    int symbol_ticks;
    int in_row;
    int longest;

    late = 0;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_burst[grant] < 0) begin
        late = late + 1;
      end
    end
    if (late == 0) begin
      fail("the grants case has no late grant");
    end
    if (grant_count <= QUEUE_DEPTH) begin
      fail("the grants case cannot fill the queue");
    end

    // one-symbol grants, each one symbol and the guard of five after the one before
    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (burst_count[channel] == 0) begin
        continue;
      end
      symbol_ticks = channel_narrow[channel] ? 8 : 4;
      previous = -1;
      in_row = 0;
      longest = 0;
      for (grant = 0; grant < grant_count; grant++) begin
        if (grant_channel[grant] != channel || grant_burst[grant] < 0) begin
          continue;
        end
        if (grant_lines[grant][47:32] != 16'd1) begin
          in_row = 0;
        end else if (previous >= 0 && grant_lines[previous][47:32] == 16'd1
                     && relative_ticks(grant_lines[grant][31:0]) - relative_ticks(grant_lines[previous][31:0]) == 6 * symbol_ticks) begin
          in_row = in_row + 1;
        end else begin
          in_row = 1;
        end
        if (in_row > longest) begin
          longest = in_row;
        end
        previous = grant;
      end
      if (longest < CLOSEST_IN_ROW) begin
        fail($sformatf("the grants case has %0d one-symbol grants in a row at the closest spacing on channel %0d, at least %0d needed", longest, channel, CLOSEST_IN_ROW));
      end
    end
  endtask

  // AXI windows while the bursts run
  task automatic run_axi_windows();
    int branch;
    int spare_set;
    int modem;
    int spare_modem;
    int word;
    int grant;
    int channel;
    int burst;
    bit known;
    logic [191:0] entry;
    logic [191:0] initial_entry;
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] address;

    // one-symbol grants on the spare channel, alongside the rest of this run
    if (burst_count[SHORT_CHANNEL] > 0) begin
      fail($sformatf("case error: the axi_windows case uses channel %0d, which the run needs for its own grants", SHORT_CHANNEL));
    end
    // the highest unused index is the spare entry of the window test below
    short_modem = unused_modem(unused_modem());
    write_new_entry(short_modem);
    probe_channel = SHORT_CHANNEL;
    write_checked(REG_CHAN_CFG + 16'(4 * SHORT_CHANNEL), 32'h0000_00D1, 4'hF);
    fork
      short_grant_source();
    join_none

    wait_bursts_started();

    // The entry of a running burst still holds its initial taps, and an AXI write to it must be
    // overwritten by the burst's write-back.
    grant = first_burst_grant();
    channel = grant_channel[grant];
    burst = grant_burst[grant];
    modem = int'(grant_lines[grant][55:48]);
    initial_entry = setup_entry(modem, known);
    if (!known) begin
      fail($sformatf("case error: setup.hex leaves the entry of modem %0d unwritten", modem));
    end
    read_entry(modem, entry);
    if (burst_result[channel][burst] != RESULT_NONE) begin
      fail("the first burst ended before the window test reached it; the case is too short");
    end
    if (entry != initial_entry) begin
      fail($sformatf("entry of modem %0d changed during its burst: %048h, setup wrote %048h", modem, entry, initial_entry));
    end
    write_checked(16'(taps_address(modem, 0)), 32'h0BAD_0BAD, 4'hF);
    if (burst_result[channel][burst] != RESULT_NONE) begin
      fail("the first burst ended before the window test reached it; the case is too short");
    end

    // working coefficient set read back, then partly rewritten unchanged by byte lanes
    for (branch = 0; branch < 32; branch++) begin
      expect_window(16'(coef_address(coef_set, branch, 0)), "coefficient");
      expect_window(16'(coef_address(coef_set, branch, 1)), "coefficient");
    end
    for (branch = 0; branch < 32; branch += 5) begin
      address = 16'(coef_address(coef_set, branch, branch % 2));
      write_checked(address, coef_shadow[int'(address - COEF_BASE) / 4], 4'b0011);
      write_checked(address, coef_shadow[int'(address - COEF_BASE) / 4], 4'b1100);
      expect_window(address, "coefficient rewritten");
    end

    // half words of a spare set
    spare_set = (coef_set + 1) % 4;
    for (branch = 3; branch < 32; branch += 7) begin
      write_checked(16'(coef_address(spare_set, branch, 0)), 32'h1234_0000 + 32'(branch), 4'hF);
      write_checked(16'(coef_address(spare_set, branch, 1)), 32'hA5C3_0000 + 32'(branch), 4'hF);
      write_checked(16'(coef_address(spare_set, branch, 0)), 32'h0F0F_F0F0 ^ 32'(branch), 4'hF);
      expect_window(16'(coef_address(spare_set, branch, 1)), "other half of a coefficient word");
      write_checked(16'(coef_address(spare_set, branch, 1)), 32'h5566_7788, 4'b0101);
      expect_window(16'(coef_address(spare_set, branch, 0)), "other half of a coefficient word");
      expect_window(16'(coef_address(spare_set, branch, 1)), "coefficient half written by strobes");
    end

    // words and strobes of an unused modem entry
    spare_modem = unused_modem();
    if (spare_modem < 0) begin
      fail("no unused modem index for the window test");
    end
    for (word = 0; word < 6; word++) begin
      write_checked(16'(taps_address(spare_modem, word)), 32'h3C00_0000 + 32'(word) * 32'h0101_0101, 4'hF);
    end
    write_checked(16'(taps_address(spare_modem, 3)), 32'hDEAD_BEEF, 4'b1000);
    write_checked(16'(taps_address(spare_modem, 4)), 32'hCAFE_F00D, 4'b0011);
    for (word = 0; word < 6; word++) begin
      expect_window(16'(taps_address(spare_modem, word)), "tap word");
    end

    // unlisted address
    axi_read(16'h0060, data, response);
    if (response != RESP_DECERR) begin
      fail($sformatf("read of unlisted 0060 answered %0d, expected DECERR", response));
    end

    while (burst_result[channel][burst] == RESULT_NONE) begin
      @(posedge clk_core);
    end
    wait_core_cycles(400);
    read_checked(16'(taps_address(modem, 0)), data);
    if (data == 32'h0BAD_0BAD) begin
      fail($sformatf("AXI write to the entry of modem %0d survived its burst's write-back", modem));
    end
  endtask

  // One-symbol grants on the spare channel while every burst of the case decides payload. Such a
  // burst has no payload, so its start word is built at its end beat, and it must still carry its
  // own modem and modulation. The grants are 57 ticks apart, so that their ends fall at all eight
  // phases of a symbol and a frame. The grants run covers the closest spacing that the interface
  // allows.
  task automatic short_grant_source();
    int grant;
    int symbol_ticks;
    int start;
    int first;
    int last;
    int index;

    first = 0;
    last = 32'h7FFF_FFFF;
    for (grant = 0; grant < grant_count; grant++) begin
      if (grant_burst[grant] >= 0) begin
        symbol_ticks = channel_narrow[grant_channel[grant]] ? 8 : 4;
        start = relative_ticks(grant_lines[grant][31:0]);
        if (start + symbol_ticks * preamble_length > first) begin
          first = start + symbol_ticks * preamble_length;
        end
        if (start + symbol_ticks * int'(grant_lines[grant][47:32]) < last) begin
          last = start + symbol_ticks * int'(grant_lines[grant][47:32]);
        end
      end
    end
    short_count = (last - first) / SHORT_SPACING_TICKS;
    if (short_count > MAX_PROBES) begin
      short_count = MAX_PROBES;
    end
    if (short_count < 8) begin
      fail($sformatf("the bursts of the case overlap for %0d ticks only, too short for the one-symbol grants", last - first));
    end

    for (index = 0; index < short_count; index++) begin
      start = first + SHORT_SPACING_TICKS / 2 + SHORT_SPACING_TICKS * index;
      while (relative_ticks(mac_ts_value) < start - lead_ticks - 20) begin
        @(posedge clk_core);
      end
      past_edge();
      probe_desc = {3'b000, 2'(index % 3), 3'(SHORT_CHANNEL), 8'(short_modem), 16'd1, ts_base + 32'(start)};
      probe_offer = 1'b1;
      while (probe_offer) begin
        @(posedge clk_core);
      end
    end
  endtask

  task automatic check_short_grants();
    int index;
    logic [31:0] expected;

    if (probe_started != short_count || probe_ended != short_count) begin
      fail($sformatf("%0d one-symbol grants gave %0d start and %0d end words", short_count, probe_started, probe_ended));
    end
    for (index = 0; index < short_count; index++) begin
      expected = {WORD_START, 3'(SHORT_CHANNEL), 2'(index % 3), 1'b0, 8'(short_modem), 16'd0};
      if (probe_starts[index] != expected) begin
        fail($sformatf("one-symbol grant %0d: start word %08h, expected %08h", index, probe_starts[index], expected));
      end
    end
    if (!failed) begin
      $display("%0d one-symbol grants on channel %0d, each with its start and end word", short_count, SHORT_CHANNEL);
    end
  endtask

  // A write that completes in the port while the B channel still holds the previous write's
  // response, and a read of the same register 2 to 40 cycles behind it. The write must be handed
  // over first, so the read waits until bready lets both write responses go and then returns the
  // value just written.
  localparam int BEHIND_FIRST_CYCLES = 2;
  localparam int BEHIND_LAST_CYCLES = 40;
  localparam int BREADY_HOLD_CYCLES = 40;

  // address and data of a write, held until the port takes both, with bready left as it is
  task automatic axi_write_offer(input logic [15:0] address, input logic [31:0] data);
    int cycles;
    bit address_done;
    bit data_done;

    past_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    cycles = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      cycles = cycles + 1;
      address_done = address_done || (s_axi_awvalid && s_axi_awready);
      data_done = data_done || (s_axi_wvalid && s_axi_wready);
      past_edge();
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      if (cycles > AXI_TIMEOUT_CYCLES) begin
        fail($sformatf("AXI write of %04h never accepted", address));
      end
    end
  endtask

  task automatic check_read_behind_write();
    logic [31:0] loops;
    logic [31:0] lead;
    logic [31:0] previous;
    logic [31:0] value;
    int offset;
    int cycles;
    int responses;
    bit accepted;
    bit answered;

    read_checked(REG_LOOPS, loops);
    read_checked(REG_LEAD, lead);
    for (offset = BEHIND_FIRST_CYCLES; offset <= BEHIND_LAST_CYCLES; offset++) begin
      read_checked(REG_LEAD, previous);
      value = 32'h5A5A_0000 | 32'(offset);

      // LOOPS rewritten unchanged and its response held
      past_edge();
      s_axi_bready = 1'b0;
      axi_write_offer(REG_LOOPS, loops);
      cycles = 0;
      while (!s_axi_bvalid) begin
        @(posedge clk_axi);
        cycles = cycles + 1;
        if (cycles > AXI_TIMEOUT_CYCLES) begin
          fail("AXI write of LOOPS never answered");
        end
      end

      // LEAD into the holding registers, then the read
      axi_write_offer(REG_LEAD, value);
      repeat (offset - 1) @(posedge clk_axi);
      past_edge();
      s_axi_araddr = REG_LEAD;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;

      // both write responses must come first, and only once bready is high
      responses = 0;
      accepted = 1'b0;
      answered = 1'b0;
      cycles = 0;
      while (!answered || responses < 2) begin
        @(posedge clk_axi);
        cycles = cycles + 1;
        accepted = accepted || (s_axi_arvalid && s_axi_arready);
        if (s_axi_bvalid && s_axi_bready) begin
          if (s_axi_bresp != RESP_OKAY) begin
            fail($sformatf("write response %0d of 2 answered %0d with the read of LEAD behind it", responses + 1, s_axi_bresp));
          end
          responses = responses + 1;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          answered = 1'b1;
          if (s_axi_rresp != RESP_OKAY) begin
            fail($sformatf("read of LEAD %0d cycles behind its write answered %0d", offset, s_axi_rresp));
          end
          if (s_axi_rdata == previous) begin
            fail($sformatf("read of LEAD %0d cycles behind its write of %08h returned %08h, the value before that write, after %0d of 2 write responses", offset, value, s_axi_rdata, responses));
          end
          if (s_axi_rdata != value) begin
            fail($sformatf("read of LEAD %0d cycles behind its write returned %08h, expected %08h", offset, s_axi_rdata, value));
          end
          if (responses != 2) begin
            fail($sformatf("read of LEAD %0d cycles behind its write answered after %0d of 2 write responses", offset, responses));
          end
        end
        past_edge();
        if (accepted) begin
          s_axi_arvalid = 1'b0;
        end
        if (cycles == BREADY_HOLD_CYCLES) begin
          s_axi_bready = 1'b1;
        end
        if (cycles > AXI_TIMEOUT_CYCLES) begin
          fail($sformatf("read of LEAD %0d cycles behind its write never answered", offset));
        end
      end
    end

    write_checked(REG_LEAD, lead, 4'hF);
    expect_register(REG_LEAD, lead, "LEAD restored");
    if (!failed) begin
      $display("reads of LEAD %0d to %0d cycles behind a write waiting for bready returned the new value after both write responses", BEHIND_FIRST_CYCLES, BEHIND_LAST_CYCLES);
    end
  endtask

  // Shift mode at the end of a run. scan_clk then drives every clock root, so the functional checks
  // stop first. Each flush is longer than any chain of the final netlist (about 2,200 flops), so
  // scan_out must then show scan_in on every lane. In the RTL, scan_in stands for the chain tail.
  task automatic check_scan_out();
    logic [7:0] pattern;
    int round;
    int cycle;

    checks_on = 1'b0;
    ready_pattern_on = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (round = 0; round < 2; round++) begin
      pattern = (round == 0) ? 8'h5A : 8'hA5;
      scan_in = pattern;
      for (cycle = 0; cycle < SCAN_FLUSH_CYCLES; cycle++) begin
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b1;
        #(SCAN_PERIOD_NS / 2.0);
        scan_clk = 1'b0;
      end
      if (scan_out !== pattern) begin
        fail($sformatf("scan_out is %02h after %0d shift cycles of scan_in %02h", scan_out, SCAN_FLUSH_CYCLES, pattern));
      end
    end

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'hFF;
    #(SCAN_PERIOD_NS / 2.0);
    if (scan_out !== 8'd0) begin
      fail($sformatf("scan_out is %02h with scan_mode low again and scan_in %02h", scan_out, scan_in));
    end
    if (!failed) begin
      $display("scan_out followed scan_in through %0d shift cycles with patterns 5a and a5", SCAN_FLUSH_CYCLES);
    end
  endtask

  // clk_axi resets with a window access pending
  task automatic run_reset_axi();
    int modem;
    int word;
    logic [15:0] address;

    modem = unused_modem();
    if (modem < 0) begin
      fail("no unused modem index for the reset test");
    end
    for (word = 0; word < 6; word++) begin
      write_checked(16'(taps_address(modem, word)), 32'h7100_0000 + 32'(word), 4'hF);
    end
    wait_bursts_started();

    // coefficient read pending
    @(posedge clk_axi);
    axi_read_issue(16'(coef_address(coef_set, 9, 1)));
    axi_reset_pulse();
    expect_window(16'(coef_address(coef_set, 20, 0)), "first read after the clk_axi reset");
    expect_window(16'(coef_address(coef_set, 9, 1)), "coefficient");

    // tap read pending, the reset one cycle after the read was taken
    @(posedge clk_axi);
    axi_read_issue(16'(taps_address(modem, 2)));
    @(posedge clk_axi);
    axi_reset_pulse();
    expect_window(16'(taps_address(modem, 5)), "first read after the clk_axi reset");

    // a write as the first access
    @(posedge clk_axi);
    axi_read_issue(16'(coef_address(coef_set, 30, 1)));
    axi_reset_pulse();
    address = 16'(taps_address(modem, 1));
    write_checked(address, 32'h0DD0_0DD0, 4'hF);
    expect_window(address, "tap word written first after the clk_axi reset");

    // Nothing pending, so the reset alone must hold the readies low. With an access pending they
    // are low anyway.
    @(posedge clk_axi);
    axi_reset_pulse();
    expect_register(REG_ID, ID_VALUE, "ID, first read after a clk_axi reset with nothing pending");

    expect_setup_registers("after the clk_axi resets");
  endtask

  // The pin is asserted and released just after clk_axi edges, and the next transfer is driven at
  // the release, so the slice sees it in the first clk_axi cycle after the reset.
  task automatic axi_reset_pulse();
    past_edge();
    rst_axi_n = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge clk_axi);
    past_edge();
    rst_axi_n = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
  endtask

  // clk_adc reset in the middle of the first burst
  task automatic run_reset_adc();
    int grant;
    int reset_sample;
    int channel;
    int burst;
    int other;
    int modem;
    int candidates;
    int candidate_modem [64];
    logic [191:0] candidate_entry [64];
    logic [191:0] entry;
    int index;
    int mark;
    int finish;

    grant = first_burst_grant();
    reset_sample = (symbol_sample(grant, 0) + grant_end_sample(grant)) / 2;

    // entries of every burst that the reset may reach, read while those bursts run
    wait_sample(reset_sample - 2000);
    candidates = 0;
    for (index = 0; index < grant_count; index++) begin
      if (grant_burst[index] >= 0 && grant_mark_sample(index) - 400 <= reset_sample && grant_end_sample(index) + 3000 >= reset_sample) begin
        candidate_modem[candidates] = int'(grant_lines[index][55:48]);
        read_entry(candidate_modem[candidates], candidate_entry[candidates]);
        candidates = candidates + 1;
      end
    end
    if (sample_index >= reset_sample) begin
      fail("entry reads ran past the planned clk_adc reset");
    end

    // rules for the bursts around the reset
    for (index = 0; index < grant_count; index++) begin
      channel = grant_channel[index];
      burst = grant_burst[index];
      if (burst >= 0) begin
        mark = grant_mark_sample(index);
        finish = grant_end_sample(index);
        if (reset_sample >= mark + 400 && reset_sample <= finish - 200) begin
          burst_rule[channel][burst] = RULE_MUST_BREAK;
        end else if (reset_sample >= mark - 400 && reset_sample <= finish + 3000) begin
          burst_rule[channel][burst] = RULE_MAY_BREAK;
        end
      end
    end

    wait_sample(reset_sample);
    adc_reset_pulse();
    $display("clk_adc reset at sample %0d", reset_sample);

    // first access after the reset, seen in the first clk_axi cycle
    expect_register(REG_LEAD, setup_register[REG_LEAD / 4], "LEAD, first read after the clk_adc reset");

    // broken bursts leave their entries alone
    for (index = 0; index < grant_count; index++) begin
      channel = grant_channel[index];
      burst = grant_burst[index];
      if (burst >= 0 && (burst_rule[channel][burst] == RULE_MUST_BREAK || burst_rule[channel][burst] == RULE_MAY_BREAK)) begin
        while (burst_result[channel][burst] == RESULT_NONE) begin
          @(posedge clk_core);
        end
      end
    end
    wait_core_cycles(400);
    for (index = 0; index < grant_count; index++) begin
      channel = grant_channel[index];
      burst = grant_burst[index];
      if (burst >= 0 && burst_result[channel][burst] == RESULT_BROKEN) begin
        modem = int'(grant_lines[index][55:48]);
        for (other = 0; other < grant_count; other++) begin
          if (other != index && grant_burst[other] >= 0 && int'(grant_lines[other][55:48]) == modem && burst_result[grant_channel[other]][grant_burst[other]] == RESULT_COMPLETE && burst_end_time[grant_channel[other]][grant_burst[other]] > burst_end_time[channel][burst]) begin
            fail($sformatf("case reuses modem %0d right after its broken burst; its entry cannot be checked", modem));
          end
        end
        read_entry(modem, entry);
        for (other = 0; other < candidates; other++) begin
          if (candidate_modem[other] == modem && candidate_entry[other] != entry) begin
            fail($sformatf("broken burst of modem %0d changed its entry from %048h to %048h", modem, candidate_entry[other], entry));
          end
        end
        $display("broken burst on channel %0d, modem %0d, entry unchanged", channel, modem);
      end
    end
    if (broken_epoch == 0) begin
      fail("no burst was broken by the clk_adc reset");
    end

    check_marker_at_slot_start();
    check_long_adc_reset();
  endtask

  // A clk_adc reset that outlasts the window of the burst it breaks. The burst stays in the front end
  // until the first sample after the reset, so the bank must keep running for that sample, and the
  // burst then ends with the decisions sent so far and its end word.
  //
  // The start word leaves with the first payload decision, and on a narrow channel the next instant
  // is 80 samples on. The reset falls clear of the frame that carries that instant, before it or
  // after it, so the number of payload symbols decided before the reset is known.
  localparam int LONG_RESET_CHANNEL = 2;
  localparam int LONG_RESET_BIN = 6;
  localparam int LONG_RESET_SPS = 80;
  localparam int LONG_RESET_PAYLOAD = 8;
  localparam int LONG_RESET_AHEAD_TICKS = 40;
  localparam int LONG_RESET_PAST_SAMPLES = 2048;
  localparam int LONG_RESET_INSTANT_DELAY = 352;
  localparam int FIFO_FLUSH_TAIL_CYCLES = 12;

  task automatic check_long_adc_reset();
    int channel;
    int modem;
    int length;
    int start;
    int second_instant;
    int close;
    int decided;
    int symbols;
    int cycles;
    real release_time;
    real bound_ns;
    logic [31:0] preamble;
    logic [31:0] broken_before;
    logic [31:0] broken_after;
    logic [31:0] expected;
    logic [31:0] last_word;
    logic [191:0] initial_entry;
    logic [191:0] entry;

    channel = LONG_RESET_CHANNEL;
    if (!channel_done(channel) || probe_channel == channel) begin
      fail($sformatf("case error: the long clk_adc reset needs channel %0d for its own grant", channel));
    end
    while (!bursts_done() || grant_next < grant_count) begin
      @(posedge clk_core);
    end

    // a fresh entry and one narrow QPSK burst
    read_checked(REG_PREAMBLE, preamble);
    read_checked(REG_BURSTS_BROKEN, broken_before);
    length = int'(preamble[6:0]) + LONG_RESET_PAYLOAD;
    modem = unused_modem();
    write_new_entry(modem);
    read_entry(modem, initial_entry);
    write_checked(REG_CHAN_CFG + 16'(4 * channel), 32'(3 | (LONG_RESET_BIN << 4)), 4'hF);
    own_channel[channel] = 1'b1;
    own_count[channel] = 0;
    start = relative_ticks(mac_ts_value) + lead_ticks + LONG_RESET_AHEAD_TICKS;
    second_instant = start * SAMPLES_PER_TICK + LONG_RESET_SPS * (int'(preamble[6:0]) + 1) + LONG_RESET_INSTANT_DELAY;
    close = start * SAMPLES_PER_TICK + LONG_RESET_SPS * length + 1024;
    offer_own_grant(channel, modem, length, start);

    // The frame that carries an instant ends up to 16 samples before it. The reset either misses
    // that frame by 4 samples or comes 8 samples after the instant.
    while (own_count[channel] == 0) begin
      @(posedge clk_core);
      if (sample_index > close) begin
        fail($sformatf("long clk_adc reset: no start word on channel %0d by the window's close", channel));
      end
    end
    decided = 1;
    if (sample_index + 4 >= second_instant - 16) begin
      wait_sample(second_instant + 8);
      decided = 2;
    end

    // reset from there to well past the window's close
    @(posedge clk_adc);
    past_edge();
    rst_adc_n = 1'b0;
    if (own_count[channel] != 1) begin
      fail($sformatf("long clk_adc reset: %0d words on channel %0d before the reset, expected the start word alone", own_count[channel], channel));
    end
    $display("long clk_adc reset from sample %0d to %0d after %0d payload decisions, window of the burst on channel %0d closes at sample %0d", sample_index, close + LONG_RESET_PAST_SAMPLES, decided, channel, close);
    while (sample_index < close + LONG_RESET_PAST_SAMPLES) begin
      @(posedge clk_core);
      if (own_count[channel] != 1) begin
        fail($sformatf("long clk_adc reset: word %08h on channel %0d during the reset", own_words[channel][own_count[channel] - 1], channel));
      end
    end
    @(posedge clk_adc);
    past_edge();
    rst_adc_n = 1'b1;
    adc_release_sample = sample_index;
    release_time = $realtime;
    own_windows_broken = own_windows_broken + 1;

    // Bound from the release: the clk_adc synchronizer (2 samples), the end of the reset reaching
    // clk_core and the flush tail (3 + 12 cycles), the first pair (2 samples), and the 1024 samples
    // plus one symbol that a burst's end word may take after its last symbol at the pins.
    bound_ns = (2 + 2 + LONG_RESET_SPS + 1024) * ADC_PERIOD_NS + (3 + FIFO_FLUSH_TAIL_CYCLES) * core_period_ns;
    cycles = 0;
    last_word = own_words[channel][0];
    while (last_word[31:30] != WORD_END && $realtime - release_time <= bound_ns) begin
      @(posedge clk_core);
      cycles = cycles + 1;
      if (own_count[channel] > 0 && own_count[channel] <= MAX_OWN_WORDS) begin
        last_word = own_words[channel][own_count[channel] - 1];
      end
    end
    if (last_word[31:30] != WORD_END) begin
      fail($sformatf("long clk_adc reset: no end word on channel %0d within %0.0f ns of the release (%0d words so far)", channel, bound_ns, own_count[channel]));
    end else begin
      $display("long clk_adc reset: end word %0.1f ns (%0d clk_core cycles) after the release, bound %0.1f ns", $realtime - release_time, cycles, bound_ns);
    end

    // start word, the decisions before the reset in one data word, and the end word
    wait_core_cycles(200);
    if (own_count[channel] != 3) begin
      fail($sformatf("long clk_adc reset: channel %0d sent %0d words (last %08h), expected the start word, one data word and the end word", channel, own_count[channel], last_word));
    end
    expected = {WORD_START, 3'(channel), 2'd0, 1'b0, 8'(modem), 16'(LONG_RESET_PAYLOAD)};
    if (own_words[channel][0] != expected) begin
      fail($sformatf("long clk_adc reset: start word %08h, expected %08h", own_words[channel][0], expected));
    end
    symbols = int'(own_words[channel][1][26:24]) + 1;
    if (own_words[channel][1][31:27] != {WORD_DATA, 3'(channel)} || (own_words[channel][1][23:0] >> (2 * symbols)) != 24'd0) begin
      fail($sformatf("long clk_adc reset: data word %08h is not a data word of QPSK symbols on channel %0d", own_words[channel][1], channel));
    end
    expected = {WORD_END, 3'(channel), 3'd0, 4'b1001, 4'd0, 16'(symbols)};
    if (own_words[channel][2] != expected) begin
      fail($sformatf("long clk_adc reset: end word %08h after a data word of %0d symbols, expected %08h", own_words[channel][2], symbols, expected));
    end

    // counted as broken, and no write-back
    read_checked(REG_BURSTS_BROKEN, broken_after);
    if (broken_after != broken_before + 1) begin
      fail($sformatf("long clk_adc reset: BURSTS_BROKEN went from %0d to %0d", broken_before, broken_after));
    end
    wait_core_cycles(400);
    read_entry(modem, entry);
    if (entry != initial_entry) begin
      fail($sformatf("long clk_adc reset: the broken burst of modem %0d changed its entry from %048h to %048h", modem, initial_entry, entry));
    end

    // the symbols decided before the reset and no more
    if (symbols != decided) begin
      fail($sformatf("long clk_adc reset: data word %08h holds %0d symbols, expected the %0d decided before the reset", own_words[channel][1], symbols, decided));
    end
    own_channel[channel] = 1'b0;
  endtask

  task automatic adc_reset_pulse(input int cycles = ADC_RESET_CYCLES);
    @(posedge clk_adc);
    past_edge();
    rst_adc_n = 1'b0;
    repeat (cycles) @(posedge clk_adc);
    past_edge();
    rst_adc_n = 1'b1;
    adc_release_sample = sample_index;
  endtask

  // A clk_adc reset ends a burst with a marker, one more symbol from the channel's first sample after
  // the flush. That sample can follow the burst's first symbol by a single frame, while the first
  // symbol still waits in the equalizer's slot for its taps, so the marker can arrive in the very
  // cycle in which the slot hands the first symbol on. The slot must take it then, or the burst never
  // ends.
  //
  // The broken channel shares bin 8 with the next channel up, and the two after that are on bins 4
  // and 2, which leave the FFT just after it. If the broken channel was the last one picked before,
  // bin selection then picks the other three first, 4 cycles apart, and a one-symbol grant on the
  // broken channel alone sets that up. The next channel's one-symbol burst starts with the broken
  // one, and its tap load and filter job hold the broken channel's first symbol in the slot for 9
  // cycles. That channel is then switched off, so that the broken channel is picked first in the next
  // frame, 12 cycles earlier, and the reset flags that frame broken without dropping it. The marker
  // then arrives exactly 9 cycles after the first symbol when the two frames start 21 cycles apart,
  // as three frames in five do, so each channel is broken three times.
  localparam int MARKER_LENGTH = 8;
  localparam int MARKER_AHEAD_TICKS = 80;
  localparam int MARKER_SETUP_TICKS = 40;
  localparam int MARKER_FRAME_PHASE = 8;
  localparam int MARKER_SWITCH_SAMPLES = 28;
  localparam int MARKER_RESET_SAMPLES = 17;
  localparam int FRONT_END_DELAY = 352;

  task automatic offer_own_grant(input int channel, input int modem, input int length, input int start, input int modulation = 0);
    past_edge();
    probe_desc = {3'b000, 2'(modulation), 3'(channel), 8'(modem), 16'(length), ts_base + 32'(start)};
    probe_offer = 1'b1;
    while (probe_offer) begin
      @(posedge clk_core);
    end
  endtask

  task automatic configure_channel(input int channel, input bit enable, input int bin_index);
    write_checked(REG_CHAN_CFG + 16'(4 * channel), 32'(int'(enable) | (bin_index << 4)), 4'hF);
  endtask

  // position of a pin sample in the bank's frames, which restart at each clk_adc reset
  function automatic int frame_phase(input int sample);
    return ((sample - adc_release_sample) % 16 + 16) % 16;
  endfunction

  task automatic check_marker_at_slot_start();
    int role_bins [4];
    int modems [2];
    int roles [4];
    logic [31:0] expected [2][4];
    int counts [2];
    int stretch;
    int role;
    int start;
    int reference;
    int word;

    // the broken channel, the one that shares its bin, and two more
    role_bins = '{8, 8, 4, 2};
    counts = '{4, 2};
    if (probe_channel >= 0) begin
      fail("case error: the marker stretch needs every channel for its own grants");
    end
    while (!bursts_done()) begin
      @(posedge clk_core);
    end
    wait_core_cycles(2000);
    modems[0] = unused_modem();
    modems[1] = unused_modem(modems[0]);
    for (role = 0; role < 2; role++) begin
      write_new_entry(modems[role]);
    end
    for (role = 0; role < 4; role++) begin
      own_channel[role] = 1'b1;
      own_count[role] = 0;
    end

    for (stretch = 0; stretch < MARKER_STRETCHES; stretch++) begin
      for (role = 0; role < 4; role++) begin
        roles[role] = (stretch + role) % 4;
      end
      expected[0][0] = {WORD_START, 3'(roles[0]), 2'd0, 1'b0, 8'(modems[0]), 16'd0};
      expected[0][1] = {WORD_END, 3'(roles[0]), 11'd0, 16'd0};
      expected[0][2] = expected[0][0];
      expected[0][3] = {WORD_END, 3'(roles[0]), 3'd0, 4'b1001, 4'd0, 16'd0};
      expected[1][0] = {WORD_START, 3'(roles[1]), 2'd0, 1'b0, 8'(modems[1]), 16'd0};
      expected[1][1] = {WORD_END, 3'(roles[1]), 11'd0, 16'd0};

      // the broken channel alone, so that it is the last one picked
      for (role = 1; role < 4; role++) begin
        configure_channel(roles[role], 1'b0, 0);
      end
      configure_channel(roles[0], 1'b1, role_bins[0]);

      // a start 8 or 9 samples into a frame, so that the switch and the reset meet the same frames
      start = relative_ticks(mac_ts_value) + lead_ticks + MARKER_AHEAD_TICKS;
      while (frame_phase(start * SAMPLES_PER_TICK) / 2 != MARKER_FRAME_PHASE / 2) begin
        start = start + 1;
      end
      offer_own_grant(roles[0], modems[0], 1, start - MARKER_SETUP_TICKS);

      // the other three once the bank runs, then the two grants
      wait_sample((start - MARKER_SETUP_TICKS - lead_ticks) * SAMPLES_PER_TICK + 200);
      for (role = 1; role < 4; role++) begin
        configure_channel(roles[role], 1'b1, role_bins[role]);
      end
      offer_own_grant(roles[1], modems[1], 1, start);
      offer_own_grant(roles[0], modems[0], MARKER_LENGTH, start);

      // the next channel off and the reset, timed from the frame of the first symbols
      reference = start * SAMPLES_PER_TICK + FRONT_END_DELAY;
      fork
        begin
          wait_sample(reference + MARKER_SWITCH_SAMPLES);
          configure_channel(roles[1], 1'b0, role_bins[1]);
        end
        begin
          wait_sample(reference + MARKER_RESET_SAMPLES);
          adc_reset_pulse();
        end
      join

      // Both windows are open at the flush, so BURSTS_BROKEN counts the next channel too.
      own_windows_broken = own_windows_broken + 2;
      wait_sample(reference + 2000);
      for (role = 0; role < 2; role++) begin
        if (own_count[roles[role]] != counts[role]) begin
          fail($sformatf("marker stretch %0d: channel %0d sent %0d words, expected %0d", stretch, roles[role], own_count[roles[role]], counts[role]));
        end
        for (word = 0; word < counts[role]; word++) begin
          if (own_words[roles[role]][word] != expected[role][word]) begin
            fail($sformatf("marker stretch %0d: channel %0d word %0d is %08h, expected %08h", stretch, roles[role], word, own_words[roles[role]][word], expected[role][word]));
          end
        end
      end
      for (role = 0; role < 4; role++) begin
        own_count[role] = 0;
      end
    end
    $display("%0d bursts broken one frame after their first symbol, each with its start and end word", MARKER_STRETCHES);
  endtask

  // Bursts queued behind a burst that a clk_adc reset breaks. Each pair of grants in the case is a
  // burst and a second one marked while the first still holds the front end. The reset falls
  // after that mark and at least 200 samples before the first burst's last instant, so both bursts
  // are broken. The second is broken before its first decision and must send its start word and an
  // end word with status 9, and nothing else.
  localparam int QUEUED_PAIRS = 2;
  localparam int QUEUED_AFTER_MARK [QUEUED_PAIRS] = '{409, 250};
  localparam int QUEUED_RESET_CYCLES [QUEUED_PAIRS] = '{6, 100};
  localparam int QUEUED_END_SAMPLES = 2000;

  task automatic run_reset_queued();
    int pair;
    int first;
    int second;
    int channel;
    int burst;
    int modem;
    int index;
    int last_instant;
    int reset_sample;
    int release_sample;
    bit known;
    string sent;
    logic [31:0] broken_before;
    logic [31:0] broken_after;
    logic [31:0] start_word;
    logic [191:0] initial_entry;
    logic [191:0] entry;

    if (grant_count != 2 * QUEUED_PAIRS) begin
      fail($sformatf("case error: reset_queued needs %0d pairs of grants", QUEUED_PAIRS));
    end
    for (pair = 0; pair < QUEUED_PAIRS; pair++) begin
      first = 2 * pair;
      second = first + 1;
      channel = grant_channel[first];
      last_instant = symbol_sample(first, int'(grant_lines[first][47:32]) - 1 - preamble_length) + FRONT_END_DELAY;
      reset_sample = grant_mark_sample(second) + QUEUED_AFTER_MARK[pair];
      if (grant_burst[first] < 0 || grant_burst[second] < 0 || grant_channel[second] != channel || reset_sample > last_instant - 200) begin
        fail($sformatf("case error: grants %0d and %0d are no pair whose second burst is marked 200 samples before the first burst's last instant", first, second));
      end
      burst_rule[channel][grant_burst[first]] = RULE_MUST_BREAK;
      burst_rule[channel][grant_burst[second]] = RULE_MUST_BREAK;

      read_checked(REG_BURSTS_BROKEN, broken_before);
      if (sample_index >= reset_sample) begin
        fail($sformatf("case error: pair %0d comes too soon after the one before", pair));
      end
      wait_sample(reset_sample);
      adc_reset_pulse(QUEUED_RESET_CYCLES[pair]);
      release_sample = sample_index;

      // the second burst's words, which release 1.1 lost
      burst = grant_burst[second];
      while (burst_result[channel][burst] == RESULT_NONE) begin
        @(posedge clk_core);
        if (sample_index > release_sample + QUEUED_END_SAMPLES) begin
          sent = (current_burst[channel] == burst && in_burst[channel]) ? "its start word only" : "no word";
          fail($sformatf("channel %0d burst %0d, queued behind the burst that the clk_adc reset at sample %0d broke, sent %s by %0d samples after the release",
                         channel, burst, reset_sample, sent, QUEUED_END_SAMPLES));
        end
      end
      if (burst_result[channel][grant_burst[first]] != RESULT_BROKEN || burst_result[channel][burst] != RESULT_BROKEN) begin
        fail($sformatf("channel %0d bursts %0d and %0d did not both end broken", channel, grant_burst[first], burst));
      end
      if (burst_delivered[channel][burst] != 0) begin
        fail($sformatf("channel %0d burst %0d, broken before its first decision, sent %0d payload symbols", channel, burst, burst_delivered[channel][burst]));
      end

      // Both bursts fall in one window of the channel, which BURSTS_BROKEN counts once.
      wait_core_cycles(400);
      read_checked(REG_BURSTS_BROKEN, broken_after);
      if (broken_after != broken_before + 1) begin
        fail($sformatf("BURSTS_BROKEN went from %0d to %0d over the clk_adc reset of pair %0d, expected one more for the channel's window", broken_before, broken_after, pair));
      end
      own_windows_broken = own_windows_broken - 1;

      // no write-back from either burst
      for (index = first; index <= second; index++) begin
        modem = int'(grant_lines[index][55:48]);
        initial_entry = setup_entry(modem, known);
        if (!known) begin
          fail($sformatf("case error: setup.hex leaves the entry of modem %0d unwritten", modem));
        end
        read_entry(modem, entry);
        if (entry != initial_entry) begin
          fail($sformatf("broken burst of modem %0d changed its entry from %048h to %048h", modem, initial_entry, entry));
        end
      end

      start_word = expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]];
      $display("clk_adc reset of %0d cycles at sample %0d, %0d after the mark of burst %0d: burst %0d ended after %0d payload symbols, burst %0d sent %08h and %08h",
               QUEUED_RESET_CYCLES[pair], reset_sample, QUEUED_AFTER_MARK[pair], burst, grant_burst[first], burst_delivered[channel][grant_burst[first]], burst,
               start_word, {WORD_END, 3'(channel), 3'd0, 4'b1001, 20'd0});
    end
  endtask

  // A clk_adc reset shortly before a burst's last instant, and a second one a few frames after the
  // first ends. The samples converted between the two reach bin selection during the second flush,
  // and the first of them must still carry the first flush's broken flag. The burst then ends with
  // status 9 after the decisions made before the first reset, and writes no taps back.
  //
  // The gap is the unusual value here. The second flush must start while the first frame after the
  // first reset is already in the bank or the FFT, so that the frame is picked during the flush.
  // Release 1.1 ended these bursts unbroken for gaps of 58 to 66 samples on the first burst and 44
  // to 64 on the second, and the gaps below sit in the middle of those ranges.
  localparam int TWICE_BURSTS = 2;
  localparam int TWICE_BEFORE_LAST [TWICE_BURSTS] = '{40, 28};
  localparam int TWICE_FIRST_CYCLES [TWICE_BURSTS] = '{50, 1500};
  localparam int TWICE_GAP_SAMPLES [TWICE_BURSTS] = '{62, 52};
  localparam int TWICE_SECOND_CYCLES [TWICE_BURSTS] = '{200, 400};
  localparam int TWICE_END_SAMPLES = 2000;

  task automatic run_reset_twice();
    int grant;
    int channel;
    int burst;
    int modem;
    int payload;
    int reset_sample;
    int release_sample;
    bit known;
    logic [31:0] broken_before;
    logic [31:0] broken_after;
    logic [191:0] initial_entry;
    logic [191:0] entry;

    if (grant_count != TWICE_BURSTS) begin
      fail($sformatf("case error: reset_twice needs %0d grants", TWICE_BURSTS));
    end
    for (grant = 0; grant < TWICE_BURSTS; grant++) begin
      channel = grant_channel[grant];
      burst = grant_burst[grant];
      modem = int'(grant_lines[grant][55:48]);
      reset_sample = symbol_sample(grant, int'(grant_lines[grant][47:32]) - 1 - preamble_length) + FRONT_END_DELAY - TWICE_BEFORE_LAST[grant];
      burst_rule[channel][burst] = RULE_MUST_BREAK;
      initial_entry = setup_entry(modem, known);
      if (!known) begin
        fail($sformatf("case error: setup.hex leaves the entry of modem %0d unwritten", modem));
      end

      read_checked(REG_BURSTS_BROKEN, broken_before);
      if (sample_index >= reset_sample) begin
        fail($sformatf("case error: burst %0d comes too soon after the one before", burst));
      end
      wait_sample(reset_sample);
      adc_reset_pulse(TWICE_FIRST_CYCLES[grant]);
      wait_sample(sample_index + TWICE_GAP_SAMPLES[grant]);
      adc_reset_pulse(TWICE_SECOND_CYCLES[grant]);
      release_sample = sample_index;

      while (burst_result[channel][burst] == RESULT_NONE) begin
        @(posedge clk_core);
        if (sample_index > release_sample + TWICE_END_SAMPLES) begin
          fail($sformatf("channel %0d burst %0d: no end word by %0d samples after the second clk_adc reset", channel, burst, TWICE_END_SAMPLES));
        end
      end
      if (burst_result[channel][burst] != RESULT_BROKEN) begin
        fail($sformatf("channel %0d burst %0d did not end broken", channel, burst));
      end
      payload = int'(expect_words[channel * MAX_WORDS + burst_first_word[channel][burst]][15:0]);
      if (burst_delivered[channel][burst] >= payload) begin
        fail($sformatf("channel %0d burst %0d sent all %0d payload symbols, although its last instant came after the first clk_adc reset", channel, burst, payload));
      end

      wait_core_cycles(400);
      read_entry(modem, entry);
      if (entry != initial_entry) begin
        fail($sformatf("channel %0d burst %0d, broken by the first clk_adc reset, wrote taps back to modem %0d: %048h, setup wrote %048h", channel, burst, modem, entry, initial_entry));
      end
      read_checked(REG_BURSTS_BROKEN, broken_after);
      if (broken_after != broken_before + 1) begin
        fail($sformatf("BURSTS_BROKEN went from %0d to %0d over two clk_adc resets in one window", broken_before, broken_after));
      end

      $display("clk_adc resets of %0d and %0d cycles, %0d samples apart, the first %0d samples before the last instant: burst %0d ended with %08h, entry of modem %0d unchanged",
               TWICE_FIRST_CYCLES[grant], TWICE_SECOND_CYCLES[grant], TWICE_GAP_SAMPLES[grant], TWICE_BEFORE_LAST[grant], burst,
               {WORD_END, 3'(channel), 3'd0, 4'b1001, 4'd0, 16'(burst_delivered[channel][burst])}, modem);
    end
  endtask

  // A clk_adc reset from 100 samples before a burst's mark time, so that the burst is still waiting
  // in bin selection when its mark passes. On channel 0 the reset outlasts the wide burst's window
  // and nothing else is near when it ends. On channel 1 it ends inside the narrow burst's window.
  // Either way the burst must end broken within the reset's bound, with its start word and an end
  // word of status 9 and nothing else. The next burst on the channel, granted after the reset, must
  // then decode as the model has it and end by the close of its window.
  localparam int MARK_RESETS = 2;
  localparam int MARK_RESET_AHEAD = 100;
  localparam int MARK_RESET_CYCLES [MARK_RESETS] = '{9000, 4700};

  task automatic run_reset_mark();
    int channel;
    int first;
    int second;
    int grant;
    int reset_sample;
    int release_sample;
    int spacing;
    int close;
    real release_time;
    real bound_ns;
    string sent;

    ready_held = 1'b1;
    for (channel = 0; channel < MARK_RESETS; channel++) begin
      first = burst_grant[channel][0];
      second = burst_grant[channel][1];
      spacing = channel_narrow[channel] ? 80 : 40;
      reset_sample = grant_mark_sample(first) - MARK_RESET_AHEAD;
      release_sample = reset_sample + MARK_RESET_CYCLES[channel];
      if (burst_count[channel] != 2 || int'(grant_lines[second][79:64]) * SAMPLES_PER_TICK <= release_sample) begin
        fail($sformatf("case error: channel %0d needs two bursts, the second granted after the clk_adc reset ends at sample %0d", channel, release_sample));
      end
      if (channel == 0) begin
        for (grant = 0; grant < grant_count; grant++) begin
          if (grant_channel[grant] != channel && window_close(grant) >= reset_sample && (relative_ticks(grant_lines[grant][31:0]) - lead_ticks) * SAMPLES_PER_TICK <= release_sample) begin
            fail($sformatf("case error: grant %0d is near when the clk_adc reset on channel %0d ends", grant, channel));
          end
        end
      end
      burst_rule[channel][0] = RULE_MUST_BREAK;

      if (sample_index >= reset_sample) begin
        fail($sformatf("case error: the clk_adc reset on channel %0d comes too soon after the bursts before it", channel));
      end
      wait_sample(reset_sample);
      adc_reset_pulse(MARK_RESET_CYCLES[channel]);
      release_time = $realtime;

      // the interface's bound for the end word of a burst broken by a clk_adc reset
      bound_ns = (spacing + 1028) * ADC_PERIOD_NS + 15 * core_period_ns;
      while (burst_result[channel][0] == RESULT_NONE) begin
        @(posedge clk_core);
        if ($realtime - release_time > bound_ns) begin
          sent = "no word";
          if (in_burst[channel]) begin
            sent = "its start word only";
          end
          fail($sformatf("channel %0d burst 0, whose mark time passed during a clk_adc reset of %0d cycles, sent %s by %0.0f ns after the release",
                         channel, MARK_RESET_CYCLES[channel], sent, bound_ns));
        end
      end
      if (burst_result[channel][0] != RESULT_BROKEN || burst_delivered[channel][0] != 0) begin
        fail($sformatf("channel %0d burst 0, whose mark time passed during a clk_adc reset, sent %0d payload symbols, expected its start word and an end word of status 9 alone",
                       channel, burst_delivered[channel][0]));
      end

      // The flush started before the mark, so BURSTS_BROKEN does not count this burst.
      own_windows_broken = own_windows_broken - 1;

      close = window_close(second);
      while (burst_result[channel][1] == RESULT_NONE) begin
        @(posedge clk_core);
        if ($realtime > sample_time(close)) begin
          fail($sformatf("channel %0d burst 1: no end word by sample %0d, the close of its window, with words still owed on%s", channel, close, owed_text()));
        end
      end
      $display("clk_adc reset of %0d cycles from %0d samples before the mark of channel %0d burst 0: it ended %0.1f samples after the release with %08h, burst 1 decoded %0.1f samples before its window closed",
               MARK_RESET_CYCLES[channel], MARK_RESET_AHEAD, channel, (burst_end_time[channel][0] - release_time) / ADC_PERIOD_NS,
               {WORD_END, 3'(channel), 3'd0, 4'b1001, 20'd0}, (sample_time(close) - burst_end_time[channel][1]) / ADC_PERIOD_NS);
    end

    check_mark_after_reset();
    check_mark_behind();
  endtask

  // A reset that ends 18 samples before the mark time of the burst on channel 2. The channel's first
  // sample after the flush marks the burst, but its mark time did not pass during the flush, so it
  // must start as usual and decode as the model has it. The flush outlasts the reset pin by about 10
  // samples, and the first frame after it carries samples up to about 24 samples after the release,
  // so the mark time lies between the two.
  localparam int CLEAR_CHANNEL = 2;
  localparam int CLEAR_AHEAD = 200;
  localparam int CLEAR_CYCLES = 182;

  task automatic check_mark_after_reset();
    int grant;
    int reset_sample;
    int close;

    grant = burst_grant[CLEAR_CHANNEL][0];
    reset_sample = grant_mark_sample(grant) - CLEAR_AHEAD;
    if (burst_count[CLEAR_CHANNEL] != 1 || sample_index >= reset_sample) begin
      fail($sformatf("case error: channel %0d needs one burst, with its mark time after sample %0d", CLEAR_CHANNEL, sample_index + CLEAR_AHEAD));
    end
    wait_sample(reset_sample);
    adc_reset_pulse(CLEAR_CYCLES);

    close = window_close(grant);
    while (burst_result[CLEAR_CHANNEL][0] == RESULT_NONE) begin
      @(posedge clk_core);
      if ($realtime > sample_time(close)) begin
        fail($sformatf("channel %0d burst 0, marked %0d samples after a clk_adc reset ended, sent no end word by sample %0d, the close of its window",
                       CLEAR_CHANNEL, CLEAR_AHEAD - CLEAR_CYCLES, close));
      end
    end
    $display("clk_adc reset of %0d cycles ending %0d samples before the mark of channel %0d burst 0: it decoded as the model has it",
             CLEAR_CYCLES, CLEAR_AHEAD - CLEAR_CYCLES, CLEAR_CHANNEL);
  endtask

  // Channel 3 has a short burst and a second one at the guard behind it. The second grant waits in
  // the scheduler's slot while the first burst waits for its mark, and a reset from 100 samples
  // before the first mark time to 400 samples after the second burst's start covers both mark
  // times. The first burst is then marked broken on the channel's first sample after the flush. The
  // second is marked on the next sample with its first instant already behind, so it must be cut
  // when it takes over from the queue. Both must send their start word and an end word of status 9
  // alone. The third burst is granted after the reset and must decode as the model has it.
  localparam int BEHIND_CHANNEL = 3;
  localparam int BEHIND_RELEASE_AFTER_START = 400;
  localparam int BEHIND_END_SAMPLES = 2000;

  task automatic check_mark_behind();
    int first;
    int behind;
    int next;
    int burst;
    int reset_sample;
    int release_sample;
    int close;
    string sent;

    first = burst_grant[BEHIND_CHANNEL][0];
    behind = burst_grant[BEHIND_CHANNEL][1];
    next = burst_grant[BEHIND_CHANNEL][2];
    reset_sample = grant_mark_sample(first) - MARK_RESET_AHEAD;
    release_sample = relative_ticks(grant_lines[behind][31:0]) * SAMPLES_PER_TICK + BEHIND_RELEASE_AFTER_START;
    if (burst_count[BEHIND_CHANNEL] != 3 || sample_index >= reset_sample
        || (relative_ticks(grant_lines[behind][31:0]) - lead_ticks) * SAMPLES_PER_TICK >= release_sample
        || int'(grant_lines[next][79:64]) * SAMPLES_PER_TICK <= release_sample) begin
      fail($sformatf("case error: channel %0d needs two bursts granted before the clk_adc reset ending at sample %0d and one after it", BEHIND_CHANNEL, release_sample));
    end
    for (burst = 0; burst < 2; burst++) begin
      burst_rule[BEHIND_CHANNEL][burst] = RULE_MUST_BREAK;
    end
    wait_sample(reset_sample);
    adc_reset_pulse(release_sample - reset_sample);

    while (burst_result[BEHIND_CHANNEL][1] == RESULT_NONE) begin
      @(posedge clk_core);
      if (sample_index > release_sample + BEHIND_END_SAMPLES) begin
        sent = (current_burst[BEHIND_CHANNEL] == 1 && in_burst[BEHIND_CHANNEL]) ? "its start word only" : "no end word";
        fail($sformatf("channel %0d burst 1, whose first instant passed during a clk_adc reset, sent %s by %0d samples after the release",
                       BEHIND_CHANNEL, sent, BEHIND_END_SAMPLES));
      end
    end
    for (burst = 0; burst < 2; burst++) begin
      if (burst_result[BEHIND_CHANNEL][burst] != RESULT_BROKEN || burst_delivered[BEHIND_CHANNEL][burst] != 0) begin
        fail($sformatf("channel %0d burst %0d, whose mark time passed during a clk_adc reset, sent %0d payload symbols, expected its start word and an end word of status 9 alone",
                       BEHIND_CHANNEL, burst, burst_delivered[BEHIND_CHANNEL][burst]));
      end
    end

    // The flush started before both marks, so BURSTS_BROKEN counts neither burst.
    own_windows_broken = own_windows_broken - 2;

    close = window_close(next);
    while (burst_result[BEHIND_CHANNEL][2] == RESULT_NONE) begin
      @(posedge clk_core);
      if ($realtime > sample_time(close)) begin
        fail($sformatf("channel %0d burst 2: no end word by sample %0d, the close of its window", BEHIND_CHANNEL, close));
      end
    end
    $display("clk_adc reset of %0d cycles over the mark times of channel %0d bursts 0 and 1, ending %0d samples after burst 1's start: both ended with %08h, burst 2 decoded",
             release_sample - reset_sample, BEHIND_CHANNEL, BEHIND_RELEASE_AFTER_START, {WORD_END, 3'(BEHIND_CHANNEL), 3'd0, 4'b1001, 20'd0});
  endtask

  // clk_core reset in mid-burst, while a decision word waits at the MAC and a coefficient read is in flight
  task automatic run_reset_core();
    int grant;
    int cycles;
    logic [31:0] first_data;
    logic [1:0] first_response;
    bit first_accepted;
    bit first_answered;
    real assert_time;
    real settle_time;
    real accept_time;
    real answer_time;
    logic [15:0] pending_address;

    grant = first_burst_grant();
    wait_sample((symbol_sample(grant, 0) + grant_end_sample(grant)) / 2);

    // hold the next decision word at the port
    past_edge();
    mac_stall = 1'b1;
    do begin
      @(posedge clk_core);
    end while (!(mac_dec_valid && !mac_dec_ready));
    $display("word %08h held at the MAC port", mac_dec_data);

    // a coefficient read issued one clk_axi cycle before the reset pin falls
    @(posedge clk_axi);
    pending_address = 16'(coef_address(coef_set, 17, 0));
    first_accepted = 1'b0;
    first_answered = 1'b0;
    fork
      begin
        axi_read_issue(pending_address);
        accept_time = $realtime;
        first_accepted = 1'b1;
        axi_read_collect(pending_address, first_data, first_response);
        answer_time = $realtime;
        first_answered = 1'b1;
      end
    join_none
    @(posedge clk_axi);
    past_edge();
    rst_core_n = 1'b0;
    assert_time = $realtime;
    wait_core_cycles(RESET_SETTLE_CYCLES + 1);
    settle_time = $realtime;
    abort_bursts();
    past_edge();
    mac_stall = 1'b0;

    // A read accepted before the slice saw the reset is answered during it, so the reset is held
    // until that answer. It is released just after a clk_axi edge, so the next read is seen in the
    // first clk_axi cycle after it.
    cycles = RESET_SETTLE_CYCLES + 1;
    while (cycles < CORE_RESET_CYCLES || (first_accepted && !first_answered) || !clk_axi) begin
      @(posedge clk_core);
      cycles = cycles + 1;
      if (cycles > 400) begin
        fail("read accepted before the core reset was never answered");
      end
    end
    past_edge();
    rst_core_n = 1'b1;
    grants_open = 1'b0;
    $display("clk_core reset from %0.3f to %0.3f ns", assert_time, $realtime);
    if (!first_accepted) begin
      fail("the slice did not accept the read issued just before the core reset; SLVERR not exercised");
    end
    if (accept_time > settle_time) begin
      fail("read accepted while the core reset was asserted");
    end
    if (answer_time < settle_time) begin
      fail($sformatf("read answered %0d, %08h before the core reset took effect; SLVERR not exercised", first_response, first_data));
    end
    if (first_response != RESP_SLVERR) begin
      fail($sformatf("read in flight over the core reset answered %0d with %08h, expected SLVERR", first_response, first_data));
    end
    $display("read in flight over the core reset answered SLVERR");

    // first access, cleared registers and kept coefficients
    expect_window(16'(coef_address(coef_set, 4, 1)), "first read after the clk_core reset");
    expect_register(REG_LEAD, 32'd0, "LEAD after the clk_core reset");
    expect_register(REG_CTRL, 32'd0, "CTRL after the clk_core reset");
    run_setup(1'b1);
    past_edge();
    grants_open = 1'b1;

    // at least one burst must decode after the reset
    while (completed_after_reset == 0) begin
      @(posedge clk_core);
      if (completed_after_reset == 0 && bursts_done()) begin
        fail("no burst decoded after the clk_core reset; the case has no grant after it");
      end
    end
  endtask

  // bursts taken before a core reset
  task automatic abort_bursts();
    int channel;
    int burst;
    int grant;

    for (channel = 0; channel < CHANNEL_SLOTS; channel++) begin
      if (in_burst[channel]) begin
        burst_result[channel][current_burst[channel]] = RESULT_ABORTED;
        in_burst[channel] = 1'b0;
        current_burst[channel] = current_burst[channel] + 1;
      end
      for (burst = current_burst[channel]; burst < burst_count[channel]; burst++) begin
        grant = burst_grant[channel][burst];
        if (grant_epoch[grant] == reset_epoch) begin
          burst_rule[channel][burst] = RULE_SKIPPED;
          burst_result[channel][burst] = RESULT_ABORTED;
        end
      end
    end
    reset_epoch = reset_epoch + 1;
    grants_accepted_epoch = 0;
    words_epoch = 0;
    broken_epoch = 0;
    skipped_epoch = 0;
  endtask

  // impulse, bank snapshots against snap.hex
  task automatic run_impulse();
    localparam int PROBE_LENGTH = 40000;
    int frame;
    int cycle;
    logic [31:0] preamble;
    int size;
    int branch;
    int matched;
    int covered;
    int arm_sample;
    int shots;
    logic [31:0] captured [32];

    if (snap_frames == 0) begin
      fail("the impulse case has no snap.hex frames");
    end
    covered = 0;
    shots = 0;
    for (frame = 2; frame < snap_frames; frame += 2) begin
      size = 0;
      for (branch = 16; branch < 32; branch++) begin
        size = size + abs18(snap_values[32 * frame + branch]);
      end
      if (size > 0) begin
        arm_sample = 16 * frame + 8;
        if (sample_index < arm_sample - 4) begin
          wait_sample(arm_sample);
          shots = shots + 1;
          snapshot(captured);
          matched = match_frame(captured);
          if (matched < 0) begin
            fail($sformatf("snapshot armed for frame %0d matches no frame of snap.hex", frame));
          end
          $display("snapshot armed for frame %0d captured frame %0d", frame, matched);
          if (matched % 2 == 0 && frame_spans(matched)) begin
            covered = covered + 1;
          end
        end
      end
    end
    if (shots == 0) begin
      fail("snap.hex has no frame with branches 16 to 31 set in reach of the bench");
    end
    if (covered == 0) begin
      fail("no snapshot caught a frame whose tap columns span two blocks with branches 16 to 31 set");
    end

    // A burst longer than 32,767 symbols, whose start word must carry the
    // whole payload count. The burst outlasts the run, so nothing after the
    // start word is judged.
    read_checked(REG_PREAMBLE, preamble);
    probe_channel = 2;
    write_checked(REG_CHAN_CFG + 16'd8, 32'h0000_0091, 4'hF);
    probe_desc = {3'b000, 2'd2, 3'd2, 8'd7, 16'(PROBE_LENGTH), mac_ts_value + 32'd200};
    probe_offer = 1'b1;
    for (cycle = 0; cycle < 20000 && probe_started == 0; cycle++) begin
      @(posedge clk_core);
    end
    if (probe_started == 0) begin
      fail($sformatf("no start word for a grant of %0d symbols", PROBE_LENGTH));
    end
    if (probe_starts[0][15:0] != 16'(PROBE_LENGTH - int'(preamble[6:0]))) begin
      fail($sformatf("start word %08h for a grant of %0d symbols, expected %0d payload symbols", probe_starts[0], PROBE_LENGTH, PROBE_LENGTH - int'(preamble[6:0])));
    end
    $display("start word %08h for a grant of %0d symbols", probe_starts[0], PROBE_LENGTH);

    // channel off, so that no word of the long burst is in flight when the counters are read
    write_checked(REG_CHAN_CFG + 16'd8, 32'h0000_0000, 4'hF);
    for (cycle = 0; cycle < 2000; cycle++) begin
      @(posedge clk_core);
    end

    check_flat_bins();
  endtask

  // Bursts on bins that are exactly zero while every bin around them is not. With a spare
  // coefficient set of one tap per branch, each branch output is one sample, and the pattern from
  // model/flat_bins.py leaves bins 0, 1, 15 and 16 at zero in frames of both parities. A channel
  // on such a bin carries zeros through the matched filter, the interpolator and the derotator, so
  // the equalizer output is 0, every payload symbol is decided as level index L/2 on both axes, and
  // no tap moves. An FFT that leaves a unit or two in these bins fails here, where the decision
  // distances of a real signal would hide it. Bin 1 needs the twiddle of item 9 exact, and bin 16
  // the second stage's sums.
  task automatic check_flat_bins();
    localparam int FLAT_PAYLOAD = 40;
    localparam int FLAT_WORDS = FLAT_PAYLOAD / 4 + 2;
    localparam int FLAT_AHEAD_TICKS = 40;
    localparam int FLAT_SETTLE_SAMPLES = 512;
    int flat_bins [2];
    int channels [2];
    int modems [2];
    int pattern [32];
    int spare_set;
    int index;
    int branch;
    int channel;
    int word;
    int cycle;
    int even_matches;
    int odd_matches;
    logic [31:0] preamble;
    logic [31:0] limit;
    logic [31:0] expected;
    logic [31:0] captured [32];
    logic [23:0] symbols;
    logic [191:0] entry;
    logic [191:0] initial_entry;
    bit known;

    flat_bins = '{1, 16};
    channels = '{1, 3};
    pattern = '{0, -30, 0, 10, -1207, 1198, 660, -1550, 0, -30, 0, 10, 1188, 1217, -1560, -650,
                0, -30, 0, 10, 1207, -1178, -660, 1570, 0, -30, 0, 10, -1188, -1197, 1560, 670};
    for (index = 0; index < 2; index++) begin
      if (burst_count[channels[index]] > 0 || channels[index] == probe_channel) begin
        fail($sformatf("case error: channel %0d is needed for the flat-bin bursts", channels[index]));
      end
    end

    // A 64QAM payload at level index 4 has a mean error of 256, which must still write back.
    read_checked(REG_WB_LIMIT, limit);
    if (limit[15:0] < 16'd256) begin
      fail($sformatf("case error: WB_LIMIT %0d skips the write-back of the flat-bin bursts", limit[15:0]));
    end
    read_checked(REG_PREAMBLE, preamble);

    // one tap of 4096 per branch in the spare set, then the pattern
    spare_set = (coef_set + 1) % 4;
    for (branch = 0; branch < 32; branch++) begin
      write_checked(16'(coef_address(spare_set, branch, 0)), 32'h0000_1000, 4'hF);
      write_checked(16'(coef_address(spare_set, branch, 1)), 32'h0000_0000, 4'hF);
    end
    wait_sample(sample_count);
    for (index = 0; index < 32; index++) begin
      adc_pattern[index] = 12'(pattern[index]);
    end
    adc_pattern_on = 1'b1;
    write_checked(REG_CTRL, 32'(1 | (spare_set << 4)), 4'hF);
    wait_sample(sample_index + FLAT_SETTLE_SAMPLES);

    // The bins are zero only if the bank's frames start where the bench's count of samples puts
    // them, which a snapshot of the one-tap set shows directly.
    snapshot(captured);
    even_matches = 0;
    odd_matches = 0;
    for (branch = 0; branch < 32; branch++) begin
      if (captured[branch] == 32'(pattern[(15 - branch + 32) % 32])) begin
        even_matches = even_matches + 1;
      end
      if (captured[branch] == 32'(pattern[(31 - branch) % 32])) begin
        odd_matches = odd_matches + 1;
      end
    end
    if (even_matches != 32 && odd_matches != 32) begin
      fail($sformatf("the one-tap snapshot does not hold the pattern (%0d and %0d branches of the two frame phases)", even_matches, odd_matches));
    end

    modems[0] = unused_modem();
    modems[1] = unused_modem(modems[0]);
    for (index = 0; index < 2; index++) begin
      write_new_entry(modems[index]);
      own_channel[channels[index]] = 1'b1;
      write_checked(REG_CHAN_CFG + 16'(4 * channels[index]), 32'(1 | (flat_bins[index] << 4)), 4'hF);
    end

    // The grants start well after the pattern has filled the matched filter and the interpolator
    // of both channels.
    for (index = 0; index < 2; index++) begin
      past_edge();
      probe_desc = {3'b000, 2'd2, 3'(channels[index]), 8'(modems[index]), 16'(int'(preamble[6:0]) + FLAT_PAYLOAD),
                    mac_ts_value + 32'(lead_ticks + FLAT_AHEAD_TICKS)};
      probe_offer = 1'b1;
      while (probe_offer) begin
        @(posedge clk_core);
      end
    end
    for (cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk_core);
      if (own_count[channels[0]] >= FLAT_WORDS && own_count[channels[1]] >= FLAT_WORDS) begin
        break;
      end
    end

    // start, data and end words, every symbol at level index 4 (Gray 110) on both axes
    symbols = '0;
    for (index = 0; index < 4; index++) begin
      symbols[6 * index +: 6] = 6'b110_110;
    end
    for (index = 0; index < 2; index++) begin
      channel = channels[index];
      if (own_count[channel] != FLAT_WORDS) begin
        fail($sformatf("flat bin %0d on channel %0d gave %0d words, expected %0d", flat_bins[index], channel, own_count[channel], FLAT_WORDS));
      end
      for (word = 0; word < FLAT_WORDS; word++) begin
        if (word == 0) begin
          expected = {WORD_START, 3'(channel), 2'd2, 1'b0, 8'(modems[index]), 16'(FLAT_PAYLOAD)};
        end else if (word < FLAT_WORDS - 1) begin
          expected = {WORD_DATA, 3'(channel), 3'd3, symbols};
        end else begin
          expected = {WORD_END, 3'(channel), 11'd0, 16'(FLAT_PAYLOAD)};
        end
        if (own_words[channel][word] != expected) begin
          fail($sformatf("flat bin %0d on channel %0d: word %0d is %08h, expected %08h", flat_bins[index], channel, word, own_words[channel][word], expected));
        end
      end
    end

    // taps written back unchanged
    wait_core_cycles(400);
    for (index = 0; index < 2; index++) begin
      initial_entry = setup_entry(modems[index], known);
      if (!known) begin
        fail($sformatf("flat bin %0d: the entry of modem %0d was not written first", flat_bins[index], modems[index]));
      end
      read_entry(modems[index], entry);
      if (entry != initial_entry) begin
        fail($sformatf("flat bin %0d: taps of modem %0d moved to %048h", flat_bins[index], modems[index], entry));
      end
      write_checked(REG_CHAN_CFG + 16'(4 * channels[index]), 32'd0, 4'hF);
    end
    write_checked(REG_CTRL, 32'(1 | (coef_set << 4)), 4'hF);
    adc_pattern_on = 1'b0;
    $display("flat bins 1 and 16: %0d payload symbols each at level index 4, taps unchanged", FLAT_PAYLOAD);
  endtask

  function automatic int abs18(input logic [17:0] value);
    return value[17] ? -int'($signed(value)) : int'(value);
  endfunction

  function automatic bit frame_spans(input int frame);
    int branch;
    int size;

    size = 0;
    for (branch = 16; branch < 32; branch++) begin
      size = size + abs18(snap_values[32 * frame + branch]);
    end
    return size > 0;
  endfunction

  task automatic snapshot(output logic [31:0] captured [32]);
    int branch;
    int polls;
    logic [31:0] data;

    write_checked(REG_SNAP_CTRL, 32'd1, 4'hF);
    polls = 0;
    do begin
      read_checked(REG_SNAP_CTRL, data);
      polls = polls + 1;
      if (polls > 200) begin
        fail("SNAP_CTRL never reported done");
      end
    end while (!data[1]);
    for (branch = 0; branch < 32; branch++) begin
      read_checked(16'(REG_SNAP_DATA + 4 * branch), captured[branch]);
    end
  endtask

  // frame of snap.hex equal to the capture, preferring a nonzero one
  function automatic int match_frame(input logic [31:0] captured [32]);
    int frame;
    int branch;
    bit same;
    int found;

    found = -1;
    for (frame = 0; frame < snap_frames; frame++) begin
      same = 1'b1;
      for (branch = 0; branch < 32; branch++) begin
        if (captured[branch] != {{14{snap_values[32 * frame + branch][17]}}, snap_values[32 * frame + branch]}) begin
          same = 1'b0;
        end
      end
      if (same && (found < 0 || captured[31] != 0 || captured[15] != 0)) begin
        found = frame;
      end
    end
    return found;
  endfunction

endmodule
