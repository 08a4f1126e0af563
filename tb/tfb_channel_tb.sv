// Directed testbench of the channel partition on its own register bus and configuration entry.
`timescale 1ns/1ps

module tfb_channel_tb;

  localparam int          TURN_SLOTS = 64;
  localparam int          RUN_TURNS  = 4;
  localparam logic [1:0]  CHANNEL    = 2'd2;
  localparam logic [23:0] TUNE       = 24'h2A7D31;
  localparam logic [14:0] AMPLITUDE  = 15'h3000;
  localparam int          SHIFT      = 4;            // PH_SHIFT left at its reset value

  localparam logic [15:0] COEF_VALUE [5] = '{16'h4000, 16'hE000, 16'h0000, 16'h0000, 16'h0000};

  localparam logic [7:0] REG_STATUS      = 8'h00;
  localparam logic [7:0] REG_ERROR       = 8'h01;
  localparam logic [7:0] REG_TURN_LENGTH = 8'h02;
  localparam logic [7:0] REG_PH_SHIFT    = 8'h03;
  localparam logic [7:0] REG_EXC_AMP     = 8'h04;
  localparam logic [7:0] REG_COEF        = 8'h08;
  localparam logic [7:0] REG_FREQ_LO     = 8'h10;
  localparam logic [7:0] REG_FREQ_HI     = 8'h11;
  localparam logic [7:0] REG_PHASE       = 8'h12;
  localparam logic [7:0] REG_MEM_ADDR    = 8'h20;
  localparam logic [7:0] REG_MEM_DATA    = 8'h21;

  localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                652, 326, 163, 81, 41, 20, 10, 5};

  // CLOCK
  real    core_period;
  longint cycle;
  int     errors;
  bit     checking;
  logic   clk_core;

  initial begin
    core_period = 8.333;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 1'b0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // DUT
  logic        rst_core_n;
  logic [13:0] adc_data;
  logic        adc_valid;
  logic        adc_turn;
  logic        adc_phase;
  logic [15:0] dac_kick;
  logic        dac_valid;
  logic        dac_phase;
  logic        cfg_valid;
  logic [13:0] cfg_gain;
  logic        cfg_excite;
  logic        cfg_witness;
  logic        bunch_valid;
  logic        bunch_turn;
  logic [9:0]  bunch_slot;
  logic        wph_valid;
  logic        wph_turn;
  logic [15:0] wph_i;
  logic [15:0] wph_q;
  logic        osc_load;
  logic [23:0] osc_freq;
  logic        reg_sel;
  logic        reg_wr;
  logic        reg_rd;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        chan_ready;
  logic [3:0]  scan_out;

  tfb_channel dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .adc_data    (adc_data),
    .adc_valid   (adc_valid),
    .adc_turn    (adc_turn),
    .adc_phase   (adc_phase),
    .dac_kick    (dac_kick),
    .dac_valid   (dac_valid),
    .dac_phase   (dac_phase),
    .cfg_valid   (cfg_valid),
    .cfg_gain    (cfg_gain),
    .cfg_excite  (cfg_excite),
    .cfg_witness (cfg_witness),
    .bunch_valid (bunch_valid),
    .bunch_turn  (bunch_turn),
    .bunch_slot  (bunch_slot),
    .wph_valid   (wph_valid),
    .wph_turn    (wph_turn),
    .wph_i       (wph_i),
    .wph_q       (wph_q),
    .osc_load    (osc_load),
    .osc_freq    (osc_freq),
    .reg_sel     (reg_sel),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .chan_ready  (chan_ready),
    .chan_id     (CHANNEL),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("MISMATCH t=%0t cycle=%0d: %s", $realtime, cycle, text);
  endfunction

  // STIMULUS PATTERNS
  function automatic logic signed [13:0] sample(int turn, int slot);
    return 14'(turn * 2741 + slot * 613 + 1000);
  endfunction

  function automatic bit has_sample(int turn, int slot);
    return !(slot == 7 || (turn == 2 && slot == 20));
  endfunction

  function automatic logic signed [13:0] entry_gain(int slot);
    return 14'(slot * 389 - 5000);
  endfunction

  function automatic bit entry_witness(int slot);
    return slot % 4 == 1;
  endfunction

  function automatic bit entry_excite(int slot);
    return slot % 8 == 1 || slot % 8 == 2;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic logic [23:0] turn_phase(int turn);
    return 24'(turn * TUNE);
  endfunction

  function automatic longint sat16(longint value);
    return (value > 32767) ? 32767 : (value < -32768) ? -32768 : value;
  endfunction

  function automatic longint field(logic [55:0] word, int tap);
    return longint'($signed(word[14*tap +: 14]));
  endfunction

  function automatic void rotate(input logic [23:0] phase, output longint cosine, output longint sine);
    logic [15:0]        theta;
    logic               flip;
    logic [15:0]        angle;
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] x_next;
    logic signed [19:0] z;
    theta = phase[23:8];
    flip  = theta[15] ^ theta[14];
    angle = flip ? theta - 16'd32768 : theta;
    x = 18'sd19898;
    y = 18'sd0;
    z = $signed({angle, 4'd0});
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - 20'(ANGLE[i]);
      end else begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + 20'(ANGLE[i]);
      end
      x = x_next;
    end
    cosine = flip ? -longint'(x) : longint'(x);
    sine   = flip ? -longint'(y) : longint'(y);
    if (cosine > 32767) cosine = 32767;
    if (cosine < -32767) cosine = -32767;
    if (sine > 32767) sine = 32767;
    if (sine < -32767) sine = -32767;
  endfunction

  // EXPECTATIONS
  typedef struct {
    bit          phase;
    bit          valid;
    logic [15:0] kick;
  } dac_cycle_t;

  typedef struct {
    int slot;
    bit first;
  } bunch_t;

  typedef struct {
    logic [15:0] i;
    logic [15:0] q;
  } phasor_t;

  dac_cycle_t  dac_plan [longint];
  int          entry_plan [longint];
  bunch_t      bunches [$];
  phasor_t     witnesses [$];
  int          turn_reports;
  int          kicks_seen;
  int          witness_reports;
  int          late_reads;
  logic [55:0] history [TURN_SLOTS];
  logic [31:0] average_i [TURN_SLOTS];
  logic [31:0] average_q [TURN_SLOTS];

  // Model of one locked bunch with its sample on the port in cycle now.
  task automatic expect_bunch(longint now, int turn, int slot, bit valid, logic signed [13:0] x);
    logic [55:0] word;
    longint      taps [5];
    longint      sum;
    longint      fir;
    longint      cosine;
    longint      sine;
    longint      excitation;
    longint      kick;
    longint      mix_i;
    longint      mix_q;
    logic [31:0] next_i;
    logic [31:0] next_q;

    word    = history[slot];
    taps[0] = valid ? longint'(x) : 0;
    for (int j = 1; j < 5; j++) taps[j] = (j <= turn) ? field(word, j - 1) : 0;
    sum = 0;
    for (int j = 0; j < 5; j++) sum += longint'($signed(COEF_VALUE[j])) * taps[j];
    fir = sat16(sum >>> 14);

    rotate(turn_phase(turn), cosine, sine);
    excitation = (longint'(AMPLITUDE) * sine) >>> 15;
    kick = sat16(((fir * longint'(entry_gain(slot))) >>> 10)
                 + ((entry_witness(slot) && entry_excite(slot)) ? excitation : 0));

    // kick held for three cycles from c+10
    dac_plan[now + 10] = '{phase: 1'b1, valid: valid, kick: valid ? 16'(kick) : 16'd0};
    dac_plan[now + 11] = '{phase: 1'b0, valid: valid, kick: valid ? 16'(kick) : 16'd0};
    dac_plan[now + 12] = '{phase: 1'b0, valid: valid, kick: valid ? 16'(kick) : 16'd0};
    bunches.push_back('{slot: slot, first: slot == 0});

    history[slot] = {word[41:0], 14'(taps[0])};
    for (int j = 1; j < 4; j++) begin
      if (j > turn) history[slot][14*j +: 14] = 14'd0;
    end

    if (valid) begin
      mix_i  = fir * cosine;
      mix_q  = fir * sine;
      next_i = 32'(longint'($signed(average_i[slot])) + ((mix_i - longint'($signed(average_i[slot]))) >>> SHIFT));
      next_q = 32'(longint'($signed(average_q[slot])) + ((mix_q - longint'($signed(average_q[slot]))) >>> SHIFT));
      average_i[slot] = next_i;
      average_q[slot] = next_q;
      if (entry_witness(slot)) witnesses.push_back('{i: next_i[31:16], q: next_q[31:16]});
    end
  endtask

  // OUTPUT MONITOR
  // Outputs are sampled at the rising edge that ends their cycle.
  bit          request_open;
  longint      request_cycle;
  bit          answered;
  logic [15:0] answer;
  longint      answer_delay;
  bunch_t      bunch;
  phasor_t     witness;
  dac_cycle_t  dac_expected;

  always @(posedge clk_core) begin
    if (checking) begin
      dac_expected = '{phase: 1'b0, valid: 1'b0, kick: 16'd0};
      if (dac_plan.exists(cycle)) begin
        dac_expected = dac_plan[cycle];
        dac_plan.delete(cycle);
      end
      if (dac_phase === 1'b1 && dac_kick !== 16'd0) kicks_seen++;
      if (dac_phase !== dac_expected.phase || dac_valid !== dac_expected.valid || dac_kick !== dac_expected.kick)
        fail($sformatf("DAC phase %b valid %b kick %0d, expected %b %b %0d", dac_phase, dac_valid,
                       $signed(dac_kick), dac_expected.phase, dac_expected.valid, $signed(dac_expected.kick)));

      if (bunch_valid === 1'b1) begin
        if (bunches.size() == 0) begin
          fail("bunch report without a locked bunch");
        end else begin
          bunch = bunches.pop_front();
          if (bunch_slot !== 10'(bunch.slot) || bunch_turn !== bunch.first)
            fail($sformatf("bunch report slot %0d turn %b, expected slot %0d", bunch_slot, bunch_turn, bunch.slot));
          // entry at the pin registers 4 or 5 cycles after the report
          entry_plan[cycle + (($urandom_range(1) == 0) ? 3 : 4)] = bunch.slot;
        end
      end else if (bunch_valid !== 1'b0) begin
        fail("bunch_valid unknown");
      end

      if (wph_valid === 1'b1) begin
        if (witnesses.size() == 0) begin
          fail("witness report without a witness bunch");
        end else begin
          witness = witnesses.pop_front();
          witness_reports++;
          if (wph_i !== witness.i || wph_q !== witness.q)
            fail($sformatf("witness phasor %h %h, expected %h %h", wph_i, wph_q, witness.i, witness.q));
        end
      end
      if (wph_turn === 1'b1) turn_reports++;

      if (reg_ack === 1'b1) begin
        if (!request_open || cycle == request_cycle) begin
          fail("register answer without a request");
        end else begin
          answered = 1'b1;
          answer = reg_rdata;
          answer_delay = cycle - request_cycle;
          request_open = 1'b0;
        end
      end
    end
    cycle++;
  end

  // CONFIGURATION BUS
  // Between this channel's entries the bus carries the other channel's.
  always @(negedge clk_core) begin
    if (entry_plan.exists(cycle)) begin
      cfg_valid   = 1'b1;
      cfg_gain    = entry_gain(entry_plan[cycle]);
      cfg_excite  = entry_excite(entry_plan[cycle]);
      cfg_witness = entry_witness(entry_plan[cycle]);
      entry_plan.delete(cycle);
    end else begin
      cfg_valid = 1'b0;
      {cfg_witness, cfg_excite, cfg_gain} = 16'($urandom);
    end
  end

  // REGISTER BUS
  // Each access starts at a falling edge and returns at the falling edge
  // after its answer, so the next access can follow in the very next cycle.
  task automatic access(bit write, logic [7:0] address, logic [15:0] data, output logic [15:0] value);
    int waited;
    reg_sel       = 1'b1;
    reg_wr        = write;
    reg_rd        = !write;
    reg_addr      = address;
    reg_wdata     = data;
    request_open  = 1'b1;
    request_cycle = cycle;
    answered      = 1'b0;
    @(negedge clk_core);
    reg_sel   = 1'b0;
    reg_wr    = 1'b0;
    reg_rd    = 1'b0;
    reg_addr  = 8'($urandom);
    reg_wdata = 16'($urandom);
    waited = 0;
    while (!answered && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    if (!answered) begin
      fail($sformatf("no answer to the access of register 0x%h", address));
      request_open = 1'b0;
    end
    value = answer;
  endtask

  task automatic write_register(logic [7:0] address, logic [15:0] data);
    logic [15:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(logic [7:0] address, logic [15:0] mask, logic [15:0] expected);
    logic [15:0] value;
    access(1'b0, address, 16'($urandom), value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%h reads 0x%h, expected 0x%h under mask 0x%h", address, value, expected, mask));
  endtask

  // A MEM_DATA read issued in the cycle after the MEM_ADDR write's answer
  // reaches the channel while the indirect read is still busy, so it is
  // answered late. A second read of another word takes the normal path.
  task automatic check_memory(logic [15:0] address, logic [63:0] word, int index);
    longint write_delay;
    write_register(REG_MEM_ADDR, address);
    write_delay = answer_delay;
    check_register(REG_MEM_DATA + 8'(index), 16'hFFFF, word[16*index +: 16]);
    if (answer_delay > write_delay) late_reads++;
    check_register(REG_MEM_DATA + 8'((index + 1) % 4), 16'hFFFF, word[16*((index + 1) % 4) +: 16]);
  endtask

  // ADC STREAM
  int stream_turn;
  int stream_slot;

  task automatic drive_adc(bit phase, bit turn, bit valid, logic [13:0] data);
    adc_phase = phase;
    adc_turn  = turn;
    adc_valid = valid;
    adc_data  = data;
  endtask

  // Data, valid and marker are noise outside the strobe cycle.
  task automatic idle_adc();
    drive_adc(1'b0, 1'($urandom), 1'($urandom), 14'($urandom));
  endtask

  task automatic run_stream();
    // strobes without a marker leave the channel unlocked
    for (int i = 0; i < 8; i++) begin
      drive_adc(1'b1, 1'b0, 1'b1, 14'($urandom));
      repeat (2) begin
        @(negedge clk_core);
        idle_adc();
      end
      @(negedge clk_core);
    end

    for (int turn = 0; turn < RUN_TURNS; turn++) begin
      for (int slot = 0; slot < TURN_SLOTS; slot++) begin
        stream_turn = turn;
        stream_slot = slot;
        if (has_sample(turn, slot)) drive_adc(1'b1, slot == 0, 1'b1, sample(turn, slot));
        else drive_adc(1'b1, slot == 0, 1'b0, 14'($urandom));
        expect_bunch(cycle, turn, slot, has_sample(turn, slot), sample(turn, slot));
        repeat (2) begin
          @(negedge clk_core);
          idle_adc();
        end
        @(negedge clk_core);
      end
    end

    // The missing strobe after the last slot is a phase error and unlocks the channel.
    stream_turn = RUN_TURNS;
    idle_adc();
  endtask

  // The stream has a process of its own instead of a fork, because Verilator
  // loses a fork's join variable when it splits its output into groups.
  bit stream_start;

  initial begin
    stream_start = 1'b0;
    wait (stream_start);
    @(negedge clk_core);
    run_stream();
  end

  task automatic wait_stream(int turn, int slot);
    while (stream_turn < turn || (stream_turn == turn && stream_slot < slot)) @(negedge clk_core);
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms");
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("tfb_channel_tb failed with %0d mismatches", errors);
    end
    $finish;
  endtask

  // MAIN
  logic [63:0] phasor_word;
  int          waited;
  int          seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    turn_reports    = 0;
    kicks_seen      = 0;
    witness_reports = 0;
    late_reads      = 0;
    request_open    = 1'b0;
    answered        = 1'b0;
    stream_turn     = 0;
    stream_slot     = 0;
    for (int s = 0; s < TURN_SLOTS; s++) begin
      history[s]   = 56'd0;
      average_i[s] = 32'd0;
      average_q[s] = 32'd0;
    end
    rst_core_n = 1'b1;
    drive_adc(1'b0, 1'b0, 1'b0, 14'd0);
    osc_load  = 1'b0;
    osc_freq  = 24'd0;
    reg_sel   = 1'b0;
    reg_wr    = 1'b0;
    reg_rd    = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 16'd0;

    // RESET AND CLEAR
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    checking = 1'b1;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    waited = 0;
    while (chan_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk_core);
      idle_adc();
      waited++;
    end
    if (waited < 512) fail($sformatf("chan_ready after %0d cycles, before the clear can finish", waited));
    if (chan_ready !== 1'b1) fail("chan_ready never rose");

    // RESET VALUES AND SET-UP
    check_register(REG_STATUS, 16'h000F, {12'd0, CHANNEL, 2'b01});
    check_register(REG_ERROR, 16'hFFFF, 16'd0);
    check_register(REG_TURN_LENGTH, 16'hFFFF, 16'd1024);
    check_register(REG_PH_SHIFT, 16'hFFFF, 16'(SHIFT));
    check_register(REG_EXC_AMP, 16'hFFFF, 16'd0);
    write_register(REG_TURN_LENGTH, 16'd20);
    check_register(REG_TURN_LENGTH, 16'hFFFF, 16'(TURN_SLOTS));
    for (int j = 0; j < 5; j++) write_register(REG_COEF + 8'(j), COEF_VALUE[j]);
    check_register(REG_COEF + 8'd1, 16'hFFFF, COEF_VALUE[1]);
    write_register(REG_EXC_AMP, {1'b0, AMPLITUDE});

    osc_load = 1'b1;
    osc_freq = TUNE;
    @(negedge clk_core);
    osc_load = 1'b0;
    osc_freq = 24'($urandom);
    repeat (8) @(negedge clk_core);
    check_register(REG_FREQ_LO, 16'hFFFF, TUNE[15:0]);
    check_register(REG_FREQ_HI, 16'hFFFF, {8'd0, TUNE[23:16]});

    // LOCKED RUN
    stream_start = 1'b1;
    wait_stream(2, 30);
    check_register(REG_STATUS, 16'h007F, {9'd0, 3'd2, CHANNEL, 2'b11});
    check_register(REG_PHASE, 16'hFFFF, 16'(turn_phase(2) >> 8));
    // slot 10 was written back 30 slots ago and is not in flight
    wait_stream(3, 40);
    check_memory(16'd10, {8'd0, history[10]}, 2);
    wait_stream(RUN_TURNS, 0);

    // UNLOCKED READS
    repeat (30) @(negedge clk_core);
    check_register(REG_STATUS, 16'h000F, {12'd0, CHANNEL, 2'b01});
    check_register(REG_ERROR, 16'hFFFF, 16'd1);
    write_register(REG_ERROR, 16'd1);
    check_register(REG_ERROR, 16'hFFFF, 16'd0);
    for (int index = 0; index < 4; index++) begin
      check_memory(16'd3, {8'd0, history[3]}, index);
      check_memory(16'd30, {8'd0, history[30]}, index);
    end
    phasor_word = {average_q[41], average_i[41]};
    for (int index = 0; index < 4; index++) check_memory(16'h8000 | 16'd41, phasor_word, index);

    // END OF RUN
    repeat (20) @(negedge clk_core);
    if (bunches.size() != 0) fail($sformatf("%0d bunches never reported", bunches.size()));
    if (witnesses.size() != 0) fail($sformatf("%0d witness phasors never reported", witnesses.size()));
    if (dac_plan.size() != 0) fail($sformatf("%0d DAC cycles never checked", dac_plan.size()));
    if (turn_reports != RUN_TURNS) fail($sformatf("%0d start-of-turn reports, expected %0d", turn_reports, RUN_TURNS));
    $display("SUMMARY cycles=%0d kicks=%0d witness=%0d turns=%0d late_reads=%0d errors=%0d", cycle, kicks_seen,
             witness_reports, turn_reports, late_reads, errors);
    finish_run();
  end

endmodule
