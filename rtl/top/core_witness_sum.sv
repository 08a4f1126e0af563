// Witness phasor sums of one channel, closed at each start of turn.
module core_witness_sum (
  input  logic        clk,
  input  logic        rst_n,
  // channel pins
  input  logic        wph_valid,
  input  logic        wph_turn,
  input  logic [15:0] wph_i,
  input  logic [15:0] wph_q,
  // engine
  input  logic        take,
  output logic        pending,
  output logic [25:0] closed_si,
  output logic [25:0] closed_sq,
  output logic        closed_any
);

  logic        valid_q;
  logic        turn_q;
  logic [15:0] i_q;
  logic [15:0] q_q;
  logic [25:0] sum_i;
  logic [25:0] sum_q;
  logic        any;
  logic [25:0] add_i;
  logic [25:0] add_q;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      turn_q  <= 1'b0;
      i_q     <= '0;
      q_q     <= '0;
    end else begin
      valid_q <= wph_valid;
      turn_q  <= wph_turn;
      i_q     <= wph_i;
      q_q     <= wph_q;
    end
  end

  // RUNNING SUMS
  // A phasor that comes with the start of turn goes into the new sums.
  assign add_i = valid_q ? {{10{i_q[15]}}, i_q} : 26'd0;
  assign add_q = valid_q ? {{10{q_q[15]}}, q_q} : 26'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
      any   <= 1'b0;
    end else if (turn_q) begin
      sum_i <= add_i;
      sum_q <= add_q;
      any   <= valid_q;
    end else begin
      sum_i <= sum_i + add_i;
      sum_q <= sum_q + add_q;
      any   <= any | valid_q;
    end
  end

  // CLOSED SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      closed_si  <= '0;
      closed_sq  <= '0;
      closed_any <= 1'b0;
    end else begin
      pending <= turn_q | (pending & !take);
      if (turn_q) begin
        closed_si  <= sum_i;
        closed_sq  <= sum_q;
        closed_any <= any;
      end
    end
  end

endmodule
