// Unit check of bin_select and chan_frontend against tests/unit/fe_cases.py
`timescale 1ns / 1ps

module fe_tb;
  import brx_pkg::*;

  `include "fe_case.svh"

  localparam int CHANNELS = 4;
  localparam int CH_W = 2;
  localparam int TIMEOUT = 100000;
  localparam int SLOT_CYCLES = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #3.65 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FFT side and scheduler slots
  logic                  flush = 1'b0;
  logic                  bin_valid = 1'b0;
  logic [4:0]            bin_index = '0;
  logic [BIN_W-1:0]      bin_re = '0;
  logic [BIN_W-1:0]      bin_im = '0;
  logic [TIME_W-1:0]     bin_time = '0;
  logic [CHANNELS-1:0]   slot_valid = '0;
  burst_t [CHANNELS-1:0] slot_burst = '0;
  logic [CHANNELS-1:0]   slot_take;

  // bin selection
  logic              sel_valid;
  logic [CH_W-1:0]   sel_channel;
  logic [BIN_W-1:0]  sel_re;
  logic [BIN_W-1:0]  sel_im;
  logic [TIME_W-1:0] sel_time;
  logic              sel_first;
  logic              sel_first_broken;
  logic              sel_broken;
  burst_t            sel_burst;
  logic              select_idle;

  bin_select #(
    .CHANNELS (CHANNELS)
  ) u_select (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .now_time    (bin_time),
    .chan_enable (4'b1111),
    .chan_bin    (CHAN_BIN),
    .chan_narrow (CHAN_NARROW),
    .bin_valid   (bin_valid),
    .bin_index   (bin_index),
    .bin_re      (bin_re),
    .bin_im      (bin_im),
    .bin_time    (bin_time),
    .slot_valid  (slot_valid),
    .slot_burst  (slot_burst),
    .slot_take   (slot_take),
    .sel_valid   (sel_valid),
    .sel_channel (sel_channel),
    .sel_re      (sel_re),
    .sel_im      (sel_im),
    .sel_time    (sel_time),
    .sel_first   (sel_first),
    .sel_first_broken (sel_first_broken),
    .sel_broken  (sel_broken),
    .sel_burst   (sel_burst),
    .holding     (),
    .idle        (select_idle)
  );

  // front end
  logic               car_valid = 1'b0;
  logic [CH_W-1:0]    car_channel = '0;
  logic [SYM_W-1:0]   car_error = '0;
  logic               sym_valid;
  logic [CH_W-1:0]    sym_channel;
  logic [SYM_W-1:0]   sym_re;
  logic [SYM_W-1:0]   sym_im;
  logic               sym_first;
  logic               sym_last;
  logic               sym_broken;
  logic               sym_train;
  logic [1:0]         sym_ref;
  logic [MODEM_W-1:0] sym_modem;
  logic [1:0]         sym_modulation;
  logic [LEN_W-1:0]   sym_length;
  logic               frontend_idle;

  chan_frontend #(
    .CHANNELS (CHANNELS)
  ) u_frontend (
    .clk            (clk),
    .rst            (rst),
    .chan_narrow    (CHAN_NARROW),
    .preamble_len   (PREAMBLE_LEN),
    .preamble_seed  (PREAMBLE_SEED),
    .timing_gain    (TIMING_GAIN),
    .carrier_gain   (CARRIER_GAIN),
    .sel_valid      (sel_valid),
    .sel_channel    (sel_channel),
    .sel_re         (sel_re),
    .sel_im         (sel_im),
    .sel_time       (sel_time),
    .sel_first      (sel_first),
    .sel_first_broken (sel_first_broken),
    .sel_broken     (sel_broken),
    .sel_burst      (sel_burst),
    .car_valid      (car_valid),
    .car_channel    (car_channel),
    .car_error      (car_error),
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
    .idle           (frontend_idle)
  );

  // expected symbols, one queue per channel
  typedef struct {
    int first;
    int last;
    int broken;
    int train;
    int reference;
    int modem;
    int modulation;
    int length;
    int re;
    int im;
    int data;
  } symbol_t;

  symbol_t expected [CHANNELS][$];
  int      errors = 0;
  int      checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("fe_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    int      file;
    int      channel;
    symbol_t row;
    file = $fopen({`CASE_DIR, "/fe_expected.txt"}, "r");
    if (file == 0) begin
      $display("fe_tb: FAIL, no expected symbols");
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d", channel, row.first, row.last, row.broken,
                   row.train, row.reference, row.modem, row.modulation, row.length, row.re, row.im,
                   row.data) == 12) begin
      expected[channel].push_back(row);
    end
    $fclose(file);
  end

  // symbols against the expected ones
  always @(posedge clk) begin
    if (!rst && sym_valid) begin
      symbol_t want;
      checked++;
      if (expected[sym_channel].size() == 0) begin
        fail($sformatf("channel %0d: symbol beyond the expected ones", sym_channel));
      end else begin
        want = expected[sym_channel].pop_front();
        if (sym_first != want.first[0] || sym_last != want.last[0] || sym_broken != want.broken[0]) begin
          fail($sformatf("channel %0d: first/last/broken %0d%0d%0d, expected %0d%0d%0d", sym_channel,
                         sym_first, sym_last, sym_broken, want.first, want.last, want.broken));
        end
        if (sym_train != want.train[0] || sym_ref != want.reference[1:0]) begin
          fail($sformatf("channel %0d: train %0d ref %0d, expected %0d %0d", sym_channel,
                         sym_train, sym_ref, want.train, want.reference));
        end
        if (sym_modem != want.modem[MODEM_W-1:0] || sym_modulation != want.modulation[1:0]) begin
          fail($sformatf("channel %0d: modem %0d modulation %0d, expected %0d %0d", sym_channel,
                         sym_modem, sym_modulation, want.modem, want.modulation));
        end
        if (sym_length != want.length[LEN_W-1:0]) begin
          fail($sformatf("channel %0d: length %0d, expected %0d", sym_channel, sym_length, want.length));
        end
        if (want.data != 0 && ($signed(sym_re) != want.re || $signed(sym_im) != want.im)) begin
          fail($sformatf("channel %0d: symbol %0d %0d, expected %0d %0d", sym_channel,
                         $signed(sym_re), $signed(sym_im), want.re, want.im));
        end
      end
    end
  end

  // the equalizer's carrier error, two cycles after each symbol of its channel
  logic [1:0] car_pending = '0;

  always @(posedge clk) begin
    car_pending <= {car_pending[0], sym_valid && !sym_broken && sym_channel == CH_W'(CAR_CHANNEL)};
    car_valid <= car_pending[1];
    car_channel <= CH_W'(CAR_CHANNEL);
    car_error <= SYM_W'(CAR_ERROR);
  end

  // interface rules
  int last_select = -100;

  always @(posedge clk) begin
    if (!rst && sel_valid) begin
      if (cycle - last_select < SLOT_CYCLES) begin
        fail($sformatf("bin samples %0d cycles apart", cycle - last_select));
      end
      last_select <= cycle;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst && slot_take[c] && !slot_valid[c]) begin
        fail($sformatf("channel %0d: slot taken while empty", c));
      end
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (slot_take[c]) begin
        slot_valid[c] <= 1'b0;
      end
    end
  end

  // frames, one bin a cycle in the FFT's order, at the converter's frame rate
  initial begin
    int     file;
    int     frame_time;
    int     values [2*USED_BINS];
    int     fraction;
    int     gap;

    file = $fopen({`CASE_DIR, "/fe_frames.txt"}, "r");
    if (file == 0) begin
      $display("fe_tb: FAIL, no frames");
      $fatal(1);
    end

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    fraction = 0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      if ($fscanf(file, "%d", frame_time) != 1) begin
        $display("fe_tb: FAIL, frame %0d missing", frame);
        $fatal(1);
      end
      for (int i = 0; i < 2 * USED_BINS; i++) begin
        void'($fscanf(file, "%d", values[i]));
      end

      for (int g = 0; g < GRANTS; g++) begin
        if (GRANT[g][0] == frame) begin
          slot_valid[GRANT[g][1]] <= 1'b1;
          slot_burst[GRANT[g][1]].start <= TIME_W'(GRANT[g][2]);
          slot_burst[GRANT[g][1]].length <= LEN_W'(GRANT[g][3]);
          slot_burst[GRANT[g][1]].modem <= MODEM_W'(GRANT[g][4]);
          slot_burst[GRANT[g][1]].modulation <= 2'(GRANT[g][5]);
        end
      end

      // a clk_adc reset between two frames, once every sample has left
      if (frame == FLUSH_FRAME) begin
        repeat (24) @(posedge clk);
        flush <= 1'b1;
        repeat (8) @(posedge clk);
        flush <= 1'b0;
        repeat (2) @(posedge clk);
      end

      for (int slot = 0; slot < 17; slot++) begin
        int re;
        int im;
        re = 0;
        im = 0;
        for (int u = 0; u < USED_BINS; u++) begin
          if (USED_BIN[u] == BIN_ORDER[slot]) begin
            re = values[2*u];
            im = values[2*u+1];
          end
        end
        @(posedge clk);
        bin_valid <= 1'b1;
        bin_index <= 5'(BIN_ORDER[slot]);
        bin_time <= TIME_W'(frame_time);
        bin_re <= BIN_W'(re);
        bin_im <= BIN_W'(im);
      end
      @(posedge clk);
      bin_valid <= 1'b0;

      // 21.40625 cycles a frame on average
      fraction += 13;
      gap = 3;
      if (fraction >= 32) begin
        fraction -= 32;
        gap = 4;
      end
      repeat (gap) @(posedge clk);
    end
    $fclose(file);

    // drain, then the end state
    repeat (200) @(posedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() != 0) begin
        fail($sformatf("channel %0d: %0d symbols missing", c, expected[c].size()));
      end
    end
    if (!select_idle || !frontend_idle) begin
      fail($sformatf("not idle at the end (bin_select %0d, front end %0d)", select_idle, frontend_idle));
    end

    $display("fe_tb: %0d symbols checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("fe_tb: PASS");
      $finish;
    end else begin
      $display("fe_tb: FAIL");
      $fatal(1);
    end
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("fe_tb: FAIL, timed out");
    $fatal(1);
  end

endmodule
