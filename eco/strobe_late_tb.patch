--- a/tb/tfb_model_pkg.sv
+++ b/tb/tfb_model_pkg.sv
@@ -29,6 +29,7 @@
   localparam int REG_TURN_LENGTH = 'h02;
   localparam int REG_PH_SHIFT    = 'h03;
   localparam int REG_EXC_AMP     = 'h04;
+  localparam int REG_DAC_CTRL    = 'h05;
   localparam int REG_KICK_LIMIT  = 'h06;
   localparam int REG_COEF        = 'h08;
   localparam int REG_FREQ_LO     = 'h10;
@@ -284,6 +285,112 @@
     endfunction
   endclass
 
+  // STROBE_LATE of one channel. A write acts in some cycle of its bus
+  // transfer, so each change is a window of cycles in which the new value is
+  // first held, and the strobes that the bench sees narrow it.
+  localparam longint OPEN_END = longint'(1) << 40;
+
+  typedef struct {
+    int     id;
+    longint from;    // first cycle that may hold the new value
+    longint upto;    // first cycle that surely holds it
+    bit     value;
+  } bit_change_t;
+
+  class late_bit;
+    bit_change_t changes [$];
+    bit          first;   // the value before the first change
+    int          next_id;
+
+    function new();
+      next_id = 0;
+      reset();
+    endfunction
+
+    function void reset();
+      changes.delete();
+      first = 0;
+    endfunction
+
+    function bit last();
+      return changes.size() > 0 ? changes[changes.size() - 1].value : first;
+    endfunction
+
+    function int find(int id);
+      foreach (changes[i]) if (changes[i].id == id) return i;
+      return -1;
+    endfunction
+
+    // A write taken in cycle 'at' opens a change, unless it keeps the value.
+    function int start(longint at, bit value);
+      if (value == last()) return -1;
+      while (changes.size() > 16 && changes[0].upto < at - 4000) begin
+        first = changes[0].value;
+        void'(changes.pop_front());
+      end
+      next_id++;
+      changes.push_back('{id: next_id, from: at, upto: OPEN_END, value: value});
+      return next_id;
+    endfunction
+
+    // The write has ended, so it acted by cycle 'upto' at the latest.
+    function void written(bit value, longint from, longint upto);
+      int place;
+      place = changes.size() - 1;
+      if (place >= 0 && changes[place].upto == OPEN_END && changes[place].value == value) begin
+        if (changes[place].from < from) changes[place].from = from;
+        changes[place].upto = upto;
+      end else if (value != last()) begin
+        next_id++;
+        changes.push_back('{id: next_id, from: from, upto: upto, value: value});
+      end
+    endfunction
+
+    // A write that ended with ERROR changed nothing.
+    function void drop(int id);
+      int place;
+      place = find(id);
+      if (place >= 0) changes.delete(place);
+    endfunction
+
+    // Bit 0 set where the bit may be 0 in cycle t, bit 1 where it may be 1.
+    function int mask_at(longint t);
+      bit known;
+      int mask;
+      known = first;
+      foreach (changes[i]) if (changes[i].upto <= t) known = changes[i].value;
+      mask = known ? 2 : 1;
+      foreach (changes[i]) if (changes[i].from <= t && changes[i].upto > t) mask |= changes[i].value ? 2 : 1;
+      return mask;
+    endfunction
+
+    // The bench has seen the bit in cycle t, which places the one change open there.
+    function void seen(longint t, bit value);
+      int open;
+      open = -1;
+      foreach (changes[i]) begin
+        if (changes[i].from <= t && changes[i].upto > t) begin
+          if (open >= 0) return;
+          open = i;
+        end
+      end
+      if (open < 0) return;
+      if (value == changes[open].value) changes[open].upto = t;
+      else changes[open].from = t + 1;
+    endfunction
+
+    function bit window(int id, output longint from, output longint upto);
+      int place;
+      place = find(id);
+      from = 0;
+      upto = 0;
+      if (place < 0) return 0;
+      from = changes[place].from;
+      upto = changes[place].upto;
+      return 1;
+    endfunction
+  endclass
+
   // Outcome of one core cycle at a channel's ADC port.
   typedef struct {
     bit     processed;   // a locked bunch period, which gives a kick
@@ -337,6 +444,8 @@
     longint     ph_shift [4];
     longint     exc_amp [4];
     longint     kick_limit [4];
+    longint     dac_ctrl [4];
+    late_bit    strobe_late [4];
     longint coef [4][FIR_TAPS];
     longint     mem_addr [4];
     logic [63:0] mem_word [4];
@@ -453,6 +562,7 @@
         error_seen[k] = new(0);
         phase_seen[k] = new(0);
         limited_flag[k] = new();
+        strobe_late[k] = new();
       end
       status_seen = new(0);
       for (int b = 0; b < 2; b++) log_ptr_seen[b] = new(0);
@@ -493,6 +603,8 @@
         exc_amp[k] = 0;
         kick_limit[k] = LIMIT_RESET;
         limited_flag[k].reset();
+        dac_ctrl[k] = 0;
+        strobe_late[k].reset();
         for (int j = 0; j < FIR_TAPS; j++) coef[k][j] = 0;
         mem_addr[k] = 0;
         mem_word[k] = 0;
@@ -1010,6 +1122,43 @@
       if (mem_addr[k] == ((longint'(memory) << 15) | longint'(s)) && at - mem_time[k] <= CHANNEL_SLACK) mem_other[k] = word;
     endfunction
 
+    // DAC STROBE
+    // Whether the bunch of ADC cycle c shows dac_phase in cycle c+10+hold:
+    // bit 0 set where it may not, bit 1 where it may. STROBE_LATE held in c+9
+    // decides the strobe in c+10, and held in c+10 the strobe in c+11.
+    function int strobe_mask(int k, longint c, int hold);
+      int held;
+      if (hold == 2) return 1;
+      held = strobe_late[k].mask_at(c + 9 + longint'(hold));
+      if (hold == 1) return held;
+      return (held[0] ? 2 : 0) | (held[1] ? 1 : 0);
+    endfunction
+
+    function void strobe_seen(int k, longint c, int hold, bit strobe);
+      if (hold == 2) return;
+      strobe_late[k].seen(c + 9 + longint'(hold), hold == 0 ? !strobe : strobe);
+    endfunction
+
+    function int channel_of(int address, int r);
+      if (address < ADDR_CHANNEL || address >= ADDR_CHANNEL + 'h1000) return -1;
+      if (((address - ADDR_CHANNEL) % 'h400) / 4 != r || address % 4 != 0) return -1;
+      return (address - ADDR_CHANNEL) / 'h400;
+    endfunction
+
+    // A DAC_CTRL write whose address phase is taken in cycle 'at' may act from then on.
+    function int bus_taken(int address, logic [31:0] data, longint at);
+      int k;
+      k = channel_of(address, REG_DAC_CTRL);
+      if (k < 0) return -1;
+      return strobe_late[k].start(at, data[0]);
+    endfunction
+
+    function void bus_dropped(int address, int change);
+      int k;
+      k = channel_of(address, REG_DAC_CTRL);
+      if (k >= 0 && change >= 0) strobe_late[k].drop(change);
+    endfunction
+
     // REGISTER PORT
     function bit is_core_address(int address);
       return address >= 'h0100;
@@ -1030,6 +1179,10 @@
             if (data[3]) limited_flag[k].add(FLAG_CLEAR, from, upto);
           end
           REG_KICK_LIMIT: kick_limit[k] = longint'(data[15:0]);
+          REG_DAC_CTRL: begin
+            dac_ctrl[k] = longint'(data[0]);
+            strobe_late[k].written(data[0], from, upto);
+          end
           REG_TURN_LENGTH: turn_length[k] = clamp(longint'(data[10:0]), 64, 1024);
           REG_PH_SHIFT: ph_shift[k] = longint'(data[3:0]);
           REG_EXC_AMP: exc_amp[k] = longint'(data[14:0]);
@@ -1100,6 +1253,7 @@
           REG_PH_SHIFT: return 32'(ph_shift[k]);
           REG_EXC_AMP: return 32'(exc_amp[k]);
           REG_KICK_LIMIT: return 32'(kick_limit[k]);
+          REG_DAC_CTRL: return 32'(dac_ctrl[k]);
           REG_FREQ_LO: return 32'(freq[k][15:0]);
           REG_FREQ_HI: return 32'(freq[k][23:16]);
           REG_PHASE: return 32'(phase_now[k][23:8]);
@@ -1162,6 +1316,7 @@
           REG_PH_SHIFT: exact = ph_shift[k];
           REG_EXC_AMP: exact = exc_amp[k];
           REG_KICK_LIMIT: exact = kick_limit[k];
+          REG_DAC_CTRL: exact = dac_ctrl[k];
           REG_FREQ_LO: return timed_ok(freq_seen[k], seen, from - ENGINE_SLACK, upto, expected, 'hFFFF, 0);
           REG_FREQ_HI: return timed_ok(freq_seen[k], seen, from - ENGINE_SLACK, upto, expected, 'hFF, 16);
           REG_PHASE: return timed_ok(phase_seen[k], seen, from - CHANNEL_SLACK, upto, expected);
--- a/tb/tfb_core_tb.sv
+++ b/tb/tfb_core_tb.sv
@@ -17,6 +17,7 @@
     bit          checked;       // judged by the bench against the model
     bit          timed;         // taken while clk_fabric was locked to clk_core
     int          live;          // index of a setting written under traffic, else -1
+    int          change;        // the STROBE_LATE change that the write opened, else -1
     bit          done;
     bit          error;
     bit          aborted;
@@ -41,6 +42,7 @@
       this.checked = checked;
       this.timed = 0;
       this.live = -1;
+      this.change = -1;
       this.done = 0;
       this.error = 0;
       this.aborted = 0;
@@ -242,14 +244,18 @@
     int     doubt;     // a write in flight may have reached the bunch
     longint new_kick;
     longint source;    // ADC edge of the bunch
+    int     hold;      // cycle of the held kick, 0 to 2
+    bit     strobe;    // the bunch gives a strobe, placed by STROBE_LATE
+    bit     early;     // the bunch showed its strobe in c+10
+    bit     early_seen;
   } dac_expect_t;
 
   dac_expect_t expected [longint];    // key: cycle * 4 + channel
-  longint      source_0 [$];
-  longint      source_1 [$];
-  longint      source_2 [$];
-  longint      source_3 [$];
   longint      worst_latency;
+  longint      strobes_early [4];
+  longint      strobes_late [4];
+  longint      strobes_doubled [4];
+  longint      strobes_lost [4];
   longint      kicks_seen [4];
   longint      phase_pulses [4];
   bit          measuring;
@@ -259,26 +265,6 @@
   longint      measure_count [4];
   longint      dac_checked;
 
-  function automatic void push_source(int k, longint at);
-    case (k)
-      0: source_0.push_back(at);
-      1: source_1.push_back(at);
-      2: source_2.push_back(at);
-      default: source_3.push_back(at);
-    endcase
-  endfunction
-
-  function automatic bit pop_source(int k, output longint at);
-    at = 0;
-    case (k)
-      0: if (source_0.size() > 0) begin at = source_0.pop_front(); return 1; end
-      1: if (source_1.size() > 0) begin at = source_1.pop_front(); return 1; end
-      2: if (source_2.size() > 0) begin at = source_2.pop_front(); return 1; end
-      default: if (source_3.size() > 0) begin at = source_3.pop_front(); return 1; end
-    endcase
-    return 0;
-  endfunction
-
   function automatic void expect_bunch(int k, longint at, bunch_t bunch);
     dac_expect_t one;
     longint key;
@@ -291,9 +277,12 @@
         one.doubt = bunch.doubt;
         one.new_kick = bunch.new_kick;
         one.source = at;
+        one.hold = int'(i);
+        one.strobe = 1;
+        one.early = 0;
+        one.early_seen = 0;
         expected[(at + 10 + i) * 4 + longint'(k)] = one;
       end
-      push_source(k, at);
     end
     // The cycles of an error bunch show zero. Where they overlap the hold of
     // the bunch before, either value is accepted.
@@ -309,10 +298,6 @@
     for (longint at = from; at < from + 16; at++) begin
       for (longint k = 0; k < 4; k++) expected.delete(at * 4 + k);
     end
-    source_0.delete();
-    source_1.delete();
-    source_2.delete();
-    source_3.delete();
   endfunction
 
   // WRITES UNDER TRAFFIC
@@ -414,12 +399,16 @@
   endfunction
 
   // DAC MONITOR
+  // The strobe of a bunch is judged against STROBE_LATE in c+9 and c+10.
+  // Where a write in flight leaves the bit open, either strobe is taken and
+  // places the write's edge, so every later strobe must agree with it.
   function automatic void check_dac();
     dac_expect_t want;
     longint key;
-    longint from;
     bit same;
     bit zero;
+    int strobe;
+    longint latency;
     // Outputs are not judged before the power-up reset has met a clock edge.
     if (cycle < 3) return;
     for (int k = 0; k < 4; k++) begin
@@ -427,26 +416,43 @@
       if (expected.exists(key)) begin
         want = expected[key];
         expected.delete(key);
-        if (want.doubt >= 0 && want.phase && !$isunknown(dac_kick[k])) want.kick = settle_kick(k, want);
+        if (want.doubt >= 0 && want.hold == 0 && !$isunknown(dac_kick[k])) want.kick = settle_kick(k, want);
       end else begin
-        want = '{kick: 0, valid: 0, phase: 0, or_zero: 0, doubt: -1, new_kick: 0, source: 0};
+        want = '{kick: 0, valid: 0, phase: 0, or_zero: 0, doubt: -1, new_kick: 0, source: 0, hold: 0, strobe: 0, early: 0, early_seen: 0};
       end
       if ($isunknown({dac_kick[k], dac_valid[k], dac_phase[k]})) begin
         if (rst_core_n) fail($sformatf("dac%0d shows an unknown value", k));
         continue;
       end
       dac_checked++;
+      strobe = want.strobe ? model.strobe_mask(k, want.source, want.hold) : 1;
+      want.phase = strobe == 3 ? dac_phase[k] : strobe == 2;
       same = dac_kick[k] == 16'(want.kick) && dac_valid[k] == want.valid && dac_phase[k] == want.phase;
       zero = dac_kick[k] == 0 && !dac_valid[k] && !dac_phase[k];
       if (!same && !(want.or_zero && zero)) begin
-        fail($sformatf("dac%0d kick %0d valid %0d phase %0d, expected kick %0d valid %0d phase %0d",
-                       k, $signed(dac_kick[k]), dac_valid[k], dac_phase[k], want.kick, want.valid, want.phase));
+        fail($sformatf("dac%0d kick %0d valid %0d phase %0d, expected kick %0d valid %0d phase %0d%s",
+                       k, $signed(dac_kick[k]), dac_valid[k], dac_phase[k], want.kick, want.valid, want.phase,
+                       want.strobe && want.hold < 2 ? $sformatf(" (bunch of cycle %0d)", want.source) : ""));
+      end else if (want.strobe && !(want.or_zero && zero)) begin
+        if (strobe == 3) model.strobe_seen(k, want.source, want.hold, dac_phase[k]);
+        if (want.hold == 0 && expected.exists(key + 4) && expected[key + 4].source == want.source) begin
+          expected[key + 4].early = dac_phase[k];
+          expected[key + 4].early_seen = 1;
+        end
+        if (want.hold == 1 && want.early_seen) begin
+          if (want.early) strobes_early[k]++;
+          if (dac_phase[k]) strobes_late[k]++;
+          if (want.early && dac_phase[k]) strobes_doubled[k]++;
+          if (!want.early && !dac_phase[k]) strobes_lost[k]++;
+        end
       end
       if (dac_phase[k]) begin
         phase_pulses[k]++;
         if (dac_valid[k]) kicks_seen[k]++;
-        if (pop_source(k, from)) begin
-          if (cycle - from > worst_latency) worst_latency = cycle - from;
+        // The latency counts to the first cycle of the kick, which a late strobe follows by one cycle.
+        if (want.strobe) begin
+          latency = cycle - want.source - (want.hold == 1 && strobe[1] ? 1 : 0);
+          if (latency > worst_latency) worst_latency = latency;
         end else begin
           fail($sformatf("dac%0d gives a kick for which no bunch is in flight", k));
         end
@@ -675,6 +681,8 @@
             model.live[address_phase.live].taken_at = cycle;
             model.live[address_phase.live].timed = address_phase.timed;
           end
+          if (address_phase.is_transfer() && address_phase.write && address_phase.checked)
+            address_phase.change = model.bus_taken(address_phase.address, address_phase.data, cycle);
           if (address_phase.is_transfer()) begin
             data_phase = address_phase;
           end else if (address_phase.other_slave) begin
@@ -742,6 +750,7 @@
     longint acted_at;
     longint offset;
     int k;
+    if (t.error || t.size != 3'd2) model.bus_dropped(t.address, t.change);
     if (t.size != 3'd2 || t.address % 4 != 0) begin
       if (!t.error) fail($sformatf("transfer to %04h with size %0d gives OKAY, expected ERROR", t.address, t.size));
       return;
@@ -767,7 +776,10 @@
       fail($sformatf("%s of %04h gives OKAY while core ready is low", t.write ? "write" : "read", t.address));
       return;
     end
-    if (wiped) return;
+    if (wiped) begin
+      model.bus_dropped(t.address, t.change);
+      return;
+    end
     if (t.write) begin
       if (t.live < 0) check_race(t);
       acted_at = clear_edge(t);
@@ -1141,7 +1153,7 @@
   endtask
 
   // REGISTER MAP SWEEP
-  int channel_registers [$] = '{REG_STATUS, REG_ERROR, REG_TURN_LENGTH, REG_PH_SHIFT, REG_EXC_AMP, REG_KICK_LIMIT, REG_COEF,
+  int channel_registers [$] = '{REG_STATUS, REG_ERROR, REG_TURN_LENGTH, REG_PH_SHIFT, REG_EXC_AMP, REG_DAC_CTRL, REG_KICK_LIMIT, REG_COEF,
                                 REG_COEF + 1, REG_COEF + 2, REG_COEF + 3, REG_COEF + 4, REG_FREQ_LO, REG_FREQ_HI, REG_PHASE,
                                 REG_MEM_ADDR};
 
@@ -1175,8 +1187,9 @@
     end
     worst = worst_latency;
     if (phase_pulses[0] + phase_pulses[1] + phase_pulses[2] + phase_pulses[3] > 0) $display("FIGURE kick_latency_cycles %0d", worst);
-    for (int k = 0; k < 4; k++) begin
-      if (pop_source(k, worst)) fail($sformatf("dac%0d never gave the kick of the bunch of cycle %0d", k, worst));
+    foreach (expected[key]) begin
+      if (expected[key].strobe && expected[key].hold == 0)
+        fail($sformatf("dac%0d never gave the kick of the bunch of cycle %0d", key % 4, expected[key].source));
     end
     if (model.angles_near_half_turn[0] + model.angles_near_half_turn[1] > 0)
       $display("NOTE phase angles within 1/32 turn of +180 degrees: %0d, of -180 degrees: %0d",
@@ -1930,21 +1943,23 @@
       check32(read_only[i]);
     end
     unmapped = '{'h0008, 'h00FC, 'h0164, 'h0180, 'h0FFC, 'h2000, 'h3FFC, 'h5000, 'h7FFC, 'hA000, 'hFFFC,
-                 channel_address(0, 5), channel_address(1, 7), channel_address(2, 'h13), channel_address(3, 'h30),
-                 channel_address(3, 'hFF), channel_address(2, 7), channel_address(3, 5)};
+                 channel_address(0, 7), channel_address(1, 7), channel_address(2, 'h13), channel_address(3, 'h30),
+                 channel_address(3, 'hFF), channel_address(2, 7), channel_address(3, 7)};
     foreach (unmapped[i]) begin
       write32(unmapped[i], 32'hFFFFFFFF);
       check32(unmapped[i]);
     end
 
-    // the neighbours of KICK_LIMIT leave it alone
+    // the neighbours of KICK_LIMIT leave it alone, and DAC_CTRL keeps bit 0 alone
     for (int k = 0; k < 4; k++) begin
       channel_write(k, REG_KICK_LIMIT, 32'('h0123 * (k + 1)));
-      channel_write(k, 5, 32'h0000FFFF);
+      channel_write(k, REG_DAC_CTRL, 32'h0000FFFF);
       channel_write(k, 7, 32'h00007FFF);
       channel_check(k, REG_KICK_LIMIT);
-      channel_check(k, 5);
+      channel_check(k, REG_DAC_CTRL);
       channel_check(k, 7);
+      channel_write(k, REG_DAC_CTRL, 32'hFFFFFFFE);
+      channel_check(k, REG_DAC_CTRL);
     end
 
     // configuration memory and tune log
@@ -2421,6 +2436,252 @@
     check_rows(2, 1, slots);
   endtask
 
+  // LATE STROBE
+  longint strobe_edge_low [4];
+  longint strobe_edge_high [4];
+
+  function automatic logic [31:0] strobe_word(bit value);
+    return $urandom & 32'hFFFFFFFE | 32'(value);
+  endfunction
+
+  // STROBE_LATE turned over under traffic with the fabric clock free, until
+  // the channel has shown at least two doubled strobes (0 to 1 acting in
+  // c+10 of a bunch) and two lost ones (1 to 0 there)
+  task automatic sweep_strobe_free(int k);
+    int writes;
+    writes = 0;
+    while ((strobes_doubled[k] < 2 || strobes_lost[k] < 2) && writes < 80) begin
+      core_cycles(5 + writes % 7);
+      channel_write(k, REG_DAC_CTRL, strobe_word(model.dac_ctrl[k] == 0));
+      writes++;
+    end
+    core_cycles(8);
+    note($sformatf("channel %0d: %0d STROBE_LATE writes under traffic, %0d doubled and %0d lost strobes", k, writes,
+                   strobes_doubled[k], strobes_lost[k]));
+    // A change acts in c+10 of some bunch for about one write in three.
+    if (strobes_doubled[k] < 2 || strobes_lost[k] < 2)
+      fail($sformatf("channel %0d showed %0d doubled and %0d lost strobes in %0d writes of STROBE_LATE under traffic", k,
+                     strobes_doubled[k], strobes_lost[k], writes));
+  endtask
+
+  // With clk_fabric locked, each STROBE_LATE write is placed by the strobes
+  // around it, and every write must act the same number of cycles after its
+  // address phase.
+  task automatic sweep_strobe_edge(int k);
+    ahb_transfer t;
+    longint from;
+    longint upto;
+    for (int i = 0; i < 4; i++) begin
+      core_cycles(7 + i);
+      t = transfer(channel_address(k, REG_DAC_CTRL), 1, strobe_word(model.dac_ctrl[k] == 0));
+      issue(t);
+      await(t);
+      core_cycles(6);
+      if (!t.timed || !model.strobe_late[k].window(t.change, from, upto)) begin
+        fail($sformatf("bench stimulus: STROBE_LATE write of channel %0d not placed", k));
+      end else begin
+        if (from - t.taken_at > strobe_edge_low[k]) strobe_edge_low[k] = from - t.taken_at;
+        if (upto - t.taken_at < strobe_edge_high[k]) strobe_edge_high[k] = upto - t.taken_at;
+      end
+    end
+  endtask
+
+  // MEM_DATA read beside DAC_CTRL accesses with the bit set, back to back.
+  // The top brings no MEM_DATA read to the channel before the indirect read
+  // is done, so these answers are never late here.
+  task automatic check_row_beside_strobe(int k, int memory, int s, ref int even_fields);
+    ahb_transfer t;
+    logic [63:0] word;
+    word = memory != 0 ? model.phasor[k][s] : model.history[k][s];
+    for (int j = 0; j < 4; j++) if (word[16 * j] == 0 && word[16 * j +: 16] != 0) even_fields++;
+    t = transfer(channel_address(k, REG_MEM_ADDR), 1, (memory << 15) | s);
+    issue(t);
+    for (int j = 0; j < 4; j++) begin
+      t = transfer(channel_address((k + j) % 4, REG_DAC_CTRL), j % 2, strobe_word(1));
+      issue(t);
+      t = transfer(channel_address(k, REG_MEM_DATA + j), 0, 0);
+      issue(t);
+    end
+    await(t);
+  endtask
+
+  // Late DAC strobe: every strobe with STROBE_LATE set, the bit turned over
+  // under traffic, its read-back, and each reset alone with the bit set
+  task automatic run_strobe_late();
+    ahb_transfer first;
+    ahb_transfer second;
+    ahb_transfer third;
+    logic [31:0] values [$];
+    int aliases [$];
+    int even_fields;
+    int row;
+    longint early_before [4];
+    power_up();
+    check_register_map();
+
+    // read-back: bit 0 alone is kept, and each channel has its own
+    values = '{32'hFFFFFFFF, 32'h0000FFFE, 32'h00000001, 32'hFFFF0000, 32'h5A5A5A5B, 32'h80000000, 32'h00000003};
+    for (int k = 0; k < 4; k++) begin
+      foreach (values[i]) begin
+        channel_write(k, REG_DAC_CTRL, values[(i + k) % values.size()]);
+        channel_check(k, REG_DAC_CTRL);
+      end
+      channel_write(k, 7, 32'hFFFFFFFF);
+      channel_check(k, 7);
+      channel_check(k, REG_DAC_CTRL);
+      channel_check(k, REG_KICK_LIMIT);
+      for (int j = 0; j < 4; j++) channel_check(j, REG_DAC_CTRL);
+      channel_write(k, REG_DAC_CTRL, 0);
+    end
+
+    // r = 0x05 with one more address bit set is unmapped, whatever the bit
+    aliases = '{'h0D, 'h15, 'h25, 'h45, 'h85};
+    for (int k = 0; k < 4; k++) begin
+      foreach (aliases[i]) channel_write(k, aliases[i], 32'hFFFFFFFF);
+      channel_check(k, REG_DAC_CTRL);
+      channel_write(k, REG_DAC_CTRL, 1);
+      foreach (aliases[i]) channel_check(k, aliases[i]);
+      channel_write(k, REG_DAC_CTRL, 0);
+    end
+
+    // every strobe at c+11 in all four channels, with slots without a
+    // sample, noise outside the strobe and the beam channels out of step
+    for (int k = 0; k < 4; k++) begin
+      setup_channel(k, 64, 2, 3000, 16384, 5000, -2500, 1200, 0);
+      channel_write(k, REG_DAC_CTRL, 1);
+    end
+    write_config(0, 64, 1);
+    write_config(1, 64, 4);
+    gap_range(0, 1, 10, 14);
+    stream[2].gap_percent = 10;
+    stream[3].junk = 1;
+    start_beams(64, PATTERN_BETATRON, 3000, 1, 2, 4);
+    wait_turns(0, 2);
+
+    // An extra strobe on channel 1 and a missing one on channel 2. The bunch
+    // that shows the error gives no strobe, nor do the bunches until the relock.
+    wait_slot(1, 20);
+    stream[1].extra_at = cycle + 1;
+    wait_slot(2, 30);
+    stream[2].skip_at = stream[2].next_pulse;
+    wait_turns(0, 2);
+    check_channel_status(1);
+    check_channel_status(2);
+    clear_errors();
+    for (int k = 0; k < 4; k++) begin
+      if (strobes_late[k] == 0 || strobes_early[k] != 0)
+        fail($sformatf("bench stimulus: channel %0d gave %0d early and %0d late strobes with the bit set", k,
+                       strobes_early[k], strobes_late[k]));
+    end
+
+    // the bit turned over under traffic with the fabric clock free
+    for (int k = 0; k < 4; k++) sweep_strobe_free(k);
+    for (int k = 0; k < 4; k++) channel_write(k, REG_DAC_CTRL, 1);
+
+    // fabric reset alone with the bit set: the channels keep their registers,
+    // and a read and a write follow from the first cycle after the release
+    channel_write(2, REG_DAC_CTRL, 0);
+    wait_slot(0, 10);
+    assert_fabric_reset();
+    fabric_cycles(31);
+    first = transfer(channel_address(0, REG_DAC_CTRL), 0, 0);
+    second = transfer(channel_address(2, REG_DAC_CTRL), 1, 1);
+    third = transfer(channel_address(2, REG_DAC_CTRL), 0, 0);
+    issue(first);
+    issue(second);
+    issue(third);
+    release_fabric_reset();
+    await(third);
+    if (first.taken_fabric != released_fabric_cycle + 1) fail("DAC_CTRL read not taken in the first cycle after the fabric reset");
+    for (int k = 0; k < 4; k++) channel_check(k, REG_DAC_CTRL);
+    wait_turns(0, 1);
+
+    // core reset alone with the bit set, in mid-traffic: the bit reads 0 and
+    // the strobes after the relock come at c+10
+    wait_slot(0, 30);
+    assert_core_reset();
+    suppress_markers = 1;
+    core_cycles(3);
+    @(negedge clk_fabric);
+    release_core_reset();
+    first = transfer(channel_address(1, REG_DAC_CTRL), 0, 0);
+    second = transfer(ADDR_ID, 0, 0);
+    issue(first);
+    issue(second);
+    await(second);
+    wait_core_ready();
+    check_register_map();
+    for (int k = 0; k < 4; k++) begin
+      setup_channel(k, 64, 2, 0, 16384, 0, 0, 0, 0);
+      early_before[k] = strobes_early[k];
+    end
+    suppress_markers = 0;
+    wait_turns(0, 2);
+    for (int k = 0; k < 4; k++) begin
+      if (strobes_early[k] == early_before[k]) fail($sformatf("bench stimulus: channel %0d gave no strobe after the core reset", k));
+    end
+    channel_write(3, REG_DAC_CTRL, 1);
+    wait_turns(0, 1);
+    stop_all();
+    clear_errors();
+
+    // the edge of a timed write from the kicks, as in the kick_limit run,
+    // then STROBE_LATE writes placed by their strobes on each fabric phase
+    write_config(0, 64, 9);
+    write_config(1, 64, 9);
+    channel_write(0, REG_KICK_LIMIT, 5000);
+    channel_write(3, REG_KICK_LIMIT, 6000);
+    channel_write(0, REG_DAC_CTRL, 1);
+    start_stream(0, cycle + 20, 64, PATTERN_CONSTANT, 5000);
+    start_stream(3, cycle + 26, 64, PATTERN_CONSTANT, -6000);
+    wait_turns(0, 1);
+    for (int grid = 0; grid < 3; grid++) begin
+      lock_fabric(grid);
+      sweep_limit_edge(0, 5000);
+      sweep_limit_edge(3, 6000);
+      sweep_strobe_edge(0);
+      sweep_strobe_edge(3);
+    end
+    free_fabric();
+    for (int k = 0; k < 4; k += 3) begin
+      $display("EDGE channel %0d: a timed write of KICK_LIMIT acts from %0d to %0d cycles after its address phase, of STROBE_LATE from %0d to %0d",
+               k, edge_low[k], edge_high[k], strobe_edge_low[k], strobe_edge_high[k]);
+      if (strobe_edge_low[k] > strobe_edge_high[k])
+        fail($sformatf("no one cycle after the address phase explains the strobes of channel %0d's timed STROBE_LATE writes", k));
+      else if (edge_low[k] != edge_high[k] || strobe_edge_low[k] != strobe_edge_high[k])
+        fail($sformatf("bench stimulus: the timed writes of channel %0d did not pin their edge", k));
+      else if (strobe_edge_low[k] != edge_low[k])
+        fail($sformatf("STROBE_LATE of channel %0d acts %0d cycles after the address phase, KICK_LIMIT %0d", k,
+                       strobe_edge_low[k], edge_low[k]));
+    end
+    stop_all();
+
+    // MEM_DATA answers beside DAC_CTRL with the bit set
+    for (int k = 0; k < 4; k++) channel_write(k, REG_DAC_CTRL, 1);
+    even_fields = 0;
+    for (int k = 0; k < 4; k++) begin
+      row = 1;
+      for (int s = 1; s < 64; s++) begin
+        if (model.history[k][s][0] == 0 && model.history[k][s][16] == 0 && model.history[k][s][32] == 0) begin
+          row = s;
+          break;
+        end
+      end
+      check_row_beside_strobe(k, 0, row, even_fields);
+      check_row_beside_strobe(k, 1, 5 + 3 * k, even_fields);
+      check_row_beside_strobe(k, 0, 700, even_fields);
+    end
+    note($sformatf("%0d MEM_DATA words with bit 0 at 0 read beside DAC_CTRL", even_fields));
+    if (even_fields < 8) fail("bench stimulus: too few MEM_DATA words with bit 0 at 0");
+
+    for (int k = 0; k < 4; k++) begin
+      $display("STROBE channel %0d: early %0d, late %0d, doubled %0d, lost %0d", k, strobes_early[k], strobes_late[k],
+               strobes_doubled[k], strobes_lost[k]);
+      check_channel_status(k);
+      foreach (channel_registers[i]) channel_check(k, channel_registers[i]);
+    end
+  endtask
+
   // MAIN
   int fault;
 
@@ -2480,11 +2741,17 @@
       adc_phase[k] = 0;
       kicks_seen[k] = 0;
       phase_pulses[k] = 0;
+      strobes_early[k] = 0;
+      strobes_late[k] = 0;
+      strobes_doubled[k] = 0;
+      strobes_lost[k] = 0;
       measure_first[k] = 0;
       measure_last[k] = 0;
       measure_count[k] = 0;
       edge_low[k] = -(longint'(1) << 40);
       edge_high[k] = longint'(1) << 40;
+      strobe_edge_low[k] = -(longint'(1) << 40);
+      strobe_edge_high[k] = longint'(1) << 40;
     end
     ahb_hsel = 0;
     ahb_haddr = 0;
@@ -2511,6 +2778,7 @@
       "registers": run_registers();
       "live_writes": run_live_writes();
       "kick_limit": run_kick_limit();
+      "strobe_late": run_strobe_late();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/tfb_channel_tb.sv
+++ b/tb/tfb_channel_tb.sv
@@ -12,6 +12,7 @@
   localparam logic [23:0] TUNE       = 24'h2A7D31;
   localparam int          SHIFT      = 4;            // PH_SHIFT left at its reset value
   localparam int          LIMIT_TURNS = 6;
+  localparam int          STROBE_TURNS = 4;
   localparam int          PROBES [4] = '{6, 22, 33, 44};   // the slots that the limit run drives to full scale
 
   logic [14:0] amplitude;
@@ -22,6 +23,7 @@
   localparam logic [7:0] REG_TURN_LENGTH = 8'h02;
   localparam logic [7:0] REG_PH_SHIFT    = 8'h03;
   localparam logic [7:0] REG_EXC_AMP     = 8'h04;
+  localparam logic [7:0] REG_DAC_CTRL    = 8'h05;
   localparam logic [7:0] REG_KICK_LIMIT  = 8'h06;
   localparam logic [7:0] REG_COEF        = 8'h08;
   localparam logic [7:0] REG_FREQ_LO     = 8'h10;
@@ -195,8 +197,9 @@
   typedef struct {
     bit          phase;
     bit          valid;
-    logic [15:0] kick;     // before the limit in the cycle of the strobe
+    logic [15:0] kick;     // before the limit in the first cycle
     longint      source;   // ADC cycle of the bunch
+    int          hold;     // cycle of the held kick, 0 to 2
   } dac_cycle_t;
 
   typedef struct {
@@ -214,6 +217,7 @@
   bunch_t      bunches [$];
   phasor_t     witnesses [$];
   int          turn_reports;
+  int          turns_planned;
   int          kicks_seen;
   int          witness_reports;
   int          late_reads;
@@ -249,11 +253,11 @@
     kick = sat16(((fir * longint'(entry_gain(slot))) >>> 10)
                  + ((entry_witness(slot) && entry_excite(slot)) ? excitation : 0));
 
-    // kick held for three cycles from c+10
-    dac_plan[now + 10] = '{phase: 1'b1, valid: valid, kick: valid ? 16'(kick) : 16'd0, source: now};
-    dac_plan[now + 11] = '{phase: 1'b0, valid: valid, kick: valid ? 16'(kick) : 16'd0, source: now};
-    dac_plan[now + 12] = '{phase: 1'b0, valid: valid, kick: valid ? 16'(kick) : 16'd0, source: now};
+    // kick held for three cycles from c+10, the strobe placed when it is judged
+    for (int i = 0; i < 3; i++)
+      dac_plan[now + 10 + i] = '{phase: 1'b0, valid: valid, kick: valid ? 16'(kick) : 16'd0, source: now, hold: i};
     bunches.push_back('{slot: slot, first: slot == 0});
+    if (slot == 0) turns_planned++;
 
     history[slot] = {word[41:0], 14'(taps[0])};
     for (int j = 1; j < 4; j++) begin
@@ -355,6 +359,41 @@
     return 16'(chosen);
   endfunction
 
+  // LATE STROBE
+  // A write of DAC_CTRL takes the same path as a KICK_LIMIT write, so once
+  // the limit writes have pinned the edge, every change of STROBE_LATE is
+  // placed to the cycle. The bit held in c+9 places the strobe in c+10, and
+  // the bit held in c+10 the strobe in c+11.
+  typedef struct {
+    longint at;      // first cycle that holds the value
+    bit     value;
+  } strobe_change_t;
+
+  strobe_change_t strobe_changes [$];
+  bit             strobe_value;
+  int             strobes_doubled;
+  int             strobes_lost;
+
+  function automatic bit late_at(longint t);
+    bit value;
+    value = 1'b0;
+    foreach (strobe_changes[i]) if (strobe_changes[i].at <= t) value = strobe_changes[i].value;
+    return value;
+  endfunction
+
+  function automatic bit strobe_in(longint c, int hold);
+    if (hold == 0) return !late_at(c + 9);
+    if (hold == 1) return late_at(c + 10);
+    return 1'b0;
+  endfunction
+
+  function automatic void strobe_change(longint at, bit value);
+    if (value == strobe_value) return;
+    strobe_changes.push_back('{at: at, value: value});
+    if (strobe_changes.size() > 32) void'(strobe_changes.pop_front());
+    strobe_value = value;
+  endfunction
+
   // OUTPUT MONITOR
   // Outputs are sampled at the rising edge that ends their cycle.
   bit          request_open;
@@ -368,11 +407,16 @@
 
   always @(posedge clk_core) begin
     if (checking) begin
-      dac_expected = '{phase: 1'b0, valid: 1'b0, kick: 16'd0, source: 0};
+      dac_expected = '{phase: 1'b0, valid: 1'b0, kick: 16'd0, source: 0, hold: 0};
       if (dac_plan.exists(cycle)) begin
         dac_expected = dac_plan[cycle];
         dac_plan.delete(cycle);
-        if (dac_expected.phase && dac_expected.valid) dac_expected.kick = limit_kick(dac_expected.source, dac_expected.kick);
+        dac_expected.phase = strobe_in(dac_expected.source, dac_expected.hold);
+        if (dac_expected.hold == 0 && dac_expected.valid) dac_expected.kick = limit_kick(dac_expected.source, dac_expected.kick);
+        if (dac_expected.hold == 1 && strobe_in(dac_expected.source, 0) == dac_expected.phase) begin
+          if (dac_expected.phase) strobes_doubled++;
+          else strobes_lost++;
+        end
       end
       if (dac_phase === 1'b1 && dac_kick !== 16'd0) kicks_seen++;
       if (dac_phase !== dac_expected.phase || dac_valid !== dac_expected.valid || dac_kick !== dac_expected.kick)
@@ -547,6 +591,97 @@
     if (from == upto && (from == last_limited + 9 || from == last_limited + 10)) exact_reads[from - last_limited - 9]++;
   endtask
 
+  task automatic write_strobe(logic [15:0] data);
+    if (!edge_known()) fail("bench stimulus: DAC_CTRL written before the write edge is known");
+    strobe_change(cycle + edge_low, data[0]);
+    write_register(REG_DAC_CTRL, data);
+  endtask
+
+  // One cycle of reg_wr, or reg_rd, with the address and data but without
+  // reg_sel, as an access to another channel shows it. Nothing may answer.
+  task automatic deselected(bit write, logic [7:0] address, logic [15:0] data);
+    reg_sel   = 1'b0;
+    reg_wr    = write;
+    reg_rd    = !write;
+    reg_addr  = address;
+    reg_wdata = data;
+    @(negedge clk_core);
+    reg_wr    = 1'b0;
+    reg_rd    = 1'b0;
+    reg_addr  = 8'($urandom);
+    reg_wdata = 16'($urandom);
+    repeat (3) @(negedge clk_core);
+  endtask
+
+  // A MEM_DATA read asked in the cycle after the MEM_ADDR write's answer is
+  // answered late. While it waits the bus shows r = 0x05, idle (style 0) or
+  // with an access to another channel, a read (1) or a write of the other
+  // value of the bit (2), so the answer is formed while reg_addr is 0x05.
+  int late_strobe_reads;
+
+  task automatic late_read(logic [15:0] address, logic [15:0] expected, int index, int style);
+    longint write_delay;
+    int     waited;
+    write_register(REG_MEM_ADDR, address);
+    write_delay   = answer_delay;
+    reg_sel       = 1'b1;
+    reg_wr        = 1'b0;
+    reg_rd        = 1'b1;
+    reg_addr      = REG_MEM_DATA + 8'(index);
+    reg_wdata     = 16'($urandom);
+    request_open  = 1'b1;
+    request_cycle = cycle;
+    answered      = 1'b0;
+    @(negedge clk_core);
+    reg_sel   = 1'b0;
+    reg_wr    = style == 2;
+    reg_rd    = style == 1;
+    reg_addr  = REG_DAC_CTRL;
+    reg_wdata = {15'($urandom), !strobe_value};
+    waited = 0;
+    while (!answered && waited < 40) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    reg_wr    = 1'b0;
+    reg_rd    = 1'b0;
+    reg_addr  = 8'($urandom);
+    reg_wdata = 16'($urandom);
+    if (!answered) begin
+      fail($sformatf("no answer to the MEM_DATA read of word %0d", index));
+      request_open = 1'b0;
+    end else if (answer !== expected) begin
+      fail($sformatf("late MEM_DATA[%0d] of %h reads 0x%h with DAC_CTRL at %0d on the bus, expected 0x%h", index, address,
+                     answer, strobe_value, expected));
+    end
+    if (answer_delay > write_delay) late_strobe_reads++;
+  endtask
+
+  // CORE RESET IN MID-TRAFFIC
+  // Assertion acts at once, so nothing planned from this cycle on comes out,
+  // and every memory, register and count of the channel starts again.
+  bit strobe_abort;
+
+  task automatic assert_reset();
+    longint planned [$];
+    rst_core_n = 1'b0;
+    strobe_abort = 1'b1;
+    foreach (dac_plan[at]) if (at >= cycle) planned.push_back(at);
+    foreach (planned[i]) dac_plan.delete(planned[i]);
+    bunches.delete();
+    witnesses.delete();
+    entry_plan.delete();
+    strobe_change(cycle, 1'b0);
+    limit_value = 16'h8000;
+    limit_writes.delete();
+    flag.reset();
+    for (int s = 0; s < TURN_SLOTS; s++) begin
+      history[s]   = 56'd0;
+      average_i[s] = 32'd0;
+      average_q[s] = 32'd0;
+    end
+  endtask
+
   // ADC STREAM
   int stream_turn;
   int stream_slot;
@@ -661,6 +796,68 @@
     run_limit_stream();
   end
 
+  // STROBE RUN
+  // Locked turns from a marker, numbered from the given marker since the core
+  // reset. A core reset ends the stream, and a missing strobe ends it otherwise.
+  int     strobe_turn;
+  int     strobe_slot;
+  int     strobe_turns;
+  int     strobe_marker;
+  longint strobe_origin;
+  bit     strobe_start;
+
+  function automatic longint strobe_cycle(int turn, int slot);
+    return strobe_origin + 3 * (longint'(turn) * TURN_SLOTS + longint'(slot));
+  endfunction
+
+  task automatic run_strobe_stream();
+    strobe_origin = cycle;
+    for (int turn = 0; turn < strobe_turns; turn++) begin
+      for (int slot = 0; slot < TURN_SLOTS; slot++) begin
+        if (strobe_abort) begin
+          strobe_turn = strobe_turns;
+          return;
+        end
+        strobe_turn = turn;
+        strobe_slot = slot;
+        if (has_sample(turn, slot)) drive_adc(1'b1, slot == 0, 1'b1, sample(turn + strobe_marker, slot));
+        else drive_adc(1'b1, slot == 0, 1'b0, 14'($urandom));
+        expect_bunch(cycle, strobe_marker + turn, turn, slot, has_sample(turn, slot), sample(turn + strobe_marker, slot));
+        repeat (2) begin
+          @(negedge clk_core);
+          idle_adc();
+        end
+        @(negedge clk_core);
+      end
+    end
+    strobe_turn = strobe_turns;
+    idle_adc();
+  endtask
+
+  initial begin
+    strobe_start = 1'b0;
+    forever begin
+      wait (strobe_start);
+      strobe_start = 1'b0;
+      strobe_abort = 1'b0;
+      @(negedge clk_core);
+      run_strobe_stream();
+    end
+  end
+
+  task automatic start_strobe_stream(int turns, int marker);
+    strobe_turns  = turns;
+    strobe_marker = marker;
+    strobe_turn   = -1;
+    strobe_origin = -1;
+    strobe_start  = 1'b1;
+    wait (strobe_origin >= 0);
+  endtask
+
+  task automatic wait_strobe(int turn, int slot);
+    while (strobe_turn < turn || (strobe_turn == turn && strobe_slot < slot)) @(negedge clk_core);
+  endtask
+
   // WATCHDOG
   initial begin
     #2ms;
@@ -684,6 +881,9 @@
   int          seed;
   longint      c;
   logic [7:0]  unmapped [4] = '{8'h25, 8'h28, 8'h30, 8'h34};
+  logic [7:0]  aliases [5] = '{8'h0D, 8'h15, 8'h25, 8'h45, 8'h85};
+  logic [63:0] word;
+  int          found;
 
   initial begin
     seed = 1;
@@ -709,6 +909,14 @@
     cycle           = 0;
     checking        = 1'b0;
     turn_reports    = 0;
+    turns_planned   = 0;
+    strobe_value    = 1'b0;
+    strobes_doubled = 0;
+    strobes_lost    = 0;
+    late_strobe_reads = 0;
+    strobe_abort    = 1'b0;
+    strobe_turn     = -1;
+    strobe_slot     = 0;
     kicks_seen      = 0;
     witness_reports = 0;
     late_reads      = 0;
@@ -812,13 +1020,14 @@
 
     // LIMITED RUN
     // One tap and a small excitation, so that only the probe slots reach the
-    // limit of 3000. The neighbours of KICK_LIMIT leave it alone.
+    // limit of 3000. The neighbours of KICK_LIMIT leave it alone, and bits
+    // 15:1 of DAC_CTRL ignore the write.
     coef_value[1] = 16'h0000;
     write_register(REG_COEF + 8'd1, coef_value[1]);
     amplitude = 15'h0400;
     write_register(REG_EXC_AMP, {1'b0, amplitude});
     write_limit(16'd3000);
-    write_register(8'h05, 16'hFFFF);
+    write_register(REG_DAC_CTRL, 16'hFFFE);
     write_register(8'h07, 16'h7FFF);
     check_register(REG_KICK_LIMIT, 16'hFFFF, 16'd3000);
     check_register(8'h05, 16'hFFFF, 16'd0);
@@ -885,12 +1094,133 @@
     if (exact_reads[0] == 0 || exact_reads[1] == 0) fail("bench stimulus: no one-cycle read of ERROR fell just before the set and in its cycle");
     if (timed_clears[0] == 0 || timed_clears[1] == 0) fail("bench stimulus: no clear of bit 3 was placed in the cycle of the set and in the one after it");
 
+    // LATE STROBE
+    // Read-back: bit 0 alone is kept, and r = 0x07 and KICK_LIMIT stay apart.
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
+    write_strobe(16'hFFFF);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
+    write_strobe(16'h8000);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
+    write_strobe(16'h5A5B);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
+    write_register(8'h07, 16'hFFFF);
+    check_register(8'h07, 16'hFFFF, 16'd0);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
+    check_register(REG_KICK_LIMIT, 16'hFFFF, limit_value);
+
+    // r = 0x05 with one more address bit set is unmapped, whatever the bit
+    foreach (aliases[i]) check_register(aliases[i], 16'hFFFF, 16'd0);
+    write_strobe(16'h0000);
+    foreach (aliases[i]) write_register(aliases[i], 16'hFFFF);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
+    write_strobe(16'h0001);
+
+    // accesses to r = 0x05 without reg_sel belong to another channel
+    deselected(1'b1, REG_DAC_CTRL, 16'hFFFE);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
+    write_strobe(16'h0000);
+    deselected(1'b1, REG_DAC_CTRL, 16'hFFFF);
+    deselected(1'b0, REG_DAC_CTRL, 16'hFFFF);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
+
+    // locked turns with the bit set, slot 7 without a sample
+    write_strobe(16'h0001);
+    start_strobe_stream(STROBE_TURNS, RUN_TURNS + LIMIT_TURNS);
+
+    // The bit turned over with its edge in c+9, c+10 and c+11 of a bunch in
+    // turn. A change in c+10 doubles that bunch's strobe from 0 to 1 and
+    // loses it from 1 to 0.
+    for (int j = 0; j < 12; j++) begin
+      c = strobe_cycle(1, 4 + 5 * j);
+      wait_cycle(c + 9 + longint'(j % 3) - edge_low);
+      write_strobe({15'($urandom), !strobe_value});
+    end
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'(strobe_value));
+
+    // writes without reg_sel under traffic, each where a write would act in c+10
+    c = strobe_cycle(2, 10);
+    wait_cycle(c + 10 - edge_low);
+    deselected(1'b1, REG_DAC_CTRL, 16'h0000);
+    c = strobe_cycle(2, 20);
+    wait_cycle(c + 10 - edge_low);
+    write_strobe(16'h0000);
+    c = strobe_cycle(2, 30);
+    wait_cycle(c + 10 - edge_low);
+    deselected(1'b1, REG_DAC_CTRL, 16'hFFFF);
+    c = strobe_cycle(2, 40);
+    wait_cycle(c + 10 - edge_low);
+    write_strobe(16'h0001);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd1);
+
+    // the missing strobe after the last turn gives no strobe, set or late
+    wait (strobe_turn == STROBE_TURNS);
+    repeat (30) @(negedge clk_core);
+    check_error(3'b001);
+    write_error(16'h000F);
+    check_error(3'b000);
+    if (strobes_doubled < 2 || strobes_lost < 2)
+      fail($sformatf("bench stimulus: %0d doubled and %0d lost strobes", strobes_doubled, strobes_lost));
+
+    // Late MEM_DATA answers with the bit set, while the bus shows r = 0x05.
+    // Each word read has bit 0 at 0, so the bit would show in the answer.
+    for (int style = 0; style < 3; style++) begin
+      for (int index = 0; index < 4; index++) begin
+        found = -1;
+        for (int s = 0; s < TURN_SLOTS && found < 0; s++) begin
+          word = {8'd0, history[(s + 7 * style + 3 * index) % TURN_SLOTS]};
+          if (word[16 * index] == 1'b0 && word[16 * index +: 16] != 16'd0) found = (s + 7 * style + 3 * index) % TURN_SLOTS;
+        end
+        if (found < 0) fail($sformatf("bench stimulus: no history word %0d with bit 0 at 0", index));
+        else late_read(16'(found), word[16 * index +: 16], index, style);
+      end
+      check_register(REG_DAC_CTRL, 16'hFFFF, 16'(strobe_value));
+    end
+    if (late_strobe_reads != 12) fail($sformatf("bench stimulus: %0d of 12 MEM_DATA reads were answered late", late_strobe_reads));
+
+    // CORE RESET WITH THE BIT SET
+    // In mid-traffic, with strobes in flight. DAC_CTRL reads 0 from the first
+    // cycle in which the channel is ready, and the strobes after it come at c+10.
+    start_strobe_stream(2, RUN_TURNS + LIMIT_TURNS + STROBE_TURNS);
+    wait_strobe(1, 30);
+    wait_cycle(strobe_cycle(1, 30) + 1);
+    assert_reset();
+    repeat (4) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    waited = 0;
+    while (chan_ready !== 1'b1 && waited < 1000) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (chan_ready !== 1'b1) fail("chan_ready never rose after the core reset");
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
+    check_register(REG_TURN_LENGTH, 16'hFFFF, 16'd1024);
+    check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h8000);
+    check_error(3'b000);
+    write_register(REG_TURN_LENGTH, 16'(TURN_SLOTS));
+    for (int j = 0; j < 5; j++) write_register(REG_COEF + 8'(j), coef_value[j]);
+    write_register(REG_EXC_AMP, {1'b0, amplitude});
+    osc_load = 1'b1;
+    osc_freq = TUNE;
+    @(negedge clk_core);
+    osc_load = 1'b0;
+    osc_freq = 24'($urandom);
+    start_strobe_stream(2, 0);
+    c = strobe_cycle(1, 20);
+    wait_cycle(c + 10 - edge_low);
+    write_strobe(16'h0001);
+    wait (strobe_turn == 2);
+    repeat (30) @(negedge clk_core);
+    check_error(3'b001);
+    write_error(16'h000F);
+    if (strobes_doubled < 3) fail("bench stimulus: no doubled strobe after the core reset");
+
     // TEST MODE RESET
     // In test_mode the core reset bypasses the synchronizer. test_mode is
     // held until the reset has been released for four cycles, so that only
     // the bypass can reset the registers.
     write_register(REG_TURN_LENGTH, 16'd100);
     write_limit(16'h1234);
+    write_strobe(16'h0001);
     check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h1234);
     test_mode = 1'b1;
     repeat (2) @(negedge clk_core);
@@ -902,6 +1232,7 @@
     limit_value = 16'h8000;
     limit_writes.delete();
     flag.reset();
+    strobe_change(cycle, 1'b0);
     waited = 0;
     while (chan_ready !== 1'b1 && waited < 1000) begin
       @(negedge clk_core);
@@ -910,6 +1241,7 @@
     if (chan_ready !== 1'b1) fail("chan_ready never rose after the reset in test_mode");
     check_register(REG_TURN_LENGTH, 16'hFFFF, 16'd1024);
     check_register(REG_KICK_LIMIT, 16'hFFFF, 16'h8000);
+    check_register(REG_DAC_CTRL, 16'hFFFF, 16'd0);
     check_error(3'b000);
 
     // END OF RUN
@@ -917,12 +1249,13 @@
     if (bunches.size() != 0) fail($sformatf("%0d bunches never reported", bunches.size()));
     if (witnesses.size() != 0) fail($sformatf("%0d witness phasors never reported", witnesses.size()));
     if (dac_plan.size() != 0) fail($sformatf("%0d DAC cycles never checked", dac_plan.size()));
-    if (turn_reports != RUN_TURNS + LIMIT_TURNS)
-      fail($sformatf("%0d start-of-turn reports, expected %0d", turn_reports, RUN_TURNS + LIMIT_TURNS));
+    if (turn_reports != turns_planned)
+      fail($sformatf("%0d start-of-turn reports, expected %0d", turn_reports, turns_planned));
     $display("SUMMARY cycles=%0d kicks=%0d witness=%0d turns=%0d late_reads=%0d errors=%0d", cycle, kicks_seen,
              witness_reports, turn_reports, late_reads, errors);
     $display("LIMIT limited kicks %0d positive and %0d negative, write edge %0d to %0d cycles after the request, one-cycle reads %0d/%0d, placed clears %0d/%0d",
              limited_kicks[0], limited_kicks[1], edge_low, edge_high, exact_reads[0], exact_reads[1], timed_clears[0], timed_clears[1]);
+    $display("STROBE doubled %0d, lost %0d, late MEM_DATA answers beside r = 0x05 %0d", strobes_doubled, strobes_lost, late_strobe_reads);
     finish_run();
   end
 
