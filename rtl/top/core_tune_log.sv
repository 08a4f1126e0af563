// Tune log of one beam: one row of both channels' frequency words per turn.
module core_tune_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // clear engine
  input  logic        clear_active,
  input  logic [8:0]  clear_row,
  // engine
  input  logic        log_write,      // when the even channel's word is loaded
  input  logic        freeze,         // LOG_CTRL bit
  input  logic [23:0] freq_even,      // FREQ registers, zero until the clear is done
  input  logic [23:0] freq_odd,
  output logic [8:0]  pointer,
  // register bus
  input  logic        bus_start,
  input  logic [8:0]  bus_row,
  input  logic        bus_upper,
  output logic        bus_done,
  output logic [23:0] bus_rdata
);

  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_rdata;
  logic        read_pending;
  logic        read_fetch;
  logic        read_return;

  logic        write_now;
  logic        read_grant;

  // OPERATION SELECT
  assign write_now  = log_write && !freeze && !clear_active;
  assign read_grant = read_pending && !write_now && !clear_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_addr    <= '0;
      pointer      <= '0;
      read_pending <= 1'b0;
      read_fetch   <= 1'b0;
      read_return  <= 1'b0;
    end else begin
      sram_enable  <= clear_active || write_now || read_grant;
      sram_write   <= clear_active || write_now;
      read_pending <= bus_start || (read_pending && !read_grant);
      read_fetch   <= read_grant;
      read_return  <= read_fetch;
      if (clear_active)
        sram_addr <= clear_row;
      else if (write_now)
        sram_addr <= pointer;
      else if (read_grant)
        sram_addr <= bus_row;
      if (write_now)
        pointer <= pointer + 9'd1;
    end
  end

  // MEMORY
  // The write data comes straight from the FREQ registers, which hold the new words by the
  // time the macro takes the write.
  tfb_sram_512x64 u_sram (
    .clk    (clk),
    .enable (sram_enable && !test_mode),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({8'd0, freq_odd, 8'd0, freq_even}),
    .rdata  (sram_rdata)
  );

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done  <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= read_return;
      if (read_return)
        bus_rdata <= bus_upper ? sram_rdata[55:32] : sram_rdata[23:0];
    end
  end

endmodule
