--- a/rtl/brx_slice.sv
+++ b/rtl/brx_slice.sv
@@ -433,6 +433,7 @@
   logic [CH_W-1:0]   car_channel;
   logic [SYM_W-1:0]  car_error;
   logic              frontend_idle;
+  logic              frontend_holding;
 
   chan_frontend #(
     .CHANNELS (CHANNELS)
@@ -467,6 +468,7 @@
     .sym_modem      (sym_modem),
     .sym_modulation (sym_modulation),
     .sym_length     (sym_length),
+    .holding        (frontend_holding),
     .idle           (frontend_idle)
   );
 
@@ -666,6 +668,7 @@
     .bank_hold       (bank_hold),
     .bank_idle       (bank_idle & fft_idle),
     .fe_idle         (select_idle & frontend_idle),
+    .fe_holding      (frontend_holding),
     .eq_idle         (equalizer_idle & packer_idle),
     .mem_idle        (store_idle),
     .en_bank         (en_bank),
--- a/rtl/burst_scheduler.sv
+++ b/rtl/burst_scheduler.sv
@@ -30,6 +30,7 @@
   output logic                  bank_hold,
   input  logic                  bank_idle,
   input  logic                  fe_idle,
+  input  logic                  fe_holding,
   input  logic                  eq_idle,
   input  logic                  mem_idle,
   output logic                  en_bank,
@@ -383,9 +384,12 @@
   // while it or a region that exchanges data with it is busy, and throughout
   // a reset or a flush. The bank streams for as long as it is clocked, so it
   // is first held at a frame boundary and its clock stops once it has drained.
+  // A burst that the front end still holds counts as near after its window,
+  // so that a burst broken by a long clk_adc reset still gets the sample that
+  // ends it.
   logic burst_near;
 
-  assign burst_near = (head_checked & ~head_invalid & head_due) | (|slot_valid) | (|channel_busy);
+  assign burst_near = (head_checked & ~head_invalid & head_due) | (|slot_valid) | (|channel_busy) | fe_holding;
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/chan_frontend.sv
+++ b/rtl/chan_frontend.sv
@@ -46,6 +46,7 @@
   output logic [MODEM_W-1:0]        sym_modem,
   output logic [1:0]                sym_modulation,
   output logic [LEN_W-1:0]          sym_length,
+  output logic                      holding,
   output logic                      idle
 );
 
@@ -177,6 +178,7 @@
     .busy         (detector_busy)
   );
 
+  assign holding = bursts_active;
   assign idle = !sel_valid && !bursts_active && !schedule_busy && !filter_busy && !interpolator_busy && !derotator_busy && !detector_busy;
 
 endmodule
--- a/rtl/fe_timing.sv
+++ b/rtl/fe_timing.sv
@@ -1,10 +1,15 @@
 // Gardner timing detector. Each channel keeps its last on-time and its last
 // mid-symbol interpolant. After an on-time interpolant the error
 // Re{(y_k - y_k-1) conj(y_k-1/2)} is formed with both parts at once, each
-// product over two cycles, and the step -(error >> (10 + timing_gain)) goes
-// back to the schedule four cycles after the interpolant. Interpolants are
-// taken before derotation, since the error does not depend on a phase common
-// to all three.
+// product over two cycles, and the step -(error >> (10 + timing_gain)),
+// rounded, goes back to the schedule six cycles after the interpolant.
+// Interpolants are taken before derotation, since the error does not depend
+// on a phase common to all three.
+//
+// Each channel also keeps its slip: the sum of the steps of its burst so far,
+// cleared at the burst's first on-time interpolant. A step that would take
+// the slip past SLIP_LIMIT (16 samples either way) is cut to reach the limit,
+// so a burst's instants never move more than 16 samples from the grant.
 module fe_timing
   import fe_pkg::*;
 #(
@@ -33,6 +38,9 @@
   localparam int PRODUCT_W = 2 * IN_W + 1;
   localparam int ERROR_W = PRODUCT_W + 1;
   localparam int STEP_MAX = 2 ** (STEP_W - 1) - 1;
+  // slip limit in 1/256 sample: 16 samples
+  localparam int SLIP_W = 14;
+  localparam int SLIP_LIMIT = 16 * 256;
 
   logic signed [IN_W-1:0] last_re [CHANNELS];
   logic signed [IN_W-1:0] last_im [CHANNELS];
@@ -41,7 +49,7 @@
 
   logic [CH_W-1:0] channel;
   logic            start;
-  logic [2:0]      stage;
+  logic [4:0]      stage;
 
   assign channel = CH_W'(in_event.channel);
   assign start = in_valid && in_event.kind == EVENT_ON && in_event.timing;
@@ -50,7 +58,7 @@
     if (rst) begin
       stage <= '0;
     end else begin
-      stage <= {stage[1:0], start};
+      stage <= {stage[3:0], start};
     end
   end
 
@@ -110,30 +118,94 @@
     end
   end
 
-  // step, limited to less than four samples so that events stay in order
-  logic signed [ERROR_W-1:0] error;
-  logic signed [ERROR_W-1:0] shifted;
+  // step, rounded and limited to less than four samples so that events stay
+  // in order, and to the room left between the channel's slip and the slip
+  // limit on its side
+  //
+  // The step is -floor((e + h) / 2^k) with k = 10 + timing_gain and the
+  // rounding half h = 2^(k-1), which equals floor((h - 1 - e) / 2^k). The
+  // cycle after the products forms h - 1 - e and takes the channel's slip,
+  // the next one shifts and works out the room on each side, and the last
+  // one only compares and selects.
+  logic signed [SLIP_W-1:0] slip [CHANNELS];
+
+  logic signed [ERROR_W-1:0]  half;
+  logic signed [ERROR_W-1:0]  turned;
+  logic [3:0]                 turned_gain;
+  logic [CHANNEL_BITS-1:0]    turned_channel;
+  logic signed [SLIP_W-1:0]   turned_slip;
 
-  assign error = ERROR_W'(product_re) + ERROR_W'(product_im);
-  assign shifted = error >>> (5'(timing_gain) + 5'd10);
+  assign half = ERROR_W'(1) <<< (5'(timing_gain) + 5'd9);
+
+  always_ff @(posedge clk) begin
+    if (stage[2]) begin
+      turned <= half - ERROR_W'(1) - ERROR_W'(product_re) - ERROR_W'(product_im);
+      turned_gain <= timing_gain;
+      turned_channel <= in_event.channel;
+      turned_slip <= slip[CH_W'(in_event.channel)];
+    end
+  end
+
+  logic signed [ERROR_W-11:0] coarse;
+  logic signed [SLIP_W:0]     room_up;
+  logic signed [SLIP_W:0]     room_down;
+  logic signed [ERROR_W-11:0] shifted;
+  logic [CHANNEL_BITS-1:0]    shifted_channel;
+  logic signed [STEP_W-1:0]   upper;
+  logic signed [STEP_W-1:0]   lower;
+
+  assign coarse = turned[ERROR_W-1:10];
+  assign room_up = (SLIP_W+1)'(SLIP_LIMIT) - (SLIP_W+1)'(turned_slip);
+  assign room_down = -(SLIP_W+1)'(SLIP_LIMIT) - (SLIP_W+1)'(turned_slip);
+
+  always_ff @(posedge clk) begin
+    if (stage[3]) begin
+      shifted <= coarse >>> turned_gain;
+      shifted_channel <= turned_channel;
+      upper <= (room_up < (SLIP_W+1)'(STEP_MAX)) ? STEP_W'(room_up) : STEP_W'(STEP_MAX);
+      lower <= (room_down > -(SLIP_W+1)'(STEP_MAX)) ? STEP_W'(room_down) : STEP_W'(-STEP_MAX);
+    end
+  end
+
+  logic signed [STEP_W-1:0]   step_next;
+
+  always_comb begin
+    if (shifted > (ERROR_W-10)'(upper)) begin
+      step_next = upper;
+    end else if (shifted < (ERROR_W-10)'(lower)) begin
+      step_next = lower;
+    end else begin
+      step_next = STEP_W'(shifted);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       step_valid <= 1'b0;
     end else begin
-      step_valid <= stage[2];
+      step_valid <= stage[4];
     end
   end
 
   always_ff @(posedge clk) begin
-    if (stage[2]) begin
-      step_channel <= in_event.channel;
-      if (shifted > ERROR_W'(STEP_MAX)) begin
-        step_value <= STEP_W'(-STEP_MAX);
-      end else if (shifted < -ERROR_W'(STEP_MAX)) begin
-        step_value <= STEP_W'(STEP_MAX);
-      end else begin
-        step_value <= STEP_W'(-shifted);
+    if (stage[4]) begin
+      step_channel <= shifted_channel;
+      step_value <= step_next;
+    end
+  end
+
+  // A burst's first on-time interpolant clears its channel's slip, and each
+  // step is added to it in the cycle after it goes back. No step of the
+  // channel is in flight at the clear, because a burst's last symbol takes
+  // none.
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (rst) begin
+        slip[c] <= '0;
+      end else if (in_valid && channel == CH_W'(c) && in_event.kind == EVENT_ON && in_event.first) begin
+        slip[c] <= '0;
+      end else if (step_valid && CH_W'(step_channel) == CH_W'(c)) begin
+        slip[c] <= slip[c] + SLIP_W'(step_value);
       end
     end
   end
