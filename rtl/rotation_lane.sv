// Complex 2x2 rotation lane
module rotation_lane (
  input  logic               clk,
  input  logic               coefficient_load,
  input  logic               coefficient_identity,
  input  logic signed [17:0] cos_theta,
  input  logic signed [17:0] w_re,
  input  logic signed [17:0] w_im,
  input  logic               load,
  input  logic               load_vector,
  input  logic               load_swap,
  input  logic [1:0]         load_block,
  input  logic               column_q,
  input  logic               keep_pp,
  input  logic               keep_pq,
  input  logic               keep_qq,
  input  logic [63:0]        work0_data,
  input  logic [63:0]        work1_data,
  input  logic [63:0]        vector0_data,
  input  logic [63:0]        vector1_data,
  output logic signed [27:0] result_re,
  output logic signed [27:0] result_im,
  output logic signed [27:0] result_conj_im
);

  localparam logic [1:0] BLOCK_DIAG_P = 2'd1;
  localparam logic [1:0] BLOCK_DIAG_Q = 2'd2;
  localparam logic [1:0] BLOCK_REMAINDER = 2'd3;

  // Hold the pivot's coefficients, one copy for each product, because each coefficient
  // register drives the digit recoding of a whole 28-bit multiplier.
  logic signed [17:0] next_coef_c;
  logic signed [17:0] next_coef_wr;
  logic signed [17:0] next_coef_wi;
  logic signed [17:0] factor [6];

  always_comb begin
    next_coef_c = coefficient_identity ? 18'sd65536 : cos_theta;
    next_coef_wr = coefficient_identity ? 18'sd0 : w_re;
    next_coef_wi = coefficient_identity ? 18'sd0 : w_im;
  end

  always_ff @(posedge clk) begin
    if (coefficient_load) begin
      factor[0] <= next_coef_c;
      factor[1] <= next_coef_wr;
      factor[2] <= next_coef_wi;
      factor[3] <= next_coef_c;
      factor[4] <= next_coef_wr;
      factor[5] <= next_coef_wi;
    end
  end

  // conjugates of the result feed the pivot block
  logic signed [27:0] hold_pp_re;
  logic signed [27:0] hold_pq_re;
  logic signed [27:0] hold_pq_conj_im;
  logic signed [27:0] hold_qq_re;
  logic signed [27:0] hold_qq_conj_im;

  assign result_conj_im = -result_im;

  always_ff @(posedge clk) begin
    if (keep_pp) begin
      hold_pp_re <= result_re;
    end
    if (keep_pq) begin
      hold_pq_re <= result_re;
      hold_pq_conj_im <= result_conj_im;
    end
    if (keep_qq) begin
      hold_qq_re <= result_re;
      hold_qq_conj_im <= result_conj_im;
    end
  end

  // select operands: C takes the real coefficient, W the complex one
  logic [63:0] bank_p;
  logic [63:0] bank_q;
  logic [63:0] bank_c;
  logic [63:0] bank_w;
  logic signed [27:0] next_c_re;
  logic signed [27:0] next_c_im;
  logic signed [27:0] next_w_re;
  logic signed [27:0] next_w_im;

  always_comb begin
    bank_p = load_vector ? vector0_data : work0_data;
    bank_q = load_vector ? vector1_data : work1_data;
    bank_c = load_swap ? bank_q : bank_p;
    bank_w = load_swap ? bank_p : bank_q;
    case (load_block)
      BLOCK_DIAG_P: begin
        next_c_re = hold_pp_re;
        next_c_im = '0;
        next_w_re = result_re;
        next_w_im = result_conj_im;
      end
      BLOCK_DIAG_Q: begin
        next_c_re = result_re;
        next_c_im = result_conj_im;
        next_w_re = hold_pq_re;
        next_w_im = hold_pq_conj_im;
      end
      BLOCK_REMAINDER: begin
        next_c_re = hold_pq_re;
        next_c_im = hold_pq_conj_im;
        next_w_re = hold_qq_re;
        next_w_im = hold_qq_conj_im;
      end
      default: begin
        next_c_re = bank_c[59:32];
        next_c_im = bank_c[27:0];
        next_w_re = bank_w[59:32];
        next_w_im = bank_w[27:0];
      end
    endcase
  end

  // hold the operands, one copy for each product
  logic signed [27:0] operand [6];
  logic [2:0] column_q_stage;

  always_ff @(posedge clk) begin
    if (load) begin
      operand[0] <= next_c_re;
      operand[1] <= next_w_re;
      operand[2] <= next_w_im;
      operand[3] <= next_c_im;
      operand[4] <= next_w_im;
      operand[5] <= next_w_re;
    end
    column_q_stage <= {column_q_stage[1:0], column_q};
  end

  // multiply, first stage: 28 x 9 halves of each 28 x 18 product
  logic signed [36:0] part_hi [6];
  logic signed [36:0] part_lo [6];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      part_hi[k] <= operand[k] * $signed(factor[k][17:9]);
      part_lo[k] <= operand[k] * $signed({1'b0, factor[k][8:0]});
    end
  end

  // multiply, second stage: join the halves
  logic signed [45:0] product [6];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      product[k] <= (46'(part_hi[k]) <<< 9) + 46'(part_lo[k]);
    end
  end

  // Sum, third stage: the sign of w for column p and the minus of w_im * W_re
  // enter as inverted terms with carries, so the coefficients are never negated.
  logic negate_w;
  logic [47:0] sum_re;
  logic [47:0] sum_im;

  always_comb begin
    negate_w = !column_q_stage[2];
    sum_re = 48'(product[0]) + (48'(product[1]) ^ {48{negate_w}}) + 48'(product[2])
           + 48'd32768 + 48'(negate_w);
    sum_im = 48'(product[3]) + (48'(product[4]) ^ {48{negate_w}}) + ~48'(product[5])
           + 48'd32769 + 48'(negate_w);
  end

  always_ff @(posedge clk) begin
    result_re <= sum_re[43:16];
    result_im <= sum_im[43:16];
  end

endmodule
