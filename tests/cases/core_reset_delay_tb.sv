// Routed tfb_core with annotated delays, its DAC ports judged at the core's pins around core resets that fall and rise across the clk_core period.
`timescale 1ns/1ps

module core_reset_delay_tb;

  localparam real         CORE_PERIOD   = 8.333;
  localparam real         CORE_HIGH     = 4.166;
  localparam real         FABRIC_PERIOD = 20.0;
  localparam real         FABRIC_START  = 2.9;         // first clk_fabric edge, away from the clk_core grid
  localparam int          COEF_ADDRESS  = 'h1020;      // channel 0, COEF[0]; channel k is 0x400k above
  localparam int          CONFIG_ADDRESS = 'h4000;     // beam 0, word 0; beam b is 0x800b above
  localparam int          STATUS_ADDRESS = 'h0004;
  localparam logic [15:0] UNIT_COEF     = 16'h4000;    // fir_out is the sample itself
  localparam int          BUNCHES       = 12;          // locked bunches before each fall
  localparam int          CONFIG_WORDS  = (BUNCHES + 3) / 2;
  localparam int          MIN_RESETS    = 20;
  localparam int          MIN_CHANGES   = 5000;
  localparam real         LATEST_TAKE   = 3.5;         // an edge more than this after a fall takes it

  // Falls across the period, densely in the first 0.5 ns after an edge and
  // in the last 3.5 ns before the next, where the synchronizers far along
  // the strip miss the first edge.
  localparam int  FALLS = 31;
  localparam real FALL_OFFSETS [FALLS] = '{
    0.02, 0.1, 0.2, 0.3, 0.4, 0.5, 1.2, 2.4, 3.6, 4.5,
    4.9, 5.1, 5.3, 5.5, 5.7, 5.9, 6.1, 6.3, 6.5, 6.7, 6.9, 7.1, 7.3, 7.5, 7.7, 7.9, 8.0, 8.1, 8.2, 8.27, 8.31};

  // Rises across the period as well, densely in the first 0.3 ns after an
  // edge, where the edge before may take them, and in the last 3.5 ns before
  // the next. Reset i rises at RISE_OFFSETS[i] after the fifth edge after its
  // fall, or after the sixth where that offset is below the fall's, so that
  // every reset lasts 5 to 6 cycles.
  localparam real RISE_OFFSETS [FALLS] = '{
    0.01, 0.04, 0.08, 0.12, 0.16, 0.2, 0.25, 0.3, 1.0, 2.5, 4.0,
    4.9, 5.2, 5.5, 5.7, 5.9, 6.1, 6.3, 6.5, 6.7, 6.9, 7.1, 7.3, 7.5, 7.7, 7.9, 8.0, 8.1, 8.2, 8.27, 8.31};
  localparam real POWER_UP_RISE  = 4.0;
  localparam real EARLIEST_TAKE  = 0.2;        // no edge more than this before a rise takes it

  // In RTL the first edge after the rise takes it, so the specification's
  // 516 and 518 cycles from the cycle of the rise are 515 and 517 edges from
  // the taking edge. Core ready waits for the bridge's copy of the last
  // chan_ready, and for the top's clear, which ends two edges earlier.
  localparam int  CHANNEL_READY_EDGES = 515;   // taking edge of the channel to chan_ready
  localparam int  CORE_READY_EDGES    = 517;   // latest taking edge of a channel to core ready
  localparam int  TOP_READY_EDGES     = 515;   // taking edge of u_rst_sync to core ready at the earliest

  // SET-UP FROM THE SDF SESSION
  real   core_clock_mean;     // mean clock arrival at the registers, which the budgets count from
  real   fabric_clock_mean;
  real   dac_earliest [4];    // least arrival at a DAC pin of the channel, early derate included
  real   dac_latest [4];      // greatest arrival, late derate included
  real   dac_required [4];    // what the DAC output budget leaves
  real   adc_offset;
  real   ahb_offset;
  real   ready_offset;
  string corner;

  // CLOCKS
  logic    clk_core = 1'b0;
  logic    clk_fabric = 1'b0;
  longint  cycle = 0;                   // clk_core edges so far; cycle n runs from edge n to edge n + 1
  realtime last_edge = 0.0;
  longint  fabric_cycle = 0;

  initial begin
    forever begin
      #(CORE_PERIOD - CORE_HIGH) clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
    end
  end

  initial begin
    #(FABRIC_START) clk_fabric = 1'b1;
    forever begin
      #(FABRIC_PERIOD / 2.0) clk_fabric = 1'b0;
      #(FABRIC_PERIOD / 2.0) clk_fabric = 1'b1;
    end
  end

  // DUT
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [13:0] adc_data [4];
  logic        adc_valid [4];
  logic        adc_turn [4];
  logic        adc_phase [4];
  logic [15:0] dac_kick [4];
  logic        dac_valid [4];
  logic        dac_phase [4];
  logic [19:0] scan_out;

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
    if (errors <= 30) $display("MISMATCH t=%0.3f ns: %s %s", $realtime, port, text);
  endfunction

  // EXPECTED PORTS
  // A sample on the ADC port in cycle c gives its kick in cycles c+10 to
  // c+12, with the strobe in c+10. With one tap after the lock and a unit
  // coefficient, the kick is the sample times the slot's gain over 1024.
  typedef struct packed {
    logic        phase;
    logic        valid;
    logic [15:0] kick;
  } dac_word_t;

  dac_word_t plan [4][longint];

  function automatic logic signed [13:0] gain_of(int channel, int slot);
    return 14'(3001 + 200 * (channel / 2) + 2 * slot);   // odd, so that every kick bit moves
  endfunction

  function automatic logic [15:0] kick_of(logic signed [13:0] sample, logic signed [13:0] gain);
    longint value;
    value = (longint'(sample) * longint'(gain)) >>> 10;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic void expect_bunch(int channel, longint c, int slot, bit valid, logic signed [13:0] sample);
    for (longint i = 0; i < 3; i++)
      plan[channel][c + 10 + i] = '{phase: i == 0, valid: valid,
                                    kick: valid ? kick_of(sample, gain_of(channel, slot)) : 16'd0};
  endfunction

  function automatic void cut_plan(int channel, longint from);
    dac_word_t rows [longint];
    longint    planned [$];
    rows = plan[channel];
    foreach (rows[at]) if (at >= from) planned.push_back(at);
    foreach (planned[i]) plan[channel].delete(planned[i]);
  endfunction

  // RESETS
  // Which edge took a fall at each synchronizer is read from its first
  // stage. Index 4 is the top's own synchronizer. A channel's registers
  // enter reset on the edge after its first stage takes the fall, and its
  // DAC port registers clear on the one after that, so from the stage's own
  // edge e the ports show the kick path through cycle e+1 and 0 from cycle
  // e+2.
  int      resets = 0;
  int      releases = 0;
  longint  fall_cycle = -1;
  real     fall_offset;
  realtime fall_time;
  longint  latest_edge;                  // the first edge more than LATEST_TAKE after the fall
  longint  taken_cycle [5] = '{-1, -1, -1, -1, -1};
  longint  ports_reached [4] = '{-1, -1, -1, -1};   // first edge that samples the ports after the first clear
  int      taken_first [5] = '{0, 0, 0, 0, 0};
  int      taken_second [5] = '{0, 0, 0, 0, 0};
  real     second_offsets [5][$];
  real     offsets_used [$];
  int      cut_kicks [4] = '{0, 0, 0, 0};
  bit      live_at_cut [4];

  // Releases (index 5 is the core-ready synchronizer)
  longint  rise_cycle = -1;              // cycle in which rst_core_n rose
  real     rise_offset;
  longint  rise_earliest;                // edge before the rise if it lies within EARLIEST_TAKE of it
  longint  rise_latest;                  // the first edge more than LATEST_TAKE after the rise
  longint  rise_taken [6];
  longint  ready_cycle [4];              // edge that launched chan_ready
  longint  core_ready_cycle;
  int      rise_first [6] = '{0, 0, 0, 0, 0, 0};
  int      rise_second [6] = '{0, 0, 0, 0, 0, 0};
  int      rise_before [6] = '{0, 0, 0, 0, 0, 0};
  real     rise_second_offsets [6][$];
  real     rise_before_offsets [6][$];
  real     rise_offsets_used [$];
  real     take_lag_least [6] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real     take_lag_most [6] = '{-1.0, -1.0, -1.0, -1.0, -1.0, -1.0};
  int      channel_ready_rises = 0;
  int      channel_ready_from_rise [longint];   // edges from the cycle of the rise to chan_ready
  int      core_ready_rises = 0;
  int      core_ready_from_top [longint];       // edges from u_rst_sync's taking edge to core ready
  int      core_ready_from_rise [longint];
  longint  quiet_cycles [4] = '{0, 0, 0, 0};    // port cycles judged 0 between a rise and chan_ready

  task automatic reset_at(longint at_cycle, real offset, real rise);
    realtime when;
    longint  rise_edge;
    when = last_edge + CORE_PERIOD * real'(at_cycle - cycle) + offset;
    fork
      begin
        #(when - $realtime);
        check_rise_done();
        rise_cycle  = -1;
        rst_core_n  = 1'b0;
        fall_cycle  = cycle;
        fall_offset = offset;
        fall_time   = $realtime;
        latest_edge = (CORE_PERIOD - offset > LATEST_TAKE) ? cycle + 1 : cycle + 2;
        foreach (taken_cycle[i]) taken_cycle[i] = -1;
        foreach (live_at_cut[i]) live_at_cut[i] = 0;
        resets++;
        if (resets > 1) offsets_used.push_back(offset);
        rise_edge = fall_cycle + (rise >= offset ? 5 : 6);
        #(when - offset + CORE_PERIOD * real'(rise_edge - fall_cycle) + rise - $realtime);
        end_reset(rise_edge, rise);
      end
    join_none
  endtask

  function automatic string stage_name(int index);
    return index < 4 ? $sformatf("u_chan%0d.u_reset_sync", index) : index == 4 ? "u_rst_sync" : "u_ready_rst_sync";
  endfunction

  function automatic void stage_took(int index);
    if (fall_cycle < 0 || taken_cycle[index] >= 0) return;
    taken_cycle[index] = cycle;
    if (index < 4) begin
      cut_plan(index, cycle + 2);
      if (ports_reached[index] < 0) ports_reached[index] = cycle + 3;
    end
    if (cycle <= fall_cycle)
      fail(stage_name(index), $sformatf("took the fall of rst_core_n %0.3f ns after edge %0d on that edge or before (edge %0d)",
                                        fall_offset, fall_cycle, cycle));
    else if (cycle > latest_edge)
      fail(stage_name(index), $sformatf("took the fall of rst_core_n %0.3f ns after edge %0d on edge %0d, after edge %0d, the first more than %0.1f ns after it",
                                        fall_offset, fall_cycle, cycle, latest_edge, LATEST_TAKE));
    else if (resets > 1) begin
      if (cycle == fall_cycle + 1) begin
        taken_first[index]++;
      end else begin
        taken_second[index]++;
        second_offsets[index].push_back(fall_offset);
      end
    end
  endfunction

  always @(negedge dut.u_chan0.\u_reset_sync.stage1 ) stage_took(0);
  always @(negedge dut.u_chan1.\u_reset_sync.stage1 ) stage_took(1);
  always @(negedge dut.u_chan2.\u_reset_sync.stage1 ) stage_took(2);
  always @(negedge dut.u_chan3.\u_reset_sync.stage1 ) stage_took(3);
  always @(negedge dut.\u_rst_sync.stage1 ) stage_took(4);

  // RELEASES
  // Which edge took a rise is read from the first flip-flop's output, held_n
  // in the five plain synchronizers and stage1 in the core-ready one. It
  // rises 0.9 to 2.4 ns after the taking edge at the core's pins, well
  // inside the cycle, so the edge is the last one before it.
  function automatic void release_at(longint at_cycle, real offset);
    rise_cycle    = at_cycle;
    rise_offset   = offset;
    rise_earliest = offset <= EARLIEST_TAKE ? at_cycle : at_cycle + 1;
    rise_latest   = (CORE_PERIOD - offset > LATEST_TAKE) ? at_cycle + 1 : at_cycle + 2;
    core_ready_cycle = -1;
    foreach (rise_taken[i]) rise_taken[i] = -1;
    foreach (ready_cycle[i]) ready_cycle[i] = -1;
    if (resets > 1) rise_offsets_used.push_back(offset);
  endfunction

  function automatic void rise_took(int index);
    real lag;
    if (fall_cycle < 0) return;
    if (rise_cycle < 0) begin
      fail(stage_name(index), $sformatf("first stage rose while rst_core_n was low (fell %0.3f ns after edge %0d)", fall_offset, fall_cycle));
      return;
    end
    if (rise_taken[index] >= 0) return;
    rise_taken[index] = cycle;
    lag = $realtime - last_edge;
    if (lag < take_lag_least[index]) take_lag_least[index] = lag;
    if (lag > take_lag_most[index]) take_lag_most[index] = lag;
    if (cycle < rise_earliest)
      fail(stage_name(index), $sformatf("took the rise of rst_core_n %0.3f ns after edge %0d on edge %0d, more than %0.1f ns before it",
                                        rise_offset, rise_cycle, cycle, EARLIEST_TAKE));
    else if (cycle > rise_latest)
      fail(stage_name(index), $sformatf("took the rise of rst_core_n %0.3f ns after edge %0d on edge %0d, after edge %0d, the first more than %0.1f ns after it",
                                        rise_offset, rise_cycle, cycle, rise_latest, LATEST_TAKE));
    else if (resets > 1) begin
      if (cycle == rise_cycle) begin
        rise_before[index]++;
        rise_before_offsets[index].push_back(rise_offset);
      end else if (cycle == rise_cycle + 1) begin
        rise_first[index]++;
      end else begin
        rise_second[index]++;
        rise_second_offsets[index].push_back(rise_offset);
      end
    end
  endfunction

  always @(posedge dut.u_chan0.\u_reset_sync.held_n ) rise_took(0);
  always @(posedge dut.u_chan1.\u_reset_sync.held_n ) rise_took(1);
  always @(posedge dut.u_chan2.\u_reset_sync.held_n ) rise_took(2);
  always @(posedge dut.u_chan3.\u_reset_sync.held_n ) rise_took(3);
  always @(posedge dut.\u_rst_sync.held_n ) rise_took(4);
  always @(posedge dut.\u_ready_rst_sync.stage1 ) rise_took(5);

  // READY LEVELS
  function automatic void channel_ready_rose(int channel);
    string name;
    if (fall_cycle < 0) return;
    name = $sformatf("u_chan%0d.chan_ready", channel);
    if (rise_cycle < 0 || rise_taken[channel] < 0 || ready_cycle[channel] >= 0) begin
      fail(name, $sformatf("rose on edge %0d before its synchronizer took the rise, or twice", cycle));
      return;
    end
    ready_cycle[channel] = cycle;
    if (cycle != rise_taken[channel] + CHANNEL_READY_EDGES)
      fail(name, $sformatf("rose %0d edges after its synchronizer took the rise of rst_core_n %0.3f ns after edge %0d, not %0d",
                           cycle - rise_taken[channel], rise_offset, rise_cycle, CHANNEL_READY_EDGES));
    else if (resets > 1) begin
      channel_ready_rises++;
      channel_ready_from_rise[cycle - rise_cycle]++;
    end
  endfunction

  always @(posedge dut.u_chan0.chan_ready) channel_ready_rose(0);
  always @(posedge dut.u_chan1.chan_ready) channel_ready_rose(1);
  always @(posedge dut.u_chan2.chan_ready) channel_ready_rose(2);
  always @(posedge dut.u_chan3.chan_ready) channel_ready_rose(3);

  function automatic longint ready_due();
    longint due;
    due = rise_taken[4] + TOP_READY_EDGES;
    for (int k = 0; k < 4; k++) begin
      if (rise_taken[k] < 0) return -1;
      if (rise_taken[k] + CORE_READY_EDGES > due) due = rise_taken[k] + CORE_READY_EDGES;
    end
    return rise_taken[4] < 0 ? -1 : due;
  endfunction

  always @(posedge dut.\u_bridge.core_ready ) begin
    if (fall_cycle >= 0) begin
      if (rise_cycle < 0 || core_ready_cycle >= 0 || ready_due() < 0) begin
        fail("u_bridge.core_ready", $sformatf("rose on edge %0d before every synchronizer took the rise, or twice", cycle));
      end else begin
        core_ready_cycle = cycle;
        if (cycle != ready_due())
          fail("u_bridge.core_ready", $sformatf("rose on edge %0d, not on edge %0d (rise of rst_core_n %0.3f ns after edge %0d)",
                                                cycle, ready_due(), rise_offset, rise_cycle));
        else if (resets > 1) begin
          core_ready_rises++;
          core_ready_from_top[cycle - rise_taken[4]]++;
          core_ready_from_rise[cycle - rise_cycle]++;
        end
        $display("CORE-RESET-DELAY %s: reset %0d rose %0.3f ns after edge %0d, taken %0d %0d %0d %0d %0d %0d edges later (u_chan0 to u_chan3, u_rst_sync, u_ready_rst_sync), chan_ready %0d %0d %0d %0d and core ready %0d edges after the rise's cycle",
                 corner, resets - 1, rise_offset, rise_cycle, rise_taken[0] - rise_cycle, rise_taken[1] - rise_cycle, rise_taken[2] - rise_cycle,
                 rise_taken[3] - rise_cycle, rise_taken[4] - rise_cycle, rise_taken[5] - rise_cycle, ready_cycle[0] - rise_cycle,
                 ready_cycle[1] - rise_cycle, ready_cycle[2] - rise_cycle, ready_cycle[3] - rise_cycle, cycle - rise_cycle);
      end
    end
  end

  // Levels that are late fail on the edge after they were due.
  function automatic void check_ready_due();
    if (rise_cycle < 0) return;
    for (int k = 0; k < 4; k++)
      if (rise_taken[k] >= 0 && ready_cycle[k] < 0 && cycle == rise_taken[k] + CHANNEL_READY_EDGES + 1)
        fail($sformatf("u_chan%0d.chan_ready", k), $sformatf("did not rise %0d edges after its synchronizer took the rise of rst_core_n %0.3f ns after edge %0d",
                                                             CHANNEL_READY_EDGES, rise_offset, rise_cycle));
    if (core_ready_cycle < 0 && ready_due() >= 0 && cycle == ready_due() + 1)
      fail("u_bridge.core_ready", $sformatf("did not rise on edge %0d (rise of rst_core_n %0.3f ns after edge %0d)", ready_due(), rise_offset, rise_cycle));
  endfunction

  function automatic void check_rise_done();
    if (rise_cycle < 0) return;
    for (int i = 0; i < 6; i++)
      if (rise_taken[i] < 0) fail(stage_name(i), $sformatf("never took the rise of rst_core_n %0.3f ns after edge %0d", rise_offset, rise_cycle));
    for (int k = 0; k < 4; k++)
      if (ready_cycle[k] < 0) fail($sformatf("u_chan%0d.chan_ready", k), $sformatf("never rose after the rise of rst_core_n %0.3f ns after edge %0d", rise_offset, rise_cycle));
    if (core_ready_cycle < 0) fail("u_bridge.core_ready", $sformatf("never rose after the rise of rst_core_n %0.3f ns after edge %0d", rise_offset, rise_cycle));
  endfunction

  // EDGE MONITOR
  // Outputs are sampled at the edge that ends their cycle, before any cell
  // behind the edge can move.
  longint judged_cycles = 0;

  function automatic string text_of(dac_word_t word);
    return $sformatf("phase %b valid %b kick %h", word.phase, word.valid, word.kick);
  endfunction

  function automatic string port_of(int channel, dac_word_t a, dac_word_t b);
    dac_word_t diff;
    diff = a ^ b;
    if ($isunknown(a)) diff = a ^ a;
    for (int i = 15; i >= 0; i--) if (diff[i] !== 1'b0) return $sformatf("dac%0d_kick[%0d]", channel, i);
    if (diff[16] !== 1'b0) return $sformatf("dac%0d_valid", channel);
    if (diff[17] !== 1'b0) return $sformatf("dac%0d_phase", channel);
    return $sformatf("dac%0d", channel);
  endfunction

  function automatic void judge_edge(int channel);
    dac_word_t seen;
    dac_word_t wanted;
    seen = {dac_phase[channel], dac_valid[channel], dac_kick[channel]};
    if (ports_reached[channel] >= 0 && cycle >= ports_reached[channel]) begin
      judged_cycles++;
      wanted = plan[channel].exists(cycle - 1) ? plan[channel][cycle - 1] : '0;
      if ($isunknown(seen))
        fail(port_of(channel, seen, seen), $sformatf("is unknown in cycle %0d", cycle - 1));
      else if (seen !== wanted)
        fail(port_of(channel, seen, wanted), $sformatf("reads %s in cycle %0d (rst_core_n fell %0.3f ns after edge %0d, taken on edge %0d), expected %s",
                                                       text_of(seen), cycle - 1, fall_offset, fall_cycle, taken_cycle[channel], text_of(wanted)));
      if (rise_cycle >= 0 && cycle > rise_cycle && ready_cycle[channel] < 0 && wanted === '0) quiet_cycles[channel]++;
      if (taken_cycle[channel] >= 0 && cycle - 1 == taken_cycle[channel] + 1 && wanted.kick !== '0 && !live_at_cut[channel]) begin
        live_at_cut[channel] = 1;
        cut_kicks[channel]++;
      end
    end
    plan[channel].delete(cycle - 1);
  endfunction

  always @(posedge clk_core) begin
    last_edge = $realtime;
    cycle++;
    for (int k = 0; k < 4; k++) judge_edge(k);
    check_ready_due();
  end

  // CHANGE MONITOR
  // Every bit change of a DAC port from the first fall on must come within
  // its channel's window after a clk_core edge at the core's clock pin.
  dac_word_t last_ports [4];
  longint    changes [4][3];             // kick bits, valid, phase
  real       earliest_seen [4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real       latest_seen [4] = '{-1.0, -1.0, -1.0, -1.0};

  function automatic void port_changed(int channel);
    dac_word_t now;
    real       after;
    now = {dac_phase[channel], dac_valid[channel], dac_kick[channel]};
    if (fall_cycle >= 0) begin
      after = $realtime - last_edge;
      for (int i = 0; i < 18; i++) begin
        if (now[i] !== last_ports[channel][i]) begin
          changes[channel][i < 16 ? 0 : i - 15]++;
          if (after < earliest_seen[channel]) earliest_seen[channel] = after;
          if (after > latest_seen[channel]) latest_seen[channel] = after;
          if (after < dac_earliest[channel] || after > dac_latest[channel] || after > dac_required[channel])
            fail(i < 16 ? $sformatf("dac%0d_kick[%0d]", channel, i) : $sformatf(i == 16 ? "dac%0d_valid" : "dac%0d_phase", channel),
                 $sformatf("changed %0.3f ns after the clk_core edge, outside %0.3f to %0.3f ns (rst_core_n fell %0.3f ns after edge %0d)",
                           after, dac_earliest[channel], dac_latest[channel], fall_offset, fall_cycle));
        end
      end
      if (ports_reached[channel] >= 0 && cycle >= ports_reached[channel] && $isunknown(now))
        fail(port_of(channel, now, now), "turns unknown between edges");
    end
    last_ports[channel] = now;
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_watch
    always @(dac_kick[k] or dac_valid[k] or dac_phase[k]) port_changed(k);
  end

  // REGISTER PORT
  // One transfer at a time. Address and control change at a fixed offset
  // after a clk_fabric edge, and so does the write data in the data phase.
  // The bus's ahb_hready follows ahb_hreadyout, taken late in each cycle
  // once the output budget has settled it and still inside the input budget.
  always @(posedge clk_fabric) begin
    fabric_cycle++;
    #(ready_offset) ahb_hready = ahb_hreadyout;
  end

  task automatic fabric_edge();
    @(posedge clk_fabric);
    #(ahb_offset);
  endtask

  task automatic ahb_transfer(int address, bit write, logic [31:0] data, output logic [31:0] rdata, output bit error);
    int waited;
    fabric_edge();
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 16'(address);
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(posedge clk_fabric);
    waited = 0;
    while (ahb_hready !== 1'b1 && waited < 100) begin
      @(posedge clk_fabric);
      waited++;
    end
    #(ahb_offset);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 16'($urandom);
    if (write) ahb_hwdata = data;
    waited = 0;
    do begin
      @(posedge clk_fabric);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 200);
    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0 || waited >= 200;
    #(ahb_offset);
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_write(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(address, 1'b1, data, rdata, error);
    if (error) fail("ahb", $sformatf("write of %08h to %04h ended with ERROR or no response", data, address));
  endtask

  task automatic wait_core_ready();
    logic [31:0] rdata;
    bit          error;
    int          polls;
    polls = 0;
    do begin
      repeat (4) fabric_edge();
      ahb_transfer(STATUS_ADDRESS, 1'b0, '0, rdata, error);
      polls++;
    end while ((error || rdata[0] !== 1'b1) && polls < 400);
    if (rdata[0] !== 1'b1) fail("ahb", "core ready never rose after the reset");
  endtask

  // The configuration memory and every COEF[0] are cleared by each core
  // reset, so they are written again before every lock.
  task automatic configure();
    for (int k = 0; k < 4; k++) ahb_write(COEF_ADDRESS + 'h400 * k, 32'(UNIT_COEF));
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < CONFIG_WORDS; w++)
        ahb_write(CONFIG_ADDRESS + 'h800 * b + 4 * w, {2'b00, gain_of(2 * b, 2 * w + 1), 2'b00, gain_of(2 * b, 2 * w)});
  endtask

  // ADC PORTS
  task automatic next_cycle();
    @(posedge clk_core);
    #(adc_offset);
  endtask

  task automatic idle_adc();
    for (int k = 0; k < 4; k++) begin
      adc_phase[k] = 1'b0;
      adc_turn[k]  = 1'b0;
      adc_valid[k] = 1'b0;
      adc_data[k]  = 14'($urandom);
    end
  endtask

  // A lock marker on all four channels, then locked bunches with a sample
  // in most slots, and the fall at the offset given in one of the three
  // cycles after the last bunch but one. Strobes go on into the reset and
  // past the rise, and the unlocked channels ignore them.
  task automatic locked_run(int index, real offset, real rise);
    logic signed [13:0] sample;
    bit                 valid;
    for (int bunch = 0; bunch < BUNCHES + 2; bunch++) begin
      next_cycle();
      for (int k = 0; k < 4; k++) begin
        valid  = !(bunch == 2 + k || bunch == 6 - k);
        sample = 14'($urandom);
        if (sample == 0) sample = 14'sd1;
        adc_phase[k] = 1'b1;
        adc_turn[k]  = bunch == 0;
        adc_valid[k] = valid;
        adc_data[k]  = sample;
        if (bunch < BUNCHES && rst_core_n === 1'b1) expect_bunch(k, cycle, bunch, valid, sample);
      end
      if (bunch == BUNCHES - 2) reset_at(cycle + 1 + index % 3, offset, rise);
      repeat (2) begin
        next_cycle();
        idle_adc();
      end
    end
  endtask

  function automatic void end_reset(longint at_cycle, real offset);
    if ($realtime - fall_time < 4.0 * CORE_PERIOD) fail("rst_core_n", "bench stimulus: reset shorter than four cycles");
    if (cycle != at_cycle) fail("rst_core_n", $sformatf("bench stimulus: rise in cycle %0d, not %0d", cycle, at_cycle));
    for (int i = 0; i < 5; i++)
      if (taken_cycle[i] < 0) fail(stage_name(i), $sformatf("never took the fall of rst_core_n %0.3f ns after edge %0d", fall_offset, fall_cycle));
    if ({dut.u_chan0.chan_ready, dut.u_chan1.chan_ready, dut.u_chan2.chan_ready, dut.u_chan3.chan_ready, dut.\u_bridge.core_ready } !== 5'b0)
      fail("rst_core_n", "a ready level is not 0 when the reset ends");
    rst_core_n = 1'b1;
    release_at(cycle, offset);
    releases++;
    $display("CORE-RESET-DELAY %s: reset %0d fell at %0.3f ns, %0.3f ns after edge %0d, taken %0d %0d %0d %0d %0d edges later (u_chan0 to u_chan3, u_rst_sync), rose %0.3f ns after edge %0d, %0.3f cycles later",
             corner, resets - 1, fall_time, fall_offset, fall_cycle, taken_cycle[0] - fall_cycle, taken_cycle[1] - fall_cycle,
             taken_cycle[2] - fall_cycle, taken_cycle[3] - fall_cycle, taken_cycle[4] - fall_cycle, offset, cycle,
             ($realtime - fall_time) / CORE_PERIOD);
  endfunction

  task automatic wait_release();
    while (resets == 0 || releases < resets) next_cycle();
  endtask

  // MAIN
  initial begin
    corner = "?";
    void'($value$plusargs("corner=%s", corner));
    if (!$value$plusargs("core_clock_mean_ns=%f", core_clock_mean) || !$value$plusargs("fabric_clock_mean_ns=%f", fabric_clock_mean)) begin
      $display("CORE-RESET-DELAY FAIL: +core_clock_mean_ns and +fabric_clock_mean_ns must be given");
      $error("core_reset_delay_tb has no input offsets");
      $finish;
    end
    for (int k = 0; k < 4; k++) begin
      if (!$value$plusargs($sformatf("dac%0d_earliest_ns=%%f", k), dac_earliest[k])
          || !$value$plusargs($sformatf("dac%0d_latest_ns=%%f", k), dac_latest[k])
          || !$value$plusargs($sformatf("dac%0d_required_ns=%%f", k), dac_required[k])) begin
        $display("CORE-RESET-DELAY FAIL: channel %0d has no DAC window", k);
        $error("core_reset_delay_tb has no window");
        $finish;
      end
    end
    adc_offset   = core_clock_mean + 0.5;
    ahb_offset   = fabric_clock_mean + 2.0;
    ready_offset = fabric_clock_mean + 10.0;
    $display("CORE-RESET-DELAY %s: ADC inputs %0.3f ns after the clk_core edge, AHB inputs %0.3f ns and ahb_hready %0.3f ns after the clk_fabric edge",
             corner, adc_offset, ahb_offset, ready_offset);
    for (int k = 0; k < 4; k++)
      $display("CORE-RESET-DELAY %s: dac%0d window %0.3f to %0.3f ns, budget leaves %0.3f ns", corner, k, dac_earliest[k],
               dac_latest[k], dac_required[k]);
    for (int k = 0; k < 4; k++) for (int i = 0; i < 3; i++) changes[k][i] = 0;
    foreach (last_ports[k]) last_ports[k] = {dac_phase[k], dac_valid[k], dac_kick[k]};
    idle_adc();

    // POWER-UP RESETS
    repeat (3) next_cycle();
    reset_at(cycle + 1, 3.1, POWER_UP_RISE);
    wait_release();
    repeat (36) fabric_edge();
    rst_fabric_n = 1'b1;
    $display("CORE-RESET-DELAY %s: power-up resets released at %0.3f ns", corner, $realtime);

    // LOCKED RUNS, EACH CUT BY A RESET
    for (int index = 0; index < FALLS; index++) begin
      wait_core_ready();
      configure();
      locked_run(index, FALL_OFFSETS[index], RISE_OFFSETS[index]);
      wait_release();
    end
    wait_core_ready();
    repeat (8) next_cycle();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2ms;
    fail("run", "did not end within 2 ms");
    finish_run();
  end

  function automatic string offsets_text(real offsets [$]);
    string text;
    real   sorted [$];
    sorted = offsets;
    sorted.sort();
    text = "";
    foreach (sorted[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0.2f", sorted[i])};
    return sorted.size() == 0 ? "none" : text;
  endfunction

  function automatic string counts_text(int counts [longint]);
    string text;
    text = "";
    foreach (counts[edges]) text = {text, text == "" ? "" : ", ", $sformatf("%0d in %0d", edges, counts[edges])};
    return text == "" ? "none" : text;
  endfunction

  task automatic finish_run();
    int     offsets;
    real    sorted [$];
    longint total;
    sorted = offsets_used;
    sorted.sort();
    offsets = 0;
    foreach (sorted[i]) if (i == 0 || sorted[i] != sorted[i - 1]) offsets++;
    $display("CORE-RESET-DELAY %s: %0d resets after the power-up one, falls at %0d offsets", corner, resets - 1, offsets);
    for (int i = 0; i < 5; i++) begin
      $display("CORE-RESET-DELAY %s: %s took %0d falls on the first edge after them and %0d on the second", corner,
               stage_name(i), taken_first[i], taken_second[i]);
      $display("CORE-RESET-DELAY %s: %s second edge at offsets %s", corner, stage_name(i), offsets_text(second_offsets[i]));
    end
    check_rise_done();
    sorted = rise_offsets_used;
    $display("CORE-RESET-DELAY %s: %0d rises after the power-up one, at offsets %s", corner, sorted.size(), offsets_text(sorted));
    for (int i = 0; i < 6; i++) begin
      $display("CORE-RESET-DELAY %s: %s took %0d rises on the first edge after them, %0d on the second and %0d on the edge before, its first stage rising %0.3f to %0.3f ns after the edge",
               corner, stage_name(i), rise_first[i], rise_second[i], rise_before[i], take_lag_least[i], take_lag_most[i]);
      $display("CORE-RESET-DELAY %s: %s second edge at offsets %s, edge before at offsets %s", corner, stage_name(i),
               offsets_text(rise_second_offsets[i]), offsets_text(rise_before_offsets[i]));
    end
    $display("CORE-RESET-DELAY %s: chan_ready rose %0d edges after its synchronizer's edge %0d times, from the cycle of the rise %s",
             corner, CHANNEL_READY_EDGES, channel_ready_rises, counts_text(channel_ready_from_rise));
    $display("CORE-RESET-DELAY %s: core ready rose on its edge %0d times, from the edge of u_rst_sync %s, from the cycle of the rise %s",
             corner, core_ready_rises, counts_text(core_ready_from_top), counts_text(core_ready_from_rise));
    $display("CORE-RESET-DELAY %s: DAC ports judged 0 from the rise to chan_ready in %0d %0d %0d %0d cycles", corner,
             quiet_cycles[0], quiet_cycles[1], quiet_cycles[2], quiet_cycles[3]);

    total = 0;
    for (int k = 0; k < 4; k++) begin
      total += changes[k][0] + changes[k][1] + changes[k][2];
      $display("CORE-RESET-DELAY %s: dac%0d %0d bit changes judged (%0d kick, %0d valid, %0d phase), from %0.3f to %0.3f ns after the edge, %0d resets cut a live kick",
               corner, k, changes[k][0] + changes[k][1] + changes[k][2], changes[k][0], changes[k][1], changes[k][2],
               earliest_seen[k], latest_seen[k], cut_kicks[k]);
    end
    $display("CORE-RESET-DELAY %s: %0d bit changes and %0d port cycles judged", corner, total, judged_cycles);
    if (resets - 1 < MIN_RESETS) fail("run", $sformatf("only %0d resets cut a locked run", resets - 1));
    if (total < MIN_CHANGES) fail("run", $sformatf("only %0d port changes", total));
    for (int k = 0; k < 4; k++)
      if (cut_kicks[k] != resets - 1) fail("run", $sformatf("only %0d of %0d resets cut a live kick on channel %0d", cut_kicks[k], resets - 1, k));
    if (corner == "slow" && taken_second[3] == 0) fail("run", "no fall was taken by the second edge at u_chan3");
    if (rise_offsets_used.size() < MIN_RESETS) fail("run", $sformatf("only %0d rises judged", rise_offsets_used.size()));
    for (int i = 0; i < 6; i++)
      if (rise_first[i] == 0) fail("run", $sformatf("no rise was taken by the first edge at %s", stage_name(i)));
    if (corner == "slow" && rise_second[3] == 0) fail("run", "no rise was taken by the second edge at u_chan3");
    if (channel_ready_rises != 4 * rise_offsets_used.size()) fail("run", $sformatf("only %0d chan_ready rises judged", channel_ready_rises));
    if (core_ready_rises != rise_offsets_used.size()) fail("run", $sformatf("only %0d core-ready rises judged", core_ready_rises));
    for (int k = 0; k < 4; k++)
      if (quiet_cycles[k] < longint'(CHANNEL_READY_EDGES) * rise_offsets_used.size())
        fail("run", $sformatf("only %0d cycles of dac%0d judged between the rises and chan_ready", quiet_cycles[k], k));
    if (errors == 0) begin
      $display("CORE-RESET-DELAY PASS");
    end else begin
      $display("CORE-RESET-DELAY FAIL at %0.3f ns on %s (%0d mismatches)", first_time, first_port, errors);
      $error("core_reset_delay_tb failed");
    end
    $finish;
  endtask

endmodule
