// Directed testbench of the channel partition on its own register bus and configuration entry.
`timescale 1ns/1ps

module tfb_channel_tb;
  import tfb_model_pkg::limit_flag;
  import tfb_model_pkg::FLAG_SET;
  import tfb_model_pkg::FLAG_CLEAR;

  localparam int          TURN_SLOTS = 64;
  localparam int          RUN_TURNS  = 4;
  localparam logic [1:0]  CHANNEL    = 2'd2;
  localparam logic [23:0] TUNE       = 24'h2A7D31;
  localparam int          SHIFT      = 4;            // PH_SHIFT left at its reset value
  localparam int          LIMIT_TURNS = 6;
  localparam int          STROBE_TURNS = 4;
  localparam int          PROBES [4] = '{6, 22, 33, 44};   // the slots that the limit run drives to full scale

  logic [14:0] amplitude;
  logic [15:0] coef_value [5];

  localparam logic [7:0] REG_STATUS      = 8'h00;
  localparam logic [7:0] REG_ERROR       = 8'h01;
  localparam logic [7:0] REG_TURN_LENGTH = 8'h02;
  localparam logic [7:0] REG_PH_SHIFT    = 8'h03;
  localparam logic [7:0] REG_EXC_AMP     = 8'h04;
  localparam logic [7:0] REG_DAC_CTRL    = 8'h05;
  localparam logic [7:0] REG_KICK_LIMIT  = 8'h06;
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
  logic        test_mode;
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
    .test_mode   (test_mode),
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
    logic [15:0] kick;     // before the limit in the first cycle
    longint      source;   // ADC cycle of the bunch
    int          hold;     // cycle of the held kick, 0 to 2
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
  int          turns_planned;
  int          kicks_seen;
  int          witness_reports;
  int          late_reads;
  logic [55:0] history [TURN_SLOTS];
  logic [31:0] average_i [TURN_SLOTS];
  logic [31:0] average_q [TURN_SLOTS];

  // Model of one locked bunch with its sample on the port in cycle now, in
  // the turn of the given marker and the given turn since the lock.
  task automatic expect_bunch(longint now, int marker, int turn, int slot, bit valid, logic signed [13:0] x);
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
    for (int j = 0; j < 5; j++) sum += longint'($signed(coef_value[j])) * taps[j];
    fir = sat16(sum >>> 14);

    rotate(turn_phase(marker), cosine, sine);
    excitation = (longint'(amplitude) * sine) >>> 15;
    kick = sat16(((fir * longint'(entry_gain(slot))) >>> 10)
                 + ((entry_witness(slot) && entry_excite(slot)) ? excitation : 0));

    // kick held for three cycles from c+10, the strobe placed when it is judged
    for (int i = 0; i < 3; i++)
      dac_plan[now + 10 + i] = '{phase: 1'b0, valid: valid, kick: valid ? 16'(kick) : 16'd0, source: now, hold: i};
    bunches.push_back('{slot: slot, first: slot == 0});
    if (slot == 0) turns_planned++;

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

  // KICK LIMIT
  // A KICK_LIMIT write asked in cycle m is registered at the pin, so its new
  // value is held from cycle m+2 at the earliest and from the cycle after its
  // answer at the latest. A bunch with its sample in cycle c takes the value
  // held in cycle c+9, and a kick that both values give alike leaves the
  // write's cycle open. The kicks narrow it, and the narrowed span over all
  // writes (edge_low, edge_high, counted from the request) places every write
  // once it is one cycle wide. A clear of ERROR takes the same path.
  typedef struct {
    logic [15:0] old_value;
    logic [15:0] new_value;
    longint      asked;
    longint      from;   // first cycle that may hold the new value
    longint      upto;   // first cycle that surely holds it
  } limit_write_t;

  limit_write_t limit_writes [$];
  logic [15:0]  limit_value;
  longint       edge_low;
  longint       edge_high;
  limit_flag    flag;
  longint       flag_delay;       // ERROR bit 3 reads as 1 this many cycles after the ADC cycle
  int           kick_limit_fault; // deliberate fault: 1 limits at L + 1, 3 and 4 set the flag a cycle early or late, 5 lets a clear win
  longint       limited_kicks [2];
  longint       last_limited;
  int           exact_reads [2];  // one-cycle reads of ERROR in the cycle before the set and in its cycle
  int           timed_clears [2]; // clears placed in the cycle of the set and in the cycle after it

  function automatic longint limit_of(logic [15:0] value);
    if (value >= 16'h8000) return 32768;
    return kick_limit_fault == 1 ? longint'(value) + 1 : longint'(value);
  endfunction

  function automatic longint limited(longint kick, logic [15:0] value);
    longint bound;
    bound = limit_of(value);
    return kick > bound ? bound : kick < -bound ? -bound : kick;
  endfunction

  function automatic bit edge_known();
    return edge_low == edge_high;
  endfunction

  // The kick of the bunch of cycle c, shown in cycle c+10. It decides which
  // limit the bunch took, narrows the write in doubt, and sets the flag.
  function automatic logic [15:0] limit_kick(longint c, logic [15:0] kick_bits);
    longint kick;
    longint older;
    longint newer;
    longint chosen;
    longint t;
    int     last;
    kick = longint'($signed(kick_bits));
    t = c + 9;
    last = -1;
    foreach (limit_writes[i]) if (limit_writes[i].from <= t) last = i;
    if (last < 0) begin
      chosen = limited(kick, 16'h8000);
    end else if (t >= limit_writes[last].upto) begin
      chosen = limited(kick, limit_writes[last].new_value);
    end else begin
      older = limited(kick, limit_writes[last].old_value);
      newer = limited(kick, limit_writes[last].new_value);
      chosen = older;
      if (older != newer && dac_kick == 16'(newer)) begin
        chosen = newer;
        limit_writes[last].upto = t;
        if (t - limit_writes[last].asked < edge_high) edge_high = t - limit_writes[last].asked;
      end else if (older != newer && dac_kick == 16'(older)) begin
        limit_writes[last].from = t + 1;
        if (t + 1 - limit_writes[last].asked > edge_low) edge_low = t + 1 - limit_writes[last].asked;
      end
    end
    if (chosen != kick) begin
      flag.add(FLAG_SET, c + flag_delay);
      limited_kicks[kick < 0]++;
      last_limited = c;
    end
    for (longint i = 1; i < 3; i++) begin
      if (dac_plan.exists(cycle + i)) dac_plan[cycle + i].kick = 16'(chosen);
    end
    return 16'(chosen);
  endfunction

  // LATE STROBE
  // A write of DAC_CTRL takes the same path as a KICK_LIMIT write, so once
  // the limit writes have pinned the edge, every change of STROBE_LATE is
  // placed to the cycle. The bit held in c+9 places the strobe in c+10, and
  // the bit held in c+10 the strobe in c+11.
  typedef struct {
    longint at;      // first cycle that holds the value
    bit     value;
  } strobe_change_t;

  strobe_change_t strobe_changes [$];
  bit             strobe_value;
  int             strobes_doubled;
  int             strobes_lost;

  function automatic bit late_at(longint t);
    bit value;
    value = 1'b0;
    foreach (strobe_changes[i]) if (strobe_changes[i].at <= t) value = strobe_changes[i].value;
    return value;
  endfunction

  function automatic bit strobe_in(longint c, int hold);
    if (hold == 0) return !late_at(c + 9);
    if (hold == 1) return late_at(c + 10);
    return 1'b0;
  endfunction

  function automatic void strobe_change(longint at, bit value);
    if (value == strobe_value) return;
    strobe_changes.push_back('{at: at, value: value});
    if (strobe_changes.size() > 32) void'(strobe_changes.pop_front());
    strobe_value = value;
  endfunction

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
  longint      reset_drop_at = -1;   // first sample edge after the DAC clear of a core reset
  realtime     last_edge = 0.0;

  always @(posedge clk_core) begin
    last_edge = $realtime;
    if (cycle == reset_drop_at) drop_in_flight();
    if (checking) begin
      dac_expected = '{phase: 1'b0, valid: 1'b0, kick: 16'd0, source: 0, hold: 0};
      if (dac_plan.exists(cycle)) begin
        dac_expected = dac_plan[cycle];
        dac_plan.delete(cycle);
        dac_expected.phase = strobe_in(dac_expected.source, dac_expected.hold);
        if (dac_expected.hold == 0 && dac_expected.valid) dac_expected.kick = limit_kick(dac_expected.source, dac_expected.kick);
        if (dac_expected.hold == 1 && strobe_in(dac_expected.source, 0) == dac_expected.phase) begin
          if (dac_expected.phase) strobes_doubled++;
          else strobes_lost++;
        end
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
          // entry on the pins 3 or 4 cycles after the report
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

  // The DAC ports change at clk_core edges alone, also when the core reset falls.
  always @(dac_kick or dac_valid or dac_phase) begin
    if (checking && $realtime != last_edge)
      fail($sformatf("DAC changes to phase %b valid %b kick %0d between clk_core edges", dac_phase, dac_valid, $signed(dac_kick)));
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

  task automatic wait_cycle(longint at);
    while (cycle < at) @(negedge clk_core);
  endtask

  task automatic write_limit(logic [15:0] value);
    limit_write_t one;
    int last;
    one = '{old_value: limit_value, new_value: value, asked: cycle, from: cycle + 2, upto: cycle + 100000};
    if (edge_known()) begin
      one.from = cycle + edge_low;
      one.upto = cycle + edge_low;
    end
    limit_writes.push_back(one);
    if (limit_writes.size() > 8) void'(limit_writes.pop_front());
    limit_value = value;
    write_register(REG_KICK_LIMIT, value);
    last = limit_writes.size() - 1;
    if (request_cycle + answer_delay + 1 < limit_writes[last].upto) limit_writes[last].upto = request_cycle + answer_delay + 1;
    if (answer_delay + 1 < edge_high) edge_high = answer_delay + 1;
  endtask

  // A clear of bit 3 is placed to the cycle once the edge is known.
  task automatic write_error(logic [15:0] data);
    longint asked;
    longint offset;
    asked = cycle;
    write_register(REG_ERROR, data);
    if (!data[3]) return;
    if (edge_known()) begin
      flag.add(FLAG_CLEAR, asked + edge_low, asked + edge_low);
      offset = asked + edge_low - last_limited - 10;
      if (offset == 0 || offset == 1) timed_clears[offset]++;
    end else begin
      flag.add(FLAG_CLEAR, asked + 2, asked + answer_delay + 1);
    end
  endtask

  // Bits 2:0 as given. Bit 3 is read in one of the cycles between the
  // request's pin register and the answer's, which is one cycle when the
  // answer comes two cycles after the request.
  task automatic check_error(logic [2:0] low);
    logic [15:0] value;
    longint from;
    longint upto;
    int mask;
    string shown;
    access(1'b0, REG_ERROR, 16'($urandom), value);
    from = request_cycle + 1;
    upto = request_cycle + answer_delay - 1;
    mask = flag.allowed(from, upto);
    if (mask == 3) shown = "0 or 1";
    else shown = mask == 2 ? "1" : "0";
    if (value[2:0] !== low || value[15:4] !== 12'd0 || $isunknown(value[3]) || !mask[value[3]])
      fail($sformatf("ERROR reads 0x%h in cycles %0d to %0d, expected bits 2:0 %b and bit 3 %s", value, from, upto, low, shown));
    if (mask == 3) flag.seen(from, upto, value[3]);
    if (from == upto && (from == last_limited + 9 || from == last_limited + 10)) exact_reads[from - last_limited - 9]++;
  endtask

  task automatic write_strobe(logic [15:0] data);
    if (!edge_known()) fail("bench stimulus: DAC_CTRL written before the write edge is known");
    strobe_change(cycle + edge_low, data[0]);
    write_register(REG_DAC_CTRL, data);
  endtask

  // One cycle of reg_wr, or reg_rd, with the address and data but without
  // reg_sel, as an access to another channel shows it. Nothing may answer.
  task automatic deselected(bit write, logic [7:0] address, logic [15:0] data);
    reg_sel   = 1'b0;
    reg_wr    = write;
    reg_rd    = !write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk_core);
    reg_wr    = 1'b0;
    reg_rd    = 1'b0;
    reg_addr  = 8'($urandom);
    reg_wdata = 16'($urandom);
    repeat (3) @(negedge clk_core);
  endtask

  // A MEM_DATA read asked in the cycle after the MEM_ADDR write's answer is
  // answered late. While it waits the bus shows r = 0x05, idle (style 0) or
  // with an access to another channel, a read (1) or a write of the other
  // value of the bit (2), so the answer is formed while reg_addr is 0x05.
  int late_strobe_reads;

  task automatic late_read(logic [15:0] address, logic [15:0] expected, int index, int style);
    longint write_delay;
    int     waited;
    write_register(REG_MEM_ADDR, address);
    write_delay   = answer_delay;
    reg_sel       = 1'b1;
    reg_wr        = 1'b0;
    reg_rd        = 1'b1;
    reg_addr      = REG_MEM_DATA + 8'(index);
    reg_wdata     = 16'($urandom);
    request_open  = 1'b1;
    request_cycle = cycle;
    answered      = 1'b0;
    @(negedge clk_core);
    reg_sel   = 1'b0;
    reg_wr    = style == 2;
    reg_rd    = style == 1;
    reg_addr  = REG_DAC_CTRL;
    reg_wdata = {15'($urandom), !strobe_value};
    waited = 0;
    while (!answered && waited < 40) begin
      @(negedge clk_core);
      waited++;
    end
    reg_wr    = 1'b0;
    reg_rd    = 1'b0;
    reg_addr  = 8'($urandom);
    reg_wdata = 16'($urandom);
    if (!answered) begin
      fail($sformatf("no answer to the MEM_DATA read of word %0d", index));
      request_open = 1'b0;
    end else if (answer !== expected) begin
      fail($sformatf("late MEM_DATA[%0d] of %h reads 0x%h with DAC_CTRL at %0d on the bus, expected 0x%h", index, address,
                     answer, strobe_value, expected));
    end
    if (answer_delay > write_delay) late_strobe_reads++;
  endtask

  // CORE RESET IN MID-TRAFFIC
  // The reset falls between edges cycle - 1 and cycle. The channel enters it
  // on edge cycle + 1 and the DAC port registers on edge cycle + 2, so the
  // outputs sampled up to that edge are those without the reset. On the next
  // edge nothing planned comes out any more, and every memory, register and
  // count of the channel starts again.
  bit strobe_abort;

  task automatic assert_reset();
    rst_core_n = 1'b0;
    strobe_abort = 1'b1;
    reset_drop_at = cycle + 3;
  endtask

  function automatic void drop_in_flight();
    longint planned [$];
    foreach (dac_plan[at]) if (at >= cycle) planned.push_back(at);
    foreach (planned[i]) dac_plan.delete(planned[i]);
    bunches.delete();
    witnesses.delete();
    entry_plan.delete();
    strobe_change(cycle, 1'b0);
    limit_value = 16'h8000;
    limit_writes.delete();
    flag.reset();
    for (int s = 0; s < TURN_SLOTS; s++) begin
      history[s]   = 56'd0;
      average_i[s] = 32'd0;
      average_q[s] = 32'd0;
    end
  endfunction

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
        expect_bunch(cycle, turn, turn, slot, has_sample(turn, slot), sample(turn, slot));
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

  // LIMIT RUN
  // Small samples everywhere but the probe slots, which are driven to full
  // scale with both signs, so that a limit of 3000 binds there alone.
  int     limit_turn;
  longint limit_origin;
  bit     limit_start;

  function automatic bit is_probe(int slot);
    foreach (PROBES[i]) if (PROBES[i] == slot) return 1;
    return 0;
  endfunction

  function automatic logic signed [13:0] limit_sample(int turn, int slot);
    if (turn == LIMIT_TURNS - 1 && (slot == 33 || slot == 34)) return 14'sd8000;
    if (is_probe(slot)) return (turn + slot) % 2 == 0 ? 14'sd8000 : -14'sd8000;
    return 14'((turn * 37 + slot * 53) % 401 - 200);
  endfunction

  function automatic bit limit_has_sample(int turn, int slot);
    return !(slot == 7 || (turn == LIMIT_TURNS - 1 && slot == 22));
  endfunction

  function automatic longint probe_cycle(int turn, int slot);
    return limit_origin + 3 * (longint'(turn) * TURN_SLOTS + longint'(slot));
  endfunction

  task automatic run_limit_stream();
    limit_origin = cycle;
    for (int turn = 0; turn < LIMIT_TURNS; turn++) begin
      for (int slot = 0; slot < TURN_SLOTS; slot++) begin
        limit_turn = turn;
        if (limit_has_sample(turn, slot)) drive_adc(1'b1, slot == 0, 1'b1, limit_sample(turn, slot));
        else drive_adc(1'b1, slot == 0, 1'b0, 14'($urandom));
        expect_bunch(cycle, RUN_TURNS + turn, turn, slot, limit_has_sample(turn, slot), limit_sample(turn, slot));
        repeat (2) begin
          @(negedge clk_core);
          idle_adc();
        end
        @(negedge clk_core);
      end
    end
    limit_turn = LIMIT_TURNS;
    idle_adc();
  endtask

  initial begin
    limit_start = 1'b0;
    wait (limit_start);
    @(negedge clk_core);
    run_limit_stream();
  end

  // STROBE RUN
  // Locked turns from a marker, numbered from the given marker since the core
  // reset. A core reset ends the stream, and a missing strobe ends it otherwise.
  int     strobe_turn;
  int     strobe_slot;
  int     strobe_turns;
  int     strobe_marker;
  longint strobe_origin;
  bit     strobe_start;

  function automatic longint strobe_cycle(int turn, int slot);
    return strobe_origin + 3 * (longint'(turn) * TURN_SLOTS + longint'(slot));
  endfunction

  task automatic run_strobe_stream();
    strobe_origin = cycle;
    for (int turn = 0; turn < strobe_turns; turn++) begin
      for (int slot = 0; slot < TURN_SLOTS; slot++) begin
        if (strobe_abort) begin
          strobe_turn = strobe_turns;
          return;
        end
        strobe_turn = turn;
        strobe_slot = slot;
        if (has_sample(turn, slot)) drive_adc(1'b1, slot == 0, 1'b1, sample(turn + strobe_marker, slot));
        else drive_adc(1'b1, slot == 0, 1'b0, 14'($urandom));
        expect_bunch(cycle, strobe_marker + turn, turn, slot, has_sample(turn, slot), sample(turn + strobe_marker, slot));
        repeat (2) begin
          @(negedge clk_core);
          idle_adc();
        end
        @(negedge clk_core);
      end
    end
    strobe_turn = strobe_turns;
    idle_adc();
  endtask

  initial begin
    strobe_start = 1'b0;
    forever begin
      wait (strobe_start);
      strobe_start = 1'b0;
      strobe_abort = 1'b0;
      @(negedge clk_core);
      run_strobe_stream();
    end
  end

  task automatic start_strobe_stream(int turns, int marker);
    strobe_turns  = turns;
    strobe_marker = marker;
    strobe_turn   = -1;
    strobe_origin = -1;
    strobe_start  = 1'b1;
    wait (strobe_origin >= 0);
  endtask

  task automatic wait_strobe(int turn, int slot);
    while (strobe_turn < turn || (strobe_turn == turn && strobe_slot < slot)) @(negedge clk_core);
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
  longint      c;
  logic [7:0]  unmapped [4] = '{8'h25, 8'h28, 8'h30, 8'h34};
  logic [7:0]  aliases [5] = '{8'h0D, 8'h15, 8'h25, 8'h45, 8'h85};
  logic [63:0] word;
  int          found;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    kick_limit_fault = 0;
    void'($value$plusargs("kick_limit_fault=%d", kick_limit_fault));
    flag_delay = kick_limit_fault == 3 ? 9 : kick_limit_fault == 4 ? 11 : 10;
    flag = new();
    flag.clear_wins = kick_limit_fault == 5;
    limit_value  = 16'h8000;
    edge_low     = 2;
    edge_high    = longint'(1) << 40;
    last_limited = -(longint'(1) << 40);
    limit_turn   = -1;
    limit_origin = -1;
    foreach (limited_kicks[i]) limited_kicks[i] = 0;
    foreach (exact_reads[i]) exact_reads[i] = 0;
    foreach (timed_clears[i]) timed_clears[i] = 0;
    coef_value = '{16'h4000, 16'hE000, 16'h0000, 16'h0000, 16'h0000};
    amplitude  = 15'h3000;
    errors          = 0;
    cycle           = 0;
    checking        = 1'b0;
    turn_reports    = 0;
    turns_planned   = 0;
    strobe_value    = 1'b0;
    strobes_doubled = 0;
    strobes_lost    = 0;
    late_strobe_reads = 0;
    strobe_abort    = 1'b0;
    strobe_turn     = -1;
    strobe_slot     = 0;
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
    test_mode  = 1'b0;
    drive_adc(1'b0, 1'b0, 1'b0, 14'd0);
    osc_load  = 1'b0;
    osc_freq  = 24'd0;
    reg_sel   = 1'b0;
    reg_wr    = 1'b0;
    reg_rd    = 1'b0;
    reg_addr  = 8'd0;
    reg_wdata = 16'd0;

    // RESET AND CLEAR
    // A frequency word offered until the second edge after the release, while
    // the synchronizer still holds the channel in reset, must not be loaded.
    // Outputs are judged from the first edge after the DAC clear, because a
    // random start may show anything before it.
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b0;
    osc_load = 1'b1;
    osc_freq = 24'h5A5A5A;
    repeat (3) @(negedge clk_core);
    checking = 1'b1;
    repeat (5) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(negedge clk_core);
    osc_load = 1'b0;
    osc_freq = 24'($urandom);
    waited = 2;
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
    check_register(REG_FREQ_LO, 16'hFFFF, 16'd0);
    check_register(REG_FREQ_HI, 16'hFFFF, 16'd0);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h8000);
    check_register(8'h05, 16'hFFFF, 16'd0);
    check_register(8'h07, 16'hFFFF, 16'd0);
    write_register(REG_TURN_LENGTH, 16'd20);
    check_register(REG_TURN_LENGTH, 16'hFFFF, 16'(TURN_SLOTS));
    for (int j = 0; j < 5; j++) write_register(REG_COEF + 8'(j), coef_value[j]);
    check_register(REG_COEF + 8'd1, 16'hFFFF, coef_value[1]);
    write_register(REG_EXC_AMP, {1'b0, amplitude});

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

    // unmapped addresses beside MEM_DATA read 0 while the indirect read is busy
    foreach (unmapped[i]) begin
      write_register(REG_MEM_ADDR, 16'd3);
      check_register(unmapped[i], 16'hFFFF, 16'd0);
    end

    // LIMITED RUN
    // One tap and a small excitation, so that only the probe slots reach the
    // limit of 3000. The neighbours of KICK_LIMIT leave it alone, and bits
    // 15:1 of DAC_CTRL ignore the write.
    coef_value[1] = 16'h0000;
    write_register(REG_COEF + 8'd1, coef_value[1]);
    amplitude = 15'h0400;
    write_register(REG_EXC_AMP, {1'b0, amplitude});
    write_limit(16'd3000);
    write_register(REG_DAC_CTRL, 16'hFFFE);
    write_register(8'h07, 16'h7FFF);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'd3000);
    check_register(8'h05, 16'hFFFF, 16'd0);
    check_register(8'h07, 16'hFFFF, 16'd0);
    limit_start = 1'b1;
    wait (limit_origin >= 0);

    // bit 3 read in single cycles from c+8 to c+11 around each probe, cleared before it
    for (int turn = 0; turn < 2; turn++) begin
      foreach (PROBES[i]) begin
        c = probe_cycle(turn, PROBES[i]);
        wait_cycle(c - 12);
        write_error(16'h0008);
        wait_cycle(c + 7 + (turn == 0 ? i : 3 - i));
        check_error(3'd0);
        wait_cycle(c + 15);
        check_error(3'd0);
      end
    end

    // limit writes swept across the probes in steps of one cycle, each
    // turning the limit off or on, until the kicks pin the write's edge
    for (int j = 0; j < 8; j++) begin
      c = probe_cycle(2 + j / 4, PROBES[j % 4]);
      wait_cycle(c + 9 - j);
      write_limit(limit_value == 16'd3000 ? 16'h8000 : 16'd3000);
      wait_cycle(c + 12);
      check_register(REG_KICK_LIMIT, 16'hFFFF, limit_value);
    end
    if (!edge_known()) fail($sformatf("bench stimulus: the limit writes leave their edge between %0d and %0d cycles", edge_low, edge_high));

    // clears placed one cycle before the set, in its cycle, and one and two cycles after it
    foreach (PROBES[i]) begin
      c = probe_cycle(4, PROBES[i]);
      wait_cycle(c + 9 + i - edge_low);
      write_error(16'h0008);
      wait_cycle(c + 15);
      check_error(3'd0);
    end

    // a probe without a sample is never limited; 0x7FFF limits -32768 and
    // passes 32767 (slots 34 and 33); 0 makes every kick 0; 0xFFFF binds nowhere
    c = probe_cycle(5, 22);
    wait_cycle(c - 12);
    write_error(16'h0008);
    wait_cycle(c + 15);
    check_error(3'd0);
    write_limit(16'h7FFF);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h7FFF);
    wait_cycle(probe_cycle(5, 36));
    write_limit(16'h0000);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h0000);
    wait_cycle(probe_cycle(5, 56));
    write_limit(16'hFFFF);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'hFFFF);
    wait (limit_turn == LIMIT_TURNS);

    // the missing strobe after the run sets bit 0 beside bit 3
    repeat (30) @(negedge clk_core);
    check_error(3'b001);
    write_error(16'h000F);
    check_error(3'b000);
    if (limited_kicks[0] == 0 || limited_kicks[1] == 0) fail("bench stimulus: kicks were not limited on both signs");
    if (exact_reads[0] == 0 || exact_reads[1] == 0) fail("bench stimulus: no one-cycle read of ERROR fell just before the set and in its cycle");
    if (timed_clears[0] == 0 || timed_clears[1] == 0) fail("bench stimulus: no clear of bit 3 was placed in the cycle of the set and in the one after it");

    // LATE STROBE
    // Read-back: bit 0 alone is kept, and r = 0x07 and KICK_LIMIT stay apart.
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
    write_strobe(16'hFFFF);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
    write_strobe(16'h8000);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
    write_strobe(16'h5A5B);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
    write_register(8'h07, 16'hFFFF);
    check_register(8'h07, 16'hFFFF, 16'd0);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
    check_register(REG_KICK_LIMIT, 16'hFFFF, limit_value);

    // r = 0x05 with one more address bit set is unmapped, whatever the bit
    foreach (aliases[i]) check_register(aliases[i], 16'hFFFF, 16'd0);
    write_strobe(16'h0000);
    foreach (aliases[i]) write_register(aliases[i], 16'hFFFF);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
    write_strobe(16'h0001);

    // accesses to r = 0x05 without reg_sel belong to another channel
    deselected(1'b1, REG_DAC_CTRL, 16'hFFFE);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
    write_strobe(16'h0000);
    deselected(1'b1, REG_DAC_CTRL, 16'hFFFF);
    deselected(1'b0, REG_DAC_CTRL, 16'hFFFF);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);

    // locked turns with the bit set, slot 7 without a sample
    write_strobe(16'h0001);
    start_strobe_stream(STROBE_TURNS, RUN_TURNS + LIMIT_TURNS);

    // The bit turned over with its edge in c+9, c+10 and c+11 of a bunch in
    // turn. A change in c+10 doubles that bunch's strobe from 0 to 1 and
    // loses it from 1 to 0.
    for (int j = 0; j < 12; j++) begin
      c = strobe_cycle(1, 4 + 5 * j);
      wait_cycle(c + 9 + longint'(j % 3) - edge_low);
      write_strobe({15'($urandom), !strobe_value});
    end
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'(strobe_value));

    // writes without reg_sel under traffic, each where a write would act in c+10
    c = strobe_cycle(2, 10);
    wait_cycle(c + 10 - edge_low);
    deselected(1'b1, REG_DAC_CTRL, 16'h0000);
    c = strobe_cycle(2, 20);
    wait_cycle(c + 10 - edge_low);
    write_strobe(16'h0000);
    c = strobe_cycle(2, 30);
    wait_cycle(c + 10 - edge_low);
    deselected(1'b1, REG_DAC_CTRL, 16'hFFFF);
    c = strobe_cycle(2, 40);
    wait_cycle(c + 10 - edge_low);
    write_strobe(16'h0001);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);

    // the missing strobe after the last turn gives no strobe, set or late
    wait (strobe_turn == STROBE_TURNS);
    repeat (30) @(negedge clk_core);
    check_error(3'b001);
    write_error(16'h000F);
    check_error(3'b000);
    if (strobes_doubled < 2 || strobes_lost < 2)
      fail($sformatf("bench stimulus: %0d doubled and %0d lost strobes", strobes_doubled, strobes_lost));

    // Late MEM_DATA answers with the bit set, while the bus shows r = 0x05.
    // Each word read has bit 0 at 0, so the bit would show in the answer.
    for (int style = 0; style < 3; style++) begin
      for (int index = 0; index < 4; index++) begin
        found = -1;
        for (int s = 0; s < TURN_SLOTS && found < 0; s++) begin
          word = {8'd0, history[(s + 7 * style + 3 * index) % TURN_SLOTS]};
          if (word[16 * index] == 1'b0 && word[16 * index +: 16] != 16'd0) found = (s + 7 * style + 3 * index) % TURN_SLOTS;
        end
        if (found < 0) fail($sformatf("bench stimulus: no history word %0d with bit 0 at 0", index));
        else late_read(16'(found), word[16 * index +: 16], index, style);
      end
      check_register(REG_DAC_CTRL, 16'hFFFF, 16'(strobe_value));
    end
    if (late_strobe_reads != 12) fail($sformatf("bench stimulus: %0d of 12 MEM_DATA reads were answered late", late_strobe_reads));

    // CORE RESET WITH THE BIT SET
    // In mid-traffic, with strobes in flight. DAC_CTRL reads 0 from the first
    // cycle in which the channel is ready, and the strobes after it come at c+10.
    start_strobe_stream(2, RUN_TURNS + LIMIT_TURNS + STROBE_TURNS);
    wait_strobe(1, 30);
    wait_cycle(strobe_cycle(1, 30) + 1);
    assert_reset();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    waited = 0;
    while (chan_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (chan_ready !== 1'b1) fail("chan_ready never rose after the core reset");
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
    check_register(REG_TURN_LENGTH, 16'hFFFF, 16'd1024);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h8000);
    check_error(3'b000);
    write_register(REG_TURN_LENGTH, 16'(TURN_SLOTS));
    for (int j = 0; j < 5; j++) write_register(REG_COEF + 8'(j), coef_value[j]);
    write_register(REG_EXC_AMP, {1'b0, amplitude});
    osc_load = 1'b1;
    osc_freq = TUNE;
    @(negedge clk_core);
    osc_load = 1'b0;
    osc_freq = 24'($urandom);
    start_strobe_stream(2, 0);
    c = strobe_cycle(1, 20);
    wait_cycle(c + 10 - edge_low);
    write_strobe(16'h0001);
    wait (strobe_turn == 2);
    repeat (30) @(negedge clk_core);
    check_error(3'b001);
    write_error(16'h000F);
    if (strobes_doubled < 3) fail("bench stimulus: no doubled strobe after the core reset");

    // TEST MODE RESET
    // In test_mode the core reset bypasses the synchronizer. test_mode is
    // held until the reset has been released for four cycles, so that only
    // the bypass can reset the registers.
    write_register(REG_TURN_LENGTH, 16'd100);
    write_limit(16'h1234);
    write_strobe(16'h0001);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h1234);
    test_mode = 1'b1;
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    test_mode = 1'b0;
    limit_value = 16'h8000;
    limit_writes.delete();
    flag.reset();
    strobe_change(cycle, 1'b0);
    waited = 0;
    while (chan_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    if (chan_ready !== 1'b1) fail("chan_ready never rose after the reset in test_mode");
    check_register(REG_TURN_LENGTH, 16'hFFFF, 16'd1024);
    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h8000);
    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
    check_error(3'b000);

    // END OF RUN
    repeat (20) @(negedge clk_core);
    if (bunches.size() != 0) fail($sformatf("%0d bunches never reported", bunches.size()));
    if (witnesses.size() != 0) fail($sformatf("%0d witness phasors never reported", witnesses.size()));
    if (dac_plan.size() != 0) fail($sformatf("%0d DAC cycles never checked", dac_plan.size()));
    if (turn_reports != turns_planned)
      fail($sformatf("%0d start-of-turn reports, expected %0d", turn_reports, turns_planned));
    $display("SUMMARY cycles=%0d kicks=%0d witness=%0d turns=%0d late_reads=%0d errors=%0d", cycle, kicks_seen,
             witness_reports, turn_reports, late_reads, errors);
    $display("LIMIT limited kicks %0d positive and %0d negative, write edge %0d to %0d cycles after the request, one-cycle reads %0d/%0d, placed clears %0d/%0d",
             limited_kicks[0], limited_kicks[1], edge_low, edge_high, exact_reads[0], exact_reads[1], timed_clears[0], timed_clears[1]);
    $display("STROBE doubled %0d, lost %0d, late MEM_DATA answers beside r = 0x05 %0d", strobes_doubled, strobes_lost, late_strobe_reads);
    finish_run();
  end

endmodule
