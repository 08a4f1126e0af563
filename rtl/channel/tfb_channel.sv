// Transverse-feedback channel partition with the kick path, tune oscillator, phasor memory and registers.
module tfb_channel #(
  parameter int FIR_TAPS = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_turn,
  input  logic        adc_phase,
  output logic [15:0] dac_kick,
  output logic        dac_valid,
  output logic        dac_phase,
  input  logic        cfg_valid,
  input  logic [13:0] cfg_gain,
  input  logic        cfg_excite,
  input  logic        cfg_witness,
  output logic        bunch_valid,
  output logic        bunch_turn,
  output logic [9:0]  bunch_slot,
  output logic        wph_valid,
  output logic        wph_turn,
  output logic [15:0] wph_i,
  output logic [15:0] wph_q,
  input  logic        osc_load,
  input  logic [23:0] osc_freq,
  input  logic        reg_sel,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        chan_ready,
  input  logic [1:0]  chan_id,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  if (FIR_TAPS < 3 || FIR_TAPS > 5) begin : g_check
    $error("FIR_TAPS must lie between 3 and 5");
  end

  // RESET AND TEST
  logic rst_n;

  tfb_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Scan chains are stitched into the netlist by the flow.
  assign scan_out = 4'd0;

  // CLEAR ENGINE
  logic       clearing;
  logic [8:0] clear_row;

  chan_clear u_clear (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clearing   (clearing),
    .clear_row  (clear_row),
    .chan_ready (chan_ready)
  );

  // INPUT STAGE
  logic [10:0] turn_length;
  logic        e1_sample;
  logic [13:0] e1_x;
  logic [2:0]  turns;
  logic        locked;
  logic        read_ahead;
  logic [9:0]  read_slot;
  logic        marker_taken;
  logic [2:0]  error_set;

  chan_input u_input (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .ready        (chan_ready),
    .turn_length  (turn_length),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .adc_turn     (adc_turn),
    .adc_phase    (adc_phase),
    .bunch_valid  (bunch_valid),
    .bunch_turn   (bunch_turn),
    .bunch_slot   (bunch_slot),
    .e1_sample    (e1_sample),
    .e1_x         (e1_x),
    .turns        (turns),
    .locked       (locked),
    .read_ahead   (read_ahead),
    .read_slot    (read_slot),
    .marker_taken (marker_taken),
    .error_set    (error_set)
  );

  // HISTORY MEMORY
  logic        e3_live;
  logic        e3_sample;
  logic [9:0]  e3_slot;
  logic [55:0] e3_word;
  logic        history_request;
  logic        history_grant;
  logic [9:0]  memory_slot;
  logic [55:0] history_even;
  logic [55:0] history_odd;

  chan_history u_history (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clearing         (clearing),
    .clear_row        (clear_row),
    .read_ahead       (read_ahead),
    .read_slot        (read_slot),
    .e3_live          (e3_live),
    .e3_slot          (e3_slot),
    .e3_word          (e3_word),
    .indirect_request (history_request),
    .indirect_slot    (memory_slot),
    .indirect_grant   (history_grant),
    .word_even        (history_even),
    .word_odd         (history_odd)
  );

  // FIR
  logic [FIR_TAPS-1:0][15:0] coef;
  logic                      e4_live;
  logic                      e4_first;
  logic                      e5_live;
  logic                      e5_sample;
  logic                      e5_first;
  logic signed [15:0]        e5_fir;

  chan_fir #(
    .FIR_TAPS (FIR_TAPS)
  ) u_fir (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .e1_live   (bunch_valid),
    .e1_sample (e1_sample),
    .e1_first  (bunch_turn),
    .e1_slot   (bunch_slot),
    .e1_x      (e1_x),
    .turns     (turns),
    .word_even (history_even),
    .word_odd  (history_odd),
    .coef      (coef),
    .e3_live   (e3_live),
    .e3_sample (e3_sample),
    .e3_slot   (e3_slot),
    .e3_word   (e3_word),
    .e4_live   (e4_live),
    .e4_first  (e4_first),
    .e5_live   (e5_live),
    .e5_sample (e5_sample),
    .e5_first  (e5_first),
    .e5_fir    (e5_fir)
  );

  // OSCILLATOR
  logic [14:0]        excite_amplitude;
  logic [23:0]        frequency;
  logic [15:0]        turn_phase;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] excitation;

  chan_oscillator u_oscillator (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .osc_load         (osc_load),
    .osc_freq         (osc_freq),
    .marker_taken     (marker_taken),
    .turn_switch      (e4_live & e4_first),
    .excite_amplitude (excite_amplitude),
    .frequency        (frequency),
    .turn_phase       (turn_phase),
    .cosine           (cosine),
    .sine             (sine),
    .excitation       (excitation)
  );

  // OUTPUT STAGE
  logic e7_sample;
  logic e8_live;
  logic e8_sample;
  logic e8_witness;
  logic [15:0] kick_limit;
  logic        strobe_late;
  logic        limit_set;

  chan_output u_output (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .cfg_valid   (cfg_valid),
    .cfg_gain    (cfg_gain),
    .cfg_excite  (cfg_excite),
    .cfg_witness (cfg_witness),
    .e5_live     (e5_live),
    .e5_sample   (e5_sample),
    .e5_fir      (e5_fir),
    .excitation  (excitation),
    .kick_limit  (kick_limit),
    .strobe_late (strobe_late),
    .dac_kick    (dac_kick),
    .dac_valid   (dac_valid),
    .dac_phase   (dac_phase),
    .e7_sample   (e7_sample),
    .e8_live     (e8_live),
    .e8_sample   (e8_sample),
    .e8_witness  (e8_witness),
    .limit_set   (limit_set)
  );

  // DEMODULATOR AND PHASOR MEMORY
  logic signed [31:0] e6_mix_i;
  logic signed [31:0] e6_mix_q;
  logic [3:0]         phasor_shift;
  logic               phasor_request;
  logic               phasor_grant;
  logic [63:0]        phasor_even;
  logic [63:0]        phasor_odd;

  chan_demod u_demod (
    .clk      (clk_core),
    .e5_fir   (e5_fir),
    .cosine   (cosine),
    .sine     (sine),
    .e6_mix_i (e6_mix_i),
    .e6_mix_q (e6_mix_q)
  );

  chan_phasor u_phasor (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clearing         (clearing),
    .clear_row        (clear_row),
    .e3_sample        (e3_sample),
    .e3_slot          (e3_slot),
    .e5_first         (e5_first),
    .e6_mix_i         (e6_mix_i),
    .e6_mix_q         (e6_mix_q),
    .shift            (phasor_shift),
    .e7_sample        (e7_sample),
    .e8_live          (e8_live),
    .e8_sample        (e8_sample),
    .e8_witness       (e8_witness),
    .indirect_request (phasor_request),
    .indirect_slot    (memory_slot),
    .indirect_grant   (phasor_grant),
    .word_even        (phasor_even),
    .word_odd         (phasor_odd),
    .wph_valid        (wph_valid),
    .wph_turn         (wph_turn),
    .wph_i            (wph_i),
    .wph_q            (wph_q)
  );

  // REGISTERS
  chan_regs #(
    .FIR_TAPS (FIR_TAPS)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_sel          (reg_sel),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .chan_id          (chan_id),
    .ready            (chan_ready),
    .locked           (locked),
    .turns            (turns),
    .error_set        (error_set),
    .limit_set        (limit_set),
    .frequency        (frequency),
    .turn_phase       (turn_phase),
    .history_even     (history_even),
    .history_odd      (history_odd),
    .phasor_even      (phasor_even),
    .phasor_odd       (phasor_odd),
    .history_grant    (history_grant),
    .phasor_grant     (phasor_grant),
    .history_request  (history_request),
    .phasor_request   (phasor_request),
    .memory_slot      (memory_slot),
    .turn_length      (turn_length),
    .phasor_shift     (phasor_shift),
    .excite_amplitude (excite_amplitude),
    .kick_limit       (kick_limit),
    .strobe_late      (strobe_late),
    .coef             (coef)
  );

endmodule
