// Tune tracker engine for all four channels: phase of each closed witness sum, loop filter and new frequency word.
module core_track_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // closed sums
  input  logic [3:0]       pending,
  input  logic [3:0][25:0] closed_si,
  input  logic [3:0][25:0] closed_sq,
  input  logic [3:0]       closed_any,
  output logic [3:0]       take,
  output logic [1:0]       log_write,
  // settings
  input  logic [3:0]       enable,        // TRK_CTRL
  input  logic [15:0]      kp,
  input  logic [15:0]      ki,
  input  logic [15:0]      mag_min,
  input  logic [3:0][15:0] target,
  input  logic [3:0][23:0] base_freq,     // CH_FREQ
  input  logic [3:0][31:0] integ,
  // result
  output logic             update,
  output logic [1:0]       update_chan,
  output logic             update_hold,
  output logic [23:0]      update_freq,
  output logic [31:0]      update_integ
);

  typedef enum logic [2:0] {
    IDLE,
    ROTATE,
    COMPARE,
    MULTIPLY,
    INTEGRATE,
    UPDATE
  } state_t;

  state_t      state;
  logic [1:0]  chan;
  logic [3:0]  step;
  logic [27:0] x;
  logic [27:0] y;
  logic [19:0] z;
  logic [19:0] error;
  logic        hold;
  logic [31:0] integ_next;

  logic        engine_clk;
  logic        start;
  logic [1:0]  take_chan;
  logic [27:0] start_si;
  logic [27:0] start_sq;
  logic        start_negative;
  logic [27:0] x_shift;
  logic [27:0] y_shift;
  logic [19:0] angle;
  logic        below_minimum;
  logic        multiply_load;
  logic        multiply_step;
  logic        multiply_last;
  logic [35:0] product_ki;
  logic [35:0] product_kp;
  logic [36:0] integ_sum;
  logic        integ_overflow;

  // CLOCK GATE
  // The gate also opens while reset is asserted, so that a simulator that
  // starts the reset low still resets the registers behind it at a clock edge.
  tfb_clock_gate u_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || (pending != 4'd0) || !rst_n),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // CHANNEL SELECTION
  // Lowest channel first. Closings of one channel are at least 192 cycles apart and a
  // channel takes 36 cycles, so no channel waits for more than three others.
  assign start     = (state == IDLE) && (pending != 4'd0);
  assign take      = start ? (pending & (~pending + 4'd1)) : 4'd0;
  assign take_chan = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;

  assign start_si       = {{2{closed_si[take_chan][25]}}, closed_si[take_chan]};
  assign start_sq       = {{2{closed_sq[take_chan][25]}}, closed_sq[take_chan]};
  assign start_negative = closed_si[take_chan][25];

  // CORDIC STEP
  assign x_shift = $signed(x) >>> step;
  assign y_shift = $signed(y) >>> step;

  always_comb begin
    case (step)
      4'd0:    angle = 20'd131072;
      4'd1:    angle = 20'd77376;
      4'd2:    angle = 20'd40884;
      4'd3:    angle = 20'd20753;
      4'd4:    angle = 20'd10417;
      4'd5:    angle = 20'd5213;
      4'd6:    angle = 20'd2607;
      4'd7:    angle = 20'd1304;
      4'd8:    angle = 20'd652;
      4'd9:    angle = 20'd326;
      4'd10:   angle = 20'd163;
      4'd11:   angle = 20'd81;
      4'd12:   angle = 20'd41;
      4'd13:   angle = 20'd20;
      4'd14:   angle = 20'd10;
      default: angle = 20'd5;
    endcase
  end

  // MAGNITUDE THRESHOLD
  assign below_minimum = $signed(x[27:10]) < $signed({2'b00, mag_min});

  // LOOP FILTER PRODUCTS
  assign multiply_load = (state == COMPARE);
  assign multiply_step = (state == MULTIPLY);
  assign multiply_last = (step == 4'd15);

  core_serial_multiply u_multiply_ki (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .load         (multiply_load),
    .step         (multiply_step),
    .last         (multiply_last),
    .multiplicand (error),
    .multiplier   (ki),
    .product      (product_ki)
  );

  core_serial_multiply u_multiply_kp (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .load         (multiply_load),
    .step         (multiply_step),
    .last         (multiply_last),
    .multiplicand (error),
    .multiplier   (kp),
    .product      (product_kp)
  );

  assign integ_sum      = {{5{integ[chan][31]}}, integ[chan]} + {product_ki[35], product_ki};
  assign integ_overflow = (integ_sum[36:31] != 6'b000000) && (integ_sum[36:31] != 6'b111111);

  // SEQUENCE
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      chan       <= 2'd0;
      step       <= 4'd0;
      x          <= '0;
      y          <= '0;
      z          <= '0;
      error      <= '0;
      hold       <= 1'b0;
      integ_next <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && enable[take_chan]) begin
            chan <= take_chan;
            step <= 4'd0;
            hold <= !closed_any[take_chan];
            x    <= start_negative ? -start_si : start_si;
            y    <= start_negative ? -start_sq : start_sq;
            z    <= start_negative ? 20'h80000 : 20'h00000;
            if (closed_any[take_chan])
              state <= ROTATE;
            else
              state <= UPDATE;
          end
        end

        ROTATE: begin
          step <= step + 4'd1;
          if (!y[27]) begin
            x <= x + y_shift;
            y <= y - x_shift;
            z <= z + angle;
          end else begin
            x <= x - y_shift;
            y <= y + x_shift;
            z <= z - angle;
          end
          if (step == 4'd15)
            state <= COMPARE;
        end

        COMPARE: begin
          error <= z - {target[chan], 4'd0};
          hold  <= below_minimum;
          if (below_minimum)
            state <= UPDATE;
          else
            state <= MULTIPLY;
        end

        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd15)
            state <= INTEGRATE;
        end

        INTEGRATE: begin
          if (integ_overflow)
            integ_next <= integ_sum[36] ? 32'h8000_0000 : 32'h7fff_ffff;
          else
            integ_next <= integ_sum[31:0];
          state <= UPDATE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESULT
  // The even channel's log row is asked for in the cycle in which its word is loaded, so
  // the row holds the word computed from this sum. A channel with its tracker off is only taken.
  assign log_write[0] = (take[0] && !enable[0]) || (update && chan == 2'd0);
  assign log_write[1] = (take[2] && !enable[2]) || (update && chan == 2'd2);

  assign update       = (state == UPDATE);
  assign update_chan  = chan;
  assign update_hold  = hold;
  assign update_freq  = base_freq[chan] + product_kp[31:8] + integ_next[31:8];
  assign update_integ = integ_next;

endmodule
