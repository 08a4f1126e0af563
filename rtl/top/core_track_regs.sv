// Tracker, log and turn registers of the top, with the oscillator loads toward the channels.
module core_track_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // register bus
  input  logic             write,
  input  logic [5:0]       offset,        // word within the 0x0100 page
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,
  // settings
  output logic [3:0]       enable,
  output logic [15:0]      kp,
  output logic [15:0]      ki,
  output logic [15:0]      mag_min,
  output logic [3:0][23:0] base_freq,
  output logic [3:0][15:0] target,
  output logic [1:0]       log_freeze,
  // engine results
  input  logic             update,
  input  logic [1:0]       update_chan,
  input  logic             update_hold,
  input  logic [23:0]      update_freq,
  input  logic [31:0]      update_integ,
  output logic [3:0][31:0] integ,
  // oscillators
  output logic [3:0]       osc_load,
  output logic [3:0][23:0] osc_freq,      // FREQ registers
  // status
  input  logic [1:0][8:0]  log_pointer,
  input  logic [3:0]       turn_seen
);

  localparam logic [5:0] TRK_CTRL    = 6'h00;
  localparam logic [5:0] TRK_KP      = 6'h01;
  localparam logic [5:0] TRK_KI      = 6'h02;
  localparam logic [5:0] TRK_MAG_MIN = 6'h03;
  localparam logic [5:0] CH_FREQ     = 6'h04;
  localparam logic [5:0] TRK_TARGET  = 6'h08;
  localparam logic [5:0] FREQ        = 6'h0c;
  localparam logic [5:0] INTEG       = 6'h10;
  localparam logic [5:0] LOG_CTRL    = 6'h14;
  localparam logic [5:0] LOG_PTR     = 6'h15;
  localparam logic [5:0] TRK_STATUS  = 6'h18;
  localparam logic [5:0] TURNS       = 6'h1c;

  logic             bank_clk;
  logic [3:0]       status;
  logic [3:0][15:0] turns;
  logic [3:0]       base_write;
  logic [3:0]       direct_load;
  logic [3:0]       engine_load;
  logic [3:0]       engine_hold;

  // SETTINGS BANK
  // The gate also opens while reset is asserted, so that a simulator that
  // starts the reset low still resets the registers behind it at a clock edge.
  tfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (write | ~rst_n),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= '0;
      kp         <= '0;
      ki         <= '0;
      mag_min    <= '0;
      base_freq  <= '0;
      target     <= '0;
      log_freeze <= '0;
    end else if (write) begin
      if (offset == TRK_CTRL)
        enable <= wdata[3:0];
      if (offset == TRK_KP)
        kp <= wdata[15:0];
      if (offset == TRK_KI)
        ki <= wdata[15:0];
      if (offset == TRK_MAG_MIN)
        mag_min <= wdata[15:0];
      for (int k = 0; k < 4; k++) begin
        if (offset == CH_FREQ + 6'(k))
          base_freq[k] <= wdata[23:0];
        if (offset == TRK_TARGET + 6'(k))
          target[k] <= wdata[15:0];
      end
      if (offset == LOG_CTRL)
        log_freeze <= wdata[1:0];
    end
  end

  // FREQUENCY WORDS
  // A base write loads the channel at once only while its tracker is off. The engine's
  // result is dropped if the tracker was turned off while it ran.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      base_write[k]  = write && (offset == CH_FREQ + 6'(k));
      direct_load[k] = base_write[k] && !enable[k];
      engine_load[k] = update && (update_chan == 2'(k)) && enable[k] && !update_hold;
      engine_hold[k] = update && (update_chan == 2'(k)) && enable[k] && update_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      osc_freq <= '0;
      osc_load <= '0;
      integ    <= '0;
      status   <= '0;
    end else begin
      osc_load <= direct_load | engine_load;
      for (int k = 0; k < 4; k++) begin
        if (direct_load[k])
          osc_freq[k] <= wdata[23:0];
        else if (engine_load[k])
          osc_freq[k] <= update_freq;
        if (!enable[k])
          integ[k] <= '0;
        else if (engine_load[k])
          integ[k] <= update_integ;
        if (engine_hold[k])
          status[k] <= 1'b1;
        else if (engine_load[k])
          status[k] <= 1'b0;
      end
    end
  end

  // TURN COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turns <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (turn_seen[k])
          turns[k] <= turns[k] + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    rdata = '0;
    case (offset)
      TRK_CTRL:          rdata[3:0]  = enable;
      TRK_KP:            rdata[15:0] = kp;
      TRK_KI:            rdata[15:0] = ki;
      TRK_MAG_MIN:       rdata[15:0] = mag_min;
      CH_FREQ,
      CH_FREQ + 6'd1,
      CH_FREQ + 6'd2,
      CH_FREQ + 6'd3:    rdata[23:0] = base_freq[offset[1:0]];
      TRK_TARGET,
      TRK_TARGET + 6'd1,
      TRK_TARGET + 6'd2,
      TRK_TARGET + 6'd3: rdata[15:0] = target[offset[1:0]];
      FREQ,
      FREQ + 6'd1,
      FREQ + 6'd2,
      FREQ + 6'd3:       rdata[23:0] = osc_freq[offset[1:0]];
      INTEG,
      INTEG + 6'd1,
      INTEG + 6'd2,
      INTEG + 6'd3:      rdata       = integ[offset[1:0]];
      LOG_CTRL:          rdata[1:0]  = log_freeze;
      LOG_PTR,
      LOG_PTR + 6'd1:    rdata[8:0]  = log_pointer[offset[1]];
      TRK_STATUS:        rdata[3:0]  = status;
      TURNS,
      TURNS + 6'd1,
      TURNS + 6'd2,
      TURNS + 6'd3:      rdata[15:0] = turns[offset[1:0]];
      default:           rdata       = '0;
    endcase
  end

endmodule
