// Projection lane
module proj_lane #(
  parameter int WORDS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  input  logic        write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [54:0] write_data,
  input  logic        capture_valid,
  input  logic        capture_first,
  input  logic        capture_last,
  input  logic        capture_final,
  input  logic [55:0] phasor,
  output logic [49:0] lane_sum,
  output logic        sum_valid
);

  localparam int PROJ_SHIFT = 13;
  localparam logic signed [23:0] PROJ_MAX = 24'sh7F_FFFF;

  logic [63:0] read_data;

  logic signed [18:0] coef_sum;
  logic signed [17:0] coef_re;
  logic signed [17:0] coef_im;
  logic signed [17:0] steer_re_low;
  logic signed [17:0] steer_re_high;
  logic signed [18:0] steer_sum_low;
  logic signed [18:0] steer_sum_high;
  logic signed [18:0] steer_diff_low;
  logic signed [18:0] steer_diff_high;

  logic signed [27:0] common_low;
  logic signed [26:0] common_high;
  logic signed [27:0] diff_low;
  logic signed [27:0] diff_high;
  logic signed [27:0] sum_low;
  logic signed [27:0] sum_high;

  logic signed [38:0] proj_re_acc;
  logic signed [38:0] proj_im_acc;
  logic signed [38:0] term_re;
  logic signed [38:0] term_im;

  logic signed [23:0] proj_re;
  logic signed [23:0] proj_im;
  logic signed [23:0] square_operand;
  logic signed [6:0]  square_digit;
  logic signed [23:0] square_operand_held;
  logic signed [6:0]  square_digit_held;
  logic [1:0]  square_place;
  logic signed [30:0] square_part;
  logic [1:0]  square_part_place;
  logic signed [49:0] square_placed;
  logic [2:0]  square_step;
  logic        squaring;
  logic        square_held;
  logic        square_held_last;
  logic        square_add;
  logic        square_final;
  logic        square_last;

  logic first_stage1;
  logic last_stage1;
  logic final_stage1;
  logic first_stage2;
  logic last_stage2;
  logic final_stage2;
  logic first_stage3;
  logic last_stage3;
  logic final_stage3;
  logic last_stage4;
  logic final_stage4;
  logic sum_clear;

  // one lane memory of the lane's words
  if (WORDS == 64) begin : g_memory
    rf_64x64 u_memory (
      .clk       (clk),
      .test_mode (test_mode),
      .we        (write_enable),
      .waddr     (write_address),
      .wdata     ({9'd0, write_data}),
      .re        (read_enable),
      .raddr     (read_address),
      .rdata     (read_data)
    );
  end else begin : g_memory
    rf_128x64 u_memory (
      .clk       (clk),
      .test_mode (test_mode),
      .we        (write_enable),
      .waddr     (write_address),
      .wdata     ({9'd0, write_data}),
      .re        (read_enable),
      .raddr     (read_address),
      .rdata     (read_data)
    );
  end

  // capture the coefficients
  always_ff @(posedge clk) begin
    coef_sum <= read_data[54:36];
    coef_re <= read_data[35:18];
    coef_im <= read_data[17:0];
  end

  // Capture each phasor part twice, one copy for each half product, so that no flop drives
  // both multipliers. A single copy loads some twenty gates, and its buffer tree at placement
  // costs the products their margin.
  always_ff @(posedge clk) begin
    steer_re_low <= phasor[55:38];
    steer_re_high <= phasor[55:38];
    steer_sum_low <= phasor[37:19];
    steer_sum_high <= phasor[37:19];
    steer_diff_low <= phasor[18:0];
    steer_diff_high <= phasor[18:0];
  end

  // form the six products of conj(g) w, split at bit 9 of the coefficient
  always_ff @(posedge clk) begin
    common_low <= steer_re_low * $signed({1'b0, coef_sum[8:0]});
    common_high <= steer_re_high * $signed(coef_sum[18:9]);
    diff_low <= steer_diff_low * $signed({1'b0, coef_im[8:0]});
    diff_high <= steer_diff_high * $signed(coef_im[17:9]);
    sum_low <= steer_sum_low * $signed({1'b0, coef_re[8:0]});
    sum_high <= steer_sum_high * $signed(coef_re[17:9]);
  end

  // join the products into the terms of re and im
  always_ff @(posedge clk) begin
    term_re <= 39'(common_low) - 39'(diff_low) + ((39'(common_high) - 39'(diff_high)) <<< 9);
    term_im <= 39'(common_low) + 39'(sum_low) + ((39'(common_high) + 39'(sum_high)) <<< 9);
  end

  // accumulate the projection over the microphones
  always_ff @(posedge clk) begin
    if (first_stage3) begin
      proj_re_acc <= term_re;
      proj_im_acc <= term_im;
    end else begin
      proj_re_acc <= proj_re_acc + term_re;
      proj_im_acc <= proj_im_acc + term_im;
    end
  end

  // truncate and limit the finished projection
  function automatic logic signed [23:0] limit_projection(input logic signed [38:0] value);
    logic signed [25:0] shifted;
    shifted = 26'(value >>> PROJ_SHIFT);
    if (shifted > 26'(PROJ_MAX)) begin
      return PROJ_MAX;
    end else if (shifted < -26'(PROJ_MAX)) begin
      return -PROJ_MAX;
    end else begin
      return shifted[23:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (last_stage4) begin
      proj_re <= limit_projection(proj_re_acc);
      proj_im <= limit_projection(proj_im_acc);
    end
  end

  // square six bits of the operand a cycle, the real part first
  assign square_operand = square_step[2] ? proj_im : proj_re;

  always_comb begin
    case (square_step[1:0])
      2'd0: square_digit = {1'b0, square_operand[5:0]};
      2'd1: square_digit = {1'b0, square_operand[11:6]};
      2'd2: square_digit = {1'b0, square_operand[17:12]};
      default: square_digit = {square_operand[23], square_operand[23:18]};
    endcase
  end

  // hold the operand and digit a cycle ahead
  always_ff @(posedge clk) begin
    square_operand_held <= square_operand;
    square_digit_held <= square_digit;
    square_place <= square_step[1:0];
  end

  // Multiply, and place the part at its digit only in the sum. A shift behind the product
  // would load every product bit four times at the end of the multiplier.
  always_ff @(posedge clk) begin
    square_part <= square_operand_held * square_digit_held;
    square_part_place <= square_place;
  end

  assign square_placed = 50'(square_part) <<< (6 * square_part_place);

  // add the parts into the lane sum
  always_ff @(posedge clk) begin
    if (square_add) begin
      if (sum_clear) begin
        lane_sum <= square_placed;
      end else begin
        lane_sum <= lane_sum + square_placed;
      end
    end
  end

  // step the control flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage1 <= 1'b0;
      last_stage1 <= 1'b0;
      final_stage1 <= 1'b0;
      first_stage2 <= 1'b0;
      last_stage2 <= 1'b0;
      final_stage2 <= 1'b0;
      first_stage3 <= 1'b0;
      last_stage3 <= 1'b0;
      final_stage3 <= 1'b0;
      last_stage4 <= 1'b0;
      final_stage4 <= 1'b0;
      squaring <= 1'b0;
      square_step <= '0;
      square_final <= 1'b0;
      square_held <= 1'b0;
      square_held_last <= 1'b0;
      square_add <= 1'b0;
      square_last <= 1'b0;
      sum_clear <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      first_stage1 <= capture_valid & capture_first;
      last_stage1 <= capture_valid & capture_last;
      final_stage1 <= capture_valid & capture_final;
      first_stage2 <= first_stage1;
      last_stage2 <= last_stage1;
      final_stage2 <= final_stage1;
      first_stage3 <= first_stage2;
      last_stage3 <= last_stage2;
      final_stage3 <= final_stage2;
      last_stage4 <= last_stage3;
      final_stage4 <= final_stage3;
      if (last_stage4) begin
        squaring <= 1'b1;
        square_step <= '0;
        square_final <= final_stage4;
      end else if (squaring) begin
        square_step <= square_step + 3'd1;
        if (square_step == 3'd7) begin
          squaring <= 1'b0;
        end
      end
      square_held <= squaring;
      square_held_last <= squaring && square_step == 3'd7 && square_final;
      square_add <= square_held;
      square_last <= square_held_last;
      if (square_add) begin
        sum_clear <= 1'b0;
      end
      if (square_last) begin
        sum_clear <= 1'b1;
      end
      sum_valid <= square_last;
    end
  end

endmodule
