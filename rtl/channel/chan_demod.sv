// Demodulator mixing the FIR output with the oscillator's cosine and sine.
module chan_demod (
  input  logic               clk,
  input  logic signed [15:0] e5_fir,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [31:0] e6_mix_i,
  output logic signed [31:0] e6_mix_q
);

  always_ff @(posedge clk) begin
    e6_mix_i <= e5_fir * cosine;
    e6_mix_q <= e5_fir * sine;
  end

endmodule
