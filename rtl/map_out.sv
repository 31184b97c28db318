// Map word formation and output stream
module map_out #(
  parameter int LANES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LANES*50-1:0] lane_sums,
  input  logic              sum_valid,
  input  logic              map_start,
  input  logic [7:0]        nu,
  input  logic signed [5:0] shift,
  input  logic [3:0]        exponent,
  input  logic [3:0]        bin,
  input  logic [7:0]        width,
  input  logic [6:0]        height,
  output logic              engine_idle,
  output logic              map_tvalid,
  input  logic              map_tready,
  output logic [31:0]       map_tdata,
  output logic              map_tlast,
  output logic [4:0]        map_tuser,
  output logic              map_done
);

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    LOGARITHM,
    OFFSET,
    SCALE,
    ROUND,
    HOLD
  } state_t;

  typedef struct packed {
    logic        map_end;
    logic        first;
    logic        last;
    logic [3:0]  bin;
    logic [31:0] word;
  } entry_t;

  logic [51:0] total;
  logic [51:0] total_sum;
  logic        total_load;
  logic        total_valid;
  logic        stage_busy;

  state_t      state;
  logic [4:0]  step;
  logic [5:0]  leading;
  logic [51:0] work;
  logic signed [31:0] log_value;
  logic [4:0]  step_ahead;
  logic [24:0] step_hot;
  logic [23:0] step_constant;
  logic [26:0] work_shifted;
  logic [27:0] trial;
  logic signed [6:0] level;
  logic signed [31:0] rounded;
  logic signed [31:0] shifted;
  logic [31:0] word;
  logic [7:0]  pixel_x;
  logic [6:0]  pixel_y;

  logic [31:0] result_word;
  entry_t      result;
  entry_t      out_entry;
  entry_t      skid_entry;
  logic        skid_valid;
  logic        push;

  // Add the lanes in pairs, in a stage of their own, where there are more than two, because
  // their sums come from across the lane area. A pair sum holds until the next sum_valid.
  if (LANES > 2) begin : g_sum
    localparam int PAIRS = (LANES + 1) / 2;

    logic [50:0] pair_sums [PAIRS];
    logic        pair_valid;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
      if (2 * p + 1 < LANES) begin : g_add
        always_ff @(posedge clk) begin
          if (sum_valid) begin
            pair_sums[p] <= 51'(lane_sums[100*p +: 50]) + 51'(lane_sums[100*p+50 +: 50]);
          end
        end
      end else begin : g_add
        always_ff @(posedge clk) begin
          if (sum_valid) begin
            pair_sums[p] <= 51'(lane_sums[100*p +: 50]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= sum_valid;
      end
    end

    always_comb begin
      total_sum = '0;
      for (int p = 0; p < PAIRS; p++) begin
        total_sum = total_sum + 52'(pair_sums[p]);
      end
    end

    assign total_load = pair_valid;
    assign stage_busy = pair_valid;
  end else begin : g_sum
    always_comb begin
      total_sum = '0;
      for (int l = 0; l < LANES; l++) begin
        total_sum = total_sum + 52'(lane_sums[50*l +: 50]);
      end
    end

    assign total_load = sum_valid;
    assign stage_busy = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (total_load) begin
      total <= total_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else if (total_load) begin
      total_valid <= 1'b1;
    end else if (state == IDLE) begin
      total_valid <= 1'b0;
    end
  end

  // check that the credits hold
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(total_load && total_valid && state != IDLE)) else $error("map_out: lane sum overrun");
    end
  end

  assign engine_idle = state == IDLE && !total_valid && !stage_busy;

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

  // Register the constant and a one-hot shift of each logarithm step a cycle ahead, so that
  // the step counter drives no part of the datapath. The logarithm enters at step 1.
  assign step_ahead = state == LOGARITHM ? step + 5'd1 : 5'd1;

  always_ff @(posedge clk) begin
    step_constant <= log_table(step_ahead);
    step_hot <= 25'(1) << step_ahead;
  end

  always_comb begin
    work_shifted = '0;
    for (int k = 1; k < 25; k++) begin
      if (step_hot[k]) begin
        work_shifted |= work[51:25] >> k;
      end
    end
  end

  // form the map word
  assign trial = {1'b0, work[51:25]} + {1'b0, work_shifted};
  assign level = 7'($signed({1'b0, leading})) + 7'($signed({2'b00, exponent, 1'b0})) - 7'sd40;
  assign rounded = 32'((40'($signed(work[39:0])) + 40'sd128) >>> 8);
  assign shifted = rounded - (32'(shift) <<< 16);

  // Leave the word unsaturated, because it always lies within +-2^30.
  assign word = shifted;

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        work <= total;
        leading <= 6'd51;
        result_word <= 32'h8000_0000;
      end
      NORMALIZE: begin
        if (work[51:44] == 8'd0) begin
          work <= work << 8;
          leading <= leading - 6'd8;
        end else if (!work[51]) begin
          work <= work << 1;
          leading <= leading - 6'd1;
        end else begin
          log_value <= 32'sd16777216;
        end
      end
      LOGARITHM: begin
        if (!trial[27]) begin
          work[51:25] <= trial[26:0];
          log_value <= log_value - 32'(step_constant);
        end
      end
      OFFSET: begin
        log_value <= log_value + (32'(level) <<< 24);
        work <= '0;
      end
      SCALE: begin
        work[39:0] <= (work[39:0] << 1) + (nu[step[2:0]] ? 40'(log_value) : 40'd0);
      end
      ROUND: begin
        result_word <= word;
      end
      default: begin
      end
    endcase
  end

  // step the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (total_valid) begin
            state <= (total == '0) ? HOLD : NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (work[51]) begin
            state <= LOGARITHM;
            step <= 5'd1;
          end
        end
        LOGARITHM: begin
          step <= step + 5'd1;
          if (step == 5'd24) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state <= SCALE;
          step <= 5'd7;
        end
        SCALE: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= HOLD;
        end
        HOLD: begin
          if (!skid_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // mark the pixel position of each word
  assign push = state == HOLD && !skid_valid;

  always_comb begin
    result.word = result_word;
    result.bin = bin;
    result.first = pixel_x == 8'd0 && pixel_y == 7'd0;
    result.last = pixel_x == width - 8'd1;
    result.map_end = result.last && pixel_y == height - 7'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || map_start) begin
      pixel_x <= '0;
      pixel_y <= '0;
    end else if (push) begin
      if (result.last) begin
        pixel_x <= '0;
        pixel_y <= result.map_end ? 7'd0 : pixel_y + 7'd1;
      end else begin
        pixel_x <= pixel_x + 8'd1;
      end
    end
  end

  // stream through a two-entry skid buffer
  always_ff @(posedge clk) begin
    if (!map_tvalid || map_tready) begin
      out_entry <= skid_valid ? skid_entry : result;
    end
    if (map_tvalid && !map_tready && !skid_valid) begin
      skid_entry <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      map_done <= 1'b0;
    end else begin
      map_done <= map_tvalid && map_tready && out_entry.map_end;
      if (!map_tvalid || map_tready) begin
        map_tvalid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Clear the sideband while no word is offered, since the entry registers have no reset
  // and a display that samples tlast or tuser outside a transfer would see unknown values.
  assign map_tdata = out_entry.word;
  assign map_tlast = out_entry.last & map_tvalid;
  assign map_tuser = {out_entry.bin, out_entry.first} & {5{map_tvalid}};

endmodule
