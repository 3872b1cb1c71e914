`timescale 1ns / 1ps
// Unit check of lms_equalizer, decision_packer, modem_tap_store and the tap SRAMs
module eq_tb;
  import brx_pkg::*;

  localparam int CHANNELS = 4;
  localparam int CH_W = 2;
  localparam real FRAME_CYCLES = 21.4;
  localparam int LATENCY_LIMIT = 42;
  localparam int LATENCY_BOUND = 53;
  localparam int MAIN_TAP_START = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #3.65 clk = ~clk;

  // configuration
  logic [3:0]  mu_train = 4'd2;
  logic [3:0]  mu_track = 4'd5;
  logic [15:0] wb_limit = 16'hffff;
  logic [6:0]  preamble_len = 7'd32;

  // symbols from the front end
  logic               sym_valid = 1'b0;
  logic [CH_W-1:0]    sym_channel = '0;
  logic [SYM_W-1:0]   sym_re = '0;
  logic [SYM_W-1:0]   sym_im = '0;
  logic               sym_first = 1'b0;
  logic               sym_last = 1'b0;
  logic               sym_broken = 1'b0;
  logic               sym_train = 1'b0;
  logic [1:0]         sym_ref = '0;
  logic [MODEM_W-1:0] sym_modem = '0;
  logic [1:0]         sym_modulation = '0;
  logic [LEN_W-1:0]   sym_length = '0;

  logic                 car_valid;
  logic [CH_W-1:0]      car_channel;
  logic [SYM_W-1:0]     car_error;
  logic                 dec_valid;
  logic [CH_W-1:0]      dec_channel;
  logic [5:0]           dec_bits;
  logic [1:0]           dec_modulation;
  logic                 dec_first;
  logic                 dec_last;
  logic [MODEM_W-1:0]   dec_modem;
  logic [3:0]           dec_status;
  logic [LEN_W-1:0]     dec_granted;
  logic                 tap_req_valid;
  logic                 tap_req_write;
  logic [MODEM_W-1:0]   tap_req_index;
  logic [TAPS_BITS-1:0] tap_req_taps;
  logic                 tap_req_ready;
  logic                 tap_rsp_valid;
  logic [TAPS_BITS-1:0] tap_rsp_taps;
  logic                 wb_skipped;
  logic                 slot_overflow;
  logic                 equalizer_idle;
  logic                 packer_idle;
  logic                 store_idle;
  logic                 mac_dec_valid;
  logic [31:0]          mac_dec_data;
  logic                 mac_dec_ready = 1'b1;
  logic                 dec_overflow;
  logic                 dec_word;

  // register window
  logic        tacc_req = 1'b0;
  logic        tacc_write = 1'b0;
  logic [10:0] tacc_addr = '0;
  logic [31:0] tacc_wdata = '0;
  logic [3:0]  tacc_strb = '0;
  logic        tacc_ack;
  logic [31:0] tacc_rdata;

  logic             taps_en;
  logic             taps_we;
  logic [7:0]       taps_addr;
  logic [2:0][63:0] taps_wdata;
  logic [2:0][63:0] taps_wmask;
  logic [2:0][63:0] taps_rdata;

  lms_equalizer #(
    .CHANNELS (CHANNELS)
  ) u_eq (
    .clk            (clk),
    .rst            (rst),
    .mu_train       (mu_train),
    .mu_track       (mu_track),
    .wb_limit       (wb_limit),
    .preamble_len   (preamble_len),
    .sym_valid      (sym_valid),
    .sym_channel    (sym_channel),
    .sym_re         (sym_re),
    .sym_im         (sym_im),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_broken     (sym_broken),
    .sym_train      (sym_train),
    .sym_ref        (sym_ref),
    .sym_modem      (sym_modem),
    .sym_modulation (sym_modulation),
    .sym_length     (sym_length),
    .car_valid      (car_valid),
    .car_channel    (car_channel),
    .car_error      (car_error),
    .tap_req_valid  (tap_req_valid),
    .tap_req_write  (tap_req_write),
    .tap_req_index  (tap_req_index),
    .tap_req_taps   (tap_req_taps),
    .tap_req_ready  (tap_req_ready),
    .tap_rsp_valid  (tap_rsp_valid),
    .tap_rsp_taps   (tap_rsp_taps),
    .dec_valid      (dec_valid),
    .dec_channel    (dec_channel),
    .dec_bits       (dec_bits),
    .dec_modulation (dec_modulation),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_modem      (dec_modem),
    .dec_status     (dec_status),
    .dec_granted    (dec_granted),
    .wb_skipped     (wb_skipped),
    .slot_overflow  (slot_overflow),
    .idle           (equalizer_idle)
  );

  decision_packer #(
    .CHANNELS (CHANNELS)
  ) u_pack (
    .clk            (clk),
    .rst            (rst),
    .dec_valid      (dec_valid),
    .dec_channel    (dec_channel),
    .dec_bits       (dec_bits),
    .dec_modulation (dec_modulation),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .dec_modem      (dec_modem),
    .dec_status     (dec_status),
    .dec_granted    (dec_granted),
    .mac_dec_valid  (mac_dec_valid),
    .mac_dec_data   (mac_dec_data),
    .mac_dec_ready  (mac_dec_ready),
    .overflow       (dec_overflow),
    .word_sent      (dec_word),
    .idle           (packer_idle)
  );

  modem_tap_store u_store (
    .clk           (clk),
    .rst           (rst),
    .tap_req_valid (tap_req_valid),
    .tap_req_write (tap_req_write),
    .tap_req_index (tap_req_index),
    .tap_req_taps  (tap_req_taps),
    .tap_req_ready (tap_req_ready),
    .tap_rsp_valid (tap_rsp_valid),
    .tap_rsp_taps  (tap_rsp_taps),
    .tacc_req      (tacc_req),
    .tacc_write    (tacc_write),
    .tacc_addr     (tacc_addr),
    .tacc_wdata    (tacc_wdata),
    .tacc_strb     (tacc_strb),
    .tacc_ack      (tacc_ack),
    .tacc_rdata    (tacc_rdata),
    .taps_en       (taps_en),
    .taps_we       (taps_we),
    .taps_addr     (taps_addr),
    .taps_wdata    (taps_wdata),
    .taps_wmask    (taps_wmask),
    .taps_rdata    (taps_rdata),
    .idle          (store_idle)
  );

  for (genvar j = 0; j < 3; j++) begin : g_taps
    brx_sram_1p_256x64 u_taps (
      .clk   (clk),
      .en    (taps_en),
      .write (taps_we),
      .addr  (taps_addr),
      .wdata (taps_wdata[j]),
      .wmask (taps_wmask[j]),
      .rdata (taps_rdata[j])
    );
  end

  // bookkeeping

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("FAIL [%0d] %s", cycle, message);
    end
  endfunction

  // deterministic random numbers (xorshift64*)
  longint unsigned random_state = 64'h2545f4914f6cdd1d;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  // reference model, written from the equations of the specification

  function automatic int saturate12(longint value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return int'(value);
  endfunction

  function automatic int levels_of(int modulation);
    return (modulation == 2) ? 8 : (modulation == 1) ? 4 : 2;
  endfunction

  function automatic int step_of(int modulation);
    return (modulation == 2) ? 128 : (modulation == 1) ? 256 : 512;
  endfunction

  function automatic int axis_bits(int modulation);
    return (modulation == 2) ? 3 : (modulation == 1) ? 2 : 1;
  endfunction

  function automatic int decide_index(int value, int modulation);
    int levels;
    int index;
    levels = levels_of(modulation);
    index = int'($floor(real'(value) / real'(2 * step_of(modulation)))) + levels / 2;
    if (index < 0) begin
      index = 0;
    end
    if (index > levels - 1) begin
      index = levels - 1;
    end
    return index;
  endfunction

  function automatic int level_of(int index, int modulation);
    return (2 * index - (levels_of(modulation) - 1)) * step_of(modulation);
  endfunction

  function automatic int gray(int index);
    return index ^ (index >> 1);
  endfunction

  // round(v / 2^s), halves rounded up
  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  typedef logic [TAPS_BITS-1:0] entry_t;

  entry_t store_model [256];

  class Burst;
    int channel;
    int modem;
    int modulation;
    int length;
    int preamble;
    int broken_at = -1;
    int received_re [$];
    int received_im [$];
    bit train [$];
    int reference [$];
    int sent_bits [$];
    int decisions [$];
    int carrier [$];
    entry_t start_taps;
    entry_t final_taps;
    bit write_back;
    int status;
    int words [$];
    int symbol_errors;
  endclass

  function automatic int tap_field(entry_t entry, int index, bit imaginary);
    logic [11:0] field;
    field = entry[24 * index + (imaginary ? 12 : 0) +: 12];
    return int'($signed(field));
  endfunction

  // run one burst through the equations and build its expected words
  function automatic void model_burst(Burst burst, int train_mu, int track_mu, int limit);
    int w_re [8];
    int w_im [8];
    int x_re [8];
    int x_im [8];
    longint error_sum;
    int payload;
    int grid;
    int granted;
    int fill;
    int word_bits;
    int per_word;
    int delivered;
    bit broken;

    for (int i = 0; i < 8; i++) begin
      w_re[i] = tap_field(burst.start_taps, i, 1'b0);
      w_im[i] = tap_field(burst.start_taps, i, 1'b1);
      x_re[i] = 0;
      x_im[i] = 0;
    end
    error_sum = 0;
    payload = 0;
    broken = 1'b0;
    burst.decisions.delete();
    burst.carrier.delete();
    burst.symbol_errors = 0;

    for (int k = 0; k < burst.length; k++) begin
      longint accumulator_re;
      longint accumulator_im;
      int y_re;
      int y_im;
      int d_re;
      int d_im;
      int e_re;
      int e_im;
      int index_re;
      int index_im;
      int mu;
      int bits;

      for (int i = 7; i > 0; i--) begin
        x_re[i] = x_re[i-1];
        x_im[i] = x_im[i-1];
      end
      x_re[0] = burst.received_re[k];
      x_im[0] = burst.received_im[k];

      // a broken burst ends with a marker symbol that carries nothing
      if (k == burst.broken_at) begin
        broken = 1'b1;
        break;
      end

      accumulator_re = 0;
      accumulator_im = 0;
      for (int i = 0; i < 8; i++) begin
        accumulator_re += longint'(w_re[i]) * x_re[i] - longint'(w_im[i]) * x_im[i];
        accumulator_im += longint'(w_re[i]) * x_im[i] + longint'(w_im[i]) * x_re[i];
      end
      y_re = saturate12(round_shift(accumulator_re, 10));
      y_im = saturate12(round_shift(accumulator_im, 10));

      if (burst.train[k]) begin
        grid = 0;
        index_re = (burst.reference[k] >> 1) & 1;
        index_im = burst.reference[k] & 1;
        mu = train_mu;
      end else begin
        grid = burst.modulation;
        index_re = decide_index(y_re, grid);
        index_im = decide_index(y_im, grid);
        mu = track_mu;
      end
      d_re = level_of(index_re, grid);
      d_im = level_of(index_im, grid);
      bits = (gray(index_re) << axis_bits(grid)) | gray(index_im);
      e_re = d_re - y_re;
      e_im = d_im - y_im;
      burst.carrier.push_back(saturate12((longint'(y_im) * d_re - longint'(y_re) * d_im) >>> 9));

      if (!burst.train[k]) begin
        burst.decisions.push_back(bits);
        if (bits != burst.sent_bits[k]) begin
          burst.symbol_errors++;
        end
        error_sum += (e_re < 0 ? -e_re : e_re) + (e_im < 0 ? -e_im : e_im);
        payload++;
      end

      // the first preamble symbols update the main tap alone, at mu 0
      for (int i = 0; i < 8; i++) begin
        longint product_re;
        longint product_im;
        if (burst.train[k] && k < MAIN_TAP_START) begin
          if (i > 0) begin
            continue;
          end
          mu = 0;
        end
        product_re = longint'(e_re) * x_re[i] + longint'(e_im) * x_im[i];
        product_im = longint'(e_im) * x_re[i] - longint'(e_re) * x_im[i];
        w_re[i] = saturate12(w_re[i] + round_shift(product_re, 10 + mu));
        w_im[i] = saturate12(w_im[i] + round_shift(product_im, 10 + mu));
      end
    end

    for (int i = 0; i < 8; i++) begin
      burst.final_taps[24 * i +: 12] = 12'(w_re[i]);
      burst.final_taps[24 * i + 12 +: 12] = 12'(w_im[i]);
    end
    burst.write_back = !broken && error_sum <= longint'(limit) * payload;
    burst.status = (broken ? 1 : 0) | (burst.write_back ? 0 : 8);

    // words to the MAC
    granted = burst.length > burst.preamble ? burst.length - burst.preamble : 0;
    per_word = (burst.modulation == 2) ? 4 : (burst.modulation == 1) ? 6 : 8;
    burst.words.delete();
    burst.words.push_back((1 << 30) | (burst.channel << 27) | (burst.modulation << 25) | (burst.modem << 16) | granted);
    fill = 0;
    word_bits = 0;
    delivered = 0;
    for (int n = 0; n < burst.decisions.size(); n++) begin
      word_bits |= burst.decisions[n] << (fill * 2 * axis_bits(burst.modulation));
      fill++;
      if (fill == per_word || n == burst.decisions.size() - 1) begin
        burst.words.push_back((2 << 30) | (burst.channel << 27) | ((fill - 1) << 24) | word_bits);
        delivered += fill;
        fill = 0;
        word_bits = 0;
      end
    end
    burst.words.push_back((3 << 30) | (burst.channel << 27) | (burst.status << 20) | delivered);
  endfunction

  // transmit a burst: random payload through gain, rotation, one echo and noise
  function automatic Burst make_burst(int channel, int modem, int modulation, int length, int preamble,
                                      real angle_degrees, real echo, real noise_rms);
    Burst burst;
    real angle;
    real previous_re;
    real previous_im;
    burst = new();
    burst.channel = channel;
    burst.modem = modem;
    burst.modulation = modulation;
    burst.length = length;
    burst.preamble = preamble;
    angle = angle_degrees * 3.141592653589793 / 180.0;
    previous_re = 0.0;
    previous_im = 0.0;
    for (int k = 0; k < length; k++) begin
      int grid;
      int index_re;
      int index_im;
      real point_re;
      real point_im;
      real out_re;
      real out_im;
      bit is_train;
      is_train = k < preamble;
      grid = is_train ? 0 : modulation;
      index_re = random_below(levels_of(grid));
      index_im = random_below(levels_of(grid));
      burst.train.push_back(is_train);
      burst.reference.push_back(is_train ? (index_re << 1) | index_im : 0);
      burst.sent_bits.push_back((gray(index_re) << axis_bits(grid)) | gray(index_im));
      point_re = real'(level_of(index_re, grid));
      point_im = real'(level_of(index_im, grid));
      out_re = point_re * $cos(angle) - point_im * $sin(angle) + echo * previous_re + noise_rms * gaussian();
      out_im = point_re * $sin(angle) + point_im * $cos(angle) + echo * previous_im + noise_rms * gaussian();
      previous_re = point_re;
      previous_im = point_im;
      burst.received_re.push_back(saturate12(longint'($rtoi($floor(out_re + 0.5)))));
      burst.received_im.push_back(saturate12(longint'($rtoi($floor(out_im + 0.5)))));
    end
    return burst;
  endfunction

  // symbol source: each channel sends a symbol every 2 or 3 frames, and the
  // symbols of one frame follow each other in consecutive cycles

  typedef struct {
    longint at;
    int channel;
    int index;
    Burst burst;
  } event_t;

  event_t events [$];

  // symbols sent: a broken burst stops at its marker
  function automatic int sent_count(Burst burst);
    return (burst.broken_at >= 0) ? burst.broken_at + 1 : burst.length;
  endfunction

  // symbol k of a burst that starts in frame f is sent in frame f + floor(2.5 k)
  function automatic void schedule(Burst burst, int first_frame, int order, longint origin);
    for (int k = 0; k < sent_count(burst); k++) begin
      event_t item;
      int frame;
      frame = first_frame + (5 * k) / 2;
      item.at = origin + longint'($floor(real'(frame) * FRAME_CYCLES)) + order;
      item.channel = burst.channel;
      item.index = k;
      item.burst = burst;
      events.push_back(item);
    end
  endfunction

  function automatic void sort_events();
    events.sort(item) with (item.at);
  endfunction

  // arrival of each channel's symbol, for the latency check
  longint arrival [CHANNELS];
  bit arrival_first [CHANNELS];
  int latency_max = 0;
  int latency_first_max = 0;
  bit latency_check = 1'b1;

  task automatic drive_events();
    while (events.size() > 0) begin
      event_t item;
      @(negedge clk);
      sym_valid = 1'b0;
      sym_first = 1'b0;
      sym_last = 1'b0;
      sym_broken = 1'b0;
      if (events.size() > 0 && events[0].at <= cycle) begin
        item = events.pop_front();
        sym_valid = 1'b1;
        sym_channel = CH_W'(item.channel);
        sym_re = 12'(item.burst.received_re[item.index]);
        sym_im = 12'(item.burst.received_im[item.index]);
        sym_first = item.index == 0;
        sym_last = item.index == sent_count(item.burst) - 1;
        sym_broken = item.index == item.burst.broken_at;
        sym_train = item.burst.train[item.index];
        sym_ref = 2'(item.burst.reference[item.index]);
        sym_modem = MODEM_W'(item.burst.modem);
        sym_modulation = 2'(item.burst.modulation);
        sym_length = LEN_W'(item.burst.length);
        arrival[item.channel] = cycle;
        arrival_first[item.channel] = item.index == 0;
      end
    end
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  // taps written: the last step of a channel's update
  always @(posedge clk) begin
    if (!rst && u_eq.update_done && latency_check) begin
      int channel;
      int latency;
      channel = int'(u_eq.step_channel);
      latency = int'(cycle - arrival[channel]) + 1;
      if (arrival_first[channel]) begin
        if (latency > latency_first_max) begin
          latency_first_max = latency;
        end
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("first symbol of channel %0d took %0d cycles to its taps", channel, latency));
        end
      end else begin
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("symbol of channel %0d took %0d cycles to its taps", channel, latency));
        end
      end
    end
  end

  // MAC side

  int received [CHANNELS][$];
  int overflow_pulses = 0;
  int skipped_pulses = 0;
  int overflow_slot_pulses = 0;
  int sent_pulses = 0;
  int taken_words = 0;
  logic held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk) begin
    if (rst) begin
      if (mac_dec_valid) begin
        fail("mac_dec_valid high in reset");
      end
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!mac_dec_valid || mac_dec_data != held_data)) begin
        fail("offered word changed before it was taken");
      end
      held_valid <= mac_dec_valid && !mac_dec_ready;
      held_data <= mac_dec_data;
      if (mac_dec_valid && mac_dec_ready) begin
        received[mac_dec_data[29:27]].push_back(int'(mac_dec_data));
        taken_words++;
      end
      overflow_pulses += int'(dec_overflow);
      skipped_pulses += int'(wb_skipped);
      overflow_slot_pulses += int'(slot_overflow);
      sent_pulses += int'(dec_word);
    end
  end

  // carrier errors in symbol order per channel
  int carrier_seen [CHANNELS][$];

  always @(posedge clk) begin
    if (!rst && car_valid) begin
      carrier_seen[car_channel].push_back(int'($signed(car_error)));
    end
  end

  // register window

  task automatic window_write(int modem, int word, logic [31:0] data, logic [3:0] strobes);
    @(negedge clk);
    tacc_req = 1'b1;
    tacc_write = 1'b1;
    tacc_addr = {8'(modem), 3'(word)};
    tacc_wdata = data;
    tacc_strb = strobes;
    do begin
      @(posedge clk);
    end while (!tacc_ack);
    @(negedge clk);
    tacc_req = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (strobes[b]) begin
        store_model[modem][32 * word + 8 * b +: 8] = data[8 * b +: 8];
      end
    end
  endtask

  task automatic window_read(int modem, int word, output logic [31:0] data);
    @(negedge clk);
    tacc_req = 1'b1;
    tacc_write = 1'b0;
    tacc_addr = {8'(modem), 3'(word)};
    do begin
      @(posedge clk);
    end while (!tacc_ack);
    data = tacc_rdata;
    @(negedge clk);
    tacc_req = 1'b0;
  endtask

  task automatic write_entry(int modem, entry_t entry);
    for (int word = 0; word < 6; word++) begin
      window_write(modem, word, entry[32 * word +: 32], 4'hf);
    end
  endtask

  task automatic check_entry(int modem, string label);
    logic [31:0] data;
    for (int word = 0; word < 6; word++) begin
      window_read(modem, word, data);
      if (data !== store_model[modem][32 * word +: 32]) begin
        fail($sformatf("%s: modem %0d word %0d reads %08x, expected %08x", label, modem, word, data, store_model[modem][32 * word +: 32]));
      end
    end
  endtask

  function automatic entry_t identity_taps();
    entry_t entry;
    entry = '0;
    entry[11:0] = 12'd1024;
    return entry;
  endfunction

  // running and checking a set of bursts

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      quiet = (equalizer_idle && packer_idle && store_idle) ? quiet + 1 : 0;
    end
  endtask

  function automatic void start_bursts(Burst bursts [$]);
    foreach (bursts[n]) begin
      bursts[n].start_taps = store_model[bursts[n].modem];
      model_burst(bursts[n], int'(mu_train), int'(mu_track), int'(wb_limit));
      if (bursts[n].write_back) begin
        store_model[bursts[n].modem] = bursts[n].final_taps;
      end
    end
  endfunction

  // exact comparison of each channel's words with the model
  task automatic check_words(Burst bursts [$], string label);
    int expected [CHANNELS][$];
    foreach (bursts[n]) begin
      foreach (bursts[n].words[i]) begin
        expected[bursts[n].channel].push_back(bursts[n].words[i]);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (received[c].size() != expected[c].size()) begin
        fail($sformatf("%s: channel %0d got %0d words, expected %0d", label, c, received[c].size(), expected[c].size()));
      end
      for (int i = 0; i < received[c].size() && i < expected[c].size(); i++) begin
        if (received[c][i] != expected[c][i]) begin
          fail($sformatf("%s: channel %0d word %0d is %08x, expected %08x", label, c, i, received[c][i], expected[c][i]));
        end
      end
      received[c].delete();
    end
  endtask

  task automatic check_carrier(Burst bursts [$], string label);
    int expected [CHANNELS][$];
    foreach (bursts[n]) begin
      foreach (bursts[n].carrier[i]) begin
        expected[bursts[n].channel].push_back(bursts[n].carrier[i]);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (carrier_seen[c].size() != expected[c].size()) begin
        fail($sformatf("%s: channel %0d gave %0d carrier errors, expected %0d", label, c, carrier_seen[c].size(), expected[c].size()));
      end
      for (int i = 0; i < carrier_seen[c].size() && i < expected[c].size(); i++) begin
        if (carrier_seen[c][i] != expected[c][i]) begin
          fail($sformatf("%s: channel %0d carrier error %0d is %0d, expected %0d", label, c, i, carrier_seen[c][i], expected[c][i]));
          break;
        end
      end
      carrier_seen[c].delete();
    end
  endtask

  task automatic report_errors(Burst bursts [$], string label);
    foreach (bursts[n]) begin
      $display("  %s: channel %0d modem %0d modulation %0d, %0d payload symbols, %0d symbol errors, write-back %0d",
               label, bursts[n].channel, bursts[n].modem, bursts[n].modulation, bursts[n].decisions.size(),
               bursts[n].symbol_errors, bursts[n].write_back);
    end
  endtask

  // tests

  task automatic test_window();
    logic [31:0] data;
    entry_t entry;
    for (int modem = 0; modem < 256; modem++) begin
      store_model[modem] = 'x;
    end
    for (int modem = 0; modem < 24; modem++) begin
      write_entry(modem, identity_taps());
    end
    check_entry(3, "window");

    // strobes change only their bytes
    window_write(5, 2, 32'hdeadbeef, 4'b0101);
    window_write(5, 5, 32'h12345678, 4'b1000);
    check_entry(5, "window strobes");
    write_entry(5, identity_taps());

    // entry of rotated taps: main tap 1024 at -20 degrees
    entry = '0;
    entry[11:0] = 12'(962);
    entry[23:12] = 12'(-350);
    write_entry(9, entry);
    window_read(9, 0, data);
    if (data !== entry[31:0]) begin
      fail($sformatf("window: modem 9 word 0 reads %08x", data));
    end
  endtask

  // four aligned channels: one of each modulation and a second 64QAM, or four
  // 64QAM channels; the MAC stalls three times, or takes words at random, and
  // the register window works on other entries meanwhile
  task automatic test_aligned(string label, bit all_64qam, int stall_cycles, bit random_ready);
    Burst bursts [$];
    longint origin;
    int payload;
    payload = all_64qam ? 400 : 150;
    bursts.push_back(make_burst(0, 1, all_64qam ? 2 : 0, 32 + payload, 32, 20.0, 0.10, all_64qam ? 6.0 : 12.0));
    bursts.push_back(make_burst(1, 2, all_64qam ? 2 : 1, 32 + payload, 32, -35.0, 0.08, all_64qam ? 6.0 : 10.0));
    bursts.push_back(make_burst(2, 3, 2, 32 + payload, 32, 10.0, 0.05, 6.0));
    bursts.push_back(make_burst(3, 9, 2, 32 + payload, 32, 20.0, 0.05, 6.0));
    start_bursts(bursts);
    origin = cycle + 4;
    schedule(bursts[0], 0, 0, origin);
    schedule(bursts[1], 0, 1, origin);
    schedule(bursts[2], 0, 2, origin);
    schedule(bursts[3], 0, 3, origin);
    sort_events();
    fork
      drive_events();
      begin
        if (stall_cycles > 0) begin
          for (int n = 0; n < 3; n++) begin
            repeat (2500 + 1500 * n) @(negedge clk);
            mac_dec_ready = 1'b0;
            repeat (stall_cycles) @(negedge clk);
            mac_dec_ready = 1'b1;
          end
        end
        while (random_ready && events.size() > 0) begin
          @(negedge clk);
          mac_dec_ready = random_below(10) < 7;
        end
        mac_dec_ready = 1'b1;
      end
      begin
        while (events.size() > 0) begin
          int modem;
          int word;
          logic [31:0] data;
          modem = 20 + random_below(4);
          word = random_below(6);
          repeat (random_below(200)) @(negedge clk);
          if (random_below(2) == 0) begin
            window_write(modem, word, 32'(next_random()), 4'(1 + random_below(15)));
          end else begin
            window_read(modem, word, data);
            if (data !== store_model[modem][32 * word +: 32]) begin
              fail($sformatf("%s: window read of modem %0d word %0d gave %08x, expected %08x", label, modem, word, data, store_model[modem][32 * word +: 32]));
            end
          end
        end
      end
    join
    wait_idle();
    report_errors(bursts, label);
    check_words(bursts, label);
    check_carrier(bursts, label);
    foreach (bursts[n]) begin
      check_entry(bursts[n].modem, label);
    end
    for (int modem = 20; modem < 24; modem++) begin
      check_entry(modem, label);
    end
  endtask

  // every phase of channels 1 to 3 against channel 0, in frames, for the
  // latency bound
  task automatic test_phases();
    for (int phase = 0; phase < 27; phase++) begin
      Burst bursts [$];
      longint origin;
      for (int c = 0; c < CHANNELS; c++) begin
        bursts.push_back(make_burst(c, 1 + c, 2, 32 + 12, 32, 0.0, 0.0, 4.0));
      end
      start_bursts(bursts);
      origin = cycle + 4;
      schedule(bursts[0], 0, 3, origin);
      schedule(bursts[1], phase % 3, 2, origin);
      schedule(bursts[2], (phase / 3) % 3, 1, origin);
      schedule(bursts[3], phase / 9, 0, origin);
      sort_events();
      drive_events();
      wait_idle();
      check_words(bursts, "phases");
      check_carrier(bursts, "phases");
    end
  endtask

  // write-back rule: a noisy burst over the limit, a burst broken after its
  // preamble and one broken before its first symbol keep their entries, and a
  // clean burst writes back
  task automatic test_write_back();
    Burst bursts [$];
    int skipped_before;
    skipped_before = skipped_pulses;
    wb_limit = 16'd100;
    bursts.push_back(make_burst(0, 4, 1, 32 + 60, 32, 5.0, 0.0, 150.0));
    bursts.push_back(make_burst(1, 5, 0, 32 + 60, 32, 5.0, 0.0, 10.0));
    bursts.push_back(make_burst(2, 6, 2, 32 + 60, 32, 5.0, 0.0, 4.0));
    bursts.push_back(make_burst(3, 17, 2, 32 + 60, 32, 5.0, 0.0, 4.0));
    bursts[1].broken_at = 40;
    bursts[3].broken_at = 0;
    start_bursts(bursts);
    if (bursts[0].write_back || bursts[1].write_back || !bursts[2].write_back || bursts[3].write_back) begin
      fail("write-back: stimulus does not cover the rule");
    end
    schedule(bursts[0], 0, 0, cycle + 4);
    schedule(bursts[1], 1, 0, cycle + 4);
    schedule(bursts[2], 0, 1, cycle + 4);
    schedule(bursts[3], 0, 2, cycle + 4);
    sort_events();
    drive_events();
    wait_idle();
    report_errors(bursts, "write-back");
    check_words(bursts, "write-back");
    check_carrier(bursts, "write-back");
    foreach (bursts[n]) begin
      check_entry(bursts[n].modem, "write-back");
    end
    if (skipped_pulses - skipped_before != 3) begin
      fail($sformatf("write-back: %0d wb_skipped pulses, expected 3", skipped_pulses - skipped_before));
    end
    wb_limit = 16'hffff;
  endtask

  // one modem twice in a row at the minimum guard, bursts without payload,
  // a one-symbol burst and bursts without preamble
  task automatic test_back_to_back();
    Burst bursts [$];
    longint origin;
    bursts.push_back(make_burst(0, 7, 2, 32 + 40, 32, -15.0, 0.05, 5.0));
    bursts.push_back(make_burst(0, 7, 2, 32 + 40, 32, -15.0, 0.05, 5.0));
    bursts.push_back(make_burst(1, 8, 0, 1, 32, 0.0, 0.0, 5.0));
    bursts.push_back(make_burst(2, 10, 1, 20, 32, 0.0, 0.0, 5.0));
    start_bursts(bursts);
    origin = cycle + 4;
    schedule(bursts[0], 0, 0, origin);
    schedule(bursts[1], 5 * (bursts[0].length - 1) / 2 + 13, 0, origin);
    schedule(bursts[2], 3, 1, origin);
    schedule(bursts[3], 2, 2, origin);
    sort_events();
    drive_events();
    wait_idle();
    report_errors(bursts, "back-to-back");
    check_words(bursts, "back-to-back");
    check_carrier(bursts, "back-to-back");
    check_entry(7, "back-to-back");
    check_entry(8, "back-to-back");
    check_entry(10, "back-to-back");

    bursts.delete();
    preamble_len = 7'd0;
    bursts.push_back(make_burst(3, 11, 0, 33, 0, 0.0, 0.0, 5.0));
    bursts.push_back(make_burst(1, 12, 2, 1, 0, 0.0, 0.0, 5.0));
    start_bursts(bursts);
    schedule(bursts[0], 0, 3, cycle + 4);
    schedule(bursts[1], 1, 1, cycle + 4);
    sort_events();
    drive_events();
    wait_idle();
    check_words(bursts, "no preamble");
    check_carrier(bursts, "no preamble");
    check_entry(11, "no preamble");
    check_entry(12, "no preamble");
    preamble_len = 7'd32;
  endtask

  // the words of a burst after a long stall: its start word, the data words
  // that found room and an end word with status bit 2
  function automatic int check_prefix(Burst burst, int got [$], string label);
    int symbols;
    if (got.size() < 2 || got[0] != burst.words[0]) begin
      fail($sformatf("%s: channel %0d start word missing", label, burst.channel));
      return 0;
    end
    symbols = 0;
    for (int i = 1; i < got.size() - 1; i++) begin
      if (got[i] != burst.words[i]) begin
        fail($sformatf("%s: channel %0d word %0d is %08x, expected %08x", label, burst.channel, i, got[i], burst.words[i]));
      end
      symbols += ((got[i] >> 24) & 7) + 1;
    end
    if (got[got.size()-1] != ((3 << 30) | (burst.channel << 27) | ((burst.status | 4) << 20) | symbols)) begin
      fail($sformatf("%s: channel %0d end word %08x, %0d symbols delivered", label, burst.channel, got[got.size()-1], symbols));
    end
    return burst.words.size() - got.size();
  endfunction

  // a long MAC stall loses data words but every burst that is sent still
  // ends: its end word, and a start word that finds the buffer full, are
  // owed and follow when the MAC takes words again; a burst that starts while
  // its channel still owes an end word is not sent
  task automatic test_long_stall();
    Burst bursts [$];
    longint origin;
    int pulses_before;
    int dropped;
    pulses_before = overflow_pulses;
    bursts.push_back(make_burst(0, 12, 0, 32 + 60, 32, 0.0, 0.0, 4.0));
    bursts.push_back(make_burst(1, 13, 2, 32 + 300, 32, 0.0, 0.0, 4.0));
    bursts.push_back(make_burst(2, 14, 1, 32 + 20, 32, 0.0, 0.0, 4.0));
    bursts.push_back(make_burst(3, 15, 2, 32 + 300, 32, 0.0, 0.0, 4.0));
    bursts.push_back(make_burst(0, 16, 0, 32 + 8, 32, 0.0, 0.0, 4.0));
    start_bursts(bursts);
    origin = cycle + 4;
    schedule(bursts[0], 0, 0, origin);
    schedule(bursts[1], 0, 1, origin);
    schedule(bursts[2], 250, 2, origin);
    schedule(bursts[3], 0, 3, origin);
    schedule(bursts[4], 240, 0, origin);
    sort_events();
    fork
      drive_events();
      begin
        repeat (1500) @(negedge clk);
        mac_dec_ready = 1'b0;
        repeat (7500) @(negedge clk);
        mac_dec_ready = 1'b1;
      end
    join
    wait_idle();

    dropped = bursts[4].words.size();
    dropped += check_prefix(bursts[0], received[0], "long stall");
    dropped += check_prefix(bursts[1], received[1], "long stall");
    dropped += check_prefix(bursts[3], received[3], "long stall");
    if (received[2].size() != 2 || received[2][0] != bursts[2].words[0]
        || received[2][1] != ((3 << 30) | (2 << 27) | ((bursts[2].status | 4) << 20))) begin
      fail($sformatf("long stall: channel 2 got %0d words for a burst whose start was owed", received[2].size()));
    end
    dropped += bursts[2].words.size() - 2;
    if (overflow_pulses - pulses_before != dropped) begin
      fail($sformatf("long stall: %0d overflow pulses for %0d dropped words", overflow_pulses - pulses_before, dropped));
    end
    $display("  long stall: %0d words dropped, one burst not sent, end words carry status bit 2", dropped);
    for (int c = 0; c < CHANNELS; c++) begin
      received[c].delete();
      carrier_seen[c].delete();
    end
  endtask

  // two symbols of one channel back to back find the slot full
  task automatic test_slot_overflow();
    Burst bursts [$];
    int pulses_before;
    pulses_before = overflow_slot_pulses;
    bursts.push_back(make_burst(0, 1, 0, 32 + 8, 32, 0.0, 0.0, 4.0));
    start_bursts(bursts);
    $assertoff(0, eq_tb.u_eq);
    for (int k = 0; k < bursts[0].length; k++) begin
      event_t item;
      item.at = cycle + 4 + ((k == 1) ? 1 : 50 * k);
      item.channel = 0;
      item.index = k;
      item.burst = bursts[0];
      events.push_back(item);
    end
    sort_events();
    drive_events();
    wait_idle();
    $asserton(0, eq_tb.u_eq);
    if (overflow_slot_pulses - pulses_before != 1) begin
      fail($sformatf("slot overflow: %0d pulses, expected 1", overflow_slot_pulses - pulses_before));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      received[c].delete();
      carrier_seen[c].delete();
    end
    store_model[1] = identity_taps();
    write_entry(1, identity_taps());
  endtask

  // reset in mid-traffic keeps the entries, and the first symbols after it
  // are handled normally
  task automatic test_reset();
    Burst bursts [$];
    entry_t kept [4];
    bursts.push_back(make_burst(0, 1, 2, 32 + 200, 32, 0.0, 0.0, 4.0));
    bursts.push_back(make_burst(1, 2, 2, 32 + 200, 32, 0.0, 0.0, 4.0));
    foreach (bursts[n]) begin
      kept[n] = store_model[bursts[n].modem];
    end
    start_bursts(bursts);
    foreach (bursts[n]) begin
      store_model[bursts[n].modem] = kept[n];
      schedule(bursts[n], 0, n, cycle + 4);
    end
    sort_events();
    latency_check = 1'b0;
    fork
      drive_events();
      begin
        repeat (4000) @(negedge clk);
        rst = 1'b1;
        events.delete();
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    join
    for (int c = 0; c < CHANNELS; c++) begin
      received[c].delete();
      carrier_seen[c].delete();
    end

    // the first symbol comes in the first cycle after the reset
    bursts.delete();
    bursts.push_back(make_burst(2, 3, 1, 32 + 30, 32, 0.0, 0.0, 4.0));
    start_bursts(bursts);
    schedule(bursts[0], 0, 0, cycle);
    drive_events();
    wait_idle();
    latency_check = 1'b1;
    check_entry(1, "reset");
    check_entry(2, "reset");
    check_words(bursts, "after reset");
    check_carrier(bursts, "after reset");
    check_entry(3, "after reset");
  endtask

  // After a converter reset, a burst whose mark time passed during the reset
  // is marked on the same sample that breaks the burst before it. Its first
  // symbol then enters the slot one frame after the marker, before the
  // marker's end beat, which must still build the broken burst's start word
  // with the broken burst's own modulation.

  bit     handover_watch = 1'b0;
  bit     handover_marker [CHANNELS];
  longint handover_entered [CHANNELS];
  longint handover_end [CHANNELS];

  always @(posedge clk) begin
    if (handover_watch && !rst) begin
      if (sym_valid && sym_broken) begin
        handover_marker[sym_channel] = 1'b1;
      end else if (sym_valid && sym_first && handover_marker[sym_channel] && handover_entered[sym_channel] < 0) begin
        handover_entered[sym_channel] = cycle;
      end
      if (dec_valid && dec_last && handover_end[dec_channel] < 0) begin
        handover_end[dec_channel] = cycle;
      end
    end
  end

  task automatic test_handover();
    for (int round = 0; round < 2; round++) begin
      Burst bursts [$];
      Burst broken [CHANNELS];
      Burst next [CHANNELS];
      string label;
      longint origin;
      int broken_at;

      label = $sformatf("handover %0d", round);

      // broken before the first symbol, then in the preamble
      broken_at = (round == 0) ? 0 : 6;
      for (int c = 0; c < CHANNELS; c++) begin
        broken[c] = make_burst(c, 12 + c, (c + round) % 3, 32 + 10, 32, 10.0, 0.05, 4.0);
        broken[c].broken_at = broken_at;

        // a marker carries no training flag
        broken[c].train[broken_at] = 1'b0;
        next[c] = make_burst(c, 16 + c, (c + round + 1) % 3, 32 + 12, 32, -10.0, 0.05, 4.0);
        bursts.push_back(broken[c]);
        bursts.push_back(next[c]);
      end
      start_bursts(bursts);

      // the front end takes a bin sample every four cycles at most
      origin = cycle + 4;
      for (int c = 0; c < CHANNELS; c++) begin
        schedule(broken[c], 0, 4 * c, origin);
        schedule(next[c], (5 * broken_at) / 2 + 1, 4 * c, origin);
        handover_marker[c] = 1'b0;
        handover_entered[c] = -1;
        handover_end[c] = -1;
      end
      sort_events();
      handover_watch = 1'b1;
      drive_events();
      wait_idle();
      handover_watch = 1'b0;

      report_errors(bursts, label);
      check_words(bursts, label);
      check_carrier(bursts, label);

      // the case is reached only while the next burst enters first
      for (int c = 0; c < CHANNELS; c++) begin
        check_entry(12 + c, label);
        check_entry(16 + c, label);
        if (handover_entered[c] < 0 || handover_end[c] <= handover_entered[c]) begin
          fail($sformatf("%s: channel %0d's next burst did not enter before the end beat", label, c));
        end else begin
          $display("  %s: channel %0d's next burst entered %0d cycles before the end beat", label, c, handover_end[c] - handover_entered[c]);
        end
      end
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    test_window();
    $display("window done");
    test_aligned("aligned", 1'b0, 0, 1'b1);
    $display("aligned done, worst latency %0d cycles, first symbols %0d", latency_max, latency_first_max);
    test_phases();
    $display("phases done, worst latency %0d cycles, first symbols %0d", latency_max, latency_first_max);
    test_aligned("stall 500", 1'b1, 500, 1'b0);
    test_aligned("stall 700", 1'b1, 700, 1'b0);
    $display("stalls done, overflow pulses %0d", overflow_pulses);
    if (overflow_pulses != 0) begin
      fail("stalls: decisions were dropped");
    end
    test_write_back();
    $display("write-back done");
    test_back_to_back();
    $display("back-to-back done");
    test_long_stall();
    $display("long stall done");
    test_slot_overflow();
    $display("slot overflow done");
    test_reset();
    $display("reset done");
    test_handover();
    $display("handover done");

    if (sent_pulses != taken_words) begin
      fail($sformatf("%0d word_sent pulses for %0d words taken", sent_pulses, taken_words));
    end
    $display("worst latency %0d cycles (limit %0d), first symbols %0d (bound %0d)", latency_max, LATENCY_LIMIT, latency_first_max, LATENCY_BOUND);
    if (errors == 0) begin
      $display("EQ UNIT PASS");
    end else begin
      $display("EQ UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("EQ UNIT FAIL: timeout");
    $finish;
  end

endmodule
