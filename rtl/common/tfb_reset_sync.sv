// Reset synchronizer whose output both asserts and releases on clock edges.
module tfb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,     // bypass, so scan controls the reset directly
  output logic rst_out_n
);

  // The first flip-flop keeps a fall of the raw reset, also one that comes
  // and goes while the clock is stopped. Two plain stages take it to the
  // output, so the registers behind the synchronizer enter and leave reset
  // on clock edges only, and never change between edges.
  logic held_n;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= held_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
