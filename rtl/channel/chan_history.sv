// History memory holding the last four turns of every slot in an even-slot and an odd-slot SRAM.
module chan_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clearing,
  input  logic [8:0]  clear_row,
  input  logic        read_ahead,
  input  logic [9:0]  read_slot,
  input  logic        e3_live,
  input  logic [9:0]  e3_slot,
  input  logic [55:0] e3_word,
  input  logic        indirect_request,
  input  logic [9:0]  indirect_slot,
  output logic        indirect_grant,
  output logic [55:0] word_even,        // registered at the macro output
  output logic [55:0] word_odd
);

  // ACCESS SELECTION
  // Bunch reads and write-backs fall on different cycles of the bunch period,
  // so one address and data register serves both macros.
  logic       access;
  logic [9:0] access_slot;

  assign indirect_grant = indirect_request & ~clearing & ~e3_live & ~read_ahead;
  assign access         = e3_live | read_ahead | indirect_grant;

  always_comb begin
    access_slot = indirect_slot;
    if (read_ahead) begin
      access_slot = read_slot;
    end
    if (e3_live) begin
      access_slot = e3_slot;
    end
  end

  // SRAM INPUT REGISTERS
  logic        enable_even;
  logic        enable_odd;
  logic        write;
  logic [8:0]  address;
  logic [55:0] write_data;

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
      write       <= e3_live;
    end
  end

  always_ff @(posedge clk) begin
    address    <= clearing ? clear_row : access_slot[9:1];
    write_data <= clearing ? 56'd0 : e3_word;
  end

  // MACROS
  // The enable is gated with test_mode after its register because scan shift
  // loads that register with arbitrary values.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_even;
  logic [63:0] read_odd;
  /* verilator lint_on UNUSEDSIGNAL */

  tfb_sram_512x64 u_even (
    .clk    (clk),
    .enable (enable_even & ~test_mode),
    .write  (write),
    .addr   (address),
    .wdata  ({8'd0, write_data}),
    .rdata  (read_even)
  );

  tfb_sram_512x64 u_odd (
    .clk    (clk),
    .enable (enable_odd & ~test_mode),
    .write  (write),
    .addr   (address),
    .wdata  ({8'd0, write_data}),
    .rdata  (read_odd)
  );

  // READ REGISTERS
  // Bits 63:56 are always written as zero and are not read back.
  always_ff @(posedge clk) begin
    word_even <= read_even[55:0];
    word_odd  <= read_odd[55:0];
  end

endmodule
