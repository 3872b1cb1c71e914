// One slice of the upstream burst receiver. Samples from the converter are
// split into 3.2 MHz bins by the filter bank and FFT, up to CHANNELS bins are
// demodulated by the shared front end, equalizer and slicer, and decisions go
// to the MAC. The trunk of clk_core feeds four regional gates and the ungated
// control logic.
module brx_slice
  import brx_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_adc,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_adc_n,

  input  logic [11:0] adc_data,
  input  logic        adc_valid,

  input  logic        mac_grant_valid,
  input  logic [63:0] mac_grant_desc,
  output logic        mac_grant_ready,
  input  logic [31:0] mac_ts_value,
  input  logic        mac_ts_tick,
  output logic        mac_dec_valid,
  output logic [31:0] mac_dec_data,
  input  logic        mac_dec_ready,

  input  logic [15:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;

  // clock roots
  logic clk_core_root;
  logic clk_axi_root;
  logic clk_adc_root;

  brx_clock_mux u_cmux_core (
    .clk_func (clk_core),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_core_root)
  );

  brx_clock_mux u_cmux_axi (
    .clk_func (clk_axi),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_axi_root)
  );

  brx_clock_mux u_cmux_adc (
    .clk_func (clk_adc),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk_out  (clk_adc_root)
  );

  // reset synchronizers
  // The clk_core reset has one copy of its last stage for each region and for
  // the two large ungated units, so that no single flop drives a tree across
  // the die. Copy 0 also clears the FIFO's write side.
  localparam int CORE_RESET_COPIES = 6;

  logic [CORE_RESET_COPIES-1:0] rst_core;
  logic                         rst_bank;
  logic                         rst_fe;
  logic                         rst_eq;
  logic                         rst_mem;
  logic                         rst_sched;
  logic                         rst_csr;
  logic                         rst_axi;
  logic                         rst_adc;

  brx_reset_sync #(
    .COPIES (CORE_RESET_COPIES)
  ) u_rsync_core (
    .clk       (clk_core_root),
    .rst_n_pin (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  assign rst_bank = rst_core[0];
  assign rst_fe = rst_core[1];
  assign rst_eq = rst_core[2];
  assign rst_mem = rst_core[3];
  assign rst_sched = rst_core[4];
  assign rst_csr = rst_core[5];

  brx_reset_sync u_rsync_axi (
    .clk       (clk_axi_root),
    .rst_n_pin (rst_axi_n),
    .scan_mode (scan_mode),
    .rst       (rst_axi)
  );

  brx_reset_sync u_rsync_adc (
    .clk       (clk_adc_root),
    .rst_n_pin (rst_adc_n),
    .scan_mode (scan_mode),
    .rst       (rst_adc)
  );

  // regional clock gates
  logic en_bank;
  logic en_fe;
  logic en_eq;
  logic en_mem;
  logic clk_bank;
  logic clk_fe;
  logic clk_eq;
  logic clk_mem;

  brx_clock_gate u_cg_bank (
    .clk_in      (clk_core_root),
    .enable      (en_bank),
    .test_enable (scan_mode),
    .clk_out     (clk_bank)
  );

  brx_clock_gate u_cg_fe (
    .clk_in      (clk_core_root),
    .enable      (en_fe),
    .test_enable (scan_mode),
    .clk_out     (clk_fe)
  );

  brx_clock_gate u_cg_eq (
    .clk_in      (clk_core_root),
    .enable      (en_eq),
    .test_enable (scan_mode),
    .clk_out     (clk_eq)
  );

  brx_clock_gate u_cg_mem (
    .clk_in      (clk_core_root),
    .enable      (en_mem),
    .test_enable (scan_mode),
    .clk_out     (clk_mem)
  );

  // configuration from the registers
  logic                          cfg_enable;
  logic [1:0]                    cfg_coef_set;
  logic [CHANNELS-1:0]           cfg_chan_enable;
  logic [CHANNELS-1:0][4:0]      cfg_chan_bin;
  logic [CHANNELS-1:0]           cfg_chan_narrow;
  logic [6:0]                    cfg_preamble_len;
  logic [6:0]                    cfg_preamble_seed;
  logic [3:0]                    cfg_timing_gain;
  logic [3:0]                    cfg_carrier_gain;
  logic [3:0]                    cfg_mu_train;
  logic [3:0]                    cfg_mu_track;
  logic [15:0]                   cfg_wb_limit;
  logic [15:0]                   cfg_lead_ticks;
  logic [15:0]                   cfg_late_ticks;

  // ADC capture and sample FIFO
  logic                pair_valid;
  logic [PAIR_W-1:0]   pair_data;
  logic                fifo_valid;
  logic [PAIR_W-1:0]   fifo_data;
  logic                fifo_ready;
  logic                adc_flush;
  logic                fifo_overrun;

  adc_capture u_adc (
    .clk        (clk_adc_root),
    .rst        (rst_adc),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .pair_valid (pair_valid),
    .pair_data  (pair_data)
  );

  sample_fifo u_fifo (
    .wr_clk      (clk_adc_root),
    .wr_rst      (rst_adc),
    .wr_valid    (pair_valid),
    .wr_data     (pair_data),
    .rd_clk      (clk_bank),
    .core_clk    (clk_core_root),
    .rd_rst      (rst_bank),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rd_ready    (fifo_ready),
    .adc_flush   (adc_flush),
    .overrun     (fifo_overrun)
  );

  // time base
  logic [TIME_W-1:0] now_time;
  logic              bank_hold;

  // filter bank
  logic [3:0]          ring_rd_en;
  logic [3:0][7:0]     ring_rd_addr;
  logic [3:0][31:0]    ring_rd_data;
  logic [3:0]          ring_wr_en;
  logic [7:0]          ring_wr_addr;
  logic [31:0]         ring_wr_data;
  logic [1:0]          coef_en;
  logic [1:0]          coef_we;
  logic [1:0][5:0]     coef_addr;
  logic [63:0]         coef_wdata;
  logic [63:0]         coef_wmask;
  logic [1:0][63:0]    coef_rdata;

  logic                cacc_req;
  logic                cacc_write;
  logic [7:0]          cacc_addr;
  logic [31:0]         cacc_wdata;
  logic [3:0]          cacc_strb;
  logic                cacc_ack;
  logic [31:0]         cacc_rdata;

  logic                br_valid;
  logic                br_first;
  logic                br_odd_frame;
  logic [BRANCH_W-1:0] br_even;
  logic [BRANCH_W-1:0] br_odd;
  logic [TIME_W-1:0]   br_time;
  logic                bank_idle;

  pfb_bank u_bank (
    .clk          (clk_bank),
    .rst          (rst_bank),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .flush        (adc_flush),
    .hold         (bank_hold),
    .now_time     (now_time),
    .coef_set     (cfg_coef_set),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .ring_wr_en   (ring_wr_en),
    .ring_wr_addr (ring_wr_addr),
    .ring_wr_data (ring_wr_data),
    .coef_en      (coef_en),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_wmask   (coef_wmask),
    .coef_rdata   (coef_rdata),
    .cacc_req     (cacc_req),
    .cacc_write   (cacc_write),
    .cacc_addr    (cacc_addr),
    .cacc_wdata   (cacc_wdata),
    .cacc_strb    (cacc_strb),
    .cacc_ack     (cacc_ack),
    .cacc_rdata   (cacc_rdata),
    .br_valid     (br_valid),
    .br_first     (br_first),
    .br_odd_frame (br_odd_frame),
    .br_even      (br_even),
    .br_odd       (br_odd),
    .br_time      (br_time),
    .idle         (bank_idle)
  );

  brx_sram_2p_256x32 u_ring0 (
    .clk     (clk_bank),
    .rd_en   (ring_rd_en[0]),
    .rd_addr (ring_rd_addr[0]),
    .rd_data (ring_rd_data[0]),
    .wr_en   (ring_wr_en[0]),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_data)
  );

  brx_sram_2p_256x32 u_ring1 (
    .clk     (clk_bank),
    .rd_en   (ring_rd_en[1]),
    .rd_addr (ring_rd_addr[1]),
    .rd_data (ring_rd_data[1]),
    .wr_en   (ring_wr_en[1]),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_data)
  );

  brx_sram_2p_256x32 u_ring2 (
    .clk     (clk_bank),
    .rd_en   (ring_rd_en[2]),
    .rd_addr (ring_rd_addr[2]),
    .rd_data (ring_rd_data[2]),
    .wr_en   (ring_wr_en[2]),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_data)
  );

  brx_sram_2p_256x32 u_ring3 (
    .clk     (clk_bank),
    .rd_en   (ring_rd_en[3]),
    .rd_addr (ring_rd_addr[3]),
    .rd_data (ring_rd_data[3]),
    .wr_en   (ring_wr_en[3]),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_data)
  );

  brx_sram_1p_64x64 u_coef0 (
    .clk   (clk_bank),
    .en    (coef_en[0]),
    .write (coef_we[0]),
    .addr  (coef_addr[0]),
    .wdata (coef_wdata),
    .wmask (coef_wmask),
    .rdata (coef_rdata[0])
  );

  brx_sram_1p_64x64 u_coef1 (
    .clk   (clk_bank),
    .en    (coef_en[1]),
    .write (coef_we[1]),
    .addr  (coef_addr[1]),
    .wdata (coef_wdata),
    .wmask (coef_wmask),
    .rdata (coef_rdata[1])
  );

  // FFT
  logic                bin_valid;
  logic [4:0]          bin_index;
  logic [BIN_W-1:0]    bin_re;
  logic [BIN_W-1:0]    bin_im;
  logic [TIME_W-1:0]   bin_time;
  logic                fft_idle;

  fft32_real u_fft (
    .clk          (clk_bank),
    .rst          (rst_bank),
    .br_valid     (br_valid),
    .br_first     (br_first),
    .br_odd_frame (br_odd_frame),
    .br_even      (br_even),
    .br_odd       (br_odd),
    .br_time      (br_time),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_time     (bin_time),
    .idle         (fft_idle)
  );

  // grant slots from the scheduler
  logic [CHANNELS-1:0]   slot_valid;
  burst_t [CHANNELS-1:0] slot_burst;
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
  logic              select_holding;

  bin_select #(
    .CHANNELS (CHANNELS)
  ) u_binsel (
    .clk          (clk_fe),
    .rst          (rst_fe),
    .flush        (adc_flush),
    .now_time     (now_time),
    .chan_enable  (cfg_chan_enable),
    .chan_bin     (cfg_chan_bin),
    .chan_narrow  (cfg_chan_narrow),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .bin_time     (bin_time),
    .slot_valid   (slot_valid),
    .slot_burst   (slot_burst),
    .slot_take    (slot_take),
    .sel_valid    (sel_valid),
    .sel_channel  (sel_channel),
    .sel_re       (sel_re),
    .sel_im       (sel_im),
    .sel_time     (sel_time),
    .sel_first    (sel_first),
    .sel_first_broken (sel_first_broken),
    .sel_broken   (sel_broken),
    .sel_burst    (sel_burst),
    .holding      (select_holding),
    .idle         (select_idle)
  );

  // front end
  logic              sym_valid;
  logic [CH_W-1:0]   sym_channel;
  logic [SYM_W-1:0]  sym_re;
  logic [SYM_W-1:0]  sym_im;
  logic              sym_first;
  logic              sym_last;
  logic              sym_broken;
  logic              sym_train;
  logic [1:0]        sym_ref;
  logic [MODEM_W-1:0] sym_modem;
  logic [1:0]        sym_modulation;
  logic [LEN_W-1:0]  sym_length;
  logic              car_valid;
  logic [CH_W-1:0]   car_channel;
  logic [SYM_W-1:0]  car_error;
  logic              frontend_idle;
  logic              frontend_holding;

  chan_frontend #(
    .CHANNELS (CHANNELS)
  ) u_fe (
    .clk            (clk_fe),
    .rst            (rst_fe),
    .chan_narrow    (cfg_chan_narrow),
    .preamble_len   (cfg_preamble_len),
    .preamble_seed  (cfg_preamble_seed),
    .timing_gain    (cfg_timing_gain),
    .carrier_gain   (cfg_carrier_gain),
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
    .holding        (frontend_holding),
    .idle           (frontend_idle)
  );

  // equalizer and slicer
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

  lms_equalizer #(
    .CHANNELS (CHANNELS)
  ) u_eq (
    .clk            (clk_eq),
    .rst            (rst_eq),
    .mu_train       (cfg_mu_train),
    .mu_track       (cfg_mu_track),
    .wb_limit       (cfg_wb_limit),
    .preamble_len   (cfg_preamble_len),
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

  logic packer_idle;
  logic dec_overflow;
  logic dec_word;

  decision_packer #(
    .CHANNELS (CHANNELS)
  ) u_pack (
    .clk            (clk_eq),
    .rst            (rst_eq),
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

  // tap store
  logic                 tacc_req;
  logic                 tacc_write;
  logic [10:0]          tacc_addr;
  logic [31:0]          tacc_wdata;
  logic [3:0]           tacc_strb;
  logic                 tacc_ack;
  logic [31:0]          tacc_rdata;
  logic                 taps_en;
  logic                 taps_we;
  logic [7:0]           taps_addr;
  logic [2:0][63:0]     taps_wdata;
  logic [2:0][63:0]     taps_wmask;
  logic [2:0][63:0]     taps_rdata;
  logic                 store_idle;

  modem_tap_store u_store (
    .clk           (clk_mem),
    .rst           (rst_mem),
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

  brx_sram_1p_256x64 u_taps0 (
    .clk   (clk_mem),
    .en    (taps_en),
    .write (taps_we),
    .addr  (taps_addr),
    .wdata (taps_wdata[0]),
    .wmask (taps_wmask[0]),
    .rdata (taps_rdata[0])
  );

  brx_sram_1p_256x64 u_taps1 (
    .clk   (clk_mem),
    .en    (taps_en),
    .write (taps_we),
    .addr  (taps_addr),
    .wdata (taps_wdata[1]),
    .wmask (taps_wmask[1]),
    .rdata (taps_rdata[1])
  );

  brx_sram_1p_256x64 u_taps2 (
    .clk   (clk_mem),
    .en    (taps_en),
    .write (taps_we),
    .addr  (taps_addr),
    .wdata (taps_wdata[2]),
    .wmask (taps_wmask[2]),
    .rdata (taps_rdata[2])
  );

  // scheduler
  logic req_bank_clock;
  logic req_mem_clock;
  logic grant_late;
  logic grant_accepted;
  logic burst_broken;

  burst_scheduler #(
    .CHANNELS (CHANNELS)
  ) u_sched (
    .clk             (clk_core_root),
    .rst             (rst_sched),
    .enable          (cfg_enable),
    .chan_enable     (cfg_chan_enable),
    .chan_narrow     (cfg_chan_narrow),
    .lead_ticks      (cfg_lead_ticks),
    .late_ticks      (cfg_late_ticks),
    .grant_valid     (mac_grant_valid),
    .grant_desc      (mac_grant_desc),
    .grant_ready     (mac_grant_ready),
    .ts_value        (mac_ts_value),
    .ts_tick         (mac_ts_tick),
    .now_time        (now_time),
    .slot_valid      (slot_valid),
    .slot_burst      (slot_burst),
    .slot_take       (slot_take),
    .adc_flush       (adc_flush),
    .req_bank_clock  (req_bank_clock),
    .req_mem_clock   (req_mem_clock),
    .bank_hold       (bank_hold),
    .bank_idle       (bank_idle & fft_idle),
    .fe_idle         (select_idle & frontend_idle),
    .fe_holding      (frontend_holding | select_holding),
    .eq_idle         (equalizer_idle & packer_idle),
    .mem_idle        (store_idle),
    .en_bank         (en_bank),
    .en_fe           (en_fe),
    .en_eq           (en_eq),
    .en_mem          (en_mem),
    .grant_late      (grant_late),
    .grant_accepted  (grant_accepted),
    .burst_broken    (burst_broken)
  );

  // registers and AXI port
  logic        creq_toggle;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic [3:0]  creq_strb;
  logic        cresp_toggle;
  logic [31:0] cresp_rdata;
  logic        cresp_error;
  logic        csr_pending;
  logic        core_in_reset;

  csr_regs #(
    .CHANNELS (CHANNELS)
  ) u_csr (
    .clk               (clk_core_root),
    .rst               (rst_csr),
    .creq_toggle       (creq_toggle),
    .creq_write        (creq_write),
    .creq_addr         (creq_addr),
    .creq_wdata        (creq_wdata),
    .creq_strb         (creq_strb),
    .cresp_toggle      (cresp_toggle),
    .cresp_rdata       (cresp_rdata),
    .cresp_error       (cresp_error),
    .pending           (csr_pending),
    .in_reset          (core_in_reset),
    .cfg_enable        (cfg_enable),
    .cfg_coef_set      (cfg_coef_set),
    .cfg_chan_enable   (cfg_chan_enable),
    .cfg_chan_bin      (cfg_chan_bin),
    .cfg_chan_narrow   (cfg_chan_narrow),
    .cfg_preamble_len  (cfg_preamble_len),
    .cfg_preamble_seed (cfg_preamble_seed),
    .cfg_timing_gain   (cfg_timing_gain),
    .cfg_carrier_gain  (cfg_carrier_gain),
    .cfg_mu_train      (cfg_mu_train),
    .cfg_mu_track      (cfg_mu_track),
    .cfg_wb_limit      (cfg_wb_limit),
    .cfg_lead_ticks    (cfg_lead_ticks),
    .cfg_late_ticks    (cfg_late_ticks),
    .req_bank_clock    (req_bank_clock),
    .req_mem_clock     (req_mem_clock),
    .bank_clock_on     (en_bank),
    .fe_clock_on       (en_fe),
    .eq_clock_on       (en_eq),
    .mem_clock_on      (en_mem),
    .cacc_req          (cacc_req),
    .cacc_write        (cacc_write),
    .cacc_addr         (cacc_addr),
    .cacc_wdata        (cacc_wdata),
    .cacc_strb         (cacc_strb),
    .cacc_ack          (cacc_ack),
    .cacc_rdata        (cacc_rdata),
    .tacc_req          (tacc_req),
    .tacc_write        (tacc_write),
    .tacc_addr         (tacc_addr),
    .tacc_wdata        (tacc_wdata),
    .tacc_strb         (tacc_strb),
    .tacc_ack          (tacc_ack),
    .tacc_rdata        (tacc_rdata),
    .snap_valid        (br_valid),
    .snap_first        (br_first),
    .snap_even         (br_even),
    .snap_odd          (br_odd),
    .ev_grant_accepted (grant_accepted),
    .ev_grant_late     (grant_late),
    .ev_burst_broken   (burst_broken),
    .ev_wb_skipped     (wb_skipped),
    .ev_slot_overflow  (slot_overflow),
    .ev_dec_overflow   (dec_overflow),
    .ev_dec_word       (dec_word),
    .ev_fifo_overrun   (fifo_overrun)
  );

  axi_lite_port u_axi (
    .clk           (clk_axi_root),
    .rst           (rst_axi),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .creq_toggle   (creq_toggle),
    .creq_write    (creq_write),
    .creq_addr     (creq_addr),
    .creq_wdata    (creq_wdata),
    .creq_strb     (creq_strb),
    .cresp_toggle  (cresp_toggle),
    .cresp_rdata   (cresp_rdata),
    .cresp_error   (cresp_error),
    .csr_pending   (csr_pending),
    .core_in_reset (core_in_reset)
  );

  // scan outputs are constant in func; the flow stitches the chains ahead of these gates
  brx_scan_out_gate u_scan_gate (
    .chain_tail (scan_in),
    .scan_mode  (scan_mode),
    .scan_out   (scan_out)
  );

endmodule
