// Signed 20 x 16 bit multiplier that takes one multiplier bit per step.
module core_serial_multiply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,
  input  logic        last,           // step of the sign bit
  input  logic [19:0] multiplicand,   // held during the steps
  input  logic [15:0] multiplier,
  output logic [35:0] product
);

  logic [20:0] high;
  logic [15:0] low;
  logic [20:0] operand;
  logic [20:0] addend;
  logic [20:0] sum;

  // PARTIAL PRODUCT
  // The sign bit of the multiplier weighs -2**15, so the last step subtracts.
  assign operand = {multiplicand[19], multiplicand};
  assign addend  = !low[0] ? 21'd0 : last ? -operand : operand;
  assign sum     = high + addend;

  // SHIFT RIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high <= '0;
      low  <= '0;
    end else if (load) begin
      high <= '0;
      low  <= multiplier;
    end else if (step) begin
      high <= {sum[20], sum[20:1]};
      low  <= {sum[0], low[15:1]};
    end
  end

  assign product = {high[19:0], low};

endmodule
