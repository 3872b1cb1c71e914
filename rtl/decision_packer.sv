// Packs payload decisions into start, data and end words for the MAC.
// Decisions are registered as they arrive. Each channel assembles its own
// data word, and every word passes a staging
// register into a 15-word ring and on to the output register, 16 words in
// all. A data word takes any free place or is dropped, and then the rest of
// its burst's data is dropped too. A start or end word that finds no place is
// owed by its channel and goes in a later cycle without a decision, so every
// burst that is sent ends with its end word.
module decision_packer
  import brx_pkg::*;
#(
  parameter int CHANNELS = 4,
  localparam int CH_W = (CHANNELS > 1) ? $clog2(CHANNELS) : 1
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               dec_valid,
  input  logic [CH_W-1:0]    dec_channel,
  input  logic [5:0]         dec_bits,
  input  logic [1:0]         dec_modulation,
  input  logic               dec_first,
  input  logic               dec_last,
  input  logic [MODEM_W-1:0] dec_modem,
  input  logic [3:0]         dec_status,
  input  logic [LEN_W-1:0]   dec_granted,

  output logic               mac_dec_valid,
  output logic [31:0]        mac_dec_data,
  input  logic               mac_dec_ready,

  output logic               overflow,
  output logic               word_sent,
  output logic               idle
);

  localparam int DEPTH = 16;
  localparam int RING = DEPTH - 1;

  // The decision is registered here, at the packer's input. The equalizer
  // sends it unregistered, so its timing at this input is unchanged.
  logic               decision_valid;
  logic               decision_symbol;
  logic               decision_end;
  logic [CH_W-1:0]    decision_channel;
  logic [5:0]         decision_bits;
  logic [1:0]         decision_modulation;
  logic               decision_first;
  logic [MODEM_W-1:0] decision_modem;
  logic [3:0]         decision_status;
  logic [LEN_W-1:0]   decision_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_symbol <= 1'b0;
      decision_end <= 1'b0;
    end else begin
      decision_valid <= dec_valid;
      decision_symbol <= dec_valid && !dec_last;
      decision_end <= dec_valid && dec_last;
    end
  end

  always_ff @(posedge clk) begin
    decision_channel <= dec_channel;
    decision_bits <= dec_bits;
    decision_modulation <= dec_modulation;
    decision_first <= dec_first;
    decision_modem <= dec_modem;
    decision_status <= dec_status;
    decision_granted <= dec_granted;
  end

  // symbols a data word holds, less one
  function automatic logic [2:0] word_symbols_less_one(input logic [1:0] modulation);
    case (modulation)
      MOD_QAM64: return 3'd3;
      MOD_QAM16: return 3'd5;
      default: return 3'd7;
    endcase
  endfunction

  // place a symbol's bits at its position in the word
  function automatic logic [23:0] insert_symbol(input logic [23:0] word, input logic [2:0] position, input logic [1:0] modulation, input logic [5:0] bits);
    logic [23:0] result;
    result = word;
    // Positions are matched against constants: Yosys read the variable
    // part-select result[6*position +: 6] differently from the simulators.
    for (int slot = 0; slot < 8; slot++) begin
      if (position == 3'(slot)) begin
        case (modulation)
          MOD_QAM64: if (slot < 4) result[6*slot +: 6] = bits;
          MOD_QAM16: if (slot < 6) result[4*slot +: 4] = bits[3:0];
          default: result[2*slot +: 2] = bits[1:0];
        endcase
      end
    end
    return result;
  endfunction

  // channel state
  logic [CHANNELS-1:0] start_owed;
  logic [CHANNELS-1:0] end_owed;
  logic [CHANNELS-1:0] lost;
  logic [CHANNELS-1:0] dropping;
  logic [23:0]         assembly [CHANNELS];
  logic [2:0]          fill [CHANNELS];
  logic [1:0]          modulation [CHANNELS];
  logic [MODEM_W-1:0]  modem [CHANNELS];
  logic [LEN_W-1:0]    granted [CHANNELS];
  logic [3:0]          status [CHANNELS];
  logic [LEN_W-1:0]    delivered [CHANNELS];

  // staging register, ring and output register
  logic                staged;
  logic [31:0]         staged_word;
  logic [31:0]         ring [RING];
  logic [3:0]          ring_read;
  logic [3:0]          ring_write;
  logic [4:0]          count;
  logic                room;
  logic                pop;

  assign room = count + 5'(staged) < 5'(DEPTH);
  assign pop = mac_dec_valid && mac_dec_ready;

  // one decision beat

  logic               symbol_beat;
  logic               end_beat;
  logic               burst_lost;
  logic [2:0]         position;
  logic               word_done;
  logic               data_taken;
  logic               data_dropped;
  logic               start_taken;
  logic               beat_push;
  logic [1:0]         drops;

  assign symbol_beat = decision_symbol;
  assign end_beat = decision_end;

  // a burst that starts while its channel still owes an end word is not sent
  assign burst_lost = decision_first ? end_owed[decision_channel] : lost[decision_channel];
  assign position = decision_first ? 3'd0 : fill[decision_channel];

  // a symbol completes a word, or an end beat flushes a partial one
  assign word_done = (symbol_beat && position == word_symbols_less_one(decision_modulation)) || (end_beat && !decision_first && position != 3'd0);
  assign data_taken = word_done && !burst_lost && !dropping[decision_channel] && !start_owed[decision_channel] && room;
  assign data_dropped = word_done && !data_taken;
  assign start_taken = decision_valid && decision_first && !burst_lost && room;
  assign beat_push = start_taken || data_taken;

  always_comb begin
    drops = 2'(data_dropped);
    if (decision_valid && burst_lost) begin
      drops = 2'(decision_first) + 2'(word_done) + 2'(end_beat);
    end
  end

  // A burst that is not sent keeps counting its words but leaves the owed
  // words of the burst before it alone. Each channel assembles its word from
  // its own state, without the channel mux.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (decision_valid && decision_channel == CH_W'(c) && symbol_beat) begin
        assembly[c] <= insert_symbol((decision_first || fill[c] == 3'd0) ? 24'd0 : assembly[c], decision_first ? 3'd0 : fill[c], decision_modulation, decision_bits);
      end else if (decision_valid && decision_channel == CH_W'(c) && (decision_first || fill[c] == 3'd0)) begin
        assembly[c] <= 24'd0;
      end
    end
    if (decision_valid) begin
      fill[decision_channel] <= (word_done || end_beat) ? 3'd0 : position + 3'd1;
    end
    if (decision_valid && !burst_lost) begin
      dropping[decision_channel] <= (!decision_first && dropping[decision_channel]) || data_dropped;
      if (decision_first) begin
        modulation[decision_channel] <= decision_modulation;
        modem[decision_channel] <= decision_modem;
        granted[decision_channel] <= decision_granted;
      end
      if (end_beat) begin
        status[decision_channel] <= decision_status;
      end
    end
  end

  // Delivered symbols. Each channel adds its word's symbols ahead of the
  // decision to take it, and a data word is never taken on a first decision.
  logic [LEN_W-1:0]    delivered_sum [CHANNELS];
  logic [CHANNELS-1:0] delivered_clear;
  logic [CHANNELS-1:0] delivered_add;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      delivered_sum[c] = delivered[c] + (symbol_beat ? LEN_W'(fill[c]) + 1'b1 : LEN_W'(fill[c]));
      delivered_clear[c] = decision_valid && decision_first && decision_channel == CH_W'(c) && !end_owed[c];
      delivered_add[c] = decision_channel == CH_W'(c) && !decision_first && !lost[c] && !dropping[c] && !start_owed[c] && room
                         && ((symbol_beat && fill[c] == word_symbols_less_one(decision_modulation)) || (end_beat && fill[c] != 3'd0));
    end
  end

  // per-channel copies of a sent first decision and of data_taken
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (delivered_clear[c]) begin
        delivered[c] <= '0;
      end else if (delivered_add[c]) begin
        delivered[c] <= delivered_sum[c];
      end
    end
  end

  // owed start and end words go in cycles without a decision, start first

  logic [CHANNELS-1:0] owing;
  logic [CH_W-1:0]     owed_channel;
  logic                owed_start;
  logic                owed_push;
  logic [31:0]         owed_word;
  logic [3:0]          owed_status;

  assign owing = start_owed | end_owed;

  always_comb begin
    owed_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (owing[c]) begin
        owed_channel = CH_W'(c);
      end
    end
  end

  assign owed_start = start_owed[owed_channel];
  assign owed_push = !decision_valid && |owing && room;

  always_comb begin
    owed_status = status[owed_channel];
    owed_status[ST_OVERFLOW] = dropping[owed_channel];
  end

  assign owed_word = owed_start ? {2'b01, 3'(owed_channel), modulation[owed_channel], 1'b0, modem[owed_channel], granted[owed_channel]}
                                : {2'b11, 3'(owed_channel), 3'b000, owed_status, 4'b0000, delivered[owed_channel]};

  always_ff @(posedge clk) begin
    if (rst) begin
      start_owed <= '0;
      end_owed <= '0;
      lost <= '0;
    end else begin
      if (decision_valid) begin
        if (decision_first) begin
          lost[decision_channel] <= burst_lost && !end_beat;
          // a burst that is not sent leaves the owed start word of the
          // burst before it alone
          if (!burst_lost) begin
            start_owed[decision_channel] <= !room;
          end
        end else if (end_beat) begin
          lost[decision_channel] <= 1'b0;
        end
        if (end_beat && !burst_lost) begin
          end_owed[decision_channel] <= 1'b1;
        end
      end else if (owed_push) begin
        if (owed_start) begin
          start_owed[owed_channel] <= 1'b0;
        end else begin
          end_owed[owed_channel] <= 1'b0;
        end
      end
    end
  end

  // staging register, ring and output register; count covers ring and output

  logic ring_empty;
  logic load_output;

  assign ring_empty = count == 5'(mac_dec_valid);
  assign load_output = (!mac_dec_valid || pop) && !ring_empty;

  // The staging register is only written into the ring when a word is staged,
  // so the word is chosen by the beat alone: a first decision can only push
  // its start word, any other decision only a data word, and owed words go
  // in cycles without a decision.
  logic [31:0] start_word;
  logic [31:0] data_word;
  logic [2:0]  data_fill;
  logic [2:0]  data_fill_less_one;
  logic [23:0] data_symbols;

  // A data word is never pushed on a first decision, so its fields are taken
  // from the channel's fill alone.
  assign data_fill = fill[decision_channel];
  assign data_fill_less_one = symbol_beat ? data_fill : data_fill - 3'd1;

  logic [23:0] channel_symbols [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_symbols[c] = (fill[c] == 3'd0) ? 24'd0 : assembly[c];
      if (symbol_beat) begin
        channel_symbols[c] = insert_symbol(channel_symbols[c], fill[c], decision_modulation, decision_bits);
      end
    end
  end

  assign data_symbols = channel_symbols[decision_channel];

  assign start_word = {2'b01, 3'(decision_channel), decision_modulation, 1'b0, decision_modem, decision_granted};
  assign data_word = {2'b10, 3'(decision_channel), data_fill_less_one, data_symbols};

  always_ff @(posedge clk) begin
    if (!decision_valid) begin
      staged_word <= owed_word;
    end else if (decision_first) begin
      staged_word <= start_word;
    end else begin
      staged_word <= data_word;
    end
    if (staged) begin
      ring[ring_write] <= staged_word;
    end
    if (load_output) begin
      mac_dec_data <= ring[ring_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      count <= '0;
      mac_dec_valid <= 1'b0;
      word_sent <= 1'b0;
    end else begin
      staged <= beat_push || owed_push;
      if (staged) begin
        ring_write <= (ring_write == 4'(RING - 1)) ? '0 : ring_write + 4'd1;
      end
      if (load_output) begin
        ring_read <= (ring_read == 4'(RING - 1)) ? '0 : ring_read + 4'd1;
      end
      count <= count + 5'(staged) - 5'(pop);
      mac_dec_valid <= load_output || (mac_dec_valid && !pop);
      word_sent <= pop;
    end
  end

  // one overflow pulse for every word dropped

  logic [2:0] drop_backlog;
  logic [2:0] drop_total;

  assign drop_total = drop_backlog + 3'(drops);

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_backlog <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= drop_total != '0;
      drop_backlog <= (drop_total != '0) ? drop_total - 3'd1 : '0;
    end
  end

  assign idle = !decision_valid && count == '0 && !staged && owing == '0 && !word_sent && !overflow && drop_backlog == '0;

  // the staging register never writes into a full ring
  assert property (@(posedge clk) disable iff (rst)
    !(staged && count == 5'(DEPTH)));

endmodule
