// Eigenvalue root scaling and lane coefficient writer
module scaling #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [16*28-1:0]   eig_values,
  input  logic [7:0]         nu,
  input  logic               lanes_free,
  output logic               vec_rd_en,
  output logic [7:0]         vec_rd_addr,
  input  logic [63:0]        vec_rd_data,
  output logic [LANES-1:0]   write_enable,
  output logic [$clog2(16 * ((16 + LANES - 1) / LANES))-1:0] write_address,
  output logic [54:0]        write_data,
  output logic [3:0]         exponent,
  output logic               done,
  output logic               busy
);

  localparam int EIGS = (16 + LANES - 1) / LANES;
  localparam int SLOTS = LANES * EIGS;
  localparam int SLOT_W = $clog2(EIGS);
  localparam int FLOOR = 16;

  typedef enum logic [4:0] {
    IDLE,
    MAXIMUM,
    LOAD,
    NORMALIZE,
    LOGARITHM,
    LOG_DONE,
    DIVIDE,
    RESULT,
    WAIT_LANES,
    SLOT_START,
    EXPONENTIAL,
    SHIFT,
    FETCH,
    MULTIPLY,
    ROUND,
    WRITE,
    FINISH
  } state_t;

  state_t      state;
  logic        for_factor;
  logic        zero_slot;
  logic [4:0]  slot;
  logic [1:0]  lane;
  logic [SLOT_W-1:0] local_slot;
  logic [3:0]  mic;
  logic [4:0]  step;

  logic signed [27:0] value;
  logic signed [27:0] top;
  logic        slot_live;

  logic [26:0] engine_x;
  logic signed [25:0] engine_z;
  logic [4:0]  leading;
  logic [4:0]  step_ahead;
  logic [24:0] step_hot;
  logic [26:0] engine_shifted;
  logic [27:0] engine_trial;
  logic [23:0] engine_constant;

  logic [28:0] quotient;
  logic [8:0]  remainder;
  logic [9:0]  remainder_shifted;
  logic [9:0]  divisor;
  logic signed [29:0] delta;
  logic signed [5:0] whole;
  logic [4:0]  drop;

  logic [20:0] factor_bits;
  logic signed [27:0] element_re;
  logic signed [27:0] element_im;
  logic signed [28:0] product_re;
  logic signed [28:0] product_im;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic signed [17:0] coef_re;
  logic signed [17:0] coef_im;
  logic signed [17:0] coef_re_held;
  logic signed [17:0] coef_im_held;

  function automatic logic [23:0] log_table(input logic [4:0] index);
    case (index)
      5'd1: return 24'd9814042;
      5'd2: return 24'd5401057;
      5'd3: return 24'd2850868;
      5'd4: return 24'd1467383;
      5'd5: return 24'd744810;
      5'd6: return 24'd375270;
      5'd7: return 24'd188362;
      5'd8: return 24'd94364;
      5'd9: return 24'd47228;
      5'd10: return 24'd23626;
      5'd11: return 24'd11816;
      5'd12: return 24'd5909;
      5'd13: return 24'd2954;
      5'd14: return 24'd1477;
      5'd15: return 24'd739;
      5'd16: return 24'd369;
      5'd17: return 24'd185;
      5'd18: return 24'd92;
      5'd19: return 24'd46;
      5'd20: return 24'd23;
      5'd21: return 24'd12;
      5'd22: return 24'd6;
      5'd23: return 24'd3;
      5'd24: return 24'd1;
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [17:0] limit_coefficient(input logic signed [28:0] product);
    logic signed [21:0] rounded;
    rounded = 22'((30'(product) + 30'sd128) >>> 8);
    if (rounded > 22'sd131071) begin
      return 18'sd131071;
    end else if (rounded < -22'sd131071) begin
      return -18'sd131071;
    end else begin
      return rounded[17:0];
    end
  endfunction

  // select the eigenvalue of the slot
  assign value = eig_values[28*slot[3:0] +: 28];
  assign slot_live = slot < 5'd16 && value > 28'(FLOOR);

  // Register the constant and a one-hot shift of each step a cycle ahead, so that the step
  // counter drives no part of the datapath. Both engines enter at step 1 and count up.
  assign step_ahead = (state == LOGARITHM || state == EXPONENTIAL) ? step + 5'd1 : 5'd1;

  always_ff @(posedge clk) begin
    engine_constant <= log_table(step_ahead);
    step_hot <= 25'(1) << step_ahead;
  end

  // shift and add datapath of log2 and exp2
  always_comb begin
    engine_shifted = '0;
    for (int k = 1; k < 25; k++) begin
      if (step_hot[k]) begin
        engine_shifted |= engine_x >> k;
      end
    end
  end

  assign engine_trial = {1'b0, engine_x} + {1'b0, engine_shifted};

  // divide by 2 nu and split off the exponent
  assign divisor = {1'b0, nu, 1'b0};
  assign remainder_shifted = {remainder, quotient[28]};
  assign delta = $signed({1'b0, quotient}) - $signed({2'b00, exponent, 24'd0});
  assign whole = 6'(delta >>> 24);

  // multiply the element by the factor one bit a cycle
  assign sum_re = product_re + (factor_bits[0] ? 29'(element_re) : 29'sd0);
  assign sum_im = product_im + (factor_bits[0] ? 29'(element_im) : 29'sd0);
  assign coef_re = limit_coefficient(product_re);
  assign coef_im = limit_coefficient(product_im);

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        top <= '0;
      end
      MAXIMUM: begin
        if (value > top) begin
          top <= value;
        end
      end
      LOAD: begin
        engine_x <= for_factor ? value[26:0] : top[26:0];
        leading <= 5'd26;
      end
      NORMALIZE: begin
        if (!engine_x[26]) begin
          engine_x <= engine_x << 1;
          leading <= leading - 5'd1;
        end
        engine_z <= 26'sd16777216;
      end
      LOGARITHM: begin
        if (!engine_trial[27]) begin
          engine_x <= engine_trial[26:0];
          engine_z <= engine_z - 26'(engine_constant);
        end
      end
      LOG_DONE: begin
        quotient <= {leading, 24'd0} + 29'(engine_z);
        remainder <= '0;
      end
      DIVIDE: begin
        if (remainder_shifted >= divisor) begin
          remainder <= 9'(remainder_shifted - divisor);
          quotient <= {quotient[27:0], 1'b1};
        end else begin
          remainder <= remainder_shifted[8:0];
          quotient <= {quotient[27:0], 1'b0};
        end
      end
      RESULT: begin
        engine_x <= 27'h400_0000;
        engine_z <= 26'(delta[23:0]);
        drop <= 5'(6'sd6 - whole);
      end
      EXPONENTIAL: begin
        if (engine_z >= 26'(engine_constant)) begin
          engine_z <= engine_z - 26'(engine_constant);
          engine_x <= engine_trial[26:0];
        end
      end
      SHIFT: begin
        if (drop != 5'd0) begin
          engine_x <= engine_x >> 1;
          drop <= drop - 5'd1;
        end
      end
      FETCH: begin
        element_re <= vec_rd_data[59:32];
        element_im <= vec_rd_data[27:0];
        factor_bits <= engine_x[20:0];
        product_re <= '0;
        product_im <= '0;
      end
      MULTIPLY: begin
        product_re <= sum_re >>> 1;
        product_im <= sum_im >>> 1;
        factor_bits <= factor_bits >> 1;
      end
      ROUND: begin
        coef_re_held <= coef_re;
        coef_im_held <= coef_im;
      end
      default: begin
      end
    endcase
  end

  // sequence the bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      for_factor <= 1'b0;
      zero_slot <= 1'b0;
      slot <= '0;
      lane <= '0;
      local_slot <= '0;
      mic <= '0;
      step <= '0;
      exponent <= '0;
      done <= 1'b0;
      vec_rd_en <= 1'b0;
      write_enable <= '0;
    end else begin
      done <= 1'b0;
      vec_rd_en <= 1'b0;
      write_enable <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MAXIMUM;
            slot <= '0;
            for_factor <= 1'b0;
          end
        end
        MAXIMUM: begin
          slot <= slot + 5'd1;
          if (slot == 5'd15) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (!for_factor && top <= 28'(FLOOR)) begin
            exponent <= '0;
            state <= WAIT_LANES;
          end else begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (engine_x[26]) begin
            state <= LOGARITHM;
            step <= 5'd1;
          end
        end
        LOGARITHM: begin
          step <= step + 5'd1;
          if (step == 5'd24) begin
            state <= LOG_DONE;
          end
        end
        LOG_DONE: begin
          state <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd28) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          if (for_factor) begin
            state <= EXPONENTIAL;
            step <= 5'd1;
          end else begin
            exponent <= 4'((quotient + 29'h0FF_FFFF) >> 24);
            state <= WAIT_LANES;
          end
        end
        WAIT_LANES: begin
          if (lanes_free) begin
            state <= SLOT_START;
            for_factor <= 1'b1;
            slot <= '0;
            lane <= '0;
            local_slot <= '0;
          end
        end
        SLOT_START: begin
          mic <= '0;
          zero_slot <= !slot_live;
          state <= slot_live ? LOAD : WRITE;
        end
        EXPONENTIAL: begin
          step <= step + 5'd1;
          if (step == 5'd24) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          if (drop == 5'd0) begin
            state <= FETCH;
            step <= '0;
            vec_rd_en <= 1'b1;
          end
        end
        FETCH: begin
          step <= step + 5'd1;
          if (step == 5'd2) begin
            state <= MULTIPLY;
            step <= '0;
          end
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd20) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= WRITE;
        end
        WRITE: begin
          write_enable <= LANES'(1) << lane;
          mic <= mic + 4'd1;
          if (mic != 4'd15) begin
            if (!zero_slot) begin
              state <= FETCH;
              step <= '0;
              vec_rd_en <= 1'b1;
            end
          end else if (slot == 5'(SLOTS - 1)) begin
            state <= FINISH;
          end else begin
            state <= SLOT_START;
            slot <= slot + 5'd1;
            if (local_slot == SLOT_W'(EIGS - 1)) begin
              local_slot <= '0;
              lane <= lane + 2'd1;
            end else begin
              local_slot <= local_slot + SLOT_W'(1);
            end
          end
        end
        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // drive the eigenvector reads and the memory writes
  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      vec_rd_addr <= {slot[3:0], mic};
    end else if (state == WRITE) begin
      vec_rd_addr <= {slot[3:0], mic + 4'd1};
      write_address <= {local_slot, mic};
      write_data <= zero_slot ? 55'd0 : {19'(coef_re_held) + 19'(coef_im_held), coef_re_held, coef_im_held};
    end
  end

  // check the configuration
  always_ff @(posedge clk) begin
    if (rst_n && state == LOAD) begin
      assert (nu != 8'd0) else $error("scaling: nu is zero");
    end
  end

  assign busy = state != IDLE;

endmodule
