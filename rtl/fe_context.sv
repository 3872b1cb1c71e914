// Symbol schedule of every channel. Each channel has a current burst and a
// short queue of marked bursts behind it. A burst's countdown holds the time
// from the newest bin sample to its next interpolation instant, in 1/256 ADC
// sample; every sample takes 16 samples off it, and when less than one bin
// sample is left the sample carries an on-time or mid-symbol event with the
// fraction mu. The Gardner step of a symbol is added before the next on-time
// instant. Every sample leaves one event record, two cycles after it arrived.
module fe_context
  import brx_pkg::*;
  import brx_rrc_pkg::*;
  import fe_pkg::*;
#(
  parameter int CHANNELS = 4,
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [CHANNELS-1:0]      chan_narrow,
  input  logic [6:0]               preamble_len,
  input  logic [6:0]               preamble_seed,

  input  logic                     sel_valid,
  input  logic [CH_W-1:0]          sel_channel,
  input  logic [TIME_W-1:0]        sel_time,
  input  logic                     sel_first,
  input  logic                     sel_first_broken,
  input  logic                     sel_broken,
  input  burst_t                   sel_burst,

  input  logic                     step_valid,
  input  logic [CHANNEL_BITS-1:0]  step_channel,
  input  logic signed [STEP_W-1:0] step_value,

  output logic                     event_valid,
  output event_t                   event_out,

  output logic                     active,
  output logic                     busy
);

  localparam int COUNT_W = 21;
  localparam int SAMPLE_STEP = 16 * 256;
  localparam int HALF_WIDE = 20 * 256;
  localparam int HALF_NARROW = 40 * 256;

  // From a burst's start to its first instant in frame time: the bank's 63.5
  // samples, the RRC's 8 per tap beyond the first, and 32 because the
  // interpolant lies between the third and second newest bin samples. The
  // extra 2/256 makes the truncation of the countdown to mu round instead.
  localparam int LEAD = 63 + 8 * (RRC_TAPS - 1) + 32;
  localparam int LEAD_FRACTION = 128 + 2;
  localparam int MU_SHIFT = 2;
  localparam int EARLIEST = -1024;

  // A burst is marked MARK_LEAD samples before its start and leaves the
  // schedule with its last instant, LEAD samples after its last symbol. At the
  // interface's closest grants (one symbol and a guard of five, 240 samples on
  // a wide channel) up to four bursts are marked behind the current one.
  localparam int GRANT_SPACING = 6 * 40;
  localparam int QUEUE_DEPTH = (MARK_LEAD + LEAD) / GRANT_SPACING;
  localparam int WHOLE_W = COUNT_W - 8;

  typedef logic signed [COUNT_W-1:0] count_t;
  typedef logic signed [WHOLE_W-1:0] whole_t;

  // A queued burst keeps its countdown in whole samples, because the
  // fraction of a marked burst is always LEAD_FRACTION. A flush breaks the
  // queued bursts with the current one; each broken entry leaves its broken
  // event on one of the channel's next samples, oldest first.
  typedef struct packed {
    logic               broken;
    whole_t             count;
    logic [LEN_W-1:0]   length;
    logic [MODEM_W-1:0] modem;
    logic [1:0]         modulation;
  } entry_t;

  // channel contexts
  logic [CHANNELS-1:0]              current;
  logic [CHANNELS-1:0]              started;
  logic [CHANNELS-1:0]              on_next;
  count_t                           current_count [CHANNELS];
  logic [CHANNELS-1:0][LEN_W-1:0]   remaining;
  logic [CHANNELS-1:0][6:0]         train_left;
  logic [CHANNELS-1:0][6:0]         prbs;
  logic [CHANNELS-1:0][MODEM_W-1:0] modem;
  logic [CHANNELS-1:0][1:0]         modulation;

  // queued bursts, oldest first
  logic [CHANNELS-1:0][QUEUE_DEPTH-1:0] queued;
  entry_t                               queue [CHANNELS][QUEUE_DEPTH];

  logic [CHANNELS-1:0]              step_ready;
  logic signed [STEP_W-1:0]         step [CHANNELS];

  // A burst marked or taken over with its first instant already behind the
  // sample (a negative countdown) is broken on the channel's next sample
  // instead of running late. On time, a mark finds that instant about 990
  // samples ahead.
  logic [CHANNELS-1:0]              late;

  // Countdowns as the channel's next sample will leave them, worked out
  // ahead in every cycle so that the first stage only selects. A context
  // changes only in the second stage of its own sample, and samples come at
  // least four cycles apart, so these are up to date when the next sample
  // reads them. A Gardner step written in the cycle before is taken from the
  // timing loop's port directly.
  count_t current_ahead [CHANNELS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      count_t current_less;
      count_t current_stepped;
      count_t current_written;
      current_less = current_count[c] - count_t'(SAMPLE_STEP);
      current_stepped = current_less + count_t'(step[c]);
      current_written = current_less + count_t'(step_value);
      if (step_valid && step_channel == CHANNEL_BITS'(c) && on_next[c]) begin
        current_ahead[c] <= current_written;
      end else if (step_ready[c] && on_next[c]) begin
        current_ahead[c] <= current_stepped;
      end else begin
        current_ahead[c] <= current_less;
      end
    end
  end

  // first stage: countdowns and the new burst's start
  logic signed [TIME_W:0] distance;
  count_t                 start_count;
  logic                   apply;
  count_t                 current_next;

  always_comb begin
    distance = (TIME_W+1)'($signed(sel_burst.start - sel_time)) + (TIME_W+1)'(LEAD);
    if (distance < (TIME_W+1)'(EARLIEST)) begin
      distance = (TIME_W+1)'(EARLIEST);
    end
    start_count = count_t'({distance, 8'(LEAD_FRACTION)});

    apply = step_ready[sel_channel] && on_next[sel_channel];
    current_next = current_ahead[sel_channel];
  end

  // the sample's decisions, taken here for the second stage
  logic                cut_next;
  logic                due_next;
  logic                finish_next;
  logic                keep_next;
  logic [CHANNELS-1:0] start_next;
  logic [CHANNELS-1:0] requeue_next;
  logic [CHANNELS-1:0] drain_next;
  logic [CHANNELS-1:0] push_next;
  logic [CHANNELS-1:0] advance_next;

  // A burst that ends while others wait hands over to the oldest, and a burst
  // marked on that same sample joins the queue behind them. The current
  // burst is cut on a broken sample and on the sample after it started too
  // late. A channel with no current burst takes over its oldest queued burst,
  // or, if that one is broken, sends its broken event and drops it. A mark
  // starts a burst at once only on a channel with nothing current or queued,
  // and a burst marked broken always joins the queue.
  always_comb begin
    cut_next = sel_broken || late[sel_channel];
    due_next = current[sel_channel] && !cut_next && (current_next < count_t'(SAMPLE_STEP));
    finish_next = due_next && on_next[sel_channel] && (remaining[sel_channel] <= LEN_W'(1));
    keep_next = current[sel_channel] && !cut_next && !finish_next;
    for (int c = 0; c < CHANNELS; c++) begin
      logic this_channel;
      this_channel = sel_valid && sel_channel == CH_W'(c);
      requeue_next[c] = this_channel && !keep_next && !sel_broken && queued[c][0] && !queue[c][0].broken;
      drain_next[c] = this_channel && !current[c] && queued[c][0] && queue[c][0].broken;
      start_next[c] = this_channel && sel_first && !sel_first_broken && !keep_next && !queued[c][0];
      push_next[c] = this_channel && sel_first && !start_next[c];
      advance_next[c] = this_channel && !start_next[c] && !requeue_next[c] && due_next;
    end
  end

  logic               staged_valid;
  logic [CHANNELS-1:0] staged_select;
  logic [CH_W-1:0]    staged_channel;
  logic               staged_broken;
  logic               staged_first_broken;
  logic               staged_cut;
  logic               staged_apply;
  logic               due;
  logic               finish;
  logic               keep_current;
  logic [CHANNELS-1:0] staged_start;
  logic [CHANNELS-1:0] staged_requeue;
  logic [CHANNELS-1:0] staged_drain;
  logic [CHANNELS-1:0] staged_push;
  logic [CHANNELS-1:0] staged_advance;
  whole_t             staged_start_count;
  count_t             staged_current_count;
  logic [LEN_W-1:0]   staged_length;
  logic [MODEM_W-1:0] staged_modem;
  logic [1:0]         staged_modulation;

  // The channel's context is read here rather than in the second stage, so
  // that the second stage works from flops alone.
  logic               context_current;
  logic               context_started;
  logic               context_on_next;
  logic               context_training;
  logic [LEN_W-1:0]   context_remaining;
  logic [6:0]         context_train_left;
  logic [6:0]         context_prbs;
  logic [MODEM_W-1:0] context_modem;
  logic [1:0]         context_modulation;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
      staged_select <= '0;
      staged_start <= '0;
      staged_requeue <= '0;
      staged_drain <= '0;
      staged_push <= '0;
      staged_advance <= '0;
    end else begin
      staged_valid <= sel_valid;
      for (int c = 0; c < CHANNELS; c++) begin
        staged_select[c] <= sel_valid && sel_channel == CH_W'(c);
      end
      staged_start <= start_next;
      staged_requeue <= requeue_next;
      staged_drain <= drain_next;
      staged_push <= push_next;
      staged_advance <= advance_next;
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      context_current <= current[sel_channel];
      context_started <= started[sel_channel];
      context_on_next <= on_next[sel_channel];
      context_training <= train_left[sel_channel] != '0;
      context_remaining <= remaining[sel_channel];
      context_train_left <= train_left[sel_channel];
      context_prbs <= prbs[sel_channel];
      context_modem <= modem[sel_channel];
      context_modulation <= modulation[sel_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (sel_valid) begin
      staged_channel <= sel_channel;
      staged_broken <= sel_broken;
      staged_first_broken <= sel_first_broken;
      staged_cut <= cut_next;
      staged_apply <= apply;
      due <= due_next;
      finish <= finish_next;
      keep_current <= keep_next;
      staged_start_count <= start_count[COUNT_W-1:8];
      staged_current_count <= current_next;
      staged_length <= sel_burst.length;
      staged_modem <= sel_burst.modem;
      staged_modulation <= sel_burst.modulation;
    end
  end

  // second stage: events and context updates
  event_t event_new;
  count_t advanced_count;
  logic   bit_i;
  logic   bit_q;

  assign advanced_count = staged_current_count + count_t'(chan_narrow[staged_channel] ? HALF_NARROW : HALF_WIDE);
  assign bit_i = context_prbs[6] ^ context_prbs[5];
  assign bit_q = context_prbs[5] ^ context_prbs[4];

  entry_t drained;

  assign drained = queue[staged_channel][0];

  always_comb begin
    event_new = '0;
    event_new.channel = CHANNEL_BITS'(staged_channel);
    event_new.modem = context_modem;
    event_new.modulation = context_modulation;
    if (!context_started) begin
      event_new.length = context_remaining;
    end
    if (staged_cut && context_current) begin
      event_new.kind = EVENT_BROKEN;
      event_new.first = !context_started;
      event_new.last = 1'b1;
    end else if (staged_drain != '0) begin
      event_new.kind = EVENT_BROKEN;
      event_new.first = 1'b1;
      event_new.last = 1'b1;
      event_new.length = drained.length;
      event_new.modem = drained.modem;
      event_new.modulation = drained.modulation;
    end else if (due) begin
      event_new.kind = EVENT_MID;
      event_new.mu = staged_current_count[COUNT_W-1] ? '0 : staged_current_count[MU_SHIFT +: MU_W];
      if (context_on_next) begin
        event_new.kind = EVENT_ON;
        event_new.timing = context_started && !finish;
        event_new.first = !context_started;
        event_new.last = finish;
        event_new.train = context_training;
        if (context_training) begin
          event_new.ref_index = {bit_i, bit_q};
        end
      end
    end
  end

  // Queue after this sample. The entries move up one place when the oldest
  // becomes current or is drained, every countdown loses a sample's step, and
  // a new burst takes the first free place. A broken sample marks every
  // entry broken, and a new one is broken if it was marked broken. A mark that finds the queue full is
  // dropped, which only grants closer than the interface allows can cause.
  logic [CHANNELS-1:0][QUEUE_DEPTH-1:0] queued_after;
  entry_t                               queue_after [CHANNELS][QUEUE_DEPTH];
  whole_t                               head_count [CHANNELS];

  function automatic whole_t less_step(input whole_t count);
    whole_t less;
    less = count - whole_t'(SAMPLE_STEP / 256);
    if (less < whole_t'(EARLIEST)) begin
      less = whole_t'(EARLIEST);
    end
    return less;
  endfunction

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [QUEUE_DEPTH-1:0] moved;
      logic [QUEUE_DEPTH-1:0] taken_before;
      entry_t                 shifted [QUEUE_DEPTH];

      moved = queued[c];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        shifted[i] = queue[c][i];
      end
      if (staged_requeue[c] || staged_drain[c]) begin
        moved = {1'b0, queued[c][QUEUE_DEPTH-1:1]};
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          shifted[i] = queue[c][i + 1];
        end
      end
      taken_before = {moved[QUEUE_DEPTH-2:0], 1'b1};

      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_after[c][i] = shifted[i];
        queue_after[c][i].count = less_step(shifted[i].count);
        queue_after[c][i].broken = shifted[i].broken || staged_broken;
        if (staged_push[c] && !moved[i] && taken_before[i]) begin
          queue_after[c][i].broken = staged_first_broken;
          queue_after[c][i].count = staged_start_count;
          queue_after[c][i].length = staged_length;
          queue_after[c][i].modem = staged_modem;
          queue_after[c][i].modulation = staged_modulation;
        end
        queued_after[c][i] = moved[i] || (staged_push[c] && taken_before[i]);
      end

      head_count[c] = less_step(queue[c][0].count);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        current[c] <= 1'b0;
        queued[c] <= '0;
        late[c] <= 1'b0;
      end else if (staged_select[c]) begin
        current[c] <= staged_start[c] || staged_requeue[c] || keep_current;
        queued[c] <= queued_after[c];
        late[c] <= (staged_start[c] && staged_start_count[WHOLE_W-1])
                   || (staged_requeue[c] && head_count[c][WHOLE_W-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (staged_select[c]) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue[c][i] <= queue_after[c][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (staged_select[c]) begin
        if (staged_start[c]) begin
          started[c] <= 1'b0;
          on_next[c] <= 1'b1;
          current_count[c] <= {staged_start_count, 8'(LEAD_FRACTION)};
          remaining[c] <= staged_length;
          train_left[c] <= preamble_len;
          prbs[c] <= preamble_seed;
          modem[c] <= staged_modem;
          modulation[c] <= staged_modulation;
        end else if (staged_requeue[c]) begin
          started[c] <= 1'b0;
          on_next[c] <= 1'b1;
          current_count[c] <= {head_count[c], 8'(LEAD_FRACTION)};
          remaining[c] <= queue[c][0].length;
          train_left[c] <= preamble_len;
          prbs[c] <= preamble_seed;
          modem[c] <= queue[c][0].modem;
          modulation[c] <= queue[c][0].modulation;
        end else if (staged_advance[c]) begin
          on_next[c] <= !context_on_next;
          current_count[c] <= advanced_count;
          if (context_on_next) begin
            started[c] <= 1'b1;
            remaining[c] <= context_remaining - 1'b1;
            if (context_training) begin
              train_left[c] <= context_train_left - 1'b1;
              prbs[c] <= {context_prbs[4:0], bit_i, bit_q};
            end
          end
        end else begin
          current_count[c] <= staged_current_count;
        end
      end
    end
  end

  // Gardner steps, written by the timing loop and taken before the next on-time instant
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst) begin
        step_ready[c] <= 1'b0;
      end else if (step_valid && step_channel == CHANNEL_BITS'(c)) begin
        step_ready[c] <= 1'b1;
      end else if (staged_select[c] && (staged_apply || staged_start[c] || staged_requeue[c])) begin
        step_ready[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (step_valid && step_channel == CHANNEL_BITS'(c)) begin
        step[c] <= step_value;
      end
    end
  end

  // event record
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= staged_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      event_out <= event_new;
    end
  end

  assign active = (current != '0) || (queued != '0);
  assign busy = staged_valid || event_valid;

endmodule
