// Projection lane
module proj_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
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
  logic signed [17:0] steer_re;
  logic signed [18:0] steer_sum;
  logic signed [18:0] steer_diff;

  logic signed [27:0] common_low;
  logic signed [26:0] common_high;
  logic signed [27:0] part_re_low;
  logic signed [27:0] part_re_high;
  logic signed [27:0] part_im_low;
  logic signed [27:0] part_im_high;

  logic signed [38:0] proj_re_acc;
  logic signed [38:0] proj_im_acc;
  logic signed [38:0] term_re;
  logic signed [38:0] term_im;

  logic signed [23:0] proj_re;
  logic signed [23:0] proj_im;
  logic signed [23:0] square_operand;
  logic signed [6:0]  square_digit;
  logic signed [30:0] square_part;
  logic [1:0]  part_place;
  logic [2:0]  square_step;
  logic        squaring;
  logic        square_add;
  logic        square_final;
  logic        square_last;

  logic first_stage1;
  logic last_stage1;
  logic final_stage1;
  logic first_stage2;
  logic last_stage2;
  logic final_stage2;
  logic last_stage3;
  logic final_stage3;
  logic sum_clear;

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

  // capture coefficient and phasor
  always_ff @(posedge clk) begin
    coef_sum <= read_data[54:36];
    coef_re <= read_data[35:18];
    coef_im <= read_data[17:0];
    steer_re <= phasor[55:38];
    steer_sum <= phasor[37:19];
    steer_diff <= phasor[18:0];
  end

  // form conj(g) w from three products, split at bit 9 of the coefficient
  assign common_low = steer_re * $signed({1'b0, coef_sum[8:0]});
  assign common_high = steer_re * $signed(coef_sum[18:9]);

  always_ff @(posedge clk) begin
    part_re_low <= common_low - steer_diff * $signed({1'b0, coef_im[8:0]});
    part_re_high <= 28'(common_high) - steer_diff * $signed(coef_im[17:9]);
    part_im_low <= common_low + steer_sum * $signed({1'b0, coef_re[8:0]});
    part_im_high <= 28'(common_high) + steer_sum * $signed(coef_re[17:9]);
  end

  // accumulate the projection over the microphones
  assign term_re = 39'(part_re_low) + (39'(part_re_high) <<< 9);
  assign term_im = 39'(part_im_low) + (39'(part_im_high) <<< 9);

  always_ff @(posedge clk) begin
    if (first_stage2) begin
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
    if (last_stage3) begin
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

  always_ff @(posedge clk) begin
    square_part <= square_operand * square_digit;
    part_place <= square_step[1:0];
  end

  // add the parts into the lane sum
  always_ff @(posedge clk) begin
    if (square_add) begin
      if (sum_clear) begin
        lane_sum <= 50'(square_part) <<< (6 * part_place);
      end else begin
        lane_sum <= lane_sum + (50'(square_part) <<< (6 * part_place));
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
      last_stage3 <= 1'b0;
      final_stage3 <= 1'b0;
      squaring <= 1'b0;
      square_step <= '0;
      square_final <= 1'b0;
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
      last_stage3 <= last_stage2;
      final_stage3 <= final_stage2;
      if (last_stage3) begin
        squaring <= 1'b1;
        square_step <= '0;
        square_final <= final_stage3;
      end else if (squaring) begin
        square_step <= square_step + 3'd1;
        if (square_step == 3'd7) begin
          squaring <= 1'b0;
        end
      end
      square_add <= squaring;
      square_last <= squaring && square_step == 3'd7 && square_final;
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
