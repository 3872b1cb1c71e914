// Gardner timing detector. Each channel keeps its last on-time and its last
// mid-symbol interpolant. After an on-time interpolant the error
// Re{(y_k - y_k-1) conj(y_k-1/2)} is formed with both parts at once, each
// product over two cycles, and the step -(error >> (10 + timing_gain)),
// rounded, goes back to the schedule six cycles after the interpolant.
// Interpolants are taken before derotation, since the error does not depend
// on a phase common to all three.
//
// Each channel also keeps its slip: the sum of the steps of its burst so far,
// cleared at the burst's first on-time interpolant. A step that would take
// the slip past SLIP_LIMIT (16 samples either way) is cut to reach the limit,
// so a burst's instants never move more than 16 samples from the grant.
module fe_timing
  import fe_pkg::*;
#(
  parameter int CHANNELS = 4,
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1,
  localparam int IN_W = 13
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [3:0]               timing_gain,

  input  logic                     in_valid,
  input  logic signed [IN_W-1:0]   in_re,
  input  logic signed [IN_W-1:0]   in_im,
  // The event record comes whole from the interpolator, which alone reads mu.
  /* verilator lint_off UNUSEDSIGNAL */
  input  event_t                   in_event,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     step_valid,
  output logic [CHANNEL_BITS-1:0]  step_channel,
  output logic signed [STEP_W-1:0] step_value,
  output logic                     busy
);

  localparam int PRODUCT_W = 2 * IN_W + 1;
  localparam int ERROR_W = PRODUCT_W + 1;
  localparam int STEP_MAX = 2 ** (STEP_W - 1) - 1;
  // slip limit in 1/256 sample: 16 samples
  localparam int SLIP_W = 14;
  localparam int SLIP_LIMIT = 16 * 256;

  logic signed [IN_W-1:0] last_re [CHANNELS];
  logic signed [IN_W-1:0] last_im [CHANNELS];
  logic signed [IN_W-1:0] middle_re [CHANNELS];
  logic signed [IN_W-1:0] middle_im [CHANNELS];

  logic [CH_W-1:0] channel;
  logic            start;
  logic [4:0]      stage;

  assign channel = CH_W'(in_event.channel);
  assign start = in_valid && in_event.kind == EVENT_ON && in_event.timing;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], start};
    end
  end

  // differences to the last on-time interpolant, which is then replaced, and
  // the mid-symbol interpolant between them
  logic signed [IN_W:0]   difference_re;
  logic signed [IN_W:0]   difference_im;
  logic signed [IN_W-1:0] weight_re;
  logic signed [IN_W-1:0] weight_im;

  always_ff @(posedge clk) begin
    if (start) begin
      difference_re <= (IN_W+1)'(in_re) - (IN_W+1)'(last_re[channel]);
      difference_im <= (IN_W+1)'(in_im) - (IN_W+1)'(last_im[channel]);
      weight_re <= middle_re[channel];
      weight_im <= middle_im[channel];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_valid && channel == CH_W'(c)) begin
        if (in_event.kind == EVENT_ON) begin
          last_re[c] <= in_re;
          last_im[c] <= in_im;
        end
        if (in_event.kind == EVENT_MID) begin
          middle_re[c] <= in_re;
          middle_im[c] <= in_im;
        end
      end
    end
  end

  // Both products at once, each over two cycles: the difference times the
  // weight's low bits and times its high bits first, then their sum.
  localparam int LOW_W = 7;
  localparam int HIGH_W = IN_W - LOW_W;

  logic signed [IN_W+LOW_W+1:0]  low_re;
  logic signed [IN_W+LOW_W+1:0]  low_im;
  logic signed [IN_W+HIGH_W:0]   high_re;
  logic signed [IN_W+HIGH_W:0]   high_im;
  logic signed [PRODUCT_W-1:0]   product_re;
  logic signed [PRODUCT_W-1:0]   product_im;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      low_re <= difference_re * $signed({1'b0, weight_re[LOW_W-1:0]});
      low_im <= difference_im * $signed({1'b0, weight_im[LOW_W-1:0]});
      high_re <= difference_re * $signed(weight_re[IN_W-1:LOW_W]);
      high_im <= difference_im * $signed(weight_im[IN_W-1:LOW_W]);
    end
    if (stage[1]) begin
      product_re <= (PRODUCT_W'(high_re) <<< LOW_W) + PRODUCT_W'(low_re);
      product_im <= (PRODUCT_W'(high_im) <<< LOW_W) + PRODUCT_W'(low_im);
    end
  end

  // step, rounded and limited to less than four samples so that events stay
  // in order, and to the room left between the channel's slip and the slip
  // limit on its side
  //
  // The step is -floor((e + h) / 2^k) with k = 10 + timing_gain and the
  // rounding half h = 2^(k-1), which equals floor((h - 1 - e) / 2^k). The
  // cycle after the products forms h - 1 - e and takes the channel's slip,
  // the next one shifts and works out the room on each side, and the last
  // one only compares and selects.
  logic signed [SLIP_W-1:0] slip [CHANNELS];

  logic signed [ERROR_W-1:0]  half;
  logic signed [ERROR_W-1:0]  turned;
  logic [3:0]                 turned_gain;
  logic [CHANNEL_BITS-1:0]    turned_channel;
  logic signed [SLIP_W-1:0]   turned_slip;

  assign half = ERROR_W'(1) <<< (5'(timing_gain) + 5'd9);

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      turned <= half - ERROR_W'(1) - ERROR_W'(product_re) - ERROR_W'(product_im);
      turned_gain <= timing_gain;
      turned_channel <= in_event.channel;
      turned_slip <= slip[CH_W'(in_event.channel)];
    end
  end

  logic signed [ERROR_W-11:0] coarse;
  logic signed [SLIP_W:0]     room_up;
  logic signed [SLIP_W:0]     room_down;
  logic signed [ERROR_W-11:0] shifted;
  logic [CHANNEL_BITS-1:0]    shifted_channel;
  logic signed [STEP_W-1:0]   upper;
  logic signed [STEP_W-1:0]   lower;

  assign coarse = turned[ERROR_W-1:10];
  assign room_up = (SLIP_W+1)'(SLIP_LIMIT) - (SLIP_W+1)'(turned_slip);
  assign room_down = -(SLIP_W+1)'(SLIP_LIMIT) - (SLIP_W+1)'(turned_slip);

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      shifted <= coarse >>> turned_gain;
      shifted_channel <= turned_channel;
      upper <= (room_up < (SLIP_W+1)'(STEP_MAX)) ? STEP_W'(room_up) : STEP_W'(STEP_MAX);
      lower <= (room_down > -(SLIP_W+1)'(STEP_MAX)) ? STEP_W'(room_down) : STEP_W'(-STEP_MAX);
    end
  end

  logic signed [STEP_W-1:0]   step_next;

  always_comb begin
    if (shifted > (ERROR_W-10)'(upper)) begin
      step_next = upper;
    end else if (shifted < (ERROR_W-10)'(lower)) begin
      step_next = lower;
    end else begin
      step_next = STEP_W'(shifted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= stage[4];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      step_channel <= shifted_channel;
      step_value <= step_next;
    end
  end

  // A burst's first on-time interpolant clears its channel's slip, and each
  // step is added to it in the cycle after it goes back. No step of the
  // channel is in flight at the clear, because a burst's last symbol takes
  // none.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        slip[c] <= '0;
      end else if (in_valid && channel == CH_W'(c) && in_event.kind == EVENT_ON && in_event.first) begin
        slip[c] <= '0;
      end else if (step_valid && CH_W'(step_channel) == CH_W'(c)) begin
        slip[c] <= slip[c] + SLIP_W'(step_value);
      end
    end
  end

  assign busy = stage != '0;

endmodule
