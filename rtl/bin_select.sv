// Bin selector. Each enabled channel's bin is caught from the FFT output into
// a holding register and passed on one channel at a time, at most once every
// SLOT_CYCLES cycles, which is the rate the front end's matched filter takes.
// Each channel also keeps one burst from its scheduler slot and marks the
// first sample at or after start - MARK_LEAD with it. After a flush, the first
// sample of every enabled channel is flagged broken, also when it is picked
// during a later flush.
module bin_select
  import brx_pkg::*;
#(
  parameter int CHANNELS = 4,
  parameter int SLOT_CYCLES = 4,
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      flush,
  input  logic [TIME_W-1:0]         now_time,

  input  logic [CHANNELS-1:0]       chan_enable,
  input  logic [CHANNELS-1:0][4:0]  chan_bin,
  /* verilator lint_off UNUSEDSIGNAL */
  // Both widths take their bin the same way.
  input  logic [CHANNELS-1:0]       chan_narrow,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                      bin_valid,
  input  logic [4:0]                bin_index,
  input  logic [BIN_W-1:0]          bin_re,
  input  logic [BIN_W-1:0]          bin_im,
  input  logic [TIME_W-1:0]         bin_time,

  input  logic [CHANNELS-1:0]       slot_valid,
  input  burst_t [CHANNELS-1:0]     slot_burst,
  output logic [CHANNELS-1:0]       slot_take,

  output logic                      sel_valid,
  output logic [CH_W-1:0]           sel_channel,
  output logic [BIN_W-1:0]          sel_re,
  output logic [BIN_W-1:0]          sel_im,
  output logic [TIME_W-1:0]         sel_time,
  output logic                      sel_first,
  output logic                      sel_first_broken,
  output logic                      sel_broken,
  output burst_t                    sel_burst,
  output logic                      holding,
  output logic                      idle
);

  localparam int GAP_W = $clog2(SLOT_CYCLES);

  // holding registers
  logic [CHANNELS-1:0]             hold_full;
  logic [CHANNELS-1:0][BIN_W-1:0]  hold_re;
  logic [CHANNELS-1:0][BIN_W-1:0]  hold_im;
  logic [CHANNELS-1:0][TIME_W-1:0] hold_time;
  logic [CHANNELS-1:0]             catch_bin;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      catch_bin[c] = bin_valid && chan_enable[c] && (bin_index == chan_bin[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (catch_bin[c]) begin
        hold_re[c] <= bin_re;
        hold_im[c] <= bin_im;
        hold_time[c] <= bin_time;
      end
    end
  end

  // Round-robin pick, one sample per slot. The pick is worked out a cycle
  // ahead from the next state of the holding flags and registered, so the
  // wide output muxes and the channel updates start from flops.
  logic [GAP_W-1:0]    gap;
  logic [CH_W-1:0]     last_pick;
  logic                pick_valid;
  logic [CH_W-1:0]     pick;
  logic [CHANNELS-1:0] hold_full_next;
  logic [GAP_W-1:0]    gap_next;
  logic [CH_W-1:0]     last_pick_next;
  logic                pick_valid_next;
  logic [CH_W-1:0]     pick_next;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      hold_full_next[c] = catch_bin[c] || (hold_full[c] && !(pick_valid && pick == CH_W'(c)));
    end

    gap_next = gap;
    last_pick_next = last_pick;
    if (pick_valid) begin
      gap_next = GAP_W'(SLOT_CYCLES - 1);
      last_pick_next = pick;
    end else if (gap != '0) begin
      gap_next = gap - 1'b1;
    end

    pick_valid_next = 1'b0;
    pick_next = last_pick_next;
    for (int step = CHANNELS; step >= 1; step--) begin
      logic [CH_W-1:0] candidate;
      candidate = CH_W'((int'(last_pick_next) + step) % CHANNELS);
      if (hold_full_next[candidate]) begin
        pick_valid_next = 1'b1;
        pick_next = candidate;
      end
    end
    if (gap_next != '0) begin
      pick_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      last_pick <= '0;
      hold_full <= '0;
      pick_valid <= 1'b0;
      pick <= '0;
    end else begin
      gap <= gap_next;
      last_pick <= last_pick_next;
      hold_full <= hold_full_next;
      pick_valid <= pick_valid_next;
      pick <= pick_next;
    end
  end

  // pending bursts from the slots
  logic [CHANNELS-1:0]  pending;
  burst_t [CHANNELS-1:0] pending_burst;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (slot_valid[c] && !pending[c]) begin
        pending_burst[c] <= slot_burst[c];
      end
    end
  end

  // First mark. The sign of each channel's distance to its mark is
  // registered along with the held sample and the pending burst, so the
  // subtraction stays off the path through the pick. All four pairings of
  // old and new time and start are subtracted in parallel, to keep the catch
  // and take decisions off the carry chains.
  function automatic logic short_of_mark(input logic [TIME_W-1:0] sample_time, input logic [TIME_W-1:0] start);
    logic [TIME_W-1:0] distance;
    distance = sample_time - start + TIME_W'(MARK_LEAD);
    return distance[TIME_W-1];
  endfunction

  logic [CHANNELS-1:0] before_mark;
  logic                mark;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (catch_bin[c] && slot_valid[c] && !pending[c]) begin
        before_mark[c] <= short_of_mark(bin_time, slot_burst[c].start);
      end else if (catch_bin[c]) begin
        before_mark[c] <= short_of_mark(bin_time, pending_burst[c].start);
      end else if (slot_valid[c] && !pending[c]) begin
        before_mark[c] <= short_of_mark(hold_time[c], slot_burst[c].start);
      end else begin
        before_mark[c] <= short_of_mark(hold_time[c], pending_burst[c].start);
      end
    end
  end

  assign mark = pending[pick] && !before_mark[pick];

  // A pending burst whose mark time passes while the FIFO is flushed has
  // lost the samples it would be marked on, so it is marked broken.
  logic [CHANNELS-1:0] flushed;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst || (slot_valid[c] && !pending[c])) begin
        flushed[c] <= 1'b0;
      end else if (flush && pending[c] && !short_of_mark(now_time, pending_burst[c].start)) begin
        flushed[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        pending[c] <= 1'b0;
        slot_take[c] <= 1'b0;
      end else begin
        slot_take[c] <= slot_valid[c] && !pending[c];
        if (slot_valid[c] && !pending[c]) begin
          pending[c] <= 1'b1;
        end else if (pick_valid && pick == CH_W'(c) && mark) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // Broken marks. A flush in progress raises flushing for each channel
  // enabled during it, and its end turns that into broken, which the
  // channel's next pick takes. Samples picked while a flush is in progress
  // were converted before it, so they take only the mark of a flush that has
  // ended, which a later flush neither hides nor delays.
  logic [CHANNELS-1:0] flushing;
  logic [CHANNELS-1:0] broken;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        flushing[c] <= 1'b0;
        broken[c] <= 1'b0;
      end else begin
        flushing[c] <= flush && (flushing[c] || chan_enable[c]);
        broken[c] <= (broken[c] && !(pick_valid && pick == CH_W'(c))) || (!flush && flushing[c]);
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      sel_first <= 1'b0;
      sel_first_broken <= 1'b0;
      sel_broken <= 1'b0;
    end else begin
      sel_valid <= pick_valid;
      sel_first <= pick_valid && mark;
      sel_first_broken <= pick_valid && mark && flushed[pick];
      sel_broken <= pick_valid && broken[pick];
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      sel_channel <= pick;
      sel_re <= hold_re[pick];
      sel_im <= hold_im[pick];
      sel_time <= hold_time[pick];
      sel_burst <= pending_burst[pick];
    end
  end

  // a burst pending here counts as near for the regional gates, so that the
  // bank runs until it is marked
  assign holding = pending != '0;
  assign idle = !sel_valid && (hold_full == '0) && (pending == '0);

endmodule
