// Output stage applying the bunch gain and excitation and driving the DAC port registers.
module chan_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_valid,
  input  logic [13:0]        cfg_gain,
  input  logic               cfg_excite,
  input  logic               cfg_witness,
  input  logic               e5_live,
  input  logic               e5_sample,
  input  logic signed [15:0] e5_fir,
  input  logic signed [15:0] excitation,
  input  logic [15:0]        kick_limit,
  input  logic               strobe_late,
  output logic [15:0]        dac_kick,
  output logic               dac_valid,
  output logic               dac_phase,
  output logic               e7_sample,
  output logic               e8_live,
  output logic               e8_sample,
  output logic               e8_witness,
  output logic               limit_set
);

  // CONFIGURATION PORT REGISTERS
  logic        cfg_valid_pin;
  logic [13:0] cfg_gain_pin;
  logic        cfg_excite_pin;
  logic        cfg_witness_pin;
  logic [13:0] held_gain;
  logic        held_excite;
  logic        held_witness;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_pin <= 1'b0;
    end else begin
      cfg_valid_pin <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_gain_pin    <= cfg_gain;
    cfg_excite_pin  <= cfg_excite;
    cfg_witness_pin <= cfg_witness;
  end

  // An entry that arrives one cycle early waits here for the gain stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_excite  <= 1'b0;
      held_witness <= 1'b0;
    end else if (cfg_valid_pin) begin
      held_excite  <= cfg_excite_pin;
      held_witness <= cfg_witness_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_pin) begin
      held_gain <= cfg_gain_pin;
    end
  end

  logic signed [13:0] entry_gain;
  logic               entry_excite;
  logic               entry_witness;

  assign entry_gain    = cfg_valid_pin ? cfg_gain_pin : held_gain;
  assign entry_excite  = cfg_valid_pin ? cfg_excite_pin : held_excite;
  assign entry_witness = cfg_valid_pin ? cfg_witness_pin : held_witness;

  // E6 WAIT FOR THE ENTRY
  logic               e6_live;
  logic               e6_sample;
  logic signed [15:0] e6_fir;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e6_live   <= 1'b0;
      e6_sample <= 1'b0;
    end else begin
      e6_live   <= e5_live;
      e6_sample <= e5_sample;
    end
  end

  always_ff @(posedge clk) begin
    e6_fir <= e5_fir;
  end

  // E7 GAIN PRODUCT
  logic               e7_live;
  logic               e7_excite;
  logic               e7_witness;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] gain_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] e7_scaled;        // gain product without the ten bits that the scaling drops

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e7_live    <= 1'b0;
      e7_sample  <= 1'b0;
      e7_excite  <= 1'b0;
      e7_witness <= 1'b0;
    end else begin
      e7_live    <= e6_live;
      e7_sample  <= e6_sample;
      e7_excite  <= entry_excite & entry_witness;
      e7_witness <= entry_witness;
    end
  end

  assign gain_product = e6_fir * entry_gain;

  always_ff @(posedge clk) begin
    e7_scaled <= gain_product[29:10];
  end

  // E8 EXCITATION AND SATURATION
  logic signed [20:0] kick_sum;
  logic               in_range;
  logic [15:0]        kick_limited;
  logic [15:0]        e8_kick;

  assign kick_sum     = 21'(e7_scaled) + (e7_excite ? 21'(excitation) : 21'sd0);
  assign in_range     = (kick_sum[20:15] == {6{kick_sum[15]}});
  assign kick_limited = in_range ? kick_sum[15:0] : {kick_sum[20], {15{~kick_sum[20]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e8_live    <= 1'b0;
      e8_sample  <= 1'b0;
      e8_witness <= 1'b0;
    end else begin
      e8_live    <= e7_live;
      e8_sample  <= e7_sample;
      e8_witness <= e7_witness;
    end
  end

  always_ff @(posedge clk) begin
    e8_kick <= e7_sample ? kick_limited : 16'd0;
  end

  // E9 KICK LIMIT
  // The limit acts on the kick that enters the DAC port registers, after
  // the saturation. A negative kick k is over the limit L when ~k >= L, a
  // positive one when k > L, so one comparison of the magnitude (less one for
  // a negative kick) with L limits the kick and sets ERROR bit 3. KICK_LIMIT
  // bit 15 turns the limit off.
  logic        kick_negative;
  logic [14:0] kick_magnitude;
  logic        over_limit;
  logic [14:0] lower_set;               // a lower bit of KICK_LIMIT is set
  logic [15:0] limit_kick;
  logic [15:0] e9_kick;

  assign kick_negative  = e8_kick[15];
  assign kick_magnitude = e8_kick[14:0] ^ {15{kick_negative}};
  assign over_limit     = ~kick_limit[15] & ({kick_magnitude, kick_negative} > {kick_limit[14:0], 1'b0});

  // -L flips every bit above the lowest one that is set
  always_comb begin
    lower_set[0] = 1'b0;
    for (int i = 1; i < 15; i++) begin
      lower_set[i] = lower_set[i-1] | kick_limit[i-1];
    end
  end

  assign limit_kick = {kick_negative & (|kick_limit[14:0]), kick_limit[14:0] ^ ({15{kick_negative}} & lower_set)};
  assign e9_kick    = over_limit ? limit_kick : e8_kick;
  assign limit_set  = e8_live & over_limit;

  // E9 DAC PORT REGISTERS
  // A kick is held for the whole bunch period and then falls to zero unless
  // the next bunch replaces it. The port registers clear synchronously, on
  // the edge after the reset has reached the rest of the channel, so that
  // their clear is timed like their data and a DAC never sees a word that
  // the reset tree has cleared only in part.
  logic [1:0] kick_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_kick  <= 16'd0;
      dac_valid <= 1'b0;
      kick_age  <= 2'd2;
    end else if (e8_live) begin
      dac_kick  <= e9_kick;
      dac_valid <= e8_sample;
      kick_age  <= 2'd0;
    end else begin
      if (kick_age == 2'd2) begin
        dac_kick  <= 16'd0;
        dac_valid <= 1'b0;
      end else begin
        kick_age <= kick_age + 2'd1;
      end
    end
  end

  // DAC STROBE
  // The strobe comes in the kick's first cycle (c+10), or with STROBE_LATE
  // in its second (c+11). The kick age is 0 exactly in the cycle after a
  // live bunch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dac_phase <= 1'b0;
    end else begin
      dac_phase <= strobe_late ? (kick_age == 2'd0) : e8_live;
    end
  end

endmodule
