// Four-state run of tfb_core from power-up: no control output may be X or Z once the resets have acted.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD   = 8.333;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int  CORE_RESET_CYCLES   = 4;     // minimum lengths of the interface specification
  localparam int  FABRIC_RESET_CYCLES = 32;
  localparam int  TURN_SLOTS = 64;
  localparam int  RUN_TURNS  = 6;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  bit   core_released = 0;
  bit   fabric_released = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // DUT PORTS
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [3:0][13:0] adc_data = '0;
  logic [3:0]  adc_valid = '0;
  logic [3:0]  adc_turn = '0;
  logic [3:0]  adc_phase = '0;
  logic [3:0][15:0] dac_kick;
  logic [3:0]  dac_valid;
  logic [3:0]  dac_phase;
  logic [19:0] scan_out;

  // The core is the only slave on its bus.
  assign ahb_hready = ahb_hreadyout;

  tfb_core dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .adc0_data     (adc_data[0]),
    .adc0_valid    (adc_valid[0]),
    .adc0_turn     (adc_turn[0]),
    .adc0_phase    (adc_phase[0]),
    .adc1_data     (adc_data[1]),
    .adc1_valid    (adc_valid[1]),
    .adc1_turn     (adc_turn[1]),
    .adc1_phase    (adc_phase[1]),
    .adc2_data     (adc_data[2]),
    .adc2_valid    (adc_valid[2]),
    .adc2_turn     (adc_turn[2]),
    .adc2_phase    (adc_phase[2]),
    .adc3_data     (adc_data[3]),
    .adc3_valid    (adc_valid[3]),
    .adc3_turn     (adc_turn[3]),
    .adc3_phase    (adc_phase[3]),
    .dac0_kick     (dac_kick[0]),
    .dac0_valid    (dac_valid[0]),
    .dac0_phase    (dac_phase[0]),
    .dac1_kick     (dac_kick[1]),
    .dac1_valid    (dac_valid[1]),
    .dac1_phase    (dac_phase[1]),
    .dac2_kick     (dac_kick[2]),
    .dac2_valid    (dac_valid[2]),
    .dac2_phase    (dac_phase[2]),
    .dac3_kick     (dac_kick[3]),
    .dac3_valid    (dac_valid[3]),
    .dac3_phase    (dac_phase[3]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out)
  );

  // WATCHED SIGNALS
  // Core-domain controls, the top's own and those at the channel pins.
  logic [3:0] chan_ready;
  logic [3:0] reg_ack;
  logic [3:0] reg_sel;
  logic [3:0] cfg_valid;
  logic [3:0] bunch_valid;
  logic [3:0] bunch_turn;
  logic [3:0] wph_valid;
  logic [3:0] wph_turn;
  logic [3:0] osc_load;

  assign chan_ready  = dut.chan_ready;
  assign reg_ack     = dut.reg_ack;
  assign reg_sel     = dut.reg_sel;
  assign cfg_valid   = dut.cfg_valid;
  assign bunch_valid = dut.bunch_valid;
  assign bunch_turn  = dut.bunch_turn;
  assign wph_valid   = dut.wph_valid;
  assign wph_turn    = dut.wph_turn;
  assign osc_load    = dut.osc_load;

  int unknown_count = 0;
  int core_samples = 0;
  int fabric_samples = 0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (unknown_count <= 20)
      $error("%0t ps: %s is %s", $realtime, name, value);
  endtask

  function automatic bit known(logic [63:0] value);
    return !$isunknown(value);
  endfunction

  // Both edges are sampled, so that an unknown half cycle shows too.
  always @(clk_core) begin
    if (core_released) begin
      core_samples++;
      if (!known(dac_valid))   report_unknown("dac*_valid", $sformatf("%b", dac_valid));
      if (!known(dac_phase))   report_unknown("dac*_phase", $sformatf("%b", dac_phase));
      if (!known(chan_ready))  report_unknown("chan_ready", $sformatf("%b", chan_ready));
      if (!known(reg_ack))     report_unknown("reg_ack", $sformatf("%b", reg_ack));
      if (!known(reg_sel))     report_unknown("reg_sel", $sformatf("%b", reg_sel));
      if (!known(dut.reg_wr))  report_unknown("reg_wr", $sformatf("%b", dut.reg_wr));
      if (!known(dut.reg_rd))  report_unknown("reg_rd", $sformatf("%b", dut.reg_rd));
      if (!known(cfg_valid))   report_unknown("cfg_valid", $sformatf("%b", cfg_valid));
      if (!known(bunch_valid)) report_unknown("bunch_valid", $sformatf("%b", bunch_valid));
      if (!known(bunch_turn))  report_unknown("bunch_turn", $sformatf("%b", bunch_turn));
      if (!known(wph_valid))   report_unknown("wph_valid", $sformatf("%b", wph_valid));
      if (!known(wph_turn))    report_unknown("wph_turn", $sformatf("%b", wph_turn));
      if (!known(osc_load))    report_unknown("osc_load", $sformatf("%b", osc_load));
      for (int k = 0; k < 4; k++) begin
        if (!known(dac_kick[k]))
          report_unknown($sformatf("dac%0d_kick", k), $sformatf("%b", dac_kick[k]));
        if (osc_load[k] === 1'b1 && !known(dut.osc_freq[k]))
          report_unknown($sformatf("osc_freq of channel %0d at its load", k), $sformatf("%b", dut.osc_freq[k]));
      end
    end
  end

  always @(clk_fabric) begin
    if (fabric_released) begin
      fabric_samples++;
      if (!known(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if (!known(ahb_hresp))     report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // RESETS
  // Both resets are low from power-up and held for their minimum lengths.
  // The bus reset is released in step with clk_fabric.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    core_released = 1;
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge clk_fabric);
    #1 rst_fabric_n = 1'b1;
    fabric_released = 1;
  end

  // AHB-LITE TRANSFERS
  logic [31:0] read_data;
  logic        read_error;

  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] data);
    int waits;
    @(posedge clk_fabric);
    #1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do @(posedge clk_fabric); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'd0;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
      if (waits > 400) begin
        $error("transfer to %h hangs", address);
        $finish;
      end
    end while (ahb_hreadyout !== 1'b1);
    read_data  = ahb_hrdata;
    read_error = ahb_hresp;
    if (!write && !known(read_data))
      report_unknown($sformatf("ahb_hrdata of the read of %h", address), $sformatf("%b", read_data));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    transfer(address, 1'b1, data);
    if (read_error !== 1'b0)
      $error("write of %h to %h ended with ERROR", data, address);
  endtask

  // ADC STREAMS
  // Each channel strobes its phase in its own cycle of the three, and marks
  // slot 0 of every turn.
  bit stream_on = 0;
  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int k = 0; k < 4; k++) begin
      int position;
      int slot;
      position = (core_cycle + k) % 3;
      slot = ((core_cycle + k) / 3) % TURN_SLOTS;
      adc_phase[k] <= #1 stream_on && position == 0;
      adc_turn[k]  <= #1 stream_on && position == 0 && slot == 0;
      adc_valid[k] <= #1 stream_on && slot % 5 != 4;
      adc_data[k]  <= #1 stream_on ? 14'($urandom) : 14'd0;
    end
  end

  // RUN
  initial begin
    int polls;

    wait (rst_fabric_n === 1'b1 && rst_core_n === 1'b1);

    // A transfer in the first cycle after the bus reset
    transfer(16'h0000, 1'b0, '0);
    if (read_data !== 32'h54464231)
      $error("ID reads %h", read_data);

    polls = 0;
    do begin
      transfer(16'h0004, 1'b0, '0);
      polls++;
      if (polls > 2000) begin
        $error("core ready never rises");
        $finish;
      end
    end while (read_data[0] !== 1'b1);

    // Short turns, a unit coefficient, one witness bunch with excitation on
    // each beam, and the tracker on
    for (int k = 0; k < 4; k++) begin
      write_register(16'h1008 + 16'h400 * k, TURN_SLOTS);
      write_register(16'h1020 + 16'h400 * k, 32'h4000);
      write_register(16'h1010 + 16'h400 * k, 32'h1000);
      write_register(16'h0110 + 4 * k, 32'h012345 * (k + 1));
    end
    write_register(16'h4000 + 16'd4, {16'h0000, 2'b11, 14'h0400});
    write_register(16'h4800 + 16'd4, {16'h0000, 2'b11, 14'h0400});
    write_register(16'h4000, {2'b00, 14'h0200, 2'b00, 14'h0200});
    write_register(16'h4800, {2'b00, 14'h0200, 2'b00, 14'h0200});
    write_register(16'h0100, 32'hf);

    stream_on = 1;
    repeat (RUN_TURNS * TURN_SLOTS * 3) @(posedge clk_core);

    // Channel and tracker registers under traffic
    for (int k = 0; k < 4; k++) begin
      transfer(16'h1000 + 16'h400 * k, 1'b0, '0);
      if (read_data[1] !== 1'b1)
        $error("channel %0d is not locked (STATUS %h)", k, read_data);
    end
    transfer(16'h0130, 1'b0, '0);

    if (unknown_count == 0 && core_samples > 0 && fabric_samples > 0)
      $display("FOUR-STATE PASS: %0d core and %0d fabric samples after reset, no X or Z", core_samples, fabric_samples);
    else
      $error("FOUR-STATE FAIL: %0d unknown values in %0d core and %0d fabric samples", unknown_count, core_samples, fabric_samples);
    $finish;
  end

  initial begin
    #1ms;
    $error("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
