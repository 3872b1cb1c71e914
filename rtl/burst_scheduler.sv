// Grant queue, slice time and the regional clock enables. Grants wait in an
// eight-entry queue in arrival order, and the head goes to its channel's slot
// once it is due or is dropped when it is late or invalid. Each channel keeps a
// window from its burst's mark to a safe end, which holds the regions open and
// tells which bursts a clk_adc flush breaks.
module burst_scheduler
  import brx_pkg::*;
#(
  parameter int CHANNELS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic [CHANNELS-1:0]   chan_enable,
  input  logic [CHANNELS-1:0]   chan_narrow,
  input  logic [15:0]           lead_ticks,
  input  logic [15:0]           late_ticks,
  input  logic                  grant_valid,
  input  logic [GRANT_W-1:0]    grant_desc,
  output logic                  grant_ready,
  input  logic [31:0]           ts_value,
  input  logic                  ts_tick,
  output logic [TIME_W-1:0]     now_time,
  output logic [CHANNELS-1:0]   slot_valid,
  output burst_t [CHANNELS-1:0] slot_burst,
  input  logic [CHANNELS-1:0]   slot_take,
  input  logic                  adc_flush,
  input  logic                  req_bank_clock,
  input  logic                  req_mem_clock,
  output logic                  bank_hold,
  input  logic                  bank_idle,
  input  logic                  fe_idle,
  input  logic                  fe_holding,
  input  logic                  eq_idle,
  input  logic                  mem_idle,
  output logic                  en_bank,
  output logic                  en_fe,
  output logic                  en_eq,
  output logic                  en_mem,
  output logic                  grant_late,
  output logic                  grant_accepted,
  output logic                  burst_broken
);

  localparam int QUEUE_DEPTH = 8;
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1;

  // The drain covers the 3 to 4 us from the pins to the equalizer and the
  // filter tails after the last symbol.
  localparam int DRAIN_SAMPLES = 1024;

  localparam logic [1:0] CHANNEL_IDLE = 2'd0;
  localparam logic [1:0] CHANNEL_WAITING = 2'd1;
  localparam logic [1:0] CHANNEL_RUNNING = 2'd2;
  localparam logic [1:0] CHANNEL_BROKEN = 2'd3;

  typedef struct packed {
    logic [TIME_W-1:0] start;
    logic [LEN_W-1:0]  length;
    logic [MODEM_W-1:0] modem;
    logic [2:0]        channel;
    logic [1:0]        modulation;
  } grant_t;

  // slice time
  logic [TIME_W-1:0] ts_sample;
  logic              tick_sample;
  logic [TIME_W-1:0] ts_base;
  logic [3:0]        tick_cycles;
  logic [5:0]        tick_cycles_x3;

  always_ff @(posedge clk) begin
    ts_sample <= ts_value[TIME_W-1:0];
    ts_base <= (ts_sample << 3) + (ts_sample << 1);
  end

  // The timestamp keeps running through a core reset, so the count since
  // the last tick is not reset and slice time stays right across it.
  always_ff @(posedge clk) begin
    tick_sample <= ts_tick;
    if (tick_sample) begin
      tick_cycles <= 4'd0;
    end else if (tick_cycles != 4'd13) begin
      tick_cycles <= tick_cycles + 1'b1;
    end
  end

  // three quarters of the cycles since the tick, which is 9 at the cap of 13
  assign tick_cycles_x3 = {2'b00, tick_cycles} + {1'b0, tick_cycles, 1'b0};

  always_ff @(posedge clk) begin
    now_time <= ts_base + TIME_W'(tick_cycles_x3[5:2]);
  end

  // lead and late in samples
  logic [TIME_W-1:0] lead_time;
  logic [TIME_W-1:0] late_time;

  always_ff @(posedge clk) begin
    lead_time <= (TIME_W'(lead_ticks) << 3) + (TIME_W'(lead_ticks) << 1);
    late_time <= (TIME_W'(late_ticks) << 3) + (TIME_W'(late_ticks) << 1);
  end

  // grant queue
  grant_t               queue [QUEUE_DEPTH];
  grant_t               incoming;
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   read_index;
  logic [INDEX_W:0]     queue_count;
  logic [INDEX_W:0]     queue_count_next;
  logic                 ready_reg;
  logic                 push;
  logic                 pop;
  logic                 dispatch;
  logic                 drop;

  assign grant_ready = ready_reg & ~rst;
  assign push = grant_valid & grant_ready;
  assign pop = dispatch | drop;
  assign queue_count_next = queue_count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);

  assign incoming = {grant_desc[TIME_W-1:0], grant_desc[47:32], grant_desc[55:48], grant_desc[58:56], grant_desc[60:59]};

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_index] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
      ready_reg <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      queue_count <= queue_count_next;
      ready_reg <= queue_count_next != (INDEX_W + 1)'(QUEUE_DEPTH);
    end
  end

  // The head is fetched, scaled to samples and compared over three registered
  // stages, so a new head is decided on in its fourth cycle and every pop
  // restarts them.
  grant_t            head;
  logic              head_fetched;
  logic              head_fresh;
  logic              head_checked;
  logic [TIME_W-1:0] head_time;
  logic [TIME_W-1:0] head_ahead;
  logic [TIME_W-1:0] head_mark;
  logic [TIME_W-1:0] head_end_wide;
  logic [TIME_W-1:0] head_end_narrow;
  logic [10:0]       head_end_wide_low;
  logic [13:0]       head_end_wide_high;
  logic [10:0]       head_end_narrow_low;
  logic [13:0]       head_end_narrow_high;
  logic              head_invalid;
  logic              head_due;
  logic              head_late;
  logic              head_slot_busy;
  logic [CH_W-1:0]   head_channel;

  assign head_channel = head.channel[CH_W-1:0];

  // one-hot head channel, fetched with the head, for the slot selects
  logic [CHANNELS-1:0] head_select;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_select[c] <= queue[read_index].channel[CH_W-1:0] == CH_W'(c);
    end
  end

  always_ff @(posedge clk) begin
    head <= queue[read_index];
    head_time <= (head.start << 3) + (head.start << 1);
    head_ahead <= head_time - now_time;
  end

  // window ends of the head, 40 samples a symbol on a wide channel and 80 on
  // a narrow one, from five times the length taken a cycle before
  logic [LEN_W+2:0]  head_length_x5;
  logic [TIME_W-1:0] head_span_wide;
  logic [TIME_W-1:0] head_span_narrow;

  assign head_span_wide = TIME_W'({head_length_x5, 3'd0});
  assign head_span_narrow = TIME_W'({head_length_x5, 4'd0});

  always_ff @(posedge clk) begin
    head_length_x5 <= (LEN_W+3)'({head.length, 2'd0}) + (LEN_W+3)'(head.length);
    head_mark <= head_time - TIME_W'(MARK_LEAD);
    head_end_wide_low <= 11'(head_time[9:0]) + 11'(head_span_wide[9:0]);
    head_end_wide_high <= head_time[23:10] + head_span_wide[23:10] + 14'(DRAIN_SAMPLES / 1024);
    head_end_narrow_low <= 11'(head_time[9:0]) + 11'(head_span_narrow[9:0]);
    head_end_narrow_high <= head_time[23:10] + head_span_narrow[23:10] + 14'(DRAIN_SAMPLES / 1024);
  end

  // The ends are added in two parts split at bit 10, the drain (1024) going to
  // the high part, and the carry of the low part joins the high part in the
  // cycle of the dispatch.
  assign head_end_wide = {head_end_wide_high + 14'(head_end_wide_low[10]), head_end_wide_low[9:0]};
  assign head_end_narrow = {head_end_narrow_high + 14'(head_end_narrow_low[10]), head_end_narrow_low[9:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_fetched <= 1'b0;
      head_fresh <= 1'b0;
      head_checked <= 1'b0;
      head_invalid <= 1'b0;
    end else begin
      head_fetched <= (queue_count != '0) & ~pop;
      head_fresh <= head_fetched & ~pop;
      head_checked <= head_fresh & ~pop;
      head_invalid <= (32'(head.channel) >= CHANNELS)
                    || (head.modulation == 2'd3)
                    || !enable
                    || !chan_enable[head_channel];
    end
  end

  assign head_due = $signed(head_ahead) <= $signed(lead_time);
  assign head_late = $signed(head_ahead) < $signed(late_time);
  assign head_slot_busy = |(slot_valid & head_select);
  assign drop = head_checked & (head_invalid | head_late);
  assign dispatch = head_checked & ~head_invalid & ~head_late & head_due & ~head_slot_busy;

  // slots and the window ends of their bursts
  logic [TIME_W-1:0] window_mark [CHANNELS];
  logic [TIME_W-1:0] window_end_wide [CHANNELS];
  logic [TIME_W-1:0] window_end_narrow [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : slot
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[c] <= 1'b0;
      end else if (dispatch && head_select[c]) begin
        slot_valid[c] <= 1'b1;
      end else if (slot_take[c]) begin
        slot_valid[c] <= 1'b0;
      end
    end

    // A free slot follows the head, so that its burst is in place when the
    // head is dispatched. The slot's user reads it only while it is valid.
    always_ff @(posedge clk) begin
      if (!slot_valid[c]) begin
        slot_burst[c].start <= head_time;
        slot_burst[c].length <= head.length;
        slot_burst[c].modem <= head.modem;
        slot_burst[c].modulation <= head.modulation;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch && head_select[c]) begin
        window_mark[c] <= head_mark;
        window_end_wide[c] <= head_end_wide;
        window_end_narrow[c] <= head_end_narrow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_accepted <= 1'b0;
      grant_late <= 1'b0;
    end else begin
      grant_accepted <= dispatch;
      grant_late <= drop;
    end
  end

  // Burst windows, one channel checked a cycle from the burst its slot last
  // held. A channel waits from dispatch to its mark, runs to its end, and is
  // broken when a flush finds it running. The check takes two cycles, so a
  // channel dispatched meanwhile skips one result.
  logic [1:0]          channel_state [CHANNELS];
  logic [CHANNELS-1:0] dispatched_last;
  logic [CH_W-1:0]     check_index;
  logic [CH_W-1:0]     check_channel;
  logic                check_waiting;
  logic [TIME_W-1:0]   check_target;
  logic [TIME_W-1:0]   check_since;
  logic                check_reached;
  logic                flush_seen;
  logic                flush_start;
  logic [CHANNELS-1:0] channel_busy;
  logic [CHANNELS-1:0] channel_running;
  logic [CHANNELS-1:0] broken_left;

  assign check_since = now_time - check_target;
  assign check_reached = ~check_since[TIME_W-1];
  assign flush_start = adc_flush & ~flush_seen;

  // Each channel offers its own target, and a one-hot copy of check_index
  // picks one.
  logic [CHANNELS-1:0] check_select;
  logic [CHANNELS-1:0] channel_waiting;
  logic [TIME_W-1:0]   channel_target [CHANNELS];
  logic [TIME_W-1:0]   picked_target;

  always_comb begin
    picked_target = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_waiting[c] = channel_state[c] == CHANNEL_WAITING;
      if (channel_waiting[c]) begin
        channel_target[c] = window_mark[c];
      end else if (chan_narrow[c]) begin
        channel_target[c] = window_end_narrow[c];
      end else begin
        channel_target[c] = window_end_wide[c];
      end
      picked_target = picked_target | (channel_target[c] & {TIME_W{check_select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    flush_seen <= adc_flush;
    check_channel <= check_index;
    check_waiting <= |(channel_waiting & check_select);
    check_target <= picked_target;
  end

  always_ff @(posedge clk) begin
    if (rst || check_index == CH_W'(CHANNELS - 1)) begin
      check_index <= '0;
      check_select <= CHANNELS'(1);
    end else begin
      check_index <= check_index + 1'b1;
      check_select <= check_select << 1;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : window
    logic dispatched_here;
    logic checked_here;

    assign dispatched_here = dispatch && head_select[c];
    assign checked_here = check_channel == CH_W'(c) && check_reached && !dispatched_last[c];
    assign channel_busy[c] = channel_state[c] != CHANNEL_IDLE;
    assign channel_running[c] = channel_state[c] == CHANNEL_RUNNING;

    always_ff @(posedge clk) begin
      if (rst) begin
        channel_state[c] <= CHANNEL_IDLE;
        dispatched_last[c] <= 1'b0;
      end else begin
        dispatched_last[c] <= dispatched_here;
        if (dispatched_here) begin
          if (channel_state[c] == CHANNEL_IDLE || channel_state[c] == CHANNEL_BROKEN) begin
            channel_state[c] <= CHANNEL_WAITING;
          end
        end else if (flush_start && channel_state[c] == CHANNEL_RUNNING) begin
          channel_state[c] <= CHANNEL_BROKEN;
        end else if (checked_here && check_waiting && channel_state[c] == CHANNEL_WAITING) begin
          channel_state[c] <= CHANNEL_RUNNING;
        end else if (checked_here && !check_waiting && channel_state[c] != CHANNEL_WAITING) begin
          channel_state[c] <= CHANNEL_IDLE;
        end
      end
    end
  end

  // broken bursts, one pulse each
  always_ff @(posedge clk) begin
    if (rst) begin
      broken_left <= '0;
      burst_broken <= 1'b0;
    end else begin
      broken_left <= (broken_left & (broken_left - 1'b1)) | (channel_running & {CHANNELS{flush_start}});
      burst_broken <= broken_left != '0;
    end
  end

  // Region enables. A region runs while a burst is near or in its window,
  // while it or a region that exchanges data with it is busy, and throughout
  // a reset or a flush. The bank streams for as long as it is clocked, so it
  // is first held at a frame boundary and its clock stops once it has drained.
  // A burst that the front end still holds counts as near after its window,
  // so that a burst broken by a long clk_adc reset still gets the sample that
  // ends it.
  logic burst_near;

  assign burst_near = (head_checked & ~head_invalid & head_due) | (|slot_valid) | (|channel_busy) | fe_holding;

  always_ff @(posedge clk) begin
    if (rst) begin
      en_bank <= 1'b1;
      en_fe <= 1'b1;
      en_eq <= 1'b1;
      en_mem <= 1'b1;
      bank_hold <= 1'b0;
    end else begin
      bank_hold <= ~(adc_flush | burst_near | req_bank_clock);
      en_bank <= adc_flush | burst_near | req_bank_clock | ~bank_idle;
      en_fe <= adc_flush | burst_near | ~bank_idle | ~fe_idle | ~eq_idle;
      en_eq <= adc_flush | burst_near | ~fe_idle | ~eq_idle | ~mem_idle;
      en_mem <= adc_flush | burst_near | req_mem_clock | ~eq_idle | ~mem_idle;
    end
  end

endmodule
