// Clear engine that zeroes the configuration and log memories after a core reset.
module core_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       stall,         // a channel reads a configuration memory
  output logic       active,
  output logic [8:0] row
);

  logic clear_clk;

  // The gate also opens while reset is asserted, so that a simulator that
  // starts the reset low still resets the registers behind it at a clock edge.
  tfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (scan_en),
    .gclk        (clear_clk)
  );

  // ROW COUNTER
  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
      row    <= '0;
    end else if (!stall) begin
      row <= row + 9'd1;
      if (row == 9'd511)
        active <= 1'b0;
    end
  end

endmodule
