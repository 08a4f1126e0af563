// Bit-exact reference model of the damper core at its ports and registers.
`timescale 1ns/1ps
package tfb_model_pkg;

  // ADDRESS MAP
  localparam int ADDR_ID          = 'h0000;
  localparam int ADDR_STATUS      = 'h0004;
  localparam int ADDR_TRK_CTRL    = 'h0100;
  localparam int ADDR_TRK_KP      = 'h0104;
  localparam int ADDR_TRK_KI      = 'h0108;
  localparam int ADDR_TRK_MAG_MIN = 'h010C;
  localparam int ADDR_CH_FREQ     = 'h0110;
  localparam int ADDR_TRK_TARGET  = 'h0120;
  localparam int ADDR_FREQ        = 'h0130;
  localparam int ADDR_INTEG       = 'h0140;
  localparam int ADDR_LOG_CTRL    = 'h0150;
  localparam int ADDR_LOG_PTR     = 'h0154;
  localparam int ADDR_TRK_STATUS  = 'h0160;
  localparam int ADDR_TURNS       = 'h0170;
  localparam int ADDR_CHANNEL     = 'h1000;
  localparam int ADDR_CONFIG      = 'h4000;
  localparam int ADDR_LOG         = 'h8000;

  localparam int ID_VALUE = 'h54464231;

  // CHANNEL REGISTERS
  localparam int REG_STATUS      = 'h00;
  localparam int REG_ERROR       = 'h01;
  localparam int REG_TURN_LENGTH = 'h02;
  localparam int REG_PH_SHIFT    = 'h03;
  localparam int REG_EXC_AMP     = 'h04;
  localparam int REG_DAC_CTRL    = 'h05;
  localparam int REG_KICK_LIMIT  = 'h06;
  localparam int REG_COEF        = 'h08;
  localparam int REG_FREQ_LO     = 'h10;
  localparam int REG_FREQ_HI     = 'h11;
  localparam int REG_PHASE       = 'h12;
  localparam int REG_MEM_ADDR    = 'h20;
  localparam int REG_MEM_DATA    = 'h21;

  localparam int FIR_TAPS = 5;
  localparam longint LIMIT_RESET = 'h8000;
  localparam longint FLAG_DELAY = 10;  // ERROR bit 3 reads as 1 this many cycles after the ADC edge
  localparam int SLOTS = 1024;
  localparam longint BLANK_CYCLES = 48;

  // Slack for register reads. The engine loads within 160 cycles of a closing,
  // and the channel's status and phase follow its input stage within a few cycles.
  localparam longint ENGINE_SLACK = 200;
  localparam longint CHANNEL_SLACK = 40;

  localparam longint ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                                    652, 326, 163, 81, 41, 20, 10, 5};

  // ARITHMETIC
  function automatic longint wrap(longint value, int bits);
    longint span;
    longint kept;
    span = longint'(1) << bits;
    kept = value & (span - 1);
    if (kept >= (span >> 1)) kept = kept - span;
    return kept;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    return clamp(value, -32768, 32767);
  endfunction

  function automatic longint field14(logic [63:0] word, int index);
    return wrap(longint'(word >> (14 * index)) & 'h3FFF, 14);
  endfunction

  function automatic void rotate(input logic [23:0] phase, output longint cosine, output longint sine);
    longint theta;
    longint angle;
    longint x;
    longint y;
    longint z;
    longint x_next;
    bit flip;
    theta = longint'(phase[23:8]);
    flip = phase[23] ^ phase[22];
    angle = wrap(flip ? theta - 32768 : theta, 16);
    x = 19898;
    y = 0;
    z = wrap(angle * 16, 20);
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = wrap(x - (y >>> i), 18);
        y = wrap(y + (x >>> i), 18);
        z = wrap(z - ANGLE[i], 20);
      end else begin
        x_next = wrap(x + (y >>> i), 18);
        y = wrap(y - (x >>> i), 18);
        z = wrap(z + ANGLE[i], 20);
      end
      x = x_next;
    end
    cosine = clamp(flip ? -x : x, -32767, 32767);
    sine = clamp(flip ? -y : y, -32767, 32767);
  endfunction

  function automatic void vector(input longint sum_i, input longint sum_q, output longint angle, output longint magnitude);
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (sum_i < 0) begin
      x = wrap(-sum_i, 28);
      y = wrap(-sum_q, 28);
      z = wrap(longint'(1) << 19, 20);
    end else begin
      x = wrap(sum_i, 28);
      y = wrap(sum_q, 28);
      z = 0;
    end
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = wrap(x + (y >>> i), 28);
        y = wrap(y - (x >>> i), 28);
        z = wrap(z + ANGLE[i], 20);
      end else begin
        x_next = wrap(x - (y >>> i), 28);
        y = wrap(y + (x >>> i), 28);
        z = wrap(z - ANGLE[i], 20);
      end
      x = x_next;
    end
    angle = z;
    magnitude = x;
  endfunction

  // A register value over time, so that a read can be judged against every
  // value that the hardware may have shown while the read was open.
  class timed;
    longint since [$];
    longint value [$];

    function new(longint first = 0);
      since.push_back(-(longint'(1) << 40));
      value.push_back(first);
    endfunction

    function void set(longint at, longint next);
      if (value[value.size() - 1] == next) return;
      since.push_back(at);
      value.push_back(next);
      while (since.size() > 2 && since[1] < at - 20000) begin
        void'(since.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function longint now();
      return value[value.size() - 1];
    endfunction
  endclass

  // ERROR bit 3 of one channel. Sets come at known cycles, but a clear acts in
  // some cycle of its bus transfer, so after a clear that met a set the bit may
  // be either value until a read shows which. The masks hold bit 0 where the
  // flag may read 0 and bit 1 where it may read 1.
  typedef enum {FLAG_SET, FLAG_MAYBE, FLAG_CLEAR, FLAG_SEEN} flag_kind_t;

  typedef struct {
    flag_kind_t kind;
    longint     at;
    longint     upto;    // last cycle in which a clear may act
    bit         value;   // what a read showed
  } flag_event_t;

  class limit_flag;
    flag_event_t events [$];
    int          base;
    longint      races_kept;
    longint      races_cleared;
    bit          clear_wins;   // deliberate fault: a clear beats a set of its own cycle

    function new();
      races_kept = 0;
      races_cleared = 0;
      clear_wins = 0;
      reset();
    endfunction

    function void reset();
      events.delete();
      base = 1;
    endfunction

    function void add(flag_kind_t kind, longint at, longint upto = 0, bit value = 0);
      flag_event_t one;
      int place;
      one = '{kind: kind, at: at, upto: kind == FLAG_CLEAR ? upto : at, value: value};
      // A clear goes ahead of a set of its own cycle, which then wins.
      place = events.size();
      while (place > 0 && (events[place - 1].at > at || (kind == FLAG_CLEAR && !clear_wins && events[place - 1].at == at))) place--;
      events.insert(place, one);
      fold(at - 4000);
    endfunction

    // Events that ended long ago are folded into the base mask.
    function void fold(longint horizon);
      int count;
      longint last;
      count = 0;
      last = 0;
      while (count < events.size() && events[count].upto < horizon) begin
        if (events[count].upto > last) last = events[count].upto;
        count++;
      end
      if (count < 64) return;
      while (count < events.size() && events[count].at <= last) count++;
      base = mask_at(last);
      for (int i = 0; i < count; i++) void'(events.pop_front());
    endfunction

    function void settle(longint at, bit limited);
      foreach (events[i]) begin
        if (events[i].kind == FLAG_MAYBE && events[i].at == at) begin
          if (limited) events[i].kind = FLAG_SET;
          else events.delete(i);
          return;
        end
      end
    endfunction

    function int mask_at(longint t);
      int mask;
      int i;
      int j;
      bit any_set;
      bit last_set;
      mask = base;
      i = 0;
      while (i < events.size() && events[i].at <= t) begin
        case (events[i].kind)
          FLAG_SET: mask = 2;
          FLAG_MAYBE: mask |= 2;
          FLAG_SEEN: mask = events[i].value ? 2 : 1;
          default: begin
            any_set = 0;
            last_set = 0;
            j = i + 1;
            while (j < events.size() && events[j].at <= events[i].upto && events[j].kind != FLAG_CLEAR) begin
              if (events[j].at <= t && events[j].kind != FLAG_SEEN) begin
                any_set = 1;
                if (events[j].at == events[i].upto && events[j].kind == FLAG_SET && !clear_wins) last_set = 1;
              end
              j++;
            end
            if (t < events[i].upto) return mask | 1 | (any_set ? 2 : 0);
            mask = last_set ? 2 : any_set ? 3 : 1;
            i = j - 1;
          end
        endcase
        i++;
      end
      return mask;
    endfunction

    function int allowed(longint from, longint upto);
      int mask;
      mask = 0;
      for (longint t = from; t <= upto; t++) mask |= mask_at(t);
      return mask;
    endfunction

    // A read that fell wholly after a clear in doubt shows how the clear went.
    function void seen(longint from, longint upto, bit value);
      foreach (events[i]) if (events[i].upto >= from && events[i].at <= upto) return;
      if (mask_at(from) != 3 || mask_at(upto) != 3) return;
      foreach (events[i]) begin
        if (events[i].kind == FLAG_MAYBE && events[i].at < from) return;
      end
      if (value) races_kept++;
      else races_cleared++;
      add(FLAG_SEEN, from, 0, value);
    endfunction
  endclass

  // STROBE_LATE of one channel. A write acts in some cycle of its bus
  // transfer, so each change is a window of cycles in which the new value is
  // first held, and the strobes that the bench sees narrow it.
  localparam longint OPEN_END = longint'(1) << 40;

  typedef struct {
    int     id;
    longint from;    // first cycle that may hold the new value
    longint upto;    // first cycle that surely holds it
    bit     value;
  } bit_change_t;

  class late_bit;
    bit_change_t changes [$];
    bit          first;   // the value before the first change
    int          next_id;

    function new();
      next_id = 0;
      reset();
    endfunction

    function void reset();
      changes.delete();
      first = 0;
    endfunction

    function bit last();
      return changes.size() > 0 ? changes[changes.size() - 1].value : first;
    endfunction

    function int find(int id);
      foreach (changes[i]) if (changes[i].id == id) return i;
      return -1;
    endfunction

    // A write taken in cycle 'at' opens a change, unless it keeps the value.
    function int start(longint at, bit value);
      if (value == last()) return -1;
      while (changes.size() > 16 && changes[0].upto < at - 4000) begin
        first = changes[0].value;
        void'(changes.pop_front());
      end
      next_id++;
      changes.push_back('{id: next_id, from: at, upto: OPEN_END, value: value});
      return next_id;
    endfunction

    // The write has ended, so it acted by cycle 'upto' at the latest.
    function void written(bit value, longint from, longint upto);
      int place;
      place = changes.size() - 1;
      if (place >= 0 && changes[place].upto == OPEN_END && changes[place].value == value) begin
        if (changes[place].from < from) changes[place].from = from;
        changes[place].upto = upto;
      end else if (value != last()) begin
        next_id++;
        changes.push_back('{id: next_id, from: from, upto: upto, value: value});
      end
    endfunction

    // A core reset holds the bit at 0 from cycle 'at' on. The changes before
    // it are kept, because the strobes of earlier cycles are judged after the
    // model has taken the reset.
    function void clear(longint at);
      next_id++;
      changes.push_back('{id: next_id, from: at, upto: at, value: 0});
    endfunction

    // A write that ended with ERROR changed nothing.
    function void drop(int id);
      int place;
      place = find(id);
      if (place >= 0) changes.delete(place);
    endfunction

    // Bit 0 set where the bit may be 0 in cycle t, bit 1 where it may be 1.
    function int mask_at(longint t);
      bit known;
      int mask;
      known = first;
      foreach (changes[i]) if (changes[i].upto <= t) known = changes[i].value;
      mask = known ? 2 : 1;
      foreach (changes[i]) if (changes[i].from <= t && changes[i].upto > t) mask |= changes[i].value ? 2 : 1;
      return mask;
    endfunction

    // The bench has seen the bit in cycle t, which places the one change open there.
    function void seen(longint t, bit value);
      int open;
      open = -1;
      foreach (changes[i]) begin
        if (changes[i].from <= t && changes[i].upto > t) begin
          if (open >= 0) return;
          open = i;
        end
      end
      if (open < 0) return;
      if (value == changes[open].value) changes[open].upto = t;
      else changes[open].from = t + 1;
    endfunction

    function bit window(int id, output longint from, output longint upto);
      int place;
      place = find(id);
      from = 0;
      upto = 0;
      if (place < 0) return 0;
      from = changes[place].from;
      upto = changes[place].upto;
      return 1;
    endfunction
  endclass

  // Outcome of one core cycle at a channel's ADC port.
  typedef struct {
    bit     processed;   // a locked bunch period, which gives a kick
    bit     failed;      // the cycle showed an error
    int     slot;
    bit     valid;
    longint kick;
    int     doubt;       // index of a write in flight that may reach the bunch, else -1
    longint new_kick;    // the kick if that write reaches it
  } bunch_t;

  // A setting written under traffic. The bench fills in the transfer's times.
  typedef struct {
    int          address;
    logic [31:0] data;
    longint      first_at;    // first ADC edge judged after the write was announced
    longint      taken_at;
    longint      done_at;
    bit          done;
    bit [3:0]    switched;    // channel k has shown the new value
    bit          timed;       // taken while clk_fabric was locked to clk_core
    longint      seen_old;
    longint      seen_new;
    longint      seen_same;
  } live_write_t;

  // What one bunch leaves behind besides its kick.
  typedef struct {
    int          slot;
    longint      kick;
    bit          valid;
    logic [63:0] row;
    logic [63:0] row_other;   // from the other candidate of the phasor row
    bit          two_rows;
    bit          report;
    longint      report_i;
    longint      report_q;
    bit          report_unsure;
    bit          fir_saturated;
    bit          kick_saturated;
    longint      kick16;
    longint      limit;
    bit          limited;
    bit          excited;
  } outcome_t;

  class core_model;

    // CHANNEL REGISTERS
    longint     turn_length [4];
    longint     ph_shift [4];
    longint     exc_amp [4];
    longint     kick_limit [4];
    longint     dac_ctrl [4];
    late_bit    strobe_late [4];
    longint coef [4][FIR_TAPS];
    longint     mem_addr [4];
    logic [63:0] mem_word [4];
    logic [63:0] mem_other [4];   // the row on the other side of a write-back in flight
    longint      mem_time [4];

    // CHANNEL MEMORIES
    logic [63:0] history [4][SLOTS];
    logic [63:0] phasor [4][SLOTS];
    logic [63:0] phasor_other [4][SLOTS];   // the row if a write in doubt went the other way
    bit          phasor_two [4][SLOTS];
    longint      written_at [4][2][SLOTS];
    logic [63:0] written_over [4][2][SLOTS];

    // INPUT STAGE
    bit     ready [4];
    bit     locked [4];
    longint blank_end [4];
    int     since_bunch [4];
    int     slot [4];
    int     turns_since_lock [4];
    longint     error_bits [4];
    limit_flag  limited_flag [4];

    // OSCILLATOR
    logic [23:0] freq [4];
    logic [23:0] phase_now [4];
    logic [23:0] phase_next [4];
    longint      cosine [4];
    longint      sine [4];
    int          markers [4];

    // CONFIGURATION
    logic [15:0] entry [2][SLOTS];

    // TRACKER
    longint      sum_i [4];
    longint      sum_q [4];
    int          count [4];
    longint          trk_ctrl;
    longint      trk_kp;
    longint      trk_ki;
    longint      trk_mag_min;
    logic [23:0] ch_freq [4];
    logic [15:0] trk_target [4];
    longint      integ [4];
    logic [23:0] freq_reg [4];
    longint          trk_status;
    longint          status_known;   // bits whose hold flag is not judged
    longint          log_ctrl;
    longint          log_ptr [2];
    logic [23:0] log_even [2][512];
    logic [23:0] log_odd [2][512];
    logic [23:0] log_odd_other [2][512];
    longint      log_time [2][512];
    longint      freq_time [4];
    logic [23:0] freq_before [4];
    longint          turns [4];
    longint      engine_runs;
    longint      engine_holds;
    longint      engine_updates;
    longint      angles_near_half_turn [2];
    longint      integ_limits [2];   // updates that met the upper and the lower limit

    // LAST UPDATE OF EACH CHANNEL
    // A target written while the engine works on the channel may be taken or not,
    // so the word and integrator of the new target are kept beside the model's own.
    bit          engine_updated [4];
    longint      engine_angle [4];
    longint      engine_integ [4];
    bit          other_valid [4];
    logic [23:0] other_freq [4];
    longint      other_integ [4];

    // TIMED VIEWS
    timed freq_seen [4];
    timed integ_seen [4];
    timed status_seen;
    timed log_ptr_seen [2];
    timed turns_seen [4];
    timed channel_status_seen [4];
    timed error_seen [4];
    timed phase_seen [4];

    // ACTIVITY
    longint witness_reports;
    longint kicks_valid;
    longint fir_saturated;
    longint kicks_saturated;
    longint kicks_limited [2];        // limited to +L and to -L
    longint limited_at_extreme [2];   // limited from -32768 and from +32767
    longint passed_at_extreme [2];    // left at -32768 and +32767 by a limit that does not bind
    longint limited_excited;
    longint limited_under [longint];  // limited kicks by the limit that acted on them
    int     limit_fault;              // deliberate fault: 1 limits at L + 1, 2 shows the flag in bit 2, 3 and 4 set it a cycle early or late, 5 lets a clear win
    longint flag_delay;
    longint last_limited_at [4];
    longint last_valid_at [4];
    longint last_bunch_at [4];
    longint last_closing_at [4];

    // WRITES UNDER TRAFFIC
    live_write_t live [$];
    outcome_t    held_old [longint];   // key: ADC edge * 4 + channel
    outcome_t    held_new [longint];
    string       faults [$];           // stimulus that leaves an outcome the bench cannot judge

    function new();
      for (int k = 0; k < 4; k++) begin
        freq_seen[k] = new(0);
        integ_seen[k] = new(0);
        turns_seen[k] = new(0);
        channel_status_seen[k] = new(0);
        error_seen[k] = new(0);
        phase_seen[k] = new(0);
        limited_flag[k] = new();
        strobe_late[k] = new();
      end
      status_seen = new(0);
      for (int b = 0; b < 2; b++) log_ptr_seen[b] = new(0);
      witness_reports = 0;
      kicks_valid = 0;
      fir_saturated = 0;
      kicks_saturated = 0;
      for (int i = 0; i < 2; i++) begin
        kicks_limited[i] = 0;
        limited_at_extreme[i] = 0;
        passed_at_extreme[i] = 0;
      end
      limited_excited = 0;
      limit_fault = 0;
      flag_delay = FLAG_DELAY;
      engine_runs = 0;
      engine_holds = 0;
      engine_updates = 0;
      angles_near_half_turn[0] = 0;
      angles_near_half_turn[1] = 0;
      integ_limits[0] = 0;
      integ_limits[1] = 0;
      reset(0);
    endfunction

    function void set_fault(int fault);
      limit_fault = fault;
      if (fault == 3) flag_delay = FLAG_DELAY - 1;
      if (fault == 4) flag_delay = FLAG_DELAY + 1;
      for (int k = 0; k < 4; k++) limited_flag[k].clear_wins = fault == 5;
    endfunction

    // RESET
    // The registers take the reset on edge 'at', so the ADC sample of that
    // edge is already lost.
    function void reset(longint at);
      for (int k = 0; k < 4; k++) begin
        turn_length[k] = 1024;
        ph_shift[k] = 4;
        exc_amp[k] = 0;
        kick_limit[k] = LIMIT_RESET;
        limited_flag[k].reset();
        dac_ctrl[k] = 0;
        strobe_late[k].clear(at + 1);
        for (int j = 0; j < FIR_TAPS; j++) coef[k][j] = 0;
        mem_addr[k] = 0;
        mem_word[k] = 0;
        mem_other[k] = 0;
        mem_time[k] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          history[k][s] = 0;
          phasor[k][s] = 0;
          phasor_other[k][s] = 0;
          phasor_two[k][s] = 0;
          written_at[k][0][s] = -(longint'(1) << 40);
          written_at[k][1][s] = -(longint'(1) << 40);
          written_over[k][0][s] = 0;
          written_over[k][1][s] = 0;
        end
        ready[k] = 0;
        locked[k] = 0;
        blank_end[k] = 0;
        since_bunch[k] = 0;
        slot[k] = 0;
        turns_since_lock[k] = 0;
        error_bits[k] = 0;
        freq[k] = 0;
        phase_now[k] = 0;
        phase_next[k] = 0;
        rotate(0, cosine[k], sine[k]);
        markers[k] = 0;
        last_valid_at[k] = -(longint'(1) << 40);
        last_bunch_at[k] = -(longint'(1) << 40);
        last_closing_at[k] = -(longint'(1) << 40);
        last_limited_at[k] = -(longint'(1) << 40);
        sum_i[k] = 0;
        sum_q[k] = 0;
        count[k] = 0;
        ch_freq[k] = 0;
        trk_target[k] = 0;
        integ[k] = 0;
        freq_reg[k] = 0;
        freq_time[k] = -(longint'(1) << 40);
        freq_before[k] = 0;
        turns[k] = 0;
        engine_updated[k] = 0;
        engine_angle[k] = 0;
        engine_integ[k] = 0;
        other_valid[k] = 0;
        other_freq[k] = 0;
        other_integ[k] = 0;
        freq_seen[k].set(at, 0);
        integ_seen[k].set(at, 0);
        turns_seen[k].set(at, 0);
        error_seen[k].set(at, 0);
        phase_seen[k].set(at, 0);
        channel_status_seen[k].set(at, longint'(k) << 2);
      end
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < SLOTS; s++) entry[b][s] = 0;
        for (int r = 0; r < 512; r++) begin
          log_even[b][r] = 0;
          log_odd[b][r] = 0;
          log_odd_other[b][r] = 0;
          log_time[b][r] = -(longint'(1) << 40);
        end
        log_ptr[b] = 0;
        log_ptr_seen[b].set(at, 0);
      end
      held_old.delete();
      held_new.delete();
      trk_ctrl = 0;
      trk_kp = 0;
      trk_ki = 0;
      trk_mag_min = 0;
      trk_status = 0;
      status_known = 'hF;
      log_ctrl = 0;
      status_seen.set(at, 0);
    endfunction

    function void set_ready(int k, longint at);
      ready[k] = 1;
      note_channel_status(k, at);
    endfunction

    function void note_channel_status(int k, longint at);
      channel_status_seen[k].set(at, (longint'(turns_since_lock[k]) << 4) | (longint'(k) << 2) | (longint'(locked[k]) << 1) | longint'(ready[k]));
    endfunction

    // INPUT STAGE
    function void fail(int k, longint at, int bits);
      error_bits[k] |= longint'(bits);
      error_seen[k].set(at, error_bits[k]);
      locked[k] = 0;
      blank_end[k] = at + BLANK_CYCLES;
      note_channel_status(k, at);
    endfunction

    function bunch_t step(int k, longint at, bit phase, bit valid, bit turn, longint data);
      bunch_t result;
      int next_slot;
      result = '{default: 0};
      if (!ready[k]) return result;
      if (!locked[k]) begin
        if (phase && turn && at > blank_end[k]) begin
          locked[k] = 1;
          slot[k] = 0;
          since_bunch[k] = 0;
          turns_since_lock[k] = 0;
          note_channel_status(k, at);
          start_turn(k, at);
          result = process(k, at, valid, data);
        end
        return result;
      end
      since_bunch[k]++;
      if (since_bunch[k] < 3) begin
        if (phase) begin
          fail(k, at, 1);
          result.failed = 1;
        end
        return result;
      end
      since_bunch[k] = 0;
      next_slot = longint'(slot[k]) + 1 >= turn_length[k] ? 0 : slot[k] + 1;
      if (!phase) begin
        fail(k, at, 1);
        result.failed = 1;
      end else if (turn && next_slot != 0) begin
        fail(k, at, 2);
        result.failed = 1;
      end else if (!turn && next_slot == 0) begin
        fail(k, at, 4);
        result.failed = 1;
      end else begin
        slot[k] = next_slot;
        if (next_slot == 0) begin
          if (turns_since_lock[k] < 4) turns_since_lock[k]++;
          note_channel_status(k, at);
          start_turn(k, at);
        end
        result = process(k, at, valid, data);
      end
      return result;
    endfunction

    // OSCILLATOR AND CLOSING
    function void start_turn(int k, longint at);
      phase_now[k] = phase_next[k];
      phase_next[k] = phase_now[k] + freq[k];
      rotate(phase_now[k], cosine[k], sine[k]);
      phase_seen[k].set(at, longint'(phase_now[k][23:8]));
      markers[k]++;
      last_closing_at[k] = at;
      engine(k, at);
    endfunction

    function void load_freq(int k, logic [23:0] value, longint at);
      if (freq_reg[k] != value) begin
        freq_before[k] = freq_reg[k];
        freq_time[k] = at;
        if (k % 2 == 1) begin
          int b;
          int row;
          b = k / 2;
          row = int'((log_ptr[b] + 511) % 512);
          if (at - log_time[b][row] <= ENGINE_SLACK) log_odd_other[b][row] = value;
        end
      end
      freq_reg[k] = value;
      freq[k] = value;
      freq_seen[k].set(at, longint'(value));
    endfunction

    // TUNE TRACKER
    function void engine(int k, longint at);
      longint closed_i;
      longint closed_q;
      int closed_count;
      longint angle;
      longint magnitude;
      longint error;
      longint integ_next;
      longint word;
      bit hold;
      closed_i = sum_i[k];
      closed_q = sum_q[k];
      closed_count = count[k];
      sum_i[k] = 0;
      sum_q[k] = 0;
      count[k] = 0;
      turns[k] = (turns[k] + 1) & 'hFFFF;
      turns_seen[k].set(at, turns[k]);
      engine_runs++;
      engine_updated[k] = 0;
      other_valid[k] = 0;
      if (trk_ctrl[k]) begin
        hold = 0;
        if (closed_count == 0) begin
          hold = 1;
        end else begin
          vector(closed_i, closed_q, angle, magnitude);
          if (angle >= (longint'(1) << 19) - (longint'(1) << 15)) angles_near_half_turn[0]++;
          if (angle < -(longint'(1) << 19) + (longint'(1) << 15)) angles_near_half_turn[1]++;
          if ((magnitude >>> 10) < trk_mag_min) hold = 1;
        end
        if (hold) begin
          trk_status |= 1 << k;
          engine_holds++;
        end else begin
          error = wrap(angle - longint'(trk_target[k]) * 16, 20);
          integ_next = clamp(integ[k] + error * trk_ki, -(longint'(1) << 31), (longint'(1) << 31) - 1);
          word = longint'(ch_freq[k]) + ((error * trk_kp) >>> 8) + (integ_next >>> 8);
          if (integ[k] + error * trk_ki > (longint'(1) << 31) - 1) integ_limits[0]++;
          if (integ[k] + error * trk_ki < -(longint'(1) << 31)) integ_limits[1]++;
          engine_updated[k] = 1;
          engine_angle[k] = angle;
          engine_integ[k] = integ[k];
          integ[k] = integ_next;
          integ_seen[k].set(at, integ_next & 64'hFFFFFFFF);
          load_freq(k, word[23:0], at);
          trk_status &= ~(1 << k);
          engine_updates++;
        end
        status_seen.set(at, trk_status);
      end
      if (k % 2 == 0 && !log_ctrl[k / 2]) write_log(k / 2, at);
    endfunction

    function void write_log(int b, longint at);
      int row;
      row = int'(log_ptr[b]);
      log_even[b][row] = freq_reg[2 * b];
      log_odd[b][row] = freq_reg[2 * b + 1];
      log_odd_other[b][row] = at - freq_time[2 * b + 1] <= ENGINE_SLACK ? freq_before[2 * b + 1] : freq_reg[2 * b + 1];
      log_time[b][row] = at;
      log_ptr[b] = (longint'(row) + 1) % 512;
      log_ptr_seen[b].set(at, log_ptr[b]);
    endfunction

    // The update that the last closing of channel k gives with the target it has now.
    function void target_changed(int k);
      longint error;
      longint integ_next;
      longint word;
      if (!engine_updated[k]) return;
      error = wrap(engine_angle[k] - longint'(trk_target[k]) * 16, 20);
      integ_next = clamp(engine_integ[k] + error * trk_ki, -(longint'(1) << 31), (longint'(1) << 31) - 1);
      word = longint'(ch_freq[k]) + ((error * trk_kp) >>> 8) + (integ_next >>> 8);
      other_freq[k] = word[23:0];
      other_integ[k] = integ_next;
      other_valid[k] = 1;
    endfunction

    function void take_other(int k, longint at);
      integ[k] = other_integ[k];
      integ_seen[k].set(at, other_integ[k] & 64'hFFFFFFFF);
      load_freq(k, other_freq[k], at);
      other_valid[k] = 0;
    endfunction

    // BUNCH ARITHMETIC
    function outcome_t evaluate(int k, int s, bit valid, longint taps [FIR_TAPS], longint coefs [FIR_TAPS],
                                logic [15:0] config_entry, longint amplitude, longint shift, longint limit);
      outcome_t result;
      longint gain;
      bit excite;
      longint fir_sum;
      longint fir_out;
      longint excitation;
      longint total;
      longint mix_i;
      longint mix_q;
      logic [63:0] rows [2];
      longint report_i [2];
      longint report_q [2];
      int count;
      result = '{default: 0};
      result.slot = s;
      gain = wrap(longint'(config_entry[13:0]), 14);
      excite = config_entry[15] & config_entry[14];
      fir_sum = 0;
      for (int j = 0; j < FIR_TAPS; j++) fir_sum += coefs[j] * taps[j];
      fir_out = sat16(fir_sum >>> 14);
      excitation = (amplitude * sine[k]) >>> 15;
      total = ((fir_out * gain) >>> 10) + (excite ? excitation : 0);
      result.valid = valid;
      result.kick16 = valid ? sat16(total) : 0;
      result.kick = clamp(result.kick16, -limit, limit);
      result.limit = limit;
      result.limited = result.kick != result.kick16;
      result.excited = excite;
      result.fir_saturated = valid && fir_out != fir_sum >>> 14;
      result.kick_saturated = valid && result.kick16 != total;
      if (!valid) return result;

      // phasor row and witness report, from each candidate of the row
      mix_i = fir_out * cosine[k];
      mix_q = fir_out * sine[k];
      count = phasor_two[k][s] ? 2 : 1;
      for (int c = 0; c < count; c++) begin
        logic [63:0] base;
        longint average_i;
        longint average_q;
        base = c == 0 ? phasor[k][s] : phasor_other[k][s];
        average_i = wrap(longint'(base[31:0]), 32);
        average_q = wrap(longint'(base[63:32]), 32);
        average_i = wrap(average_i + ((mix_i - average_i) >>> shift), 32);
        average_q = wrap(average_q + ((mix_q - average_q) >>> shift), 32);
        rows[c] = {average_q[31:0], average_i[31:0]};
        report_i[c] = wrap(average_i >>> 16, 16);
        report_q[c] = wrap(average_q >>> 16, 16);
      end
      result.row = rows[0];
      result.row_other = rows[count - 1];
      result.two_rows = rows[count - 1] != rows[0];
      result.report = config_entry[15];
      result.report_i = report_i[0];
      result.report_q = report_q[0];
      result.report_unsure = config_entry[15] && (report_i[count - 1] != report_i[0] || report_q[count - 1] != report_q[0]);
      return result;
    endfunction

    // A limit of 0x8000 or more cannot bind, since no kick is below -32768.
    function longint limit_of(longint value);
      if (limit_fault == 1 && value < LIMIT_RESET) return value + 1;
      return value < LIMIT_RESET ? value : LIMIT_RESET;
    endfunction

    function void count_limit(outcome_t outcome);
      if (!outcome.valid) return;
      if (outcome.kick16 == -32768 || outcome.kick16 == 32767) begin
        if (outcome.limited) limited_at_extreme[outcome.kick16 > 0]++;
        else if (outcome.limit >= LIMIT_RESET) passed_at_extreme[outcome.kick16 > 0]++;
      end
      if (!outcome.limited) return;
      limited_under[outcome.limit]++;
      kicks_limited[outcome.kick < 0]++;
      if (outcome.excited) limited_excited++;
    endfunction

    function bunch_t process(int k, longint at, bit valid, longint data);
      bunch_t result;
      int b;
      int s;
      int doubt;
      longint limit;
      longint taps [FIR_TAPS];
      longint coefs [FIR_TAPS];
      logic [15:0] config_entry;
      longint amplitude;
      longint shift;
      logic [63:0] word;
      outcome_t now;
      outcome_t other;
      b = k / 2;
      s = slot[k];
      word = history[k][s];
      taps[0] = valid ? wrap(data, 14) : 0;
      for (int j = 1; j < FIR_TAPS; j++) taps[j] = j <= turns_since_lock[k] ? field14(word, j - 1) : 0;
      for (int j = 0; j < FIR_TAPS; j++) coefs[j] = coef[k][j];
      config_entry = entry[b][s];
      amplitude = exc_amp[k];
      shift = ph_shift[k];
      limit = limit_of(kick_limit[k]);
      now = evaluate(k, s, valid, taps, coefs, config_entry, amplitude, shift, limit);
      if (now.fir_saturated) fir_saturated++;
      if (now.kick_saturated) kicks_saturated++;
      last_bunch_at[k] = at;
      if (valid) begin
        last_valid_at[k] = at;
        kicks_valid++;
      end
      result = '{default: 0};
      result.processed = 1;
      result.slot = s;
      result.valid = valid;
      result.kick = now.kick;
      result.doubt = -1;

      // history write-back
      word = 0;
      for (int j = 0; j < 4; j++) word |= (64'(taps[j]) & 64'h3FFF) << (14 * j);
      note_write(k, 0, s, at, word);

      doubt = find_live(k, s);
      if (doubt < 0) begin
        if (now.limited) begin
          limited_flag[k].add(FLAG_SET, at + flag_delay);
          last_limited_at[k] = at;
        end
        count_limit(now);
        apply(k, at, now);
        report(k, now);
        return result;
      end

      // A write in flight may or may not reach this bunch. Both outcomes are
      // held until the kick shows which one the bunch took.
      if (live[doubt].address >= ADDR_CONFIG) begin
        config_entry = s % 2 == 0 ? live[doubt].data[15:0] : live[doubt].data[31:16];
      end else begin
        case (((live[doubt].address - ADDR_CHANNEL) % 'h400) / 4)
          REG_EXC_AMP: amplitude = longint'(live[doubt].data[14:0]);
          REG_PH_SHIFT: shift = longint'(live[doubt].data[3:0]);
          REG_KICK_LIMIT: limit = limit_of(longint'(live[doubt].data[15:0]));
          default: coefs[((live[doubt].address - ADDR_CHANNEL) % 'h400) / 4 - REG_COEF] = wrap(longint'(live[doubt].data[15:0]), 16);
        endcase
      end
      other = evaluate(k, s, valid, taps, coefs, config_entry, amplitude, shift, limit);
      if (now.limited || other.limited) begin
        limited_flag[k].add(now.limited == other.limited ? FLAG_SET : FLAG_MAYBE, at + flag_delay);
        last_limited_at[k] = at;
      end
      result.doubt = doubt;
      result.new_kick = other.kick;
      held_old[at * 4 + longint'(k)] = now;
      held_new[at * 4 + longint'(k)] = other;
      if (same_report(now, other)) report(k, now);
      else if (longint'(s) + 4 > turn_length[k])
        faults.push_back($sformatf("channel %0d slot %0d has a witness report in doubt too close to the closing", k, s));
      return result;
    endfunction

    // Whether a write to this address changes the outcome of channel k's bunch at slot s.
    function bit live_reaches(int address, int k, int s);
      int r;
      if (address >= ADDR_CONFIG && address < ADDR_CONFIG + 'h1000)
        return (address - ADDR_CONFIG) / 'h800 == k / 2 && ((address - ADDR_CONFIG) % 'h800) / 4 == s / 2;
      if (address < ADDR_CHANNEL + 'h400 * k || address >= ADDR_CHANNEL + 'h400 * (k + 1)) return 0;
      r = ((address - ADDR_CHANNEL) % 'h400) / 4;
      return r == REG_PH_SHIFT || r == REG_EXC_AMP || r == REG_KICK_LIMIT || (r >= REG_COEF && r < REG_COEF + FIR_TAPS);
    endfunction

    function int find_live(int k, int s);
      int found;
      found = -1;
      foreach (live[i]) begin
        if (live[i].done || !live_reaches(live[i].address, k, s)) continue;
        if (found >= 0) faults.push_back($sformatf("two writes in flight may reach channel %0d slot %0d", k, s));
        found = i;
      end
      return found;
    endfunction

    function bit same_report(outcome_t one, outcome_t other);
      if (one.report != other.report) return 0;
      return !one.report || (one.report_i == other.report_i && one.report_q == other.report_q);
    endfunction

    function void add_row(ref logic [63:0] rows [$], input logic [63:0] row);
      foreach (rows[i]) if (rows[i] == row) return;
      rows.push_back(row);
    endfunction

    function void apply(int k, longint at, outcome_t outcome);
      if (!outcome.valid) return;
      note_write(k, 1, outcome.slot, at, outcome.row);
      phasor_other[k][outcome.slot] = outcome.row_other;
      phasor_two[k][outcome.slot] = outcome.two_rows;
    endfunction

    function void report(int k, outcome_t outcome);
      if (!outcome.valid || !outcome.report) return;
      if (outcome.report_unsure)
        faults.push_back($sformatf("channel %0d slot %0d reports a witness phasor from a row in doubt", k, outcome.slot));
      witness_reports++;
      sum_i[k] = wrap(sum_i[k] + outcome.report_i, 26);
      sum_q[k] = wrap(sum_q[k] + outcome.report_q, 26);
      count[k]++;
    endfunction

    // The bench has seen the kick of a bunch in doubt: 0 the old outcome, 1 the
    // new one, 2 a kick that both give. In the last case the phasor row keeps
    // both candidates, and a witness report that differs cannot be judged.
    function void settle(int k, longint at, int choice);
      longint key;
      outcome_t old_one;
      outcome_t new_one;
      outcome_t kept;
      logic [63:0] rows [$];
      key = at * 4 + longint'(k);
      if (!held_old.exists(key)) return;
      old_one = held_old[key];
      new_one = held_new[key];
      held_old.delete(key);
      held_new.delete(key);
      kept = choice == 1 ? new_one : old_one;
      if (old_one.limited != new_one.limited) begin
        if (choice == 2) faults.push_back($sformatf("the kick of channel %0d slot %0d cannot show whether it was limited", k, kept.slot));
        else limited_flag[k].settle(at + flag_delay, kept.limited);
      end
      count_limit(kept);
      if (choice == 2) begin
        add_row(rows, old_one.row);
        add_row(rows, old_one.row_other);
        add_row(rows, new_one.row);
        add_row(rows, new_one.row_other);
        if (rows.size() > 2) faults.push_back($sformatf("channel %0d slot %0d has more than two phasor rows in doubt", k, kept.slot));
        kept.row = rows[0];
        kept.row_other = rows[rows.size() - 1];
        kept.two_rows = rows.size() > 1;
      end
      apply(k, at, kept);
      if (!same_report(old_one, new_one)) begin
        if (choice == 2)
          faults.push_back($sformatf("the kick of channel %0d slot %0d cannot show whether its witness report took the write", k, kept.slot));
        report(k, kept);
      end
    endfunction

    // The indirect read may meet a write-back in flight, on either side.
    function void note_write(int k, int memory, int s, longint at, logic [63:0] word);
      written_over[k][memory][s] = memory == 0 ? history[k][s] : phasor[k][s];
      written_at[k][memory][s] = at;
      if (memory == 0) history[k][s] = word;
      else phasor[k][s] = word;
      if (mem_addr[k] == ((longint'(memory) << 15) | longint'(s)) && at - mem_time[k] <= CHANNEL_SLACK) mem_other[k] = word;
    endfunction

    // DAC STROBE
    // Whether the bunch of ADC cycle c shows dac_phase in cycle c+10+hold:
    // bit 0 set where it may not, bit 1 where it may. STROBE_LATE held in c+9
    // decides the strobe in c+10, and held in c+10 the strobe in c+11.
    function int strobe_mask(int k, longint c, int hold);
      int held;
      if (hold == 2) return 1;
      held = strobe_late[k].mask_at(c + 9 + longint'(hold));
      if (hold == 1) return held;
      return (held[0] ? 2 : 0) | (held[1] ? 1 : 0);
    endfunction

    function void strobe_seen(int k, longint c, int hold, bit strobe);
      if (hold == 2) return;
      strobe_late[k].seen(c + 9 + longint'(hold), hold == 0 ? !strobe : strobe);
    endfunction

    function int channel_of(int address, int r);
      if (address < ADDR_CHANNEL || address >= ADDR_CHANNEL + 'h1000) return -1;
      if (((address - ADDR_CHANNEL) % 'h400) / 4 != r || address % 4 != 0) return -1;
      return (address - ADDR_CHANNEL) / 'h400;
    endfunction

    // A DAC_CTRL write whose address phase is taken in cycle 'at' may act from then on.
    function int bus_taken(int address, logic [31:0] data, longint at);
      int k;
      k = channel_of(address, REG_DAC_CTRL);
      if (k < 0) return -1;
      return strobe_late[k].start(at, data[0]);
    endfunction

    function void bus_dropped(int address, int change);
      int k;
      k = channel_of(address, REG_DAC_CTRL);
      if (k >= 0 && change >= 0) strobe_late[k].drop(change);
    endfunction

    // REGISTER PORT
    function bit is_core_address(int address);
      return address >= 'h0100;
    endfunction

    function void bus_write(int address, logic [31:0] data, longint from, longint upto);
      int k;
      int r;
      int b;
      int w;
      if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 'h1000) begin
        k = (address - ADDR_CHANNEL) / 'h400;
        r = ((address - ADDR_CHANNEL) % 'h400) / 4;
        case (r)
          REG_ERROR: begin
            error_bits[k] &= ~longint'(data[2:0]);
            error_seen[k].set(upto, error_bits[k]);
            if (data[3]) limited_flag[k].add(FLAG_CLEAR, from, upto);
          end
          REG_KICK_LIMIT: kick_limit[k] = longint'(data[15:0]);
          REG_DAC_CTRL: begin
            dac_ctrl[k] = longint'(data[0]);
            strobe_late[k].written(data[0], from, upto);
          end
          REG_TURN_LENGTH: turn_length[k] = clamp(longint'(data[10:0]), 64, 1024);
          REG_PH_SHIFT: ph_shift[k] = longint'(data[3:0]);
          REG_EXC_AMP: exc_amp[k] = longint'(data[14:0]);
          REG_MEM_ADDR: begin
            int memory;
            int s;
            mem_addr[k] = longint'(data) & 64'h83FF;
            memory = int'(data[15]);
            s = int'(data[9:0]);
            mem_word[k] = memory != 0 ? phasor[k][s] : history[k][s];
            mem_other[k] = written_at[k][memory][s] >= from - CHANNEL_SLACK ? written_over[k][memory][s] : mem_word[k];
            if (memory != 0 && phasor_two[k][s]) mem_other[k] = phasor_other[k][s];
            mem_time[k] = upto;
          end
          default: begin
            if (r >= REG_COEF && r < REG_COEF + FIR_TAPS) coef[k][r - REG_COEF] = wrap(longint'(data[15:0]), 16);
          end
        endcase
      end else if (address >= ADDR_CONFIG && address < ADDR_CONFIG + 'h1000) begin
        b = (address - ADDR_CONFIG) / 'h800;
        w = ((address - ADDR_CONFIG) % 'h800) / 4;
        entry[b][2 * w] = data[15:0];
        entry[b][2 * w + 1] = data[31:16];
      end else begin
        case (address)
          ADDR_TRK_CTRL: begin
            for (int c = 0; c < 4; c++) begin
              if (!data[c]) begin
                integ[c] = 0;
                integ_seen[c].set(upto, 0);
                status_known &= ~(1 << c);
              end
            end
            trk_ctrl = longint'(data[3:0]);
          end
          ADDR_TRK_KP: trk_kp = wrap(longint'(data[15:0]), 16);
          ADDR_TRK_KI: trk_ki = wrap(longint'(data[15:0]), 16);
          ADDR_TRK_MAG_MIN: trk_mag_min = longint'(data[15:0]);
          ADDR_LOG_CTRL: log_ctrl = longint'(data[1:0]);
          default: begin
            if (address >= ADDR_CH_FREQ && address < ADDR_CH_FREQ + 16) begin
              k = (address - ADDR_CH_FREQ) / 4;
              ch_freq[k] = data[23:0];
              if (!trk_ctrl[k]) load_freq(k, data[23:0], upto);
            end else if (address >= ADDR_TRK_TARGET && address < ADDR_TRK_TARGET + 16) begin
              k = (address - ADDR_TRK_TARGET) / 4;
              trk_target[k] = data[15:0];
              if (trk_ctrl[k] && from - last_closing_at[k] <= ENGINE_SLACK) target_changed(k);
            end
          end
        endcase
      end
    endfunction

    // The value that a read of a core-domain address returns now.
    function logic [31:0] bus_value(int address);
      int k;
      int r;
      int b;
      int w;
      if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 'h1000) begin
        k = (address - ADDR_CHANNEL) / 'h400;
        r = ((address - ADDR_CHANNEL) % 'h400) / 4;
        case (r)
          REG_STATUS: return 32'((turns_since_lock[k] << 4) | (k << 2) | (int'(locked[k]) << 1) | int'(ready[k]));
          REG_ERROR: return 32'(error_bits[k]);
          REG_TURN_LENGTH: return 32'(turn_length[k]);
          REG_PH_SHIFT: return 32'(ph_shift[k]);
          REG_EXC_AMP: return 32'(exc_amp[k]);
          REG_KICK_LIMIT: return 32'(kick_limit[k]);
          REG_DAC_CTRL: return 32'(dac_ctrl[k]);
          REG_FREQ_LO: return 32'(freq[k][15:0]);
          REG_FREQ_HI: return 32'(freq[k][23:16]);
          REG_PHASE: return 32'(phase_now[k][23:8]);
          REG_MEM_ADDR: return 32'(mem_addr[k]);
          default: begin
            if (r >= REG_COEF && r < REG_COEF + FIR_TAPS) return 32'(coef[k][r - REG_COEF] & 'hFFFF);
            if (r >= REG_MEM_DATA && r < REG_MEM_DATA + 4) return 32'((mem_word[k] >> (16 * (r - REG_MEM_DATA))) & 'hFFFF);
            return 0;
          end
        endcase
      end
      if (address >= ADDR_CONFIG && address < ADDR_CONFIG + 'h1000) begin
        b = (address - ADDR_CONFIG) / 'h800;
        w = ((address - ADDR_CONFIG) % 'h800) / 4;
        return {entry[b][2 * w + 1], entry[b][2 * w]};
      end
      if (address >= ADDR_LOG && address < ADDR_LOG + 'h2000) begin
        b = (address - ADDR_LOG) / 'h1000;
        w = ((address - ADDR_LOG) % 'h1000) / 8;
        return address % 8 == 0 ? 32'(log_even[b][w]) : 32'(log_odd[b][w]);
      end
      case (address)
        ADDR_TRK_CTRL: return 32'(trk_ctrl);
        ADDR_TRK_KP: return 32'(trk_kp & 'hFFFF);
        ADDR_TRK_KI: return 32'(trk_ki & 'hFFFF);
        ADDR_TRK_MAG_MIN: return 32'(trk_mag_min);
        ADDR_LOG_CTRL: return 32'(log_ctrl);
        ADDR_TRK_STATUS: return 32'(trk_status);
        default: begin
          if (address >= ADDR_CH_FREQ && address < ADDR_CH_FREQ + 16) return 32'(ch_freq[(address - ADDR_CH_FREQ) / 4]);
          if (address >= ADDR_TRK_TARGET && address < ADDR_TRK_TARGET + 16) return 32'(trk_target[(address - ADDR_TRK_TARGET) / 4]);
          if (address >= ADDR_FREQ && address < ADDR_FREQ + 16) return 32'(freq_reg[(address - ADDR_FREQ) / 4]);
          if (address >= ADDR_INTEG && address < ADDR_INTEG + 16) return 32'(integ[(address - ADDR_INTEG) / 4]);
          if (address >= ADDR_LOG_PTR && address < ADDR_LOG_PTR + 8) return 32'(log_ptr[(address - ADDR_LOG_PTR) / 4]);
          if (address >= ADDR_TURNS && address < ADDR_TURNS + 16) return 32'(turns[(address - ADDR_TURNS) / 4]);
          return 0;
        end
      endcase
    endfunction

    // Whether a read of a core-domain address that was open from cycle
    // 'from' to cycle 'upto' may have returned 'seen'.
    function bit bus_read_ok(int address, logic [31:0] seen, longint from, longint upto, output string expected);
      int k;
      int r;
      int b;
      int w;
      longint exact;
      bit have_exact;
      have_exact = 1;
      exact = 0;
      expected = "";
      if (address >= ADDR_CHANNEL && address < ADDR_CHANNEL + 'h1000) begin
        k = (address - ADDR_CHANNEL) / 'h400;
        r = ((address - ADDR_CHANNEL) % 'h400) / 4;
        case (r)
          REG_STATUS: return timed_ok(channel_status_seen[k], seen, from - CHANNEL_SLACK, upto, expected);
          REG_ERROR: return error_ok(k, seen, from, upto, expected);
          REG_TURN_LENGTH: exact = turn_length[k];
          REG_PH_SHIFT: exact = ph_shift[k];
          REG_EXC_AMP: exact = exc_amp[k];
          REG_KICK_LIMIT: exact = kick_limit[k];
          REG_DAC_CTRL: exact = dac_ctrl[k];
          REG_FREQ_LO: return timed_ok(freq_seen[k], seen, from - ENGINE_SLACK, upto, expected, 'hFFFF, 0);
          REG_FREQ_HI: return timed_ok(freq_seen[k], seen, from - ENGINE_SLACK, upto, expected, 'hFF, 16);
          REG_PHASE: return timed_ok(phase_seen[k], seen, from - CHANNEL_SLACK, upto, expected);
          REG_MEM_ADDR: exact = mem_addr[k];
          default: begin
            if (r >= REG_COEF && r < REG_COEF + FIR_TAPS) begin
              exact = coef[k][r - REG_COEF] & 'hFFFF;
            end else if (r >= REG_MEM_DATA && r < REG_MEM_DATA + 4) begin
              longint one;
              longint other;
              one = longint'(mem_word[k] >> (16 * (r - REG_MEM_DATA))) & 'hFFFF;
              other = longint'(mem_other[k] >> (16 * (r - REG_MEM_DATA))) & 'hFFFF;
              expected = one == other ? $sformatf("%0h", one) : $sformatf("%0h or %0h", one, other);
              return seen == 32'(one) || seen == 32'(other);
            end else begin
              exact = 0;
            end
          end
        endcase
      end else if (address >= ADDR_CONFIG && address < ADDR_CONFIG + 'h1000) begin
        b = (address - ADDR_CONFIG) / 'h800;
        w = ((address - ADDR_CONFIG) % 'h800) / 4;
        exact = longint'({entry[b][2 * w + 1], entry[b][2 * w]});
      end else if (address >= ADDR_LOG && address < ADDR_LOG + 'h2000) begin
        b = (address - ADDR_LOG) / 'h1000;
        w = ((address - ADDR_LOG) % 'h1000) / 8;
        if (address % 8 == 0) begin
          exact = longint'(log_even[b][w]);
        end else begin
          expected = log_odd[b][w] == log_odd_other[b][w] ? $sformatf("%0h", log_odd[b][w])
                     : $sformatf("%0h or %0h", log_odd[b][w], log_odd_other[b][w]);
          return seen == 32'(log_odd[b][w]) || seen == 32'(log_odd_other[b][w]);
        end
      end else begin
        case (address)
          ADDR_TRK_CTRL: exact = trk_ctrl;
          ADDR_TRK_KP: exact = trk_kp & 'hFFFF;
          ADDR_TRK_KI: exact = trk_ki & 'hFFFF;
          ADDR_TRK_MAG_MIN: exact = trk_mag_min;
          ADDR_LOG_CTRL: exact = log_ctrl;
          ADDR_TRK_STATUS: return timed_ok(status_seen, seen, from - ENGINE_SLACK, upto, expected, 'hF, 0, status_known);
          default: begin
            if (address >= ADDR_CH_FREQ && address < ADDR_CH_FREQ + 16) begin
              exact = longint'(ch_freq[(address - ADDR_CH_FREQ) / 4]);
            end else if (address >= ADDR_TRK_TARGET && address < ADDR_TRK_TARGET + 16) begin
              exact = longint'(trk_target[(address - ADDR_TRK_TARGET) / 4]);
            end else if (address >= ADDR_FREQ && address < ADDR_FREQ + 16) begin
              return timed_ok(freq_seen[(address - ADDR_FREQ) / 4], seen, from - ENGINE_SLACK, upto, expected);
            end else if (address >= ADDR_INTEG && address < ADDR_INTEG + 16) begin
              return timed_ok(integ_seen[(address - ADDR_INTEG) / 4], seen, from - ENGINE_SLACK, upto, expected);
            end else if (address >= ADDR_LOG_PTR && address < ADDR_LOG_PTR + 8) begin
              return timed_ok(log_ptr_seen[(address - ADDR_LOG_PTR) / 4], seen, from - ENGINE_SLACK, upto, expected);
            end else if (address >= ADDR_TURNS && address < ADDR_TURNS + 16) begin
              return timed_ok(turns_seen[(address - ADDR_TURNS) / 4], seen, from - ENGINE_SLACK, upto, expected);
            end else begin
              exact = 0;
            end
          end
        endcase
      end
      expected = $sformatf("%0h", exact);
      return have_exact && seen == 32'(exact);
    endfunction

    // Bits 2:0 follow the input stage within a few cycles, and bit 3 is
    // judged to the cycle.
    function bit error_ok(int k, logic [31:0] seen, longint from, longint upto, output string expected);
      int flag_bit;
      int mask;
      bit flag;
      logic [31:0] rest;
      bit rest_ok;
      string rest_expected;
      string flag_expected;
      flag_bit = limit_fault == 2 ? 2 : 3;
      flag = seen[flag_bit];
      rest = seen;
      rest[flag_bit] = 0;
      rest_ok = timed_ok(error_seen[k], rest, from - CHANNEL_SLACK, upto, rest_expected);
      mask = limited_flag[k].allowed(from, upto);
      if (mask == 3) flag_expected = "0 or 1";
      else flag_expected = mask == 2 ? "1" : "0";
      expected = $sformatf("%s with bit %0d at %s", rest_expected, flag_bit, flag_expected);
      if (!rest_ok || !mask[flag]) return 0;
      if (mask == 3) limited_flag[k].seen(from, upto, flag);
      return 1;
    endfunction

    // A timed value is shown as (value >> shift) & mask, and bits outside care are not judged.
    function bit timed_ok(timed view, logic [31:0] seen, longint from, longint upto, output string expected,
                          input longint mask = 64'hFFFFFFFF, input int shift = 0, input longint care = 64'hFFFFFFFF);
      bit found;
      longint shown;
      found = 0;
      expected = "";
      for (int i = 0; i < view.value.size(); i++) begin
        if (view.since[i] > upto) break;
        if (i + 1 < view.value.size() && view.since[i + 1] <= from) continue;
        shown = (view.value[i] >> shift) & mask;
        expected = {expected, $sformatf(" %0h", shown)};
        if (((shown ^ longint'(seen)) & care) == 0 && (longint'(seen) & ~mask) == 0) found = 1;
      end
      return found;
    endfunction

  endclass

endpackage
