// Sixteen-step rotation CORDIC giving the cosine and sine of a phase, one step per cycle.
module chan_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [15:0]        theta,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  localparam logic signed [17:0] X_START = 18'sd19898;   // 32767 over the CORDIC gain
  localparam logic signed [17:0] LIMIT   = 18'sd32767;

  // CLOCK GATE
  logic busy;
  logic finish;
  logic engine_clock;

  // The gate also opens while reset is asserted, so that a simulator that
  // starts the reset low still resets the registers behind it at a clock edge.
  tfb_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | finish | ~rst_n),
    .test_enable (scan_en),
    .gclk        (engine_clock)
  );

  // ANGLE TABLE
  logic [3:0]         step;
  logic signed [19:0] angle;

  always_comb begin
    case (step)
      4'd0:    angle = 20'sd131072;
      4'd1:    angle = 20'sd77376;
      4'd2:    angle = 20'sd40884;
      4'd3:    angle = 20'sd20753;
      4'd4:    angle = 20'sd10417;
      4'd5:    angle = 20'sd5213;
      4'd6:    angle = 20'sd2607;
      4'd7:    angle = 20'sd1304;
      4'd8:    angle = 20'sd652;
      4'd9:    angle = 20'sd326;
      4'd10:   angle = 20'sd163;
      4'd11:   angle = 20'sd81;
      4'd12:   angle = 20'sd41;
      4'd13:   angle = 20'sd20;
      4'd14:   angle = 20'sd10;
      default: angle = 20'sd5;
    endcase
  end

  // ROTATION STEP
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;
  logic               flip;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic signed [19:0] z_next;
  logic               flip_start;
  logic [15:0]        start_angle;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_comb begin
    if (z[19]) begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + angle;
    end else begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - angle;
    end
  end

  // An angle in the left half-plane is turned by half a turn first and the
  // result negated at the end.
  assign flip_start  = theta[15] ^ theta[14];
  assign start_angle = {theta[15] ^ flip_start, theta[14:0]};

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      finish <= 1'b0;
    end else if (start) begin
      busy   <= 1'b1;
      finish <= 1'b0;
    end else begin
      busy   <= busy & (step != 4'd15);
      finish <= busy & (step == 4'd15);
    end
  end

  always_ff @(posedge engine_clock) begin
    if (start) begin
      x    <= X_START;
      y    <= 18'sd0;
      z    <= {start_angle, 4'd0};
      flip <= flip_start;
      step <= 4'd0;
    end else if (busy) begin
      x    <= x_next;
      y    <= y_next;
      z    <= z_next;
      step <= step + 4'd1;
    end
  end

  // RESULT
  logic signed [17:0] x_out;
  logic signed [17:0] y_out;
  logic signed [15:0] x_limited;
  logic signed [15:0] y_limited;

  assign x_out = flip ? -x : x;
  assign y_out = flip ? -y : y;

  always_comb begin
    x_limited = x_out[15:0];
    if (x_out > LIMIT) begin
      x_limited = 16'sd32767;
    end
    if (x_out < -LIMIT) begin
      x_limited = -16'sd32767;
    end
    y_limited = y_out[15:0];
    if (y_out > LIMIT) begin
      y_limited = 16'sd32767;
    end
    if (y_out < -LIMIT) begin
      y_limited = -16'sd32767;
    end
  end

  always_ff @(posedge engine_clock) begin
    if (finish) begin
      cosine <= x_limited;
      sine   <= y_limited;
    end
  end

endmodule
