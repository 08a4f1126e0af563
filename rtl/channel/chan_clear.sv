// Clear engine writing zeros to every memory row after reset and then reporting ready.
module chan_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       clearing,
  output logic [8:0] clear_row,
  output logic       chan_ready
);

  // The state is a done flag that resets to 0, so a two-state simulation
  // that starts every register at 0 runs the clear too. A busy flag would
  // keep the gated clock off there, and its reset would never be applied.
  logic done;
  logic engine_clock;

  assign clearing = ~done;

  // The gate also opens while reset is asserted, so that a simulator that
  // starts the reset low still resets the registers behind it at a clock edge.
  tfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (clearing | ~rst_n),
    .test_enable (scan_en),
    .gclk        (engine_clock)
  );

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      done      <= 1'b0;
      clear_row <= 9'd0;
    end else begin
      done      <= (clear_row == 9'd511);
      clear_row <= clear_row + 9'd1;
    end
  end

  // Ready rises in the cycle after the write of the last row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_ready <= 1'b0;
    end else begin
      chan_ready <= done;
    end
  end

endmodule
