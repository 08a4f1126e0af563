// Scan shift through all 20 chains of the tfb_core netlist, with each chain's length measured at its output.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 20;
  localparam int FLUSH   = 2000;    // longer than any chain
  localparam int PATTERN = 2000;
  localparam int CYCLES  = FLUSH + PATTERN;
  localparam real PERIOD = 40.0;

  // Both clocks run at the shift rate, in step.
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] dac_kick [4];
  logic        dac_valid [4];
  logic        dac_phase [4];

  tfb_core dut (
    .clk_core      (clk),
    .clk_fabric    (clk),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .adc0_data     (14'd0),
    .adc0_valid    (1'b0),
    .adc0_turn     (1'b0),
    .adc0_phase    (1'b0),
    .adc1_data     (14'd0),
    .adc1_valid    (1'b0),
    .adc1_turn     (1'b0),
    .adc1_phase    (1'b0),
    .adc2_data     (14'd0),
    .adc2_valid    (1'b0),
    .adc2_turn     (1'b0),
    .adc2_phase    (1'b0),
    .adc3_data     (14'd0),
    .adc3_valid    (1'b0),
    .adc3_turn     (1'b0),
    .adc3_phase    (1'b0),
    .dac0_kick     (dac_kick[0]),
    .dac0_valid    (dac_valid[0]),
    .dac0_phase    (dac_phase[0]),
    .dac1_kick     (dac_kick[1]),
    .dac1_valid    (dac_valid[1]),
    .dac1_phase    (dac_phase[1]),
    .dac2_kick     (dac_kick[2]),
    .dac2_valid    (dac_valid[2]),
    .dac2_phase    (dac_phase[2]),
    .dac3_kick     (dac_kick[3]),
    .dac3_valid    (dac_valid[3]),
    .dac3_phase    (dac_phase[3]),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STIMULUS AND RECORD
  // Zeros first, to flush the random start state, then a random pattern
  // that begins with a one, so that the first one out gives the length.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle < FLUSH)
        sent[cycle] = '0;
      else if (cycle == FLUSH)
        sent[cycle] = '1;
      else
        sent[cycle] = CHAINS'($urandom);
    end

    // Input changes and output samples fall on the falling edge, half a
    // cycle from the shifting edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = sent[cycle];
      #(PERIOD / 2);
      seen[cycle] = scan_out;
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // LENGTHS
  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int compared = 0;
      int wrong = 0;
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== 1'b0) begin
          length = cycle - FLUSH;
          break;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d FAIL no bit of the pattern came out", chain);
        failures++;
        continue;
      end
      for (int cycle = FLUSH + length; cycle < CYCLES; cycle++) begin
        compared++;
        if (seen[cycle][chain] !== sent[cycle - length][chain])
          wrong++;
      end
      if (wrong != 0 || compared < PATTERN / 2) begin
        $display("CHAIN %0d FAIL length %0d, %0d of %0d bits wrong", chain, length, wrong, compared);
        failures++;
      end else begin
        $display("CHAIN %0d length %0d, %0d bits compared", chain, length, compared);
      end
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failures);
  endtask

endmodule
