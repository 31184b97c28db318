// Eigensolver sequencer
module eig_seq (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 harv_start,
  input  logic                 harvest_finished,
  input  logic [3:0]           sweeps,
  input  logic                 eig_release,
  output logic                 eig_idle,
  output logic                 busy,
  output logic                 eig_done,
  output logic                 publish,
  output logic [16*28-1:0]     eig_values,
  input  logic                 clear_max_pivot,
  output logic [7:0]           max_pivot,
  input  logic [1:0]           harvest_write,
  input  logic [1:0][6:0]      harvest_addr,
  input  logic [1:0][55:0]     harvest_data,
  input  logic                 identity_write,
  input  logic [6:0]           identity_addr,
  input  logic [1:0][55:0]     identity_data,
  output logic [3:0]           bank_ce,
  output logic [3:0]           bank_we,
  output logic [3:0][6:0]      bank_addr,
  output logic [3:0][63:0]     bank_wdata,
  input  logic [3:0][63:0]     bank_rdata,
  output logic                 vector_start,
  output logic                 vector_capture_qq,
  input  logic                 coefficient_ready,
  output logic                 lane_load,
  output logic                 lane_vector,
  output logic                 lane_swap,
  output logic [1:0]           lane_block,
  output logic                 lane_column_q,
  output logic                 keep_pp,
  output logic                 keep_pq,
  output logic                 keep_qq,
  input  logic signed [27:0]   result_re,
  input  logic signed [27:0]   result_im,
  input  logic signed [27:0]   result_conj_im,
  input  logic                 vec_rd_en,
  input  logic [7:0]           vec_rd_addr,
  output logic [63:0]          vec_rd_data
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HARVEST = 3'd1;
  localparam logic [2:0] SOLVE = 3'd2;
  localparam logic [2:0] FINISH = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  // pivot steps, counted from the port load of the first read
  localparam int START_STEP = 2;
  localparam int QQ_STEP = 3;
  localparam int COEFFICIENT_STEP = 34;
  localparam int READ_STEP = 32;
  localparam int LOAD_STEP = 34;
  localparam int RESULT_STEP = 38;
  localparam int OPS = 67;
  localparam int END_STEP = RESULT_STEP + OPS;
  localparam int PIVOT_LIMIT = 112;
  localparam logic [6:0] LAST_PIVOT = 7'd119;

  // lane operations
  localparam logic [3:0] NONE = 4'd0;
  localparam logic [3:0] BLOCK_P = 4'd1;
  localparam logic [3:0] BLOCK_Q = 4'd2;
  localparam logic [3:0] WORK_P = 4'd3;
  localparam logic [3:0] WORK_Q = 4'd4;
  localparam logic [3:0] VECTOR_P = 4'd5;
  localparam logic [3:0] VECTOR_Q = 4'd6;
  localparam logic [3:0] DIAG_P = 4'd7;
  localparam logic [3:0] DIAG_Q = 4'd8;
  localparam logic [3:0] REMAINDER = 4'd9;

  // Operation n of a pivot, as {kind, row}. Rows a and b go first because
  // the pivot block needs their results four operations later; eigenvector
  // pairs fill the gaps so that no working bank sees more than one access a
  // cycle on average.
  function automatic logic [7:0] lane_op(input logic [6:0] n, input logic [2:0] slot_a, input logic [2:0] slot_b);
    logic [3:0] kind;
    logic [3:0] row;
    logic [2:0] group;
    logic [2:0] phase;
    kind = NONE;
    row = 4'd0;
    group = 3'((n - 7'd9) / 7'd6);
    phase = 3'((n - 7'd9) % 7'd6);
    if (n < 7'd9) begin
      case (n[3:0])
        4'd0: begin kind = BLOCK_P; row = {1'b0, slot_a}; end
        4'd1: begin kind = BLOCK_Q; row = {1'b0, slot_a}; end
        4'd2: begin kind = BLOCK_P; row = {1'b1, slot_b}; end
        4'd3: begin kind = BLOCK_Q; row = {1'b1, slot_b}; end
        4'd4: begin kind = VECTOR_P; row = 4'd0; end
        4'd5: begin kind = VECTOR_Q; row = 4'd0; end
        4'd6: begin kind = DIAG_P; end
        4'd7: begin kind = DIAG_Q; end
        default: begin kind = REMAINDER; end
      endcase
    end else if (n < 7'd51) begin
      case (phase)
        3'd0: begin kind = WORK_P; row = {1'b0, group >= slot_a ? group + 3'd1 : group}; end
        3'd1: begin kind = WORK_Q; row = {1'b0, group >= slot_a ? group + 3'd1 : group}; end
        3'd2: begin kind = WORK_P; row = {1'b1, group >= slot_b ? group + 3'd1 : group}; end
        3'd3: begin kind = WORK_Q; row = {1'b1, group >= slot_b ? group + 3'd1 : group}; end
        3'd4: begin kind = VECTOR_P; row = 4'(group) + 4'd1; end
        default: begin kind = VECTOR_Q; row = 4'(group) + 4'd1; end
      endcase
    end else if (n < 7'(OPS)) begin
      row = 4'd8 + 4'((n - 7'd51) >> 1);
      kind = n[0] ? VECTOR_P : VECTOR_Q;
    end
    lane_op = {kind, row};
  endfunction

  logic [2:0] state;
  logic [6:0] pivot_index;
  logic [3:0] sweep_count;
  logic [6:0] step;
  logic [6:0] last_write_step;
  logic [2:0] slot_a;
  logic [2:0] slot_b;
  logic exchange;
  logic [3:0] finish_count;
  logic pivot_end;
  logic [3:0] queues_empty;

  // look up the next pivot
  logic [6:0] next_index;
  logic [6:0] schedule_index;
  logic [2:0] schedule_a;
  logic [2:0] schedule_b;
  logic schedule_exchange;

  assign next_index = pivot_index == LAST_PIVOT ? 7'd0 : pivot_index + 7'd1;
  assign schedule_index = state == SOLVE ? next_index : 7'd0;

  eig_schedule u_schedule (
    .index    (schedule_index),
    .slot_a   (schedule_a),
    .slot_b   (schedule_b),
    .exchange (schedule_exchange)
  );

  // decode each operation a cycle before its operands are read, then delay
  // it to the operand load and to its result
  localparam int LOAD_DELAY = LOAD_STEP - READ_STEP;
  localparam int RESULT_DELAY = RESULT_STEP - READ_STEP;

  logic [6:0] next_op_index;
  logic [7:0] read_op;
  logic [7:0] op_delay [RESULT_DELAY];
  logic [3:0] read_kind;
  logic [3:0] read_row;
  logic [3:0] load_kind;
  logic [3:0] result_kind;
  logic [3:0] result_row;

  assign next_op_index = step + 7'd1 - 7'(READ_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_op <= {NONE, 4'd0};
      for (int k = 0; k < RESULT_DELAY; k++) begin
        op_delay[k] <= {NONE, 4'd0};
      end
    end else begin
      if (state == SOLVE && !pivot_end && step + 7'd1 >= 7'(READ_STEP)) begin
        read_op <= lane_op(next_op_index, slot_a, slot_b);
      end else begin
        read_op <= {NONE, 4'd0};
      end
      op_delay[0] <= read_op;
      for (int k = 1; k < RESULT_DELAY; k++) begin
        op_delay[k] <= op_delay[k - 1];
      end
    end
  end

  always_comb begin
    read_kind = read_op[7:4];
    read_row = read_op[3:0];
    load_kind = op_delay[LOAD_DELAY - 1][7:4];
    result_kind = op_delay[RESULT_DELAY - 1][7:4];
    result_row = op_delay[RESULT_DELAY - 1][3:0];
  end

  // start the angle units
  assign vector_start = state == SOLVE && step == 7'(START_STEP);
  assign vector_capture_qq = state == SOLVE && step == 7'(QQ_STEP);

  // drive the lane
  always_comb begin
    lane_load = load_kind != NONE;
    lane_vector = load_kind == VECTOR_P || load_kind == VECTOR_Q;
    lane_swap = load_kind == BLOCK_Q || load_kind == WORK_Q || load_kind == VECTOR_Q;
    lane_column_q = lane_swap || load_kind == DIAG_Q;
    case (load_kind)
      DIAG_P: lane_block = 2'd1;
      DIAG_Q: lane_block = 2'd2;
      REMAINDER: lane_block = 2'd3;
      default: lane_block = 2'd0;
    endcase
    keep_pp = result_kind == BLOCK_P && result_row == {1'b0, slot_a};
    keep_pq = result_kind == BLOCK_Q && result_row == {1'b0, slot_a};
    keep_qq = result_kind == BLOCK_Q && result_row == {1'b1, slot_b};
  end

  // scheduled reads of the solve: pivot entries, then the lane's rows
  logic [3:0] start_read;
  logic [3:0] lane_read;
  logic [3:0] read_valid;
  logic [3:0][6:0] read_addr;

  always_comb begin
    start_read = '0;
    lane_read = '0;
    read_addr = '0;
    if (state == SOLVE && step == 7'd0) begin
      start_read[1:0] = 2'b11;
      read_addr[0] = {slot_a, 1'b0, slot_a};
      read_addr[1] = {slot_b, 1'b0, slot_a};
    end
    if (state == SOLVE && step == 7'd1) begin
      start_read[1] = 1'b1;
      read_addr[1] = {slot_b, 1'b1, slot_b};
    end
    if (read_kind == BLOCK_P || read_kind == WORK_P) begin
      lane_read[1:0] = 2'b11;
      read_addr[0] = {slot_a, read_row};
      read_addr[1] = {slot_b, read_row};
    end
    if (read_kind == VECTOR_P) begin
      lane_read[3:2] = 2'b11;
      read_addr[2] = {slot_a, read_row};
      read_addr[3] = {slot_b, read_row};
    end
    read_valid = start_read | lane_read;
  end

  // write back each result into its column, and its conjugate into the row
  logic [3:0] dest_p;
  logic [3:0] dest_q;
  logic column_write;
  logic row_write;
  logic vector_write;
  logic [3:0] column_slot;
  logic [3:0] row_slot;
  logic [55:0] column_data;
  logic [3:0][1:0] push_valid;
  logic [3:0][1:0][6:0] push_addr;
  logic [3:0][1:0][55:0] push_data;

  always_comb begin
    dest_p = exchange ? {1'b1, slot_b} : {1'b0, slot_a};
    dest_q = exchange ? {1'b0, slot_a} : {1'b1, slot_b};
    column_write = 1'b0;
    row_write = 1'b0;
    vector_write = 1'b0;
    column_slot = dest_p;
    row_slot = result_row;
    column_data = {result_re, result_im};
    case (result_kind)
      WORK_P: begin
        column_write = 1'b1;
        row_write = 1'b1;
      end
      WORK_Q: begin
        column_write = 1'b1;
        row_write = 1'b1;
        column_slot = dest_q;
      end
      REMAINDER: begin
        column_write = 1'b1;
        row_write = 1'b1;
        row_slot = dest_q;
      end
      DIAG_P: begin
        column_write = 1'b1;
        row_slot = dest_p;
        column_data = {result_re, 28'sd0};
      end
      DIAG_Q: begin
        column_write = 1'b1;
        column_slot = dest_q;
        row_slot = dest_q;
        column_data = {result_re, 28'sd0};
      end
      VECTOR_P: begin
        vector_write = 1'b1;
      end
      VECTOR_Q: begin
        vector_write = 1'b1;
        column_slot = dest_q;
      end
      default: begin
      end
    endcase

    push_valid = '0;
    push_addr = '0;
    push_data = '0;
    if (column_write) begin
      push_valid[column_slot[3]][0] = 1'b1;
      push_addr[column_slot[3]][0] = {column_slot[2:0], row_slot};
      push_data[column_slot[3]][0] = column_data;
    end
    if (row_write) begin
      push_valid[row_slot[3]][1] = 1'b1;
      push_addr[row_slot[3]][1] = {row_slot[2:0], column_slot};
      push_data[row_slot[3]][1] = {result_re, result_conj_im};
    end
    if (vector_write) begin
      push_valid[2 + column_slot[3]][0] = 1'b1;
      push_addr[2 + column_slot[3]][0] = {column_slot[2:0], row_slot};
      push_data[2 + column_slot[3]][0] = column_data;
    end
  end

  // per-bank port: scheduled reads first, writes wait in a short queue
  logic [3:0] port_ce;
  logic [3:0] port_we;
  logic [3:0][6:0] port_addr;
  logic [3:0][55:0] port_data;
  logic [3:0] solve_write;

  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    // The queue depths are the largest backlog of the lane order for any
    // pivot slots and exchange bit: 3 on a working bank, 1 on an eigenvector bank.
    localparam int DEPTH = bank < 2 ? 3 : 1;

    logic [2:0] count;
    logic [6:0] queue_addr [DEPTH];
    logic [55:0] queue_data [DEPTH];
    logic [2:0] list_count;
    logic [6:0] list_addr [DEPTH + 2];
    logic [55:0] list_data [DEPTH + 2];
    logic [6:0] first_addr;
    logic [55:0] first_data;
    logic [2:0] next_count;
    logic take_write;
    logic [3:0] requests;

    always_comb begin
      first_addr = push_valid[bank][0] ? push_addr[bank][0] : push_addr[bank][1];
      first_data = push_valid[bank][0] ? push_data[bank][0] : push_data[bank][1];
      list_count = count + 3'(push_valid[bank][0]) + 3'(push_valid[bank][1]);
      for (int k = 0; k < DEPTH + 2; k++) begin
        if (k < int'(count)) begin
          list_addr[k] = queue_addr[k < DEPTH ? k : 0];
          list_data[k] = queue_data[k < DEPTH ? k : 0];
        end else if (k == int'(count)) begin
          list_addr[k] = first_addr;
          list_data[k] = first_data;
        end else begin
          list_addr[k] = push_addr[bank][1];
          list_data[k] = push_data[bank][1];
        end
      end
      take_write = state == SOLVE && !read_valid[bank] && list_count != 3'd0;
      next_count = take_write ? list_count - 3'd1 : list_count;
      requests = 4'(start_read[bank]) + 4'(lane_read[bank])
               + 4'(state == HARVEST && (bank < 2 ? harvest_write[bank % 2] : identity_write))
               + 4'(state == FINISH && bank < 2 && finish_count < 4'd8)
               + 4'(state == DONE && bank >= 2 && vec_rd_en && vec_rd_addr[7] == 1'(bank - 2));
    end

    // check single access and queue depth
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (requests <= 4'd1) else $error("bank %0d accessed twice in one cycle", bank);
        assert (next_count <= 3'(DEPTH)) else $error("bank %0d write queue overflow", bank);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd0;
      end else if (state == SOLVE) begin
        count <= next_count;
      end else begin
        count <= 3'd0;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < DEPTH; k++) begin
        queue_addr[k] <= take_write ? list_addr[k + 1] : list_addr[k];
        queue_data[k] <= take_write ? list_data[k + 1] : list_data[k];
      end
    end

    assign queues_empty[bank] = count == 3'd0;
    assign solve_write[bank] = take_write;

    // choose this cycle's access
    always_comb begin
      port_ce[bank] = 1'b0;
      port_we[bank] = 1'b0;
      port_addr[bank] = '0;
      port_data[bank] = '0;
      case (state)
        HARVEST: begin
          if (bank < 2 && harvest_write[bank % 2]) begin
            port_ce[bank] = 1'b1;
            port_we[bank] = 1'b1;
            port_addr[bank] = harvest_addr[bank % 2];
            port_data[bank] = harvest_data[bank % 2];
          end
          if (bank >= 2 && identity_write) begin
            port_ce[bank] = 1'b1;
            port_we[bank] = 1'b1;
            port_addr[bank] = identity_addr;
            port_data[bank] = identity_data[bank % 2];
          end
        end
        SOLVE: begin
          if (read_valid[bank]) begin
            port_ce[bank] = 1'b1;
            port_addr[bank] = read_addr[bank];
          end else if (take_write) begin
            port_ce[bank] = 1'b1;
            port_we[bank] = 1'b1;
            port_addr[bank] = list_addr[0];
            port_data[bank] = list_data[0];
          end
        end
        FINISH: begin
          if (bank < 2 && finish_count < 4'd8) begin
            port_ce[bank] = 1'b1;
            port_addr[bank] = {finish_count[2:0], 1'(bank), finish_count[2:0]};
          end
        end
        DONE: begin
          if (bank >= 2 && vec_rd_en && vec_rd_addr[7] == 1'(bank - 2)) begin
            port_ce[bank] = 1'b1;
            port_addr[bank] = vec_rd_addr[6:0];
          end
        end
        default: begin
        end
      endcase
    end

    // register the macro inputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
      end else begin
        bank_ce[bank] <= port_ce[bank];
        bank_we[bank] <= port_we[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (port_ce[bank]) begin
        bank_addr[bank] <= port_addr[bank];
      end
      if (port_we[bank]) begin
        bank_wdata[bank] <= {{4{port_data[bank][55]}}, port_data[bank][55:28], {4{port_data[bank][27]}}, port_data[bank][27:0]};
      end
    end
  end

  // step through sweeps and pivots
  logic [7:0] pivot_length;

  assign pivot_end = state == SOLVE && step >= 7'(END_STEP) && queues_empty == 4'hf;
  assign pivot_length = 8'(last_write_step) + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pivot_index <= 7'd0;
      sweep_count <= 4'd0;
      step <= 7'd0;
      last_write_step <= 7'd0;
      finish_count <= 4'd0;
      eig_done <= 1'b0;
      max_pivot <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (harv_start) begin
            state <= HARVEST;
          end
        end
        HARVEST: begin
          if (harvest_finished) begin
            state <= sweeps == 4'd0 ? FINISH : SOLVE;
            pivot_index <= 7'd0;
            sweep_count <= 4'd0;
            step <= 7'd0;
            last_write_step <= 7'd0;
            finish_count <= 4'd0;
          end
        end
        SOLVE: begin
          if (solve_write != 4'd0) begin
            last_write_step <= step;
          end
          if (pivot_end) begin
            step <= 7'd0;
            last_write_step <= 7'd0;
            pivot_index <= next_index;
            if (pivot_length > max_pivot) begin
              max_pivot <= pivot_length;
            end
            if (pivot_index == LAST_PIVOT) begin
              sweep_count <= sweep_count + 4'd1;
              if (sweep_count + 4'd1 == sweeps) begin
                state <= FINISH;
              end
            end
          end else if (step != 7'h7f) begin
            step <= step + 7'd1;
          end
        end
        FINISH: begin
          finish_count <= finish_count + 4'd1;
          if (finish_count == 4'd9) begin
            state <= DONE;
            eig_done <= 1'b1;
          end
        end
        DONE: begin
          if (eig_release) begin
            state <= IDLE;
            eig_done <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // A clear wins over a new maximum at the same edge.
      if (clear_max_pivot) begin
        max_pivot <= 8'd0;
      end
    end
  end

  // hold the slots of the current pivot
  always_ff @(posedge clk) begin
    if ((state == HARVEST && harvest_finished) || pivot_end) begin
      slot_a <= schedule_a;
      slot_b <= schedule_b;
      exchange <= schedule_exchange;
    end
  end

  // check the pivot loop
  always_ff @(posedge clk) begin
    if (rst_n && state == SOLVE) begin
      assert (step <= 7'(PIVOT_LIMIT)) else $error("pivot %0d runs past %0d cycles", pivot_index, PIVOT_LIMIT);
      if (pivot_end) begin
        assert (pivot_length <= 8'(PIVOT_LIMIT)) else $error("pivot %0d took %0d cycles", pivot_index, pivot_length);
      end
      if (coefficient_ready) begin
        assert (step == 7'(COEFFICIENT_STEP)) else $error("rotation coefficients at step %0d", step);
      end
    end
    if (rst_n) begin
      assert (!vec_rd_en || state == DONE) else $error("eigenvector read without eigenvalues");
    end
  end

  // Clock the eigenvalue shift only while it shifts and in reset, because synthesis gives its
  // enable no clock gate of its own.
  logic values_shift;
  logic values_enable;
  logic values_clk;

  assign values_shift = state == FINISH && finish_count >= 4'd2;
  assign values_enable = values_shift || !rst_n;

  bfe_clock_gate u_values_gate (
    .clk       (clk),
    .enable    (values_enable),
    .test_mode (test_mode),
    .gclk      (values_clk)
  );

  // shift the final diagonal in, slots 7 and 15 first in line
  always_ff @(posedge values_clk) begin
    if (!rst_n) begin
      eig_values <= '0;
    end else if (values_shift) begin
      eig_values[8*28-1:0] <= {bank_rdata[0][59:32], eig_values[8*28-1:28]};
      eig_values[16*28-1:8*28] <= {bank_rdata[1][59:32], eig_values[16*28-1:9*28]};
    end
  end

  assign publish = state == FINISH && finish_count == 4'd9;
  assign eig_idle = state == IDLE;
  assign busy = state == HARVEST || state == SOLVE || state == FINISH;

  // return eigenvector words two cycles after the request
  logic vector_bank_1;
  logic vector_bank_2;

  always_ff @(posedge clk) begin
    if (vec_rd_en) begin
      vector_bank_1 <= vec_rd_addr[7];
    end
    vector_bank_2 <= vector_bank_1;
  end

  assign vec_rd_data = vector_bank_2 ? bank_rdata[3] : bank_rdata[2];

endmodule
