// Rotation lane arithmetic testbench

module rotation_lane_tb;

  localparam int OPERATIONS = 3000;
  localparam int LATENCY = 3;

  logic clk;
  logic coefficient_load;
  logic coefficient_identity;
  logic signed [17:0] cos_theta;
  logic signed [17:0] w_re;
  logic signed [17:0] w_im;
  logic load;
  logic load_vector;
  logic load_swap;
  logic [1:0] load_block;
  logic column_q;
  logic keep_pp;
  logic keep_pq;
  logic keep_qq;
  logic [63:0] work0_data;
  logic [63:0] work1_data;
  logic [63:0] vector0_data;
  logic [63:0] vector1_data;
  logic signed [27:0] result_re;
  logic signed [27:0] result_im;
  logic signed [27:0] result_conj_im;

  rotation_lane dut (
    .clk                  (clk),
    .coefficient_load     (coefficient_load),
    .coefficient_identity (coefficient_identity),
    .cos_theta            (cos_theta),
    .w_re                 (w_re),
    .w_im                 (w_im),
    .load                 (load),
    .load_vector          (load_vector),
    .load_swap            (load_swap),
    .load_block           (load_block),
    .column_q             (column_q),
    .keep_pp              (keep_pp),
    .keep_pq              (keep_pq),
    .keep_qq              (keep_qq),
    .work0_data           (work0_data),
    .work1_data           (work1_data),
    .vector0_data         (vector0_data),
    .vector1_data         (vector1_data),
    .result_re            (result_re),
    .result_im            (result_im),
    .result_conj_im       (result_conj_im)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  logic [319:0] operations [OPERATIONS];
  string vectors;
  int failures;
  int checked;
  longint cycle;
  int due_index [$];
  longint due_cycle [$];

  // a bank word holds each 28-bit part sign-extended to 32 bits
  function automatic logic [63:0] bank_word(input logic [31:0] real_part, input logic [31:0] imag_part);
    bank_word = {{4{real_part[27]}}, real_part[27:0], {4{imag_part[27]}}, imag_part[27:0]};
  endfunction

  // compare the result of an operation loaded LATENCY edges ago
  task automatic check_due();
    logic [27:0] expected_re;
    logic [27:0] expected_im;
    int index;
    while (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
      index = due_index.pop_front();
      void'(due_cycle.pop_front());
      expected_re = operations[index][63:32];
      expected_im = operations[index][27:0];
      checked++;
      if (result_re !== expected_re || result_im !== expected_im || result_conj_im !== -expected_im) begin
        failures++;
        if (failures < 10) begin
          $display("rotation_lane_tb: operation %0d: got %07h %07h, expected %07h %07h",
                   index, result_re, result_im, expected_re, expected_im);
        end
      end
    end
  endtask

  // drive inputs that the lane must ignore in this cycle
  task automatic drive_idle();
    coefficient_load = 1'b0;
    coefficient_identity = 1'($urandom);
    cos_theta = 18'($urandom);
    w_re = 18'($urandom);
    w_im = 18'($urandom);
    load = 1'b0;
    load_vector = 1'($urandom);
    load_swap = 1'($urandom);
    load_block = 2'($urandom);
    column_q = 1'($urandom);
    work0_data = {$urandom, $urandom};
    work1_data = {$urandom, $urandom};
    vector0_data = {$urandom, $urandom};
    vector1_data = {$urandom, $urandom};
  endtask

  // drive one operation for the next edge
  task automatic drive_operation(input int index);
    logic [319:0] line;
    logic [63:0] c_word;
    logic [63:0] w_word;
    line = operations[index];
    drive_idle();
    coefficient_load = line[292];
    coefficient_identity = line[289];
    cos_theta = line[273:256];
    w_re = line[241:224];
    w_im = line[209:192];
    load = 1'b1;
    load_block = 2'd0;
    column_q = line[288];
    load_swap = line[290];
    load_vector = line[291];
    c_word = bank_word(line[191:160], line[159:128]);
    w_word = bank_word(line[127:96], line[95:64]);
    if (load_vector) begin
      vector0_data = load_swap ? w_word : c_word;
      vector1_data = load_swap ? c_word : w_word;
    end else begin
      work0_data = load_swap ? w_word : c_word;
      work1_data = load_swap ? c_word : w_word;
    end
    due_index.push_back(index);
    due_cycle.push_back(cycle + LATENCY + 1);
  endtask

  initial begin
    failures = 0;
    checked = 0;
    cycle = 0;
    keep_pp = 1'b0;
    keep_pq = 1'b0;
    keep_qq = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "rotation_lane_tb: no +vectors");
    end
    $readmemh({vectors, "/lane.hex"}, operations);
    $display("rotation_lane_tb: %0d operations, results %0d cycles after the load", OPERATIONS, LATENCY);

    // issue the operations back to back, with an idle cycle where marked
    drive_idle();
    for (int index = 0; index < OPERATIONS; index++) begin
      if (operations[index][293]) begin
        @(negedge clk);
        cycle++;
        check_due();
        drive_idle();
      end
      @(negedge clk);
      cycle++;
      check_due();
      drive_operation(index);
    end
    while (due_cycle.size() > 0) begin
      @(negedge clk);
      cycle++;
      check_due();
      drive_idle();
    end

    if (failures == 0 && checked == OPERATIONS) begin
      $display("rotation_lane_tb: PASS, %0d operations", checked);
      $finish;
    end else begin
      $fatal(1, "rotation_lane_tb: FAIL, %0d of %0d operations wrong", failures, checked);
    end
  end

endmodule
