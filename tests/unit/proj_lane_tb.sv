// Projection lane unit testbench
`timescale 1ns / 1ps

module proj_lane_tb;

  parameter int WORDS = 128;

  localparam int EIGS = WORDS / 16;
  localparam int ADDRESS_W = $clog2(WORDS);
  localparam int PASSES = 40;
  localparam int TIMEOUT = 200_000;

  // Field limits of the block specification: coefficients within +-(2^17-1), their sum, and
  // phasor parts of at most 2^16 with their sums and differences. Fields are drawn apart, so
  // the terms reach further than a real coefficient and phasor would take them.
  localparam longint COEF_LIMIT = 131071;
  localparam longint COEF_SUM_LIMIT = 2 * COEF_LIMIT;
  localparam longint PHASOR_LIMIT = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        read_enable = 1'b0;
  logic [ADDRESS_W-1:0] read_address = '0;
  logic        write_enable = 1'b0;
  logic [ADDRESS_W-1:0] write_address = '0;
  logic [54:0] write_data = '0;
  logic        capture_valid = 1'b0;
  logic        capture_first = 1'b0;
  logic        capture_last = 1'b0;
  logic        capture_final = 1'b0;
  logic [55:0] phasor = '0;
  logic [49:0] lane_sum;
  logic        sum_valid;

  logic [54:0] words [WORDS];
  logic [55:0] phasors [WORDS];
  logic [49:0] expected;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  bit bad = 1'b0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  proj_lane #(
    .WORDS (WORDS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .capture_valid (capture_valid),
    .capture_first (capture_first),
    .capture_last  (capture_last),
    .capture_final (capture_final),
    .phasor        (phasor),
    .lane_sum      (lane_sum),
    .sum_valid     (sum_valid)
  );

  // Draw a value between two limits, with the limits, zero and small values often.
  function automatic longint draw(input longint low, input longint high);
    case ($urandom_range(9))
      0: return low;
      1: return high;
      2: return 0;
      3: return longint'($urandom_range(2)) - 1;
      4: return low + longint'($urandom_range(3));
      5: return -(longint'(1) << $urandom_range(16));
      6: return (longint'(1) << $urandom_range(16)) - 1;
      default: return low + longint'({$urandom, $urandom} % longint'(high - low + 1));
    endcase
  endfunction

  // Truncate and limit a projection as the block specification gives it
  function automatic longint limit_projection(input longint value);
    longint shifted;
    shifted = value >>> 13;
    if (shifted > 64'sd8388607) begin
      return 64'sd8388607;
    end else if (shifted < -64'sd8388607) begin
      return -64'sd8388607;
    end
    return shifted;
  endfunction

  // Wrap a value to the 39-bit accumulator
  function automatic longint wrap39(input longint value);
    logic [38:0] bits;
    bits = value[38:0];
    return longint'($signed(bits));
  endfunction

  // Fill the memory and the phasors of one pass and compute the lane sum it must give
  task automatic prepare(input int eigs);
    longint coef_sum;
    longint coef_re;
    longint coef_im;
    longint steer_re;
    longint steer_sum;
    longint steer_diff;
    longint proj_re;
    longint proj_im;
    longint part_re;
    longint part_im;
    logic [49:0] total;
    total = '0;
    for (int j = 0; j < eigs; j++) begin
      proj_re = 0;
      proj_im = 0;
      for (int mic = 0; mic < 16; mic++) begin
        coef_sum = draw(-COEF_SUM_LIMIT, COEF_SUM_LIMIT);
        coef_re = draw(-COEF_LIMIT, COEF_LIMIT);
        coef_im = draw(-COEF_LIMIT, COEF_LIMIT);
        steer_re = draw(-PHASOR_LIMIT, PHASOR_LIMIT);
        steer_sum = draw(-2 * PHASOR_LIMIT, 2 * PHASOR_LIMIT);
        steer_diff = draw(-2 * PHASOR_LIMIT, 2 * PHASOR_LIMIT);
        words[16*j+mic] = {coef_sum[18:0], coef_re[17:0], coef_im[17:0]};
        phasors[16*j+mic] = {steer_re[17:0], steer_sum[18:0], steer_diff[18:0]};
        proj_re = wrap39(proj_re + steer_re * coef_sum - steer_diff * coef_im);
        proj_im = wrap39(proj_im + steer_re * coef_sum + steer_sum * coef_re);
      end
      part_re = limit_projection(proj_re);
      part_im = limit_projection(proj_im);
      total = total + 50'(part_re * part_re) + 50'(part_im * part_im);
    end
    expected = total;
  endtask

  // Write the coefficient words of a pass. Stimulus changes at the falling edge, away from
  // the gated write clock of the memory.
  task automatic write_words(input int eigs);
    for (int a = 0; a < 16 * eigs; a++) begin
      @(negedge clk);
      write_enable <= 1'b1;
      write_address <= ADDRESS_W'(a);
      write_data <= words[a];
    end
    @(negedge clk);
    write_enable <= 1'b0;
  endtask

  // Read the words one a cycle, with the flags and the phasor a cycle later as the imager
  // gives them, then wait for the lane sum.
  task automatic run_pass(input int eigs);
    for (int a = 0; a <= 16 * eigs; a++) begin
      @(negedge clk);
      read_enable <= a < 16 * eigs;
      read_address <= ADDRESS_W'(a);
      capture_valid <= a > 0;
      capture_first <= a > 0 && (a - 1) % 16 == 0;
      capture_last <= a > 0 && (a - 1) % 16 == 15;
      capture_final <= a == 16 * eigs;
      phasor <= a > 0 ? phasors[a-1] : 56'd0;
    end
    @(negedge clk);
    read_enable <= 1'b0;
    capture_valid <= 1'b0;
    capture_first <= 1'b0;
    capture_last <= 1'b0;
    capture_final <= 1'b0;
    phasor <= 56'({$urandom, $urandom});
    while (!sum_valid && cycle < TIMEOUT) begin
      @(posedge clk);
    end
  endtask

  // Check each lane sum against the reference. With +bad the fourth reference is corrupted.
  always @(posedge clk) begin
    logic [49:0] reference;
    if (rst_n && sum_valid) begin
      reference = (bad && checked == 3) ? expected ^ 50'd1 : expected;
      if (lane_sum !== reference) begin
        $error("proj_lane_tb: lane sum %013h, reference %013h", lane_sum, reference);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    int eigs;
    bad = $test$plusargs("bad");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int pass = 0; pass < PASSES; pass++) begin
      eigs = (pass % 4 == 0) ? EIGS : $urandom_range(1, EIGS);
      prepare(eigs);
      write_words(eigs);
      run_pass(eigs);
      @(posedge clk);
    end
    repeat (5) @(posedge clk);
    if (cycle >= TIMEOUT || checked != PASSES) begin
      $error("proj_lane_tb: %0d of %0d lane sums seen", checked, PASSES);
      errors++;
    end
    if (errors == 0) begin
      $display("proj_lane_tb: PASS, %0d lane sums of %0d-word passes match the reference", checked, WORDS);
      $finish;
    end else begin
      $fatal(1, "proj_lane_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
