// two copies of fft_real_split whose frame parity differs only between pairs
module split_miter
  import brx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic               odd_frame,
  input  logic               other_odd_frame,
  input  logic [TIME_W-1:0]  frame_time
);

  typedef struct packed {
    logic              bin_valid;
    logic [4:0]        bin_index;
    logic [BIN_W-1:0]  bin_re;
    logic [BIN_W-1:0]  bin_im;
    logic [TIME_W-1:0] bin_time;
    logic              busy;
  } split_outputs;

  split_outputs first_outputs;
  split_outputs second_outputs;

  // reset in the first cycle
  logic started = 1'b0;
  logic reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = rst || !started;

  // The second copy takes the first copy's parity in every cycle in which a
  // pair is taken, and any value in the others.
  logic takes_pair;
  logic second_odd_frame;

  assign takes_pair = in_valid && !u_first.push;
  assign second_odd_frame = takes_pair ? odd_frame : other_odd_frame;

  fft_real_split u_first (
    .clk        (clk),
    .rst        (reset),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_re      (in_re),
    .in_im      (in_im),
    .odd_frame  (odd_frame),
    .frame_time (frame_time),
    .bin_valid  (first_outputs.bin_valid),
    .bin_index  (first_outputs.bin_index),
    .bin_re     (first_outputs.bin_re),
    .bin_im     (first_outputs.bin_im),
    .bin_time   (first_outputs.bin_time),
    .busy       (first_outputs.busy)
  );

  fft_real_split u_second (
    .clk        (clk),
    .rst        (reset),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_re      (in_re),
    .in_im      (in_im),
    .odd_frame  (second_odd_frame),
    .frame_time (frame_time),
    .bin_valid  (second_outputs.bin_valid),
    .bin_index  (second_outputs.bin_index),
    .bin_re     (second_outputs.bin_re),
    .bin_im     (second_outputs.bin_im),
    .bin_time   (second_outputs.bin_time),
    .busy       (second_outputs.busy)
  );

  always_comb begin
    assert (first_outputs == second_outputs);
  end

endmodule
