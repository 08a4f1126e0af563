// Turn-by-turn FIR with one multiplier per tap, a tap-sum stage and saturation.
module chan_fir #(
  parameter int FIR_TAPS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          e1_live,
  input  logic                          e1_sample,
  input  logic                          e1_first,
  input  logic [9:0]                    e1_slot,
  input  logic [13:0]                   e1_x,
  input  logic [2:0]                    turns,
  input  logic [55:0]                   word_even,
  input  logic [55:0]                   word_odd,
  input  logic [FIR_TAPS-1:0][15:0]     coef,
  output logic                          e3_live,
  output logic                          e3_sample,
  output logic [9:0]                    e3_slot,
  output logic [55:0]                   e3_word,
  output logic                          e4_live,
  output logic                          e4_first,
  output logic                          e5_live,
  output logic                          e5_sample,
  output logic                          e5_first,
  output logic signed [15:0]            e5_fir
);

  // Taps 1 to 3 are always read because the write-back word keeps three turns.
  localparam int HISTORY_TAPS = (FIR_TAPS > 4) ? 4 : 3;

  // E2 MASKS AND DELAYS
  logic                      e2_live;
  logic                      e2_sample;
  logic                      e2_first;
  logic [9:0]                e2_slot;
  logic [13:0]               e2_x;
  logic [HISTORY_TAPS:1]     e2_use_even;   // tap j within the turns since lock, even slot
  logic [HISTORY_TAPS:1]     e2_use_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_live   <= 1'b0;
      e2_sample <= 1'b0;
      e2_first  <= 1'b0;
    end else begin
      e2_live   <= e1_live;
      e2_sample <= e1_sample;
      e2_first  <= e1_first;
    end
  end

  always_ff @(posedge clk) begin
    e2_slot <= e1_slot;
    e2_x    <= e1_x;
    for (int j = 1; j <= HISTORY_TAPS; j++) begin
      e2_use_even[j] <= (turns >= 3'(j)) & ~e1_slot[0];
      e2_use_odd[j]  <= (turns >= 3'(j)) & e1_slot[0];
    end
  end

  // E3 TAP PRODUCTS
  logic signed [13:0] tap [HISTORY_TAPS+1];

  assign tap[0] = e2_x;

  for (genvar j = 1; j <= HISTORY_TAPS; j++) begin : g_tap
    assign tap[j] = ({14{e2_use_even[j]}} & word_even[14*(j-1) +: 14])
                  | ({14{e2_use_odd[j]}} & word_odd[14*(j-1) +: 14]);
  end

  logic                      e3_first;
  logic [FIR_TAPS-1:0][29:0] e3_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_live   <= 1'b0;
      e3_sample <= 1'b0;
      e3_first  <= 1'b0;
    end else begin
      e3_live   <= e2_live;
      e3_sample <= e2_sample;
      e3_first  <= e2_first;
    end
  end

  always_ff @(posedge clk) begin
    e3_slot <= e2_slot;
    e3_word <= {tap[3], tap[2], tap[1], tap[0]};
    for (int j = 0; j < FIR_TAPS; j++) begin
      e3_product[j] <= tap[j] * $signed(coef[j]);
    end
  end

  // E4 TAP SUM
  // Five products of at most 2**28 fit a 32-bit sum exactly.
  logic               e4_sample;
  logic signed [31:0] product_sum;
  logic [31:14]       e4_sum;           // bits below 14 are shifted out

  always_comb begin
    product_sum = 32'sd0;
    for (int j = 0; j < FIR_TAPS; j++) begin
      product_sum = product_sum + 32'($signed(e3_product[j]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e4_live   <= 1'b0;
      e4_sample <= 1'b0;
      e4_first  <= 1'b0;
    end else begin
      e4_live   <= e3_live;
      e4_sample <= e3_sample;
      e4_first  <= e3_first;
    end
  end

  always_ff @(posedge clk) begin
    e4_sum <= product_sum[31:14];
  end

  // E5 SCALING AND SATURATION
  logic        in_range;
  logic [15:0] fir_limited;

  assign in_range    = (e4_sum[31:29] == {3{e4_sum[29]}});
  assign fir_limited = in_range ? e4_sum[29:14] : {e4_sum[31], {15{~e4_sum[31]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e5_live   <= 1'b0;
      e5_sample <= 1'b0;
      e5_first  <= 1'b0;
    end else begin
      e5_live   <= e4_live;
      e5_sample <= e4_sample;
      e5_first  <= e4_first;
    end
  end

  always_ff @(posedge clk) begin
    e5_fir <= fir_limited;
  end

endmodule
