// Eigensolver unit testbench

module eigensolver_tb;

  localparam int WORDS = 68;
  localparam int EXPECTED = 1 + 16 + 256;
  localparam int SOLVE_TIMEOUT = 200000;
  localparam int PIVOT_LIMIT = 112;

  logic clk;
  logic rst_n;
  logic harv_start;
  logic [3:0] harv_bin;
  logic harv_valid;
  logic harv_pass;
  logic [6:0] harv_index;
  logic [127:0] harv_word;
  logic harv_ready;
  logic harv_end;
  logic eig_idle;
  logic eig_done;
  logic [16*28-1:0] eig_values;
  bfe_pkg::bin_ctx_t eig_ctx;
  logic vec_rd_en;
  logic [7:0] vec_rd_addr;
  logic [63:0] vec_rd_data;
  logic eig_release;
  logic clear_max_pivot;
  logic [7:0] max_pivot;
  logic busy;
  logic [3:0] cfg_sweeps;
  logic [7:0] cfg_nu;
  logic [7:0] cfg_width;
  logic [6:0] cfg_height;
  logic signed [15:0] cfg_u0;
  logic signed [15:0] cfg_v0;
  logic signed [15:0] cfg_du;
  logic signed [15:0] cfg_dv;
  logic [15*16-1:0] cfg_wavenumber;

  eigensolver dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .harv_start     (harv_start),
    .harv_bin       (harv_bin),
    .harv_valid     (harv_valid),
    .harv_pass      (harv_pass),
    .harv_index     (harv_index),
    .harv_word      (harv_word),
    .harv_ready     (harv_ready),
    .harv_end       (harv_end),
    .eig_idle       (eig_idle),
    .eig_done       (eig_done),
    .eig_values     (eig_values),
    .eig_ctx        (eig_ctx),
    .vec_rd_en      (vec_rd_en),
    .vec_rd_addr    (vec_rd_addr),
    .vec_rd_data    (vec_rd_data),
    .eig_release    (eig_release),
    .clear_max_pivot (clear_max_pivot),
    .max_pivot      (max_pivot),
    .busy           (busy),
    .cfg_sweeps     (cfg_sweeps),
    .cfg_nu         (cfg_nu),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_u0         (cfg_u0),
    .cfg_v0         (cfg_v0),
    .cfg_du         (cfg_du),
    .cfg_dv         (cfg_dv),
    .cfg_wavenumber (cfg_wavenumber)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // MAX_PIVOT clears at edges counted from the one that takes harv_end
  longint edge_count = 0;
  longint harvest_end_edge = 0;
  int harvest_ends = 0;
  int trial_harvest = -1;
  int clear_offsets [$];
  logic [7:0] pivot_trace [512];
  int pivot_least = 255;
  int pivot_most = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (harv_end) begin
      harvest_end_edge <= edge_count + 1;
      harvest_ends <= harvest_ends + 1;
    end
  end

  // drive a clear for the next edge, and record MAX_PIVOT after each edge of the trial's window
  always @(negedge clk) begin
    clear_max_pivot = 1'b0;
    if (harvest_ends == trial_harvest) begin
      foreach (clear_offsets[index]) begin
        if (edge_count + 1 - harvest_end_edge == longint'(clear_offsets[index])) begin
          clear_max_pivot = 1'b1;
        end
      end
      if (edge_count - harvest_end_edge < 512) begin
        pivot_trace[edge_count - harvest_end_edge] = max_pivot;
      end
    end
  end

  // note the shortest and longest pivot inside the sequencer
  always @(posedge clk) begin
    if (rst_n && dut.u_seq.pivot_end) begin
      if (int'(dut.u_seq.pivot_length) < pivot_least) pivot_least = int'(dut.u_seq.pivot_length);
      if (int'(dut.u_seq.pivot_length) > pivot_most) pivot_most = int'(dut.u_seq.pivot_length);
    end
  end

  logic [127:0] words [WORDS];
  logic [63:0] expected [EXPECTED];
  logic [31:0] case_total [1];
  string vectors;
  int failures;
  int case_failures;

  // report a mismatch, the first few of each case in full
  task automatic mismatch(input string what);
    if (case_failures < 8) begin
      $display("eigensolver_tb:   mismatch %s", what);
    end
    case_failures++;
  endtask

  // drive the two harvest passes, with gaps in the second
  task automatic harvest(input int bin, input bit immediate);
    if (!immediate) begin
      @(negedge clk);
    end
    harv_start = 1'b1;
    harv_bin = 4'(bin);
    @(negedge clk);
    harv_start = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (pass == 1 && $urandom_range(3) == 0) begin
          harv_valid = 1'b0;
          @(negedge clk);
        end
        harv_valid = 1'b1;
        harv_pass = 1'(pass);
        harv_index = 7'(w);
        harv_word = words[w];
        while (!harv_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
      harv_valid = 1'b0;
    end
    harv_end = 1'b1;
    @(negedge clk);
    harv_end = 1'b0;
  endtask

  // read every eigenvector word in a shuffled order, with bubbles
  task automatic check_vectors();
    int order [256];
    int issued;
    logic valid_1;
    logic valid_2;
    int address_1;
    int address_2;
    for (int k = 0; k < 256; k++) begin
      order[k] = k;
    end
    order.shuffle();
    issued = 0;
    valid_1 = 1'b0;
    valid_2 = 1'b0;
    address_1 = 0;
    address_2 = 0;
    while (issued < 256 || valid_1 || valid_2) begin
      @(negedge clk);
      if (valid_2 && vec_rd_data !== expected[17 + address_2]) begin
        mismatch($sformatf("eigenvector slot %0d mic %0d: got %016h expected %016h",
                           address_2 / 16, address_2 % 16, vec_rd_data, expected[17 + address_2]));
      end
      valid_2 = valid_1;
      address_2 = address_1;
      valid_1 = issued < 256 && $urandom_range(4) != 0;
      vec_rd_en = valid_1;
      if (valid_1) begin
        address_1 = order[issued];
        vec_rd_addr = 8'(address_1);
        issued++;
      end
    end
    vec_rd_en = 1'b0;
  endtask

  // run one bin through harvest, solve and read-out
  task automatic run_case(input int index, input bit immediate);
    int cycles;
    int sweeps;
    int shift;
    logic signed [27:0] value;
    $readmemh({vectors, "/words_", $sformatf("%0d", index), ".hex"}, words);
    $readmemh({vectors, "/expect_", $sformatf("%0d", index), ".hex"}, expected);
    sweeps = int'(expected[0][63:32]);
    shift = int'($signed(expected[0][31:0]));
    case_failures = 0;

    cfg_sweeps = 4'(sweeps);
    cfg_nu = 8'(3 + index);
    cfg_width = 8'(160 - index);
    cfg_height = 7'(120 - 2 * index);
    cfg_u0 = 16'(-1000 * index);
    cfg_v0 = 16'(777 + index);
    cfg_du = 16'(37 * index);
    cfg_dv = 16'(-5 * index);
    for (int b = 0; b < 15; b++) begin
      cfg_wavenumber[16 * b +: 16] = 16'(1000 * b + index);
    end

    while (!eig_idle) begin
      @(negedge clk);
    end
    $display("eigensolver_tb: case %0d, %0d sweeps: harvest", index, sweeps);
    harvest((index + 2) % 15, immediate);

    // change the configuration so that sampling is seen
    cfg_nu = 8'd99;
    cfg_wavenumber = '1;

    cycles = 0;
    while (!eig_done && cycles < SOLVE_TIMEOUT) begin
      if (!busy || eig_idle) begin
        mismatch("busy low or idle high during the solve");
      end
      @(negedge clk);
      cycles++;
    end
    if (!eig_done) begin
      mismatch("no eig_done");
    end
    $display("eigensolver_tb: case %0d: eigenvalues after %0d cycles, longest pivot %0d", index, cycles, max_pivot);

    for (int k = 0; k < 16; k++) begin
      value = eig_values[28 * k +: 28];
      if (64'(value) !== expected[1 + k]) begin
        mismatch($sformatf("eigenvalue %0d: got %0d expected %0d", k, value, $signed(expected[1 + k])));
      end
    end
    if (eig_ctx.shift !== 6'(shift) || eig_ctx.bin !== 4'((index + 2) % 15) || eig_ctx.sweeps !== 4'(sweeps)
        || eig_ctx.nu !== 8'(3 + index) || eig_ctx.width !== 8'(160 - index) || eig_ctx.height !== 7'(120 - 2 * index)
        || eig_ctx.u0 !== 16'(-1000 * index) || eig_ctx.v0 !== 16'(777 + index) || eig_ctx.du !== 16'(37 * index)
        || eig_ctx.dv !== 16'(-5 * index) || eig_ctx.wavenumber !== 16'(1000 * ((index + 2) % 15) + index)) begin
      mismatch($sformatf("context %p, expected shift %0d", eig_ctx, shift));
    end
    if (busy || eig_idle) begin
      mismatch("busy or idle while the eigenvectors are held");
    end

    check_vectors();

    @(negedge clk);
    eig_release = 1'b1;
    @(negedge clk);
    eig_release = 1'b0;
    @(negedge clk);
    if (!eig_idle || eig_done) begin
      mismatch("not idle after release");
    end

    if (case_failures == 0) begin
      $display("eigensolver_tb: case %0d: PASS", index);
    end else begin
      $display("eigensolver_tb: case %0d: FAIL, %0d mismatches", index, case_failures);
    end
    failures += case_failures;
  endtask

  // Reset, harvest the loaded words and run the first two pivots, clearing MAX_PIVOT at an edge counted from
  // the harvest's end (none for a negative offset)
  task automatic pivot_trial(input int clear_at);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clear_offsets.delete();
    if (clear_at >= 0) begin
      clear_offsets.push_back(clear_at);
    end
    for (int offset = 0; offset < 512; offset++) begin
      pivot_trace[offset] = 'x;
    end
    trial_harvest = harvest_ends + 1;
    harvest(5, 1'b0);
    while (!(harvest_ends == trial_harvest && edge_count - harvest_end_edge >= 511)) begin
      @(negedge clk);
    end
    trial_harvest = -1;
    clear_offsets.delete();
  endtask

  // compare MAX_PIVOT over edges of the last trial with one value
  function automatic int pivot_expect(input string what, input int first_edge, input int last_edge,
                                      input logic [7:0] expected);
    for (int offset = first_edge; offset <= last_edge; offset++) begin
      if (pivot_trace[offset] !== expected) begin
        $display("eigensolver_tb:   %s: MAX_PIVOT %0d after edge %0d, expected %0d", what, pivot_trace[offset], offset,
                 expected);
        return 1;
      end
    end
    return 0;
  endfunction

  // find the first edge after a given one at which MAX_PIVOT is not 0
  function automatic int pivot_rise(input int after);
    for (int offset = after + 1; offset < 512; offset++) begin
      if (pivot_trace[offset] !== 8'd0) begin
        return offset;
      end
    end
    return 511;
  endfunction

  // MAX_PIVOT clears against the end of a pivot that would set a new maximum, and in the middle of a pivot
  task automatic clear_trials();
    int first_end;
    int first_length;
    int second_end;
    int second_length;
    int wrong;
    $display("eigensolver_tb: MAX_PIVOT clears, edges counted from the end of the harvest");
    $readmemh({vectors, "/words_0.hex"}, words);
    cfg_sweeps = 4'd1;

    // find the first pivot's end, at which MAX_PIVOT leaves 0
    pivot_trial(-1);
    first_end = pivot_rise(0);
    first_length = int'(pivot_trace[first_end]);
    wrong = pivot_expect("no clear", 0, first_end - 1, 8'd0);
    $display("eigensolver_tb: no clear: the first pivot ends at edge %0d and MAX_PIVOT takes %0d", first_end,
             first_length);

    // clear one edge after it, so that the second pivot's end shows
    pivot_trial(first_end + 1);
    second_end = pivot_rise(first_end + 1);
    second_length = int'(pivot_trace[second_end]);
    wrong += pivot_expect("clear one edge after the pivot's end", first_end, first_end, 8'(first_length));
    wrong += pivot_expect("clear one edge after the pivot's end", first_end + 1, second_end - 1, 8'd0);
    $display("eigensolver_tb: clear at edge %0d: MAX_PIVOT %0d, then 0 until the second pivot ends at edge %0d with %0d",
             first_end + 1, pivot_trace[first_end], second_end, second_length);

    // clear at the same edge, where the new maximum is lost
    pivot_trial(first_end);
    wrong += pivot_expect("clear at the pivot's end", first_end, second_end - 1, 8'd0);
    wrong += pivot_expect("clear at the pivot's end", second_end, second_end, 8'(second_length));
    $display("eigensolver_tb: clear at edge %0d: MAX_PIVOT %0d after it and %0d after the second pivot", first_end,
             pivot_trace[first_end], pivot_trace[second_end]);

    // clear one edge before
    pivot_trial(first_end - 1);
    wrong += pivot_expect("clear one edge before the pivot's end", first_end - 1, first_end - 1, 8'd0);
    wrong += pivot_expect("clear one edge before the pivot's end", first_end, first_end, 8'(first_length));
    $display("eigensolver_tb: clear at edge %0d: MAX_PIVOT %0d after the pivot's end", first_end - 1,
             pivot_trace[first_end]);

    // clear in the middle of the first and of the second pivot, which must still count from its own start
    pivot_trial(first_end - 50);
    wrong += pivot_expect("clear in the first pivot", first_end - 50, first_end - 1, 8'd0);
    wrong += pivot_expect("clear in the first pivot", first_end, first_end, 8'(first_length));
    $display("eigensolver_tb: clear at edge %0d: MAX_PIVOT %0d after the first pivot", first_end - 50,
             pivot_trace[first_end]);
    pivot_trial(second_end - 50);
    wrong += pivot_expect("clear in the second pivot", second_end - 51, second_end - 51, 8'(first_length));
    wrong += pivot_expect("clear in the second pivot", second_end - 50, second_end - 1, 8'd0);
    wrong += pivot_expect("clear in the second pivot", second_end, second_end, 8'(second_length));
    $display("eigensolver_tb: clear at edge %0d: MAX_PIVOT %0d, then 0, then %0d after the second pivot",
             second_end - 50, pivot_trace[second_end - 51], pivot_trace[second_end]);
    if (first_length == 0 || second_length == 0 || second_end <= first_end) begin
      wrong++;
      $display("eigensolver_tb:   the trials found no two pivots");
    end

    // end the last trial's solve
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (wrong == 0) begin
      $display("eigensolver_tb: MAX_PIVOT clears: PASS");
    end else begin
      $display("eigensolver_tb: MAX_PIVOT clears: FAIL, %0d mismatches", wrong);
    end
    failures += wrong;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/eigen/vectors";
    end
    $readmemh({vectors, "/cases.hex"}, case_total);
    failures = 0;
    rst_n = 1'b0;
    harv_start = 1'b0;
    harv_bin = '0;
    harv_valid = 1'b0;
    harv_pass = 1'b0;
    harv_index = '0;
    harv_word = '0;
    harv_end = 1'b0;
    vec_rd_en = 1'b0;
    vec_rd_addr = '0;
    eig_release = 1'b0;
    clear_max_pivot = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!eig_idle || busy || eig_done || max_pivot != 8'd0) begin
      failures++;
      $display("eigensolver_tb: outputs after reset: idle %b busy %b done %b max_pivot %0d", eig_idle, busy, eig_done, max_pivot);
    end

    for (int index = 0; index < int'(case_total[0]); index++) begin
      run_case(index, 1'b0);
    end
    $display("eigensolver_tb: pivot lengths %0d to %0d cycles", pivot_least, pivot_most);
    clear_trials();

    // reset in the middle of a solve, start the bin again in the first cycle after it
    $display("eigensolver_tb: reset during the solve of case 0");
    $readmemh({vectors, "/words_0.hex"}, words);
    cfg_sweeps = 4'd2;
    harvest(5, 1'b0);
    repeat (3000) @(negedge clk);
    if (!busy) begin
      failures++;
      $display("eigensolver_tb: not busy before the reset");
    end
    rst_n = 1'b0;
    @(negedge clk);
    if (harv_ready) begin
      failures++;
      $display("eigensolver_tb: harv_ready high in reset");
    end
    repeat (2) @(negedge clk);
    if (!eig_idle || busy || eig_done || max_pivot != 8'd0 || eig_values != '0 || eig_ctx != '0) begin
      failures++;
      $display("eigensolver_tb: outputs in reset: idle %b busy %b done %b max_pivot %0d", eig_idle, busy, eig_done, max_pivot);
    end
    rst_n = 1'b1;
    run_case(0, 1'b1);

    $display("FIGURE pivot_cycles %0d", max_pivot);
    if (max_pivot > 8'(PIVOT_LIMIT)) begin
      failures++;
      $display("eigensolver_tb: longest pivot %0d exceeds %0d", max_pivot, PIVOT_LIMIT);
    end
    if (failures == 0) begin
      $display("eigensolver_tb: PASS, %0d cases", case_total[0]);
      $finish;
    end else begin
      $fatal(1, "eigensolver_tb: FAIL, %0d mismatches", failures);
    end
  end

endmodule
