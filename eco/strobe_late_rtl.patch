diff -ru a/rtl/channel/chan_output.sv b/rtl/channel/chan_output.sv
--- a/rtl/channel/chan_output.sv
+++ b/rtl/channel/chan_output.sv
@@ -11,6 +11,7 @@
   input  logic signed [15:0] e5_fir,
   input  logic signed [15:0] excitation,
   input  logic [15:0]        kick_limit,
+  input  logic               strobe_late,
   output logic [15:0]        dac_kick,
   output logic               dac_valid,
   output logic               dac_phase,
@@ -181,15 +182,12 @@
     if (!rst_n) begin
       dac_kick  <= 16'd0;
       dac_valid <= 1'b0;
-      dac_phase <= 1'b0;
       kick_age  <= 2'd2;
     end else if (e8_live) begin
       dac_kick  <= e9_kick;
       dac_valid <= e8_sample;
-      dac_phase <= 1'b1;
       kick_age  <= 2'd0;
     end else begin
-      dac_phase <= 1'b0;
       if (kick_age == 2'd2) begin
         dac_kick  <= 16'd0;
         dac_valid <= 1'b0;
@@ -199,4 +197,15 @@
     end
   end
 
+  // Release 2.1: the strobe falls in the kick's first cycle (c+10), or with
+  // STROBE_LATE in its second (c+11). The kick age is 0 exactly in the cycle
+  // after a live bunch. One mux ahead of the register, for every state.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dac_phase <= 1'b0;
+    end else begin
+      dac_phase <= strobe_late ? (kick_age == 2'd0) : e8_live;
+    end
+  end
+
 endmodule
diff -ru a/rtl/channel/chan_regs.sv b/rtl/channel/chan_regs.sv
--- a/rtl/channel/chan_regs.sv
+++ b/rtl/channel/chan_regs.sv
@@ -33,6 +33,7 @@
   output logic [3:0]                phasor_shift,
   output logic [14:0]               excite_amplitude,
   output logic [15:0]               kick_limit,
+  output logic                      strobe_late,
   output logic [FIR_TAPS-1:0][15:0] coef
 );
 
@@ -41,6 +42,7 @@
   localparam logic [7:0] ADDR_TURN_LENGTH = 8'h02;
   localparam logic [7:0] ADDR_PH_SHIFT    = 8'h03;
   localparam logic [7:0] ADDR_EXC_AMP     = 8'h04;
+  localparam logic [7:0] ADDR_DAC_CTRL    = 8'h05;
   localparam logic [7:0] ADDR_KICK_LIMIT  = 8'h06;
   localparam logic [7:0] ADDR_COEF        = 8'h08;
   localparam logic [7:0] ADDR_FREQ_LO     = 8'h10;
@@ -186,6 +188,17 @@
     assign coef[j] = coef_word;
   end
 
+  // DAC_CTRL
+  // Release 2.1: bit 0 STROBE_LATE, on the ungated clock. It is loaded by a
+  // write qualified as every other register write, and holds otherwise.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      strobe_late <= 1'b0;
+    end else if (write_request && addr_pin == ADDR_DAC_CTRL) begin
+      strobe_late <= wdata_pin[0];
+    end
+  end
+
   // ERROR FLAGS
   // A new error wins over a clear in the same cycle.
   logic [3:0] error_flags;
@@ -264,6 +277,7 @@
       ADDR_TURN_LENGTH: read_value = {5'd0, turn_length};
       ADDR_PH_SHIFT:    read_value = {12'd0, phasor_shift};
       ADDR_EXC_AMP:     read_value = {1'b0, excite_amplitude};
+      ADDR_DAC_CTRL:    read_value = {15'd0, strobe_late};
       ADDR_KICK_LIMIT:  read_value = kick_limit;
       ADDR_FREQ_LO:     read_value = frequency[15:0];
       ADDR_FREQ_HI:     read_value = {8'd0, frequency[23:16]};
diff -ru a/rtl/channel/tfb_channel.sv b/rtl/channel/tfb_channel.sv
--- a/rtl/channel/tfb_channel.sv
+++ b/rtl/channel/tfb_channel.sv
@@ -198,6 +198,7 @@
   logic e8_sample;
   logic e8_witness;
   logic [15:0] kick_limit;
+  logic        strobe_late;
   logic        limit_set;
 
   chan_output u_output (
@@ -212,6 +213,7 @@
     .e5_fir      (e5_fir),
     .excitation  (excitation),
     .kick_limit  (kick_limit),
+    .strobe_late (strobe_late),
     .dac_kick    (dac_kick),
     .dac_valid   (dac_valid),
     .dac_phase   (dac_phase),
@@ -302,6 +304,7 @@
     .phasor_shift     (phasor_shift),
     .excite_amplitude (excite_amplitude),
     .kick_limit       (kick_limit),
+    .strobe_late      (strobe_late),
     .coef             (coef)
   );
 
