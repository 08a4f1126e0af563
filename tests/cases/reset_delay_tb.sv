// Routed tfb_channel with annotated delays, its DAC ports judged around core resets that fall across the clk_core period.
`timescale 1ns/1ps

module reset_delay_tb;

  localparam real         CORE_PERIOD = 8.333;
  localparam real         CLOCK_HIGH  = 4.166;
  localparam logic [7:0]  REG_COEF    = 8'h08;
  localparam logic [15:0] UNIT_COEF   = 16'h4000;      // fir_out is the sample itself
  localparam logic [13:0] GAIN        = 14'd3001;      // odd, so that every kick bit moves
  localparam int          BUNCHES     = 14;            // locked bunches before each fall
  localparam int          MIN_RESETS  = 20;
  localparam int          MIN_CHANGES = 2000;

  // Falls every 0.1 ns over the first 1.5 ns, where the first synchronizer
  // stage takes its edge, then across the rest of the period and close to
  // the next edge.
  localparam int  FALLS = 28;
  localparam real FALL_OFFSETS [FALLS] = '{
    0.02, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7, 0.8, 0.9, 1.0, 1.1, 1.2, 1.3, 1.4, 1.5,
    2.1, 2.8, 3.5, 4.17, 4.9, 5.6, 6.3, 7.0, 7.7, 8.1, 8.25, 8.31};

  // The release comes mid-cycle, away from the recovery and removal window
  // of the first stage, since this run judges the fall alone.
  localparam real RISE_OFFSET = 4.0;

  // SET-UP FROM THE SDF SESSION
  real clock_mean;        // mean clock arrival at the registers, which the budgets count from
  real dac_earliest;      // least arrival at a DAC pin, early derate included
  real dac_latest;        // the period less the DAC output budget
  real input_offset;
  string corner;

  // CLOCK
  logic    clk_core = 1'b0;
  longint  cycle = 0;                   // edges so far; cycle n runs from edge n to edge n + 1
  realtime last_edge = 0.0;

  initial begin
    forever begin
      #(CORE_PERIOD - CLOCK_HIGH) clk_core = 1'b1;
      #(CLOCK_HIGH) clk_core = 1'b0;
    end
  end

  // DUT
  logic        rst_core_n = 1'b1;
  logic [13:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_turn = 1'b0;
  logic        adc_phase = 1'b0;
  logic [15:0] dac_kick;
  logic        dac_valid;
  logic        dac_phase;
  logic        cfg_valid = 1'b0;
  logic        bunch_valid;
  logic        bunch_turn;
  logic [9:0]  bunch_slot;
  logic        wph_valid;
  logic        wph_turn;
  logic [15:0] wph_i;
  logic [15:0] wph_q;
  logic        reg_sel = 1'b0;
  logic        reg_wr = 1'b0;
  logic        reg_rd = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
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
    .cfg_gain    (GAIN),
    .cfg_excite  (1'b0),
    .cfg_witness (1'b0),
    .bunch_valid (bunch_valid),
    .bunch_turn  (bunch_turn),
    .bunch_slot  (bunch_slot),
    .wph_valid   (wph_valid),
    .wph_turn    (wph_turn),
    .wph_i       (wph_i),
    .wph_q       (wph_q),
    .osc_load    (1'b0),
    .osc_freq    (24'd0),
    .reg_sel     (reg_sel),
    .reg_wr      (reg_wr),
    .reg_rd      (reg_rd),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .chan_ready  (chan_ready),
    .chan_id     (2'd1),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  // FAILURES
  int      errors = 0;
  realtime first_time;
  string   first_port;

  function automatic void fail(string port, string text);
    if (errors == 0) begin
      first_time = $realtime;
      first_port = port;
    end
    errors++;
    if (errors <= 20) $display("MISMATCH t=%0.3f ns: %s %s", $realtime, port, text);
  endfunction

  // EXPECTED PORTS
  // A sample on the ADC port in cycle c gives its kick in cycles c+10 to
  // c+12, with the strobe in c+10. With one tap after the lock and a unit
  // coefficient, the kick is the sample times the gain over 1024.
  typedef struct packed {
    logic        phase;
    logic        valid;
    logic [15:0] kick;
  } dac_word_t;

  dac_word_t plan [longint];

  function automatic logic [15:0] kick_of(logic signed [13:0] sample);
    longint value;
    value = (longint'(sample) * longint'($signed(GAIN))) >>> 10;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic void expect_bunch(longint c, bit valid, logic signed [13:0] sample);
    for (longint i = 0; i < 3; i++)
      plan[c + 10 + i] = '{phase: i == 0, valid: valid, kick: valid ? kick_of(sample) : 16'd0};
  endfunction

  // RESETS
  // The edge on which the first synchronizer stage takes a fall is read
  // from its output, since a fall shortly after an edge at the pin still
  // reaches that stage before the edge's clock does. The channel enters
  // reset on the next edge, and the DAC port registers clear on the one
  // after, so from the stage's own edge k the ports show the kick path
  // through cycle k+1 and 0 from cycle k+2.
  int      resets = 0;
  longint  fall_cycle = -1;
  real     fall_offset;
  realtime fall_time;
  longint  taken_cycle = -1;
  longint  ports_reached = -1;          // first edge that samples the ports after the first clear
  int      cleared [2];                 // cleared on the second and on the third edge after the fall at the pin
  real     latest_second = -1.0;        // latest offset cleared on the second edge
  real     earliest_third = 1.0e9;      // earliest offset cleared on the third
  real     offsets_used [$];
  real     reset_lengths [$];
  int      scheduled = 0;
  int      released = 0;

  task automatic fall_at(longint at_cycle, real offset);
    realtime when;
    when = last_edge + CORE_PERIOD * real'(at_cycle - cycle) + offset;
    scheduled++;
    fork
      begin
        #(when - $realtime);
        rst_core_n  = 1'b0;
        fall_cycle  = cycle;
        fall_offset = offset;
        fall_time   = $realtime;
        taken_cycle = -1;
        resets++;
        offsets_used.push_back(offset);
        release_reset();
      end
    join_none
  endtask

  always @(negedge dut.\u_reset_sync.stage1 ) begin
    if (fall_cycle >= 0 && taken_cycle < 0) begin
      taken_cycle = cycle;
      cut_plan(cycle + 2);
      if (ports_reached < 0) ports_reached = cycle + 3;
      if (cycle - fall_cycle > 1)
        fail("rst_core_n", $sformatf("fall %0.3f ns after edge %0d reaches the first synchronizer stage on edge %0d", fall_offset,
                                     fall_cycle, cycle));
      else if (resets > 1) begin
        cleared[cycle - fall_cycle]++;
        if (cycle == fall_cycle && fall_offset > latest_second) latest_second = fall_offset;
        if (cycle > fall_cycle && fall_offset < earliest_third) earliest_third = fall_offset;
      end
    end
  end

  function automatic void cut_plan(longint from);
    longint planned [$];
    foreach (plan[at]) if (at >= from) planned.push_back(at);
    foreach (planned[i]) plan.delete(planned[i]);
  endfunction

  // EDGE MONITOR
  // Outputs are sampled at the edge that ends their cycle, before any cell
  // behind the edge can move.
  dac_word_t seen;
  dac_word_t wanted;
  longint    judged_cycles = 0;
  int        cut_kicks = 0;

  always @(posedge clk_core) begin
    last_edge = $realtime;
    cycle++;
    seen = {dac_phase, dac_valid, dac_kick};
    if (ports_reached >= 0 && cycle >= ports_reached) begin
      judged_cycles++;
      wanted = plan.exists(cycle - 1) ? plan[cycle - 1] : '0;
      if ($isunknown(seen)) begin
        fail(port_of(seen, seen), $sformatf("is unknown in cycle %0d", cycle - 1));
      end else if (seen !== wanted) begin
        fail(port_of(seen, wanted), $sformatf("reads %s in cycle %0d (rst_core_n fell in cycle %0d), expected %s",
                                         text_of(seen), cycle - 1, fall_cycle, text_of(wanted)));
      end
      if (taken_cycle >= 0 && cycle - 1 == taken_cycle + 1 && wanted !== '0) cut_kicks++;
    end
    plan.delete(cycle - 1);
  end

  function automatic string text_of(dac_word_t word);
    return $sformatf("phase %b valid %b kick %h", word.phase, word.valid, word.kick);
  endfunction

  function automatic string port_of(dac_word_t a, dac_word_t b);
    dac_word_t diff;
    diff = a ^ b;
    if ($isunknown(a)) diff = a ^ a;
    for (int i = 15; i >= 0; i--) if (diff[i] !== 1'b0) return $sformatf("dac_kick[%0d]", i);
    if (diff[16] !== 1'b0) return "dac_valid";
    if (diff[17] !== 1'b0) return "dac_phase";
    return "dac";
  endfunction

  // CHANGE MONITOR
  // Every bit change of the DAC ports from the first fall on must come
  // within the window after a clk_core edge at the partition's pin.
  dac_word_t last_ports;
  longint    changes [3];                // kick bits, valid, phase
  longint    changes_near_falls;
  real       earliest_seen = 1.0e9;
  real       latest_seen = -1.0;

  always @(dac_kick or dac_valid or dac_phase) begin
    dac_word_t now;
    real       after;
    now = {dac_phase, dac_valid, dac_kick};
    if (fall_cycle >= 0) begin
      after = $realtime - last_edge;
      for (int i = 0; i < 18; i++) begin
        if (now[i] !== last_ports[i]) begin
          changes[i < 16 ? 0 : i - 15]++;
          if (cycle - fall_cycle <= 4) changes_near_falls++;
          if (after < earliest_seen) earliest_seen = after;
          if (after > latest_seen) latest_seen = after;
          if (after < dac_earliest || after > dac_latest)
            fail(i < 16 ? $sformatf("dac_kick[%0d]", i) : (i == 16 ? "dac_valid" : "dac_phase"),
                 $sformatf("changed %0.3f ns after the clk_core edge, outside %0.3f to %0.3f ns (rst_core_n fell %0.3f ns after edge %0d)",
                           after, dac_earliest, dac_latest, fall_offset, fall_cycle));
        end
      end
      if (ports_reached >= 0 && cycle >= ports_reached && $isunknown(now)) fail(port_of(now, now), "turns unknown between edges");
    end
    last_ports = now;
  end

  // STIMULUS
  // Every input changes at the same offset after the edge, past the mean
  // clock arrival and well inside the smallest input budget (cfg_valid,
  // 1.55 ns), so that no register of the partition sees a change at its
  // clock.
  task automatic next_cycle();
    @(posedge clk_core);
    #(input_offset);
  endtask

  longint bunch_requests [$];

  // The top answers each bunch report three cycles later.
  always @(posedge clk_core) begin
    if (bunch_valid === 1'b1) bunch_requests.push_back(cycle + 3);
  end

  task automatic drive_cycle();
    cfg_valid = bunch_requests.size() > 0 && bunch_requests[0] == cycle;
    if (cfg_valid) void'(bunch_requests.pop_front());
  endtask

  task automatic idle_adc();
    adc_phase = 1'b0;
    adc_turn  = 1'b0;
    adc_valid = 1'b0;
    adc_data  = 14'($urandom);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (chan_ready !== 1'b1 && waited < 700) begin
      next_cycle();
      drive_cycle();
      idle_adc();
      waited++;
    end
    if (chan_ready !== 1'b1) fail("chan_ready", "never rose after the reset");
  endtask

  task automatic write_coefficient();
    int waited;
    bunch_requests.delete();
    next_cycle();
    drive_cycle();
    reg_sel   = 1'b1;
    reg_wr    = 1'b1;
    reg_addr  = REG_COEF;
    reg_wdata = UNIT_COEF;
    next_cycle();
    drive_cycle();
    reg_sel = 1'b0;
    reg_wr  = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      next_cycle();
      drive_cycle();
      waited++;
    end
    if (reg_ack !== 1'b1) fail("reg_ack", "no answer to the COEF[0] write");
    repeat (4) begin
      next_cycle();
      drive_cycle();
    end
  endtask

  // A lock marker, then locked bunches with a sample in all but two, and
  // the fall at the offset given, in one of the three cycles after the last
  // bunch but one. Strobes go on into the reset, which ignores them.
  task automatic locked_run(int index, real offset);
    logic signed [13:0] sample;
    bit                 valid;
    for (int bunch = 0; bunch < BUNCHES + 2; bunch++) begin
      next_cycle();
      drive_cycle();
      valid  = !(bunch == 3 || bunch == 8);
      sample = 14'($urandom);
      if (sample == 0) sample = 14'sd1;
      adc_phase = 1'b1;
      adc_turn  = bunch == 0;
      adc_valid = valid;
      adc_data  = sample;
      if (bunch < BUNCHES && rst_core_n === 1'b1) expect_bunch(cycle, valid, sample);
      if (bunch == BUNCHES - 2) fall_at(cycle + 1 + index % 3, offset);
      repeat (2) begin
        next_cycle();
        drive_cycle();
        idle_adc();
      end
    end
  endtask

  // The rise comes after the fifth edge after the cycle of the fall, so that
  // every reset lasts between 4.5 and 5.5 cycles. It runs beside the
  // stimulus, which goes on into the reset.
  task automatic release_reset();
    // Each wait ends just after the edge, once the edge monitor has counted it
    do begin
      @(posedge clk_core);
      #0.001;
    end while (cycle < fall_cycle + 5);
    #(last_edge + RISE_OFFSET - $realtime);
    if ($realtime - fall_time < 4.0 * CORE_PERIOD) fail("rst_core_n", "bench stimulus: reset shorter than four cycles");
    reset_lengths.push_back(($realtime - fall_time) / CORE_PERIOD);
    rst_core_n = 1'b1;
    released++;
  endtask

  task automatic wait_release();
    while (released < scheduled) begin
      next_cycle();
      drive_cycle();
    end
  endtask

  // MAIN
  initial begin
    corner = "?";
    void'($value$plusargs("corner=%s", corner));
    if (!$value$plusargs("clock_mean_ns=%f", clock_mean) || !$value$plusargs("dac_earliest_ns=%f", dac_earliest)
        || !$value$plusargs("dac_latest_ns=%f", dac_latest)) begin
      $display("RESET-DELAY FAIL: +clock_mean_ns, +dac_earliest_ns and +dac_latest_ns must be given");
      $error("reset_delay_tb has no window");
      $finish;
    end
    input_offset = clock_mean + 0.5;
    $display("RESET-DELAY %s: inputs %0.3f ns after the edge, DAC window %0.3f to %0.3f ns", corner, input_offset,
             dac_earliest, dac_latest);
    cleared[0] = 0;
    cleared[1] = 0;
    changes_near_falls = 0;
    foreach (changes[i]) changes[i] = 0;
    last_ports = {dac_phase, dac_valid, dac_kick};

    // POWER-UP RESET
    repeat (3) next_cycle();
    fall_at(cycle + 1, 3.1);
    wait_release();
    wait_ready();

    // LOCKED RUNS, EACH CUT BY A RESET
    for (int index = 0; index < FALLS; index++) begin
      write_coefficient();
      locked_run(index, FALL_OFFSETS[index]);
      wait_release();
      if (index < FALLS - 1) wait_ready();
    end
    repeat (8) next_cycle();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1ms;
    fail("run", "did not end within 1 ms");
    finish_run();
  end

  task automatic finish_run();
    int offsets;
    real sorted [$];
    sorted = offsets_used;
    sorted.sort();
    offsets = 0;
    foreach (sorted[i]) if (i == 0 || sorted[i] != sorted[i - 1]) offsets++;
    $display("RESET-DELAY %s: %0d resets at %0d offsets, %0d cleared on the second edge after the fall (offsets up to %0.3f ns) and %0d on the third (from %0.3f ns)",
             corner, resets, offsets, cleared[0], latest_second, cleared[1], earliest_third);
    $display("RESET-DELAY %s: %0d port bit changes judged (%0d of dac_kick, %0d of dac_valid, %0d of dac_phase), %0d within four edges of a fall, %0d cycles compared",
             corner, changes[0] + changes[1] + changes[2], changes[0], changes[1], changes[2], changes_near_falls, judged_cycles);
    $display("RESET-DELAY %s: changes from %0.3f to %0.3f ns after the edge", corner, earliest_seen, latest_seen);
    if (reset_lengths.size() > 0)
      $display("RESET-DELAY %s: resets of %0.3f to %0.3f cycles", corner, reset_lengths.min()[0], reset_lengths.max()[0]);
    if (reset_lengths.size() != resets) fail("run", $sformatf("%0d of %0d resets released", reset_lengths.size(), resets));
    if (resets - 1 < MIN_RESETS) fail("run", $sformatf("only %0d resets cut a locked run", resets - 1));
    if (cut_kicks != resets - 1) fail("run", $sformatf("only %0d of %0d resets cut a live kick", cut_kicks, resets - 1));
    if (changes[0] + changes[1] + changes[2] < MIN_CHANGES) fail("run", "too few port changes");
    if (errors == 0) begin
      $display("RESET-DELAY PASS");
    end else begin
      $display("RESET-DELAY FAIL at %0.3f ns on %s (%0d mismatches)", first_time, first_port, errors);
      $error("reset_delay_tb failed");
    end
    $finish;
  endtask

endmodule
