// Tune oscillator stepping its phase once per turn and producing the excitation sample.
module chan_oscillator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               osc_load,
  input  logic [23:0]        osc_freq,
  input  logic               marker_taken,
  input  logic               turn_switch,
  input  logic [14:0]        excite_amplitude,
  output logic [23:0]        frequency,
  output logic [15:0]        turn_phase,       // bits 23:8 of the current turn's phase
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic signed [15:0] excitation
);

  // PORT REGISTERS
  logic        load_pin;
  logic [23:0] freq_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pin <= 1'b0;
    end else begin
      load_pin <= osc_load;
    end
  end

  always_ff @(posedge clk) begin
    freq_pin <= osc_freq;
  end

  // FREQUENCY AND PHASE
  // A marker takes the frequency word at the same edge that a load would
  // replace it, so a load in the marker's cycle waits for the next turn.
  logic [23:0] phase_next;              // phase of the next turn
  logic        cordic_start;
  logic        started;                 // low after reset, so rotate(0) is ready for the first turn

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency    <= 24'd0;
      turn_phase   <= 16'd0;
      phase_next   <= 24'd0;
      cordic_start <= 1'b0;
      started      <= 1'b0;
    end else begin
      if (load_pin) begin
        frequency <= freq_pin;
      end
      if (marker_taken) begin
        turn_phase <= phase_next[23:8];
        phase_next <= phase_next + frequency;
      end
      cordic_start <= marker_taken | ~started;
      started      <= 1'b1;
    end
  end

  // CORDIC FOR THE NEXT TURN
  logic signed [15:0] cosine_next;
  logic signed [15:0] sine_next;

  chan_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .theta   (phase_next[23:8]),
    .cosine  (cosine_next),
    .sine    (sine_next)
  );

  // TURN VALUES
  // The switch comes when the slot-0 bunch leaves E4, so the mixers see the
  // new values from that bunch on and the excitation register one cycle later.
  always_ff @(posedge clk) begin
    if (turn_switch) begin
      cosine <= cosine_next;
      sine   <= sine_next;
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] excite_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign excite_product = $signed({1'b0, excite_amplitude}) * sine;

  always_ff @(posedge clk) begin
    excitation <= excite_product[30:15];
  end

endmodule
