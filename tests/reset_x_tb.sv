// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 3000;
  localparam int SPECTRUM_WORDS = 48;

  // Count edges 0 to 2 of the synchronizer before judging, because the logic is reset at edge 2.
  localparam int PROPAGATION_CYCLES = 3;

  // Start the APB clock off the core clock's grid, because the two are unrelated.
  localparam real APB_DELAY_NS = 0.37;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic spec_valid = 1'b0;
  logic spec_ready;
  logic [35:0] spec_data = '0;
  logic [3:0] spec_bin = '0;
  logic map_tvalid;
  logic map_tready = 1'b1;
  logic [31:0] map_tdata;
  logic map_tlast;
  logic [4:0] map_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  bit release_early;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  bit read_checking = 1'b0;
  int core_cycle = 0;
  int apb_cycle = 0;
  int core_checked = 0;
  int apb_checked = 0;
  int read_checked = 0;
  int unknowns = 0;
  logic spectrum_taken = 1'b0;
  int unknown_count [string];
  int unknown_first [string];
  int unknown_last [string];
  string unknown_domain [string];

  bfe_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .spec_valid  (spec_valid),
    .spec_ready  (spec_ready),
    .spec_data   (spec_data),
    .spec_bin    (spec_bin),
    .map_tvalid  (map_tvalid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .map_tuser   (map_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // functional clocks
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;

  initial begin
    #(APB_DELAY_NS);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // count rising edges from time 0, while both resets are low
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == PROPAGATION_CYCLES) begin
      core_checking = 1'b1;
    end
  end

  always @(posedge apb_clk) begin
    apb_cycle++;
    if (apb_cycle == PROPAGATION_CYCLES) begin
      apb_checking = 1'b1;
    end
  end

  // Count an output that is not 0 or 1, and print its first cycles
  task automatic unknown(string domain, int cycle, string name, logic [31:0] value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
      unknown_domain[name] = domain;
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
    if (unknown_count[name] <= 3) begin
      $display("%0t ps  %s cycle %0d: %s = %b is unknown", $time, domain, cycle, name, value);
    end
  endtask

  // check in the middle of each cycle
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(spec_ready)) unknown("core_clk", core_cycle, "spec_ready", spec_ready);
      if ($isunknown(map_tvalid)) unknown("core_clk", core_cycle, "map_tvalid", map_tvalid);
      if ($isunknown(map_tlast)) unknown("core_clk", core_cycle, "map_tlast", map_tlast);
      if ($isunknown(map_tuser)) unknown("core_clk", core_cycle, "map_tuser", map_tuser);
      if ($isunknown(scan_out)) unknown("core_clk", core_cycle, "scan_out", scan_out);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      apb_checked++;
      if ($isunknown(apb_pready)) unknown("apb_clk", apb_cycle, "apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) unknown("apb_clk", apb_cycle, "apb_pslverr", apb_pslverr);
    end
    if (read_checking) begin
      read_checked++;
      if ($isunknown(apb_prdata)) unknown("apb_clk", apb_cycle, "apb_prdata", apb_prdata);
    end
  end

  // One APB transfer, held until the cycle with apb_pready high
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 50) begin
      @(negedge apb_clk);
      waited++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("%0t ps  apb_clk cycle %0d: no apb_pready after 50 cycles", $time, apb_cycle);
      unknowns++;
    end else if (!write && !read_checking) begin
      read_checking = 1'b1;
      $display("first read completed in apb_clk cycle %0d: apb_prdata = %h, apb_pslverr = %b",
               apb_cycle, read_data, error);
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // note each word that the block takes
  always @(posedge core_clk) begin
    spectrum_taken <= spec_valid && spec_ready;
  end

  // spectrum words into bin 0
  task automatic send_spectrum(int words);
    int sent;
    int waited;
    sent = 0;
    waited = 0;
    @(negedge core_clk);
    spec_valid = 1'b1;
    while (sent < words && waited < 20 * words) begin
      waited++;
      spec_data = {18'(sent * 977), 18'(sent * 331)};
      spec_bin = 4'd0;
      @(negedge core_clk);
      if (spectrum_taken) begin
        sent++;
      end
    end
    spec_valid = 1'b0;
    $display("%0d of %0d spectrum words taken", sent, words);
  endtask

  // Release the resets, then read, write and stream. With +release_early the pins rise before
  // the first clock edge, so no flop is ever reset.
  initial begin
    logic [31:0] read_data;
    logic error;

    release_early = $test$plusargs("release_early");
    $display("both resets low with both clocks running; core_rst_n for %0d core_clk cycles, apb_rst_n for %0d apb_clk cycles%s",
             CORE_RESET_CYCLES, APB_RESET_CYCLES, release_early ? ", released before the first edge" : "");
    $display("control outputs are judged from rising edge %0d of each clock on", PROPAGATION_CYCLES);
    if (release_early) begin
      #(CORE_PERIOD_NS / 4);
      core_rst_n = 1'b1;
      apb_rst_n = 1'b1;
    end else begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        begin
          repeat (APB_RESET_CYCLES) @(posedge apb_clk);
          @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end
      join
    end

    // registers
    fork
      begin
        apb_access(1'b0, 12'h000, 32'h0, read_data, error);
        apb_access(1'b1, 12'h010, 32'h0000_0004, read_data, error);
        apb_access(1'b0, 12'h008, 32'h0, read_data, error);
        apb_access(1'b0, 12'h0FC, 32'h0, read_data, error);
        apb_access(1'b0, 12'h100, 32'h0, read_data, error);
      end
      send_spectrum(SPECTRUM_WORDS);
    join

    while (core_cycle < RUN_CORE_CYCLES) begin
      @(posedge core_clk);
    end

    finish();
  end

  // Summarize each unknown output and give the verdict
  task automatic finish();
    $display("checked %0d core_clk cycles and %0d apb_clk cycles of the control outputs, and %0d apb_clk cycles of apb_prdata",
             core_checked, apb_checked, read_checked);
    foreach (unknown_count[name]) begin
      $display("unknown: %s in %0d %s cycles, first %0d, last %0d", name, unknown_count[name], unknown_domain[name],
               unknown_first[name], unknown_last[name]);
    end
    if (!read_checking) begin
      $display("RESET-X FAIL: no read completed");
      $fatal(1);
    end else if (unknowns > 0) begin
      $display("RESET-X FAIL: %0d unknown values", unknowns);
      $fatal(1);
    end else begin
      $display("RESET-X PASS");
      $finish;
    end
  endtask

  // watchdog
  initial begin
    #(CORE_PERIOD_NS * RUN_CORE_CYCLES * 4);
    $display("watchdog after %0d core_clk cycles", core_cycle);
    read_checking = 1'b0;
    finish();
  end

endmodule
