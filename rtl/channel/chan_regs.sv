// Channel register block on the register bus, with the indirect memory read.
module chan_regs #(
  parameter int FIR_TAPS = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      reg_sel,
  input  logic                      reg_wr,
  input  logic                      reg_rd,
  input  logic [7:0]                reg_addr,
  input  logic [15:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [15:0]               reg_rdata,
  input  logic [1:0]                chan_id,
  input  logic                      ready,
  input  logic                      locked,
  input  logic [2:0]                turns,
  input  logic [2:0]                error_set,
  input  logic                      limit_set,
  input  logic [23:0]               frequency,
  input  logic [15:0]               turn_phase,
  input  logic [55:0]               history_even,
  input  logic [55:0]               history_odd,
  input  logic [63:0]               phasor_even,
  input  logic [63:0]               phasor_odd,
  input  logic                      history_grant,
  input  logic                      phasor_grant,
  output logic                      history_request,
  output logic                      phasor_request,
  output logic [9:0]                memory_slot,
  output logic [10:0]               turn_length,
  output logic [3:0]                phasor_shift,
  output logic [14:0]               excite_amplitude,
  output logic [15:0]               kick_limit,
  output logic                      strobe_late,
  output logic [FIR_TAPS-1:0][15:0] coef
);

  localparam logic [7:0] ADDR_STATUS      = 8'h00;
  localparam logic [7:0] ADDR_ERROR       = 8'h01;
  localparam logic [7:0] ADDR_TURN_LENGTH = 8'h02;
  localparam logic [7:0] ADDR_PH_SHIFT    = 8'h03;
  localparam logic [7:0] ADDR_EXC_AMP     = 8'h04;
  localparam logic [7:0] ADDR_DAC_CTRL    = 8'h05;
  localparam logic [7:0] ADDR_KICK_LIMIT  = 8'h06;
  localparam logic [7:0] ADDR_COEF        = 8'h08;
  localparam logic [7:0] ADDR_FREQ_LO     = 8'h10;
  localparam logic [7:0] ADDR_FREQ_HI     = 8'h11;
  localparam logic [7:0] ADDR_PHASE       = 8'h12;
  localparam logic [7:0] ADDR_MEM_ADDR    = 8'h20;
  localparam logic [7:0] ADDR_MEM_DATA    = 8'h21;

  // PORT REGISTERS
  logic        sel_pin;
  logic        wr_pin;
  logic        rd_pin;
  logic [7:0]  addr_pin;
  logic [15:0] wdata_pin;
  logic [1:0]  id_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_pin <= 1'b0;
      wr_pin  <= 1'b0;
      rd_pin  <= 1'b0;
    end else begin
      sel_pin <= reg_sel;
      wr_pin  <= reg_wr;
      rd_pin  <= reg_rd;
    end
  end

  always_ff @(posedge clk) begin
    addr_pin  <= reg_addr;
    wdata_pin <= reg_wdata;
    id_pin    <= chan_id;
  end

  logic write_request;
  logic read_request;

  assign write_request = sel_pin & wr_pin;
  assign read_request  = sel_pin & rd_pin & ~wr_pin;

  // CONFIGURATION BANK
  // The gates also open during reset. The reset of these registers is
  // asynchronous, but a two-state simulation applies it only on a clock edge.
  logic bank_reset;

  assign bank_reset = ~rst_n;

  logic        turn_length_clock;
  logic        shift_clock;
  logic        amplitude_clock;
  logic        limit_clock;
  logic [10:0] length_written;

  tfb_clock_gate u_turn_length_gate (
    .clk         (clk),
    .enable      (bank_reset | (write_request & (addr_pin == ADDR_TURN_LENGTH))),
    .test_enable (scan_en),
    .gclk        (turn_length_clock)
  );

  tfb_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (bank_reset | (write_request & (addr_pin == ADDR_PH_SHIFT))),
    .test_enable (scan_en),
    .gclk        (shift_clock)
  );

  tfb_clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (bank_reset | (write_request & (addr_pin == ADDR_EXC_AMP))),
    .test_enable (scan_en),
    .gclk        (amplitude_clock)
  );

  tfb_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (bank_reset | (write_request & (addr_pin == ADDR_KICK_LIMIT))),
    .test_enable (scan_en),
    .gclk        (limit_clock)
  );

  always_comb begin
    length_written = wdata_pin[10:0];
    if (wdata_pin[10:0] < 11'd64) begin
      length_written = 11'd64;
    end
    if (wdata_pin[10:0] > 11'd1024) begin
      length_written = 11'd1024;
    end
  end

  always_ff @(posedge turn_length_clock or negedge rst_n) begin
    if (!rst_n) begin
      turn_length <= 11'd1024;
    end else begin
      turn_length <= length_written;
    end
  end

  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      phasor_shift <= 4'd4;
    end else begin
      phasor_shift <= wdata_pin[3:0];
    end
  end

  always_ff @(posedge amplitude_clock or negedge rst_n) begin
    if (!rst_n) begin
      excite_amplitude <= 15'd0;
    end else begin
      excite_amplitude <= wdata_pin[14:0];
    end
  end

  always_ff @(posedge limit_clock or negedge rst_n) begin
    if (!rst_n) begin
      kick_limit <= 16'h8000;
    end else begin
      kick_limit <= wdata_pin;
    end
  end

  for (genvar j = 0; j < FIR_TAPS; j++) begin : g_coef
    logic        coef_clock;
    logic [15:0] coef_word;

    tfb_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_reset | (write_request & (addr_pin == ADDR_COEF + 8'(j)))),
      .test_enable (scan_en),
      .gclk        (coef_clock)
    );

    always_ff @(posedge coef_clock or negedge rst_n) begin
      if (!rst_n) begin
        coef_word <= 16'd0;
      end else begin
        coef_word <= wdata_pin;
      end
    end

    assign coef[j] = coef_word;
  end

  // DAC_CTRL
  // Bit 0 STROBE_LATE is on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_late <= 1'b0;
    end else if (write_request && addr_pin == ADDR_DAC_CTRL) begin
      strobe_late <= wdata_pin[0];
    end
  end

  // ERROR FLAGS
  // A new error wins over a clear in the same cycle.
  logic [3:0] error_flags;
  logic [3:0] error_clear;

  assign error_clear = (write_request && addr_pin == ADDR_ERROR) ? wdata_pin[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= 4'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {limit_set, error_set};
    end
  end

  // INDIRECT MEMORY READ
  // MEM_ADDR starts a read that waits for a cycle without a bunch access. The
  // word reaches the macro's read register two cycles after the grant and
  // MEM_DATA one cycle later.
  logic        memory_phasor;
  logic        read_pending;
  logic [2:0]  read_flight;
  logic        memory_busy;
  logic        address_write;
  logic [63:0] memory_word;
  logic [63:0] memory_data;

  assign address_write   = write_request & (addr_pin == ADDR_MEM_ADDR);
  assign history_request = read_pending & ~memory_phasor;
  assign phasor_request  = read_pending & memory_phasor;
  assign memory_busy     = read_pending | (read_flight != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_phasor <= 1'b0;
      memory_slot   <= 10'd0;
      read_pending  <= 1'b0;
      read_flight   <= 3'd0;
    end else begin
      if (address_write) begin
        memory_phasor <= wdata_pin[15];
        memory_slot   <= wdata_pin[9:0];
        read_pending  <= 1'b1;
      end else if (history_grant || phasor_grant) begin
        read_pending <= 1'b0;
      end
      read_flight <= {read_flight[1:0], history_grant | phasor_grant};
    end
  end

  always_comb begin
    case ({memory_phasor, memory_slot[0]})
      2'b00:   memory_word = {8'd0, history_even};
      2'b01:   memory_word = {8'd0, history_odd};
      2'b10:   memory_word = phasor_even;
      default: memory_word = phasor_odd;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data <= 64'd0;
    end else if (read_flight[2]) begin
      memory_data <= memory_word;
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    read_value = 16'd0;
    case (addr_pin)
      ADDR_STATUS:      read_value = {9'd0, turns, id_pin, locked, ready};
      ADDR_ERROR:       read_value = {12'd0, error_flags};
      ADDR_TURN_LENGTH: read_value = {5'd0, turn_length};
      ADDR_PH_SHIFT:    read_value = {12'd0, phasor_shift};
      ADDR_EXC_AMP:     read_value = {1'b0, excite_amplitude};
      ADDR_DAC_CTRL:    read_value = {15'd0, strobe_late};
      ADDR_KICK_LIMIT:  read_value = kick_limit;
      ADDR_FREQ_LO:     read_value = frequency[15:0];
      ADDR_FREQ_HI:     read_value = {8'd0, frequency[23:16]};
      ADDR_PHASE:       read_value = turn_phase;
      ADDR_MEM_ADDR:    read_value = {memory_phasor, 5'd0, memory_slot};
      default:          read_value = 16'd0;
    endcase
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (addr_pin == ADDR_COEF + 8'(j)) begin
        read_value = coef[j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (addr_pin == ADDR_MEM_DATA + 8'(i)) begin
        read_value = memory_data[16*i +: 16];
      end
    end
  end

  // ANSWER
  // A MEM_DATA read that arrives before the word is answered once it is in.
  logic       data_read;
  logic       data_waiting;
  logic [1:0] data_index;
  logic       answer_late;

  assign data_read   = read_request & (addr_pin >= ADDR_MEM_DATA) & (addr_pin <= ADDR_MEM_DATA + 8'd3);
  assign answer_late = data_waiting & ~memory_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_waiting <= 1'b0;
      reg_ack      <= 1'b0;
    end else begin
      if (data_read && memory_busy) begin
        data_waiting <= 1'b1;
      end else if (answer_late) begin
        data_waiting <= 1'b0;
      end
      reg_ack <= write_request | (read_request & ~(data_read & memory_busy)) | answer_late;
    end
  end

  always_ff @(posedge clk) begin
    if (data_read) begin
      data_index <= addr_pin[1:0] - 2'd1;
    end
    reg_rdata <= answer_late ? memory_data[16*data_index +: 16] : read_value;
  end

endmodule
