// Configuration memory of one beam, read for every locked bunch of its two channels.
module core_cfg_mem (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  // bunch reports of the beam's even and odd channel
  input  logic [1:0]      bunch_valid,
  input  logic [1:0]      bunch_turn,
  input  logic [1:0][9:0] bunch_slot,
  output logic [1:0]      turn_seen,
  // configuration bus
  output logic [1:0]      cfg_valid,
  output logic [13:0]     cfg_gain,
  output logic            cfg_excite,
  output logic            cfg_witness,
  // clear engine
  input  logic            clear_active,
  input  logic [8:0]      clear_row,
  output logic            channel_read,
  // register bus
  input  logic            bus_start,
  input  logic            bus_write,
  input  logic [8:0]      bus_word,
  input  logic [31:0]     bus_wdata,
  output logic            bus_done,
  output logic [31:0]     bus_rdata
);

  logic [1:0]      valid_q;
  logic [1:0]      turn_q;
  logic [1:0][9:0] slot_q;
  logic            wait_valid;
  logic [9:0]      wait_slot;
  logic            bus_pending;
  logic [1:0]      return_chan;
  logic            return_odd;
  logic            return_bus;
  logic            write_done;

  logic            serve_even;
  logic            serve_wait;
  logic            serve_odd;
  logic [9:0]      serve_slot;
  logic            bus_grant;
  logic            clear_grant;
  logic            sram_enable;
  logic            sram_write;
  logic [8:0]      sram_addr;
  logic [31:0]     sram_rdata;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      turn_q  <= '0;
      slot_q  <= '0;
    end else begin
      valid_q <= bunch_valid;
      turn_q  <= bunch_turn;
      slot_q  <= bunch_slot;
    end
  end

  assign turn_seen = valid_q & turn_q;

  // ARBITER
  // The even channel goes first and the odd one waits one cycle. A channel asks at most
  // once in three cycles, so the wait register never meets a new even request.
  assign serve_even   = valid_q[0];
  assign serve_wait   = !valid_q[0] && wait_valid;
  assign serve_odd    = !valid_q[0] && !wait_valid && valid_q[1];
  assign channel_read = valid_q[0] || wait_valid || valid_q[1];
  assign serve_slot   = serve_even ? slot_q[0] : wait_valid ? wait_slot : slot_q[1];

  assign bus_grant   = bus_pending && !channel_read && !clear_active;
  assign clear_grant = clear_active && !channel_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid  <= 1'b0;
      wait_slot   <= '0;
      bus_pending <= 1'b0;
    end else begin
      wait_valid  <= valid_q[1] && (valid_q[0] || wait_valid);
      bus_pending <= bus_start || (bus_pending && !bus_grant);
      if (valid_q[1])
        wait_slot <= slot_q[1];
    end
  end

  // MEMORY
  // Clear writes take their zeros from the bridge's write data register, which keeps its
  // reset value until the bridge takes its first request after the clear.
  assign sram_enable = (channel_read || bus_grant || clear_grant) && !test_mode;
  assign sram_write  = clear_grant || (bus_grant && bus_write);

  // The address is selected between the port registers and the macro, because the macro
  // must take the slot in the cycle after it is captured.
  always_comb begin
    if (channel_read)
      sram_addr = serve_slot[9:1];
    else if (clear_active)
      sram_addr = clear_row;
    else
      sram_addr = bus_word;
  end

  tfb_sram_512x32 u_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (bus_wdata),
    .rdata  (sram_rdata)
  );

  // READ RETURN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_chan <= '0;
      return_odd  <= 1'b0;
      return_bus  <= 1'b0;
      write_done  <= 1'b0;
    end else begin
      return_chan <= {serve_wait || serve_odd, serve_even};
      return_odd  <= serve_slot[0];
      return_bus  <= bus_grant && !bus_write;
      write_done  <= bus_grant && bus_write;
    end
  end

  // Read data goes into these registers with only the entry select in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid   <= '0;
      cfg_gain    <= '0;
      cfg_excite  <= 1'b0;
      cfg_witness <= 1'b0;
      bus_done    <= 1'b0;
      bus_rdata   <= '0;
    end else begin
      cfg_valid <= return_chan;
      bus_done  <= return_bus || write_done;
      if (return_chan != 2'b00) begin
        if (return_odd) begin
          cfg_witness <= sram_rdata[31];
          cfg_excite  <= sram_rdata[30];
          cfg_gain    <= sram_rdata[29:16];
        end else begin
          cfg_witness <= sram_rdata[15];
          cfg_excite  <= sram_rdata[14];
          cfg_gain    <= sram_rdata[13:0];
        end
      end
      if (return_bus)
        bus_rdata <= sram_rdata;
    end
  end

endmodule
