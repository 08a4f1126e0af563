// Self-checking testbench of tfb_core against the reference model.
`timescale 1ns/1ps

module tfb_core_tb;
  import tfb_model_pkg::*;

  // AHB TRANSFER RECORD
  class ahb_transfer;
    int          address;
    bit          write;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    bit          other_slave;   // a transfer to another slave on the same bus
    int          other_waits;
    bit          checked;       // judged by the bench against the model
    bit          timed;         // taken while clk_fabric was locked to clk_core
    int          live;          // index of a setting written under traffic, else -1
    int          change;        // the STROBE_LATE change that the write opened, else -1
    int          ready_before;  // values STATUS bit 0 may hold after the clk_fabric edge before the address phase
    int          ready_after;   // and after the edge of the address phase
    int          ready_open;    // and at any edge from then up to the response
    bit          done;
    bit          error;
    bit          aborted;
    logic [31:0] rdata;
    int          waits;
    longint      taken_at;      // clk_core cycle of the address phase
    longint      done_at;
    realtime     taken_time;
    realtime     done_time;
    longint      taken_fabric;  // clk_fabric cycle of the address phase
    longint      done_fabric;

    function new(int address, bit write, logic [31:0] data, bit checked = 1);
      this.address = address;
      this.write = write;
      this.data = data;
      this.size = 3'd2;
      this.trans = 2'b10;
      this.select = 1;
      this.other_slave = 0;
      this.other_waits = 0;
      this.checked = checked;
      this.timed = 0;
      this.live = -1;
      this.change = -1;
      this.ready_before = 0;
      this.ready_after = 0;
      this.ready_open = 0;
      this.done = 0;
      this.error = 0;
      this.aborted = 0;
      this.rdata = 0;
      this.waits = 0;
      this.taken_at = -1;
      this.done_at = -1;
      this.taken_time = -1.0;
      this.done_time = -1.0;
      this.taken_fabric = -1;
      this.done_fabric = -1;
    endfunction

    function bit is_transfer();
      return select && trans[1] && !other_slave;
    endfunction
  endclass

  // Function results passed straight into a constructor arrive as zero when
  // the bench is built by Verilator 5.046, so every transfer is made here.
  function automatic ahb_transfer transfer(int address, bit write, logic [31:0] data, bit checked = 1);
    ahb_transfer t;
    t = new(address, write, data, checked);
    return t;
  endfunction

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period;
  real   fabric_period;
  real   fabric_offset;
  bit    clocks_set;
  bit    fabric_locked;
  int    fabric_grid;
  longint locked_since;   // first clk_fabric cycle of the present lock
  int    errors;
  int    notes;

  core_model model;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  bit   core_clock_on;
  longint cycle;          // clk_core rising edges
  longint fabric_cycle;   // clk_fabric rising edges
  realtime last_core_edge = 0.0;
  bit     powered = 0;    // the power-up resets have fallen

  // CORE RESET TIMING
  // rst_core_n falls between edges reset_fall_cycle and reset_fall_cycle + 1.
  // The core registers take the reset on edge reset_edge, two edges later,
  // and the DAC port registers on the edge after that.
  localparam int CORE_RESET_CYCLES = 4;
  // These are set where they are declared, because the posedge block may run
  // ahead of the main initial block at time zero.
  longint reset_fall_cycle = -1;
  longint reset_edge = -1;
  longint judged_from = -1;       // first cycle whose DAC ports are judged
  int     reset_low_edges = 0;    // clk_core edges while rst_core_n is low
  longint kicks_after_fall [2] = '{0, 0};   // valid kicks expected after the first and the second edge after the fall
  bit     dac_quiet = 0;          // every DAC port must read 0 from the DAC clear on
  longint ready_edge = -1;        // ADC edge from which the model takes the channels as ready, CHANNEL_READY_CYCLES after the release

  // DUT PORTS
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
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
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) $display("MISMATCH t=%0t cycle=%0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 60) $display("NOTE t=%0t cycle=%0d: %s", $realtime, cycle, text);
  endfunction

  // CLOCK GENERATION
  // The periods are plusargs, so the delays are known only at run time.
  /* verilator lint_off ZERODLY */
  initial begin
    clk_core = 0;
    wait (clocks_set);
    forever begin
      #(core_period / 2.0);
      if (core_clock_on || clk_core) clk_core = ~clk_core;
    end
  end

  // A locked clk_fabric rises a quarter period after every third clk_core
  // edge, with the edge count at fabric_grid modulo 3. It then runs at 40 MHz.
  initial begin
    clk_fabric = 0;
    wait (clocks_set);
    #(fabric_offset);
    forever begin
      if (!fabric_locked || clk_fabric) begin
        #(fabric_period / 2.0);
        clk_fabric = ~clk_fabric;
      end else begin
        @(posedge clk_core);
        #(core_period / 4.0);
        if (cycle % 3 == longint'(fabric_grid)) begin
          clk_fabric = 1;
          #(core_period * 1.5);
          clk_fabric = 0;
        end
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // CORE READY AS THE FABRIC SEES IT
  // Core ready falls with rst_core_n at once and rises on clk_core edge
  // ready_rise_cycle. STATUS bit 0 shows it through two clk_fabric stages, so
  // after fabric edge n it holds what the first stage took at edge n - 1. A
  // fabric edge within SYNC_WINDOW of a change of core ready may take either
  // value, as a flip-flop does whose input changes at its edge. A core-domain
  // transfer is taken only if core ready may be seen high at its address
  // phase, and ends with ERROR only if it may be seen low while it is open.
  localparam realtime SYNC_WINDOW = 1.0;
  localparam longint  READY_CYCLES = 518;           // from the cycle in which rst_core_n rises
  localparam longint  CHANNEL_READY_CYCLES = 516;   // chan_ready, and the ADC edge of the first marker that can lock

  realtime reset_asserted_time;
  longint  reset_count;
  longint  ready_rise_cycle = -1;
  realtime ready_change_time [$];
  int      ready_change_mask [$];   // values core ready may hold from that time on, bit 0 for 0 and bit 1 for 1
  realtime fabric_edge_time [longint];

  // Changes older than any open transfer are dropped.
  function automatic void ready_change(int mask);
    while (ready_change_time.size() > 2 && ready_change_time[1] < $realtime - 50000.0) begin
      void'(ready_change_time.pop_front());
      void'(ready_change_mask.pop_front());
    end
    ready_change_time.push_back($realtime);
    ready_change_mask.push_back(mask);
  endfunction

  // Values of core ready that a clk_fabric edge at time 'at' may take
  function automatic int ready_level(realtime at);
    int mask;
    mask = 3;
    foreach (ready_change_time[i]) begin
      if (ready_change_time[i] <= at) mask = ready_change_mask[i];
    end
    foreach (ready_change_time[i]) begin
      if (ready_change_time[i] > at - SYNC_WINDOW && ready_change_time[i] < at + SYNC_WINDOW)
        mask |= ready_change_mask[i] | (i > 0 ? ready_change_mask[i - 1] : 3);
    end
    return mask;
  endfunction

  // Values that STATUS bit 0 may hold after clk_fabric edge n
  function automatic int ready_synced(longint n);
    if (!fabric_edge_time.exists(n - 1)) return 3;
    return ready_level(fabric_edge_time[n - 1]);
  endfunction

  // EXPECTED DAC OUTPUT
  typedef struct {
    longint kick;
    bit     valid;
    bit     phase;
    bit     or_zero;   // an error bunch's cycles may also show zero
    int     doubt;     // a write in flight may have reached the bunch
    longint new_kick;
    longint source;    // ADC edge of the bunch
    int     hold;      // cycle of the held kick, 0 to 2
    bit     strobe;    // the bunch gives a strobe, placed by STROBE_LATE
    bit     early;     // the bunch showed its strobe in c+10
    bit     early_seen;
  } dac_expect_t;

  dac_expect_t expected [longint];    // key: cycle * 4 + channel
  longint      worst_latency;
  longint      strobes_early [4];
  longint      strobes_late [4];
  longint      strobes_doubled [4];
  longint      strobes_lost [4];
  longint      kicks_seen [4];
  longint      phase_pulses [4];
  bit          measuring;
  bit          workload_figures;
  longint      measure_first [4];
  longint      measure_last [4];
  longint      measure_count [4];
  longint      dac_checked;

  function automatic void expect_bunch(int k, longint at, bunch_t bunch);
    dac_expect_t one;
    longint key;
    if (bunch.processed) begin
      for (longint i = 0; i < 3; i++) begin
        one.kick = bunch.kick;
        one.valid = bunch.valid;
        one.phase = i == 0;
        one.or_zero = 0;
        one.doubt = bunch.doubt;
        one.new_kick = bunch.new_kick;
        one.source = at;
        one.hold = int'(i);
        one.strobe = 1;
        one.early = 0;
        one.early_seen = 0;
        expected[(at + 10 + i) * 4 + longint'(k)] = one;
      end
    end
    // The cycles of an error bunch show zero. Where they overlap the hold of
    // the bunch before, either value is accepted.
    if (bunch.failed) begin
      for (longint i = 0; i < 3; i++) begin
        key = (at + 10 + i) * 4 + longint'(k);
        if (expected.exists(key)) expected[key].or_zero = 1;
      end
    end
  endfunction

  function automatic void flush_expected(longint from);
    for (longint at = from; at < from + 16; at++) begin
      for (longint k = 0; k < 4; k++) expected.delete(at * 4 + k);
    end
  endfunction

  // WRITES UNDER TRAFFIC
  // The acknowledge that a setting write acts after is hidden inside the core,
  // so the bench knows only that it falls within the bus transfer.
  localparam longint SETTING_REACH = 10;            // a bunch meets every setting between its ADC edge and its kick, 10 cycles on
  localparam longint LIVE_LEAD = SETTING_REACH + 6;  // a write is announced this long before it is issued
  bit live_early;   // deliberate fault: the model takes each write one bunch before its window

  // WRITE EDGE
  // With clk_fabric locked, a channel register write takes effect a fixed
  // number of cycles after its address phase. A bunch that took the new
  // value of a write taken d cycles before its ADC edge bounds that number
  // from above by d + 9, one that kept the old value from below by d + 10.
  // A clear of ERROR takes the same path, so a timed clear is placed to the
  // cycle once the number is pinned.
  longint edge_low [4];
  longint edge_high [4];
  int     clear_offsets [longint];   // key: channel * 64 + 32 + clear cycle - set cycle

  function automatic void note_edge(int k, longint lead, bit took_new);
    if (took_new && lead + 9 < edge_high[k]) edge_high[k] = lead + 9;
    if (!took_new && lead + 10 > edge_low[k]) edge_low[k] = lead + 10;
  endfunction

  function automatic int clears_at(int k, longint offset);
    longint key;
    key = longint'(k) * 64 + 32 + offset;
    return clear_offsets.exists(key) ? clear_offsets[key] : 0;
  endfunction

  function automatic longint clear_edge(ahb_transfer t);
    int k;
    if (!t.timed || !t.write || t.address < ADDR_CHANNEL || t.address >= ADDR_CHANNEL + 'h1000) return -1;
    if (((t.address - ADDR_CHANNEL) % 'h400) / 4 != REG_ERROR) return -1;
    k = (t.address - ADDR_CHANNEL) / 'h400;
    if (edge_low[k] != edge_high[k]) return -1;
    return t.taken_at + edge_low[k];
  endfunction

  // The kick of a bunch that a write in flight may have reached must be the
  // old or the new outcome as a whole. The old one is excluded once the
  // transfer had ended before the ADC edge, the new one while the transfer
  // was not yet taken by the last stage. After a channel has shown the new
  // value, its later bunches must keep it.
  function automatic longint settle_kick(int k, dac_expect_t want);
    live_write_t write;
    longint at;
    bit may_old;
    bit may_new;
    bit is_old;
    bit is_new;
    int choice;
    longint chosen;
    at = want.source;
    write = model.live[want.doubt];
    may_old = !(write.done && write.done_at <= at);
    may_new = write.taken_at >= 0 && write.taken_at < at + SETTING_REACH;
    if (live_early && write.taken_at >= 0 && write.taken_at < at + SETTING_REACH + 3) begin
      may_old = 0;
      may_new = 1;
    end
    is_old = dac_kick[k] == 16'(want.kick);
    is_new = dac_kick[k] == 16'(want.new_kick);
    chosen = want.kick;
    if (is_old && is_new) begin
      choice = 2;
      model.live[want.doubt].seen_same++;
    end else if (is_new && may_new) begin
      choice = 1;
      chosen = want.new_kick;
      model.live[want.doubt].seen_new++;
      model.live[want.doubt].switched[k] = 1;
    end else if (is_old && may_old) begin
      choice = 0;
      model.live[want.doubt].seen_old++;
      if (write.switched[k])
        fail($sformatf("dac%0d kick %0d of the bunch of cycle %0d goes back to the value before the write of %08h to %04h",
                       k, $signed(dac_kick[k]), at, write.data, write.address));
    end else begin
      choice = may_new ? 1 : 0;
      fail($sformatf("dac%0d kick %0d of the bunch of cycle %0d, expected %s (write of %08h to %04h taken at %0d, done at %0d)",
                     k, $signed(dac_kick[k]), at,
                     may_old && may_new ? $sformatf("old %0d or new %0d", want.kick, want.new_kick)
                     : may_new ? $sformatf("new %0d", want.new_kick) : $sformatf("old %0d", want.kick),
                     write.data, write.address, write.taken_at, write.done ? write.done_at : longint'(-1)));
      chosen = longint'($signed(dac_kick[k]));
    end
    if (choice != 2 && write.timed && write.address >= ADDR_CHANNEL + 'h400 * k && write.address < ADDR_CHANNEL + 'h400 * (k + 1))
      note_edge(k, at - write.taken_at, choice == 1);
    model.settle(k, at, choice);
    for (longint i = 1; i < 3; i++) begin
      if (expected.exists((cycle + i) * 4 + longint'(k))) begin
        expected[(cycle + i) * 4 + longint'(k)].kick = chosen;
        expected[(cycle + i) * 4 + longint'(k)].doubt = -1;
      end
    end
    return chosen;
  endfunction

  // DAC MONITOR
  // The strobe of a bunch is judged against STROBE_LATE in c+9 and c+10.
  // Where a write in flight leaves the bit open, either strobe is taken and
  // places the write's edge, so every later strobe must agree with it.
  function automatic void check_dac();
    dac_expect_t want;
    longint key;
    bit same;
    bit zero;
    int strobe;
    longint latency;
    // A random start may show anything until the power-up reset has reached
    // the DAC port registers.
    if (judged_from < 0 || cycle < judged_from) return;
    for (int k = 0; k < 4; k++) begin
      key = cycle * 4 + longint'(k);
      if (expected.exists(key)) begin
        want = expected[key];
        expected.delete(key);
        if (want.doubt >= 0 && want.hold == 0 && !$isunknown(dac_kick[k])) want.kick = settle_kick(k, want);
      end else begin
        want = '{kick: 0, valid: 0, phase: 0, or_zero: 0, doubt: -1, new_kick: 0, source: 0, hold: 0, strobe: 0, early: 0, early_seen: 0};
      end
      if ($isunknown({dac_kick[k], dac_valid[k], dac_phase[k]})) begin
        if (rst_core_n) fail($sformatf("dac%0d shows an unknown value", k));
        continue;
      end
      dac_checked++;
      strobe = want.strobe ? model.strobe_mask(k, want.source, want.hold) : 1;
      want.phase = strobe == 3 ? dac_phase[k] : strobe == 2;
      same = dac_kick[k] == 16'(want.kick) && dac_valid[k] == want.valid && dac_phase[k] == want.phase;
      zero = dac_kick[k] == 0 && !dac_valid[k] && !dac_phase[k];
      if (want.valid && cycle >= reset_fall_cycle + 2 && cycle < reset_edge + 2)
        kicks_after_fall[cycle - reset_fall_cycle - 2]++;
      if (!same && !(want.or_zero && zero)) begin
        fail($sformatf("dac%0d kick %0d valid %0d phase %0d, expected kick %0d valid %0d phase %0d%s",
                       k, $signed(dac_kick[k]), dac_valid[k], dac_phase[k], want.kick, want.valid, want.phase,
                       want.strobe && want.hold < 2 ? $sformatf(" (bunch of cycle %0d)", want.source) : ""));
      end else if (want.strobe && !(want.or_zero && zero)) begin
        if (strobe == 3) model.strobe_seen(k, want.source, want.hold, dac_phase[k]);
        if (want.hold == 0 && expected.exists(key + 4) && expected[key + 4].source == want.source) begin
          expected[key + 4].early = dac_phase[k];
          expected[key + 4].early_seen = 1;
        end
        if (want.hold == 1 && want.early_seen) begin
          if (want.early) strobes_early[k]++;
          if (dac_phase[k]) strobes_late[k]++;
          if (want.early && dac_phase[k]) strobes_doubled[k]++;
          if (!want.early && !dac_phase[k]) strobes_lost[k]++;
        end
      end
      if (dac_phase[k]) begin
        phase_pulses[k]++;
        if (dac_valid[k]) kicks_seen[k]++;
        // The latency counts to the first cycle of the kick, which a late strobe follows by one cycle.
        if (want.strobe) begin
          latency = cycle - want.source - (want.hold == 1 && strobe[1] ? 1 : 0);
          if (latency > worst_latency) worst_latency = latency;
        end else begin
          fail($sformatf("dac%0d gives a kick for which no bunch is in flight", k));
        end
        if (measuring) begin
          if (measure_count[k] == 0) measure_first[k] = cycle;
          measure_last[k] = cycle;
          measure_count[k]++;
        end
      end
    end
  endfunction

  // From the DAC clear of a core reset until the markers return
  function automatic void check_quiet();
    if (!dac_quiet || cycle < reset_edge + 2) return;
    for (int k = 0; k < 4; k++) begin
      if (dac_kick[k] != 0 || dac_valid[k] || dac_phase[k])
        fail($sformatf("dac%0d kick %0d valid %0d phase %0d in cycle %0d after the core reset fell, expected 0", k,
                       $signed(dac_kick[k]), dac_valid[k], dac_phase[k], cycle - reset_fall_cycle));
    end
  endfunction

  // DAC PORTS BETWEEN EDGES
  for (genvar k = 0; k < 4; k++) begin : dac_watch
    always @(dac_kick[k] or dac_valid[k] or dac_phase[k]) begin
      if (judged_from >= 0 && cycle >= judged_from && $realtime != last_core_edge)
        fail($sformatf("dac%0d changes to kick %0d valid %0d phase %0d between clk_core edges, %0.3f ns after the last",
                       k, $signed(dac_kick[k]), dac_valid[k], dac_phase[k], $realtime - last_core_edge));
    end
  end

  // ADC STREAMS
  localparam int PATTERN_BETATRON = 0;
  localparam int PATTERN_CONSTANT = 1;
  localparam int PATTERN_RANDOM   = 2;
  localparam int PATTERN_RAMP     = 3;

  typedef struct {
    bit     running;
    longint next_pulse;   // ADC cycle of the next phase strobe
    int     slot;         // the beam's own bunch number
    int     turn;
    int     length;       // bunches per turn of the beam
    bit     junk;         // random values outside the strobe cycle
    int     pattern;
    longint amplitude;
    int     gap_percent;
    longint skip_at;      // no strobe in this cycle
    longint extra_at;     // a strobe outside the bunch phase
    logic [23:0] tune;
  } stream_t;

  stream_t stream [4];
  bit      suppress_markers;    // markers held back while a clear runs
  bit      gap [longint];             // key: ((k * 65536) + turn) * 2048 + slot
  bit      marker_dropped [longint];  // key: k * 65536 + turn
  logic [13:0] held_data [4];
  logic        held_valid [4];
  logic        held_turn [4];

  function automatic longint gap_key(int k, int turn, int slot);
    return ((longint'(k) * 65536) + longint'(turn)) * 2048 + longint'(slot);
  endfunction

  function automatic longint sample_value(int k, int turn, int slot);
    longint cosine;
    longint sine;
    logic [23:0] angle;
    case (stream[k].pattern)
      PATTERN_CONSTANT: return stream[k].amplitude;
      PATTERN_RANDOM: return longint'($urandom_range(16383)) - 8192;
      PATTERN_RAMP: return wrap(longint'(slot) * 37 + longint'(turn) * 1001 + k * 3000, 14);
      default: begin
        angle = stream[k].tune * 24'(turn) + 24'(slot) * 24'h01A3C5 + 24'(k) * 24'h3F0000;
        rotate(angle, cosine, sine);
        return clamp(((stream[k].amplitude * cosine) >>> 15) + longint'($urandom_range(400)) - 200, -8192, 8191);
      end
    endcase
  endfunction

  function automatic void drive_adc();
    longint at;
    bit phase;
    bit valid;
    bit turn;
    longint data;
    bunch_t bunch;
    at = cycle + 1;
    for (int k = 0; k < 4; k++) begin
      phase = 0;
      valid = held_valid[k];
      turn = held_turn[k];
      data = wrap(longint'(held_data[k]), 14);
      if (stream[k].running && at == stream[k].next_pulse) begin
        phase = at != stream[k].skip_at;
        turn = stream[k].slot == 0 && !marker_dropped.exists(longint'(k) * 65536 + longint'(stream[k].turn)) && !suppress_markers;
        valid = !gap.exists(gap_key(k, stream[k].turn, stream[k].slot))
                && (stream[k].gap_percent == 0 || $urandom_range(99) >= stream[k].gap_percent);
        data = valid ? sample_value(k, stream[k].turn, stream[k].slot) : longint'($urandom_range(16383)) - 8192;
        held_data[k] = 14'(data);
        held_valid[k] = valid;
        held_turn[k] = turn;
        stream[k].slot++;
        if (stream[k].slot >= stream[k].length) begin
          stream[k].slot = 0;
          stream[k].turn++;
        end
        stream[k].next_pulse += 3;
      end else if (at == stream[k].extra_at) begin
        phase = 1;
      end else if (stream[k].junk) begin
        data = longint'($urandom_range(16383)) - 8192;
        valid = $urandom_range(1) == 1;
        turn = $urandom_range(1) == 1;
      end
      bunch = model.step(k, at, phase, valid, turn, data);
      while (model.faults.size() > 0) fail({"bench stimulus: ", model.faults.pop_front()});
      expect_bunch(k, at, bunch);
      adc_phase[k] <= phase;
      adc_valid[k] <= valid;
      adc_turn[k] <= turn;
      adc_data[k] <= 14'(data);
    end
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    last_core_edge = $realtime;
    if (cycle == ready_rise_cycle) ready_change(2);
    if (!rst_core_n) reset_low_edges++;
    check_quiet();
    check_dac();
    if (cycle + 1 == reset_edge) begin
      model.reset(reset_edge);
      flush_expected(reset_edge + 2);
    end
    if (cycle + 1 == ready_edge) begin
      for (int k = 0; k < 4; k++) model.set_ready(k, ready_edge);
    end
    drive_adc();
  end

  // AHB MASTER
  ahb_transfer queue [$];
  ahb_transfer address_phase;
  ahb_transfer data_phase;
  bit          fabric_release;
  longint      released_fabric_cycle;
  bit          other_active;
  int          other_wait;
  bit          last_ready;
  bit          last_resp;
  bit          cancel_after_error;
  bit          target_race_allowed;   // TRK_TARGET may be written inside an engine window
  longint      transfers_done;
  longint      transfers_error;
  longint      transfers_aborted;

  assign ahb_hready = other_active ? other_wait == 0 : ahb_hreadyout;

  function automatic void drive_bus();
    if (address_phase != null) begin
      ahb_hsel <= address_phase.select;
      ahb_htrans <= address_phase.trans;
      ahb_haddr <= 16'(address_phase.address);
      ahb_hwrite <= address_phase.write;
      ahb_hsize <= address_phase.size;
    end else begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'($urandom);
      ahb_hwrite <= 1'($urandom);
      ahb_hsize <= 3'd2;
    end
    if (data_phase != null && data_phase.write) ahb_hwdata <= data_phase.data;
    else if (data_phase == null) ahb_hwdata <= $urandom;
  endfunction

  function automatic void abort_transfers();
    if (address_phase != null) begin
      address_phase.aborted = 1;
      address_phase.done = 1;
      transfers_aborted++;
    end
    if (data_phase != null) begin
      data_phase.aborted = 1;
      data_phase.done = 1;
      data_phase.done_at = cycle;
      data_phase.done_time = $realtime;
      data_phase.done_fabric = fabric_cycle;
      transfers_aborted++;
      if (data_phase.checked) fail($sformatf("transfer to %04h ended by a fabric reset", data_phase.address));
    end
    address_phase = null;
    data_phase = null;
    other_active <= 0;
    other_wait <= 0;
  endfunction

  function automatic void next_address_phase();
    address_phase = null;
    if (queue.size() > 0) address_phase = queue.pop_front();
  endfunction

  always @(posedge clk_fabric) begin
    bit ready;
    fabric_cycle++;
    fabric_edge_time[fabric_cycle] = $realtime;
    if (fabric_edge_time.exists(fabric_cycle - 4096)) fabric_edge_time.delete(fabric_cycle - 4096);
    if (fabric_release) begin
      fabric_release = 0;
      released_fabric_cycle = fabric_cycle;
      rst_fabric_n <= 1;
      abort_transfers();
      last_ready = 1;
      last_resp = 0;
      next_address_phase();
      drive_bus();
    end else if (!rst_fabric_n || !powered) begin
      abort_transfers();
      drive_bus();
    end else begin
      ready = other_active ? other_wait == 0 : ahb_hreadyout;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp is unknown");
      if (data_phase != null) begin
        if (data_phase.other_slave) begin
          if (ready) begin
            data_phase.done = 1;
            data_phase.done_at = cycle;
            data_phase.done_time = $realtime;
            data_phase.done_fabric = fabric_cycle;
            data_phase = null;
            other_active <= 0;
          end else begin
            other_wait <= other_wait - 1;
          end
        end else if (ready) begin
          complete_transfer(data_phase, ahb_hresp, ahb_hrdata);
          data_phase = null;
        end else begin
          data_phase.waits++;
          data_phase.ready_open |= ready_synced(fabric_cycle);
          if (ahb_hresp && last_resp && !last_ready) fail("ERROR response longer than two cycles");
          if (data_phase.waits > 400) begin
            fail($sformatf("bus hang: transfer to %04h has waited 400 cycles", data_phase.address));
            finish_run();
          end
        end
      end else if (!other_active && !ahb_hreadyout) begin
        fail("ahb_hreadyout is low with no transfer in its data phase");
      end
      if (ready) begin
        if (address_phase != null) begin
          address_phase.taken_at = cycle;
          address_phase.taken_time = $realtime;
          address_phase.taken_fabric = fabric_cycle;
          address_phase.ready_before = ready_synced(fabric_cycle - 1);
          address_phase.ready_after = ready_synced(fabric_cycle);
          address_phase.ready_open = address_phase.ready_before | address_phase.ready_after;
          address_phase.timed = fabric_locked && fabric_cycle >= locked_since;
          if (address_phase.live >= 0) begin
            model.live[address_phase.live].taken_at = cycle;
            model.live[address_phase.live].timed = address_phase.timed;
          end
          if (address_phase.is_transfer() && address_phase.write && address_phase.checked)
            address_phase.change = model.bus_taken(address_phase.address, address_phase.data, cycle);
          if (address_phase.is_transfer()) begin
            data_phase = address_phase;
          end else if (address_phase.other_slave) begin
            data_phase = address_phase;
            other_active <= 1;
            other_wait <= address_phase.other_waits;
          end else begin
            address_phase.done = 1;
            address_phase.done_at = cycle;
            address_phase.done_time = $realtime;
            address_phase.done_fabric = fabric_cycle;
          end
        end
        next_address_phase();
      end else if (ahb_hresp && !last_resp && cancel_after_error && address_phase != null) begin
        // The master may drop its next transfer in the first ERROR cycle, and issues it again later.
        queue.push_front(address_phase);
        address_phase = null;
      end
      last_ready = ready;
      last_resp = ahb_hresp;
      drive_bus();
    end
  end

  function automatic void complete_transfer(ahb_transfer t, bit resp, logic [31:0] rdata);
    t.error = resp;
    t.rdata = rdata;
    t.done_at = cycle;
    t.done_time = $realtime;
    t.done_fabric = fabric_cycle;
    t.done = 1;
    transfers_done++;
    if (t.live >= 0) begin
      model.live[t.live].done_at = cycle;
      model.live[t.live].done = 1;
    end
    if (resp) begin
      transfers_error++;
      if (last_ready || !last_resp) fail($sformatf("ERROR response to %04h without its first cycle", t.address));
    end
    if (!resp && !t.write && $isunknown(rdata)) fail($sformatf("read of %04h returns unknown bits", t.address));
    if (t.checked) judge(t);
  endfunction

  // RESPONSE AND DATA CHECKS
  function automatic bit is_fabric_register(int address);
    return address == ADDR_ID || address == ADDR_STATUS;
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string response_name(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string ready_name(int mask);
    if (mask == 3) return "either";
    if (mask == 2) return "1";
    return "0";
  endfunction

  // A read returns STATUS as it stood after the clk_fabric edge before its
  // address phase or after that edge. Which of the two is a property of the
  // slave, so the first read that tells them apart fixes it for the rest of
  // the run. Reads across a fall of core ready, whose time is exact, then
  // hold the rises to their stated edge as well.
  int status_edge = -1;   // 0 after the edge before the address phase, 1 after that edge

  function automatic string status_edge_name();
    if (status_edge == 0) return "the edge before the address phase";
    return "the edge of the address phase";
  endfunction

  function automatic void check_status(ahb_transfer t);
    int allowed;
    int value;
    value = int'(t.rdata[0]);
    allowed = status_edge == 0 ? t.ready_before : status_edge == 1 ? t.ready_after : t.ready_before | t.ready_after;
    if (t.rdata[31:1] != 0 || !allowed[value]) begin
      if (status_edge < 0) fail($sformatf("STATUS read on clk_fabric edge %0d reads %08h, core ready may be %s", t.taken_fabric,
                                          t.rdata, ready_name(allowed)));
      else fail($sformatf("STATUS read on clk_fabric edge %0d reads %08h, core ready after %s may be %s", t.taken_fabric,
                          t.rdata, status_edge_name(), ready_name(allowed)));
      return;
    end
    if (status_edge < 0 && t.ready_before + t.ready_after == 3) begin
      status_edge = t.ready_after[value];
      note($sformatf("STATUS reads return the value after %s, as the read on clk_fabric edge %0d shows", status_edge_name(),
                     t.taken_fabric));
    end
  endfunction

  function automatic void judge(ahb_transfer t);
    string want;
    bit wiped;
    longint acted_at;
    longint offset;
    int k;
    if (t.error || t.size != 3'd2) model.bus_dropped(t.address, t.change);
    if (t.size != 3'd2 || t.address % 4 != 0) begin
      if (!t.error) fail($sformatf("transfer to %04h with size %0d gives OKAY, expected ERROR", t.address, t.size));
      return;
    end
    if (is_fabric_register(t.address)) begin
      if (t.error) fail($sformatf("fabric register %04h gives ERROR", t.address));
      if (t.waits != 0) fail($sformatf("fabric register %04h takes %0d wait states", t.address, t.waits));
      if (!t.write && t.address == ADDR_ID && t.rdata != ID_VALUE) fail($sformatf("ID reads %08h", t.rdata));
      if (!t.write && t.address == ADDR_STATUS) check_status(t);
      return;
    end
    wiped = reset_asserted_time >= t.taken_time - 2.0 * core_period && reset_asserted_time <= t.done_time;
    if (t.error) begin
      if (!t.ready_open[0]) fail($sformatf("%s of %04h on clk_fabric edge %0d gives ERROR while the core is ready",
                                         access_name(t.write), t.address, t.taken_fabric));
      return;
    end
    if (!t.ready_before[1] && !t.ready_after[1]) begin
      fail($sformatf("%s of %04h on clk_fabric edge %0d gives OKAY while core ready is low", access_name(t.write),
                     t.address, t.taken_fabric));
      return;
    end
    if (wiped) begin
      model.bus_dropped(t.address, t.change);
      return;
    end
    if (t.write) begin
      if (t.live < 0) check_race(t);
      acted_at = clear_edge(t);
      if (acted_at >= 0) begin
        k = (t.address - ADDR_CHANNEL) / 'h400;
        offset = acted_at - model.last_limited_at[k] - FLAG_DELAY;
        if (t.data[3] && offset > -32 && offset < 32) clear_offsets[longint'(k) * 64 + 32 + offset]++;
        model.bus_write(t.address, t.data, acted_at, acted_at);
      end else begin
        model.bus_write(t.address, t.data, t.taken_at, t.done_at);
      end
    end else if (!model.bus_read_ok(t.address, t.rdata, t.taken_at, t.done_at, want)) begin
      fail($sformatf("read of %04h returns %08h, expected%s%s", t.address, t.rdata, want.len() > 0 && want[0] == " " ? "" : " ", want));
    end
  endfunction

  // A register write whose moment matters must not overlap the traffic that
  // it changes, so that every run has exactly one outcome.
  function automatic void check_race(ahb_transfer t);
    int k;
    int r;
    int b;
    longint from;
    from = t.taken_at;
    if (t.address >= ADDR_CHANNEL && t.address < ADDR_CHANNEL + 'h1000) begin
      k = (t.address - ADDR_CHANNEL) / 'h400;
      r = ((t.address - ADDR_CHANNEL) % 'h400) / 4;
      if ((r == REG_PH_SHIFT || r == REG_EXC_AMP || r == REG_KICK_LIMIT || (r >= REG_COEF && r < REG_COEF + FIR_TAPS))
          && model.last_valid_at[k] >= from - 12)
        fail($sformatf("bench stimulus: channel %0d register %0h written under traffic", k, r));
      // A new turn length may be written while locked if the slot count is
      // far from the end of the turn under both lengths.
      if (r == REG_TURN_LENGTH && (model.locked[k] || model.last_bunch_at[k] >= from - 12)
          && (!model.locked[k] || model.last_closing_at[k] >= from
              || longint'(model.slot[k]) + 4 >= clamp(longint'(t.data[10:0]), 64, 1024)
              || longint'(model.slot[k]) + 4 >= model.turn_length[k]))
        fail($sformatf("bench stimulus: channel %0d TURN_LENGTH written near the end of a turn", k));
    end else if (t.address >= ADDR_CONFIG && t.address < ADDR_CONFIG + 'h1000) begin
      b = (t.address - ADDR_CONFIG) / 'h800;
      if (model.last_bunch_at[2 * b] >= from - 12 || model.last_bunch_at[2 * b + 1] >= from - 12)
        fail($sformatf("bench stimulus: configuration of beam %0d written under traffic", b));
    end else if (t.address >= ADDR_CH_FREQ && t.address < ADDR_CH_FREQ + 16) begin
      k = (t.address - ADDR_CH_FREQ) / 4;
      if (!model.trk_ctrl[k] && model.last_closing_at[k] >= from)
        fail($sformatf("bench stimulus: CH_FREQ[%0d] written across a marker", k));
      if (model.trk_ctrl[k] && model.last_closing_at[k] >= from - ENGINE_SLACK)
        fail($sformatf("bench stimulus: CH_FREQ[%0d] written while its closing is open", k));
    end else if (t.address >= ADDR_TRK_CTRL && t.address <= ADDR_LOG_CTRL) begin
      for (int c = 0; c < 4; c++) begin
        if (target_race_allowed && t.address == ADDR_TRK_TARGET + 4 * c) continue;
        if (model.last_closing_at[c] >= from - ENGINE_SLACK && touches_engine(t, c))
          fail($sformatf("bench stimulus: tracker register %04h written while channel %0d's closing is open", t.address, c));
      end
    end
  endfunction

  // Whether a write to a tracker register can change what the engine does for channel c.
  function automatic bit touches_engine(ahb_transfer t, int c);
    case (t.address)
      ADDR_TRK_CTRL: return t.data[c] != model.trk_ctrl[c];
      ADDR_LOG_CTRL: return c % 2 == 0 && t.data[c / 2] != model.log_ctrl[c / 2];
      ADDR_TRK_KP, ADDR_TRK_KI, ADDR_TRK_MAG_MIN: return model.trk_ctrl[c];
      default: return t.address == ADDR_TRK_TARGET + 4 * c && model.trk_ctrl[c];
    endcase
  endfunction

  // REGISTER ACCESS
  task automatic issue(ahb_transfer t);
    queue.push_back(t);
  endtask

  task automatic await(ahb_transfer t);
    while (!t.done) @(posedge clk_fabric);
  endtask

  task automatic write32(int address, logic [31:0] data);
    ahb_transfer t;
    t = transfer(address, 1, data);
    issue(t);
    await(t);
  endtask

  task automatic read32(int address, output logic [31:0] data);
    ahb_transfer t;
    t = transfer(address, 0, 0);
    issue(t);
    await(t);
    data = t.rdata;
  endtask

  task automatic check32(int address);
    logic [31:0] data;
    read32(address, data);
  endtask

  task automatic read32_unchecked(int address, output logic [31:0] data);
    ahb_transfer t;
    t = transfer(address, 0, 0, 0);
    issue(t);
    await(t);
    if (t.error) fail($sformatf("read of %04h gives ERROR", address));
    data = t.rdata;
  endtask

  function automatic int channel_address(int k, int r);
    return ADDR_CHANNEL + 'h400 * k + 4 * r;
  endfunction

  task automatic channel_write(int k, int r, logic [31:0] data);
    write32(channel_address(k, r), data);
  endtask

  task automatic channel_check(int k, int r);
    check32(channel_address(k, r));
  endtask

  task automatic check_rows(int k, int memory, int slots [$]);
    ahb_transfer t;
    foreach (slots[i]) begin
      t = transfer(channel_address(k, REG_MEM_ADDR), 1, (memory << 15) | slots[i]);
      issue(t);
      for (int j = 0; j < 4; j++) begin
        t = transfer(channel_address(k, REG_MEM_DATA + j), 0, 0);
        issue(t);
      end
      await(t);
    end
  endtask

  task automatic check_tracker();
    for (int k = 0; k < 4; k++) begin
      check32(ADDR_FREQ + 4 * k);
      check32(ADDR_INTEG + 4 * k);
      check32(ADDR_TURNS + 4 * k);
      channel_check(k, REG_FREQ_LO);
      channel_check(k, REG_FREQ_HI);
      channel_check(k, REG_PHASE);
    end
    check32(ADDR_TRK_STATUS);
    check32(ADDR_LOG_PTR);
    check32(ADDR_LOG_PTR + 4);
  endtask

  task automatic check_log(int b, int first, int count);
    ahb_transfer t;
    for (int r = first; r < first + count; r++) begin
      t = transfer(ADDR_LOG + 'h1000 * b + 8 * (r % 512), 0, 0);
      issue(t);
      t = transfer(ADDR_LOG + 'h1000 * b + 8 * (r % 512) + 4, 0, 0);
      issue(t);
    end
    await(t);
  endtask

  task automatic check_channel_status(int k);
    channel_check(k, REG_STATUS);
    channel_check(k, REG_ERROR);
  endtask

  // WAITING
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  task automatic wait_slot(int k, int slot);
    int guard;
    guard = 0;
    @(negedge clk_core);
    while (stream[k].slot != slot || stream[k].next_pulse != cycle + 2) begin
      @(negedge clk_core);
      guard++;
      if (guard > 10000) begin
        fail($sformatf("bench: channel %0d never reaches slot %0d", k, slot));
        return;
      end
    end
  endtask

  task automatic wait_turns(int k, int turns);
    int target;
    target = stream[k].turn + turns;
    while (stream[k].turn < target) @(negedge clk_core);
  endtask

  // RESETS
  // The model takes the reset on the posedge block of reset_edge - 1, before
  // the ADC sample of reset_edge. The DAC expectations of the two edges after
  // the fall stay, because the ports show them without the reset.
  task automatic note_core_reset();
    reset_asserted_time = $realtime;
    reset_count++;
    reset_fall_cycle = cycle;
    reset_edge = cycle + 2;
    reset_low_edges = 0;
    if (judged_from < 0) judged_from = reset_edge + 2;
    ready_change(1);
    ready_rise_cycle = -1;
    ready_edge = -1;
  endtask

  function automatic void note_core_release();
    ready_rise_cycle = cycle + READY_CYCLES;
    ready_edge = cycle + CHANNEL_READY_CYCLES;
  endfunction

  task automatic assert_core_reset(realtime after = 1.0);
    @(posedge clk_core);
    #(after);
    rst_core_n = 0;
    note_core_reset();
  endtask

  task automatic release_core_reset(realtime after = 1.0);
    @(posedge clk_core);
    #(after);
    if (reset_low_edges < CORE_RESET_CYCLES)
      fail($sformatf("bench stimulus: core reset held for %0d clk_core edges, below the minimum of %0d", reset_low_edges, CORE_RESET_CYCLES));
    rst_core_n = 1;
    note_core_release();
  endtask

  task automatic core_reset(int low_cycles);
    assert_core_reset();
    repeat (low_cycles - 1) @(posedge clk_core);
    release_core_reset();
  endtask

  task automatic assert_fabric_reset();
    @(posedge clk_fabric);
    #1;
    rst_fabric_n = 0;
  endtask

  // Release in step with clk_fabric: the master presents its next transfer at
  // the same edge, so it is offered in the first cycle after the reset.
  task automatic release_fabric_reset();
    @(negedge clk_fabric);
    fabric_release = 1;
    @(posedge clk_fabric);
    #1;
  endtask

  task automatic fabric_reset(int low_cycles);
    assert_fabric_reset();
    repeat (low_cycles - 1) @(posedge clk_fabric);
    release_fabric_reset();
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 0;
    while (!status[0]) begin
      fabric_cycles(8);
      read32(ADDR_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("core ready never rises after the core reset");
        finish_run();
      end
    end
  endtask

  // Both resets fall after time zero, so that every register with an
  // asynchronous reset sees the edge whatever its start value.
  task automatic assert_power_up_resets();
    #1;
    rst_core_n = 0;
    rst_fabric_n = 0;
    powered = 1;
    note_core_reset();
  endtask

  task automatic power_up();
    assert_power_up_resets();
    fork
      begin
        core_cycles(8);
        release_core_reset();
      end
      begin
        fabric_cycles(34);
        release_fabric_reset();
      end
    join
    wait_core_ready();
  endtask

  // STREAM CONTROL
  task automatic start_stream(int k, longint first, int length, int pattern, longint amplitude);
    stream[k].running = 1;
    stream[k].next_pulse = first;
    stream[k].slot = 0;
    stream[k].turn = 0;
    stream[k].length = length;
    stream[k].pattern = pattern;
    stream[k].amplitude = amplitude;
  endtask

  task automatic stop_stream(int k);
    stream[k].running = 0;
  endtask

  // Long enough for the blanking after the phase error and for the engine.
  task automatic stop_all();
    @(negedge clk_core);
    for (int k = 0; k < 4; k++) stop_stream(k);
    core_cycles(250);
  endtask

  task automatic clear_errors();
    for (int k = 0; k < 4; k++) channel_write(k, REG_ERROR, 7);
  endtask

  // CONFIGURATION
  function automatic logic [15:0] entry_value(int style, int b, int s);
    logic [13:0] gain;
    bit witness;
    bit excite;
    case (style)
      0: return 0;
      1: begin
        gain = 14'((s * 181 + b * 1013 + 29) % 8191 - 4095);
        witness = s % 8 == 3;
        excite = witness && s % 16 == 3;
        return {witness, excite, gain};
      end
      2: return {1'b1, 1'b0, 14'd1024};
      3: return {s == 17, 1'b0, 14'd1024};
      4: begin
        gain = 14'(((s * 7919 + b * 331) % 4096) - 2048);
        witness = s % 16 == 5 || s == 0;
        excite = witness && (s % 32 == 5 || s == 0);
        return {witness, excite, gain};
      end
      5: begin
        witness = s == 0 || s == 31 || s == 63;
        return {witness, witness, 14'((s * 97) % 2048 + 256)};
      end
      7: begin
        gain = 14'(1024 + (s * 379 + b * 211) % 2800);
        witness = s % 32 == 5;
        excite = s % 64 == 5;
        return {witness, excite, s % 2 == 1 ? -gain : gain};
      end
      8: begin
        witness = s % 8 == 3;
        excite = witness && s % 16 == 3;
        gain = witness ? 14'((s * 37 + b * 59) % 400 - 200) : 14'((s * 2731 + b * 977) % 16383 - 8191);
        return {witness, excite, gain};
      end
      9: return {2'b00, s == 40 ? 14'd8191 : s == 2 ? -14'd1024 : 14'd0};
      10: return {2'b00, s == 40 ? 14'd8191 : 14'd0};
      default: return {2'b00, 14'd1024};
    endcase
  endfunction

  task automatic write_config(int b, int slots, int style);
    ahb_transfer t;
    logic [31:0] word;
    for (int w = 0; w < (slots + 1) / 2; w++) begin
      word[15:0] = entry_value(style, b, 2 * w);
      word[31:16] = entry_value(style, b, 2 * w + 1);
      t = transfer(ADDR_CONFIG + 'h800 * b + 4 * w, 1, word);
      issue(t);
      if (queue.size() > 8) await(t);
    end
    await(t);
  endtask

  task automatic setup_channel(int k, int turn_length, int shift, int amplitude, int coef0, int coef1, int coef2, int coef3, int coef4);
    channel_write(k, REG_TURN_LENGTH, turn_length);
    channel_write(k, REG_PH_SHIFT, shift);
    channel_write(k, REG_EXC_AMP, amplitude);
    channel_write(k, REG_COEF + 0, 32'(coef0));
    channel_write(k, REG_COEF + 1, 32'(coef1));
    channel_write(k, REG_COEF + 2, 32'(coef2));
    channel_write(k, REG_COEF + 3, 32'(coef3));
    channel_write(k, REG_COEF + 4, 32'(coef4));
  endtask

  // REGISTER MAP SWEEP
  int channel_registers [$] = '{REG_STATUS, REG_ERROR, REG_TURN_LENGTH, REG_PH_SHIFT, REG_EXC_AMP, REG_DAC_CTRL, REG_KICK_LIMIT, REG_COEF,
                                REG_COEF + 1, REG_COEF + 2, REG_COEF + 3, REG_COEF + 4, REG_FREQ_LO, REG_FREQ_HI, REG_PHASE,
                                REG_MEM_ADDR};

  task automatic check_register_map();
    check32(ADDR_ID);
    check32(ADDR_STATUS);
    for (int a = ADDR_TRK_CTRL; a <= ADDR_LOG_PTR + 4; a += 4) check32(a);
    check32(ADDR_TRK_STATUS);
    for (int k = 0; k < 4; k++) begin
      check32(ADDR_TURNS + 4 * k);
      foreach (channel_registers[i]) channel_check(k, channel_registers[i]);
    end
  endtask

  // RUN END
  task automatic finish_run();
    longint worst;
    real per_bunch;
    real slowest;
    if (workload_figures) begin
      slowest = 0.0;
      for (int k = 0; k < 4; k++) begin
        if (measure_count[k] < 2) begin
          fail($sformatf("channel %0d gave no sustained kicks", k));
        end else begin
          per_bunch = real'(measure_last[k] - measure_first[k]) / real'(measure_count[k] - 1);
          if (per_bunch > slowest) slowest = per_bunch;
        end
      end
      $display("FIGURE cycles_per_bunch %0.3f", slowest);
    end
    worst = worst_latency;
    if (phase_pulses[0] + phase_pulses[1] + phase_pulses[2] + phase_pulses[3] > 0) $display("FIGURE kick_latency_cycles %0d", worst);
    foreach (expected[key]) begin
      if (expected[key].strobe && expected[key].hold == 0)
        fail($sformatf("dac%0d never gave the kick of the bunch of cycle %0d", key % 4, expected[key].source));
    end
    if (model.angles_near_half_turn[0] + model.angles_near_half_turn[1] > 0)
      $display("NOTE phase angles within 1/32 turn of +180 degrees: %0d, of -180 degrees: %0d",
               model.angles_near_half_turn[0], model.angles_near_half_turn[1]);
    $display("SUMMARY test=%s cycles=%0d kicks=%0d/%0d/%0d/%0d valid=%0d saturated=%0d/%0d witness=%0d engine=%0d/%0d/%0d transfers=%0d error=%0d aborted=%0d resets=%0d errors=%0d",
             test_name, cycle, phase_pulses[0], phase_pulses[1], phase_pulses[2], phase_pulses[3], model.kicks_valid,
             model.fir_saturated, model.kicks_saturated, model.witness_reports, model.engine_runs, model.engine_updates, model.engine_holds,
             transfers_done, transfers_error, transfers_aborted, reset_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #5ms;
    fail("watchdog: the run did not end within 5 ms");
    finish_run();
  end

  // RUN HELPERS
  task automatic wait_taken(ahb_transfer t);
    while (t.taken_at < 0 && !t.done) @(negedge clk_core);
  endtask

  task automatic start_beams(int length, int pattern, longint amplitude, int offset_1, int offset_2, int offset_3);
    longint first;
    @(negedge clk_core);
    first = cycle + 30;
    start_stream(0, first, length, pattern, amplitude);
    start_stream(1, first + longint'(offset_1), length, pattern, amplitude);
    start_stream(2, first + longint'(offset_2), length, pattern, amplitude);
    start_stream(3, first + longint'(offset_3), length, pattern, amplitude);
  endtask

  function automatic void gap_range(int k, int turn, int first, int last);
    for (int s = first; s <= last; s++) gap[gap_key(k, turn, s)] = 1;
  endfunction

  task automatic access_length(int address, output longint cycles);
    ahb_transfer t;
    t = transfer(address, 0, 0);
    issue(t);
    await(t);
    cycles = t.done_at - t.taken_at;
  endtask

  // Sustained workload on four channels with witness bunches, excitation and the tracker
  task automatic run_workload();
    int slots [$];
    power_up();
    check_register_map();
    for (int k = 0; k < 4; k++) setup_channel(k, 128, 1, 1500, 11000, -5000, 2500, 1200, -600);
    write_config(0, 128, 4);
    write_config(1, 128, 4);
    write32(ADDR_TRK_KP, 96);
    write32(ADDR_TRK_KI, 12);
    write32(ADDR_TRK_MAG_MIN, 0);
    for (int k = 0; k < 4; k++) begin
      write32(ADDR_TRK_TARGET + 4 * k, 'h2000 + k * 'h1800);
      write32(ADDR_CH_FREQ + 4 * k, 'h4F5C29 + k * 'h1111);
    end
    write32(ADDR_TRK_CTRL, 'hF);

    // beam channels one and two cycles apart, beam 1 five bunches behind
    start_beams(128, PATTERN_BETATRON, 3000, 1, 15, 17);
    stream[1].amplitude = 2500;
    stream[2].tune = 24'h52F1A9;
    stream[3].tune = 24'h52F1A9;
    stream[3].amplitude = 3500;
    workload_figures = 1;
    measuring = 1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int turn = 0; turn < 10; turn++) begin
      wait_slot(0, 100);
      check32(ADDR_FREQ + 4 * (turn % 4));
      check32(ADDR_TURNS + 4 * (turn % 4));
      channel_check(turn % 4, REG_STATUS);
      if (turn == 4) write32(ADDR_LOG_CTRL, 2);
      if (turn == 7) write32(ADDR_LOG_CTRL, 0);
      if (turn == 6) begin
        slots = '{37};
        check_rows(1, 1, slots);
        slots = '{90};
        check_rows(2, 0, slots);
      end
    end
    wait_slot(0, 60);
    measuring = 0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    stop_all();

    check_tracker();
    check_log(0, 0, 12);
    check_log(1, 0, 12);

    // turning the tracker off clears every integrator
    for (int k = 0; k < 4; k++) begin
      if (model.integ[k] == 0) fail($sformatf("bench stimulus: INTEG[%0d] is still 0 at the end of the workload", k));
    end
    write32(ADDR_TRK_CTRL, 0);
    core_cycles(int'(ENGINE_SLACK) + 20);
    for (int k = 0; k < 4; k++) check32(ADDR_INTEG + 4 * k);

    for (int k = 0; k < 4; k++) check_channel_status(k);
    slots = '{0, 5, 21, 64, 127};
    check_rows(0, 0, slots);
    check_rows(0, 1, slots);
    check_rows(3, 1, slots);
    clear_errors();
    for (int k = 0; k < 4; k++) check_channel_status(k);
  endtask

  // Beam channels out of step, every bunch with its own gain (DR1)
  task automatic run_offsets();
    int offsets [$];
    int slots [$];
    power_up();
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 3000, 16384, 4000, -2000, 1000, 500);
    write_config(0, 64, 1);
    write_config(1, 64, 1);
    for (int k = 0; k < 4; k++) write32(ADDR_CH_FREQ + 4 * k, 'h123456 * (k + 1));

    offsets = '{-2, -1, 1, 2, 3};
    foreach (offsets[i]) begin
      start_beams(64, PATTERN_RANDOM, 0, offsets[i], 4, 4 + offsets[i]);
      wait_turns(0, 3);
      stop_all();
      check_channel_status(1);
      clear_errors();
    end

    // one channel of a beam idle for a turn, then silent for a turn
    for (int s = 0; s < 64; s++) begin
      gap[gap_key(1, 1, s)] = 1;
      gap[gap_key(0, 4, s)] = 1;
      gap[gap_key(3, 1, s)] = 1;
    end
    start_beams(64, PATTERN_RAMP, 0, 1, 5, 3);
    wait_turns(0, 2);
    @(negedge clk_core);
    stop_stream(1);
    stop_stream(2);
    wait_turns(0, 1);
    wait_slot(0, 0);
    start_stream(1, cycle + 3, 64, PATTERN_RAMP, 0);
    start_stream(2, cycle + 6, 64, PATTERN_RAMP, 0);
    stream[1].turn = 3;
    stream[2].turn = 3;
    wait_turns(0, 3);
    stop_all();
    slots = '{0, 1, 31, 62, 63};
    check_rows(0, 0, slots);
    check_rows(1, 0, slots);
    check_rows(1, 1, slots);
    check_rows(2, 1, slots);
    for (int k = 0; k < 4; k++) check_channel_status(k);
  endtask

  // Missing samples, samples during the clear, memory rows (DR2)
  task automatic run_gaps();
    int slots [$];
    assert_power_up_resets();
    fork
      begin
        core_cycles(8);
        release_core_reset();
        start_beams(64, PATTERN_RANDOM, 0, 1, 2, 3);
        core_cycles(300);
        stop_all();
      end
      begin
        fabric_cycles(34);
        release_fabric_reset();
      end
    join
    wait_core_ready();
    for (int k = 0; k < 4; k++) check_channel_status(k);
    slots = '{0, 1, 2, 63};
    check_rows(0, 0, slots);
    check_rows(3, 1, slots);

    for (int k = 0; k < 4; k++) setup_channel(k, 1024, 2, 2500, 9000, 5000, -3000, 2000, -1000);
    write_config(0, 1024, 1);
    write_config(1, 1024, 6);

    // channel 0: one-slot gaps at 0, 100 and 1023, a wider gap, a gap across the marker
    gap_range(0, 1, 0, 0);
    gap_range(0, 1, 100, 100);
    gap_range(0, 1, 1023, 1023);
    gap_range(0, 2, 98, 104);
    gap_range(0, 2, 1020, 1023);
    gap_range(0, 3, 0, 3);
    gap_range(1, 1, 0, 5);
    gap_range(1, 2, 1023, 1023);
    gap_range(1, 3, 100, 100);
    gap_range(3, 2, 500, 563);
    start_beams(1024, PATTERN_BETATRON, 4000, 2, 7, 9);
    stream[2].gap_percent = 5;
    wait_turns(0, 4);
    wait_slot(0, 700);
    stop_all();

    slots = '{0, 1, 2, 3, 4, 97, 98, 100, 104, 105, 1019, 1020, 1023};
    check_rows(0, 0, slots);
    check_rows(0, 1, slots);
    slots = '{0, 5, 6, 100, 1023};
    check_rows(1, 0, slots);
    check_rows(1, 1, slots);
    slots = '{0, 511, 1023};
    check_rows(2, 0, slots);
    check_rows(2, 1, slots);
    slots = '{499, 500, 563, 564};
    check_rows(3, 0, slots);
    check_rows(3, 1, slots);
    for (int k = 0; k < 4; k++) check_channel_status(k);
  endtask

  // A core reset in every cycle of a register transfer (DR3)
  task automatic run_core_reset();
    longint span;
    ahb_transfer t;
    ahb_transfer first;
    int address;
    logic [31:0] old_value;
    bit write;
    power_up();
    access_length(channel_address(3, REG_COEF), span);
    note($sformatf("a channel register read takes %0d core cycles", span));
    for (int delay = 0; delay <= int'(span) + 16; delay++) begin
      for (int op = 0; op < 4; op++) begin
        address = op < 2 ? channel_address(3, REG_COEF) : ADDR_TRK_KP;
        write = op % 2 == 0;
        old_value = 32'('h1000 + delay * 16 + op);
        write32(address, old_value);
        t = transfer(address, write, 32'('h7000 + delay), 0);
        issue(t);
        wait_taken(t);
        core_cycles(delay);
        assert_core_reset();
        suppress_markers = 1;
        core_cycles(CORE_RESET_CYCLES);
        release_core_reset();
        await(t);
        if (!t.error && !write && t.rdata != old_value)
          fail($sformatf("read of %04h across a core reset returns %08h with OKAY, expected %08h or ERROR", address, t.rdata, old_value));
        wait_core_ready();
        check32(address);
      end
    end

    // A write and a read issued back to back, with the reset swept across both, so that
    // core ready also falls while the read waits for the write's acknowledge to fall.
    for (int delay = 0; delay < 24; delay++) begin
      first = transfer(ADDR_TRK_KI, 1, 32'('h2000 + delay), 0);
      t = transfer(ADDR_TRK_KI, 0, 0, 0);
      issue(first);
      issue(t);
      wait_taken(first);
      core_cycles(delay);
      assert_core_reset();
      suppress_markers = 1;
      core_cycles(CORE_RESET_CYCLES);
      release_core_reset();
      await(t);
      if (!t.error && (first.error || t.rdata != first.data))
        fail($sformatf("read of %04h behind a write across a core reset returns %08h with OKAY, the write ended with %s",
                       ADDR_TRK_KI, t.rdata, response_name(first.error)));
      wait_core_ready();
      check32(ADDR_TRK_KI);
    end

    // clk_core stopped while the reset is asserted
    issue_status_reads(12);
    core_cycles(4);
    assert_core_reset();
    core_clock_on = 0;
    check_status_reads(1);
    fabric_cycles(20);
    for (int i = 0; i < 6; i++) begin
      check32(ADDR_STATUS);
      check32(channel_address(i % 4, REG_TURN_LENGTH));
      write32(ADDR_TRK_KI, 32'(i));
      fabric_cycles(5);
    end
    core_clock_on = 1;
    core_cycles(4);
    release_core_reset();
    wait_core_ready();
    suppress_markers = 0;
    check_register_map();
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
    write_config(0, 64, 6);
    write_config(1, 64, 6);
    start_beams(64, PATTERN_RAMP, 0, 1, 2, 3);
    wait_turns(0, 2);

    // core reset in mid-traffic, and an access in the first cycle after it
    wait_slot(0, 20);
    assert_core_reset();
    suppress_markers = 1;
    core_cycles(CORE_RESET_CYCLES);
    @(negedge clk_fabric);
    release_core_reset();
    check32(channel_address(1, REG_STATUS));
    check32(ADDR_ID);
    wait_core_ready();
    suppress_markers = 0;
    check_register_map();
    wait_turns(0, 3);
    stop_all();
    for (int k = 0; k < 4; k++) check_channel_status(k);

    run_reset_under_kick();
    run_reset_in_clock_stop();
  endtask

  // STATUS READS ACROSS A CHANGE OF CORE READY
  // One read in every clk_fabric cycle, each judged on its own edge.
  ahb_transfer status_reads [$];

  task automatic issue_status_reads(int count);
    ahb_transfer t;
    status_reads.delete();
    repeat (count) begin
      t = transfer(ADDR_STATUS, 0, 0);
      issue(t);
      status_reads.push_back(t);
    end
  endtask

  // The reads must start with core ready at 'was_ready' and end with it changed.
  task automatic check_status_reads(bit was_ready);
    int edges;
    await(status_reads[status_reads.size() - 1]);
    if (status_reads[0].rdata[0] != was_ready || status_reads[status_reads.size() - 1].rdata[0] == was_ready) begin
      fail("bench stimulus: the STATUS reads do not span the change of core ready");
      return;
    end
    foreach (status_reads[i]) begin
      if (status_reads[i].rdata[0] == was_ready) continue;
      edges = 0;
      for (longint n = status_reads[i].taken_fabric; fabric_edge_time.exists(n); n--) begin
        if (fabric_edge_time[n] <= ready_change_time[ready_change_time.size() - 1]) break;
        edges++;
      end
      note($sformatf("STATUS bit 0 reads %0d first in the read on clk_fabric edge %0d after core ready %s",
                     !was_ready, edges, was_ready ? "fell" : "rose"));
      break;
    end
  endtask

  // CORE RESET WITHIN A STOP OF CLK_CORE
  // rst_core_n falls and rises again while clk_core is stopped. Each reset
  // synchronizer keeps the fall, so the registers take the reset on the
  // second edge after the clock starts again and leave it on the third. The
  // stopped cycle is the one in which rst_core_n rises, and core ready rises
  // READY_CYCLES after it.
  task automatic run_reset_in_clock_stop();
    ahb_transfer open_write;
    ahb_transfer t;
    ahb_transfer stopped [$];
    ahb_transfer clearing [$];
    longint stop_cycle;
    int slots [$];

    // non-reset settings under traffic
    for (int k = 0; k < 4; k++) begin
      setup_channel(k, 64, 2, 1200, 16384, 3000, -2000, 0, 0);
      channel_write(k, REG_KICK_LIMIT, 32'h2400 + k);
      channel_write(k, REG_DAC_CTRL, 1);
      write32(ADDR_TRK_TARGET + 4 * k, 32'h1800 * (k + 1));
      write32(ADDR_CH_FREQ + 4 * k, 32'h2F5C29 + k * 'h2222);
    end
    write_config(0, 64, 7);
    write_config(1, 64, 7);
    write32(ADDR_TRK_KP, 64);
    write32(ADDR_TRK_KI, 9);
    write32(ADDR_TRK_MAG_MIN, 2);
    write32(ADDR_TRK_CTRL, 'hF);
    start_beams(64, PATTERN_BETATRON, 2500, 1, 2, 3);
    wait_turns(0, 3);
    wait_slot(0, 20);
    slots = '{5, 20, 37};
    for (int k = 0; k < 4; k++) begin
      if (!model.locked[k]) fail($sformatf("bench stimulus: channel %0d is not locked before the clock stops", k));
      foreach (slots[i]) begin
        if (model.history[k][slots[i]] == 0 || model.phasor[k][slots[i]] == 0)
          fail($sformatf("bench stimulus: channel %0d slot %0d has a zero memory row before the clock stops", k, slots[i]));
      end
    end
    if (model.log_ptr[0] < 2 || model.log_ptr[1] < 2 || (model.integ[0] | model.integ[1] | model.integ[2] | model.integ[3]) == 0)
      fail("bench stimulus: the tracker has not run before the clock stops");

    // clock stop with kicks held
    @(posedge clk_core);
    core_clock_on = 0;
    #1;
    stop_cycle = cycle;

    // write open across the fall
    fabric_cycles(2);
    open_write = transfer(channel_address(1, REG_KICK_LIMIT), 1, 32'h0123);
    issue(open_write);
    fabric_cycles(8);
    if (open_write.done) fail("write to a channel register ends while clk_core is stopped");

    // reset pulse within the stop
    #3;
    rst_core_n = 0;
    note_core_reset();
    suppress_markers = 1;
    dac_quiet = 1;
    await(open_write);
    if (!open_write.error) fail("write open when the core reset fell with clk_core stopped ends with OKAY, expected ERROR");

    // accesses around the release
    for (int i = 0; i < 6; i++) begin
      if (i == 3) begin
        fabric_cycles(2);
        #3;
        rst_core_n = 1;
        note_core_release();
      end
      t = transfer(ADDR_STATUS, 0, 0);
      issue(t);
      stopped.push_back(t);
      t = transfer(channel_address(i % 4, REG_TURN_LENGTH), 0, 0);
      issue(t);
      stopped.push_back(t);
      t = transfer(ADDR_TRK_KP, 1, 32'h5A5A);
      issue(t);
      stopped.push_back(t);
      await(t);
    end
    foreach (stopped[i]) begin
      if (stopped[i].address == ADDR_STATUS && (stopped[i].error || stopped[i].rdata != 0))
        fail($sformatf("STATUS read on clk_fabric edge %0d with clk_core stopped ends with %s and %08h, expected OKAY and 0",
                       stopped[i].taken_fabric, response_name(stopped[i].error), stopped[i].rdata));
      if (stopped[i].address != ADDR_STATUS && !stopped[i].error)
        fail($sformatf("%s of %04h with clk_core stopped and core ready low ends with OKAY, expected ERROR",
                       access_name(stopped[i].write), stopped[i].address));
    end
    if (cycle != stop_cycle) fail("bench stimulus: clk_core ran during the stop");

    // restart, accesses during the clear
    fabric_cycles(3);
    core_clock_on = 1;
    core_cycles(300);
    for (int k = 0; k < 4; k++) begin
      t = transfer(channel_address(k, REG_KICK_LIMIT), 0, 0);
      issue(t);
      clearing.push_back(t);
    end
    await(t);
    foreach (clearing[i]) begin
      if (!clearing[i].error) fail($sformatf("read of %04h during the clear ends with OKAY, expected ERROR", clearing[i].address));
    end

    // STATUS reads across the rise
    while (cycle < ready_rise_cycle - 20) @(negedge clk_core);
    issue_status_reads(16);
    t = transfer(channel_address(2, REG_TURN_LENGTH), 0, 0);
    issue(t);
    check_status_reads(0);
    await(t);
    if (t.error || t.taken_fabric != status_reads[status_reads.size() - 1].done_fabric)
      fail("channel register read behind the STATUS reads not answered with OKAY in the first cycle after them");
    note($sformatf("clk_core stopped after edge %0d, core ready due on edge %0d, the %0dth after the restart",
                   stop_cycle, ready_rise_cycle, ready_rise_cycle - stop_cycle));

    // reset values and zeroed memories
    wait_core_ready();
    check_register_map();
    for (int k = 0; k < 4; k++) begin
      check_rows(k, 0, slots);
      check_rows(k, 1, slots);
    end
    for (int w = 0; w < 32; w += 9) begin
      check32(ADDR_CONFIG + 4 * w);
      check32(ADDR_CONFIG + 'h800 + 4 * w);
    end
    check_log(0, 0, 2);
    check_log(1, 0, 2);

    relock_after_reset();
    stop_all();
  endtask

  // CORE RESET UNDER A HELD KICK
  localparam realtime FALL_DELAY = 3.0;
  int falls_on_strobe [2] = '{0, 0};

  // The reset falls FALL_DELAY after the edge that puts hold cycle 'position'
  // of channel 0's kick of slot 20 on dac0, and is held for the minimum
  // length. The DAC monitor judges the first and second edges after the fall
  // against the model without the reset, and check_quiet every edge after.
  task automatic reset_under_kick(bit late, int position);
    logic [15:0] kick [4];
    logic        valid [4];
    logic        phase [4];
    longint      kicks_before [2];
    int          strobes;
    int          slots [$];
    wait_slot(0, 20);
    repeat (10 + position) @(posedge clk_core);
    kicks_before = kicks_after_fall;
    assert_core_reset(FALL_DELAY);
    suppress_markers = 1;
    dac_quiet = 1;

    // ports at the fall
    strobes = 0;
    for (int k = 0; k < 4; k++) begin
      kick[k] = dac_kick[k];
      valid[k] = dac_valid[k];
      phase[k] = dac_phase[k];
      strobes += int'(phase[k]);
      if (!model.locked[k]) fail($sformatf("bench stimulus: channel %0d is not locked when the core reset falls", k));
    end
    if (!valid[0] || kick[0] == 0) fail("bench stimulus: dac0 holds no kick when the core reset falls");
    if (strobes > 0) falls_on_strobe[late]++;

    // held up to the first edge
    #(core_period - FALL_DELAY - 0.25);
    for (int k = 0; k < 4; k++) begin
      if (dac_kick[k] !== kick[k] || dac_valid[k] !== valid[k] || dac_phase[k] !== phase[k])
        fail($sformatf("dac%0d changes from kick %0d valid %0d phase %0d to kick %0d valid %0d phase %0d before the first clk_core edge after the core reset fell",
                       k, $signed(kick[k]), valid[k], phase[k], $signed(dac_kick[k]), dac_valid[k], dac_phase[k]));
    end

    // four edges low, then release as far after the edge as the fall
    repeat (3) @(posedge clk_core);
    release_core_reset(FALL_DELAY);
    if (kicks_after_fall[0] == kicks_before[0] || kicks_after_fall[1] == kicks_before[1])
      fail("bench stimulus: no kick was judged on the first or the second edge after the core reset fell");

    // clear, reset values and zeroed memories
    wait_core_ready();
    check_register_map();
    slots = '{0, 20, 63};
    check_rows(position, 0, slots);
    check_rows(3 - position, 1, slots);

    relock_after_reset();
  endtask

  // Relock on the markers, with the strobe back in c+10
  task automatic relock_after_reset();
    longint early_before [4];
    longint late_before [4];
    longint seen_before [4];
    for (int k = 0; k < 4; k++) begin
      setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
      early_before[k] = strobes_early[k];
      late_before[k] = strobes_late[k];
      seen_before[k] = kicks_seen[k];
    end
    write_config(0, 64, 6);
    write_config(1, 64, 6);
    dac_quiet = 0;
    suppress_markers = 0;
    wait_turns(0, 2);
    for (int k = 0; k < 4; k++) begin
      check_channel_status(k);
      if (kicks_seen[k] == seen_before[k] || strobes_early[k] == early_before[k] || strobes_late[k] != late_before[k])
        fail($sformatf("channel %0d after the core reset: %0d kicks, %0d strobes in c+10 and %0d in c+11, expected kicks with every strobe in c+10",
                       k, kicks_seen[k] - seen_before[k], strobes_early[k] - early_before[k], strobes_late[k] - late_before[k]));
    end
  endtask

  // Core reset a few ns after a clk_core edge under held kicks. The four
  // channels are one cycle apart, so across the three positions each channel
  // meets the fall in every cycle of its kick, once with either STROBE_LATE.
  task automatic run_reset_under_kick();
    longint kicks_before [2];
    kicks_before = kicks_after_fall;
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
    write_config(0, 64, 6);
    write_config(1, 64, 6);
    start_beams(64, PATTERN_RAMP, 0, 1, 2, 3);
    wait_turns(0, 2);
    for (int late = 0; late < 2; late++) begin
      for (int position = 0; position < 3; position++) begin
        for (int k = 0; k < 4; k++) channel_write(k, REG_DAC_CTRL, 32'(late));
        wait_turns(0, 1);
        reset_under_kick(late[0], position);
      end
    end
    note($sformatf("six core resets under held kicks, %0d and %0d of them during a strobe with STROBE_LATE 0 and 1, %0d and %0d kicks judged on the first and second edges after the fall",
                   falls_on_strobe[0], falls_on_strobe[1], kicks_after_fall[0] - kicks_before[0], kicks_after_fall[1] - kicks_before[1]));
    for (int late = 0; late < 2; late++) begin
      if (falls_on_strobe[late] == 0)
        fail($sformatf("bench stimulus: no core reset fell during a strobe with STROBE_LATE = %0d", late));
    end
    stop_all();
    for (int k = 0; k < 4; k++) check_channel_status(k);
  endtask

  // Fabric resets in every cycle of a transfer under traffic (DR3, DR4)
  task automatic run_fabric_reset();
    longint span;
    ahb_transfer t;
    ahb_transfer first;
    ahb_transfer second;
    int address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    power_up();
    for (int k = 0; k < 4; k++) setup_channel(k, 128, 2, 2000, 12000, 3000, -1500, 700, 300);
    write_config(0, 128, 1);
    write_config(1, 128, 4);
    start_beams(128, PATTERN_BETATRON, 3000, 2, 4, 5);
    access_length(channel_address(3, REG_MEM_ADDR), span);
    note($sformatf("a channel register read takes %0d core cycles", span));

    for (int delay = 0; delay <= int'(span) + 16; delay++) begin
      for (int op = 0; op < 3; op++) begin
        // op 0 writes MEM_ADDR, op 1 reads a coefficient, op 2 reads MEM_DATA (the longest access)
        if (op == 0) begin
          address = channel_address(3, REG_MEM_ADDR);
          old_value = 32'(model.mem_addr[3]);
          new_value = 32'((delay * 37 + 5) % 1024) | (delay % 2 == 1 ? 'h8000 : 0);
          t = transfer(address, 1, new_value, 0);
          issue(t);
        end else if (op == 1) begin
          address = channel_address(2, REG_COEF + 1);
          t = transfer(address, 0, 0, 0);
          issue(t);
        end else begin
          write32(channel_address(1, REG_MEM_ADDR), 32'(delay * 3));
          address = channel_address(1, REG_MEM_DATA + delay % 4);
          t = transfer(address, 0, 0, 0);
          issue(t);
        end
        wait_taken(t);
        core_cycles(delay);
        rst_fabric_n = 0;
        fabric_cycles(31);
        first = transfer(ADDR_TRK_TARGET + 4 * (delay % 4), 1, 32'(delay * 101 + op));
        second = transfer(op == 0 ? address : ADDR_TRK_TARGET + 4 * (delay % 4), 0, 0, op != 0);
        issue(first);
        issue(second);
        release_fabric_reset();
        await(second);
        if (first.taken_fabric != released_fabric_cycle + 1)
          fail($sformatf("first transfer after the fabric reset taken in cycle %0d after release, expected 1",
                         first.taken_fabric - released_fabric_cycle));
        if (second.taken_fabric != first.done_fabric)
          fail("second transfer after the fabric reset not taken as the first ends");
        if (op == 0) begin
          if (second.error) fail("MEM_ADDR read after a fabric reset gives ERROR");
          else if (second.rdata == new_value) model.bus_write(address, new_value, second.taken_at, second.taken_at);
          else if (second.rdata != old_value)
            fail($sformatf("MEM_ADDR reads %08h after a fabric reset, expected %08h or %08h", second.rdata, old_value, new_value));
        end
        check32(ADDR_TRK_TARGET + 4 * (delay % 4));
      end
    end

    wait_slot(0, 50);
    stop_all();
    for (int k = 0; k < 4; k++) check_channel_status(k);
  endtask

  // Tracker from power-up with no witness, one witness, 1024 full-scale witnesses and a phase sweep (DR5)
  task automatic run_tracker();
    int slots [$];
    logic [31:0] word;
    logic [31:0] integ;
    int taken;
    power_up();
    check_tracker();
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 0, 0, 16384, 0, 0, 0, 0);
    write32(ADDR_TRK_KP, 256);
    write32(ADDR_TRK_KI, 64);
    write32(ADDR_TRK_CTRL, 'hF);
    start_beams(64, PATTERN_CONSTANT, 2000, 1, 2, 3);
    wait_turns(0, 3);
    wait_slot(0, 50);
    check_tracker();
    stop_all();
    clear_errors();

    // F = 0x800000 from a phase of zero flips the phasor every turn, for angles near +-180 degrees
    write_config(1, 64, 3);
    write32(ADDR_TRK_CTRL, 0);
    write32(ADDR_CH_FREQ + 8, 'h800000);
    write32(ADDR_TRK_KP, 0);
    write32(ADDR_TRK_KI, 1);
    write32(ADDR_TRK_CTRL, 'h4);
    @(negedge clk_core);
    start_stream(2, cycle + 20, 64, PATTERN_CONSTANT, 6000);
    wait_turns(2, 12);
    wait_slot(2, 50);
    check_tracker();
    stop_all();

    // 1024 full-scale witnesses on beam 0, one witness with a fast sweep on channel 2, a weak one on channel 3
    write32(ADDR_TRK_CTRL, 0);
    write_config(0, 1024, 2);
    for (int k = 0; k < 2; k++) setup_channel(k, 1024, 0, 0, 32767, 32767, 32767, 32767, 32767);
    setup_channel(2, 64, 1, 0, 16384, 0, 0, 0, 0);
    setup_channel(3, 64, 1, 0, 16384, 0, 0, 0, 0);
    write32(ADDR_CH_FREQ + 0, 'h0A3D70);
    write32(ADDR_CH_FREQ + 4, 'h147AE1);
    write32(ADDR_CH_FREQ + 8, 'h2AAAAA);
    write32(ADDR_CH_FREQ + 12, 'h100000);
    for (int k = 0; k < 4; k++) write32(ADDR_TRK_TARGET + 4 * k, 'h1000 * (k + 1));
    write32(ADDR_TRK_KP, 256);
    write32(ADDR_TRK_KI, 64);
    write32(ADDR_TRK_MAG_MIN, 2);
    write32(ADDR_TRK_CTRL, 'hF);
    @(negedge clk_core);
    start_stream(0, cycle + 20, 1024, PATTERN_CONSTANT, 8191);
    start_stream(1, cycle + 22, 1024, PATTERN_CONSTANT, -8192);
    start_stream(2, cycle + 24, 64, PATTERN_CONSTANT, 6000);
    start_stream(3, cycle + 25, 64, PATTERN_CONSTANT, 3);
    wait_turns(0, 3);
    wait_slot(0, 300);
    check_tracker();
    stop_all();
    check_tracker();
    check_log(0, 0, 8);
    check_log(1, 0, 70);
    slots = '{0, 17, 1023};
    check_rows(0, 1, slots);
    check_rows(2, 1, slots);

    // A negative KI large enough to drive the integrator into both limits, and a target
    // written in every cycle of the engine's work on channel 1. The word and integrator
    // must be those of the old or of the new target.
    write32(ADDR_TRK_CTRL, 0);
    write_config(0, 64, 2);
    setup_channel(1, 64, 1, 0, 16384, 0, 0, 0, 0);
    write32(ADDR_CH_FREQ + 4, 'h0C0000);
    write32(ADDR_TRK_KP, 'h5555);
    write32(ADDR_TRK_KI, 'hEAAB);
    write32(ADDR_TRK_MAG_MIN, 0);
    write32(ADDR_TRK_TARGET + 4, 0);
    write32(ADDR_TRK_CTRL, 'h2);
    @(negedge clk_core);
    start_stream(1, cycle + 20, 64, PATTERN_CONSTANT, 5000);
    wait_turns(1, 2);
    target_race_allowed = 1;
    taken = 0;
    for (int delay = 0; delay < 64; delay++) begin
      wait_slot(1, 0);
      core_cycles(delay);
      write32(ADDR_TRK_TARGET + 4, 32'(delay * 'h2F1B));
      wait_slot(1, 40);
      read32_unchecked(ADDR_FREQ + 4, word);
      read32_unchecked(ADDR_INTEG + 4, integ);
      if (word == 32'(model.freq_reg[1]) && integ == 32'(model.integ[1])) continue;
      if (model.other_valid[1] && word == 32'(model.other_freq[1]) && integ == 32'(model.other_integ[1])) begin
        model.take_other(1, cycle);
        taken++;
      end else begin
        fail($sformatf("FREQ[1] %06h and INTEG[1] %08h after a target write in the engine window, expected %06h and %08h or %06h and %08h",
                       word, integ, model.freq_reg[1], 32'(model.integ[1]), model.other_freq[1], 32'(model.other_integ[1])));
      end
    end
    target_race_allowed = 0;
    if (taken == 0 || taken == 64) fail($sformatf("bench stimulus: the engine took %0d of 64 target writes", taken));
    note($sformatf("the engine took %0d of 64 target writes in its window", taken));
    if (model.integ_limits[0] == 0 || model.integ_limits[1] == 0)
      fail($sformatf("bench stimulus: the integrator met its limits %0d and %0d times", model.integ_limits[0], model.integ_limits[1]));
    stop_all();
    check_tracker();
    check_channel_status(1);
  endtask

  // The shortest turn with the tracker on every channel (DR9)
  task automatic run_short_turn();
    ahb_transfer t;
    int target;
    int row;
    int reads;
    power_up();
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 4000, 14000, -3000, 1000, 0, 0);
    write_config(0, 64, 5);
    write_config(1, 64, 5);
    write32(ADDR_TRK_KP, 200);
    write32(ADDR_TRK_KI, 20);
    write32(ADDR_TRK_MAG_MIN, 1);
    for (int k = 0; k < 4; k++) begin
      write32(ADDR_CH_FREQ + 4 * k, 'h3C0000 + 'h20000 * k);
      write32(ADDR_TRK_TARGET + 4 * k, 'h4000 * k);
    end
    write32(ADDR_TRK_CTRL, 'hF);
    start_beams(64, PATTERN_BETATRON, 3500, 2, 1, 3);
    for (int turn = 0; turn < 30; turn++) begin
      wait_slot(0, 40);
      check32(ADDR_FREQ + 4 * (turn % 4));
      check32(ADDR_LOG_PTR + 4 * (turn % 2));
    end

    // Past 512 turns, so that both logs wrap. Log rows half the log away from the
    // pointer are read back to back meanwhile, so that some reads meet a log write.
    target = stream[0].turn + 490;
    reads = 0;
    while (stream[0].turn < target) begin
      row = int'((model.log_ptr[reads % 2] + 256) % 512);
      t = transfer(ADDR_LOG + 'h1000 * (reads % 2) + 8 * row + 4 * ((reads / 2) % 2), 0, 0);
      issue(t);
      await(t);
      reads++;
      core_cycles(reads % 5);
    end
    note($sformatf("%0d log reads during the log writes", reads));
    wait_slot(0, 40);
    check32(ADDR_LOG_PTR);
    check32(ADDR_LOG_PTR + 4);
    stop_all();
    check_tracker();
    check_log(0, 0, 12);
    check_log(0, 504, 8);
    check_log(1, 0, 12);
    check_log(1, 504, 8);
  endtask

  // Lost and early markers, phase faults, relock and turns-since-lock masking
  task automatic run_relock();
    int slots [$];
    power_up();
    setup_channel(0, 100, 2, 0, 12000, 6000, -3000, 1500, 800);
    setup_channel(1, 100, 2, 0, 12000, 6000, -3000, 1500, 800);
    setup_channel(2, 64, 2, 20000, 10000, 5000, 2500, 1250, 600);
    setup_channel(3, 64, 2, 9000, 10000, -5000, 2500, -1250, 600);
    write_config(0, 128, 1);
    write_config(1, 64, 5);
    write32(ADDR_CH_FREQ + 8, 'h155555);
    write32(ADDR_CH_FREQ + 12, 'h0C0000);
    marker_dropped[2 * 65536 + 3] = 1;
    marker_dropped[2 * 65536 + 7] = 1;
    start_beams(64, PATTERN_RAMP, 0, 1, 3, 4);
    stream[0].length = 90;
    stream[1].length = 110;
    stream[3].junk = 1;

    wait_turns(2, 2);
    wait_slot(3, 10);
    stream[3].extra_at = cycle + 1;
    wait_turns(2, 1);
    check_channel_status(0);
    check_channel_status(1);
    wait_slot(3, 20);
    stream[3].skip_at = stream[3].next_pulse;
    wait_turns(2, 1);
    check_channel_status(2);
    check_channel_status(3);
    channel_write(0, REG_ERROR, 2);
    channel_check(0, REG_ERROR);
    channel_write(3, REG_ERROR, 1);
    channel_check(3, REG_ERROR);
    wait_slot(3, 5);
    stream[3].next_pulse++;

    // a longer turn written while locked, well before the end of the turn
    wait_turns(2, 1);
    wait_slot(2, 10);
    stream[2].length = 80;
    channel_write(2, REG_TURN_LENGTH, 80);
    channel_check(2, REG_TURN_LENGTH);
    wait_turns(2, 3);
    for (int k = 0; k < 4; k++) check_channel_status(k);
    wait_slot(2, 40);
    stop_all();
    slots = '{0, 1, 31, 62, 63};
    check_rows(2, 0, slots);
    check_rows(2, 1, slots);
    check_rows(3, 0, slots);
    slots = '{0, 1, 89, 90, 99, 105};
    check_rows(0, 0, slots);
    check_rows(1, 0, slots);
    for (int k = 0; k < 4; k++) check_channel_status(k);
  endtask

  // Each reset alone in mid-traffic, both together, accesses in the first cycle after each
  task automatic run_resets();
    ahb_transfer first;
    ahb_transfer second;
    int slots [$];
    longint clear_marker;
    power_up();

    // from whatever state power-up left, every register and memory row is reset
    check_register_map();
    check_log(0, 0, 2);
    check_log(1, 511, 1);
    slots = '{0, 203, 1023};
    for (int k = 0; k < 4; k++) begin
      check_rows(k, 0, slots);
      check_rows(k, 1, slots);
    end
    for (int w = 0; w < 512; w += 101) begin
      check32(ADDR_CONFIG + 4 * w);
      check32(ADDR_CONFIG + 'h800 + 4 * w);
    end
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 1000, 16384, 2000, 0, 0, 0);
    write_config(0, 64, 1);
    write_config(1, 64, 1);
    start_beams(64, PATTERN_BETATRON, 2000, 1, 2, 3);
    wait_turns(0, 2);

    // fabric reset of minimum length alone, with traffic going on
    wait_slot(0, 10);
    assert_fabric_reset();
    fabric_cycles(31);
    first = transfer(ADDR_TRK_KP, 1, 'h1234);
    second = transfer(ADDR_TRK_KP, 0, 0);
    issue(first);
    issue(second);
    release_fabric_reset();
    await(second);
    if (first.taken_fabric != released_fabric_cycle + 1) fail("write not taken in the first cycle after the fabric reset");
    check32(ADDR_TRK_KP);
    wait_turns(0, 1);

    // core reset of minimum length alone in mid-traffic
    wait_slot(0, 30);
    assert_core_reset();
    suppress_markers = 1;
    core_cycles(CORE_RESET_CYCLES);
    @(negedge clk_fabric);
    release_core_reset();
    first = transfer(channel_address(0, REG_TURN_LENGTH), 0, 0);
    second = transfer(ADDR_ID, 0, 0);
    issue(first);
    issue(second);
    await(second);
    wait_core_ready();
    suppress_markers = 0;
    check_register_map();
    wait_turns(0, 2);
    stop_all();
    clear_errors();

    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 1000, 16384, 2000, 0, 0, 0);
    write_config(0, 64, 1);
    write_config(1, 64, 1);
    start_beams(64, PATTERN_BETATRON, 2000, 2, 1, 3);
    wait_turns(0, 2);

    // both resets together at their minimum lengths
    wait_slot(0, 40);
    first = transfer(channel_address(2, REG_COEF), 1, 'h5555, 0);
    issue(first);
    wait_taken(first);
    core_cycles(3);
    fork
      begin
        assert_core_reset();
        suppress_markers = 1;
        core_cycles(CORE_RESET_CYCLES);
        release_core_reset();
      end
      begin
        rst_fabric_n = 0;
        fabric_cycles(31);
      end
    join
    first = transfer(ADDR_ID, 0, 0);
    second = transfer(ADDR_TRK_CTRL, 0, 0);
    issue(first);
    issue(second);
    release_fabric_reset();
    await(second);
    if (first.taken_fabric != released_fabric_cycle + 1) fail("read not taken in the first cycle after both resets");
    wait_core_ready();
    suppress_markers = 0;
    check_register_map();
    wait_turns(0, 2);
    stop_all();
    for (int k = 0; k < 4; k++) check_channel_status(k);

    // marker in the last cycle of the clear
    // The release takes three clk_core edges and the clear the 512 cycles
    // after them, so a marker sampled at edge 3 + 512 after the release is
    // still inside the clear and must not lock. The channels lock one turn later.
    core_reset(CORE_RESET_CYCLES);
    clear_marker = cycle + 3 + 512;
    for (int k = 0; k < 4; k++) start_stream(k, clear_marker, 128, PATTERN_RAMP, 0);
    wait_core_ready();
    if (cycle + 3 >= clear_marker + 3 * 128) fail("bench stimulus: core ready seen after the marker that should lock");
    wait_turns(0, 1);
    wait_slot(0, 20);
    for (int k = 0; k < 4; k++) check_channel_status(k);
    stop_all();
    clear_errors();

    // marker in the first cycle after the clear
    // A marker sampled at edge 4 + 512 after the release, one cycle before
    // chan_ready rises, is the first that locks.
    core_reset(CORE_RESET_CYCLES);
    for (int k = 0; k < 4; k++) start_stream(k, ready_edge, 128, PATTERN_RAMP, 0);
    wait_core_ready();
    wait_slot(0, 20);
    for (int k = 0; k < 4; k++) check_channel_status(k);
    stop_all();
    clear_errors();
  endtask

  // Register map, access rules and AHB responses
  task automatic run_registers();
    ahb_transfer t;
    int lengths [$];
    int limits [$];
    int unmapped [$];
    int read_only [$];
    logic [31:0] data;
    power_up();
    check_register_map();

    // masks and clamps
    for (int a = ADDR_TRK_CTRL; a <= ADDR_LOG_CTRL; a += 4) begin
      write32(a, 32'hFFFFFFFF);
      check32(a);
    end
    for (int k = 0; k < 4; k++) begin
      foreach (channel_registers[i]) begin
        channel_write(k, channel_registers[i], 32'hFFFFFFFF);
        channel_check(k, channel_registers[i]);
      end
    end
    check_register_map();
    lengths = '{0, 1, 63, 64, 65, 100, 1023, 1024, 1025, 2047, 'hFFFF};
    foreach (lengths[i]) begin
      channel_write(i % 4, REG_TURN_LENGTH, 32'(lengths[i]));
      channel_check(i % 4, REG_TURN_LENGTH);
    end
    limits = '{0, 1, 'h1234, 'h7FFE, 'h7FFF, 'h8000, 'h8001, 'hC000, 'hFFFF, 'h5A5A, 'hA5A5, 'h4000};
    foreach (limits[i]) begin
      channel_write(i % 4, REG_KICK_LIMIT, 32'(limits[i]) | (32'(i) << 20));
      channel_check(i % 4, REG_KICK_LIMIT);
    end
    for (int a = ADDR_TRK_CTRL; a <= ADDR_LOG_CTRL; a += 4) begin
      write32(a, 32'(a * 'h01010101 + 'h00A5));
      check32(a);
    end
    write32(ADDR_TRK_CTRL, 0);

    // read-only and unmapped addresses
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FREQ, ADDR_FREQ + 12, ADDR_INTEG, ADDR_INTEG + 8, ADDR_LOG_PTR,
                  ADDR_LOG_PTR + 4, ADDR_TRK_STATUS, ADDR_TURNS, ADDR_TURNS + 12, ADDR_LOG, ADDR_LOG + 4,
                  ADDR_LOG + 'h1000 + 8 * 511 + 4, channel_address(0, REG_STATUS), channel_address(1, REG_FREQ_LO),
                  channel_address(2, REG_FREQ_HI), channel_address(3, REG_PHASE), channel_address(0, REG_MEM_DATA + 3)};
    foreach (read_only[i]) begin
      write32(read_only[i], 32'hFFFFFFFF);
      check32(read_only[i]);
    end
    unmapped = '{'h0008, 'h00FC, 'h0164, 'h0180, 'h0FFC, 'h2000, 'h3FFC, 'h5000, 'h7FFC, 'hA000, 'hFFFC,
                 channel_address(0, 7), channel_address(1, 7), channel_address(2, 'h13), channel_address(3, 'h30),
                 channel_address(3, 'hFF), channel_address(2, 7), channel_address(3, 7)};
    foreach (unmapped[i]) begin
      write32(unmapped[i], 32'hFFFFFFFF);
      check32(unmapped[i]);
    end

    // the neighbours of KICK_LIMIT leave it alone, and DAC_CTRL keeps bit 0 alone
    for (int k = 0; k < 4; k++) begin
      channel_write(k, REG_KICK_LIMIT, 32'('h0123 * (k + 1)));
      channel_write(k, REG_DAC_CTRL, 32'h0000FFFF);
      channel_write(k, 7, 32'h00007FFF);
      channel_check(k, REG_KICK_LIMIT);
      channel_check(k, REG_DAC_CTRL);
      channel_check(k, 7);
      channel_write(k, REG_DAC_CTRL, 32'hFFFFFFFE);
      channel_check(k, REG_DAC_CTRL);
    end

    // configuration memory and tune log
    write_config(0, 1024, 1);
    write_config(1, 1024, 4);
    for (int w = 0; w < 512; w += 7) begin
      check32(ADDR_CONFIG + 4 * w);
      check32(ADDR_CONFIG + 'h800 + 4 * w);
    end
    check32(ADDR_CONFIG + 4 * 511);
    check32(ADDR_CONFIG + 'h800 + 4 * 511);
    check_log(0, 0, 2);
    check_log(1, 510, 2);

    // every SRAM is disabled in test mode, so a configuration write made there is lost
    write32(ADDR_CONFIG + 'h800 + 4 * 300, 32'h1357_2468);
    @(negedge clk_core);
    test_mode = 1;
    t = transfer(ADDR_CONFIG + 'h800 + 4 * 300, 1, 32'hA5A5_5A5A, 0);
    issue(t);
    await(t);
    @(negedge clk_core);
    test_mode = 0;
    check32(ADDR_CONFIG + 'h800 + 4 * 300);

    // wrong size and alignment end with ERROR and write nothing
    write32(ADDR_TRK_KP, 'h0BAD);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      t = transfer(ADDR_TRK_KP, 1, 32'h5A5A, 1);
      t.size = 3'(size);
      issue(t);
      await(t);
    end
    for (int offset = 1; offset < 4; offset++) begin
      t = transfer(ADDR_TRK_KI + offset, 1, 32'h5A5A, 1);
      issue(t);
      t = transfer(ADDR_TRK_KI + offset, 0, 0, 1);
      issue(t);
      await(t);
    end
    check32(ADDR_TRK_KP);
    check32(ADDR_TRK_KI);

    // an ERROR followed at once by a pipelined transfer, with and without the master dropping it
    for (int drop = 0; drop < 2; drop++) begin
      cancel_after_error = drop == 1;
      t = transfer(ADDR_TRK_KP + 2, 1, 32'h1111, 1);
      issue(t);
      t = transfer(ADDR_TRK_KP, 1, 32'(drop + 'h77), 1);
      issue(t);
      t = transfer(ADDR_TRK_KP, 0, 0, 1);
      issue(t);
      await(t);
    end
    cancel_after_error = 0;

    // IDLE and BUSY transfers and deselected ones are not taken
    for (int kind = 0; kind < 3; kind++) begin
      t = transfer(ADDR_TRK_MAG_MIN, 1, 32'h4321, 1);
      if (kind < 2) t.trans = 2'(kind);
      else t.select = 0;
      issue(t);
      await(t);
      fabric_cycles(2);
      check32(ADDR_TRK_MAG_MIN);
    end

    // another slave's wait states hold the transfer that follows it
    for (int waits = 0; waits < 4; waits++) begin
      t = transfer('h2000, 1, 32'hDEAD, 1);
      t.other_slave = 1;
      t.select = 0;
      t.other_waits = waits;
      issue(t);
      t = transfer(ADDR_TRK_MAG_MIN, 1, 32'(waits + 1), 1);
      issue(t);
      t = transfer(ADDR_TRK_MAG_MIN, 0, 0, 1);
      issue(t);
      await(t);
    end

    // back-to-back pipelined transfers of every kind
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: t = transfer(ADDR_CONFIG + 4 * (100 + i), 1, 32'(i * 'h00030001));
        1: t = transfer(ADDR_CONFIG + 4 * (100 + i - 1), 0, 0);
        2: t = transfer(ADDR_ID, 0, 0);
        default: t = transfer(channel_address(i % 4, REG_COEF + i % 5), 1, 32'(i * 77));
      endcase
      issue(t);
    end
    await(t);
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < FIR_TAPS; j++) channel_check(k, REG_COEF + j);
    end

    // indirect reads of idle memories
    for (int k = 0; k < 4; k++) begin
      for (int memory = 0; memory < 2; memory++) begin
        t = transfer(channel_address(k, REG_MEM_ADDR), 1, (memory << 15) | (k * 200 + 3));
        issue(t);
        for (int j = 0; j < 4; j++) begin
          t = transfer(channel_address(k, REG_MEM_DATA + j), 0, 0);
          issue(t);
        end
        await(t);
        channel_check(k, REG_MEM_ADDR);
      end
    end

    // ERROR bit 3 beside bits 2:0: a short run with kicks limited in every
    // channel, ended by a phase error, then each bit cleared on its own
    for (int k = 0; k < 4; k++) begin
      setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
      channel_write(k, REG_KICK_LIMIT, 32'(100 * k));
    end
    write_config(0, 64, 1);
    write_config(1, 64, 1);
    start_beams(64, PATTERN_RANDOM, 0, 1, 2, 3);
    wait_turns(0, 2);
    stop_all();
    for (int k = 0; k < 4; k++) begin
      channel_check(k, REG_ERROR);
      channel_write(k, REG_ERROR, k % 2 == 0 ? 32'h7 : 32'h8);
      channel_check(k, REG_ERROR);
      channel_write(k, REG_ERROR, 32'h0);
      channel_check(k, REG_ERROR);
      channel_write(k, REG_ERROR, k < 2 ? 32'hFFFFFFFF : 32'hFFF0);
      channel_check(k, REG_ERROR);
      channel_check(k, REG_STATUS);
    end
    read32(ADDR_STATUS, data);
  endtask

  // Announce a setting write to the model, then issue it, so that every bunch
  // that it may reach is judged with both outcomes.
  task automatic live_write(int address, logic [31:0] data);
    ahb_transfer t;
    live_write_t record;
    @(negedge clk_core);
    record = '{address: address, data: data, first_at: cycle + 2, taken_at: -1, done_at: -1, done: 0, switched: 0, timed: 0,
               seen_old: 0, seen_new: 0, seen_same: 0};
    t = transfer(address, 1, data);
    t.live = model.live.size();
    model.live.push_back(record);
    core_cycles(int'(LIVE_LEAD));
    issue(t);
    await(t);
    if (t.taken_at < record.first_at + SETTING_REACH + 3)
      fail($sformatf("bench stimulus: write to %04h taken %0d cycles after its announcement", address, t.taken_at - record.first_at));
  endtask

  function automatic logic [31:0] config_word(int b, int w);
    return {model.entry[b][2 * w + 1], model.entry[b][2 * w]};
  endfunction

  // Coefficients, excitation, phasor shift and configuration entries written under traffic (every slot valid)
  task automatic run_live_writes();
    int slots [$];
    logic [31:0] word;
    longint old_count;
    longint new_count;
    longint same_count;
    power_up();
    for (int k = 0; k < 4; k++) setup_channel(k, 128, 2, 1800 + 300 * k, 9000, -4000, 2500, 1300, -700);
    write_config(0, 128, 7);
    write_config(1, 128, 7);
    write32(ADDR_TRK_KP, 96);
    write32(ADDR_TRK_KI, 12);
    for (int k = 0; k < 4; k++) begin
      write32(ADDR_TRK_TARGET + 4 * k, 'h3000 + k * 'h1400);
      write32(ADDR_CH_FREQ + 4 * k, 'h4F5C29 + k * 'h2222);
    end
    write32(ADDR_TRK_CTRL, 'hF);
    start_beams(128, PATTERN_BETATRON, 3000, 1, 5, 7);
    stream[2].tune = 24'h52F1A9;
    stream[3].tune = 24'h52F1A9;
    wait_turns(0, 3);

    // every coefficient, the four channels in turn, back to back
    wait_slot(0, 8);
    for (int j = 0; j < FIR_TAPS; j++) begin
      for (int k = 0; k < 4; k++)
        live_write(channel_address(k, REG_COEF + j), 32'(16'(model.coef[k][j] + (j % 2 == 0 ? 2600 + 400 * k : -2100 - 300 * k))));
    end

    // amplitude with the excited slot 69 late in the window, and slot 5 early
    for (int k = 0; k < 4; k++) begin
      wait_slot(k, k % 2 == 0 ? 60 : 0);
      live_write(channel_address(k, REG_EXC_AMP), 32'(6000 + 1500 * k));
    end

    // phasor shift between witness slots, so that no witness report is in doubt
    for (int k = 0; k < 4; k++) begin
      wait_slot(k, k % 2 == 0 ? 38 : 70);
      live_write(channel_address(k, REG_PH_SHIFT), k % 2 == 0 ? 5 : 0);
    end

    // entries of bunches in flight: witnesses added at slots 20, 21 and 117,
    // one removed at slot 101, and every gain of these words turned over
    for (int b = 0; b < 2; b++) begin
      wait_slot(2 * b, 12);
      word = config_word(b, 10);
      live_write(ADDR_CONFIG + 'h800 * b + 4 * 10, {1'b1, 1'b0, -word[29:16], 1'b1, 1'b1, -word[13:0]});
    end
    wait_slot(0, 92);
    word = config_word(0, 50);
    live_write(ADDR_CONFIG + 4 * 50, {2'b00, -word[29:16], 2'b00, -word[13:0]});
    wait_slot(2, 108);
    word = config_word(1, 58);
    live_write(ADDR_CONFIG + 'h800 + 4 * 58, {1'b1, 1'b1, -word[29:16], 2'b00, -word[13:0]});

    // entries of bunches not in flight: witness and gain at slots 10, 11 and 110, 111
    wait_slot(0, 60);
    for (int b = 0; b < 2; b++) begin
      word = config_word(b, 55);
      live_write(ADDR_CONFIG + 'h800 * b + 4 * 55, {1'b1, 1'b0, -word[29:16], 1'b1, 1'b0, -word[13:0]});
    end
    for (int b = 0; b < 2; b++) begin
      word = config_word(b, 5);
      live_write(ADDR_CONFIG + 'h800 * b + 4 * 5, {1'b1, 1'b1, -word[29:16], 2'b00, -word[13:0]});
    end

    // tracker gains and base frequencies, away from the engine's work
    wait_slot(3, 75);
    write32(ADDR_TRK_KP, 160);
    write32(ADDR_TRK_KI, 20);
    write32(ADDR_CH_FREQ, 'h4F0000);
    write32(ADDR_CH_FREQ + 8, 'h530000);
    wait_turns(0, 1);
    wait_slot(0, 100);
    stop_all();

    // every write met traffic, and the traffic showed both sides
    old_count = 0;
    new_count = 0;
    same_count = 0;
    foreach (model.live[i]) begin
      $display("LIVE %04h %08h taken %0d done %0d: old %0d new %0d either %0d", model.live[i].address, model.live[i].data,
               model.live[i].taken_at - model.live[i].first_at, model.live[i].done_at - model.live[i].first_at,
               model.live[i].seen_old, model.live[i].seen_new, model.live[i].seen_same);
      old_count += model.live[i].seen_old;
      new_count += model.live[i].seen_new;
      same_count += model.live[i].seen_same;
    end
    note($sformatf("%0d live writes, bunches in doubt that showed the old value %0d, the new value %0d, a kick both give %0d",
                   model.live.size(), old_count, new_count, same_count));
    if (old_count == 0 || new_count == 0) fail("bench stimulus: the writes under traffic never showed both values");

    check_tracker();
    check_log(0, 0, int'(model.log_ptr[0]));
    check_log(1, 0, int'(model.log_ptr[1]));
    for (int k = 0; k < 4; k++) begin
      foreach (channel_registers[i]) channel_check(k, channel_registers[i]);
    end
    for (int w = 0; w < 64; w++) begin
      check32(ADDR_CONFIG + 4 * w);
      check32(ADDR_CONFIG + 'h800 + 4 * w);
    end
    slots = '{5, 10, 11, 20, 21, 38, 44, 50, 69, 70, 76, 82, 100, 101, 116, 117};
    for (int k = 0; k < 4; k++) begin
      check_rows(k, 1, slots);
      check_rows(k, 0, slots);
      check_channel_status(k);
    end
  endtask

  // Clears of ERROR bit 3 swept in steps of one cycle across the one limited
  // bunch of each turn (slot 40). A read after each clear shows which side of
  // the set it acted on, and a read early in the next turn shows that slot 2,
  // whose kick is exactly at the limit, left the bit alone.
  task automatic sweep_flag_clear(int k);
    longint kept;
    longint cleared;
    kept = model.limited_flag[k].races_kept;
    cleared = model.limited_flag[k].races_cleared;
    for (int delay = 12; delay < 60; delay++) begin
      wait_slot(k, 8);
      channel_check(k, REG_ERROR);
      wait_slot(k, 24);
      core_cycles(delay);
      channel_write(k, REG_ERROR, 32'h8);
      channel_check(k, REG_ERROR);
    end
    kept = model.limited_flag[k].races_kept - kept;
    cleared = model.limited_flag[k].races_cleared - cleared;
    note($sformatf("channel %0d: clears that met the set left bit 3 set %0d times and cleared it %0d times", k, kept, cleared));
    if (kept == 0 || cleared == 0) fail($sformatf("bench stimulus: the clears of channel %0d never met the set on both sides", k));
  endtask

  // FABRIC LOCK
  task automatic lock_fabric(int grid);
    fabric_grid = grid;
    fabric_locked = 1;
    repeat (4) @(posedge clk_fabric);
    locked_since = fabric_cycle + 1;
  endtask

  task automatic free_fabric();
    fabric_locked = 0;
    repeat (4) @(posedge clk_fabric);
  endtask

  // Limit writes swept in steps of one fabric cycle across the limited bunch
  // of slot 40, each turning the limit on or off, so that the kicks pin the
  // edge of a timed write.
  task automatic sweep_limit_edge(int k, int limit);
    for (int delay = 45; delay < 87; delay += 3) begin
      wait_slot(k, 8);
      core_cycles(delay);
      live_write(channel_address(k, REG_KICK_LIMIT), model.kick_limit[k] == longint'(limit) ? 32'(LIMIT_RESET) : 32'(limit));
    end
  endtask

  // Timed clears of bit 3 swept across the set in steps of one fabric cycle.
  // Each read must show the outcome of the one cycle in which the clear acts.
  task automatic sweep_flag_edge(int k);
    for (int delay = 15; delay < 57; delay += 3) begin
      wait_slot(k, 8);
      channel_check(k, REG_ERROR);
      wait_slot(k, 24);
      core_cycles(delay);
      channel_write(k, REG_ERROR, 32'h8);
      channel_check(k, REG_ERROR);
    end
  endtask

  // Kick limits written under traffic in every channel, ERROR bit 3 and its clear
  task automatic run_kick_limit();
    int limits [$];
    int slots [$];
    longint old_count;
    longint new_count;
    longint same_count;
    string missing;
    power_up();
    check_register_map();
    for (int k = 0; k < 4; k++) setup_channel(k, 128, 2, 12000 + 6000 * k, 24000, -6000, 3000, 0, 0);
    write_config(0, 128, 8);
    write_config(1, 128, 8);
    for (int k = 0; k < 4; k++) write32(ADDR_CH_FREQ + 4 * k, 'h2F5C29 + k * 'h13579);
    start_beams(128, PATTERN_BETATRON, 5000, 1, 5, 7);
    stream[1].gap_percent = 10;
    stream[2].tune = 24'h52F1A9;
    stream[3].tune = 24'h52F1A9;
    stream[3].amplitude = 7000;
    wait_turns(0, 2);

    // every limit in every channel, each channel from its own place in the
    // list, with noise in the upper bus bits
    limits = '{20000, 0, 1, 'h7FFF, 'h8000, 9000, 'hFFFF, 'h7FFE, 3000, 'h8001, 'hC000, 12345, 'h8000};
    for (int i = 0; i < limits.size(); i++) begin
      for (int k = 0; k < 4; k++) begin
        live_write(channel_address(k, REG_KICK_LIMIT), 32'(limits[(i + k) % limits.size()]) | (32'($urandom) << 16));
        core_cycles(60);
        channel_check(k, REG_KICK_LIMIT);
        channel_check(k, REG_ERROR);
        channel_write(k, REG_ERROR, 32'h8);
        channel_check(k, REG_ERROR);
        channel_check(k, REG_STATUS);
      end
    end

    // a core reset in mid-traffic returns every limit and flag to its reset value
    for (int k = 0; k < 4; k++) check_channel_status(k);
    assert_core_reset();
    suppress_markers = 1;
    core_cycles(CORE_RESET_CYCLES);
    release_core_reset();
    wait_core_ready();
    suppress_markers = 0;
    check_register_map();
    wait_turns(0, 2);
    stop_all();
    for (int k = 0; k < 4; k++) begin
      check_channel_status(k);
      channel_write(k, REG_ERROR, 32'hF);
      check_channel_status(k);
    end

    // One limited bunch per turn (slot 40, gain 8191) in channels 0 and 3.
    // The kick of slot 2 is minus the sample, exactly at the limit.
    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
    write_config(0, 64, 9);
    write_config(1, 64, 9);
    channel_write(0, REG_KICK_LIMIT, 5000);
    channel_write(3, REG_KICK_LIMIT, 6000);
    start_stream(0, cycle + 20, 64, PATTERN_CONSTANT, 5000);
    start_stream(3, cycle + 26, 64, PATTERN_CONSTANT, -6000);
    wait_turns(0, 1);
    sweep_flag_clear(0);
    sweep_flag_clear(3);

    // ERROR bit 3 to the cycle: the edge of a timed write from the kicks,
    // on each of the three fabric phases against the bunch, then timed clears
    for (int grid = 0; grid < 3; grid++) begin
      lock_fabric(grid);
      sweep_limit_edge(0, 5000);
      sweep_limit_edge(3, 6000);
    end
    for (int k = 0; k < 4; k += 3) begin
      $display("EDGE channel %0d: a timed write takes effect from %0d to %0d cycles after its address phase", k, edge_low[k], edge_high[k]);
      if (edge_low[k] != edge_high[k]) fail($sformatf("bench stimulus: the limit writes of channel %0d did not pin the edge of a timed write", k));
    end
    if (model.kick_limit[0] != 5000) live_write(channel_address(0, REG_KICK_LIMIT), 5000);
    if (model.kick_limit[3] != 6000) live_write(channel_address(3, REG_KICK_LIMIT), 6000);
    for (int grid = 0; grid < 3; grid++) begin
      lock_fabric(grid);
      sweep_flag_edge(0);
      sweep_flag_edge(3);
    end
    free_fabric();
    for (int k = 0; k < 4; k += 3) begin
      $display("FLAG channel %0d: timed clears one cycle before the set %0d, with it %0d, one and two cycles after it %0d and %0d",
               k, clears_at(k, -1), clears_at(k, 0), clears_at(k, 1), clears_at(k, 2));
      if (clears_at(k, 0) == 0 || clears_at(k, 1) == 0)
        fail($sformatf("bench stimulus: no timed clear of channel %0d acted with the set or one cycle after it", k));
    end
    stop_all();
    for (int k = 0; k < 4; k++) channel_write(k, REG_ERROR, 32'hF);

    // A bunch without a sample is never limited, even where its history
    // would give a kick. Slot 40 of channel 1 takes its kick from the turn
    // before alone, and turn 3 has no sample there.
    setup_channel(1, 64, 2, 0, 0, 16384, 0, 0, 0);
    write_config(0, 64, 10);
    channel_write(1, REG_KICK_LIMIT, 0);
    gap_range(1, 3, 40, 40);
    stream[1].gap_percent = 0;
    @(negedge clk_core);
    start_stream(1, cycle + 20, 64, PATTERN_CONSTANT, 5000);
    for (int turn = 0; turn < 6; turn++) begin
      wait_slot(1, 50);
      channel_check(1, REG_ERROR);
      channel_write(1, REG_ERROR, 32'h8);
      channel_check(1, REG_ERROR);
    end
    stop_all();
    check_channel_status(1);

    // every write met traffic, and the traffic showed both sides
    old_count = 0;
    new_count = 0;
    same_count = 0;
    foreach (model.live[i]) begin
      old_count += model.live[i].seen_old;
      new_count += model.live[i].seen_new;
      same_count += model.live[i].seen_same;
    end
    note($sformatf("%0d live writes, bunches in doubt that showed the old value %0d, the new value %0d, a kick both give %0d",
                   model.live.size(), old_count, new_count, same_count));
    if (old_count == 0 || new_count == 0) fail("bench stimulus: the writes under traffic never showed both values");

    // the limits that were meant to bind did so, on both signs and from both ends of the range
    missing = "";
    foreach (limits[i]) begin
      if (limits[i] < LIMIT_RESET && !model.limited_under.exists(longint'(limits[i]))) missing = {missing, $sformatf(" %0h", limits[i])};
    end
    $display("LIMIT limited %0d/%0d, from -32768 %0d, from 32767 %0d, -32768 and 32767 passed %0d/%0d, excited %0d",
             model.kicks_limited[0], model.kicks_limited[1], model.limited_at_extreme[0], model.limited_at_extreme[1],
             model.passed_at_extreme[0], model.passed_at_extreme[1], model.limited_excited);
    if (missing.len() > 0) fail({"bench stimulus: no kick was limited by", missing});
    if (model.kicks_limited[0] == 0 || model.kicks_limited[1] == 0 || model.limited_at_extreme[0] == 0
        || model.limited_at_extreme[1] == 0 || model.passed_at_extreme[0] == 0 || model.passed_at_extreme[1] == 0
        || model.limited_excited == 0)
      fail("bench stimulus: some kind of limited kick was never seen");

    for (int k = 0; k < 4; k++) begin
      foreach (channel_registers[i]) channel_check(k, channel_registers[i]);
    end
    slots = '{3, 19, 40, 41, 100};
    check_rows(1, 0, slots);
    check_rows(2, 1, slots);
  endtask

  // LATE STROBE
  longint strobe_edge_low [4];
  longint strobe_edge_high [4];

  function automatic logic [31:0] strobe_word(bit value);
    return $urandom & 32'hFFFFFFFE | 32'(value);
  endfunction

  // STROBE_LATE turned over under traffic with the fabric clock free, until
  // the channel has shown at least two doubled strobes (0 to 1 acting in
  // c+10 of a bunch) and two lost ones (1 to 0 there)
  task automatic sweep_strobe_free(int k);
    int writes;
    writes = 0;
    while ((strobes_doubled[k] < 2 || strobes_lost[k] < 2) && writes < 80) begin
      core_cycles(5 + writes % 7);
      channel_write(k, REG_DAC_CTRL, strobe_word(model.dac_ctrl[k] == 0));
      writes++;
    end
    core_cycles(8);
    note($sformatf("channel %0d: %0d STROBE_LATE writes under traffic, %0d doubled and %0d lost strobes", k, writes,
                   strobes_doubled[k], strobes_lost[k]));
    // A change acts in c+10 of some bunch for about one write in three.
    if (strobes_doubled[k] < 2 || strobes_lost[k] < 2)
      fail($sformatf("channel %0d showed %0d doubled and %0d lost strobes in %0d writes of STROBE_LATE under traffic", k,
                     strobes_doubled[k], strobes_lost[k], writes));
  endtask

  // With clk_fabric locked, each STROBE_LATE write is placed by the strobes
  // around it, and every write must act the same number of cycles after its
  // address phase.
  task automatic sweep_strobe_edge(int k);
    ahb_transfer t;
    longint from;
    longint upto;
    for (int i = 0; i < 4; i++) begin
      core_cycles(7 + i);
      t = transfer(channel_address(k, REG_DAC_CTRL), 1, strobe_word(model.dac_ctrl[k] == 0));
      issue(t);
      await(t);
      core_cycles(6);
      if (!t.timed || !model.strobe_late[k].window(t.change, from, upto)) begin
        fail($sformatf("bench stimulus: STROBE_LATE write of channel %0d not placed", k));
      end else begin
        if (from - t.taken_at > strobe_edge_low[k]) strobe_edge_low[k] = from - t.taken_at;
        if (upto - t.taken_at < strobe_edge_high[k]) strobe_edge_high[k] = upto - t.taken_at;
      end
    end
  endtask

  // MEM_DATA read beside DAC_CTRL accesses with the bit set, back to back.
  // The top brings no MEM_DATA read to the channel before the indirect read
  // is done, so these answers are never late here.
  task automatic check_row_beside_strobe(int k, int memory, int s, ref int even_fields);
    ahb_transfer t;
    logic [63:0] word;
    word = memory != 0 ? model.phasor[k][s] : model.history[k][s];
    for (int j = 0; j < 4; j++) if (word[16 * j] == 0 && word[16 * j +: 16] != 0) even_fields++;
    t = transfer(channel_address(k, REG_MEM_ADDR), 1, (memory << 15) | s);
    issue(t);
    for (int j = 0; j < 4; j++) begin
      t = transfer(channel_address((k + j) % 4, REG_DAC_CTRL), j % 2, strobe_word(1));
      issue(t);
      t = transfer(channel_address(k, REG_MEM_DATA + j), 0, 0);
      issue(t);
    end
    await(t);
  endtask

  // Late DAC strobe: every strobe with STROBE_LATE set, the bit turned over
  // under traffic, its read-back, and each reset alone with the bit set
  task automatic run_strobe_late();
    ahb_transfer first;
    ahb_transfer second;
    ahb_transfer third;
    logic [31:0] values [$];
    int aliases [$];
    int even_fields;
    int row;
    longint early_before [4];
    power_up();
    check_register_map();

    // read-back: bit 0 alone is kept, and each channel has its own
    values = '{32'hFFFFFFFF, 32'h0000FFFE, 32'h00000001, 32'hFFFF0000, 32'h5A5A5A5B, 32'h80000000, 32'h00000003};
    for (int k = 0; k < 4; k++) begin
      foreach (values[i]) begin
        channel_write(k, REG_DAC_CTRL, values[(i + k) % values.size()]);
        channel_check(k, REG_DAC_CTRL);
      end
      channel_write(k, 7, 32'hFFFFFFFF);
      channel_check(k, 7);
      channel_check(k, REG_DAC_CTRL);
      channel_check(k, REG_KICK_LIMIT);
      for (int j = 0; j < 4; j++) channel_check(j, REG_DAC_CTRL);
      channel_write(k, REG_DAC_CTRL, 0);
    end

    // r = 0x05 with one more address bit set is unmapped, whatever the bit
    aliases = '{'h0D, 'h15, 'h25, 'h45, 'h85};
    for (int k = 0; k < 4; k++) begin
      foreach (aliases[i]) channel_write(k, aliases[i], 32'hFFFFFFFF);
      channel_check(k, REG_DAC_CTRL);
      channel_write(k, REG_DAC_CTRL, 1);
      foreach (aliases[i]) channel_check(k, aliases[i]);
      channel_write(k, REG_DAC_CTRL, 0);
    end

    // every strobe at c+11 in all four channels, with slots without a
    // sample, noise outside the strobe and the beam channels out of step
    for (int k = 0; k < 4; k++) begin
      setup_channel(k, 64, 2, 3000, 16384, 5000, -2500, 1200, 0);
      channel_write(k, REG_DAC_CTRL, 1);
    end
    write_config(0, 64, 1);
    write_config(1, 64, 4);
    gap_range(0, 1, 10, 14);
    stream[2].gap_percent = 10;
    stream[3].junk = 1;
    start_beams(64, PATTERN_BETATRON, 3000, 1, 2, 4);
    wait_turns(0, 2);

    // An extra strobe on channel 1 and a missing one on channel 2. The bunch
    // that shows the error gives no strobe, nor do the bunches until the relock.
    wait_slot(1, 20);
    stream[1].extra_at = cycle + 1;
    wait_slot(2, 30);
    stream[2].skip_at = stream[2].next_pulse;
    wait_turns(0, 2);
    check_channel_status(1);
    check_channel_status(2);
    clear_errors();
    for (int k = 0; k < 4; k++) begin
      if (strobes_late[k] == 0 || strobes_early[k] != 0)
        fail($sformatf("bench stimulus: channel %0d gave %0d early and %0d late strobes with the bit set", k,
                       strobes_early[k], strobes_late[k]));
    end

    // the bit turned over under traffic with the fabric clock free
    for (int k = 0; k < 4; k++) sweep_strobe_free(k);
    for (int k = 0; k < 4; k++) channel_write(k, REG_DAC_CTRL, 1);

    // fabric reset alone with the bit set: the channels keep their registers,
    // and a read and a write follow from the first cycle after the release
    channel_write(2, REG_DAC_CTRL, 0);
    wait_slot(0, 10);
    assert_fabric_reset();
    fabric_cycles(31);
    first = transfer(channel_address(0, REG_DAC_CTRL), 0, 0);
    second = transfer(channel_address(2, REG_DAC_CTRL), 1, 1);
    third = transfer(channel_address(2, REG_DAC_CTRL), 0, 0);
    issue(first);
    issue(second);
    issue(third);
    release_fabric_reset();
    await(third);
    if (first.taken_fabric != released_fabric_cycle + 1) fail("DAC_CTRL read not taken in the first cycle after the fabric reset");
    for (int k = 0; k < 4; k++) channel_check(k, REG_DAC_CTRL);
    wait_turns(0, 1);

    // core reset alone with the bit set, in mid-traffic: the bit reads 0 and
    // the strobes after the relock come at c+10
    wait_slot(0, 30);
    assert_core_reset();
    suppress_markers = 1;
    core_cycles(CORE_RESET_CYCLES);
    @(negedge clk_fabric);
    release_core_reset();
    first = transfer(channel_address(1, REG_DAC_CTRL), 0, 0);
    second = transfer(ADDR_ID, 0, 0);
    issue(first);
    issue(second);
    await(second);
    wait_core_ready();
    check_register_map();
    for (int k = 0; k < 4; k++) begin
      setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
      early_before[k] = strobes_early[k];
    end
    suppress_markers = 0;
    wait_turns(0, 2);
    for (int k = 0; k < 4; k++) begin
      if (strobes_early[k] == early_before[k]) fail($sformatf("bench stimulus: channel %0d gave no strobe after the core reset", k));
    end
    channel_write(3, REG_DAC_CTRL, 1);
    wait_turns(0, 1);
    stop_all();
    clear_errors();

    // the edge of a timed write from the kicks, as in the kick_limit run,
    // then STROBE_LATE writes placed by their strobes on each fabric phase
    write_config(0, 64, 9);
    write_config(1, 64, 9);
    channel_write(0, REG_KICK_LIMIT, 5000);
    channel_write(3, REG_KICK_LIMIT, 6000);
    channel_write(0, REG_DAC_CTRL, 1);
    start_stream(0, cycle + 20, 64, PATTERN_CONSTANT, 5000);
    start_stream(3, cycle + 26, 64, PATTERN_CONSTANT, -6000);
    wait_turns(0, 1);
    for (int grid = 0; grid < 3; grid++) begin
      lock_fabric(grid);
      sweep_limit_edge(0, 5000);
      sweep_limit_edge(3, 6000);
      sweep_strobe_edge(0);
      sweep_strobe_edge(3);
    end
    free_fabric();
    for (int k = 0; k < 4; k += 3) begin
      $display("EDGE channel %0d: a timed write of KICK_LIMIT acts from %0d to %0d cycles after its address phase, of STROBE_LATE from %0d to %0d",
               k, edge_low[k], edge_high[k], strobe_edge_low[k], strobe_edge_high[k]);
      if (strobe_edge_low[k] > strobe_edge_high[k])
        fail($sformatf("no one cycle after the address phase explains the strobes of channel %0d's timed STROBE_LATE writes", k));
      else if (edge_low[k] != edge_high[k] || strobe_edge_low[k] != strobe_edge_high[k])
        fail($sformatf("bench stimulus: the timed writes of channel %0d did not pin their edge", k));
      else if (strobe_edge_low[k] != edge_low[k])
        fail($sformatf("STROBE_LATE of channel %0d acts %0d cycles after the address phase, KICK_LIMIT %0d", k,
                       strobe_edge_low[k], edge_low[k]));
    end
    stop_all();

    // MEM_DATA answers beside DAC_CTRL with the bit set
    for (int k = 0; k < 4; k++) channel_write(k, REG_DAC_CTRL, 1);
    even_fields = 0;
    for (int k = 0; k < 4; k++) begin
      row = 1;
      for (int s = 1; s < 64; s++) begin
        if (model.history[k][s][0] == 0 && model.history[k][s][16] == 0 && model.history[k][s][32] == 0) begin
          row = s;
          break;
        end
      end
      check_row_beside_strobe(k, 0, row, even_fields);
      check_row_beside_strobe(k, 1, 5 + 3 * k, even_fields);
      check_row_beside_strobe(k, 0, 700, even_fields);
    end
    note($sformatf("%0d MEM_DATA words with bit 0 at 0 read beside DAC_CTRL", even_fields));
    if (even_fields < 8) fail("bench stimulus: too few MEM_DATA words with bit 0 at 0");

    for (int k = 0; k < 4; k++) begin
      $display("STROBE channel %0d: early %0d, late %0d, doubled %0d, lost %0d", k, strobes_early[k], strobes_late[k],
               strobes_doubled[k], strobes_lost[k]);
      check_channel_status(k);
      foreach (channel_registers[i]) channel_check(k, channel_registers[i]);
    end
  endtask

  // MAIN
  int fault;

  initial begin
    model = new();
    errors = 0;
    notes = 0;
    cycle = 0;
    fabric_cycle = 0;
    core_clock_on = 1;
    core_period = 8.333;
    fabric_period = 20.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    live_early = $test$plusargs("live_early");
    fault = 0;
    void'($value$plusargs("kick_limit_fault=%d", fault));
    model.set_fault(fault);
    void'($urandom(seed));
    fabric_offset = real'($urandom_range(1000)) / 1000.0 * fabric_period;
    clocks_set = 1;
    cancel_after_error = 0;
    target_race_allowed = 0;
    fabric_locked = 0;
    fabric_grid = 0;
    locked_since = 0;
    reset_asserted_time = 0.0;
    reset_count = 0;
    worst_latency = 0;
    measuring = 0;
    workload_figures = 0;
    suppress_markers = 0;
    released_fabric_cycle = -1;
    dac_checked = 0;
    transfers_done = 0;
    transfers_error = 0;
    transfers_aborted = 0;
    fabric_release = 0;
    other_active = 0;
    other_wait = 0;
    last_ready = 1;
    last_resp = 0;
    for (int k = 0; k < 4; k++) begin
      stream[k] = '{running: 0, next_pulse: -1, slot: 0, turn: 0, length: 64, junk: 0, pattern: PATTERN_BETATRON,
                    amplitude: 3000, gap_percent: 0, skip_at: -1, extra_at: -1, tune: 24'h4F5C29};
      held_data[k] = 0;
      held_valid[k] = 0;
      held_turn[k] = 0;
      adc_data[k] = 0;
      adc_valid[k] = 0;
      adc_turn[k] = 0;
      adc_phase[k] = 0;
      kicks_seen[k] = 0;
      phase_pulses[k] = 0;
      strobes_early[k] = 0;
      strobes_late[k] = 0;
      strobes_doubled[k] = 0;
      strobes_lost[k] = 0;
      measure_first[k] = 0;
      measure_last[k] = 0;
      measure_count[k] = 0;
      edge_low[k] = -(longint'(1) << 40);
      edge_high[k] = longint'(1) << 40;
      strobe_edge_low[k] = -(longint'(1) << 40);
      strobe_edge_high[k] = longint'(1) << 40;
    end
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rst_core_n = 1;
    rst_fabric_n = 1;
    $display("RUN test=%s seed=%0d core period %0.3f ns fabric period %0.3f ns", test_name, seed, core_period, fabric_period);
    case (test_name)
      "workload": run_workload();
      "offsets": run_offsets();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "tracker": run_tracker();
      "short_turn": run_short_turn();
      "relock": run_relock();
      "resets": run_resets();
      "registers": run_registers();
      "live_writes": run_live_writes();
      "kick_limit": run_kick_limit();
      "strobe_late": run_strobe_late();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
