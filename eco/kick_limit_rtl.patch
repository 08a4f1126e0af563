diff -ruN a/rtl/channel/chan_output.sv b/rtl/channel/chan_output.sv
--- a/rtl/channel/chan_output.sv
+++ b/rtl/channel/chan_output.sv
@@ -10,13 +10,15 @@
   input  logic               e5_sample,
   input  logic signed [15:0] e5_fir,
   input  logic signed [15:0] excitation,
+  input  logic [15:0]        kick_limit,
   output logic [15:0]        dac_kick,
   output logic               dac_valid,
   output logic               dac_phase,
   output logic               e7_sample,
   output logic               e8_live,
   output logic               e8_sample,
-  output logic               e8_witness
+  output logic               e8_witness,
+  output logic               limit_set
 );
 
   // CONFIGURATION PORT REGISTERS
@@ -141,6 +143,35 @@
     e8_kick <= e7_sample ? kick_limited : 16'd0;
   end
 
+  // E9 KICK LIMIT
+  // The limit acts on the kick that enters the DAC port registers, after
+  // the saturation. A negative kick k is over the limit L when ~k >= L, a
+  // positive one when k > L, so one comparison of the magnitude (less one for
+  // a negative kick) with L limits the kick and sets ERROR bit 3. KICK_LIMIT
+  // bit 15 turns the limit off.
+  logic        kick_negative;
+  logic [14:0] kick_magnitude;
+  logic        over_limit;
+  logic [14:0] lower_set;               // a lower bit of KICK_LIMIT is set
+  logic [15:0] limit_kick;
+  logic [15:0] e9_kick;
+
+  assign kick_negative  = e8_kick[15];
+  assign kick_magnitude = e8_kick[14:0] ^ {15{kick_negative}};
+  assign over_limit     = ~kick_limit[15] & ({kick_magnitude, kick_negative} > {kick_limit[14:0], 1'b0});
+
+  // -L flips every bit above the lowest one that is set
+  always_comb begin
+    lower_set[0] = 1'b0;
+    for (int i = 1; i < 15; i++) begin
+      lower_set[i] = lower_set[i-1] | kick_limit[i-1];
+    end
+  end
+
+  assign limit_kick = {kick_negative & (|kick_limit[14:0]), kick_limit[14:0] ^ ({15{kick_negative}} & lower_set)};
+  assign e9_kick    = over_limit ? limit_kick : e8_kick;
+  assign limit_set  = e8_live & over_limit;
+
   // E9 DAC PORT REGISTERS
   // A kick is held for the whole bunch period and then falls to zero unless
   // the next bunch replaces it.
@@ -153,7 +184,7 @@
       dac_phase <= 1'b0;
       kick_age  <= 2'd2;
     end else if (e8_live) begin
-      dac_kick  <= e8_kick;
+      dac_kick  <= e9_kick;
       dac_valid <= e8_sample;
       dac_phase <= 1'b1;
       kick_age  <= 2'd0;
diff -ruN a/rtl/channel/chan_regs.sv b/rtl/channel/chan_regs.sv
--- a/rtl/channel/chan_regs.sv
+++ b/rtl/channel/chan_regs.sv
@@ -17,6 +17,7 @@
   input  logic                      locked,
   input  logic [2:0]                turns,
   input  logic [2:0]                error_set,
+  input  logic                      limit_set,
   input  logic [23:0]               frequency,
   input  logic [15:0]               turn_phase,
   input  logic [55:0]               history_even,
@@ -31,6 +32,7 @@
   output logic [10:0]               turn_length,
   output logic [3:0]                phasor_shift,
   output logic [14:0]               excite_amplitude,
+  output logic [15:0]               kick_limit,
   output logic [FIR_TAPS-1:0][15:0] coef
 );
 
@@ -39,6 +41,7 @@
   localparam logic [7:0] ADDR_TURN_LENGTH = 8'h02;
   localparam logic [7:0] ADDR_PH_SHIFT    = 8'h03;
   localparam logic [7:0] ADDR_EXC_AMP     = 8'h04;
+  localparam logic [7:0] ADDR_KICK_LIMIT  = 8'h06;
   localparam logic [7:0] ADDR_COEF        = 8'h08;
   localparam logic [7:0] ADDR_FREQ_LO     = 8'h10;
   localparam logic [7:0] ADDR_FREQ_HI     = 8'h11;
@@ -88,6 +91,7 @@
   logic        turn_length_clock;
   logic        shift_clock;
   logic        amplitude_clock;
+  logic        limit_clock;
   logic [10:0] length_written;
 
   tfb_clock_gate u_turn_length_gate (
@@ -111,6 +115,13 @@
     .gclk        (amplitude_clock)
   );
 
+  tfb_clock_gate u_limit_gate (
+    .clk         (clk),
+    .enable      (bank_reset | (write_request & (addr_pin == ADDR_KICK_LIMIT))),
+    .test_enable (scan_en),
+    .gclk        (limit_clock)
+  );
+
   always_comb begin
     length_written = wdata_pin[10:0];
     if (wdata_pin[10:0] < 11'd64) begin
@@ -145,6 +156,14 @@
     end
   end
 
+  always_ff @(posedge limit_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      kick_limit <= 16'h8000;
+    end else begin
+      kick_limit <= wdata_pin;
+    end
+  end
+
   for (genvar j = 0; j < FIR_TAPS; j++) begin : g_coef
     logic        coef_clock;
     logic [15:0] coef_word;
@@ -169,16 +188,16 @@
 
   // ERROR FLAGS
   // A new error wins over a clear in the same cycle.
-  logic [2:0] error_flags;
-  logic [2:0] error_clear;
+  logic [3:0] error_flags;
+  logic [3:0] error_clear;
 
-  assign error_clear = (write_request && addr_pin == ADDR_ERROR) ? wdata_pin[2:0] : 3'd0;
+  assign error_clear = (write_request && addr_pin == ADDR_ERROR) ? wdata_pin[3:0] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      error_flags <= 3'd0;
+      error_flags <= 4'd0;
     end else begin
-      error_flags <= (error_flags & ~error_clear) | error_set;
+      error_flags <= (error_flags & ~error_clear) | {limit_set, error_set};
     end
   end
 
@@ -241,10 +260,11 @@
     read_value = 16'd0;
     case (addr_pin)
       ADDR_STATUS:      read_value = {9'd0, turns, id_pin, locked, ready};
-      ADDR_ERROR:       read_value = {13'd0, error_flags};
+      ADDR_ERROR:       read_value = {12'd0, error_flags};
       ADDR_TURN_LENGTH: read_value = {5'd0, turn_length};
       ADDR_PH_SHIFT:    read_value = {12'd0, phasor_shift};
       ADDR_EXC_AMP:     read_value = {1'b0, excite_amplitude};
+      ADDR_KICK_LIMIT:  read_value = kick_limit;
       ADDR_FREQ_LO:     read_value = frequency[15:0];
       ADDR_FREQ_HI:     read_value = {8'd0, frequency[23:16]};
       ADDR_PHASE:       read_value = turn_phase;
diff -ruN a/rtl/channel/tfb_channel.sv b/rtl/channel/tfb_channel.sv
--- a/rtl/channel/tfb_channel.sv
+++ b/rtl/channel/tfb_channel.sv
@@ -197,6 +197,8 @@
   logic e8_live;
   logic e8_sample;
   logic e8_witness;
+  logic [15:0] kick_limit;
+  logic        limit_set;
 
   chan_output u_output (
     .clk         (clk_core),
@@ -209,13 +211,15 @@
     .e5_sample   (e5_sample),
     .e5_fir      (e5_fir),
     .excitation  (excitation),
+    .kick_limit  (kick_limit),
     .dac_kick    (dac_kick),
     .dac_valid   (dac_valid),
     .dac_phase   (dac_phase),
     .e7_sample   (e7_sample),
     .e8_live     (e8_live),
     .e8_sample   (e8_sample),
-    .e8_witness  (e8_witness)
+    .e8_witness  (e8_witness),
+    .limit_set   (limit_set)
   );
 
   // DEMODULATOR AND PHASOR MEMORY
@@ -282,6 +286,7 @@
     .locked           (locked),
     .turns            (turns),
     .error_set        (error_set),
+    .limit_set        (limit_set),
     .frequency        (frequency),
     .turn_phase       (turn_phase),
     .history_even     (history_even),
@@ -296,6 +301,7 @@
     .turn_length      (turn_length),
     .phasor_shift     (phasor_shift),
     .excite_amplitude (excite_amplitude),
+    .kick_limit       (kick_limit),
     .coef             (coef)
   );
 
