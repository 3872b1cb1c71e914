// facts of lms_equalizer that equalizer_miter assumes
module equalizer_facts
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
    .car_valid      (),
    .car_channel    (),
    .car_error      (),
    .tap_req_valid  (),
    .tap_req_write  (),
    .tap_req_index  (),
    .tap_req_taps   (),
    .tap_req_ready  (tap_req_ready),
    .tap_rsp_valid  (tap_rsp_valid),
    .tap_rsp_taps   (tap_rsp_taps),
    .dec_valid      (),
    .dec_channel    (),
    .dec_bits       (),
    .dec_modulation (),
    .dec_first      (),
    .dec_last       (),
    .dec_modem      (),
    .dec_status     (),
    .dec_granted    (),
    .wb_skipped     (),
    .slot_overflow  (),
    .idle           ()
  );


  // at most one waiting error a channel, and a channel with a symbol in flight is busy
  always_comb begin
    if (started) begin
      assert (u_original.pending_count <= (CH_W+1)'(CHANNELS));
      assert ((u_original.in_flight & ~u_original.busy) == '0);
    end
  end

endmodule
