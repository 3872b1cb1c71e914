// lms_equalizer against a mutated copy, from reset, with the same inputs
module equalizer_miter
  import brx_pkg::*;
#(
  parameter int CHANNELS = 4,
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1
) (
  input  logic                 clk,
  input  logic                 reset_request,
  input  logic [3:0]           mu_train,
  input  logic [3:0]           mu_track,
  input  logic [15:0]          wb_limit,
  input  logic [6:0]           preamble_len,
  input  logic                 sym_valid,
  input  logic [CH_W-1:0]      sym_channel,
  input  logic [SYM_W-1:0]     sym_re,
  input  logic [SYM_W-1:0]     sym_im,
  input  logic                 sym_first,
  input  logic                 sym_last,
  input  logic                 sym_broken,
  input  logic                 sym_train,
  input  logic [1:0]           sym_ref,
  input  logic [MODEM_W-1:0]   sym_modem,
  input  logic [1:0]           sym_modulation,
  input  logic [LEN_W-1:0]     sym_length,
  input  logic                 tap_req_ready,
  input  logic                 tap_rsp_valid,
  input  logic [TAPS_BITS-1:0] tap_rsp_taps
);

  typedef struct packed {
    logic                 car_valid;
    logic [CH_W-1:0]      car_channel;
    logic [SYM_W-1:0]     car_error;
    logic                 tap_req_valid;
    logic                 tap_req_write;
    logic [MODEM_W-1:0]   tap_req_index;
    logic [TAPS_BITS-1:0] tap_req_taps;
    logic                 dec_valid;
    logic                 wb_skipped;
    logic                 slot_overflow;
    logic                 idle;
  } plain_outputs;

  typedef struct packed {
    logic [CH_W-1:0]    dec_channel;
    logic [5:0]         dec_bits;
    logic [1:0]         dec_modulation;
    logic               dec_first;
    logic               dec_last;
    logic [MODEM_W-1:0] dec_modem;
    logic [3:0]         dec_status;
    logic [LEN_W-1:0]   dec_granted;
  } decision_fields;

  plain_outputs   original_plain;
  plain_outputs   mutant_plain;
  decision_fields original_decision;
  decision_fields mutant_decision;

  // reset in the first cycle
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started || reset_request;

  lms_equalizer #(
    .CHANNELS (CHANNELS)
  ) u_original (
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
    .car_valid      (original_plain.car_valid),
    .car_channel    (original_plain.car_channel),
    .car_error      (original_plain.car_error),
    .tap_req_valid  (original_plain.tap_req_valid),
    .tap_req_write  (original_plain.tap_req_write),
    .tap_req_index  (original_plain.tap_req_index),
    .tap_req_taps   (original_plain.tap_req_taps),
    .tap_req_ready  (tap_req_ready),
    .tap_rsp_valid  (tap_rsp_valid),
    .tap_rsp_taps   (tap_rsp_taps),
    .dec_valid      (original_plain.dec_valid),
    .dec_channel    (original_decision.dec_channel),
    .dec_bits       (original_decision.dec_bits),
    .dec_modulation (original_decision.dec_modulation),
    .dec_first      (original_decision.dec_first),
    .dec_last       (original_decision.dec_last),
    .dec_modem      (original_decision.dec_modem),
    .dec_status     (original_decision.dec_status),
    .dec_granted    (original_decision.dec_granted),
    .wb_skipped     (original_plain.wb_skipped),
    .slot_overflow  (original_plain.slot_overflow),
    .idle           (original_plain.idle)
  );

  lms_equalizer_mutant #(
    .CHANNELS (CHANNELS)
  ) u_mutant (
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
    .car_valid      (mutant_plain.car_valid),
    .car_channel    (mutant_plain.car_channel),
    .car_error      (mutant_plain.car_error),
    .tap_req_valid  (mutant_plain.tap_req_valid),
    .tap_req_write  (mutant_plain.tap_req_write),
    .tap_req_index  (mutant_plain.tap_req_index),
    .tap_req_taps   (mutant_plain.tap_req_taps),
    .tap_req_ready  (tap_req_ready),
    .tap_rsp_valid  (tap_rsp_valid),
    .tap_rsp_taps   (tap_rsp_taps),
    .dec_valid      (mutant_plain.dec_valid),
    .dec_channel    (mutant_decision.dec_channel),
    .dec_bits       (mutant_decision.dec_bits),
    .dec_modulation (mutant_decision.dec_modulation),
    .dec_first      (mutant_decision.dec_first),
    .dec_last       (mutant_decision.dec_last),
    .dec_modem      (mutant_decision.dec_modem),
    .dec_status     (mutant_decision.dec_status),
    .dec_granted    (mutant_decision.dec_granted),
    .wb_skipped     (mutant_plain.wb_skipped),
    .slot_overflow  (mutant_plain.slot_overflow),
    .idle           (mutant_plain.idle)
  );

  // proved on the original alone in equalizer_facts
  always_comb begin
    if (started) begin
      assume (u_original.pending_count <= (CH_W+1)'(CHANNELS));
      assume ((u_original.in_flight & ~u_original.busy) == '0);
    end
  end

  // The packer takes the decision fields only with dec_valid, so they are
  // compared only then. Every other output counts in every cycle.
  always_comb begin
    assert (original_plain == mutant_plain);
    if (original_plain.dec_valid) begin
      assert (original_decision == mutant_decision);
    end
  end

  // a burst without payload ends, so its start word is built in the end beat
  always_comb begin
    cover (original_plain.dec_valid && original_decision.dec_last && original_decision.dec_first);
  end

endmodule
