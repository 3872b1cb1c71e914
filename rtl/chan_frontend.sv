// Channel front end. Bin samples from bin_select enter the common matched
// filter, while the symbol schedule decides for each one whether an on-time
// or mid-symbol interpolant falls in it. The Farrow interpolator then forms
// that interpolant, the NCO derotates on-time ones into symbols, and the
// Gardner detector returns a timing step to the schedule. One sample may enter
// every four cycles, which bin_select keeps to, and a symbol leaves 15 cycles
// after its sample.
module chan_frontend
  import brx_pkg::*;
  import fe_pkg::*;
#(
  parameter int CHANNELS = 4,
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic [CHANNELS-1:0]       chan_narrow,
  input  logic [6:0]                preamble_len,
  input  logic [6:0]                preamble_seed,
  input  logic [3:0]                timing_gain,
  input  logic [3:0]                carrier_gain,

  input  logic                      sel_valid,
  input  logic [CH_W-1:0]           sel_channel,
  input  logic [BIN_W-1:0]          sel_re,
  input  logic [BIN_W-1:0]          sel_im,
  input  logic [TIME_W-1:0]         sel_time,
  input  logic                      sel_first,
  input  logic                      sel_first_broken,
  input  logic                      sel_broken,
  input  burst_t                    sel_burst,

  input  logic                      car_valid,
  input  logic [CH_W-1:0]           car_channel,
  input  logic [SYM_W-1:0]          car_error,

  output logic                      sym_valid,
  output logic [CH_W-1:0]           sym_channel,
  output logic [SYM_W-1:0]          sym_re,
  output logic [SYM_W-1:0]          sym_im,
  output logic                      sym_first,
  output logic                      sym_last,
  output logic                      sym_broken,
  output logic                      sym_train,
  output logic [1:0]                sym_ref,
  output logic [MODEM_W-1:0]        sym_modem,
  output logic [1:0]                sym_modulation,
  output logic [LEN_W-1:0]          sym_length,
  output logic                      holding,
  output logic                      idle
);

  // matched filter
  logic               filtered_valid;
  logic signed [13:0] filtered_re;
  logic signed [13:0] filtered_im;
  logic               filter_busy;

  fe_rrc #(
    .CHANNELS (CHANNELS)
  ) u_rrc (
    .clk         (clk),
    .rst         (rst),
    .chan_narrow (chan_narrow),
    .in_valid    (sel_valid),
    .in_channel  (sel_channel),
    .in_re       (sel_re),
    .in_im       (sel_im),
    .out_valid   (filtered_valid),
    .out_re      (filtered_re),
    .out_im      (filtered_im),
    .busy        (filter_busy)
  );

  // symbol schedule
  logic                     event_valid;
  event_t                   sample_event;
  logic                     step_valid;
  logic [CHANNEL_BITS-1:0]  step_channel;
  logic signed [STEP_W-1:0] step_value;
  logic                     bursts_active;
  logic                     schedule_busy;

  fe_context #(
    .CHANNELS (CHANNELS)
  ) u_context (
    .clk           (clk),
    .rst           (rst),
    .chan_narrow   (chan_narrow),
    .preamble_len  (preamble_len),
    .preamble_seed (preamble_seed),
    .sel_valid     (sel_valid),
    .sel_channel   (sel_channel),
    .sel_time      (sel_time),
    .sel_first     (sel_first),
    .sel_first_broken (sel_first_broken),
    .sel_broken    (sel_broken),
    .sel_burst     (sel_burst),
    .step_valid    (step_valid),
    .step_channel  (step_channel),
    .step_value    (step_value),
    .event_valid   (event_valid),
    .event_out     (sample_event),
    .active        (bursts_active),
    .busy          (schedule_busy)
  );

  // interpolator
  logic               point_valid;
  logic signed [12:0] point_re;
  logic signed [12:0] point_im;
  event_t             point_event;
  logic               interpolator_busy;

  fe_farrow #(
    .CHANNELS (CHANNELS)
  ) u_farrow (
    .clk         (clk),
    .rst         (rst),
    .event_valid (event_valid),
    .event_in    (sample_event),
    .in_valid    (filtered_valid),
    .in_re       (filtered_re),
    .in_im       (filtered_im),
    .out_valid   (point_valid),
    .out_re      (point_re),
    .out_im      (point_im),
    .out_event   (point_event),
    .busy        (interpolator_busy)
  );

  // derotator
  logic derotator_busy;

  fe_nco #(
    .CHANNELS (CHANNELS)
  ) u_nco (
    .clk            (clk),
    .rst            (rst),
    .carrier_gain   (carrier_gain),
    .car_valid      (car_valid),
    .car_channel    (car_channel),
    .car_error      (car_error),
    .in_valid       (point_valid),
    .in_re          (point_re),
    .in_im          (point_im),
    .in_event       (point_event),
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
    .busy           (derotator_busy)
  );

  // timing detector
  logic detector_busy;

  fe_timing #(
    .CHANNELS (CHANNELS)
  ) u_timing (
    .clk          (clk),
    .rst          (rst),
    .timing_gain  (timing_gain),
    .in_valid     (point_valid),
    .in_re        (point_re),
    .in_im        (point_im),
    .in_event     (point_event),
    .step_valid   (step_valid),
    .step_channel (step_channel),
    .step_value   (step_value),
    .busy         (detector_busy)
  );

  assign holding = bursts_active;
  assign idle = !sel_valid && !bursts_active && !schedule_busy && !filter_busy && !interpolator_busy && !derotator_busy && !detector_busy;

endmodule
