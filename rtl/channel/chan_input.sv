// Bunch input stage with the ADC port registers, lock, slot counting and error detection.
module chan_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic [10:0] turn_length,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_turn,
  input  logic        adc_phase,
  output logic        bunch_valid,      // also the E1 live flag
  output logic        bunch_turn,       // also the E1 slot-0 flag
  output logic [9:0]  bunch_slot,       // also the E1 slot
  output logic        e1_sample,
  output logic [13:0] e1_x,
  output logic [2:0]  turns,
  output logic        locked,
  output logic        read_ahead,
  output logic [9:0]  read_slot,
  output logic        marker_taken,
  output logic [2:0]  error_set
);

  localparam logic [5:0] BLANK_CYCLES = 6'd48;
  localparam logic [2:0] TURNS_MAX = 3'd4;

  // PORT REGISTERS
  logic [13:0] e0_data;
  logic        e0_valid;
  logic        e0_turn;
  logic        e0_phase;

  always_ff @(posedge clk) begin
    e0_data <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_turn  <= 1'b0;
      e0_phase <= 1'b0;
    end else begin
      e0_valid <= adc_valid;
      e0_turn  <= adc_turn;
      e0_phase <= adc_phase;
    end
  end

  // LOCK AND ERROR DETECTION
  logic [1:0]  position;                // 0 in the cycle that holds the expected sample
  logic [9:0]  slot;                    // slot of the next expected sample
  logic [5:0]  blank;
  logic        expected;
  logic        slot_zero;
  logic        lock_start;
  logic        phase_error;
  logic        early_marker;
  logic        missing_marker;
  logic        any_error;
  logic        live;
  logic [1:0]  position_next;
  logic [10:0] slot_plus;
  logic [9:0]  slot_next;

  assign expected       = locked & (position == 2'd0);
  assign slot_zero      = (slot == 10'd0);
  assign lock_start     = ~locked & ready & (blank == 6'd0) & e0_phase & e0_turn;
  assign phase_error    = locked & (expected ^ e0_phase);
  assign early_marker   = expected & e0_phase & e0_turn & ~slot_zero;
  assign missing_marker = expected & e0_phase & ~e0_turn & slot_zero;
  assign any_error      = phase_error | early_marker | missing_marker;
  assign live           = lock_start | (expected & ~any_error);
  assign marker_taken   = live & slot_zero;
  assign error_set      = {missing_marker, early_marker, phase_error};

  assign position_next = (position == 2'd2) ? 2'd0 : position + 2'd1;
  assign slot_plus     = {1'b0, slot} + 11'd1;
  assign slot_next     = (slot_plus >= turn_length) ? 10'd0 : slot_plus[9:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked   <= 1'b0;
      position <= 2'd0;
      slot     <= 10'd0;
      blank    <= 6'd0;
      turns    <= 3'd0;
    end else if (any_error) begin
      locked   <= 1'b0;
      position <= 2'd0;
      slot     <= 10'd0;
      blank    <= BLANK_CYCLES;
    end else begin
      if (lock_start) begin
        locked <= 1'b1;
        turns  <= 3'd0;
      end else if (marker_taken && turns != TURNS_MAX) begin
        turns <= turns + 3'd1;
      end

      if (locked || lock_start) begin
        position <= position_next;
      end

      if (live) begin
        slot <= slot_next;
      end

      if (blank != 6'd0) begin
        blank <= blank - 6'd1;
      end
    end
  end

  // The history read of the next sample starts one edge before the sample
  // reaches the port registers, so the read lands at E1.
  assign read_ahead = locked & (position == 2'd2);
  assign read_slot  = slot;

  // BUNCH REPORT AND E1 STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_valid <= 1'b0;
      bunch_turn  <= 1'b0;
      e1_sample   <= 1'b0;
    end else begin
      bunch_valid <= live;
      bunch_turn  <= marker_taken;
      e1_sample   <= live & e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    bunch_slot <= slot;
    e1_x       <= e0_valid ? e0_data : 14'd0;
  end

endmodule
