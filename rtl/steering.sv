// Steering phasor generator
module steering (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               map_start,
  input  logic [7:0]         width,
  input  logic [6:0]         height,
  input  logic signed [15:0] u0,
  input  logic signed [15:0] v0,
  input  logic signed [15:0] du,
  input  logic signed [15:0] dv,
  input  logic [15:0]        wavenumber,
  input  logic [16*32-1:0]   mic_pos,
  input  logic               swap,
  input  logic               advance,
  output logic               next_ready,
  output logic [55:0]        phasor
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;
  localparam logic [1:0] KIND_WAVE = 2'd3;
  localparam int LAST_STEP = 36;

  logic        fill_active;
  logic        filling;
  logic        claimed;
  logic [5:0]  step;
  logic [7:0]  pixel_x;
  logic [6:0]  pixel_y;
  logic signed [23:0] grid_u;
  logic signed [23:0] grid_v;

  logic [4:0]  coordinate;
  logic signed [15:0] mic_coordinate;

  logic signed [16:0] operand_a;
  logic [38:0] operand_b;
  logic [1:0]  operand_kind;
  logic [38:0] part_low;
  logic [29:0] part_high;
  logic [1:0]  part_kind;
  logic [38:0] part_sum;
  logic [1:0]  sum_kind;
  logic [38:0] product;
  logic [1:0]  product_kind;
  logic [38:0] wave_u;
  logic [38:0] wave_v;

  logic [19:0] theta_bank_a [16];
  logic [19:0] theta_bank_b [16];
  logic        select_b;
  logic        select_head;
  logic [4:0]  fill_count;
  logic        theta_valid;
  logic [19:0] new_theta;
  logic        shift_a;
  logic        shift_b;
  logic        bank_a_clock;
  logic        bank_b_clock;

  logic [19:0] theta;
  logic [2:0]  octant;
  logic [16:0] position;
  logic signed [12:0] offset;
  logic signed [27:0] offset_scaled;

  logic [37:0] table_entry;
  logic [2:0]  table_octant;
  logic signed [16:0] table_delta;
  logic [18:0] table_cos;
  logic [18:0] table_sin;
  logic [13:0] table_cos_high;
  logic [13:0] table_sin_high;

  logic [2:0]  split_octant;
  logic [18:0] split_cos;
  logic [18:0] split_sin;
  logic signed [24:0] cos_low;
  logic signed [21:0] cos_high;
  logic signed [24:0] sin_low;
  logic signed [21:0] sin_high;
  logic [8:0]  split_square;

  logic [2:0]  turn_octant;
  logic [18:0] turn_cos;
  logic [18:0] turn_sin;
  logic signed [13:0] cos_turn;
  logic signed [13:0] sin_turn;
  logic [8:0]  half_square;
  logic signed [9:0] small_delta;
  logic signed [31:0] cos_product;
  logic signed [31:0] sin_product;
  logic signed [19:0] delta_square;

  logic [2:0]  sum_octant;
  logic signed [20:0] cos_sum;
  logic signed [20:0] sin_sum;
  logic [18:0] cos_drop_product;
  logic [18:0] sin_drop_product;
  logic [5:0]  cos_drop;
  logic [5:0]  sin_drop;

  logic signed [17:0] cos_round;
  logic signed [17:0] sin_round;
  logic signed [17:0] phasor_re;
  logic signed [17:0] phasor_im;
  logic signed [17:0] steer_re;
  logic signed [17:0] steer_im;

  // sequence the pixels of the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      filling <= 1'b0;
      claimed <= 1'b0;
      step <= '0;
      pixel_x <= '0;
      pixel_y <= '0;
    end else if (map_start) begin
      fill_active <= 1'b1;
      filling <= 1'b0;
      claimed <= 1'b0;
      pixel_x <= '0;
      pixel_y <= '0;
    end else begin
      if (swap) begin
        claimed <= 1'b0;
      end
      if (fill_active && !claimed && !filling) begin
        filling <= 1'b1;
        claimed <= 1'b1;
        step <= '0;
      end
      if (filling) begin
        step <= step + 6'd1;
      end
      if (filling && step == 6'(LAST_STEP)) begin
        filling <= 1'b0;
        if (pixel_x == width - 8'd1) begin
          pixel_x <= '0;
          if (pixel_y == height - 7'd1) begin
            fill_active <= 1'b0;
          end else begin
            pixel_y <= pixel_y + 7'd1;
          end
        end else begin
          pixel_x <= pixel_x + 8'd1;
        end
      end
    end
  end

  // step the pixel direction
  always_ff @(posedge clk) begin
    if (map_start) begin
      grid_u <= 24'(u0);
      grid_v <= 24'(v0);
    end else if (filling && step == 6'(LAST_STEP)) begin
      if (pixel_x == width - 8'd1) begin
        grid_u <= 24'(u0);
        grid_v <= grid_v + 24'(dv);
      end else begin
        grid_u <= grid_u + 24'(du);
      end
    end
  end

  // Select the multiplier operands. The wavenumber products take steps 0 and 1 and are kept
  // four steps later, so the microphones start at step 5, x on odd and y on even steps.
  assign coordinate = 5'(step - 6'd5);
  assign mic_coordinate = mic_pos[16*coordinate +: 16];

  always_ff @(posedge clk) begin
    if (step == 6'd0) begin
      operand_b <= 39'(grid_u);
    end else if (step == 6'd1) begin
      operand_b <= 39'(grid_v);
    end else if (step[0]) begin
      operand_b <= wave_u;
    end else begin
      operand_b <= wave_v;
    end
    if (step <= 6'd1) begin
      operand_a <= $signed({1'b0, wavenumber});
    end else begin
      operand_a <= 17'(mic_coordinate);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_kind <= KIND_NONE;
      part_kind <= KIND_NONE;
      sum_kind <= KIND_NONE;
      product_kind <= KIND_NONE;
    end else begin
      if (!filling || (step >= 6'd2 && step <= 6'd4)) begin
        operand_kind <= KIND_NONE;
      end else if (step <= 6'd1) begin
        operand_kind <= KIND_WAVE;
      end else if (step[0]) begin
        operand_kind <= KIND_FIRST;
      end else begin
        operand_kind <= KIND_SECOND;
      end
      part_kind <= operand_kind;
      sum_kind <= part_kind;
      product_kind <= sum_kind;
    end
  end

  // multiply modulo 2^39 in three stages
  always_ff @(posedge clk) begin
    part_low <= 39'($signed({1'b0, operand_a[8:0]}) * $signed(operand_b));
    part_high <= 30'($signed(operand_a[16:9]) * $signed(operand_b));
    part_sum <= part_low + {part_high, 9'd0};
    if (sum_kind == KIND_SECOND) begin
      product <= product + part_sum;
    end else begin
      product <= part_sum;
    end
  end

  // keep k*u and k*v of the pixel
  always_ff @(posedge clk) begin
    if (product_kind == KIND_WAVE) begin
      if (step == 6'd4) begin
        wave_u <= product;
      end else begin
        wave_v <= product;
      end
    end
  end

  // store the phases of the next pixel while the lanes use the other bank
  assign new_theta = product[38:19];
  assign theta_valid = product_kind == KIND_SECOND;

  assign shift_a = select_b ? theta_valid : advance;
  assign shift_b = select_b ? advance : theta_valid;

  bfe_clock_gate u_bank_a_gate (
    .clk       (clk),
    .enable    (shift_a),
    .test_mode (test_mode),
    .gclk      (bank_a_clock)
  );

  bfe_clock_gate u_bank_b_gate (
    .clk       (clk),
    .enable    (shift_b),
    .test_mode (test_mode),
    .gclk      (bank_b_clock)
  );

  always_ff @(posedge bank_a_clock) begin
    for (int j = 0; j < 15; j++) begin
      theta_bank_a[j] <= theta_bank_a[j+1];
    end
    theta_bank_a[15] <= select_b ? new_theta : theta_bank_a[0];
  end

  always_ff @(posedge bank_b_clock) begin
    for (int j = 0; j < 15; j++) begin
      theta_bank_b[j] <= theta_bank_b[j+1];
    end
    theta_bank_b[15] <= select_b ? theta_bank_b[0] : new_theta;
  end

  assign next_ready = fill_count[4];

  // Keep a copy of the bank select for the head multiplexer alone, because the select
  // itself loads both banks' inputs and gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_b <= 1'b0;
      select_head <= 1'b0;
      fill_count <= '0;
    end else if (map_start) begin
      fill_count <= '0;
    end else if (swap) begin
      select_b <= !select_b;
      select_head <= !select_head;
      fill_count <= '0;
    end else if (theta_valid) begin
      fill_count <= fill_count + 5'd1;
    end
  end

  // fold the phase of the active bank's head into the first octant
  assign theta = select_head ? theta_bank_b[0] : theta_bank_a[0];
  assign octant = theta[19:17];
  assign position = theta[16:0] ^ {17{octant[0]}};
  assign offset = {!position[11], position[10:0], 1'b1};
  assign offset_scaled = offset * 28'sd25736 + 28'sd1024;

  function automatic logic [37:0] sine_table(input logic [4:0] index);
    case (index)
      5'd0: return {19'd524249, 19'd6434};
      5'd1: return {19'd523933, 19'd19298};
      5'd2: return {19'd523301, 19'd32150};
      5'd3: return {19'd522355, 19'd44983};
      5'd4: return {19'd521093, 19'd57788};
      5'd5: return {19'd519518, 19'd70559};
      5'd6: return {19'd517630, 19'd83287};
      5'd7: return {19'd515430, 19'd95966};
      5'd8: return {19'd512920, 19'd108586};
      5'd9: return {19'd510101, 19'd121141};
      5'd10: return {19'd506974, 19'd133623};
      5'd11: return {19'd503542, 19'd146025};
      5'd12: return {19'd499807, 19'd158338};
      5'd13: return {19'd495771, 19'd170556};
      5'd14: return {19'd491436, 19'd182672};
      5'd15: return {19'd486805, 19'd194677};
      5'd16: return {19'd481880, 19'd206565};
      5'd17: return {19'd476666, 19'd218329};
      5'd18: return {19'd471164, 19'd229961};
      5'd19: return {19'd465379, 19'd241455};
      5'd20: return {19'd459313, 19'd252803};
      5'd21: return {19'd452971, 19'd263999};
      5'd22: return {19'd446355, 19'd275036};
      5'd23: return {19'd439471, 19'd285907};
      5'd24: return {19'd432322, 19'd296606};
      5'd25: return {19'd424913, 19'd307127};
      5'd26: return {19'd417248, 19'd317462};
      5'd27: return {19'd409331, 19'd327606};
      5'd28: return {19'd401168, 19'd337553};
      5'd29: return {19'd392763, 19'd347297};
      5'd30: return {19'd384122, 19'd356831};
      5'd31: return {19'd375249, 19'd366150};
      default: return '0;
    endcase
  endfunction

  assign table_entry = sine_table(position[16:12]);

  // Register the table values twice, one copy for each half product, so that no flop
  // drives both multipliers.
  always_ff @(posedge clk) begin
    table_octant <= octant;
    table_delta <= 17'(offset_scaled >>> 11);
    {table_cos, table_sin} <= table_entry;
    table_cos_high <= table_entry[37:24];
    table_sin_high <= table_entry[18:5];
  end

  // multiply by the remaining angle, split at bit 9 of it
  assign small_delta = 10'(table_delta >>> 7);
  assign delta_square = small_delta * small_delta;

  always_ff @(posedge clk) begin
    split_octant <= table_octant;
    split_cos <= table_cos;
    split_sin <= table_sin;
    cos_low <= $signed({1'b0, table_cos[18:5]}) * $signed({1'b0, table_delta[8:0]});
    cos_high <= $signed({1'b0, table_cos_high}) * $signed(table_delta[16:9]);
    sin_low <= $signed({1'b0, table_sin[18:5]}) * $signed({1'b0, table_delta[8:0]});
    sin_high <= $signed({1'b0, table_sin_high}) * $signed(table_delta[16:9]);
    split_square <= 9'(delta_square >>> 9);
  end

  // turn by the remaining angle
  assign cos_product = (32'(cos_high) <<< 9) + 32'(cos_low);
  assign sin_product = (32'(sin_high) <<< 9) + 32'(sin_low);

  always_ff @(posedge clk) begin
    turn_octant <= split_octant;
    turn_cos <= split_cos;
    turn_sin <= split_sin;
    cos_turn <= 14'(cos_product >>> 17);
    sin_turn <= 14'(sin_product >>> 17);
    half_square <= split_square;
  end

  assign cos_drop_product = turn_cos[18:9] * half_square;
  assign sin_drop_product = turn_sin[18:9] * half_square;
  assign cos_drop = 6'(cos_drop_product >> 13);
  assign sin_drop = 6'(sin_drop_product >> 13);

  always_ff @(posedge clk) begin
    sum_octant <= turn_octant;
    cos_sum <= $signed({2'b00, turn_cos}) - $signed({15'd0, cos_drop}) - 21'(sin_turn);
    sin_sum <= $signed({2'b00, turn_sin}) - $signed({15'd0, sin_drop}) + 21'(cos_turn);
  end

  // round and unfold the octant
  assign cos_round = 18'((cos_sum + 21'sd4) >>> 3);
  assign sin_round = 18'((sin_sum + 21'sd4) >>> 3);

  always_comb begin
    if (sum_octant == 3'd1 || sum_octant == 3'd2 || sum_octant == 3'd5 || sum_octant == 3'd6) begin
      phasor_re = sin_round;
      phasor_im = cos_round;
    end else begin
      phasor_re = cos_round;
      phasor_im = sin_round;
    end
    if (sum_octant == 3'd2 || sum_octant == 3'd3 || sum_octant == 3'd4 || sum_octant == 3'd5) begin
      phasor_re = -phasor_re;
    end
    if (!sum_octant[2]) begin
      phasor_im = -phasor_im;
    end
  end

  always_ff @(posedge clk) begin
    steer_re <= phasor_re;
    steer_im <= phasor_im;
  end

  // broadcast g with the sums the lanes multiply by
  always_ff @(posedge clk) begin
    phasor <= {steer_re, -(19'(steer_re) + 19'(steer_im)), 19'(steer_re) - 19'(steer_im)};
  end

endmodule
