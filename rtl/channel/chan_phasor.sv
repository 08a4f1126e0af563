// Phasor memory keeping each slot's decaying I/Q average in an even-slot and an odd-slot SRAM.
module chan_phasor (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clearing,
  input  logic [8:0]         clear_row,
  input  logic               e3_sample,
  input  logic [9:0]         e3_slot,
  input  logic               e5_first,
  input  logic signed [31:0] e6_mix_i,
  input  logic signed [31:0] e6_mix_q,
  input  logic [3:0]         shift,
  input  logic               e7_sample,
  input  logic               e8_live,
  input  logic               e8_sample,
  input  logic               e8_witness,
  input  logic               indirect_request,
  input  logic [9:0]         indirect_slot,
  output logic               indirect_grant,
  output logic [63:0]        word_even,        // registered at the macro output
  output logic [63:0]        word_odd,
  output logic               wph_valid,
  output logic               wph_turn,
  output logic [15:0]        wph_i,
  output logic [15:0]        wph_q
);

  // SLOT DELAY
  logic [9:0] e4_slot;
  logic [9:0] e5_slot;
  logic [9:0] e6_slot;
  logic [9:0] e7_slot;

  always_ff @(posedge clk) begin
    e4_slot <= e3_slot;
    e5_slot <= e4_slot;
    e6_slot <= e5_slot;
    e7_slot <= e6_slot;
  end

  // ACCESS SELECTION
  // Reads at E5 and writes at E9 fall on different cycles of the bunch period,
  // so one address and data register serves both macros.
  logic       access;
  logic [9:0] access_slot;

  assign indirect_grant = indirect_request & ~clearing & ~e7_sample & ~e3_sample;
  assign access         = e7_sample | e3_sample | indirect_grant;

  always_comb begin
    access_slot = indirect_slot;
    if (e3_sample) begin
      access_slot = e3_slot;
    end
    if (e7_sample) begin
      access_slot = e7_slot;
    end
  end

  // AVERAGE UPDATE
  logic signed [31:0] average_i;
  logic signed [31:0] average_q;
  logic signed [32:0] e7_difference_i;
  logic signed [32:0] e7_difference_q;
  logic signed [31:0] e7_average_i;
  logic signed [31:0] e7_average_q;

  assign average_i = e6_slot[0] ? word_odd[31:0] : word_even[31:0];
  assign average_q = e6_slot[0] ? word_odd[63:32] : word_even[63:32];

  always_ff @(posedge clk) begin
    e7_difference_i <= 33'(e6_mix_i) - 33'(average_i);
    e7_difference_q <= 33'(e6_mix_q) - 33'(average_q);
    e7_average_i    <= average_i;
    e7_average_q    <= average_q;
  end

  // The new average lies between the old one and the mix, so the low 32 bits
  // of the 33-bit sum are exact.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] step_i;
  logic signed [32:0] step_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]        new_i;
  logic [31:0]        new_q;

  assign step_i = e7_difference_i >>> shift;
  assign step_q = e7_difference_q >>> shift;
  assign new_i  = e7_average_i + step_i[31:0];
  assign new_q  = e7_average_q + step_q[31:0];

  // SRAM INPUT REGISTERS
  logic        enable_even;
  logic        enable_odd;
  logic        write;
  logic [8:0]  address;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_even <= 1'b0;
      enable_odd  <= 1'b0;
      write       <= 1'b0;
    end else if (clearing) begin
      enable_even <= 1'b1;
      enable_odd  <= 1'b1;
      write       <= 1'b1;
    end else begin
      enable_even <= access & ~access_slot[0];
      enable_odd  <= access & access_slot[0];
      write       <= e7_sample;
    end
  end

  always_ff @(posedge clk) begin
    address    <= clearing ? clear_row : access_slot[9:1];
    write_data <= clearing ? 64'd0 : {new_q, new_i};
  end

  // MACROS
  // The enable is gated with test_mode after its register because scan shift
  // loads that register with arbitrary values.
  logic [63:0] read_even;
  logic [63:0] read_odd;

  tfb_sram_512x64 u_even (
    .clk    (clk),
    .enable (enable_even & ~test_mode),
    .write  (write),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (read_even)
  );

  tfb_sram_512x64 u_odd (
    .clk    (clk),
    .enable (enable_odd & ~test_mode),
    .write  (write),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (read_odd)
  );

  always_ff @(posedge clk) begin
    word_even <= read_even;
    word_odd  <= read_odd;
  end

  // WITNESS REPORT
  logic e6_first;
  logic e7_first;
  logic e8_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_first  <= 1'b0;
      e7_first  <= 1'b0;
      e8_first  <= 1'b0;
      wph_valid <= 1'b0;
      wph_turn  <= 1'b0;
    end else begin
      e6_first  <= e5_first;
      e7_first  <= e6_first;
      e8_first  <= e7_first;
      wph_valid <= e8_sample & e8_witness;
      wph_turn  <= e8_live & e8_first;
    end
  end

  always_ff @(posedge clk) begin
    wph_i <= write_data[31:16];
    wph_q <= write_data[63:48];
  end

endmodule
