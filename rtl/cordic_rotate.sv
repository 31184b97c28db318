// Rotation CORDIC for sin and cos
module cordic_rotate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_start,
  input  logic               angle_start,
  input  logic signed [19:0] angle,
  output logic               ready,
  output logic signed [17:0] cos_theta,
  output logic signed [17:0] w_re,
  output logic signed [17:0] w_im
);

  // Two fraction bits more than the 18-bit coefficients keep the gain of the
  // rounded micro-rotations unbiased at small angles.
  localparam int WIDTH = 20;
  localparam int ANGLE_W = 20;
  localparam int PAIRS = 9;
  localparam int LANES = 3;
  localparam logic [WIDTH-1:0] GAIN_INVERSE = 20'd159188;
  localparam logic [WIDTH-1:0] GAIN_INVERSE_SQUARED = 20'd96667;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PHASE = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] THETA = 3'd3;
  localparam logic [2:0] READY = 3'd4;

  // arctangent of 2^-i in 2^-20 turns
  function automatic logic [ANGLE_W-1:0] arctangent(input int index);
    case (index)
      0: arctangent = 20'd131072;
      1: arctangent = 20'd77376;
      2: arctangent = 20'd40884;
      3: arctangent = 20'd20753;
      4: arctangent = 20'd10417;
      5: arctangent = 20'd5213;
      6: arctangent = 20'd2607;
      7: arctangent = 20'd1304;
      8: arctangent = 20'd652;
      9: arctangent = 20'd326;
      10: arctangent = 20'd163;
      11: arctangent = 20'd81;
      12: arctangent = 20'd41;
      13: arctangent = 20'd20;
      14: arctangent = 20'd10;
      15: arctangent = 20'd5;
      16: arctangent = 20'd3;
      17: arctangent = 20'd1;
      default: arctangent = 20'd0;
    endcase
  endfunction

  logic [2:0] state;
  logic [PAIRS-1:0] pair_hot;
  logic [PAIRS-1:0] pair_next;
  logic [PAIRS-1:0] hot_x0 [LANES];
  logic [PAIRS-1:0] hot_y0 [LANES];
  logic [PAIRS-1:0] hot_x1 [LANES];
  logic [PAIRS-1:0] hot_y1 [LANES];
  logic [WIDTH-1:0] x [LANES];
  logic [WIDTH-1:0] y [LANES];
  logic [ANGLE_W-1:0] z;

  // step the pair of micro-rotations
  always_comb begin
    if (phase_start || angle_start) begin
      pair_next = 9'd1;
    end else if (state == PHASE || state == THETA) begin
      pair_next = {pair_hot[PAIRS-2:0], 1'b0};
    end else begin
      pair_next = pair_hot;
    end
  end

  // Keep a copy of the pair for each shifter, because a single register would drive every
  // select input of the twelve shifters at the start of the micro-rotation loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_hot <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        hot_x0[lane] <= '0;
        hot_y0[lane] <= '0;
        hot_x1[lane] <= '0;
        hot_y1[lane] <= '0;
      end
    end else begin
      pair_hot <= pair_next;
      for (int lane = 0; lane < LANES; lane++) begin
        hot_x0[lane] <= pair_next;
        hot_y0[lane] <= pair_next;
        hot_x1[lane] <= pair_next;
        hot_y1[lane] <= pair_next;
      end
    end
  end

  // sequence the phi and theta passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      if (phase_start) begin
        state <= PHASE;
      end else if (angle_start) begin
        state <= THETA;
      end else begin
        case (state)
          PHASE: begin
            if (pair_hot[PAIRS-1]) begin
              state <= WAIT;
            end
          end
          THETA: begin
            if (pair_hot[PAIRS-1]) begin
              state <= READY;
            end
          end
          READY: begin
            state <= IDLE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // register the arctangents of the pair after the next one
  logic [PAIRS-1:0] ahead_hot;
  logic [ANGLE_W-1:0] atan0;
  logic [ANGLE_W-1:0] atan1;

  assign ahead_hot = {pair_next[PAIRS-2:0], 1'b0};

  always_ff @(posedge clk) begin
    atan0 <= '0;
    atan1 <= '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (ahead_hot[k]) begin
        atan0 <= arctangent(2 * k);
        atan1 <= arctangent(2 * k + 1);
      end
    end
  end

  // Turn the angle one pair ahead of the vectors, so that each pair's directions come from
  // registers. A load turns the start angle by the first pair in adders of its own.
  logic load;
  logic phi_outside;
  logic [ANGLE_W-1:0] start_angle;
  logic start_up0;
  logic start_up1;
  logic [ANGLE_W-1:0] start_z1;
  logic [ANGLE_W-1:0] start_z2;
  logic run_up0;
  logic run_up1;
  logic [ANGLE_W-1:0] z1;
  logic [ANGLE_W-1:0] z2;
  logic next_up0;
  logic next_up1;
  logic [ANGLE_W-1:0] next_z;
  logic up0_x [LANES];
  logic up0_y [LANES];
  logic up1_x [LANES];
  logic up1_y [LANES];

  assign load = phase_start || angle_start;
  assign phi_outside = angle[19] ^ angle[18];

  always_comb begin
    if (phase_start) begin
      start_angle = phi_outside ? {~angle[19], angle[18:0]} : angle;
    end else begin
      start_angle = ANGLE_W'(angle >>> 1);
    end
    start_up0 = !start_angle[ANGLE_W-1];
    start_z1 = start_up0 ? start_angle - arctangent(0) : start_angle + arctangent(0);
    start_up1 = !start_z1[ANGLE_W-1];
    start_z2 = start_up1 ? start_z1 - arctangent(1) : start_z1 + arctangent(1);
    run_up0 = !z[ANGLE_W-1];
    z1 = run_up0 ? z - atan0 : z + atan0;
    run_up1 = !z1[ANGLE_W-1];
    z2 = run_up1 ? z1 - atan1 : z1 + atan1;
    next_up0 = load ? start_up0 : run_up0;
    next_up1 = load ? start_up1 : run_up1;
    next_z = load ? start_z2 : z2;
  end

  always_ff @(posedge clk) begin
    if (load || state == PHASE || state == THETA) begin
      z <= next_z;
      for (int lane = 0; lane < LANES; lane++) begin
        up0_x[lane] <= next_up0;
        up0_y[lane] <= next_up0;
        up1_x[lane] <= next_up1;
        up1_y[lane] <= next_up1;
      end
    end
  end

  // two micro-rotations of the three vectors
  logic [WIDTH-1:0] x1 [LANES];
  logic [WIDTH-1:0] y1 [LANES];
  logic [WIDTH-1:0] x2 [LANES];
  logic [WIDTH-1:0] y2 [LANES];
  logic [WIDTH-1:0] shifted_x [LANES];
  logic [WIDTH-1:0] shifted_y [LANES];
  logic [WIDTH-1:0] shifted_x1 [LANES];
  logic [WIDTH-1:0] shifted_y1 [LANES];
  logic round_x [LANES];
  logic round_y [LANES];
  logic round_x1 [LANES];
  logic round_y1 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shifted_x[lane] = '0;
      shifted_y[lane] = '0;
      round_x[lane] = 1'b0;
      round_y[lane] = 1'b0;
      for (int k = 0; k < PAIRS; k++) begin
        if (hot_x0[lane][k]) begin
          shifted_x[lane] |= WIDTH'($signed(x[lane]) >>> (2 * k));
          if (k > 0) begin
            round_x[lane] |= x[lane][2 * k - 1];
          end
        end
        if (hot_y0[lane][k]) begin
          shifted_y[lane] |= WIDTH'($signed(y[lane]) >>> (2 * k));
          if (k > 0) begin
            round_y[lane] |= y[lane][2 * k - 1];
          end
        end
      end
      if (up0_x[lane]) begin
        x1[lane] = x[lane] + ~shifted_y[lane] + WIDTH'(!round_y[lane]);
      end else begin
        x1[lane] = x[lane] + shifted_y[lane] + WIDTH'(round_y[lane]);
      end
      if (up0_y[lane]) begin
        y1[lane] = y[lane] + shifted_x[lane] + WIDTH'(round_x[lane]);
      end else begin
        y1[lane] = y[lane] + ~shifted_x[lane] + WIDTH'(!round_x[lane]);
      end

      shifted_x1[lane] = '0;
      shifted_y1[lane] = '0;
      round_x1[lane] = 1'b0;
      round_y1[lane] = 1'b0;
      for (int k = 0; k < PAIRS; k++) begin
        if (hot_x1[lane][k]) begin
          shifted_x1[lane] |= WIDTH'($signed(x1[lane]) >>> (2 * k + 1));
          round_x1[lane] |= x1[lane][2 * k];
        end
        if (hot_y1[lane][k]) begin
          shifted_y1[lane] |= WIDTH'($signed(y1[lane]) >>> (2 * k + 1));
          round_y1[lane] |= y1[lane][2 * k];
        end
      end
      if (up1_x[lane]) begin
        x2[lane] = x1[lane] + ~shifted_y1[lane] + WIDTH'(!round_y1[lane]);
      end else begin
        x2[lane] = x1[lane] + shifted_y1[lane] + WIDTH'(round_y1[lane]);
      end
      if (up1_y[lane]) begin
        y2[lane] = y1[lane] + shifted_x1[lane] + WIDTH'(round_x1[lane]);
      end else begin
        y2[lane] = y1[lane] + ~shifted_x1[lane] + WIDTH'(!round_x1[lane]);
      end
    end
  end

  // load phi with half-turn pre-rotation, load theta, iterate
  always_ff @(posedge clk) begin
    if (phase_start) begin
      x[0] <= phi_outside ? -GAIN_INVERSE_SQUARED : GAIN_INVERSE_SQUARED;
      y[0] <= '0;
      x[1] <= '0;
      y[1] <= '0;
      x[2] <= '0;
      y[2] <= '0;
    end else if (angle_start) begin
      x[0] <= GAIN_INVERSE;
      y[0] <= '0;
      x[1] <= x[0];
      y[1] <= '0;
      x[2] <= -y[0];
      y[2] <= '0;
    end else if (state == PHASE || state == THETA) begin
      for (int lane = 0; lane < LANES; lane++) begin
        x[lane] <= x2[lane];
        y[lane] <= y2[lane];
      end
    end
  end

  // round the coefficients to 18 bits
  logic [WIDTH-1:0] rounded_c;
  logic [WIDTH-1:0] rounded_re;
  logic [WIDTH-1:0] rounded_im;

  always_comb begin
    rounded_c = x[0] + WIDTH'(2);
    rounded_re = y[1] + WIDTH'(2);
    rounded_im = y[2] + WIDTH'(2);
  end

  assign ready = state == READY;
  assign cos_theta = rounded_c[19:2];
  assign w_re = rounded_re[19:2];
  assign w_im = rounded_im[19:2];

endmodule
