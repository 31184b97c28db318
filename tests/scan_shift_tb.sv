// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SEGMENTS = 5;
  localparam real PERIOD_NS = 10.0;
  localparam int WATCHDOG_CYCLES = 20000;

  // Start the APB clock 3 ns after the core clock, because the two are unrelated in shift too.
  localparam real APB_DELAY_NS = 3.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic chain_in [CHAINS];
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] apb_prdata;
  logic spec_ready;
  logic map_tvalid;
  logic map_tlast;
  logic [31:0] map_tdata;
  logic [4:0] map_tuser;

  int length [CHAINS];
  bit on_apb_clock [CHAINS];
  int cycles;
  int failed_chains;
  string segment_names [SEGMENTS] = '{"ones", "zeros", "walking one", "walking zero", "random"};

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = chain_in[chain];
    end
  end

  bfe_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .spec_valid  (1'b0),
    .spec_ready  (spec_ready),
    .spec_data   (36'd0),
    .spec_bin    (4'd0),
    .map_tvalid  (map_tvalid),
    .map_tready  (1'b0),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .map_tuser   (map_tuser),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks at the shift rate
  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_DELAY_NS);
    forever #(PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // Spread chain and cycle over 32 bits and take one
  function automatic bit random_bit(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (cycle * 32'h9E3779B1) ^ ((chain + 1) * 32'h85EBCA6B);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[16];
  endfunction

  // Give the bit shifted in at a cycle: n ones, n zeros, a one among n zeros, a zero among n ones, then random bits
  function automatic bit pattern(int chain, int cycle, int n);
    int segment;
    int place;
    segment = cycle / n;
    place = cycle % n;
    case (segment)
      0: return 1'b1;
      1: return 1'b0;
      2: return place == 0;
      3: return place != n / 2;
      default: return random_bit(chain, cycle);
    endcase
  endfunction

  task automatic wait_edge(bit apb, bit rising);
    if (apb && rising) begin
      @(posedge apb_clk);
    end else if (apb) begin
      @(negedge apb_clk);
    end else if (rising) begin
      @(posedge core_clk);
    end else begin
      @(negedge core_clk);
    end
  endtask

  // Shift one chain and compare each bit that leaves it with the bit that entered n cycles before
  task automatic shift_chain(int chain);
    int n;
    bit inverts;
    bit expected;
    bit filled;
    int source;
    int errors [SEGMENTS];
    int first_error;
    int seen_after;
    bit seen_inverted;
    string verdicts;
    string clock_name;
    string seen_polarity;
    string expected_polarity;

    n = length[chain];
    inverts = n[0];
    first_error = -1;
    seen_after = -1;
    seen_inverted = 1'b0;
    filled = 1'b0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      errors[segment] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_edge(on_apb_clock[chain], 1'b0);
      chain_in[chain] = pattern(chain, cycle, n);
      wait_edge(on_apb_clock[chain], 1'b1);
      #1;

      // compare from the first bit that has passed the whole chain
      if (cycle >= n - 1) begin
        source = cycle - n + 1;
        expected = pattern(chain, source, n) ^ inverts;
        if (scan_out[chain] !== expected) begin
          errors[source / n < SEGMENTS ? source / n : SEGMENTS - 1]++;
          if (first_error < 0) begin
            first_error = cycle;
          end
        end
      end

      // time the walking one from its entry to its exit, whatever the chain's length
      if (cycle == 2 * n - 1) begin
        filled = scan_out[chain];
      end else if (cycle >= 2 * n && seen_after < 0 && scan_out[chain] !== filled) begin
        seen_after = cycle - 2 * n + 1;
        seen_inverted = scan_out[chain] === 1'b0;
      end
    end

    verdicts = "";
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      verdicts = {verdicts, $sformatf("  %s %s", segment_names[segment], errors[segment] == 0 ? "ok" : $sformatf("%0d bad", errors[segment]))};
    end
    clock_name = on_apb_clock[chain] ? "apb_clk " : "core_clk";
    if (first_error < 0) begin
      $display("chain %2d  %s  %4d flops  pass %s", chain, clock_name, n, verdicts);
    end else begin
      failed_chains++;
      seen_polarity = seen_inverted ? "inverted" : "not inverted";
      expected_polarity = inverts ? "inverted" : "not inverted";
      $display("chain %2d  %s  %4d flops  FAIL %s", chain, clock_name, n, verdicts);
      if (seen_after < 0) begin
        $display("chain %2d  first wrong bit at cycle %0d; the walking one never left (expected after %0d cycles, %s)",
                 chain, first_error, n, expected_polarity);
      end else begin
        $display("chain %2d  first wrong bit at cycle %0d; the walking one left after %0d cycles, %s (expected %0d, %s)",
                 chain, first_error, seen_after, seen_polarity, n, expected_polarity);
      end
    end
  endtask

  initial begin
    int longest;

    // read the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_in[chain] = 1'b0;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 2) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("apb_%0d=%%d", chain), on_apb_clock[chain])) begin
        on_apb_clock[chain] = 1'b0;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 6 * longest;
    failed_chains = 0;
    $display("shifting %0d chains for %0d cycles at %0.1f ns, scan_en and test_mode high", CHAINS, cycles, PERIOD_NS);

    // shift every chain at once
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
  end

  // watchdog
  initial begin
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("SCAN FAIL: watchdog after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1);
  end

endmodule
