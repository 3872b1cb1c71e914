// Unit check of fe_timing against tests/unit/timing_cases.py
`timescale 1ns / 1ps

module timing_tb;
  import fe_pkg::*;

  localparam int CHANNELS = 4;
  localparam int SAMPLE_SPACING = 4;
  localparam int CHANNEL_SPACING = 17;
  localparam int DRAIN = 40;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #3.65 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [3:0]               timing_gain = '0;
  logic                     in_valid = 1'b0;
  logic signed [12:0]       in_re = '0;
  logic signed [12:0]       in_im = '0;
  event_t                   in_event = '0;
  logic                     step_valid;
  logic [CHANNEL_BITS-1:0]  step_channel;
  logic signed [STEP_W-1:0] step_value;
  logic                     busy;

  fe_timing #(
    .CHANNELS (CHANNELS)
  ) u_timing (
    .clk          (clk),
    .rst          (rst),
    .timing_gain  (timing_gain),
    .in_valid     (in_valid),
    .in_re        (in_re),
    .in_im        (in_im),
    .in_event     (in_event),
    .step_valid   (step_valid),
    .step_channel (step_channel),
    .step_value   (step_value),
    .busy         (busy)
  );

  typedef struct {
    int cycle;
    int gain;
    int channel;
    int kind;
    int first;
    int last;
    int timing;
    int re;
    int im;
  } record_t;

  typedef struct {
    int    cycle;
    int    channel;
    int    value;
    string tag;
  } step_t;

  typedef struct {
    int cycle;
    int gain;
  } write_t;

  record_t records [$];
  write_t  writes [$];
  step_t   expected [$];
  int      errors = 0;
  int      checked = 0;
  int      last_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("timing_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // A short file or a line that does not parse stops the check.
  initial begin
    int      file;
    int      count;
    int      number;
    string   line;
    string   tag;
    record_t record;
    step_t   step;

    file = $fopen({`CASE_DIR, "/timing_stimulus.txt"}, "r");
    if (file == 0 || $fgets(line, file) == 0 || $sscanf(line, "records %d", count) != 1) begin
      $display("timing_tb: FAIL, no stimulus");
      $fatal(1);
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d", record.cycle, record.gain, record.channel, record.kind,
                  record.first, record.last, record.timing, record.re, record.im) != 9) begin
        $display("timing_tb: FAIL, stimulus line %0d does not parse: %s", number + 1, line);
        $fatal(1);
      end
      records.push_back(record);
    end
    $fclose(file);
    if (number != count || count == 0) begin
      $display("timing_tb: FAIL, %0d of %0d interpolants read", number, count);
      $fatal(1);
    end

    file = $fopen({`CASE_DIR, "/timing_expected.txt"}, "r");
    if (file == 0 || $fgets(line, file) == 0 || $sscanf(line, "steps %d", count) != 1) begin
      $display("timing_tb: FAIL, no expected steps");
      $fatal(1);
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      number++;
      if ($sscanf(line, "%d %d %d %s", step.cycle, step.channel, step.value, tag) != 4) begin
        $display("timing_tb: FAIL, expected line %0d does not parse: %s", number + 1, line);
        $fatal(1);
      end
      step.tag = tag;
      expected.push_back(step);
    end
    $fclose(file);
    if (number != count || count == 0) begin
      $display("timing_tb: FAIL, %0d of %0d steps read", number, count);
      $fatal(1);
    end
    // timing_gain writes, each on its cycle, apart from the interpolants
    file = $fopen({`CASE_DIR, "/timing_gain.txt"}, "r");
    if (file == 0 || $fgets(line, file) == 0 || $sscanf(line, "writes %d", count) != 1) begin
      $display("timing_tb: FAIL, no gain writes");
      $fatal(1);
    end
    number = 0;
    while ($fgets(line, file) != 0) begin
      write_t write;
      number++;
      if ($sscanf(line, "%d %d", write.cycle, write.gain) != 2) begin
        $display("timing_tb: FAIL, gain line %0d does not parse: %s", number + 1, line);
        $fatal(1);
      end
      if (writes.size() != 0 && write.cycle <= writes[$].cycle) begin
        $display("timing_tb: FAIL, gain line %0d out of order", number + 1);
        $fatal(1);
      end
      writes.push_back(write);
    end
    $fclose(file);
    if (number != count || count == 0) begin
      $display("timing_tb: FAIL, %0d of %0d gain writes read", number, count);
      $fatal(1);
    end
    last_cycle = (records[$].cycle > expected[$].cycle) ? records[$].cycle : expected[$].cycle;
  end

  // interpolants and gain writes on their cycles
  //
  // Values and event stay until the next interpolant, as fe_farrow holds
  // them. The detector reads the channel again three cycles on.
  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (!rst && writes.size() != 0 && writes[0].cycle == cycle + 1) begin
      write_t write;
      write = writes.pop_front();
      timing_gain <= 4'(write.gain);
    end
    if (!rst && records.size() != 0 && records[0].cycle == cycle + 1) begin
      record_t record;
      record = records.pop_front();
      timing_gain <= 4'(record.gain);
      in_valid <= 1'b1;
      in_re <= 13'(record.re);
      in_im <= 13'(record.im);
      in_event <= '0;
      in_event.kind <= event_kind_t'(record.kind);
      in_event.channel <= CHANNEL_BITS'(record.channel);
      in_event.first <= record.first[0];
      in_event.last <= record.last[0];
      in_event.timing <= record.timing[0];
    end
  end

  // steps against the expected ones, each on its cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (expected.size() != 0 && expected[0].cycle == cycle) begin
        step_t want;
        want = expected.pop_front();
        checked++;
        if (!step_valid) begin
          fail($sformatf("%s: channel %0d: no step, expected %0d", want.tag, want.channel, want.value));
        end else if (step_channel != CHANNEL_BITS'(want.channel) || step_value != STEP_W'(want.value)) begin
          fail($sformatf("%s: channel %0d: step %0d, expected %0d on channel %0d", want.tag, step_channel,
                         step_value, want.value, want.channel));
        end
      end else if (step_valid) begin
        fail($sformatf("channel %0d: step %0d where none is expected", step_channel, step_value));
      end
    end
  end

  // spacing of the interpolants
  int last_any = -100;
  int last_channel [CHANNELS] = '{default: -100};

  always @(posedge clk) begin
    if (!rst && in_valid) begin
      if (cycle - last_any < SAMPLE_SPACING) begin
        fail($sformatf("interpolants %0d cycles apart", cycle - last_any));
      end
      if (cycle - last_channel[in_event.channel] < CHANNEL_SPACING) begin
        fail($sformatf("channel %0d: interpolants %0d cycles apart", in_event.channel,
                       cycle - last_channel[in_event.channel]));
      end
      last_any <= cycle;
      last_channel[in_event.channel] <= cycle;
    end
  end

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    wait (cycle > last_cycle + DRAIN);
    @(posedge clk);

    if (records.size() != 0) begin
      fail($sformatf("%0d interpolants not sent", records.size()));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d steps missing", expected.size()));
    end
    if (writes.size() != 0) begin
      fail($sformatf("%0d gain writes not made", writes.size()));
    end
    if (busy) begin
      fail("busy at the end");
    end

    $display("timing_tb: %0d steps checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("timing_tb: PASS");
      $finish;
    end else begin
      $display("timing_tb: FAIL");
      $fatal(1);
    end
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("timing_tb: FAIL, timed out");
    $fatal(1);
  end

endmodule
