diff -ruN a/tb/tfb_core_tb.sv b/tb/tfb_core_tb.sv
--- a/tb/tfb_core_tb.sv
+++ b/tb/tfb_core_tb.sv
@@ -730,7 +730,8 @@
     if (t.address >= ADDR_CHANNEL && t.address < ADDR_CHANNEL + 'h1000) begin
       k = (t.address - ADDR_CHANNEL) / 'h400;
       r = ((t.address - ADDR_CHANNEL) % 'h400) / 4;
-      if ((r == REG_PH_SHIFT || r == REG_EXC_AMP || (r >= REG_COEF && r < REG_COEF + FIR_TAPS)) && model.last_valid_at[k] >= from - 12)
+      if ((r == REG_PH_SHIFT || r == REG_EXC_AMP || r == REG_KICK_LIMIT || (r >= REG_COEF && r < REG_COEF + FIR_TAPS))
+          && model.last_valid_at[k] >= from - 12)
         fail($sformatf("bench stimulus: channel %0d register %0h written under traffic", k, r));
       // A new turn length may be written while locked if the slot count is
       // far from the end of the turn under both lengths.
@@ -1038,6 +1039,14 @@
         excite = s % 64 == 5;
         return {witness, excite, s % 2 == 1 ? -gain : gain};
       end
+      8: begin
+        witness = s % 8 == 3;
+        excite = witness && s % 16 == 3;
+        gain = witness ? 14'((s * 37 + b * 59) % 400 - 200) : 14'((s * 2731 + b * 977) % 16383 - 8191);
+        return {witness, excite, gain};
+      end
+      9: return {2'b00, s == 40 ? 14'd8191 : s == 2 ? -14'd1024 : 14'd0};
+      10: return {2'b00, s == 40 ? 14'd8191 : 14'd0};
       default: return {2'b00, 14'd1024};
     endcase
   endfunction
@@ -1067,8 +1076,9 @@
   endtask
 
   // REGISTER MAP SWEEP
-  int channel_registers [$] = '{REG_STATUS, REG_ERROR, REG_TURN_LENGTH, REG_PH_SHIFT, REG_EXC_AMP, REG_COEF, REG_COEF + 1,
-                                REG_COEF + 2, REG_COEF + 3, REG_COEF + 4, REG_FREQ_LO, REG_FREQ_HI, REG_PHASE, REG_MEM_ADDR};
+  int channel_registers [$] = '{REG_STATUS, REG_ERROR, REG_TURN_LENGTH, REG_PH_SHIFT, REG_EXC_AMP, REG_KICK_LIMIT, REG_COEF,
+                                REG_COEF + 1, REG_COEF + 2, REG_COEF + 3, REG_COEF + 4, REG_FREQ_LO, REG_FREQ_HI, REG_PHASE,
+                                REG_MEM_ADDR};
 
   task automatic check_register_map();
     check32(ADDR_ID);
@@ -1810,6 +1820,7 @@
   task automatic run_registers();
     ahb_transfer t;
     int lengths [$];
+    int limits [$];
     int unmapped [$];
     int read_only [$];
     logic [31:0] data;
@@ -1833,6 +1844,11 @@
       channel_write(i % 4, REG_TURN_LENGTH, 32'(lengths[i]));
       channel_check(i % 4, REG_TURN_LENGTH);
     end
+    limits = '{0, 1, 'h1234, 'h7FFE, 'h7FFF, 'h8000, 'h8001, 'hC000, 'hFFFF, 'h5A5A, 'hA5A5, 'h4000};
+    foreach (limits[i]) begin
+      channel_write(i % 4, REG_KICK_LIMIT, 32'(limits[i]) | (32'(i) << 20));
+      channel_check(i % 4, REG_KICK_LIMIT);
+    end
     for (int a = ADDR_TRK_CTRL; a <= ADDR_LOG_CTRL; a += 4) begin
       write32(a, 32'(a * 'h01010101 + 'h00A5));
       check32(a);
@@ -1850,12 +1866,22 @@
     end
     unmapped = '{'h0008, 'h00FC, 'h0164, 'h0180, 'h0FFC, 'h2000, 'h3FFC, 'h5000, 'h7FFC, 'hA000, 'hFFFC,
                  channel_address(0, 5), channel_address(1, 7), channel_address(2, 'h13), channel_address(3, 'h30),
-                 channel_address(3, 'hFF)};
+                 channel_address(3, 'hFF), channel_address(2, 7), channel_address(3, 5)};
     foreach (unmapped[i]) begin
       write32(unmapped[i], 32'hFFFFFFFF);
       check32(unmapped[i]);
     end
 
+    // the neighbours of KICK_LIMIT leave it alone
+    for (int k = 0; k < 4; k++) begin
+      channel_write(k, REG_KICK_LIMIT, 32'('h0123 * (k + 1)));
+      channel_write(k, 5, 32'h0000FFFF);
+      channel_write(k, 7, 32'h00007FFF);
+      channel_check(k, REG_KICK_LIMIT);
+      channel_check(k, 5);
+      channel_check(k, 7);
+    end
+
     // configuration memory and tune log
     write_config(0, 1024, 1);
     write_config(1, 1024, 4);
@@ -1964,6 +1990,28 @@
         channel_check(k, REG_MEM_ADDR);
       end
     end
+
+    // ERROR bit 3 beside bits 2:0: a short run with kicks limited in every
+    // channel, ended by a phase error, then each bit cleared on its own
+    for (int k = 0; k < 4; k++) begin
+      setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
+      channel_write(k, REG_KICK_LIMIT, 32'(100 * k));
+    end
+    write_config(0, 64, 1);
+    write_config(1, 64, 1);
+    start_beams(64, PATTERN_RANDOM, 0, 1, 2, 3);
+    wait_turns(0, 2);
+    stop_all();
+    for (int k = 0; k < 4; k++) begin
+      channel_check(k, REG_ERROR);
+      channel_write(k, REG_ERROR, k % 2 == 0 ? 32'h7 : 32'h8);
+      channel_check(k, REG_ERROR);
+      channel_write(k, REG_ERROR, 32'h0);
+      channel_check(k, REG_ERROR);
+      channel_write(k, REG_ERROR, k < 2 ? 32'hFFFFFFFF : 32'hFFF0);
+      channel_check(k, REG_ERROR);
+      channel_check(k, REG_STATUS);
+    end
     read32(ADDR_STATUS, data);
   endtask
 
@@ -2100,6 +2148,151 @@
     end
   endtask
 
+  // Clears of ERROR bit 3 swept in steps of one cycle across the one limited
+  // bunch of each turn (slot 40). A read after each clear shows which side of
+  // the set it acted on, and a read early in the next turn shows that slot 2,
+  // whose kick is exactly at the limit, left the bit alone.
+  task automatic sweep_flag_clear(int k);
+    longint kept;
+    longint cleared;
+    kept = model.limited_flag[k].races_kept;
+    cleared = model.limited_flag[k].races_cleared;
+    for (int delay = 12; delay < 60; delay++) begin
+      wait_slot(k, 8);
+      channel_check(k, REG_ERROR);
+      wait_slot(k, 24);
+      core_cycles(delay);
+      channel_write(k, REG_ERROR, 32'h8);
+      channel_check(k, REG_ERROR);
+    end
+    kept = model.limited_flag[k].races_kept - kept;
+    cleared = model.limited_flag[k].races_cleared - cleared;
+    note($sformatf("channel %0d: clears that met the set left bit 3 set %0d times and cleared it %0d times", k, kept, cleared));
+    if (kept == 0 || cleared == 0) fail($sformatf("bench stimulus: the clears of channel %0d never met the set on both sides", k));
+  endtask
+
+  // Kick limits written under traffic in every channel, ERROR bit 3 and its clear
+  task automatic run_kick_limit();
+    int limits [$];
+    int slots [$];
+    longint old_count;
+    longint new_count;
+    longint same_count;
+    string missing;
+    power_up();
+    check_register_map();
+    for (int k = 0; k < 4; k++) setup_channel(k, 128, 2, 12000 + 6000 * k, 24000, -6000, 3000, 0, 0);
+    write_config(0, 128, 8);
+    write_config(1, 128, 8);
+    for (int k = 0; k < 4; k++) write32(ADDR_CH_FREQ + 4 * k, 'h2F5C29 + k * 'h13579);
+    start_beams(128, PATTERN_BETATRON, 5000, 1, 5, 7);
+    stream[1].gap_percent = 10;
+    stream[2].tune = 24'h52F1A9;
+    stream[3].tune = 24'h52F1A9;
+    stream[3].amplitude = 7000;
+    wait_turns(0, 2);
+
+    // every limit in every channel, each channel from its own place in the
+    // list, with noise in the upper bus bits
+    limits = '{20000, 0, 1, 'h7FFF, 'h8000, 9000, 'hFFFF, 'h7FFE, 3000, 'h8001, 'hC000, 12345, 'h8000};
+    for (int i = 0; i < limits.size(); i++) begin
+      for (int k = 0; k < 4; k++) begin
+        live_write(channel_address(k, REG_KICK_LIMIT), 32'(limits[(i + k) % limits.size()]) | (32'($urandom) << 16));
+        core_cycles(60);
+        channel_check(k, REG_KICK_LIMIT);
+        channel_check(k, REG_ERROR);
+        channel_write(k, REG_ERROR, 32'h8);
+        channel_check(k, REG_ERROR);
+        channel_check(k, REG_STATUS);
+      end
+    end
+
+    // a core reset in mid-traffic returns every limit and flag to its reset value
+    for (int k = 0; k < 4; k++) check_channel_status(k);
+    assert_core_reset();
+    suppress_markers = 1;
+    core_cycles(3);
+    release_core_reset();
+    wait_core_ready();
+    suppress_markers = 0;
+    check_register_map();
+    wait_turns(0, 2);
+    stop_all();
+    for (int k = 0; k < 4; k++) begin
+      check_channel_status(k);
+      channel_write(k, REG_ERROR, 32'hF);
+      check_channel_status(k);
+    end
+
+    // One limited bunch per turn (slot 40, gain 8191) in channels 0 and 3.
+    // The kick of slot 2 is minus the sample, exactly at the limit.
+    for (int k = 0; k < 4; k++) setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
+    write_config(0, 64, 9);
+    write_config(1, 64, 9);
+    channel_write(0, REG_KICK_LIMIT, 5000);
+    channel_write(3, REG_KICK_LIMIT, 6000);
+    start_stream(0, cycle + 20, 64, PATTERN_CONSTANT, 5000);
+    start_stream(3, cycle + 26, 64, PATTERN_CONSTANT, -6000);
+    wait_turns(0, 1);
+    sweep_flag_clear(0);
+    sweep_flag_clear(3);
+    stop_all();
+    for (int k = 0; k < 4; k++) channel_write(k, REG_ERROR, 32'hF);
+
+    // A bunch without a sample is never limited, even where its history
+    // would give a kick. Slot 40 of channel 1 takes its kick from the turn
+    // before alone, and turn 3 has no sample there.
+    setup_channel(1, 64, 2, 0, 0, 16384, 0, 0, 0);
+    write_config(0, 64, 10);
+    channel_write(1, REG_KICK_LIMIT, 0);
+    gap_range(1, 3, 40, 40);
+    stream[1].gap_percent = 0;
+    @(negedge clk_core);
+    start_stream(1, cycle + 20, 64, PATTERN_CONSTANT, 5000);
+    for (int turn = 0; turn < 6; turn++) begin
+      wait_slot(1, 50);
+      channel_check(1, REG_ERROR);
+      channel_write(1, REG_ERROR, 32'h8);
+      channel_check(1, REG_ERROR);
+    end
+    stop_all();
+    check_channel_status(1);
+
+    // every write met traffic, and the traffic showed both sides
+    old_count = 0;
+    new_count = 0;
+    same_count = 0;
+    foreach (model.live[i]) begin
+      old_count += model.live[i].seen_old;
+      new_count += model.live[i].seen_new;
+      same_count += model.live[i].seen_same;
+    end
+    note($sformatf("%0d live writes, bunches in doubt that showed the old value %0d, the new value %0d, a kick both give %0d",
+                   model.live.size(), old_count, new_count, same_count));
+    if (old_count == 0 || new_count == 0) fail("bench stimulus: the writes under traffic never showed both values");
+
+    // the limits that were meant to bind did so, on both signs and from both ends of the range
+    missing = "";
+    foreach (limits[i]) begin
+      if (limits[i] < LIMIT_RESET && !model.limited_under.exists(longint'(limits[i]))) missing = {missing, $sformatf(" %0h", limits[i])};
+    end
+    $display("LIMIT limited %0d/%0d, from -32768 %0d, from 32767 %0d, -32768 and 32767 passed %0d/%0d, excited %0d",
+             model.kicks_limited[0], model.kicks_limited[1], model.limited_at_extreme[0], model.limited_at_extreme[1],
+             model.passed_at_extreme[0], model.passed_at_extreme[1], model.limited_excited);
+    if (missing.len() > 0) fail({"bench stimulus: no kick was limited by", missing});
+    if (model.kicks_limited[0] == 0 || model.kicks_limited[1] == 0 || model.limited_at_extreme[0] == 0
+        || model.limited_at_extreme[1] == 0 || model.passed_at_extreme[0] == 0 || model.passed_at_extreme[1] == 0
+        || model.limited_excited == 0)
+      fail("bench stimulus: some kind of limited kick was never seen");
+
+    for (int k = 0; k < 4; k++) begin
+      foreach (channel_registers[i]) channel_check(k, channel_registers[i]);
+    end
+    slots = '{3, 19, 40, 41, 100};
+    check_rows(1, 0, slots);
+    check_rows(2, 1, slots);
+  endtask
+
   // MAIN
   initial begin
     model = new();
@@ -2117,6 +2310,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("test=%s", test_name));
     live_early = $test$plusargs("live_early");
+    void'($value$plusargs("kick_limit_fault=%d", model.limit_fault));
     void'($urandom(seed));
     fabric_offset = real'($urandom_range(1000)) / 1000.0 * fabric_period;
     cancel_after_error = 0;
@@ -2179,6 +2373,7 @@
       "resets": run_resets();
       "registers": run_registers();
       "live_writes": run_live_writes();
+      "kick_limit": run_kick_limit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/tfb_model_pkg.sv b/tb/tfb_model_pkg.sv
--- a/tb/tfb_model_pkg.sv
+++ b/tb/tfb_model_pkg.sv
@@ -29,6 +29,7 @@
   localparam int REG_TURN_LENGTH = 'h02;
   localparam int REG_PH_SHIFT    = 'h03;
   localparam int REG_EXC_AMP     = 'h04;
+  localparam int REG_KICK_LIMIT  = 'h06;
   localparam int REG_COEF        = 'h08;
   localparam int REG_FREQ_LO     = 'h10;
   localparam int REG_FREQ_HI     = 'h11;
@@ -37,6 +38,8 @@
   localparam int REG_MEM_DATA    = 'h21;
 
   localparam int FIR_TAPS = 5;
+  localparam longint LIMIT_RESET = 'h8000;
+  localparam longint FLAG_DELAY = 10;  // ERROR bit 3 reads as 1 this many cycles after the ADC edge
   localparam int SLOTS = 1024;
   localparam longint BLANK_CYCLES = 48;
 
@@ -158,6 +161,126 @@
     endfunction
   endclass
 
+  // ERROR bit 3 of one channel. Sets come at known cycles, but a clear acts in
+  // some cycle of its bus transfer, so after a clear that met a set the bit may
+  // be either value until a read shows which. The masks hold bit 0 where the
+  // flag may read 0 and bit 1 where it may read 1.
+  typedef enum {FLAG_SET, FLAG_MAYBE, FLAG_CLEAR, FLAG_SEEN} flag_kind_t;
+
+  typedef struct {
+    flag_kind_t kind;
+    longint     at;
+    longint     upto;    // last cycle in which a clear may act
+    bit         value;   // what a read showed
+  } flag_event_t;
+
+  class limit_flag;
+    flag_event_t events [$];
+    int          base;
+    longint      races_kept;
+    longint      races_cleared;
+
+    function new();
+      races_kept = 0;
+      races_cleared = 0;
+      reset();
+    endfunction
+
+    function void reset();
+      events.delete();
+      base = 1;
+    endfunction
+
+    function void add(flag_kind_t kind, longint at, longint upto = 0, bit value = 0);
+      flag_event_t one;
+      int place;
+      one = '{kind: kind, at: at, upto: kind == FLAG_CLEAR ? upto : at, value: value};
+      place = events.size();
+      while (place > 0 && events[place - 1].at > at) place--;
+      events.insert(place, one);
+      fold(at - 4000);
+    endfunction
+
+    // Events that ended long ago are folded into the base mask.
+    function void fold(longint horizon);
+      int count;
+      longint last;
+      count = 0;
+      last = 0;
+      while (count < events.size() && events[count].upto < horizon) begin
+        if (events[count].upto > last) last = events[count].upto;
+        count++;
+      end
+      if (count < 64) return;
+      while (count < events.size() && events[count].at <= last) count++;
+      base = mask_at(last);
+      for (int i = 0; i < count; i++) void'(events.pop_front());
+    endfunction
+
+    function void settle(longint at, bit limited);
+      foreach (events[i]) begin
+        if (events[i].kind == FLAG_MAYBE && events[i].at == at) begin
+          if (limited) events[i].kind = FLAG_SET;
+          else events.delete(i);
+          return;
+        end
+      end
+    endfunction
+
+    function int mask_at(longint t);
+      int mask;
+      int i;
+      int j;
+      bit any_set;
+      bit last_set;
+      mask = base;
+      i = 0;
+      while (i < events.size() && events[i].at <= t) begin
+        case (events[i].kind)
+          FLAG_SET: mask = 2;
+          FLAG_MAYBE: mask |= 2;
+          FLAG_SEEN: mask = events[i].value ? 2 : 1;
+          default: begin
+            any_set = 0;
+            last_set = 0;
+            j = i + 1;
+            while (j < events.size() && events[j].at <= events[i].upto && events[j].kind != FLAG_CLEAR) begin
+              if (events[j].at <= t && events[j].kind != FLAG_SEEN) begin
+                any_set = 1;
+                if (events[j].at == events[i].upto && events[j].kind == FLAG_SET) last_set = 1;
+              end
+              j++;
+            end
+            if (t < events[i].upto) return mask | 1 | (any_set ? 2 : 0);
+            mask = last_set ? 2 : any_set ? 3 : 1;
+            i = j - 1;
+          end
+        endcase
+        i++;
+      end
+      return mask;
+    endfunction
+
+    function int allowed(longint from, longint upto);
+      int mask;
+      mask = 0;
+      for (longint t = from; t <= upto; t++) mask |= mask_at(t);
+      return mask;
+    endfunction
+
+    // A read that fell wholly after a clear in doubt shows how the clear went.
+    function void seen(longint from, longint upto, bit value);
+      foreach (events[i]) if (events[i].upto >= from && events[i].at <= upto) return;
+      if (mask_at(from) != 3 || mask_at(upto) != 3) return;
+      foreach (events[i]) begin
+        if (events[i].kind == FLAG_MAYBE && events[i].at < from) return;
+      end
+      if (value) races_kept++;
+      else races_cleared++;
+      add(FLAG_SEEN, from, 0, value);
+    endfunction
+  endclass
+
   // Outcome of one core cycle at a channel's ADC port.
   typedef struct {
     bit     processed;   // a locked bunch period, which gives a kick
@@ -197,6 +320,10 @@
     bit          report_unsure;
     bit          fir_saturated;
     bit          kick_saturated;
+    longint      kick16;
+    longint      limit;
+    bit          limited;
+    bit          excited;
   } outcome_t;
 
   class core_model;
@@ -205,6 +332,7 @@
     longint     turn_length [4];
     longint     ph_shift [4];
     longint     exc_amp [4];
+    longint     kick_limit [4];
     longint coef [4][FIR_TAPS];
     longint     mem_addr [4];
     logic [63:0] mem_word [4];
@@ -227,6 +355,7 @@
     int     slot [4];
     int     turns_since_lock [4];
     longint     error_bits [4];
+    limit_flag  limited_flag [4];
 
     // OSCILLATOR
     logic [23:0] freq [4];
@@ -293,6 +422,12 @@
     longint kicks_valid;
     longint fir_saturated;
     longint kicks_saturated;
+    longint kicks_limited [2];        // limited to +L and to -L
+    longint limited_at_extreme [2];   // limited from -32768 and from +32767
+    longint passed_at_extreme [2];    // left at -32768 and +32767 by a limit that does not bind
+    longint limited_excited;
+    longint limited_under [longint];  // limited kicks by the limit that acted on them
+    int     limit_fault;              // deliberate fault: 1 limits at L + 1, 2 shows the flag in bit 2
     longint last_valid_at [4];
     longint last_bunch_at [4];
     longint last_closing_at [4];
@@ -311,6 +446,7 @@
         channel_status_seen[k] = new(0);
         error_seen[k] = new(0);
         phase_seen[k] = new(0);
+        limited_flag[k] = new();
       end
       status_seen = new(0);
       for (int b = 0; b < 2; b++) log_ptr_seen[b] = new(0);
@@ -318,6 +454,13 @@
       kicks_valid = 0;
       fir_saturated = 0;
       kicks_saturated = 0;
+      for (int i = 0; i < 2; i++) begin
+        kicks_limited[i] = 0;
+        limited_at_extreme[i] = 0;
+        passed_at_extreme[i] = 0;
+      end
+      limited_excited = 0;
+      limit_fault = 0;
       engine_runs = 0;
       engine_holds = 0;
       engine_updates = 0;
@@ -334,6 +477,8 @@
         turn_length[k] = 1024;
         ph_shift[k] = 4;
         exc_amp[k] = 0;
+        kick_limit[k] = LIMIT_RESET;
+        limited_flag[k].reset();
         for (int j = 0; j < FIR_TAPS; j++) coef[k][j] = 0;
         mem_addr[k] = 0;
         mem_word[k] = 0;
@@ -593,7 +738,7 @@
 
     // BUNCH ARITHMETIC
     function outcome_t evaluate(int k, int s, bit valid, longint taps [FIR_TAPS], longint coefs [FIR_TAPS],
-                                logic [15:0] config_entry, longint amplitude, longint shift);
+                                logic [15:0] config_entry, longint amplitude, longint shift, longint limit);
       outcome_t result;
       longint gain;
       bit excite;
@@ -617,9 +762,13 @@
       excitation = (amplitude * sine[k]) >>> 15;
       total = ((fir_out * gain) >>> 10) + (excite ? excitation : 0);
       result.valid = valid;
-      result.kick = valid ? sat16(total) : 0;
+      result.kick16 = valid ? sat16(total) : 0;
+      result.kick = clamp(result.kick16, -limit, limit);
+      result.limit = limit;
+      result.limited = result.kick != result.kick16;
+      result.excited = excite;
       result.fir_saturated = valid && fir_out != fir_sum >>> 14;
-      result.kick_saturated = valid && result.kick != total;
+      result.kick_saturated = valid && result.kick16 != total;
       if (!valid) return result;
 
       // phasor row and witness report, from each candidate of the row
@@ -649,11 +798,30 @@
       return result;
     endfunction
 
+    // A limit of 0x8000 or more cannot bind, since no kick is below -32768.
+    function longint limit_of(longint value);
+      if (limit_fault == 1 && value < LIMIT_RESET) return value + 1;
+      return value < LIMIT_RESET ? value : LIMIT_RESET;
+    endfunction
+
+    function void count_limit(outcome_t outcome);
+      if (!outcome.valid) return;
+      if (outcome.kick16 == -32768 || outcome.kick16 == 32767) begin
+        if (outcome.limited) limited_at_extreme[outcome.kick16 > 0]++;
+        else if (outcome.limit >= LIMIT_RESET) passed_at_extreme[outcome.kick16 > 0]++;
+      end
+      if (!outcome.limited) return;
+      limited_under[outcome.limit]++;
+      kicks_limited[outcome.kick < 0]++;
+      if (outcome.excited) limited_excited++;
+    endfunction
+
     function bunch_t process(int k, longint at, bit valid, longint data);
       bunch_t result;
       int b;
       int s;
       int doubt;
+      longint limit;
       longint taps [FIR_TAPS];
       longint coefs [FIR_TAPS];
       logic [15:0] config_entry;
@@ -671,7 +839,8 @@
       config_entry = entry[b][s];
       amplitude = exc_amp[k];
       shift = ph_shift[k];
-      now = evaluate(k, s, valid, taps, coefs, config_entry, amplitude, shift);
+      limit = limit_of(kick_limit[k]);
+      now = evaluate(k, s, valid, taps, coefs, config_entry, amplitude, shift, limit);
       if (now.fir_saturated) fir_saturated++;
       if (now.kick_saturated) kicks_saturated++;
       last_bunch_at[k] = at;
@@ -693,6 +862,8 @@
 
       doubt = find_live(k, s);
       if (doubt < 0) begin
+        if (now.limited) limited_flag[k].add(FLAG_SET, at + FLAG_DELAY);
+        count_limit(now);
         apply(k, at, now);
         report(k, now);
         return result;
@@ -706,10 +877,12 @@
         case (((live[doubt].address - ADDR_CHANNEL) % 'h400) / 4)
           REG_EXC_AMP: amplitude = longint'(live[doubt].data[14:0]);
           REG_PH_SHIFT: shift = longint'(live[doubt].data[3:0]);
+          REG_KICK_LIMIT: limit = limit_of(longint'(live[doubt].data[15:0]));
           default: coefs[((live[doubt].address - ADDR_CHANNEL) % 'h400) / 4 - REG_COEF] = wrap(longint'(live[doubt].data[15:0]), 16);
         endcase
       end
-      other = evaluate(k, s, valid, taps, coefs, config_entry, amplitude, shift);
+      other = evaluate(k, s, valid, taps, coefs, config_entry, amplitude, shift, limit);
+      if (now.limited || other.limited) limited_flag[k].add(now.limited == other.limited ? FLAG_SET : FLAG_MAYBE, at + FLAG_DELAY);
       result.doubt = doubt;
       result.new_kick = other.kick;
       held_old[at * 4 + longint'(k)] = now;
@@ -727,7 +900,7 @@
         return (address - ADDR_CONFIG) / 'h800 == k / 2 && ((address - ADDR_CONFIG) % 'h800) / 4 == s / 2;
       if (address < ADDR_CHANNEL + 'h400 * k || address >= ADDR_CHANNEL + 'h400 * (k + 1)) return 0;
       r = ((address - ADDR_CHANNEL) % 'h400) / 4;
-      return r == REG_PH_SHIFT || r == REG_EXC_AMP || (r >= REG_COEF && r < REG_COEF + FIR_TAPS);
+      return r == REG_PH_SHIFT || r == REG_EXC_AMP || r == REG_KICK_LIMIT || (r >= REG_COEF && r < REG_COEF + FIR_TAPS);
     endfunction
 
     function int find_live(int k, int s);
@@ -784,6 +957,11 @@
       held_old.delete(key);
       held_new.delete(key);
       kept = choice == 1 ? new_one : old_one;
+      if (old_one.limited != new_one.limited) begin
+        if (choice == 2) faults.push_back($sformatf("the kick of channel %0d slot %0d cannot show whether it was limited", k, kept.slot));
+        else limited_flag[k].settle(at + FLAG_DELAY, kept.limited);
+      end
+      count_limit(kept);
       if (choice == 2) begin
         add_row(rows, old_one.row);
         add_row(rows, old_one.row_other);
@@ -828,7 +1006,9 @@
           REG_ERROR: begin
             error_bits[k] &= ~longint'(data[2:0]);
             error_seen[k].set(upto, error_bits[k]);
+            if (data[3]) limited_flag[k].add(FLAG_CLEAR, from, upto);
           end
+          REG_KICK_LIMIT: kick_limit[k] = longint'(data[15:0]);
           REG_TURN_LENGTH: turn_length[k] = clamp(longint'(data[10:0]), 64, 1024);
           REG_PH_SHIFT: ph_shift[k] = longint'(data[3:0]);
           REG_EXC_AMP: exc_amp[k] = longint'(data[14:0]);
@@ -898,6 +1078,7 @@
           REG_TURN_LENGTH: return 32'(turn_length[k]);
           REG_PH_SHIFT: return 32'(ph_shift[k]);
           REG_EXC_AMP: return 32'(exc_amp[k]);
+          REG_KICK_LIMIT: return 32'(kick_limit[k]);
           REG_FREQ_LO: return 32'(freq[k][15:0]);
           REG_FREQ_HI: return 32'(freq[k][23:16]);
           REG_PHASE: return 32'(phase_now[k][23:8]);
@@ -955,10 +1136,11 @@
         r = ((address - ADDR_CHANNEL) % 'h400) / 4;
         case (r)
           REG_STATUS: return timed_ok(channel_status_seen[k], seen, from - CHANNEL_SLACK, upto, expected);
-          REG_ERROR: return timed_ok(error_seen[k], seen, from - CHANNEL_SLACK, upto, expected);
+          REG_ERROR: return error_ok(k, seen, from, upto, expected);
           REG_TURN_LENGTH: exact = turn_length[k];
           REG_PH_SHIFT: exact = ph_shift[k];
           REG_EXC_AMP: exact = exc_amp[k];
+          REG_KICK_LIMIT: exact = kick_limit[k];
           REG_FREQ_LO: return timed_ok(freq_seen[k], seen, from - ENGINE_SLACK, upto, expected, 'hFFFF, 0);
           REG_FREQ_HI: return timed_ok(freq_seen[k], seen, from - ENGINE_SLACK, upto, expected, 'hFF, 16);
           REG_PHASE: return timed_ok(phase_seen[k], seen, from - CHANNEL_SLACK, upto, expected);
@@ -1023,6 +1205,30 @@
       return have_exact && seen == 32'(exact);
     endfunction
 
+    // Bits 2:0 follow the input stage within a few cycles, and bit 3 is
+    // judged to the cycle.
+    function bit error_ok(int k, logic [31:0] seen, longint from, longint upto, output string expected);
+      int flag_bit;
+      int mask;
+      bit flag;
+      logic [31:0] rest;
+      bit rest_ok;
+      string rest_expected;
+      string flag_expected;
+      flag_bit = limit_fault == 2 ? 2 : 3;
+      flag = seen[flag_bit];
+      rest = seen;
+      rest[flag_bit] = 0;
+      rest_ok = timed_ok(error_seen[k], rest, from - CHANNEL_SLACK, upto, rest_expected);
+      mask = limited_flag[k].allowed(from, upto);
+      if (mask == 3) flag_expected = "0 or 1";
+      else flag_expected = mask == 2 ? "1" : "0";
+      expected = $sformatf("%s with bit %0d at %s", rest_expected, flag_bit, flag_expected);
+      if (!rest_ok || !mask[flag]) return 0;
+      if (mask == 3) limited_flag[k].seen(from, upto, flag);
+      return 1;
+    endfunction
+
     // A timed value is shown as (value >> shift) & mask, and bits outside care are not judged.
     function bit timed_ok(timed view, logic [31:0] seen, longint from, longint upto, output string expected,
                           input longint mask = 64'hFFFFFFFF, input int shift = 0, input longint care = 64'hFFFFFFFF);
