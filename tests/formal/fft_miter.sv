// fft32_real against a mutated copy, from reset, with the same branch outputs
module fft_miter
  import brx_pkg::*;
#(
  parameter int CLOSE_GAP = 20,
  parameter int SETTLE_CYCLES = 22
) (
  input  logic                clk,
  input  logic                reset_request,
  input  logic                frame_request,
  input  logic                br_odd_frame,
  input  logic [BRANCH_W-1:0] br_even,
  input  logic [BRANCH_W-1:0] br_odd,
  input  logic [TIME_W-1:0]   br_time
);

  // reset in the first cycle
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started || reset_request;

  // Bank frames, made here rather than assumed: 16 rows in consecutive
  // cycles, the first flagged, and at least one cycle without a row before
  // the next frame. A frame starts whenever frame_request allows.
  logic [4:0] rows;
  logic       br_valid;
  logic       br_first;

  assign br_first = rows == 5'd0;
  assign br_valid = !rst && (rows == 5'd0 ? frame_request : rows != 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      rows <= '0;
    end else if (rows == 5'd16) begin
      rows <= '0;
    end else if (br_valid) begin
      rows <= rows + 5'd1;
    end
  end

  // the two units
  typedef struct packed {
    logic              bin_valid;
    logic [4:0]        bin_index;
    logic [TIME_W-1:0] bin_time;
    logic              idle;
  } plain_outputs;

  plain_outputs original_plain;
  plain_outputs mutant_plain;

  fft32_real u_original (
    .clk          (clk),
    .rst          (rst),
    .br_valid     (br_valid),
    .br_first     (br_first),
    .br_odd_frame (br_odd_frame),
    .br_even      (br_even),
    .br_odd       (br_odd),
    .br_time      (br_time),
    .bin_valid    (original_plain.bin_valid),
    .bin_index    (original_plain.bin_index),
    .bin_re       (),
    .bin_im       (),
    .bin_time     (original_plain.bin_time),
    .idle         (original_plain.idle)
  );

  fft32_real_mutant u_mutant (
    .clk          (clk),
    .rst          (rst),
    .br_valid     (br_valid),
    .br_first     (br_first),
    .br_odd_frame (br_odd_frame),
    .br_even      (br_even),
    .br_odd       (br_odd),
    .br_time      (br_time),
    .bin_valid    (mutant_plain.bin_valid),
    .bin_index    (mutant_plain.bin_index),
    .bin_re       (),
    .bin_im       (),
    .bin_time     (mutant_plain.bin_time),
    .idle         (mutant_plain.idle)
  );

  // cycles since a frame entered at most CLOSE_GAP cycles after the one
  // before it
  logic       entry;
  logic       seen_entry;
  logic [5:0] since_entry;
  logic [6:0] since_close = 7'd127;

  assign entry = br_valid && br_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_entry <= 1'b0;
      since_entry <= '0;
    end else if (entry) begin
      seen_entry <= 1'b1;
      since_entry <= '0;
    end else if (since_entry != 6'd63) begin
      since_entry <= since_entry + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (entry && seen_entry && since_entry < 6'(CLOSE_GAP)) begin
      since_close <= '0;
    end else if (since_close != 7'd127) begin
      since_close <= since_close + 7'd1;
    end
  end

  // The bin values are left to split_miter, which shows that two real splits
  // give the same bins when their inputs are equal and their frame parity
  // agrees at every pair they take. The parity may differ only within
  // SETTLE_CYCLES after a frame enters at most CLOSE_GAP cycles after the one
  // before it.
  logic split_takes_pair;

  assign split_takes_pair = u_original.u_split.in_valid && !u_original.u_split.push;

  always_comb begin
    assert (original_plain == mutant_plain);
    assert ({u_original.fourth_valid, u_original.fourth_first, u_original.fourth_re, u_original.fourth_im, u_original.late_time}
         == {u_mutant.fourth_valid, u_mutant.fourth_first, u_mutant.fourth_re, u_mutant.fourth_im, u_mutant.late_time});
    if (split_takes_pair && since_close >= 7'(SETTLE_CYCLES)) begin
      assert (u_original.late_odd == u_mutant.late_odd);
    end
  end

  // a pair taken once the parity must agree again after a close frame
  always_comb begin
    cover (split_takes_pair && since_close >= 7'(SETTLE_CYCLES) && since_close != 7'd127);
  end

endmodule
