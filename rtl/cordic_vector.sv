// Vectoring CORDIC angle unit
module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               capture_qq,
  input  logic signed [27:0] pq_re,
  input  logic signed [27:0] pq_im,
  input  logic signed [27:0] pp_re,
  input  logic signed [27:0] qq_re,
  output logic               phase_done,
  output logic               angle_done,
  output logic signed [19:0] angle,
  output logic               pivot_zero
);

  localparam int WIDTH = 18;
  localparam int ANGLE_W = 20;
  localparam int PAIRS = 9;
  localparam logic [16:0] GAIN = 17'd107922;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] NORMALIZE = 3'd1;
  localparam logic [2:0] SCALE = 3'd2;
  localparam logic [2:0] PHASE = 3'd3;
  localparam logic [2:0] PREPARE = 3'd4;
  localparam logic [2:0] ANGLE = 3'd5;
  localparam logic [2:0] FINAL = 3'd6;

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

  // number of significant bits
  function automatic logic [5:0] bit_length(input logic [44:0] value);
    bit_length = 6'd0;
    for (int k = 0; k < 45; k++) begin
      if (value[k]) begin
        bit_length = 6'(k + 1);
      end
    end
  endfunction

  logic [2:0] state;
  logic [PAIRS-1:0] pair_hot;
  logic [PAIRS-1:0] pair_next;
  logic [PAIRS-1:0] hot_x0;
  logic [PAIRS-1:0] hot_y0;
  logic [PAIRS-1:0] hot_x1;
  logic [PAIRS-1:0] hot_y1;
  logic signed [27:0] held_re;
  logic signed [27:0] held_im;
  logic signed [27:0] held_pp;
  logic signed [27:0] held_qq;
  logic signed [5:0] input_shift;
  logic negate;
  logic [WIDTH-1:0] x;
  logic [WIDTH-1:0] y;
  logic [ANGLE_W-1:0] z;

  // step the pair of micro-rotations
  always_comb begin
    case (state)
      SCALE, PREPARE: pair_next = 9'd1;
      PHASE, ANGLE: pair_next = {pair_hot[PAIRS-2:0], 1'b0};
      default: pair_next = pair_hot;
    endcase
  end

  // Keep a copy of the pair for each shifter, because a single register would drive every
  // select input of the four shifters at the start of the micro-rotation loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_hot <= '0;
      hot_x0 <= '0;
      hot_y0 <= '0;
      hot_x1 <= '0;
      hot_y1 <= '0;
    end else begin
      pair_hot <= pair_next;
      hot_x0 <= pair_next;
      hot_y0 <= pair_next;
      hot_x1 <= pair_next;
      hot_y1 <= pair_next;
    end
  end

  // sequence the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= SCALE;
        end
        SCALE: begin
          state <= PHASE;
        end
        PHASE: begin
          if (pair_hot[PAIRS-1]) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= ANGLE;
        end
        ANGLE: begin
          if (pair_hot[PAIRS-1]) begin
            state <= FINAL;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the pass ends from the step that enters them, so that the rotation unit loads
  // its start angle from a register rather than through the decode of the state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_done <= 1'b0;
      angle_done <= 1'b0;
    end else begin
      phase_done <= state == PHASE && pair_hot[PAIRS-1];
      angle_done <= state == ANGLE && pair_hot[PAIRS-1];
    end
  end
  assign angle = z;
  assign pivot_zero = held_re == '0 && held_im == '0;

  // capture pivot entries
  always_ff @(posedge clk) begin
    if (start) begin
      held_re <= pq_re;
      held_im <= pq_im;
      held_pp <= pp_re;
    end
    if (capture_qq) begin
      held_qq <= qq_re;
    end
  end

  // normalize a_pq, half-turn pre-rotation for a negative real part
  logic [26:0] magnitude_re;
  logic [26:0] magnitude_im;
  logic [5:0] input_length;
  logic [4:0] shift_up;
  logic pq_negative;
  logic signed [28:0] turned_re;
  logic signed [28:0] turned_im;
  logic signed [56:0] wide_re;
  logic signed [56:0] wide_im;

  always_comb begin
    magnitude_re = held_re[27] ? ~held_re[26:0] : held_re[26:0];
    magnitude_im = held_im[27] ? ~held_im[26:0] : held_im[26:0];
    input_length = bit_length({18'd0, magnitude_re | magnitude_im});
  end

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      input_shift <= 6'sd15 - $signed(input_length);
      shift_up <= 5'(6'd27 - input_length);
      pq_negative <= held_re[27];
      turned_re <= held_re[27] ? -29'(held_re) : 29'(held_re);
      turned_im <= held_re[27] ? -29'(held_im) : 29'(held_im);
    end
  end

  always_comb begin
    wide_re = 57'(turned_re) <<< shift_up;
    wide_im = 57'(turned_im) <<< shift_up;
  end

  // scale |a_qq - a_pp| by the CORDIC gain, off the pivot's critical chain
  logic signed [28:0] difference;
  logic [27:0] spread;
  logic spread_negative;
  logic [35:0] scaled_hi;
  logic [36:0] scaled_lo;
  logic [44:0] scaled;
  logic [5:0] scaled_length;
  logic [5:0] long_shift;
  logic [14:0] angle_x_long;
  logic [14:0] angle_x_short [3];
  logic [4:0] magnitude_shift;
  logic [2:0] long_case;

  always_ff @(posedge clk) begin
    difference <= 29'(held_qq) - 29'(held_pp);
    spread_negative <= difference[28];
    spread <= difference[28] ? 28'(-difference) : 28'(difference);
    scaled_hi <= spread * GAIN[16:9];
    scaled_lo <= spread * GAIN[8:0];
    scaled <= (45'(scaled_hi) << 9) + 45'(scaled_lo);
    scaled_length <= bit_length(scaled);
    long_shift <= bit_length(scaled) >= 6'd15 ? bit_length(scaled) - 6'd15 : 6'd0;
    angle_x_long <= 15'(scaled >> long_shift);
    for (int k = 0; k < 3; k++) begin
      angle_x_short[k] <= 15'(scaled >> (6'(17 + k) - 6'(input_shift)));
      long_case[k] <= $signed({1'b0, scaled_length}) >= 7'sd32 + 7'(k) - 7'(input_shift);
    end
    if ($signed({1'b0, scaled_length}) - 7'sd32 + 7'(input_shift) < 0) begin
      magnitude_shift <= 5'd0;
    end else if ($signed({1'b0, scaled_length}) - 7'sd32 + 7'(input_shift) > 7'sd31) begin
      magnitude_shift <= 5'd31;
    end else begin
      magnitude_shift <= 5'($signed({1'b0, scaled_length}) - 7'sd32 + 7'(input_shift));
    end
  end

  // bring G*|b - a| and 2*G*|a_pq| to one scale
  logic [1:0] magnitude_index;
  logic [16:0] magnitude;
  logic [14:0] angle_x;
  logic [14:0] angle_y;

  always_comb begin
    magnitude = x[16:0];
    magnitude_index = x[16] ? 2'd2 : (x[15] ? 2'd1 : 2'd0);
    if (long_case[magnitude_index]) begin
      angle_x = angle_x_long;
      angle_y = 15'(magnitude >> magnitude_shift);
    end else begin
      angle_x = angle_x_short[magnitude_index];
      angle_y = 15'(magnitude >> magnitude_index);
    end
  end

  // select the shifts of this pair; its arctangents were registered a cycle ahead
  logic [WIDTH-1:0] shifted_y0;
  logic [WIDTH-1:0] shifted_x0;
  logic round_y0;
  logic round_x0;
  logic [PAIRS-1:0] next_hot;
  logic [ANGLE_W-1:0] atan0;
  logic [ANGLE_W-1:0] atan1;

  always_comb begin
    shifted_y0 = '0;
    shifted_x0 = '0;
    round_y0 = 1'b0;
    round_x0 = 1'b0;
    for (int k = 0; k < PAIRS; k++) begin
      if (hot_y0[k]) begin
        shifted_y0 |= WIDTH'($signed(y) >>> (2 * k));
        if (k > 0) begin
          round_y0 |= y[2 * k - 1];
        end
      end
      if (hot_x0[k]) begin
        shifted_x0 |= WIDTH'($signed(x) >>> (2 * k));
        if (k > 0) begin
          round_x0 |= x[2 * k - 1];
        end
      end
    end
  end

  assign next_hot = (state == SCALE || state == PREPARE) ? 9'd1 : {pair_hot[PAIRS-2:0], 1'b0};

  always_ff @(posedge clk) begin
    atan0 <= '0;
    atan1 <= '0;
    for (int k = 0; k < PAIRS; k++) begin
      if (next_hot[k]) begin
        atan0 <= arctangent(2 * k);
        atan1 <= arctangent(2 * k + 1);
      end
    end
  end

  // micro-rotation 2k, its direction from a copy of the sign of y for each of x, y and z
  logic y_negative_x;
  logic y_negative_y;
  logic y_negative_z;
  logic [WIDTH-1:0] x1;
  logic [WIDTH-1:0] y1;
  logic [ANGLE_W-1:0] z1;

  always_comb begin
    if (!y_negative_x) begin
      x1 = x + shifted_y0 + WIDTH'(round_y0);
    end else begin
      x1 = x + ~shifted_y0 + WIDTH'(!round_y0);
    end
    if (!y_negative_y) begin
      y1 = y + ~shifted_x0 + WIDTH'(!round_x0);
    end else begin
      y1 = y + shifted_x0 + WIDTH'(round_x0);
    end
    z1 = (!y_negative_z != negate) ? z + atan0 : z - atan0;
  end

  // micro-rotation 2k + 1
  logic [WIDTH-1:0] shifted_y1;
  logic [WIDTH-1:0] shifted_x1;
  logic round_y1;
  logic round_x1;
  logic up1;
  logic [WIDTH-1:0] x2;
  logic [WIDTH-1:0] y2;
  logic [ANGLE_W-1:0] z2;

  always_comb begin
    shifted_y1 = '0;
    shifted_x1 = '0;
    round_y1 = 1'b0;
    round_x1 = 1'b0;
    for (int k = 0; k < PAIRS; k++) begin
      if (hot_y1[k]) begin
        shifted_y1 |= WIDTH'($signed(y1) >>> (2 * k + 1));
        round_y1 |= y1[2 * k];
      end
      if (hot_x1[k]) begin
        shifted_x1 |= WIDTH'($signed(x1) >>> (2 * k + 1));
        round_x1 |= x1[2 * k];
      end
    end
    up1 = !y1[WIDTH-1];
    if (up1) begin
      x2 = x1 + shifted_y1 + WIDTH'(round_y1);
      y2 = y1 + ~shifted_x1 + WIDTH'(!round_x1);
    end else begin
      x2 = x1 + ~shifted_y1 + WIDTH'(!round_y1);
      y2 = y1 + shifted_x1 + WIDTH'(round_x1);
    end
    z2 = (up1 != negate) ? z1 + atan1 : z1 - atan1;
  end

  // load, iterate, reload for the angle pass
  logic [WIDTH-1:0] y_next;

  always_comb begin
    case (state)
      SCALE: y_next = wide_im[29:12];
      PHASE, ANGLE: y_next = y2;
      PREPARE: y_next = WIDTH'(angle_y);
      default: y_next = y;
    endcase
  end

  always_ff @(posedge clk) begin
    y <= y_next;
    y_negative_x <= y_next[WIDTH-1];
    y_negative_y <= y_next[WIDTH-1];
    y_negative_z <= y_next[WIDTH-1];
  end

  always_ff @(posedge clk) begin
    case (state)
      SCALE: begin
        x <= wide_re[29:12];
        z <= pq_negative ? 20'h80000 : 20'h00000;
        negate <= 1'b0;
      end
      PHASE, ANGLE: begin
        x <= x2;
        z <= z2;
      end
      PREPARE: begin
        x <= WIDTH'(angle_x);
        z <= '0;
        negate <= spread_negative;
      end
      default: begin
      end
    endcase
  end

endmodule
