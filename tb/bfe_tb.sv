// Pomfret-BFE top-level testbench
module bfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bfe_tb_pkg::*;

  // clocks, resets and ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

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

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // design under test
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // protocol checks
  logic judge = 1'b0;
  int protocol_errors;

  bfe_tb_checks u_checks (
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .judge       (judge),
    .test_mode   (test_mode),
    .spec_ready  (spec_ready),
    .map_tvalid  (map_tvalid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .map_tuser   (map_tuser),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_out    (scan_out),
    .error_count (protocol_errors)
  );

  // Bench state

  // run settings
  string test_name = "";
  string case_root = "tests/cases";
  real core_period = 1.0;
  real core_drive = 0.2;
  real apb_period = 10.0;
  real apb_phase = 3.37;
  real watchdog_ns = 2.0e6;
  int errors = 0;
  longint core_cycle = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // reference case
  string case_name = "";
  logic [31:0] case_counts [0:3];
  logic [43:0] case_config [0:MAX_CONFIG-1];
  logic [39:0] case_spectra [0:MAX_SPECTRA-1];
  logic [31:0] case_eig [0:18*MAX_MAPS-1];
  logic [31:0] case_map [0:MAX_MAP_WORDS-1];
  int case_config_count = 0;
  int case_word_count = 0;
  int case_bin_count = 0;
  int case_map_count = 0;

  // snapshots of each bin as start indices into case_spectra
  int bin_snapshots [NUM_BINS];
  int snapshot_start [NUM_BINS][MAX_SNAPSHOTS];
  bit word_starts_snapshot [MAX_SPECTRA];
  int case_dropped_words = 0;

  // register contents as written
  logic [31:0] shadow [0:1023];

  // register server
  logic apb_busy = 1'b0;
  bit apb_reserved = 1'b0;
  bit request_pending = 1'b0;
  int request_op = 0;
  bit request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  logic [31:0] request_mask = '0;
  string request_what = "";
  logic [31:0] response_data = '0;
  bit response_slverr = 1'b0;
  bit response_done = 1'b0;
  real apb_setup_time = 0.0;
  real apb_end_time = 0.0;
  real last_reset_time = 0.0;
  int response_latency = 0;
  bit response_chained = 1'b0;
  int apb_timeouts = 0;
  bit apb_keep_select = 1'b0;
  bit apb_chained = 1'b0;
  int register_words = 64;
  int slot_count = 16;

  // spectrum server
  bit spec_pending = 1'b0;
  int spec_command = 0;
  int spec_args [5];
  bit spec_abort = 1'b0;
  longint spec_accepted = 0;
  bit background_enable = 1'b0;
  int background_sent = 0;
  int inserted_short_words = 0;
  int inserted_tag15_words = 0;
  longint quiet_cycles = 0;
  int burst_words = 0;
  bit burst_open = 1'b0;
  int port_tag = -1;
  int port_words = 0;
  longint read_end = 0;
  longint hold_since = 0;

  // model of spec_ready, with the last read of each buffered snapshot known to lie in an interval
  localparam longint READY_HARVEST_MIN = 200;
  localparam longint READY_HARVEST_MAX = 400;
  localparam longint READY_HOLD_MARGIN = 500;
  localparam longint READY_SOLVE_CYCLES = 12720;
  longint ready_arrive [2];
  longint ready_nominal_low [2];
  longint ready_nominal_high [2];
  longint ready_start_low [2];
  longint ready_start_high [2];
  longint ready_release_low [2];
  longint ready_release_high [2];
  bit ready_waited [2];
  bit ready_delay [2];
  bit ready_drop [2];
  bit ready_dropped [2];
  int ready_pending = 0;
  bit hold_known = 1'b1;
  bit ctrl_in_flight = 1'b0;
  longint ready_hold_edges = 0;
  longint ready_high_edges = 0;
  int ready_snapshots [NUM_BINS];
  bit ready_counts_exact = 1'b1;
  longint ready_checked = 0;
  longint ready_checked_clear = 0;
  longint ready_undecided = 0;
  int ready_harvests = 0;
  longint ready_harvest_last = -READY_SOLVE_CYCLES;
  longint ready_delay_least = 0;
  longint ready_delay_most = 0;

  // expected maps, in output order
  int expect_count = 0;
  logic [3:0] expect_bin [MAX_MAPS];
  int expect_width [MAX_MAPS];
  int expect_height [MAX_MAPS];
  int expect_base [MAX_MAPS];
  int expect_eig [MAX_MAPS];
  int expect_relate [MAX_MAPS];
  int expect_column [MAX_MAPS];
  int expect_row [MAX_MAPS];
  int expect_stride [MAX_MAPS];
  int expect_scale [MAX_MAPS];
  int expect_offset [MAX_MAPS];
  int expect_shift_offset [MAX_MAPS];
  bit expect_differ [MAX_MAPS];
  bit expect_empty [MAX_MAPS];

  // observed maps
  int map_index = 0;
  int pixel_index = 0;
  int maps_done = 0;
  int maps_since_reset = 0;
  int map_mismatches = 0;
  int pixels_alike = 0;
  int seen_count = 0;
  int seen_base [MAX_MAPS];
  logic [31:0] seen_words [MAX_MAP_WORDS];
  longint map_first_cycle [MAX_MAPS];
  longint map_last_cycle [MAX_MAPS];
  real map_first_time [MAX_MAPS];
  real map_last_time [MAX_MAPS];
  bit map_stalled [MAX_MAPS];

  // map_tready pattern, 0 high, 1 random, 2 low and 3 random with long low stretches
  int tready_mode = 0;
  int tready_percent = 70;
  logic [31:0] tready_state = 32'h0BAD_BEEF;
  int tready_low_left = 0;

  // eigenvalue watcher
  bit eig_watch_enable = 1'b0;
  bit eig_watch_running = 1'b0;
  int eig_events = 0;
  int eig_mismatches = 0;
  logic [31:0] eig_info_seen [MAX_MAPS];
  logic [31:0] eig_value_seen [MAX_MAPS][16];
  logic [31:0] last_eig_info = '0;

  // expected counters and events
  int expect_drop_words = 0;
  int expect_drop_snapshots = 0;
  logic [31:0] expect_events = '0;
  int pivot_events_needed = 1;

  // SPEC_STALL model, with each edge numbered by the value that core_cycle takes at it
  localparam int STALL_LOG = 4096;
  longint stall_edge = 0;
  logic [1:0] stall_pins = 2'b11;
  bit stall_in_reset = 1'b0;
  bit stall_must = 1'b0;
  bit stall_may = 1'b0;
  longint stall_last = -1;
  bit stall_log_must [STALL_LOG];
  bit stall_log_may [STALL_LOG];
  longint stall_log_last [STALL_LOG];
  longint clear_first [$];
  longint clear_last [$];
  bit clear_optional [$];
  longint stall_count = 0;
  longint stall_first = -1;
  bit stall_armed = 1'b0;
  int reset_offers = 0;
  longint ready_low_edges = 0;
  longint stall_reads = 0;
  longint stall_reads_open = 0;

  // spectrum port around stalls
  bit held_found = 1'b0;
  int offers_taken = 0;

  // statistics clears
  longint apb_setup_cycle = 0;
  longint apb_end_cycle = 0;
  longint last_word_edge = 0;
  bit traffic_enable = 1'b0;
  bit traffic_drops = 1'b0;
  int traffic_rounds = 0;
  longint word_drop_edges [$];
  int word_drop_counts [$];
  longint snapshot_drop_edges [$];

  // step server
  bit step_pending = 1'b0;
  int step_command = 0;
  longint step_args [3];
  string step_text = "";
  bit step_result = 1'b0;

  // test selection
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  // Run settings and reporting

  localparam int PRINT_LIMIT = 20;
  localparam int APB_TIMEOUT = 400;
  localparam int EIG_POLL_CYCLES = 20;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int APB_LATENCY = 5;
  localparam int APB_TIMEOUT_LIMIT = 4;

  // Count and print a failure
  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("[%0t] ERROR %s", $realtime, message);
    end
  endfunction

  // Print a progress line
  function automatic void note(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  // Give a run's time limit from its cycles, in ns of a core clock no faster than the rated one
  function automatic real run_limit(input real cycles);
    return cycles * (core_period > 1.0 ? core_period : 1.0);
  endfunction

  // Draw a number in [0, range)
  function automatic int draw(input int range);
    random_state = random_step(random_state);
    if (range <= 1) return 0;
    return int'(random_state % range);
  endfunction

  // Count core cycles
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Print the verdict as the last line
  final begin
    if (errors + protocol_errors != 0) begin
      $error("%0d bench and %0d protocol checks failed", errors, protocol_errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
  end

  // Clocks and watchdog

  // Start both clocks from the plusargs
  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name) == 0) begin
      test_name = "workload";
    end
    if ($value$plusargs("cases=%s", case_root) == 0) begin
      case_root = "tests/cases";
    end
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period = value;
    end
    core_drive = core_period / 5.0;
    if (test_name == "framing" || test_name == "apb_reset" || test_name == "angle_range"
        || test_name == "bin_order" || test_name == "apb_reset_alone") begin
      apb_period = 10.03;
    end
    if ($value$plusargs("apb_period_ns=%f", value)) begin
      apb_period = value;
    end
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_step(random_state ^ 32'h9E37_79B9);
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0);
          apb_clk = ~apb_clk;
        end
      end
    join_none
  end

  // Fail a run that hangs
  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog: %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  // Reference case files

  // Check that a file can be opened for reading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Read the five files of a case
  task automatic do_load_case(input string name, output bit loaded);
    string folder;
    string names [5];
    folder = {case_root, "/", name};
    names[0] = "counts.hex";
    names[1] = "config.hex";
    names[2] = "spectra.hex";
    names[3] = "expect_eig.hex";
    names[4] = "expect_map.hex";
    loaded = 1'b0;
    case_name = name;
    foreach (names[index]) begin
      if (!file_exists({folder, "/", names[index]})) begin
        fail($sformatf("case %s has no %s in %s", name, names[index], folder));
        return;
      end
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    case_config_count = int'(case_counts[0]);
    case_word_count = int'(case_counts[1]);
    case_bin_count = int'(case_counts[2]);
    case_map_count = int'(case_counts[3]);
    if (case_config_count > MAX_CONFIG || case_word_count > MAX_SPECTRA
        || case_bin_count > MAX_MAPS || case_map_count > MAX_MAP_WORDS) begin
      fail($sformatf("case %s is larger than the bench holds (%0d writes, %0d words, %0d bins, %0d map words)",
                     name, case_config_count, case_word_count, case_bin_count, case_map_count));
      return;
    end
    if (case_config_count > 0) begin
      $readmemh({folder, "/config.hex"}, case_config, 0, case_config_count - 1);
    end
    if (case_word_count > 0) begin
      $readmemh({folder, "/spectra.hex"}, case_spectra, 0, case_word_count - 1);
    end
    if (case_bin_count > 0) begin
      $readmemh({folder, "/expect_eig.hex"}, case_eig, 0, 18 * case_bin_count - 1);
    end
    if (case_map_count > 0) begin
      $readmemh({folder, "/expect_map.hex"}, case_map, 0, case_map_count - 1);
    end
    frame_case_spectra();
    note($sformatf("case %s: %0d writes, %0d words, %0d bins, %0d map words",
                   name, case_config_count, case_word_count, case_bin_count, case_map_count));
    loaded = 1'b1;
  endtask

  // Split the case words into snapshots by the framing rule
  function automatic void frame_case_spectra();
    int previous_tag;
    int count;
    int start;
    int tag;
    previous_tag = -1;
    count = 0;
    start = 0;
    case_dropped_words = 0;
    foreach (bin_snapshots[bin]) begin
      bin_snapshots[bin] = 0;
    end
    for (int index = 0; index < case_word_count; index++) begin
      tag = int'(case_spectra[index][39:36]);
      word_starts_snapshot[index] = 1'b0;
      if (tag != previous_tag) begin
        case_dropped_words += count;
        count = 0;
      end
      previous_tag = tag;
      if (tag == 15) begin
        case_dropped_words++;
        continue;
      end
      if (count == 0) begin
        start = index;
        word_starts_snapshot[index] = 1'b1;
      end
      count++;
      if (count == 16) begin
        if (bin_snapshots[tag] < MAX_SNAPSHOTS) begin
          snapshot_start[tag][bin_snapshots[tag]] = start;
        end
        bin_snapshots[tag]++;
        count = 0;
      end
    end
  endfunction

  // Return an expected eigenvalue line of the case
  function automatic logic [31:0] case_eig_line(input int bin_order, input int line);
    return case_eig[18 * bin_order + line];
  endfunction

  // Register shadow

  // Load the reset values into the shadow
  function automatic void shadow_reset();
    for (int index = 0; index < 1024; index++) begin
      shadow[index] = reset_value(12'(index * 4));
    end
  endfunction

  function automatic int shadow_width();
    return effective_width(shadow[ADDR_MAP_SIZE[11:2]]);
  endfunction

  function automatic int shadow_height();
    return effective_height(shadow[ADDR_MAP_SIZE[11:2]]);
  endfunction

  function automatic int shadow_sweeps();
    return effective_sweeps(shadow[ADDR_SWEEPS[11:2]]);
  endfunction

  function automatic int shadow_snapshots();
    return effective_snapshots(shadow[ADDR_SNAPSHOTS[11:2]]);
  endfunction

  // Estimate the cycles one bin needs from harvest to the end of its map
  function automatic longint bin_cycles();
    return longint'(shadow_sweeps()) * 16000 + longint'(shadow_width() * shadow_height()) * 200 + 20000;
  endfunction

  // APB master and register checks

  // Requests go to one server process, since the simulator copies a task's body into every call site.
  localparam int OP_ACCESS = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_CHECK_ALL = 4;

  // Hand one request to the server and wait for its answer
  task automatic apb_call(input int op, input bit write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [31:0] mask, input string what, output logic [31:0] rdata,
                          output bit slverr, output bit done);
    while (apb_busy) begin
      @(posedge apb_clk);
    end
    apb_busy = 1'b1;
    request_op = op;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_mask = mask;
    request_what = what;
    request_pending = 1'b1;
    wait (request_pending == 1'b0);
    rdata = response_data;
    slverr = response_slverr;
    done = response_done;
    apb_busy = 1'b0;
  endtask

  // Perform one access and return what the bus answered
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    apb_call(OP_ACCESS, write, addr, wdata, '0, "", rdata, slverr, done);
  endtask

  // Write a register, expecting the response its address calls for
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_call(OP_WRITE, 1'b1, addr, data, '0, "", rdata, slverr, done);
  endtask

  // Read a register, expecting the response its address calls for
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_call(OP_READ, 1'b0, addr, '0, '0, "", data, slverr, done);
  endtask

  // Read a register and compare the masked value
  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_call(OP_EXPECT, 1'b0, addr, expected, mask, what, rdata, slverr, done);
  endtask

  // Check every register, the counters and status only while the engine is idle
  task automatic check_all_registers(input string what, input bit engine_idle);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_call(OP_CHECK_ALL, engine_idle, '0, '0, '0, what, rdata, slverr, done);
  endtask

  // Record a write that took effect
  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] mask;
    if (addr[11:2] == ADDR_CTRL[11:2] && data[0] && !shadow[ADDR_CTRL[11:2]][0]) begin
      hold_since = core_cycle;
    end

    // clear the statistics and events that the write names
    if (addr[11:2] == ADDR_DROPS[11:2]) begin
      expect_drop_words = 0;
      expect_drop_snapshots = 0;
    end
    if (addr[11:2] == ADDR_MAX_PIVOT[11:2]) begin
      pivot_events_needed = eig_events + (eig_events == expect_count ? 1 : 2);
    end
    if (addr[11:2] == ADDR_EVENTS[11:2]) begin
      expect_events &= ~data;
    end
    mask = write_mask(addr);
    if (mask != 0) begin
      shadow[addr[11:2]] = data & mask;
    end
  endfunction

  // Return what a register should read, and whether the bench knows it
  function automatic bit register_expected(input logic [11:0] addr, input bit engine_idle,
                                           output logic [31:0] value);
    value = '0;
    if (!is_mapped(addr)) return 1'b1;
    if (write_mask(addr) != 0) begin
      value = shadow[addr[11:2]];
      return 1'b1;
    end
    if (addr == ADDR_ID) begin
      value = ID_VALUE;
      return 1'b1;
    end
    if (!engine_idle) return 1'b0;
    if (addr == ADDR_STATUS) begin
      value = {30'h0, shadow[ADDR_CTRL[11:2]][0], 1'b1};
    end else if (addr == ADDR_EVENTS) begin
      value = expect_events | (maps_since_reset > 0 ? 32'h10 : 32'h0);
    end else if (addr == ADDR_DROPS) begin
      value = {16'(expect_drop_snapshots > 65535 ? 65535 : expect_drop_snapshots),
               16'(expect_drop_words > 65535 ? 65535 : expect_drop_words)};
    end else if (addr == ADDR_MAP_COUNT) begin
      value = 32'(maps_since_reset);
    end else if (addr == ADDR_EIG_INFO) begin
      value = last_eig_info;
    end else if (last_eig_info != 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Drive one APB transfer, which an APB reset aborts
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    bit ctrl_write;
    response_data = '0;
    response_slverr = 1'b0;
    response_done = 1'b0;
    response_chained = apb_chained;

    // start in the cycle after the last one of a kept transfer, else after the next edge
    if (apb_chained) begin
      apb_chained = 1'b0;
    end else begin
      @(posedge apb_clk);
      #(APB_DRIVE_NS);
    end
    ctrl_write = write && addr[11:2] == ADDR_CTRL[11:2];
    if (ctrl_write) begin
      ctrl_in_flight = 1'b1;
    end
    if (apb_rst_n) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      apb_setup_time = $realtime;
      apb_setup_cycle = core_cycle;
      @(posedge apb_clk or negedge apb_rst_n);
      response_latency = 1;
      if (apb_rst_n) begin
        #(APB_DRIVE_NS);
      end
      if (apb_rst_n) begin
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge apb_clk or negedge apb_rst_n);
          if (!apb_rst_n) begin
            break;
          end
          response_latency++;
          if (apb_pready === 1'b1) begin
            response_data = apb_prdata;
            response_slverr = apb_pslverr;
            response_done = 1'b1;
            #(APB_DRIVE_NS);
            break;
          end
          waited++;
          if (waited >= APB_TIMEOUT) begin
            fail($sformatf("APB %0s of %03h: PREADY did not come within %0d cycles",
                           write ? "write" : "read", addr, APB_TIMEOUT));
            apb_timeouts++;

            // end the run once the register port has stopped answering, since every later step needs it
            if (apb_timeouts >= APB_TIMEOUT_LIMIT) begin
              fail($sformatf("%0d APB transfers timed out, ending the run", apb_timeouts));
              $finish;
            end
            break;
          end
        end
      end

      // keep PSEL high when the next transfer follows at once
      apb_penable = 1'b0;
      if (apb_keep_select && response_done && apb_rst_n) begin
        apb_chained = 1'b1;
      end else begin
        apb_psel = 1'b0;
      end
    end
    apb_end_time = $realtime;
    apb_end_cycle = core_cycle;

    // Hand a write of 1 to SPEC_STALL to its model. An abandoned write may still reach the register file up to
    // the edge at which the APB reset reaches the core side, or never.
    if (write && addr[11:2] == ADDR_EVENTS[11:2] && wdata[EVENT_SPEC_STALL] && !(response_done && response_slverr))
    begin
      clear_first.push_back(apb_setup_cycle + 1);
      clear_last.push_back(response_done ? apb_end_cycle : apb_end_cycle + 4);
      clear_optional.push_back(!response_done);
    end

    // follow HOLD for the spec_ready model, which an abandoned write leaves unknown
    if (ctrl_write) begin
      if (response_done && !response_slverr) begin
        hold_known = wdata[0];
      end else if (!response_done) begin
        hold_known = 1'b0;
      end
      ctrl_in_flight = 1'b0;
    end
  endtask

  // Judge a transfer made for a register request
  function automatic void judge_transfer(input int op, input logic [11:0] addr, input logic [31:0] expected,
                                         input logic [31:0] mask, input string what);
    logic [31:0] wanted;
    logic [31:0] compared;
    bit can_one;
    bit can_zero;
    if (!response_done) begin
      fail($sformatf("%0s of %03h did not complete", op == OP_WRITE ? "write" : "read", addr));
      return;
    end
    if (response_slverr != !is_mapped(addr)) begin
      fail($sformatf("%0s of %03h gave PSLVERR %0b", op == OP_WRITE ? "write" : "read", addr, response_slverr));
      return;
    end
    if (op == OP_WRITE && !response_slverr) begin
      shadow_write(addr, expected);
    end
    if (response_latency != APB_LATENCY + int'(response_chained) && apb_setup_time > last_reset_time + 300.0
        && core_period == 1.0 && apb_period == 10.0) begin
      fail($sformatf("access to %03h took %0d APB cycles, the specification gives %0d", addr, response_latency,
                     APB_LATENCY + int'(response_chained)));
    end

    // take SPEC_STALL from its model, and leave it out where the read's window holds a change
    wanted = expected;
    compared = mask;
    if (op == OP_EXPECT && addr[11:2] == ADDR_EVENTS[11:2] && mask[EVENT_SPEC_STALL]) begin
      stall_read_values(apb_setup_cycle + 1, apb_end_cycle, can_one, can_zero);
      stall_reads++;
      if (can_one && can_zero) begin
        compared[EVENT_SPEC_STALL] = 1'b0;
        stall_reads_open++;
      end else begin
        wanted[EVENT_SPEC_STALL] = can_one;
      end
    end
    if (op == OP_EXPECT && (response_data & compared) !== (wanted & compared)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, response_data,
                     wanted, compared));
    end
  endfunction

  // Serve register requests one at a time
  initial begin
    logic [31:0] expected;
    logic [11:0] addr;
    forever begin
      wait (request_pending == 1'b1);
      if (request_op == OP_CHECK_ALL) begin
        for (int index = 0; index < register_words; index++) begin
          addr = 12'(index * 4);
          if (register_expected(addr, request_write, expected)) begin
            apb_transfer(1'b0, addr, '0);
            judge_transfer(OP_EXPECT, addr, expected, 32'hFFFF_FFFF, request_what);
          end
        end
      end else begin
        apb_transfer(request_write, request_addr, request_data);
        if (request_op != OP_ACCESS) begin
          judge_transfer(request_op, request_addr, request_data, request_mask, request_what);
        end
      end
      request_pending = 1'b0;
    end
  end

  // Apply the configuration writes of the loaded case
  task automatic do_apply_case_config();
    for (int index = 0; index < case_config_count; index++) begin
      reg_write(case_config[index][43:32], case_config[index][31:0]);
    end
  endtask

  // Spectrum source

  // commands of the spectrum server
  localparam int SEND_CASE = 0;
  localparam int SEND_MADE = 1;
  localparam int RESEND_BIN = 2;
  localparam int SEND_BACKGROUND = 3;
  localparam int SEND_PARTIAL = 4;
  localparam int SEND_TAG15 = 5;
  localparam int SEND_TRAFFIC = 6;
  localparam int SEND_POLITE = 7;
  localparam int SEND_HELD = 8;
  localparam int SEND_OFFER = 9;

  // Count accepted words at the port, and keep the edge of the last one as the value core_cycle takes there
  always @(posedge core_clk) begin
    if (spec_valid && spec_ready === 1'b1) begin
      spec_accepted <= spec_accepted + 1;
      last_word_edge <= core_cycle + 1;
    end
  end

  // Check that spec_ready is high once every complete snapshot has been read, while HOLD keeps harvests away.
  // A snapshot is read in the 68 cycles after its last word or after the snapshot before it, and spec_ready
  // rises in the cycle after the last read, so two cycles of margin follow.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_tag <= -1;
      port_words <= 0;
      read_end <= core_cycle;
      hold_since <= core_cycle;
    end else begin
      if (judge && shadow[ADDR_CTRL[11:2]][0] && core_cycle > hold_since + 2000 && core_cycle > read_end + 3
          && spec_ready !== 1'b1) begin
        fail("spec_ready is low although every complete snapshot has been read");
      end
      if (spec_valid && spec_ready === 1'b1) begin
        port_tag <= int'(spec_bin);
        if (spec_bin == 4'd15) begin
          port_words <= 0;
        end else if (int'(spec_bin) != port_tag) begin
          port_words <= 1;
        end else if (port_words == 15) begin
          port_words <= 0;
          read_end <= (core_cycle + 1 > read_end + 1 ? core_cycle + 1 : read_end + 1) + 67;
        end else begin
          port_words <= port_words + 1;
        end
      end
    end
  end

  // Every cycle model of spec_ready.
  // A snapshot's 68 reads start in the cycle after its last word or after the last read of the snapshot before,
  // unless a harvest comes first, and its buffer is free from the cycle after its last read. spec_ready is low
  // exactly while both buffers hold a snapshot. While a harvest can start, each snapshot's start may move later
  // by up to a whole harvest, so the model keeps an interval for each last read and narrows it from the port.
  // A harvest streams 136 words, pass 0 one a cycle and pass 1 one every two to four cycles, after a start and a
  // pause of a few cycles, so a snapshot that waits behind another is held for 209 to 349 cycles. The bench takes
  // 200 to 400. Harvests are at least one solve of one sweep apart, 120 pivots of 106 cycles. A snapshot for a bin
  // at the cap is dropped when the accumulator takes it, and its buffer is free in the cycle after.

  // Give the last read of buffered snapshot k from its start
  function automatic void ready_release_from_start(input int k);
    ready_release_low[k] = ready_start_low[k] + (ready_drop[k] ? 0 : 67);
    ready_release_high[k] = ready_start_high[k] + (ready_dropped[k] ? 1 : 67);
  endfunction

  // Place the second buffered snapshot behind the first
  function automatic void ready_follow();
    ready_nominal_low[1] = ready_release_low[0] + 1 > ready_arrive[1] ? ready_release_low[0] + 1 : ready_arrive[1];
    ready_nominal_high[1] = ready_release_high[0] + 1 > ready_arrive[1] ? ready_release_high[0] + 1 : ready_arrive[1];
    ready_waited[1] = ready_release_low[0] + 1 >= ready_arrive[1];
    ready_start_low[1] = ready_nominal_low[1];
    ready_start_high[1] = ready_nominal_high[1] + (ready_delay[1] ? READY_HARVEST_MAX : 0);
    ready_release_from_start(1);
  endfunction

  // Free the first buffer, and judge how late its snapshot started where both ends are known
  function automatic void ready_pop();
    longint delay;
    if (!ready_drop[0] && ready_release_low[0] == ready_release_high[0]
        && ready_nominal_low[0] == ready_nominal_high[0]) begin
      delay = ready_release_low[0] - 67 - ready_nominal_low[0];
      if (delay > 0) begin
        if (ready_waited[0] && delay < READY_HARVEST_MIN) begin
          fail($sformatf("a waiting snapshot started %0d cycles late, shorter than any harvest", delay));
        end
        if (ready_nominal_low[0] - ready_harvest_last < READY_SOLVE_CYCLES) begin
          fail($sformatf("snapshots were held for a harvest twice within %0d cycles",
                         ready_nominal_low[0] - ready_harvest_last));
        end
        if (ready_harvests == 0 || delay < ready_delay_least) ready_delay_least = delay;
        if (ready_harvests == 0 || delay > ready_delay_most) ready_delay_most = delay;
        ready_harvests++;
        ready_harvest_last = ready_nominal_low[0];
      end
    end
    ready_arrive[0] = ready_arrive[1];
    ready_nominal_low[0] = ready_nominal_low[1];
    ready_nominal_high[0] = ready_nominal_high[1];
    ready_start_low[0] = ready_start_low[1];
    ready_start_high[0] = ready_start_high[1];
    ready_release_low[0] = ready_release_low[1];
    ready_release_high[0] = ready_release_high[1];
    ready_waited[0] = ready_waited[1];
    ready_delay[0] = ready_delay[1];
    ready_drop[0] = ready_drop[1];
    ready_dropped[0] = ready_dropped[1];
    ready_pending--;
  endfunction

  // Buffer a complete snapshot of a bin
  function automatic void ready_push(input int bin, input bit possible);
    int k;
    if (ready_pending == 2) begin
      fail("a snapshot was completed while both buffers were full");
      ready_pop();
    end
    k = ready_pending;
    ready_arrive[k] = core_cycle + 1;
    ready_delay[k] = possible;
    ready_drop[k] = ready_snapshots[bin] >= SNAP_CAP;
    ready_dropped[k] = ready_drop[k] && ready_counts_exact;
    ready_snapshots[bin]++;
    if (k == 0) begin
      ready_nominal_low[0] = ready_arrive[0];
      ready_nominal_high[0] = ready_arrive[0];
      ready_waited[0] = 1'b0;
      ready_start_low[0] = ready_arrive[0];
      ready_start_high[0] = ready_arrive[0] + (possible ? READY_HARVEST_MAX : 0);
      ready_release_from_start(0);
    end
    ready_pending++;
    if (k == 1) begin
      ready_follow();
    end
  endfunction

  always @(posedge core_clk) begin
    bit complete;
    bit possible;
    if (!core_rst_n) begin
      ready_pending = 0;
      hold_known = !ctrl_in_flight;
      ready_hold_edges = hold_known ? READY_HOLD_MARGIN : 0;
      ready_counts_exact = 1'b1;
      ready_harvest_last = core_cycle - READY_SOLVE_CYCLES;
      foreach (ready_snapshots[bin]) begin
        ready_snapshots[bin] = 0;
      end
      ready_high_edges = 0;
    end else begin
      ready_high_edges++;

      // follow HOLD, since a harvest can start while it is clear or unknown, and run on after it is set
      if (hold_known && !ctrl_in_flight) begin
        ready_hold_edges++;
      end else begin
        ready_hold_edges = 0;
      end
      possible = ready_hold_edges < READY_HOLD_MARGIN;
      if (possible) begin
        ready_counts_exact = 1'b0;
        for (int k = 0; k < ready_pending; k++) begin
          if (!ready_delay[k] && ready_start_high[k] >= core_cycle) begin
            ready_delay[k] = 1'b1;
            if (k == 0) begin
              ready_start_high[0] += READY_HARVEST_MAX;
              ready_release_high[0] += READY_HARVEST_MAX;
            end
            if (ready_pending == 2) begin
              ready_follow();
            end
          end
        end
      end

      // free the buffers whose last read was issued before this edge
      while (ready_pending > 0 && ready_release_high[0] < core_cycle) begin
        ready_pop();
      end

      // compare the port with the model, or narrow the model where a harvest leaves it open
      if (judge && ready_high_edges > 3) begin
        if (ready_pending == 2 && ready_release_low[0] < core_cycle) begin
          ready_undecided++;
          if (spec_ready === 1'b1) begin
            ready_release_high[0] = core_cycle - 1;
            ready_follow();
            ready_pop();
          end else begin
            ready_release_low[0] = core_cycle;
            ready_follow();
          end
        end else begin
          ready_checked++;
          if (possible) begin
            ready_checked_clear++;
          end
          if (spec_ready !== (ready_pending < 2)) begin
            fail($sformatf("spec_ready is %0b with %0d complete snapshots waiting, the buffers give %0b%s", spec_ready,
                           ready_pending, ready_pending < 2, possible ? " (a harvest could start)" : ""));
          end
        end
      end

      // schedule the reads of a complete snapshot
      complete = spec_valid && spec_ready === 1'b1 && spec_bin != 4'd15 && int'(spec_bin) == port_tag
                 && port_words == 15;
      if (complete) begin
        ready_push(int'(spec_bin), possible);
      end
    end
  end

  // Model of EVENTS.SPEC_STALL.
  // A stall is an edge at which spec_valid is high and spec_ready is low while the core logic runs, except the
  // first edge after a core reset, where spec_ready is still low. The logic is in reset from the second edge after
  // the synchronizer samples core_rst_n low to the first edge after it samples the pin high, and in test mode at
  // every edge at which the pin is low. A clear reaches the register file at an edge that the bench knows only
  // within its transfer, so the model keeps, after each edge, whether the event must be set, whether it may be
  // set, and the latest stall since the last reset, from which a clear is settled once its transfer has ended.
  always @(posedge core_clk) begin
    bit in_reset;
    bit first;
    bit offered;
    int index;
    stall_edge++;
    in_reset = test_mode ? !core_rst_n : !stall_pins[1];
    first = stall_in_reset && !in_reset;
    offered = spec_valid === 1'b1 && spec_ready === 1'b0;
    stall_pins = {stall_pins[0], core_rst_n};
    stall_in_reset = in_reset;
    if (in_reset) begin
      stall_must = 1'b0;
      stall_may = 1'b0;
      stall_last = -1;
    end else if (first) begin
      reset_offers += int'(offered);
    end else if (offered) begin
      stall_must = 1'b1;
      stall_may = 1'b1;
      stall_last = stall_edge;
      stall_count++;
      if (stall_armed && stall_first < 0) begin
        stall_first = stall_edge;
      end
    end else if (spec_ready === 1'b0) begin
      ready_low_edges++;
    end
    index = int'(stall_edge % STALL_LOG);
    stall_log_must[index] = stall_must;
    stall_log_may[index] = stall_may;
    stall_log_last[index] = stall_last;

    // settle the clears whose transfers have ended
    while (clear_last.size() > 0 && clear_last[0] <= stall_edge) begin
      stall_settle_clear(clear_first.pop_front(), clear_last.pop_front(), clear_optional.pop_front());
    end
  end

  // Settle a write of 1 to SPEC_STALL that reached the register file at an edge from first to last, or, when
  // optional, perhaps at none. A stall at the edge of the clear or later leaves the event set.
  function automatic void stall_settle_clear(input longint first, input longint last, input bit optional);
    int index;
    bit must;
    bit may;
    for (longint number = last; number <= stall_edge; number++) begin
      if (stall_edge - number >= STALL_LOG) begin
        continue;
      end
      index = int'(number % STALL_LOG);
      must = stall_log_last[index] >= last;
      may = stall_log_last[index] >= first;
      if (optional) begin
        must = must && stall_log_must[index];
        may = may || stall_log_may[index];
      end
      stall_log_must[index] = must;
      stall_log_may[index] = may;
    end
    index = int'(stall_edge % STALL_LOG);
    stall_must = stall_log_must[index];
    stall_may = stall_log_may[index];
  endfunction

  // Tell which values of SPEC_STALL a read can return that reached the register file at an edge from first to
  // last, since it returns the value held before that edge
  function automatic void stall_read_values(input longint first, input longint last, output bit can_one,
                                            output bit can_zero);
    int index;
    can_one = 1'b0;
    can_zero = 1'b0;
    if (first < 1 || stall_edge - (first - 1) >= STALL_LOG) begin
      can_one = 1'b1;
      can_zero = 1'b1;
      return;
    end
    for (longint number = first - 1; number < last && number <= stall_edge; number++) begin
      index = int'(number % STALL_LOG);
      can_one |= stall_log_may[index];
      can_zero |= !stall_log_must[index];
    end
  endfunction

  // Compare SPEC_STALL in a read of EVENTS, made by the last transfer, with the model
  function automatic void stall_check_read(input logic [31:0] value, input string what);
    bit can_one;
    bit can_zero;
    stall_read_values(apb_setup_cycle + 1, apb_end_cycle, can_one, can_zero);
    stall_reads++;
    if (can_one && can_zero) begin
      stall_reads_open++;
    end else if (value[EVENT_SPEC_STALL] !== can_one) begin
      fail($sformatf("%s: EVENTS reads %08h, the stalls at the port give SPEC_STALL %0b", what, value, can_one));
    end
  endfunction

  // Check that after a quiet port the two empty buffers take 32 words on consecutive edges
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet_cycles <= 0;
      burst_open <= 1'b0;
    end else if (spec_valid && spec_ready === 1'b1) begin
      if (quiet_cycles >= 2000) begin
        burst_open <= 1'b1;
        burst_words <= 1;
      end else if (burst_open) begin
        burst_words <= burst_words + 1;
        burst_open <= burst_words + 1 < 32;
      end
      quiet_cycles <= 0;
    end else begin
      if (judge && burst_open && spec_valid) begin
        fail($sformatf("spec_ready fell after %0d words although both buffers were empty", burst_words));
        burst_open <= 1'b0;
      end
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  // Give the spectrum server a command without waiting for it
  task automatic spec_post(input int command, input int arg0, input int arg1, input int arg2, input int arg3,
                           input int arg4);
    while (spec_pending) begin
      @(posedge core_clk);
    end
    spec_command = command;
    spec_args[0] = arg0;
    spec_args[1] = arg1;
    spec_args[2] = arg2;
    spec_args[3] = arg3;
    spec_args[4] = arg4;
    spec_pending = 1'b1;
  endtask

  // Wait until the spectrum server is done
  task automatic spec_wait();
    wait (spec_pending == 1'b0);
  endtask

  // Send the loaded case's words and wait
  task automatic send_case_spectra(input int gap_mode, input bit disturb);
    spec_post(SEND_CASE, gap_mode, int'(disturb), 0, 0, 0);
    spec_wait();
  endtask

  // Send bench-made snapshots and wait
  task automatic send_made(input int bin, input logic [31:0] key, input int first, input int count,
                           input int scale);
    spec_post(SEND_MADE, bin, int'(key), first, count, scale);
    spec_wait();
  endtask

  // Send a case bin's snapshots again and wait
  task automatic resend_case_bin(input int bin, input int period);
    spec_post(RESEND_BIN, bin, period, 0, 0, 0);
    spec_wait();
  endtask

  // Wait for a core edge and move off it, since a drive at the edge itself races the design
  task automatic core_tick();
    @(posedge core_clk);
    #(core_drive);
  endtask

  // Offer one word until it is taken or the sender is aborted
  task automatic spec_send(input logic [3:0] bin, input logic [35:0] data);
    bit taken;
    spec_valid = 1'b1;
    spec_bin = bin;
    spec_data = data;
    forever begin
      @(posedge core_clk);
      taken = (spec_ready === 1'b1);
      #(core_drive);
      if (spec_abort || taken) begin
        break;
      end
    end
  endtask

  // Make one bench-generated spectrum word
  function automatic logic [35:0] made_word(input logic [31:0] key, input int snapshot, input int mic,
                                            input int scale);
    logic [31:0] hash;
    logic [17:0] real_part;
    logic [17:0] imag_part;
    real phase;
    hash = random_step(key ^ (32'(snapshot) * 32'h9E37_79B9) ^ (32'(mic) * 32'h85EB_CA6B));
    hash = random_step(hash);

    // give scale -3 zero samples
    if (scale == -3) begin
      return '0;
    end

    // give scale -2 the steering vector of pixel (0, 0) in the small setup, at 0.9 of full scale
    if (scale == -2) begin
      phase = -2.0 * 3.14159265358979 * 20000.0 * (real'(2000 * (mic % 4) - 3000) * -0.375
                                                    + real'(2000 * (mic / 4) - 3000) * -0.25) / 16777216.0;
      real_part = 18'($rtoi($floor(117964.0 * $cos(phase) + 0.5)));
      imag_part = 18'($rtoi($floor(117964.0 * $sin(phase) + 0.5)));
      return {real_part, imag_part};
    end

    // give scale -1 parts of 4600 with random signs, so that the largest diagonal entry is 2583
    if (scale < 0) begin
      real_part = hash[0] ? 18'd4600 : -18'sd4600;
      imag_part = hash[1] ? 18'd4600 : -18'sd4600;
      return {real_part, imag_part};
    end
    real_part = 18'($signed(hash[17:0]) >>> scale);
    hash = random_step(hash);
    imag_part = 18'($signed(hash[17:0]) >>> scale);
    if (real_part == 18'h20000) real_part = 18'h20001;
    if (imag_part == 18'h20000) imag_part = 18'h20001;
    return {real_part, imag_part};
  endfunction

  // Send bench-made snapshots, or keep sending them until told to stop
  task automatic send_made_words(input int bin, input logic [31:0] key, input int first, input int count,
                                 input int scale, input bit forever_mode);
    int snapshot;
    snapshot = first;
    while (!spec_abort && (forever_mode ? background_enable : snapshot < first + count)) begin
      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
        spec_send(4'(bin), made_word(key, snapshot, mic, scale));
      end
      snapshot++;
      if (forever_mode) begin
        background_sent++;
      end
    end
  endtask

  // Send one case bin's snapshots again, paced when period is nonzero
  task automatic send_case_bin(input int bin, input int period);
    longint start_cycle;
    int pace;
    int start;
    for (int snapshot = 0; snapshot < bin_snapshots[bin] && !spec_abort; snapshot++) begin
      start_cycle = core_cycle;
      start = snapshot_start[bin][snapshot];
      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
        spec_send(case_spectra[start + mic][39:36], case_spectra[start + mic][35:0]);
      end
      if (period > 0) begin
        pace = period + draw(11) - 2;
        spec_valid = 1'b0;
        while (core_cycle < start_cycle + longint'(pace)) begin
          core_tick();
        end
      end
    end
  endtask

  // Send the case words in order, with gaps (1) or paced snapshots (2), and disturbances
  task automatic send_case_words(input int gap_mode, input bit disturb);
    int next_tag;
    int previous_tag;
    int length;
    int bad_tag;
    int snapshots;
    logic [3:0] tag;
    longint start_cycle;
    longint third_end;
    real period;
    previous_tag = -1;
    start_cycle = core_cycle;
    third_end = 0;
    snapshots = case_word_count / 16;
    for (int index = 0; index < case_word_count && !spec_abort; index++) begin
      next_tag = int'(case_spectra[index][39:36]);

      // insert a cut burst or tag-15 words before some snapshots
      length = 0;
      tag = 4'd15;
      if (disturb && word_starts_snapshot[index] && draw(3) == 0) begin
        if (draw(2) == 0) begin
          length = 1 + draw(15);
          bad_tag = draw(15);
          while (bad_tag == next_tag || bad_tag == previous_tag) begin
            bad_tag = (bad_tag + 1) % 15;
          end
          tag = 4'(bad_tag);
          inserted_short_words += length;
        end else begin
          length = draw(4) == 0 ? 16 : 1 + draw(3);
          inserted_tag15_words += length;
        end
      end
      for (int word = 0; word < length && !spec_abort; word++) begin
        spec_send(tag, made_word(32'hBAD0_0000, index, word, 0));
      end

      // pace snapshots or leave random gaps
      if (gap_mode == 2 && word_starts_snapshot[index]) begin
        spec_valid = 1'b0;
        while (core_cycle < start_cycle) begin
          core_tick();
        end
        start_cycle = core_cycle + 66 + longint'(draw(11));
      end else if (gap_mode == 1 && draw(4) == 0) begin
        spec_valid = 1'b0;
        repeat (1 + draw(7)) begin
          core_tick();
        end
      end

      spec_send(4'(next_tag), case_spectra[index][35:0]);
      previous_tag = next_tag;
      if (index == 47) begin
        third_end = core_cycle;
      end
    end

    // check one snapshot every 68 cycles while snapshots wait and HOLD keeps harvests away
    if (gap_mode == 0 && !disturb && !spec_abort && case_dropped_words == 0 && snapshots >= 6
        && shadow[ADDR_CTRL[11:2]][0]) begin
      period = real'(core_cycle - third_end) / real'(snapshots - 3);
      if (period > 68.5 || period < 67.5) begin
        fail($sformatf("waiting snapshots were taken every %0.2f cycles, the specification gives 68", period));
      end
    end
  endtask

  // Send snapshots to bin 2 until told to stop. While drops are enabled, each round first sends a word tagged
  // 15, three words of bin 4 that the next snapshot cuts short and a snapshot for bin 6, which must be at the
  // cap. A dropped word counts at the edge after the word that drops it, and a dropped snapshot within 200
  // edges of its last word, so the rounds record those edges for the bounds of a clear.
  task automatic send_traffic();
    while (!spec_abort && traffic_enable) begin
      if (traffic_drops) begin
        spec_send(4'd15, made_word(32'h7A7A_0F0F, traffic_rounds, 0, 0));
        word_drop_edges.push_back(core_cycle + 1);
        word_drop_counts.push_back(1);
        for (int word = 0; word < 3 && !spec_abort; word++) begin
          spec_send(4'd4, made_word(32'h7A7A_0404, traffic_rounds, word, 0));
        end
        for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
          spec_send(4'd6, made_word(32'h7A7A_0606, traffic_rounds, mic, 0));
          if (mic == 0) begin
            word_drop_edges.push_back(core_cycle + 1);
            word_drop_counts.push_back(3);
          end
        end
        snapshot_drop_edges.push_back(core_cycle);
      end
      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
        spec_send(4'd2, made_word(32'h7A7A_0202, traffic_rounds, mic, 0));
      end
      traffic_rounds++;
    end
  endtask

  // Offer a word only in cycles in which spec_ready is already high, so that no edge is a stall
  task automatic spec_send_polite(input logic [3:0] bin, input logic [35:0] data);
    bit taken;
    forever begin
      spec_valid = spec_ready === 1'b1;
      spec_bin = bin;
      spec_data = data;
      @(posedge core_clk);
      taken = spec_valid && spec_ready === 1'b1;
      #(core_drive);
      if (spec_abort || taken) begin
        break;
      end
    end
  endtask

  // Send bench-made snapshots without a stall
  task automatic send_polite_words(input int bin, input logic [31:0] key, input int first, input int count);
    for (int snapshot = first; snapshot < first + count && !spec_abort; snapshot++) begin
      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
        spec_send_polite(4'(bin), made_word(key, snapshot, mic, 0));
      end
    end
  endtask

  // Send snapshots without a stall until spec_ready has stayed low for a number of edges, longer than the reads
  // of one snapshot, which only a harvest holding both buffers gives. spec_valid is left low.
  task automatic send_until_held(input int bin, input logic [31:0] key, input int low_edges);
    int snapshot;
    int low;
    longint deadline;
    snapshot = 0;
    held_found = 1'b0;
    deadline = core_cycle + 40000;
    while (!spec_abort && !held_found && core_cycle < deadline) begin
      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
        spec_send_polite(4'(bin), made_word(key, snapshot, mic, 0));
      end
      snapshot++;
      spec_valid = 1'b0;
      low = 0;
      while (spec_ready !== 1'b1 && low < low_edges && !spec_abort) begin
        core_tick();
        low++;
      end
      held_found = low >= low_edges;
    end
  endtask

  // Offer word 0 of a snapshot for some edges and withdraw it, or finish the snapshot if the word is taken
  task automatic offer_word(input int bin, input logic [31:0] key, input int edges);
    bit taken;
    taken = 1'b0;
    spec_valid = 1'b1;
    spec_bin = 4'(bin);
    spec_data = made_word(key, 0, 0, 0);
    for (int count = 0; count < edges && !taken; count++) begin
      @(posedge core_clk);
      taken = spec_ready === 1'b1;
      #(core_drive);
    end
    spec_valid = 1'b0;
    if (taken) begin
      offers_taken++;
      for (int mic = 1; mic < NUM_MICS && !spec_abort; mic++) begin
        spec_send(4'(bin), made_word(key, 0, mic, 0));
      end
    end
  endtask

  // Serve spectrum commands one at a time
  initial begin
    forever begin
      wait (spec_pending == 1'b1);
      core_tick();
      case (spec_command)
        SEND_CASE: send_case_words(spec_args[0], spec_args[1] != 0);
        SEND_MADE: send_made_words(spec_args[0], 32'(spec_args[1]), spec_args[2], spec_args[3], spec_args[4], 1'b0);
        RESEND_BIN: send_case_bin(spec_args[0], spec_args[1]);
        SEND_BACKGROUND: send_made_words(spec_args[0], 32'h5EED_0000, 0, 0, 0, 1'b1);
        SEND_TAG15: begin
          for (int word = 0; word < spec_args[0] && !spec_abort; word++) begin
            spec_send(4'd15, made_word(32'h0F0F_0000, word / 16, word % 16, 0));
          end
        end
        SEND_TRAFFIC: send_traffic();
        SEND_POLITE: send_polite_words(spec_args[0], 32'(spec_args[1]), spec_args[2], spec_args[3]);
        SEND_HELD: send_until_held(spec_args[0], 32'(spec_args[1]), spec_args[2]);
        SEND_OFFER: offer_word(spec_args[0], 32'(spec_args[1]), spec_args[2]);
        SEND_PARTIAL: begin
          for (int word = 0; word < spec_args[2] && !spec_abort; word++) begin
            spec_send(4'(spec_args[0]), made_word(32'(spec_args[1]), 0, word, 1));
          end
          spec_valid = 1'b1;
          spec_bin = 4'(spec_args[0]);
          spec_data = made_word(32'(spec_args[1]), 0, spec_args[2], 1);
        end
        default: fail($sformatf("unknown spectrum command %0d", spec_command));
      endcase
      if (spec_command != SEND_PARTIAL) begin
        spec_valid = 1'b0;
      end
      spec_pending = 1'b0;
    end
  end

  // Map output scoreboard

  // A low stretch of 100 to 480 cycles outlasts a pixel, so the map port's second buffer entry takes a word, and
  // over many stretches that word is every kind of pixel (first, last of a row, last of a map).
  always @(posedge core_clk) begin
    if (tready_mode == 1 || tready_mode == 3) begin
      tready_state = random_step(tready_state);
      if (tready_mode == 3 && tready_low_left == 0 && tready_state[31:24] == 8'd0) begin
        tready_low_left = 100 + int'(tready_state[23:16]) + int'(tready_state[15:10]) * 2;
      end
      if (tready_low_left > 0) begin
        tready_low_left--;
        map_tready <= 1'b0;
      end else begin
        map_tready <= (tready_state[9:0] < 10'(tready_percent * 1024 / 100));
      end
    end else begin
      tready_low_left = 0;
      map_tready <= (tready_mode == 0);
    end
  end

  // Add an expected map, whose base indexes case_map or whose relate names an earlier map that it repeats
  function automatic void expect_map(input int bin, input int width, input int height, input int base,
                                     input int eig_order, input int relate);
    if (expect_count >= MAX_MAPS) begin
      fail("too many expected maps");
      return;
    end
    expect_bin[expect_count] = 4'(bin);
    expect_width[expect_count] = width;
    expect_height[expect_count] = height;
    expect_base[expect_count] = base;
    expect_eig[expect_count] = eig_order;
    expect_relate[expect_count] = relate;
    expect_column[expect_count] = 0;
    expect_row[expect_count] = 0;
    expect_stride[expect_count] = width;
    expect_scale[expect_count] = 1;
    expect_offset[expect_count] = 0;
    expect_shift_offset[expect_count] = 0;
    expect_differ[expect_count] = 1'b0;
    expect_empty[expect_count] = 1'b0;
    expect_count++;
  endfunction

  // Push the maps of the loaded case in the model's order
  function automatic void do_expect_case_maps();
    int width;
    int height;
    width = shadow_width();
    height = shadow_height();
    for (int order = 0; order < case_bin_count; order++) begin
      expect_map(int'(case_eig_line(order, 0)), width, height, order * width * height, order, -1);
    end
  endfunction

  // Forget the maps that a core reset abandoned
  function automatic void abandon_maps();
    map_index = expect_count;
    eig_events = expect_count;
    pixel_index = 0;
    maps_since_reset = 0;
    pivot_events_needed = expect_count + 1;
  endfunction

  // Return the expected word of a pixel, or tell that none is known
  function automatic bit expected_word(input int map, input int pixel, output logic [31:0] word);
    int column;
    int row;
    int index;
    column = expect_scale[map] * (pixel % expect_width[map]) + expect_column[map];
    row = expect_scale[map] * (pixel / expect_width[map]) + expect_row[map];
    index = row * expect_stride[map] + column;
    if (expect_empty[map]) begin
      word = 32'h8000_0000;
      return 1'b1;
    end
    if (expect_base[map] >= 0) begin
      word = case_map[expect_base[map] + index];
      return 1'b1;
    end
    if (expect_relate[map] >= 0) begin
      word = map_offset(seen_words[seen_base[expect_relate[map]] + index], expect_offset[map]);
      return 1'b1;
    end
    word = '0;
    return 1'b0;
  endfunction

  // Check one accepted map word
  function automatic void check_map_word(input logic [31:0] data, input logic last, input logic [4:0] user);
    int width;
    int pixels;
    bit first;
    bit known;
    logic [31:0] wanted;
    if (map_index >= expect_count) begin
      map_mismatches++;
      if (map_mismatches <= PRINT_LIMIT) begin
        fail($sformatf("map word %08h (tuser %02h) beyond the %0d expected maps", data, user, expect_count));
      end
      return;
    end
    width = expect_width[map_index];
    pixels = width * expect_height[map_index];
    first = (pixel_index == 0);
    if (first) begin
      seen_base[map_index] = seen_count;
      map_first_cycle[map_index] = core_cycle;
      map_first_time[map_index] = $realtime;
      map_stalled[map_index] = 1'b0;
    end
    if (user[0] !== first || user[4:1] !== expect_bin[map_index] || last !== (pixel_index % width == width - 1))
    begin
      map_mismatches++;
      if (map_mismatches <= PRINT_LIMIT) begin
        fail($sformatf("map %0d pixel %0d: tuser %02h tlast %0b, expected bin %0d first %0b last %0b", map_index,
                       pixel_index, user, last, expect_bin[map_index], first, pixel_index % width == width - 1));
      end
    end
    known = expected_word(map_index, pixel_index, wanted);
    if (first) begin
      pixels_alike = 0;
    end
    if (expect_differ[map_index]) begin
      pixels_alike += (data === wanted);
    end else if (known && data !== wanted) begin
      map_mismatches++;
      if (map_mismatches <= PRINT_LIMIT) begin
        fail($sformatf("map %0d (bin %0d) pixel %0d: %08h, expected %08h", map_index, expect_bin[map_index],
                       pixel_index, data, wanted));
      end
    end
    if (seen_count < MAX_MAP_WORDS) begin
      seen_words[seen_count] = data;
      seen_count++;
    end
    pixel_index++;
    if (pixel_index == pixels && expect_differ[map_index] && pixels_alike == pixels) begin
      fail($sformatf("map %0d (bin %0d) equals the map of the old settings", map_index, expect_bin[map_index]));
    end
    if (pixel_index == pixels) begin
      map_last_cycle[map_index] = core_cycle;
      map_last_time[map_index] = $realtime;
      pixel_index = 0;
      map_index++;
      maps_done++;
      maps_since_reset++;
    end
  endfunction

  // Take map words at the port
  always @(posedge core_clk) begin
    if (judge && map_tvalid === 1'b1 && map_tready === 1'b1) begin
      check_map_word(map_tdata, map_tlast, map_tuser);
    end
    if (pixel_index != 0 && map_tready !== 1'b1) begin
      map_stalled[map_index] = 1'b1;
    end
  end

  // Wait until a number of maps has finished
  task automatic do_wait_maps(input int count, input longint limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while (map_index < count && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (map_index < count) begin
      fail($sformatf("only %0d of %0d maps finished within %0d cycles (map %0d at pixel %0d)", map_index, count,
                     limit_cycles, map_index, pixel_index));
    end
  endtask

  // Wait until the current map has given some of its words
  task automatic do_wait_pixels(input int map, input int pixels, input longint limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while ((map_index < map || (map_index == map && pixel_index < pixels)) && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (map_index < map || (map_index == map && pixel_index < pixels)) begin
      fail($sformatf("map %0d did not reach pixel %0d within %0d cycles", map, pixels, limit_cycles));
    end
  endtask

  // Eigenvalue watcher

  // Compare the eigenvalues of one finished bin with its expectation
  function automatic void check_eig_event(input int order, input logic [31:0] info, input logic [31:0] values [16]);
    logic [31:0] wanted;
    int relate;
    eig_info_seen[order] = info;
    for (int slot = 0; slot < 16; slot++) begin
      eig_value_seen[order][slot] = values[slot];
    end
    if (order >= expect_count) begin
      fail($sformatf("EIG_DONE for bin %0d beyond the %0d expected bins", info[3:0], expect_count));
      return;
    end
    if (info[16] !== 1'b1 || info[3:0] !== expect_bin[order]) begin
      fail($sformatf("EIG_INFO %08h after bin %0d, expected bin %0d and valid", info, order, expect_bin[order]));
    end
    if (expect_empty[order]) begin
      if (info[13:8] !== 6'd0) begin
        fail($sformatf("bin %0d of zero samples has shift %0d, expected 0", info[3:0], $signed(info[13:8])));
      end
      for (int slot = 0; slot < 16; slot++) begin
        if (values[slot] !== 32'h0) begin
          fail($sformatf("bin %0d of zero samples has EIGENVALUE[%0d] %08h", info[3:0], slot, values[slot]));
        end
      end
    end else if (expect_eig[order] >= 0) begin
      wanted = case_eig_line(expect_eig[order], 1);
      if (info[13:8] !== wanted[5:0]) begin
        fail($sformatf("bin %0d shift %0d, expected %0d", info[3:0], $signed(info[13:8]), $signed(wanted)));
      end
      for (int slot = 0; slot < 16; slot++) begin
        wanted = case_eig_line(expect_eig[order], 2 + slot);
        if (values[slot] !== wanted) begin
          eig_mismatches++;
          if (eig_mismatches <= PRINT_LIMIT) begin
            fail($sformatf("bin %0d EIGENVALUE[%0d] %08h, expected %08h", info[3:0], slot, values[slot], wanted));
          end
        end
      end
    end else if (expect_relate[order] >= 0) begin
      relate = expect_relate[order];
      if ($signed(info[13:8]) != $signed(eig_info_seen[relate][13:8]) + expect_shift_offset[order]) begin
        fail($sformatf("bin %0d shift %0d, expected %0d", info[3:0], $signed(info[13:8]),
                       $signed(eig_info_seen[relate][13:8]) + expect_shift_offset[order]));
      end
      for (int slot = 0; slot < 16; slot++) begin
        if (values[slot] !== eig_value_seen[relate][slot]) begin
          eig_mismatches++;
          if (eig_mismatches <= PRINT_LIMIT) begin
            fail($sformatf("bin %0d EIGENVALUE[%0d] %08h differs from bin %0d's %08h", info[3:0], slot,
                           values[slot], eig_info_seen[relate][3:0], eig_value_seen[relate][slot]));
          end
        end
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      if (values[slot][31:27] != {5{values[slot][27]}}) begin
        fail($sformatf("EIGENVALUE[%0d] %08h is not sign-extended", slot, values[slot]));
      end
    end
  endfunction

  // Read the eigenvalues after every EIG_DONE event, then clear the event
  initial begin
    logic [31:0] events;
    logic [31:0] info;
    logic [31:0] info_after;
    logic [31:0] values [16];
    logic [31:0] unused;
    bit slverr;
    bit done;
    bit complete;
    forever begin
      wait (eig_watch_enable == 1'b1);
      eig_watch_running = 1'b1;
      while (eig_watch_enable) begin
        while (apb_reserved) begin
          @(posedge apb_clk);
        end
        apb_access(1'b0, ADDR_EVENTS, '0, events, slverr, done);
        if (done && !slverr && events[EVENT_EIG_DONE]) begin

          // read until one pass completes, since an APB reset may abort it
          complete = 1'b0;
          while (!complete && eig_watch_enable) begin
            complete = 1'b1;
            apb_access(1'b0, ADDR_EIG_INFO, '0, info, slverr, done);
            complete &= done && !slverr;
            for (int slot = 0; slot < slot_count; slot++) begin
              apb_access(1'b0, ADDR_EIGENVALUE + 12'(4 * slot), '0, values[slot], slverr, done);
              complete &= done && !slverr;
            end
            apb_access(1'b0, ADDR_EIG_INFO, '0, info_after, slverr, done);
            complete &= done && !slverr;
            apb_access(1'b1, ADDR_EVENTS, 32'(1 << EVENT_EIG_DONE), unused, slverr, done);
            complete &= done && !slverr;
          end
          if (complete) begin
            if (info_after !== info) begin
              fail($sformatf("EIG_INFO changed from %08h to %08h while the eigenvalues were read", info,
                             info_after));
            end
            last_eig_info = info;
            check_eig_event(eig_events, info, values);
            eig_events++;
          end
        end
        repeat (EIG_POLL_CYCLES) begin
          @(posedge apb_clk);
        end
      end
      eig_watch_running = 1'b0;
    end
  end

  task automatic eig_watch_start();
    eig_watch_enable = 1'b1;
  endtask

  task automatic eig_watch_stop();
    eig_watch_enable = 1'b0;
    while (eig_watch_running) begin
      @(posedge apb_clk);
    end
  endtask

  // Wait until a number of eigenvalue events has been read
  task automatic do_wait_eig_events(input int count, input longint limit_cycles);
    longint deadline;
    deadline = core_cycle + limit_cycles;
    while (eig_events < count && core_cycle < deadline) begin
      @(posedge core_clk);
    end
    if (eig_events < count) begin
      fail($sformatf("only %0d of %0d EIG_DONE events within %0d cycles", eig_events, count, limit_cycles));
    end
  endtask

  // Resets and common steps

  // Move the current time away from every clock edge
  task automatic leave_edges();
    real core_phase;
    real apb_phase_now;
    for (int attempt = 0; attempt < 8; attempt++) begin
      core_phase = $realtime - (core_period / 2.0) * $floor($realtime / (core_period / 2.0));
      apb_phase_now = ($realtime - apb_phase) - (apb_period / 2.0) * $floor(($realtime - apb_phase) / (apb_period / 2.0));
      if (core_phase > 0.1 * core_period && core_phase < 0.4 * core_period && apb_phase_now > 0.1
          && apb_phase_now < apb_period / 2.0 - 0.1) begin
        break;
      end
      #(0.13 * core_period);
    end
  endtask

  // Change a reset pin away from the clock edges
  task automatic set_core_reset(input logic value);
    leave_edges();
    core_rst_n = value;
    last_reset_time = $realtime;
  endtask

  task automatic set_apb_reset(input logic value);
    leave_edges();
    apb_rst_n = value;
    last_reset_time = $realtime;
  endtask

  // Assert both resets, then release them apart
  task automatic do_reset_both();
    eig_watch_stop();
    background_enable = 1'b0;
    spec_abort = 1'b1;
    #0.21;
    set_core_reset(1'b0);
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    spec_valid = 1'b0;
    repeat (3) begin
      @(posedge core_clk);
    end
    judge = 1'b1;
    repeat (3) begin
      @(posedge apb_clk);
    end
    #1.37;
    set_apb_reset(1'b1);
    #2.11;
    set_core_reset(1'b1);
    spec_wait();
    spec_abort = 1'b0;
    abandon_maps();
    shadow_reset();
    expect_drop_words = 0;
    expect_drop_snapshots = 0;
    expect_events = '0;
    last_eig_info = '0;
    repeat (4) begin
      @(posedge core_clk);
    end
  endtask

  // Check the counters and status once a scenario has ended
  task automatic do_check_end_state(input string what, input bit expect_idle);
    logic [31:0] value;
    int word_drops;
    int snapshot_drops;
    word_drops = expect_drop_words > 65535 ? 65535 : expect_drop_words;
    snapshot_drops = expect_drop_snapshots > 65535 ? 65535 : expect_drop_snapshots;
    reg_expect(ADDR_DROPS, {16'(snapshot_drops), 16'(word_drops)}, 32'hFFFF_FFFF, what);
    reg_expect(ADDR_MAP_COUNT, 32'(maps_since_reset), 32'hFFFF_FFFF, what);
    reg_expect(ADDR_EVENTS, expect_events | (maps_since_reset > 0 ? 32'h10 : 32'h0), 32'hFFFF_FFFF, what);
    reg_expect(ADDR_EIG_INFO, last_eig_info, 32'hFFFF_FFFF, what);
    reg_read(ADDR_MAX_PIVOT, value);
    if ((eig_events >= pivot_events_needed && value[7:0] == 0) || value[7:0] > PIVOT_LIMIT || value[31:8] != 0) begin
      fail($sformatf("%s: MAX_PIVOT reads %08h", what, value));
    end
    if (expect_idle) begin
      reg_expect(ADDR_STATUS, {30'h0, shadow[ADDR_CTRL[11:2]][0], 1'b1}, 32'hFFFF_FFFF, what);
    end
  endtask

  // Run the loaded case from configuration to its last map
  task automatic do_run_loaded_case(input int gap_mode, input bit disturb);
    longint limit;
    do_apply_case_config();
    do_expect_case_maps();
    expect_drop_words += case_dropped_words;
    inserted_short_words = 0;
    inserted_tag15_words = 0;
    do_check_case_counts();
    send_case_spectra(gap_mode, disturb);
    expect_drop_words += inserted_short_words + inserted_tag15_words;
    if (inserted_tag15_words > 0) expect_events[EVENT_TAG15] = 1'b1;
    if (inserted_short_words > 0) expect_events[EVENT_SHORT_BURST] = 1'b1;
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    limit = bin_cycles() * longint'(case_bin_count) + 50000;
    do_wait_maps(expect_count, limit);
    do_wait_eig_events(expect_count, 20000);
    eig_watch_stop();
  endtask

  // Check that the case's bin list agrees with its spectra and registers
  function automatic void do_check_case_counts();
    int eligible;
    int threshold;
    threshold = shadow_snapshots();
    eligible = 0;
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      if (bin_snapshots[bin] >= threshold) eligible++;
      if (bin_snapshots[bin] > SNAP_CAP) begin
        expect_drop_snapshots += bin_snapshots[bin] - SNAP_CAP;
        expect_events[EVENT_SNAP_CAP] = 1'b1;
      end
    end
    if (eligible != case_bin_count) begin
      fail($sformatf("case %s: %0d bins reach SNAPSHOTS = %0d, the case expects %0d", case_name, eligible,
                     threshold, case_bin_count));
    end
    if (case_map_count != case_bin_count * shadow_width() * shadow_height()) begin
      fail($sformatf("case %s: %0d map words for %0d bins of %0dx%0d", case_name, case_map_count, case_bin_count,
                     shadow_width(), shadow_height()));
    end
    if (case_dropped_words > 0) expect_events[EVENT_TAG15] = 1'b1;
  endfunction

  // Load a case, failing the run when it is missing
  task automatic do_open_case(input string default_name, output bit loaded);
    string name;
    if ($value$plusargs("case=%s", name) == 0) begin
      name = default_name;
    end
    do_load_case(name, loaded);
  endtask

  // Common steps

  // Steps also run in one server process, which keeps one copy of each in the generated code.
  localparam int STEP_RESET = 0;
  localparam int STEP_LOAD = 1;
  localparam int STEP_OPEN = 2;
  localparam int STEP_CONFIG = 3;
  localparam int STEP_EXPECT_CASE = 4;
  localparam int STEP_COUNTS = 5;
  localparam int STEP_WAIT_MAPS = 6;
  localparam int STEP_WAIT_PIXELS = 7;
  localparam int STEP_WAIT_EIG = 8;
  localparam int STEP_END_STATE = 9;
  localparam int STEP_RUN_CASE = 10;

  // Hand one step to the server and wait for it
  task automatic step(input int command, input longint arg0, input longint arg1, input longint arg2,
                      input string text);
    step_command = command;
    step_args[0] = arg0;
    step_args[1] = arg1;
    step_args[2] = arg2;
    step_text = text;
    step_pending = 1'b1;
    wait (step_pending == 1'b0);
  endtask

  initial begin
    bit loaded;
    forever begin
      wait (step_pending == 1'b1);
      case (step_command)
        STEP_RESET: do_reset_both();
        STEP_LOAD: begin
          do_load_case(step_text, loaded);
          step_result = loaded;
        end
        STEP_OPEN: begin
          do_open_case(step_text, loaded);
          step_result = loaded;
        end
        STEP_CONFIG: do_apply_case_config();
        STEP_EXPECT_CASE: do_expect_case_maps();
        STEP_COUNTS: do_check_case_counts();
        STEP_WAIT_MAPS: do_wait_maps(int'(step_args[0]), step_args[1]);
        STEP_WAIT_PIXELS: do_wait_pixels(int'(step_args[0]), int'(step_args[1]), step_args[2]);
        STEP_WAIT_EIG: do_wait_eig_events(int'(step_args[0]), step_args[1]);
        STEP_END_STATE: do_check_end_state(step_text, step_args[0] != 0);
        STEP_RUN_CASE: do_run_loaded_case(int'(step_args[0]), step_args[1] != 0);
        default: fail($sformatf("unknown step %0d", step_command));
      endcase
      step_pending = 1'b0;
    end
  end

  task automatic reset_both();
    step(STEP_RESET, 0, 0, 0, "");
  endtask

  task automatic load_case(input string name, output bit loaded);
    step(STEP_LOAD, 0, 0, 0, name);
    loaded = step_result;
  endtask

  task automatic open_case(input string default_name, output bit loaded);
    step(STEP_OPEN, 0, 0, 0, default_name);
    loaded = step_result;
  endtask

  task automatic apply_case_config();
    step(STEP_CONFIG, 0, 0, 0, "");
  endtask

  task automatic expect_case_maps();
    step(STEP_EXPECT_CASE, 0, 0, 0, "");
  endtask

  task automatic check_case_counts();
    step(STEP_COUNTS, 0, 0, 0, "");
  endtask

  task automatic wait_maps(input int count, input longint limit_cycles);
    step(STEP_WAIT_MAPS, longint'(count), limit_cycles, 0, "");
  endtask

  task automatic wait_pixels(input int map, input int pixels, input longint limit_cycles);
    step(STEP_WAIT_PIXELS, longint'(map), longint'(pixels), limit_cycles, "");
  endtask

  task automatic wait_eig_events(input int count, input longint limit_cycles);
    step(STEP_WAIT_EIG, longint'(count), limit_cycles, 0, "");
  endtask

  task automatic check_end_state(input string what, input bit expect_idle);
    step(STEP_END_STATE, longint'(expect_idle), 0, 0, what);
  endtask

  task automatic run_loaded_case(input int gap_mode, input bit disturb);
    step(STEP_RUN_CASE, longint'(gap_mode), longint'(disturb), 0, "");
  endtask

  // Runs

  // Keep sending full-scale snapshots into one bin
  task automatic background_start(input int bin);
    background_enable = 1'b1;
    background_sent = 0;
    spec_post(SEND_BACKGROUND, bin, 0, 0, 0, 0);
  endtask

  task automatic background_stop();
    background_enable = 1'b0;
    spec_wait();
  endtask

  // Return a bin that the loaded case leaves empty, searching down from a start
  function automatic int unused_bin(input int start, input int other);
    for (int step = 0; step < NUM_BINS; step++) begin
      int bin;
      bin = (start - step + NUM_BINS) % NUM_BINS;
      if (bin_snapshots[bin] == 0 && bin != other) return bin;
    end
    return -1;
  endfunction

  // Measure the map rate inside the maps, and the power window, of the sustained run
  task automatic report_workload(input int first_map, input int last_map);
    real cycles_per_word;
    longint cycles;
    int intervals;
    cycles = 0;
    intervals = 0;
    for (int map = first_map; map <= last_map; map++) begin
      if (map_stalled[map]) begin
        fail($sformatf("measured map %0d saw map_tready low", map));
      end
      cycles += map_last_cycle[map] - map_first_cycle[map];
      intervals += expect_width[map] * expect_height[map] - 1;
    end
    if (intervals < 1) begin
      fail("the measured maps have fewer than two pixels");
      return;
    end
    cycles_per_word = real'(cycles) / real'(intervals);
    if (cycles_per_word == real'(longint'(cycles_per_word))) begin
      $display("FIGURE pixel_bin_cycles %0d", longint'(cycles_per_word));
    end else begin
      $display("FIGURE pixel_bin_cycles %0.3f", cycles_per_word);
    end
    if (cycles_per_word > real'(PIXEL_CYCLES) + 0.5 || cycles_per_word < real'(PIXEL_CYCLES) - 0.5) begin
      fail($sformatf("a map word takes %0.2f cycles, the specification gives %0d", cycles_per_word,
                     PIXEL_CYCLES));
    end

    // give the second map as the power window, since every lane is busy through it
    $display("FIGURE workload_start_ns %0d", longint'(map_first_time[first_map + 1]));
    $display("FIGURE workload_end_ns %0d", longint'(map_last_time[first_map + 1]));
    note($sformatf("steady imaging from %0.0f ns to %0.0f ns (%0d cycles, %0d maps)", map_first_time[first_map],
                   map_last_time[last_map], map_last_cycle[last_map] - map_first_cycle[first_map],
                   last_map - first_map + 1));
  endtask

  // Image continuously with every lane busy, the eigensolver on the next bin and snapshots arriving
  task automatic run_workload();
    bit loaded;
    int first_bin;
    int measured;
    int pixels;
    int width;
    int height;
    logic [31:0] origin;
    logic [31:0] step;
    logic [31:0] pivot;
    watchdog_ns = run_limit(4.0e5);
    reset_both();
    open_case("sustained", loaded);
    if (!loaded) return;
    apply_case_config();
    expect_case_maps();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    send_case_spectra(0, 1'b0);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    note("imaging started");

    // feed the first bin again once its harvest is over
    wait_eig_events(1, bin_cycles());
    first_bin = expect_bin[0];
    background_start(first_bin);
    expect_map(first_bin, shadow_width(), shadow_height(), -1, -1, -1);

    // image until the window holds about 40,000 steady cycles
    pixels = shadow_width() * shadow_height();
    measured = 2;
    while (measured < case_bin_count && measured * pixels * PIXEL_CYCLES < 40000) begin
      measured++;
    end
    if (measured > case_bin_count) measured = case_bin_count;
    wait_maps(measured, bin_cycles() * longint'(measured + 1));

    // move the grid origin by one step, double the step and halve the map a third into the next map
    if (case_bin_count >= measured + 3) begin
      width = shadow_width();
      height = shadow_height();
      origin = shadow[ADDR_GRID_ORIGIN[11:2]];
      step = shadow[ADDR_GRID_STEP[11:2]];
      wait_pixels(measured, pixels / 3, bin_cycles());
      reg_write(ADDR_GRID_ORIGIN, {origin[31:16] + step[31:16], origin[15:0] + step[15:0]});
      reg_write(ADDR_GRID_STEP, {step[30:16], 1'b0, step[14:0], 1'b0});
      reg_write(ADDR_MAP_SIZE, {8'h0, 8'(height / 2), 8'h0, 8'(width / 2)});

      // expect the bins harvested from the next map on to show pixel (2x + 1, 2y + 1) of the old grid
      for (int order = measured + 2; order < case_bin_count; order++) begin
        expect_width[order] = width / 2;
        expect_height[order] = height / 2;
        expect_column[order] = 1;
        expect_row[order] = 1;
        expect_scale[order] = 2;
      end
      wait_maps(measured + 3, bin_cycles() * 4);
      note("grid and size changed in mid-map");
    end
    background_stop();
    eig_watch_stop();
    if (map_index >= measured) begin
      report_workload(0, measured - 1);
    end
    reg_read(ADDR_MAX_PIVOT, pivot);
    $display("FIGURE pivot_cycles %0d", pivot[7:0]);
    if (pivot[7:0] == 0 || pivot[7:0] > PIVOT_LIMIT) begin
      fail($sformatf("MAX_PIVOT reads %0d cycles", pivot[7:0]));
    end

    // check the drops while the first bin has not been harvested again
    if (eig_events <= case_bin_count) begin
      expect_drop_snapshots += background_sent > SNAP_CAP ? background_sent - SNAP_CAP : 0;
      reg_expect(ADDR_DROPS, {16'(expect_drop_snapshots), 16'(expect_drop_words)}, 32'hFFFF_FFFF,
                 "drops after the sustained run");
    end
    note($sformatf("%0d maps, %0d background snapshots", maps_done, background_sent));

    // require the spec_ready model to have judged the port through harvests with HOLD clear
    if (ready_checked_clear < 100000 || ready_harvests < 2) begin
      fail($sformatf("the spec_ready model judged %0d cycles with HOLD clear and saw %0d harvests, too few",
                     ready_checked_clear, ready_harvests));
    end
  endtask

  // Compare eigenvalues and maps with the model, case after case
  task automatic run_eig_compare();
    string names [3];
    string name;
    bit loaded;
    int count;
    names[0] = "random_hermitian";
    names[1] = "rank1";
    names[2] = "one_source_40db";
    count = 3;
    watchdog_ns = run_limit(7.0e5);
    if ($value$plusargs("case=%s", name)) begin
      names[0] = name;
      count = 1;
    end
    for (int index = 0; index < count; index++) begin
      reset_both();
      load_case(names[index], loaded);
      if (!loaded) continue;
      tready_mode = (index == 0) ? 1 : 0;
      run_loaded_case(0, 1'b0);
      check_end_state({"case ", names[index]}, 1'b1);
      note($sformatf("case %s: %0d maps checked", names[index], maps_since_reset));
    end
    tready_mode = 0;
  endtask

  // Run pivots with a_qq below a_pp, sending words with gaps
  task automatic run_angle_range();
    bit loaded;
    watchdog_ns = run_limit(2.5e5);
    reset_both();
    open_case("angle_range", loaded);
    if (!loaded) return;
    run_loaded_case(1, 1'b0);
    check_end_state("angle_range", 1'b1);
  endtask

  // Send snapshots 0 to 7 cycles apart with harvests among them, and repeat the case as a second round
  task automatic run_snapshot_gaps();
    bit loaded;
    int first_bin;
    int last_word;
    int bin_count;
    int bin;
    int snapshots;
    watchdog_ns = run_limit(6.5e5);
    reset_both();
    open_case("random_hermitian", loaded);
    if (!loaded) return;
    apply_case_config();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    bin_count = case_bin_count;
    expect_case_maps();
    expect_case_maps();

    // start the first harvest while later bins are still arriving
    first_bin = expect_bin[0];
    last_word = snapshot_start[first_bin][bin_snapshots[first_bin] - 1] + 15;
    spec_post(SEND_CASE, 2, 0, 0, 0, 0);
    while (spec_accepted < longint'(last_word + 1)) begin
      @(posedge core_clk);
    end
    repeat (200) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    spec_wait();
    note("first harvest started while snapshots arrived");

    // resend each bin after its map starts, and let the next harvest run among those snapshots
    for (int order = 0; order < bin_count; order++) begin
      bin = expect_bin[order];
      snapshots = bin_snapshots[bin];
      wait_eig_events(order + 1, bin_cycles());
      reg_write(ADDR_CTRL, 32'h1);
      wait_pixels(order, 1, bin_cycles() * 2);
      spec_post(RESEND_BIN, bin, 68, 0, 0, 0);
      if (bin_count > 1) begin
        repeat (snapshots * 70 / 3) begin
          @(posedge core_clk);
        end
        reg_write(ADDR_CTRL, 32'h0);
      end
      spec_wait();
      if (bin_count == 1) begin
        reg_write(ADDR_CTRL, 32'h0);
      end
      note($sformatf("bin %0d sent again, %0d snapshots", bin, snapshots));
    end
    wait_maps(2 * bin_count, bin_cycles() * longint'(bin_count + 1));
    wait_eig_events(2 * bin_count, 20000);
    eig_watch_stop();
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("snapshot_gaps", 1'b1);
  endtask

  // Write a register as the first access after a reset, where an error response must mean no effect
  task automatic first_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] value;
    bit slverr;
    bit done;
    apb_access(1'b1, addr, data, value, slverr, done);
    if (!done) begin
      fail($sformatf("first write of %03h after reset did not complete", addr));
    end
    if (slverr) begin
      note($sformatf("first write of %03h after reset answered PSLVERR", addr));
      reg_read(addr, value);
      if (value !== shadow[addr[11:2]]) begin
        fail($sformatf("write of %03h answered PSLVERR but took effect (%08h)", addr, value));
      end
      reg_write(addr, data);
    end else begin
      shadow_write(addr, data);
      reg_expect(addr, data & write_mask(addr), 32'hFFFF_FFFF, "first write after reset");
    end
  endtask

  // Cut bursts, send tag 15 and reset the core in mid-burst and mid-map
  task automatic run_framing();
    bit loaded;
    logic [31:0] value;
    bit slverr;
    bit done;
    int pixels;
    watchdog_ns = run_limit(7.0e5);
    reset_both();
    open_case("random_hermitian", loaded);
    if (!loaded) return;

    // send the case with disturbances
    apply_case_config();
    expect_case_maps();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    inserted_short_words = 0;
    inserted_tag15_words = 0;
    send_case_spectra(1, 1'b1);
    expect_drop_words += inserted_short_words + inserted_tag15_words;
    if (inserted_tag15_words > 0) expect_events[EVENT_TAG15] = 1'b1;
    if (inserted_short_words > 0) expect_events[EVENT_SHORT_BURST] = 1'b1;
    note($sformatf("%0d cut-burst and %0d tag-15 words inserted", inserted_short_words, inserted_tag15_words));
    repeat (300) begin
      @(posedge core_clk);
    end
    reg_expect(ADDR_DROPS, {16'(expect_drop_snapshots), 16'(expect_drop_words)}, 32'hFFFF_FFFF,
               "drops after the disturbed spectra");
    reg_expect(ADDR_EVENTS, expect_events, 32'h0000_0007, "events after the disturbed spectra");

    // send enough words tagged 15 to carry DROPS.WORDS past its limit, where it must stay
    spec_post(SEND_TAG15, 65600, 0, 0, 0, 0);
    spec_wait();
    expect_drop_words += 65600;
    expect_events[EVENT_TAG15] = 1'b1;
    repeat (10) begin
      @(posedge core_clk);
    end
    reg_expect(ADDR_DROPS, {16'(expect_drop_snapshots), 16'hFFFF}, 32'hFFFF_FFFF, "DROPS.WORDS saturated");
    reg_expect(ADDR_EVENTS, expect_events, 32'h0000_0007, "events after the tag-15 words");
    note("DROPS.WORDS held at 0xFFFF after 65,600 more words tagged 15");

    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    pixels = shadow_width() * shadow_height();
    wait_pixels(0, pixels / 3 + 1, bin_cycles());
    eig_watch_stop();

    // offer words 0 to 7 of bin 3 and reset the core while word 7 waits
    spec_post(SEND_PARTIAL, 3, 32'h0000_0303, 7, 0, 0);
    spec_wait();
    repeat (2) begin
      @(posedge core_clk);
    end
    #0.31;
    spec_abort = 1'b1;
    set_core_reset(1'b0);
    note($sformatf("core reset at word 7 of bin 3, map %0d at pixel %0d", map_index, pixel_index));

    // check that an access during the reset is refused
    apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
    if (!done || !slverr) begin
      fail($sformatf("read during core reset: done %0b PSLVERR %0b", done, slverr));
    end
    apb_access(1'b1, ADDR_SNAPSHOTS, 32'd5, value, slverr, done);
    if (!done || !slverr) begin
      fail($sformatf("write during core reset: done %0b PSLVERR %0b", done, slverr));
    end
    #37.7;
    spec_valid = 1'b1;
    spec_bin = case_spectra[0][39:36];
    spec_data = case_spectra[0][35:0];
    set_core_reset(1'b1);
    spec_abort = 1'b0;
    abandon_maps();
    shadow_reset();
    expect_drop_words = 0;
    expect_drop_snapshots = 0;
    expect_events = '0;
    last_eig_info = '0;

    // restart both ports in the first cycle after the reset
    fork
      send_case_spectra(0, 1'b0);
      begin
        first_write(case_config[0][43:32], case_config[0][31:0]);
        for (int index = 1; index < case_config_count; index++) begin
          reg_write(case_config[index][43:32], case_config[index][31:0]);
        end
      end
    join
    expect_case_maps();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    repeat (300) begin
      @(posedge core_clk);
    end
    check_all_registers("registers after the core reset", 1'b1);

    // reset the core at six points in and after the first harvest, which starts within 70 cycles of clearing HOLD
    for (int trial = 0; trial < 6; trial++) begin
      reg_write(ADDR_CTRL, 32'h0);
      repeat (40 + 60 * trial) begin
        @(posedge core_clk);
      end
      set_core_reset(1'b0);
      #20.3;
      set_core_reset(1'b1);
      abandon_maps();
      shadow_reset();
      expect_drop_words = 0;
      expect_drop_snapshots = 0;
      expect_events = '0;
      last_eig_info = '0;
      apply_case_config();
      send_case_spectra(0, 1'b0);
    end
    note("six core resets around the first harvest");

    // run the whole case once more
    expect_case_maps();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(expect_count, bin_cycles() * longint'(case_bin_count) + 50000);
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    check_end_state("framing after restart", 1'b1);
  endtask

  // Reset the core at each APB phase around an access
  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] first_data;
    bit slverr;
    bit done;
    bit first_slverr;
    bit first_done;
    bit is_write;
    real offset;
    real hold;
    real reset_time;
    real release_time;
    real setup_time;
    real end_time;
    int trials;
    int refused;
    watchdog_ns = run_limit(1.5e5);
    reset_both();
    check_all_registers("registers after reset", 1'b1);

    // give DROPS a count, which the write pattern below clears
    spec_post(SEND_TAG15, 3, 0, 0, 0, 0);
    spec_wait();
    expect_drop_words += 3;
    expect_events[EVENT_TAG15] = 1'b1;
    repeat (4) begin
      @(posedge core_clk);
    end
    reg_expect(ADDR_DROPS, 32'd3, 32'hFFFF_FFFF, "DROPS before the write pattern");

    // fill every writable field, then check read-only, write-clear and unmapped addresses
    for (int index = 0; index < 64; index++) begin
      if (write_mask(12'(index * 4)) != 0 && index != (ADDR_CTRL >> 2)) begin
        reg_write(12'(index * 4), 32'hFFFF_FFFF);
        reg_write(12'(index * 4), 32'hA5C3_5A3C ^ 32'(index));
      end
    end
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_DROPS, 32'hFFFF_FFFF);
    reg_write(ADDR_EIG_INFO, 32'hFFFF_FFFF);
    reg_write(ADDR_MAX_PIVOT, 32'hFFFF_FFFF);
    reg_write(ADDR_MAP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_EIGENVALUE + 12'h14, 32'hFFFF_FFFF);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    reg_write(12'h038, 32'hFFFF_FFFF);
    reg_write(12'h07C, 32'hFFFF_FFFF);
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    reg_write(ADDR_SNAPSHOTS | 12'h3, 32'd77);
    check_all_registers("registers after the write pattern", 1'b1);
    reg_expect(ADDR_SNAPSHOTS | 12'h1, 32'd77, 32'hFFFF_FFFF, "read with low address bits");

    // sweep the reset across an access, with short and long resets
    trials = 29;
    refused = 0;
    for (int trial = 0; trial < trials; trial++) begin
      offset = 2.5 * real'(trial) + 0.13;
      hold = (trial % 3 == 0) ? 3.3 : ((trial % 3 == 1) ? 27.7 : 180.3);
      is_write = (trial % 2 == 0);
      written = 32'(200 + trial);
      shadow_reset();
      @(posedge apb_clk);
      fork
        begin
          #(offset);
          set_core_reset(1'b0);
          reset_time = $realtime;
          #(hold);
          set_core_reset(1'b1);
          release_time = $realtime;
          apb_access(1'b0, ADDR_SNAPSHOTS, '0, first_data, first_slverr, first_done);
        end
        begin
          @(posedge apb_clk);
          apb_access(is_write, is_write ? ADDR_SNAPSHOTS : ADDR_ID, written, data, slverr, done);
          setup_time = apb_setup_time;
          end_time = apb_end_time;
        end
      join
      refused += slverr;

      // judge the swept access
      if (!done) begin
        fail($sformatf("trial %0d: access did not complete", trial));
      end else if (end_time < reset_time && slverr) begin
        fail($sformatf("trial %0d: access ended before the reset but answered PSLVERR", trial));
      end else if (setup_time > reset_time + 2.0 && end_time < release_time && !slverr) begin
        fail($sformatf("trial %0d: access inside the reset answered without PSLVERR", trial));
      end else if (!is_write && !slverr && data !== ID_VALUE) begin
        fail($sformatf("trial %0d: ID read %08h", trial, data));
      end

      // judge the access made right after the reset
      if (!first_done || first_slverr) begin
        fail($sformatf("trial %0d: first access after the reset: done %0b PSLVERR %0b", trial, first_done,
                       first_slverr));
      end else if (first_data !== 32'd16 && !(is_write && !slverr && end_time > release_time
                                               && first_data === written)) begin
        fail($sformatf("trial %0d: SNAPSHOTS reads %0d after the reset", trial, first_data));
      end
      reg_read(ADDR_SNAPSHOTS, value);
      if (is_write && slverr && value !== 32'd16) begin
        fail($sformatf("trial %0d: write answered PSLVERR but SNAPSHOTS reads %0d", trial, value));
      end else if (value !== 32'd16 && value !== written) begin
        fail($sformatf("trial %0d: SNAPSHOTS reads %0d", trial, value));
      end
      if (value === written) begin
        shadow_write(ADDR_SNAPSHOTS, written);
      end
    end
    note($sformatf("%0d reset trials, %0d accesses refused", trials, refused));
    if (refused == 0 || refused == trials) begin
      fail("the sweep never saw both outcomes");
    end

    // take both resets straight from their pins in test mode
    test_mode_resets();

    // image one bin after all those resets
    shadow_reset();
    reg_write(ADDR_SNAPSHOTS, 32'd1);
    reg_write(ADDR_SWEEPS, 32'd1);
    reg_write(ADDR_MAP_SIZE, 32'h0002_0002);
    reg_write(ADDR_WAVENUMBER + 12'd24, 32'd9000);
    reg_write(ADDR_MIC_POS + 12'd4, 32'h0400_0C00);
    check_all_registers("registers before the last bin", 1'b1);
    send_made(6, 32'h0000_0606, 0, 1, 0);
    expect_map(6, 2, 2, -1, -1, -1);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(expect_count, bin_cycles());
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    repeat (500) begin
      @(posedge core_clk);
    end
    check_end_state("apb_reset", 1'b1);

    // clear the length that the last bin left in MAX_PIVOT
    reg_write(ADDR_MAX_PIVOT, 32'hFFFF_FFFF);
    reg_expect(ADDR_MAX_PIVOT, 32'h0, 32'hFFFF_FFFF, "MAX_PIVOT after its clear");
  endtask

  // Reset each domain in test mode, where the logic takes its reset from the pin, and access it at once
  task automatic test_mode_resets();
    logic [31:0] value;
    bit slverr;
    bit done;
    bit ready_at [2];
    test_mode = 1'b1;
    repeat (4) begin
      @(posedge core_clk);
    end

    // expect spec_ready low at the first edge after the release and high at the second
    set_core_reset(1'b0);
    repeat (3) begin
      @(posedge core_clk);
    end
    set_core_reset(1'b1);
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      @(posedge core_clk);
      ready_at[edge_index] = spec_ready;
    end
    if (ready_at[0] !== 1'b0 || ready_at[1] !== 1'b1) begin
      fail($sformatf("test mode: spec_ready is %0b and %0b at the first two edges after the core reset",
                     ready_at[0], ready_at[1]));
    end
    shadow_reset();

    // read in the first APB cycle after an APB reset
    set_apb_reset(1'b0);
    repeat (3) begin
      @(posedge apb_clk);
    end
    set_apb_reset(1'b1);
    apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
    if (!done || slverr || value !== ID_VALUE) begin
      fail($sformatf("test mode: read after the APB reset gave done %0b PSLVERR %0b ID %08h", done, slverr, value));
    end
    test_mode = 1'b0;
    repeat (4) begin
      @(posedge apb_clk);
    end
    note("test mode took both resets from their pins");
  endtask

  // Hold the map port off while two bins run into the snapshot cap
  task automatic run_backpressure();
    bit loaded;
    int first_bin;
    int second_bin;
    int spare_bin;
    int width;
    int height;
    int pixels;
    int order_list [NUM_BINS];
    int order_count;
    int first_related;
    int start;
    int bin;
    int case_order;
    longint stall_start;
    int words_before;
    watchdog_ns = run_limit(1.0e6);
    reset_both();
    open_case("one_source_40db", loaded);
    if (!loaded) return;
    apply_case_config();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    width = shadow_width();
    height = shadow_height();
    pixels = width * height;
    first_bin = int'(case_eig_line(0, 0));
    second_bin = case_bin_count > 1 ? int'(case_eig_line(1, 0)) : first_bin;
    spare_bin = unused_bin(14, -1);
    if (spare_bin < 0) begin
      fail("the case leaves no bin free");
      return;
    end
    reg_write(ADDR_WAVENUMBER + 12'(4 * spare_bin), shadow[10'(ADDR_WAVENUMBER[11:2] + 10'(first_bin))]);
    for (int order = 0; order < case_bin_count && order < 2; order++) begin
      expect_map(int'(case_eig_line(order, 0)), width, height, order * pixels, order, -1);
    end
    send_case_spectra(0, 1'b0);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    tready_mode = 1;
    reg_write(ADDR_CTRL, 32'h0);

    // hold map_tready low once the first row is out
    wait_pixels(0, width, bin_cycles());
    tready_mode = 2;
    stall_start = core_cycle;
    words_before = seen_count;
    wait_eig_events(1, 20000);
    if (case_bin_count < 2) begin
      reg_write(ADDR_CTRL, 32'h1);
    end
    note("map_tready low, sending 2053 snapshots");

    // send the same full-scale snapshots to the first bin (1030) and the spare bin (1023)
    send_made(first_bin, 32'hCAFE_0000, 0, SNAP_CAP + 7, 0);
    send_made(spare_bin, 32'hCAFE_0000, 0, SNAP_CAP, 0);
    repeat (300) begin
      @(posedge core_clk);
    end
    expect_drop_snapshots += 7;
    expect_events[EVENT_SNAP_CAP] = 1'b1;
    reg_expect(ADDR_DROPS, {16'(expect_drop_snapshots), 16'(expect_drop_words)}, 32'hFFFF_FFFF,
               "drops at the cap");
    reg_expect(ADDR_EVENTS, expect_events, 32'h0000_0007, "events at the cap");
    if (seen_count != words_before) begin
      fail("map words were taken while map_tready was low");
    end
    note($sformatf("stall of %0d cycles", core_cycle - stall_start));

    // expect the rest in cyclic order from the bin after the last harvested one
    order_count = 0;
    start = (case_bin_count > 1 ? second_bin : first_bin) + 1;
    for (int step = 0; step < NUM_BINS; step++) begin
      bin = (start + step) % NUM_BINS;
      if (bin == first_bin || bin == spare_bin) begin
        order_list[order_count] = bin;
        order_count++;
      end else begin
        for (int order = 2; order < case_bin_count; order++) begin
          if (int'(case_eig_line(order, 0)) == bin) begin
            order_list[order_count] = bin;
            order_count++;
          end
        end
      end
    end
    first_related = -1;
    for (int index = 0; index < order_count; index++) begin
      bin = order_list[index];
      case_order = -1;
      for (int order = 2; order < case_bin_count; order++) begin
        if (int'(case_eig_line(order, 0)) == bin) case_order = order;
      end
      if (case_order >= 0) begin
        expect_map(bin, width, height, case_order * pixels, case_order, -1);
      end else if (first_related < 0) begin
        first_related = expect_count;
        expect_map(bin, width, height, -1, -1, -1);
      end else begin
        expect_map(bin, width, height, -1, -1, first_related);
      end
    end
    if (case_bin_count < 2) begin
      reg_write(ADDR_CTRL, 32'h0);
    end
    tready_mode = 3;
    wait_maps(expect_count, bin_cycles() * longint'(expect_count) + 50000);
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    tready_mode = 0;
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("backpressure", 1'b1);

    // clear the snapshots dropped at the cap from DROPS
    reg_write(ADDR_DROPS, 32'h0);
    reg_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after its clear");
  endtask

  // Drop snapshots at the cap until DROPS.SNAPSHOTS saturates, then image the capped bin
  task automatic run_drop_saturation();
    int capped_bin;
    int spare_bin;
    int width;
    int height;
    int drops;
    longint start_cycle;
    real per_snapshot;
    watchdog_ns = run_limit(3.0e6);
    reset_both();
    small_setup();
    width = shadow_width();
    height = shadow_height();
    capped_bin = 6;
    spare_bin = 9;

    // fill two bins to the cap with the same snapshots, while HOLD keeps harvests away
    send_made(capped_bin, 32'hD809_0000, 0, SNAP_CAP, 0);
    send_made(spare_bin, 32'hD809_0000, 0, SNAP_CAP, 0);
    note("two bins at the cap");

    // drop up to two below saturation, at the rate of the words since each buffer is freed at once
    drops = 65533;
    start_cycle = core_cycle;
    send_made(capped_bin, 32'h5A7E_0000, 0, drops, 0);
    per_snapshot = real'(core_cycle - start_cycle) / real'(drops);
    note($sformatf("%0d snapshots dropped, %0.2f cycles each", drops, per_snapshot));
    if (per_snapshot > 16.5) begin
      fail($sformatf("snapshots dropped at the cap took %0.2f cycles each, 16 words take 16", per_snapshot));
    end
    expect_drop_snapshots += drops;
    expect_events[EVENT_SNAP_CAP] = 1'b1;
    repeat (100) begin
      @(posedge core_clk);
    end
    reg_expect(ADDR_DROPS, {16'hFFFD, 16'h0}, 32'hFFFF_FFFF, "DROPS two below saturation");

    // count to the top one snapshot at a time, and beyond it
    for (int extra = 0; extra < 4; extra++) begin
      send_made(capped_bin, 32'h5A7E_0000, drops + extra, 1, 0);
      expect_drop_snapshots++;
      repeat (100) begin
        @(posedge core_clk);
      end
      reg_expect(ADDR_DROPS, {16'(expect_drop_snapshots > 65535 ? 65535 : expect_drop_snapshots), 16'h0},
                 32'hFFFF_FFFF, $sformatf("DROPS after %0d drops", expect_drop_snapshots));
    end
    send_made(capped_bin, 32'h5A7E_0000, drops + 4, 300, 0);
    expect_drop_snapshots += 300;
    repeat (100) begin
      @(posedge core_clk);
    end
    reg_expect(ADDR_DROPS, {16'hFFFF, 16'h0}, 32'hFFFF_FFFF, "DROPS held at saturation");
    reg_expect(ADDR_EVENTS, expect_events, 32'h0000_0007, "events after the drops");
    note($sformatf("DROPS.SNAPSHOTS saturated after %0d drops", expect_drop_snapshots));

    // image both bins, which must agree since the drops left the capped bin unchanged
    expect_map(capped_bin, width, height, -1, -1, -1);
    expect_map(spare_bin, width, height, -1, -1, expect_count - 1);
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(expect_count, bin_cycles() * 3);
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("drop_saturation", 1'b1);
  endtask

  // Check that NU, grid and map size written in mid-map take effect at the next bin
  task automatic run_config_mid_bin();
    bit loaded;
    int width;
    int height;
    int pixels;
    int first_bin;
    logic [31:0] origin;
    logic [31:0] step;
    logic [31:0] nu;
    logic [15:0] u0;
    logic [15:0] v0;
    watchdog_ns = run_limit(4.5e5);
    reset_both();
    open_case("nu_mid_bin", loaded);
    if (!loaded) return;
    apply_case_config();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    width = shadow_width();
    height = shadow_height();
    pixels = width * height;
    if (width < 4 || height < 4) begin
      fail("the case's map is too small to shrink");
      return;
    end
    for (int order = 0; order < case_bin_count && order < 2; order++) begin
      expect_map(int'(case_eig_line(order, 0)), width, height, order * pixels, order, -1);
    end
    send_case_spectra(0, 1'b0);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);

    // change NU, the grid and the size a third into the first map
    origin = shadow[ADDR_GRID_ORIGIN[11:2]];
    step = shadow[ADDR_GRID_STEP[11:2]];
    nu = shadow[ADDR_NU[11:2]];
    wait_pixels(0, pixels / 3, bin_cycles());
    u0 = origin[15:0] + step[15:0];
    v0 = origin[31:16] + step[31:16];
    reg_write(ADDR_NU, nu + 32'd2);
    reg_write(ADDR_GRID_ORIGIN, {v0, u0});
    reg_write(ADDR_GRID_STEP, {step[30:16], 1'b0, step[14:0], 1'b0});
    reg_write(ADDR_MAP_SIZE, {8'h0, 8'(height / 2), 8'h0, 8'(width / 2)});
    note($sformatf("NU, grid and size written at pixel %0d of map 0", pixel_index));

    // expect the next bin to show pixel (2x + 1, 2y + 1) of the old grid, with words that NU has changed
    for (int order = 2; order < case_bin_count; order++) begin
      expect_map(int'(case_eig_line(order, 0)), width / 2, height / 2, order * pixels, order, -1);
      expect_column[expect_count - 1] = 1;
      expect_row[expect_count - 1] = 1;
      expect_scale[expect_count - 1] = 2;
      expect_stride[expect_count - 1] = width;
      expect_differ[expect_count - 1] = 1'b1;
    end

    // restore NU once that bin has started, then image the first bin again with the new grid
    wait_pixels(1, 1, bin_cycles());
    reg_write(ADDR_NU, nu);
    first_bin = int'(case_eig_line(0, 0));
    reg_write(ADDR_CTRL, 32'h1);
    resend_case_bin(first_bin, 0);
    reg_write(ADDR_CTRL, 32'h0);
    expect_map(first_bin, width / 2, height / 2, 0, 0, -1);
    expect_column[expect_count - 1] = 1;
    expect_row[expect_count - 1] = 1;
    expect_scale[expect_count - 1] = 2;
    expect_stride[expect_count - 1] = width;
    wait_maps(expect_count, bin_cycles() * longint'(expect_count) + 50000);
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("config_mid_bin", 1'b1);
  endtask

  // Set up a small map and a microphone grid for bench-made snapshots
  // The positions and wavenumbers are written as one burst of transfers, each setup phase in the cycle
  // after the previous transfer completed, and read back the same way.
  task automatic small_setup();
    reg_write(ADDR_SWEEPS, 32'd1);
    reg_write(ADDR_NU, 32'd2);
    reg_write(ADDR_MAP_SIZE, 32'h0002_0003);
    reg_write(ADDR_GRID_ORIGIN, {16'hE000, 16'hD000});
    reg_write(ADDR_GRID_STEP, {16'h3000, 16'h2000});
    apb_reserved = 1'b1;
    apb_keep_select = 1'b1;
    for (int mic = 0; mic < NUM_MICS; mic++) begin
      reg_write(ADDR_MIC_POS + 12'(4 * mic), {16'(2000 * (mic / 4) - 3000), 16'(2000 * (mic % 4) - 3000)});
    end
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      reg_write(ADDR_WAVENUMBER + 12'(4 * bin), 32'd20000);
    end
    for (int mic = 0; mic < NUM_MICS; mic++) begin
      reg_expect(ADDR_MIC_POS + 12'(4 * mic), shadow[ADDR_MIC_POS[11:2] + 10'(mic)], 32'hFFFF_FFFF,
                 "MIC_POS read in a burst");
    end
    apb_keep_select = 1'b0;
    reg_expect(ADDR_WAVENUMBER + 12'd56, 32'd20000, 32'hFFFF_FFFF, "last WAVENUMBER of the burst");
    apb_reserved = 1'b0;
  endtask

  // Check that SNAPSHOTS = 0 acts as 1 and that a bin at the cap of 1023 still starts
  task automatic run_snapshot_limits();
    logic [31:0] status;
    int first_single;
    int first_pair;
    watchdog_ns = run_limit(6.5e5);
    reset_both();
    small_setup();
    reg_write(ADDR_SNAPSHOTS, 32'd0);
    reg_expect(ADDR_SNAPSHOTS, 32'd0, 32'hFFFF_FFFF, "SNAPSHOTS written 0");

    // send a small snapshot once to bin 2 and twice to bin 6, and a full-scale one three times to bin 4 and six to bin 9
    send_made(2, 32'h0000_0222, 0, 1, -1);
    for (int copy = 0; copy < 2; copy++) begin
      send_made(6, 32'h0000_0222, 0, 1, -1);
    end
    for (int copy = 0; copy < 3; copy++) begin
      send_made(4, 32'h0000_0444, 0, 1, 0);
    end
    for (int copy = 0; copy < 6; copy++) begin
      send_made(9, 32'h0000_0444, 0, 1, 0);
    end
    send_made(13, 32'h0000_0DDD, 0, 1, -2);

    // expect a doubled matrix to keep its eigenvalues, lower its shift by 1 and raise its words by 65536
    first_single = expect_count;
    expect_map(2, 3, 2, -1, -1, -1);
    expect_map(4, 3, 2, -1, -1, -1);
    expect_map(6, 3, 2, -1, -1, first_single);
    expect_offset[expect_count - 1] = 65536;
    expect_shift_offset[expect_count - 1] = -1;
    expect_map(9, 3, 2, -1, -1, first_single + 1);
    expect_offset[expect_count - 1] = 65536;
    expect_shift_offset[expect_count - 1] = -1;
    expect_map(13, 3, 2, -1, -1, -1);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(5, bin_cycles() * 5);
    wait_eig_events(5, 20000);
    repeat (20000) begin
      @(posedge core_clk);
    end
    if (maps_done != 5 || eig_events != 5) begin
      fail($sformatf("SNAPSHOTS = 0 imaged %0d bins, expected 5", maps_done));
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "idle with HOLD clear");
    note("SNAPSHOTS = 0 imaged the five filled bins");

    // check that the source of bin 13, aimed at pixel (0, 0), is the peak of its map
    for (int pixel = 1; pixel < 6; pixel++) begin
      if ($signed(seen_words[seen_base[first_single + 4] + pixel]) > $signed(seen_words[seen_base[first_single + 4]]))
      begin
        fail($sformatf("pixel %0d of bin 13 lies above the source pixel (%08h > %08h)", pixel,
                       seen_words[seen_base[first_single + 4] + pixel], seen_words[seen_base[first_single + 4]]));
      end
    end

    // check that the 10-bit field keeps 2000 as 976, and that 1022 snapshots do not start a bin at 1023
    reg_write(ADDR_SNAPSHOTS, 32'd2000);
    reg_expect(ADDR_SNAPSHOTS, 32'd976, 32'hFFFF_FFFF, "SNAPSHOTS written 2000");
    reg_write(ADDR_SNAPSHOTS, 32'd1023);
    send_made(11, 32'h0000_0BBB, 0, SNAP_CAP - 1, 2);
    repeat (3000) begin
      @(posedge core_clk);
    end
    reg_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1 || maps_done != 5 || eig_events != 5) begin
      fail($sformatf("1022 snapshots started bin 11 (STATUS %08h)", status));
    end

    // fill the bin to the cap with a 1023rd snapshot, which must start it
    expect_map(11, 3, 2, -1, -1, -1);
    send_made(11, 32'h0000_0BBB, SNAP_CAP - 1, 1, 2);
    wait_maps(6, bin_cycles());
    wait_eig_events(6, 20000);
    note("the 1023rd snapshot started bin 11");

    // check that imaging goes on at a lower threshold
    send_made(11, 32'h0000_0CCC, 0, 2, 0);
    repeat (1000) begin
      @(posedge core_clk);
    end
    if (maps_done != 6) begin
      fail("two snapshots started a bin with SNAPSHOTS = 1023");
    end
    expect_map(11, 3, 2, -1, -1, -1);
    reg_write(ADDR_SNAPSHOTS, 32'd2);
    wait_maps(7, bin_cycles());
    wait_eig_events(7, 20000);

    // fill bins 12 and 5 alike and bin 3 with zeros under HOLD, so that the search from bin 11 takes 12, 3, 5
    reg_write(ADDR_CTRL, 32'h1);
    send_made(12, 32'h0000_0C5C, 0, 2, 0);
    send_made(5, 32'h0000_0C5C, 0, 2, 0);
    send_made(3, 32'h0000_0333, 0, 2, -3);
    first_pair = expect_count;
    expect_map(12, 3, 2, -1, -1, -1);
    expect_map(3, 3, 2, -1, -1, -1);
    expect_empty[expect_count - 1] = 1'b1;
    expect_map(5, 3, 2, -1, -1, first_pair);
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(10, bin_cycles() * 3);
    wait_eig_events(10, 20000);
    note("bins 12, 3 and 5 followed bin 11, and the zero bin gave an empty map");
    eig_watch_stop();
    repeat (1000) begin
      @(posedge core_clk);
    end
    check_end_state("snapshot_limits", 1'b1);
  endtask

  // Check the cyclic bin search over a sparse set, and HOLD stopping new bins
  task automatic run_bin_order();
    bit loaded;
    logic [31:0] status;
    int width;
    int height;
    int pixels;
    int started;
    int low_bin;
    int middle_bin;
    int high_bin;
    int low_order;
    int middle_order;
    int high_order;
    longint deadline;
    watchdog_ns = run_limit(1.0e6);
    reset_both();
    open_case("sparse_bins", loaded);
    if (!loaded) return;
    apply_case_config();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    expect_case_maps();
    width = shadow_width();
    height = shadow_height();
    pixels = width * height;
    send_case_spectra(0, 1'b0);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);

    // set HOLD in mid-map, so that only the bins already started finish
    wait_pixels(0, pixels / 2, bin_cycles());
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "busy with HOLD set");
    started = case_bin_count < 2 ? case_bin_count : 2;
    wait_maps(started, bin_cycles() * 2);
    deadline = core_cycle + 50000;
    status = '0;
    while (status[0] !== 1'b1 && core_cycle < deadline) begin
      reg_read(ADDR_STATUS, status);
    end
    if (status !== 32'h3) begin
      fail($sformatf("STATUS %08h after the started bins, expected IDLE and HOLD_ACTIVE", status));
    end

    // wait long enough for a wrongly started bin to be in its solve, where STATUS shows it busy
    repeat (5000) begin
      @(posedge core_clk);
    end
    if (maps_done != started || eig_events != started) begin
      fail($sformatf("%0d maps and %0d solves under HOLD, expected %0d", maps_done, eig_events, started));
    end
    reg_expect(ADDR_STATUS, 32'h3, 32'hFFFF_FFFF, "held");
    note($sformatf("HOLD stopped new bins after %0d", started));
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(case_bin_count, bin_cycles() * longint'(case_bin_count) + 50000);

    // refill the middle bin, then the low and high ones while it solves
    if (case_bin_count >= 3) begin
      low_order = 0;
      middle_order = 1;
      high_order = case_bin_count - 1;
      low_bin = int'(case_eig_line(low_order, 0));
      middle_bin = int'(case_eig_line(middle_order, 0));
      high_bin = int'(case_eig_line(high_order, 0));
      expect_map(middle_bin, width, height, middle_order * pixels, middle_order, -1);
      expect_map(high_bin, width, height, high_order * pixels, high_order, -1);
      expect_map(low_bin, width, height, low_order * pixels, low_order, -1);
      expect_map(middle_bin, width, height, middle_order * pixels, middle_order, -1);
      expect_map(high_bin, width, height, high_order * pixels, high_order, -1);
      reg_write(ADDR_CTRL, 32'h1);
      resend_case_bin(middle_bin, 0);
      reg_write(ADDR_CTRL, 32'h0);
      resend_case_bin(low_bin, 0);
      resend_case_bin(high_bin, 0);
      note("the search must take the high bin before the low one");

      // refill the high and middle bins once the high one is harvested, so both wait behind the low one
      wait_pixels(case_bin_count, 1, bin_cycles());
      resend_case_bin(high_bin, 0);
      resend_case_bin(middle_bin, 0);
      wait_maps(expect_count, bin_cycles() * 6);
    end else begin
      fail("the sparse case has fewer than three bins, so the search order goes unchecked");
    end
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("bin_order", 1'b1);
  endtask

  // Reset the APB side alone while imaging and snapshots go on
  task automatic run_apb_reset_alone();
    bit loaded;
    int first_bin;
    int spare_bin;
    int pixels;
    logic [31:0] value;
    bit slverr;
    bit done;
    real offset;
    watchdog_ns = run_limit(3.5e5);
    reset_both();
    open_case("random_hermitian", loaded);
    if (!loaded) return;
    apply_case_config();
    expect_case_maps();
    check_case_counts();
    expect_drop_words += case_dropped_words;
    send_case_spectra(0, 1'b0);
    repeat (300) begin
      @(posedge core_clk);
    end
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    wait_eig_events(1, bin_cycles());
    first_bin = expect_bin[0];
    spare_bin = unused_bin(14, first_bin);
    background_start(first_bin);
    expect_map(first_bin, shadow_width(), shadow_height(), -1, -1, -1);
    pixels = shadow_width() * shadow_height();
    wait_pixels(0, pixels / 4, bin_cycles());

    // reset the APB side at several points of a write
    for (int trial = 0; trial < 6; trial++) begin
      offset = 6.1 * real'(trial) + 0.7;
      apb_reserved = 1'b1;
      fork
        begin
          @(posedge apb_clk);
          #(offset);
          set_apb_reset(1'b0);
          #(10.0 * real'(3 + trial % 3) + 1.9);
          set_apb_reset(1'b1);
        end
        begin
          apb_access(1'b1, ADDR_WAVENUMBER + 12'(4 * spare_bin), 32'(3000 + trial), value, slverr, done);
        end
      join

      // write and read back in the first cycle after the reset
      first_write(ADDR_WAVENUMBER + 12'(4 * spare_bin), 32'(5000 + trial));
      apb_reserved = 1'b0;
      repeat (40) begin
        @(posedge apb_clk);
      end
    end
    note($sformatf("six APB resets during map %0d", map_index));
    check_all_registers("registers after the APB resets", 1'b0);
    wait_maps(case_bin_count, bin_cycles() * longint'(case_bin_count) + 50000);
    background_stop();
    wait_eig_events(case_bin_count, 20000);
    eig_watch_stop();
    if (eig_events <= case_bin_count) begin
      expect_drop_snapshots += background_sent > SNAP_CAP ? background_sent - SNAP_CAP : 0;
      reg_expect(ADDR_DROPS, {16'(expect_drop_snapshots), 16'(expect_drop_words)}, 32'hFFFF_FFFF,
                 "drops after the APB resets");
    end
  endtask

  // Check that the half-amplitude bin's map lies 131072 below the full one
  task automatic run_half_amplitude();
    bit loaded;
    watchdog_ns = run_limit(3.0e5);
    reset_both();
    open_case("half_amplitude", loaded);
    if (!loaded) return;
    run_loaded_case(0, 1'b0);
    check_end_state("half_amplitude", 1'b1);
    if (case_bin_count != 2) begin
      fail("the half_amplitude case does not hold two bins");
      return;
    end
    check_half_level(expect_count - 2, expect_count - 1);
  endtask

  // Compare the half-amplitude bin with the full one in words, shift and eigenvalues
  function automatic void check_half_level(input int full, input int half);
    int pixels;
    int differing;
    logic [31:0] wanted;
    pixels = expect_width[full] * expect_height[full];
    differing = 0;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      wanted = map_offset(seen_words[seen_base[full] + pixel], -131072);
      if (seen_words[seen_base[half] + pixel] !== wanted) begin
        differing++;
      end
    end
    if (differing != 0) begin
      fail($sformatf("%0d words of bin %0d are not 131072 below bin %0d", differing, expect_bin[half],
                     expect_bin[full]));
    end
    if ($signed(eig_info_seen[half][13:8]) != $signed(eig_info_seen[full][13:8]) + 2) begin
      fail($sformatf("shift %0d of bin %0d is not 2 above %0d", $signed(eig_info_seen[half][13:8]),
                     expect_bin[half], $signed(eig_info_seen[full][13:8])));
    end
    for (int slot = 0; slot < 16; slot++) begin
      if (eig_value_seen[half][slot] !== eig_value_seen[full][slot]) begin
        fail($sformatf("EIGENVALUE[%0d] of the two bins differ", slot));
      end
    end
    note($sformatf("bin %0d lies 131072 below bin %0d in all %0d words", expect_bin[half], expect_bin[full],
                   pixels));
  endfunction

  // Statistics clears

  // Image one bench-made snapshot of a bin with HOLD cleared for it, then set HOLD again
  task automatic image_made_bin(input int bin, input logic [31:0] key, input int relate);
    send_made(bin, key, 0, 1, 0);
    expect_map(bin, shadow_width(), shadow_height(), -1, -1, relate);
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    wait_maps(expect_count, bin_cycles());
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // Write every other register and the unmapped addresses that share the low bits of DROPS and MAX_PIVOT,
  // leaving the configuration and the events as they are
  task automatic write_other_addresses();
    logic [11:0] addr;
    logic [11:0] aliases [8];
    aliases = '{12'h128, 12'h428, 12'h828, 12'hC28, 12'h130, 12'h430, 12'h830, 12'hC30};
    for (int index = 0; index < 64; index++) begin
      addr = 12'(index * 4);
      if (addr == ADDR_DROPS || addr == ADDR_MAX_PIVOT) begin
        continue;
      end
      if (addr == ADDR_EVENTS) begin
        reg_write(addr, 32'h0);
      end else if (write_mask(addr) != 0) begin
        reg_write(addr, shadow[index]);
      end else begin
        reg_write(addr, 32'hFFFF_FFFF);
      end
    end
    foreach (aliases[index]) begin
      reg_write(aliases[index], 32'hFFFF_FFFF);
    end
  endtask

  // Start and stop the traffic of send_traffic
  task automatic traffic_start();
    traffic_enable = 1'b1;
    traffic_drops = 1'b0;
    spec_post(SEND_TRAFFIC, 0, 0, 0, 0, 0);
  endtask

  task automatic traffic_stop();
    traffic_enable = 1'b0;
    traffic_drops = 1'b0;
    spec_wait();
  endtask

  // Pause the drops of the traffic until the last one has been counted
  task automatic traffic_settle();
    int start;
    traffic_drops = 1'b0;
    start = traffic_rounds;
    while (traffic_rounds < start + 2) begin
      @(posedge core_clk);
    end
    repeat (300) begin
      @(posedge core_clk);
    end
  endtask

  // Let the traffic drop words and snapshots for some rounds
  task automatic traffic_drop_rounds(input int rounds);
    int start;
    traffic_drops = 1'b1;
    start = traffic_rounds;
    while (traffic_rounds < start + rounds) begin
      @(posedge core_clk);
    end
    traffic_settle();
  endtask

  // Forget the recorded drops
  function automatic void drops_forget();
    word_drop_edges.delete();
    word_drop_counts.delete();
    snapshot_drop_edges.delete();
  endfunction

  // Count the recorded drops whose count can follow a clear at an edge after earliest and no later than latest.
  // A drop counted at the clear's edge is lost, so a drop remains only if it is counted after the clear.
  function automatic void drops_after_clear(input longint earliest, input longint latest, output int words_least,
                                            output int words_most, output int snapshots_least,
                                            output int snapshots_most);
    words_least = 0;
    words_most = 0;
    snapshots_least = 0;
    snapshots_most = 0;
    foreach (word_drop_edges[index]) begin
      if (word_drop_edges[index] > latest) words_least += word_drop_counts[index];
      if (word_drop_edges[index] > earliest) words_most += word_drop_counts[index];
    end
    foreach (snapshot_drop_edges[index]) begin
      if (snapshot_drop_edges[index] + 1 > latest) snapshots_least++;
      if (snapshot_drop_edges[index] + 200 > earliest) snapshots_most++;
    end
  endfunction

  // Sum the recorded drops
  function automatic logic [31:0] drops_recorded();
    int words;
    words = 0;
    foreach (word_drop_counts[index]) begin
      words += word_drop_counts[index];
    end
    return {16'(snapshot_drop_edges.size()), 16'(words)};
  endfunction

  // Check a DROPS value against the bounds of a clear made by the last write
  task automatic check_drops_bounds(input longint write_setup, input longint write_end, input string what);
    logic [31:0] value;
    int words_least;
    int words_most;
    int snapshots_least;
    int snapshots_most;
    drops_after_clear(write_setup + 1, write_end, words_least, words_most, snapshots_least, snapshots_most);
    reg_read(ADDR_DROPS, value);
    if (int'(value[15:0]) < words_least || int'(value[15:0]) > words_most
        || int'(value[31:16]) < snapshots_least || int'(value[31:16]) > snapshots_most) begin
      fail($sformatf("%s: DROPS reads %0d snapshots and %0d words, the clear between edges %0d and %0d leaves %0d to %0d and %0d to %0d",
                     what, value[31:16], value[15:0], write_setup + 1, write_end, snapshots_least, snapshots_most,
                     words_least, words_most));
    end else begin
      note($sformatf("%s: DROPS reads %0d snapshots and %0d words, within %0d to %0d and %0d to %0d", what,
                     value[31:16], value[15:0], snapshots_least, snapshots_most, words_least, words_most));
    end
  endtask

  // Clear DROPS while snapshots arrive, with drops paused around the clear and then going on through it
  task automatic run_clear_drops();
    logic [31:0] expected;
    longint write_setup;
    longint write_end;
    watchdog_ns = run_limit(5.0e5);
    reset_both();
    reg_write(ADDR_SNAPSHOTS, 32'd1023);
    send_made(6, 32'hC1EA_0606, 0, SNAP_CAP, 0);
    note("bin 6 at the cap, HOLD set");
    reg_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS before any drop");

    // count the drops of ten rounds among snapshots of bin 2
    traffic_start();
    drops_forget();
    traffic_drop_rounds(10);
    expected = drops_recorded();
    reg_expect(ADDR_DROPS, expected, 32'hFFFF_FFFF, "DROPS after ten rounds of drops");
    reg_expect(ADDR_DROPS, expected, 32'hFFFF_FFFF, "DROPS read a second time");
    reg_expect(ADDR_EVENTS, 32'h7, 32'h7, "events after the drops");
    note($sformatf("DROPS counted %0d snapshots and %0d words and a second read left it", expected[31:16],
                   expected[15:0]));

    // check that writes elsewhere leave DROPS
    write_other_addresses();
    reg_expect(ADDR_DROPS, expected, 32'hFFFF_FFFF, "DROPS after writes to every other address");
    note("writes to every other address left DROPS");

    // clear with a write of 0 while drops are paused
    reg_write(ADDR_DROPS, 32'h0);
    reg_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after a write of 0");
    reg_expect(ADDR_EVENTS, 32'h7, 32'h7, "events after the clear of DROPS");
    note("a write of 0 cleared both fields and left the events");

    // count again from 0
    drops_forget();
    traffic_drop_rounds(7);
    expected = drops_recorded();
    reg_expect(ADDR_DROPS, expected, 32'hFFFF_FFFF, "DROPS counted again after the clear");
    note($sformatf("DROPS counted %0d snapshots and %0d words from 0", expected[31:16], expected[15:0]));

    // clear through an address with bits 1:0 set
    reg_write(ADDR_DROPS | 12'h3, 32'hFFFF_FFFF);
    reg_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after a write to 0x02B");
    note("a write to 0x02B cleared DROPS");

    // clear while drops go on, at three points of a round
    for (int trial = 0; trial < 3; trial++) begin
      drops_forget();
      traffic_drops = 1'b1;
      while (word_drop_edges.size() < 2 * (2 + trial)) begin
        @(posedge core_clk);
      end
      repeat (17 * trial + 5) begin
        @(posedge core_clk);
      end
      reg_write(ADDR_DROPS, 32'h5A5A_0000 + 32'(trial));
      write_setup = apb_setup_cycle;
      write_end = apb_end_cycle;
      repeat (400) begin
        @(posedge core_clk);
      end
      traffic_settle();
      check_drops_bounds(write_setup, write_end, $sformatf("clear %0d among drops", trial));
    end
    traffic_stop();
  endtask

  // Clear MAX_PIVOT while idle and among the pivots of a solve
  task automatic run_clear_max_pivot();
    logic [31:0] value;
    logic [31:0] reference;
    int first_map;
    int zeros;
    int lengths;
    watchdog_ns = run_limit(3.0e5);
    reset_both();
    small_setup();
    reg_write(ADDR_SNAPSHOTS, 32'd1);
    reg_expect(ADDR_MAX_PIVOT, 32'h0, 32'hFFFF_FFFF, "MAX_PIVOT after reset");

    // image one bin for the length of its pivots
    first_map = expect_count;
    image_made_bin(2, 32'hC1EA_0202, -1);
    reg_read(ADDR_MAX_PIVOT, reference);
    if (reference[7:0] == 0 || reference[7:0] > PIVOT_LIMIT || reference[31:8] != 0) begin
      fail($sformatf("MAX_PIVOT reads %08h after a solve", reference));
    end
    reg_expect(ADDR_MAX_PIVOT, reference, 32'hFFFF_FFFF, "MAX_PIVOT read a second time");
    note($sformatf("MAX_PIVOT reads %0d after the first solve and a second read left it", reference));

    // check that writes elsewhere, including a clear of DROPS, leave MAX_PIVOT
    spec_post(SEND_TAG15, 2, 0, 0, 0, 0);
    spec_wait();
    write_other_addresses();
    reg_expect(ADDR_MAX_PIVOT, reference, 32'hFFFF_FFFF, "MAX_PIVOT after writes to every other address");
    reg_expect(ADDR_DROPS, 32'd2, 32'hFFFF_FFFF, "DROPS after writes to every other address");
    reg_write(ADDR_DROPS, 32'hFFFF_FFFF);
    reg_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after its clear");
    reg_expect(ADDR_MAX_PIVOT, reference, 32'hFFFF_FFFF, "MAX_PIVOT after a clear of DROPS");
    note("writes to every other address and a clear of DROPS left MAX_PIVOT");

    // clear with a write of 0 through an address with bits 1:0 set, which leaves DROPS and the events
    spec_post(SEND_TAG15, 2, 0, 0, 0, 0);
    spec_wait();
    reg_write(ADDR_MAX_PIVOT | 12'h3, 32'h0);
    reg_expect(ADDR_MAX_PIVOT, 32'h0, 32'hFFFF_FFFF, "MAX_PIVOT after a write of 0 to 0x033");
    reg_expect(ADDR_DROPS, 32'd2, 32'hFFFF_FFFF, "DROPS after a clear of MAX_PIVOT");
    reg_expect(ADDR_EVENTS, 32'h11, 32'h1F, "events after the clears");
    note("a write of 0 to 0x033 cleared MAX_PIVOT and left DROPS and the events");

    // Solve the same snapshot again and clear MAX_PIVOT six times among its pivots, reading it back in a chain
    // after each clear. Every pivot of a solve takes the same number of cycles, so each read must give 0, while
    // no pivot has ended since the clear, or the full length of a pivot.
    send_made(2, 32'hC1EA_0202, 0, 1, 0);
    expect_map(2, shadow_width(), shadow_height(), -1, -1, first_map);
    eig_watch_start();
    reg_write(ADDR_CTRL, 32'h0);
    repeat (2000) begin
      @(posedge core_clk);
    end
    zeros = 0;
    lengths = 0;
    apb_reserved = 1'b1;
    for (int round = 0; round < 6; round++) begin
      repeat (37 * round + 11) begin
        @(posedge core_clk);
      end
      apb_keep_select = 1'b1;
      reg_write(ADDR_MAX_PIVOT, 32'(round));
      for (int read = 0; read < 4; read++) begin
        apb_keep_select = read < 3;
        reg_read(ADDR_MAX_PIVOT, value);
        if (value == 0) begin
          zeros++;
        end else if (value == reference) begin
          lengths++;
        end else begin
          fail($sformatf("MAX_PIVOT reads %0d after a clear in the solve, its pivots take %0d", value, reference));
        end
      end
    end
    apb_keep_select = 1'b0;
    apb_reserved = 1'b0;
    note($sformatf("reads after the clears in the solve: %0d gave 0 and %0d gave %0d", zeros, lengths, reference));
    if (zeros == 0 || lengths == 0) begin
      fail("the reads after the clears did not show both 0 and a whole pivot");
    end
    wait_maps(expect_count, bin_cycles());
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_MAX_PIVOT, reference, 32'hFFFF_FFFF, "MAX_PIVOT after the solve with clears");
    note("the solve with clears gave the same eigenvalues, map and MAX_PIVOT");
  endtask

  // Sweep a dropped word, then a dropped snapshot, across the edge at which a write clears DROPS
  task automatic run_clear_meet();
    logic [31:0] value;
    longint offsets [$];
    int values [$];
    longint write_setup;
    int field;
    int other;
    int lost;
    int counted;
    string drop_name;
    string field_name;
    string point_name;
    watchdog_ns = run_limit(3.0e5);
    reset_both();
    send_made(6, 32'hC1EA_0606, 0, SNAP_CAP, 0);
    note("bin 6 at the cap, HOLD set");
    for (int kind = 0; kind < 2; kind++) begin
      offsets.delete();
      values.delete();
      drop_name = "word";
      field_name = "WORDS";
      point_name = "word counted";
      if (kind == 1) begin
        drop_name = "snapshot";
        field_name = "SNAPSHOTS";
        point_name = "last word of the dropped snapshot taken";
      end
      for (int point = 0; point < 36; point++) begin

        // raise the count by 3, so that a drop that beats the clear would read 4 or more
        if (kind == 0) begin
          spec_post(SEND_TAG15, 3, 0, 0, 0, 0);
        end else begin
          spec_post(SEND_MADE, 6, 32'h5E5E_0000, 4 * point, 3, 0);
        end
        spec_wait();
        repeat (200) begin
          @(posedge core_clk);
        end

        // write DROPS and start the drop a number of cycles after the same APB edge
        @(posedge apb_clk);
        fork
          reg_write(ADDR_DROPS, 32'(point));
          begin
            repeat (point) begin
              @(posedge core_clk);
            end
            if (kind == 0) begin
              spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
            end else begin
              spec_post(SEND_MADE, 6, 32'h5E5E_1111, point, 1, 0);
            end
            spec_wait();
          end
        join
        write_setup = apb_setup_cycle;
        repeat (250) begin
          @(posedge core_clk);
        end
        reg_read(ADDR_DROPS, value);
        field = kind == 0 ? int'(value[15:0]) : int'(value[31:16]);
        other = kind == 0 ? int'(value[31:16]) : int'(value[15:0]);
        offsets.push_back(last_word_edge + (kind == 0 ? 1 : 0) - write_setup);
        values.push_back(field);
        note($sformatf("%s %0d edges after the setup phase of the clear: DROPS reads %08h", point_name,
                       offsets[point], value));
        if (field > 1 || other != 0) begin
          fail($sformatf("DROPS reads %08h after a clear that met a drop, only 0 or 1 in the %s field can remain",
                         value, field_name));
        end
      end

      // check that the outcome changes once, from lost to counted, as the drop moves later
      for (int first = 0; first < offsets.size(); first++) begin
        for (int second = 0; second < offsets.size(); second++) begin
          if (offsets[first] < offsets[second] && values[first] > values[second]) begin
            fail($sformatf("a drop at offset %0d remained but one at offset %0d did not", offsets[first],
                           offsets[second]));
          end
        end
      end
      lost = 0;
      counted = 0;
      foreach (values[index]) begin
        lost += int'(values[index] == 0);
        counted += int'(values[index] == 1);
      end
      if (lost == 0 || counted == 0) begin
        fail("the sweep did not cross the edge of the clear");
      end
      note($sformatf("%s sweep: drops up to the clear's edge were lost, later ones counted", drop_name));
    end
  endtask

  // Check DROPS and MAX_PIVOT across each reset and an access in the first cycle after it
  task automatic run_clear_resets();
    logic [31:0] value;
    logic [31:0] pivot;
    bit slverr;
    bit done;
    int first_map;
    longint write_setup;
    longint write_end;
    watchdog_ns = run_limit(3.0e5);
    reset_both();
    small_setup();
    reg_write(ADDR_SNAPSHOTS, 32'd1);
    first_map = expect_count;
    image_made_bin(3, 32'hC1EA_0303, -1);
    reg_read(ADDR_MAX_PIVOT, pivot);
    if (pivot[7:0] == 0 || pivot[7:0] > PIVOT_LIMIT || pivot[31:8] != 0) begin
      fail($sformatf("MAX_PIVOT reads %08h after a solve", pivot));
    end
    spec_post(SEND_TAG15, 5, 0, 0, 0, 0);
    spec_wait();
    reg_expect(ADDR_DROPS, 32'd5, 32'hFFFF_FFFF, "DROPS before the APB resets");

    // read both in the first APB cycle after an APB reset alone
    set_apb_reset(1'b0);
    repeat (4) begin
      @(posedge apb_clk);
    end
    set_apb_reset(1'b1);
    apb_access(1'b0, ADDR_DROPS, '0, value, slverr, done);
    if (!done || slverr || value !== 32'd5) begin
      fail($sformatf("DROPS after an APB reset alone: done %0b PSLVERR %0b value %08h", done, slverr, value));
    end
    reg_expect(ADDR_MAX_PIVOT, pivot, 32'hFFFF_FFFF, "MAX_PIVOT after an APB reset alone");
    note("an APB reset alone left DROPS and MAX_PIVOT");

    // clear each in the first APB cycle after an APB reset alone
    for (int target = 0; target < 2; target++) begin
      set_apb_reset(1'b0);
      repeat (3) begin
        @(posedge apb_clk);
      end
      set_apb_reset(1'b1);
      apb_access(1'b1, target == 0 ? ADDR_DROPS : ADDR_MAX_PIVOT, 32'hFFFF_FFFF, value, slverr, done);
      if (!done || slverr) begin
        fail($sformatf("clear in the first cycle after an APB reset: done %0b PSLVERR %0b", done, slverr));
      end
      reg_expect(ADDR_DROPS, target == 0 ? 32'h0 : 32'd2, 32'hFFFF_FFFF, "DROPS after a clear following an APB reset");
      reg_expect(ADDR_MAX_PIVOT, target == 0 ? pivot : 32'h0, 32'hFFFF_FFFF,
                 "MAX_PIVOT after a clear following an APB reset");
      if (target == 0) begin
        spec_post(SEND_TAG15, 2, 0, 0, 0, 0);
        spec_wait();
      end
    end
    note("a clear in the first APB cycle after an APB reset alone took effect");

    // fill both again, then refuse clears while the core is in reset
    image_made_bin(3, 32'hC1EA_0303, first_map);
    reg_expect(ADDR_MAX_PIVOT, pivot, 32'hFFFF_FFFF, "MAX_PIVOT after the same bin again");
    spec_post(SEND_TAG15, 4, 0, 0, 0, 0);
    spec_wait();
    reg_expect(ADDR_DROPS, 32'd6, 32'hFFFF_FFFF, "DROPS before the core reset");
    set_core_reset(1'b0);
    for (int target = 0; target < 2; target++) begin
      apb_access(1'b1, target == 0 ? ADDR_DROPS : ADDR_MAX_PIVOT, 32'hFFFF_FFFF, value, slverr, done);
      if (!done || !slverr) begin
        fail($sformatf("clear during a core reset: done %0b PSLVERR %0b", done, slverr));
      end
    end
    note("clears during the core reset answered PSLVERR");
    set_core_reset(1'b1);
    abandon_maps();
    shadow_reset();
    expect_drop_words = 0;
    expect_drop_snapshots = 0;
    expect_events = '0;
    last_eig_info = '0;

    // clear DROPS from the first APB cycle after the core reset while words tagged 15 arrive from the first cycle
    drops_forget();
    fork
      begin
        apb_access(1'b1, ADDR_DROPS, 32'hFFFF_FFFF, value, slverr, done);
        write_setup = apb_setup_cycle;
        write_end = apb_end_cycle;
      end
      begin
        for (int word = 0; word < 12; word++) begin
          spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
          spec_wait();
          word_drop_edges.push_back(last_word_edge + 1);
          word_drop_counts.push_back(1);
        end
      end
    join
    if (!done || slverr) begin
      fail($sformatf("clear in the first cycle after the core reset: done %0b PSLVERR %0b", done, slverr));
    end
    repeat (20) begin
      @(posedge core_clk);
    end
    check_drops_bounds(write_setup, write_end, "clear after the core reset among words tagged 15");
    reg_expect(ADDR_MAX_PIVOT, 32'h0, 32'hFFFF_FFFF, "MAX_PIVOT after the core reset");

    // clear MAX_PIVOT in the first APB cycle after another core reset
    set_core_reset(1'b0);
    repeat (5) begin
      @(posedge core_clk);
    end
    set_core_reset(1'b1);
    apb_access(1'b1, ADDR_MAX_PIVOT, 32'h0, value, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("clear of MAX_PIVOT after the core reset: done %0b PSLVERR %0b", done, slverr));
    end
    reg_expect(ADDR_MAX_PIVOT, 32'h0, 32'hFFFF_FFFF, "MAX_PIVOT after its clear following a core reset");
    note("clears in the first APB cycle after a core reset took effect");
  endtask

  // Clear DROPS with both fields saturated, count again from 0 and saturate again
  task automatic run_clear_saturated();
    watchdog_ns = run_limit(6.0e6);
    reset_both();
    send_made(6, 32'hC1EA_0606, 0, SNAP_CAP, 0);
    note("bin 6 at the cap, HOLD set");
    for (int round = 0; round < 2; round++) begin
      spec_post(SEND_TAG15, 65600, 0, 0, 0, 0);
      spec_wait();
      send_made(6, 32'h5A7E_0000 + 32'(round), 0, 65540, 0);
      repeat (100) begin
        @(posedge core_clk);
      end
      reg_expect(ADDR_DROPS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, $sformatf("DROPS saturated in round %0d", round));
      reg_expect(ADDR_EVENTS, 32'h5, 32'h7, "events with DROPS saturated");
      note($sformatf("both fields of DROPS held at 0xFFFF after 65,600 words and 65,540 snapshots (round %0d)",
                     round));
      reg_write(ADDR_DROPS, round == 0 ? 32'h0 : 32'hFFFF_FFFF);
      reg_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after a clear at saturation");
      spec_post(SEND_TAG15, 3, 0, 0, 0, 0);
      spec_wait();
      send_made(6, 32'h5A7E_1000 + 32'(round), 0, 2, 0);
      repeat (100) begin
        @(posedge core_clk);
      end
      reg_expect(ADDR_DROPS, 32'h0002_0003, 32'hFFFF_FFFF, "DROPS counted from 0 after a clear at saturation");
      note("a clear at saturation counted again from 0");
    end
  endtask

  // Stalls at the spectrum port

  localparam int HELD_EDGES = 70;
  localparam int STALL_BIN = 5;

  // Read EVENTS, failing on an error response, and compare SPEC_STALL with the model
  task automatic read_events(output logic [31:0] value, input string what);
    bit slverr;
    bit done;
    apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("%s: read of EVENTS gave done %0b PSLVERR %0b", what, done, slverr));
      return;
    end
    stall_check_read(value, what);
  endtask

  // Read EVENTS and require a value of SPEC_STALL
  task automatic expect_stall(input bit expected, input string what);
    logic [31:0] value;
    read_events(value, what);
    if (value[EVENT_SPEC_STALL] !== expected) begin
      fail($sformatf("%s: EVENTS reads %08h, SPEC_STALL should be %0b", what, value, expected));
    end
  endtask

  // Check that an outcome changes once along the offsets, from 1 to 0 when falling and from 0 to 1 otherwise,
  // and give the offset of the last 1 when falling and of the first 1 otherwise
  function automatic int outcome_switch(input int offsets [$], input bit outcomes [$], input bit falling,
                                        input string what);
    int last_one;
    int first_one;
    int ones;
    last_one = -1000000;
    first_one = 1000000;
    ones = 0;
    foreach (offsets[index]) begin
      if (outcomes[index]) begin
        ones++;
        if (offsets[index] > last_one) last_one = offsets[index];
        if (offsets[index] < first_one) first_one = offsets[index];
      end
    end
    if (ones == 0 || ones == offsets.size()) begin
      fail($sformatf("%s: every offset gave %0d", what, ones == 0 ? 0 : 1));
      return 0;
    end
    foreach (offsets[index]) begin
      if ((falling && outcomes[index] != (offsets[index] <= last_one))
          || (!falling && outcomes[index] != (offsets[index] >= first_one))) begin
        fail($sformatf("%s: offset %0d gave %0b, out of order", what, offsets[index], outcomes[index]));
      end
    end
    return falling ? last_one : first_one;
  endfunction

  // Find the latest edge, counted from the setup phase of a read of EVENTS, at which an event can be set and still
  // be returned by that read. TAG15 is set at the edge after a word tagged 15 is taken, so the word is offered at
  // a range of delays after the APB edge before the setup phase. Each read starts from an idle bridge at the same
  // phase of the two clocks, so every read reaches the register file the same number of edges after its setup.
  task automatic find_read_edge(output int boundary, output int lead);
    logic [31:0] value;
    int offsets [$];
    bit outcomes [$];
    for (int delay = 0; delay < 48; delay++) begin
      reg_write(ADDR_EVENTS, 32'(1 << EVENT_TAG15));
      repeat (3) begin
        @(posedge apb_clk);
      end
      fork
        read_events(value, "read of EVENTS across a TAG15 event");
        begin
          repeat (delay) begin
            @(posedge core_clk);
          end
          spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
          spec_wait();
        end
      join
      expect_drop_words++;
      expect_events[EVENT_TAG15] = 1'b1;
      offsets.push_back(int'(last_word_edge + 1 - apb_setup_cycle));
      outcomes.push_back(value[EVENT_TAG15]);
      lead = offsets[delay] - delay;
    end
    boundary = outcome_switch(offsets, outcomes, 1'b1, "TAG15 set across a read");
    reg_write(ADDR_EVENTS, 32'(1 << EVENT_TAG15));
    note($sformatf("a read of EVENTS returns an event set up to %0d edges after its setup phase", boundary));
  endtask

  // Find the first edge, counted from the setup phase of a write of 1 to EVENTS.TAG15, at which a new TAG15 event
  // survives the clear, with a word tagged 15 offered at a range of delays as above
  task automatic find_clear_edge(output int boundary, output int lead);
    logic [31:0] value;
    logic [31:0] unused;
    bit slverr;
    bit done;
    int offsets [$];
    bit outcomes [$];
    for (int delay = 0; delay < 48; delay++) begin
      spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
      spec_wait();
      repeat (3) begin
        @(posedge apb_clk);
      end
      fork
        apb_access(1'b1, ADDR_EVENTS, 32'(1 << EVENT_TAG15), unused, slverr, done);
        begin
          repeat (delay) begin
            @(posedge core_clk);
          end
          spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
          spec_wait();
        end
      join
      if (!done || slverr) begin
        fail($sformatf("clear of TAG15 gave done %0b PSLVERR %0b", done, slverr));
      end
      offsets.push_back(int'(last_word_edge + 1 - apb_setup_cycle));
      expect_drop_words += 2;
      read_events(value, "read of EVENTS after a clear of TAG15");
      outcomes.push_back(value[EVENT_TAG15]);
      lead = offsets[delay] - delay;
    end
    boundary = outcome_switch(offsets, outcomes, 1'b0, "TAG15 set across its clear");
    reg_write(ADDR_EVENTS, 32'(1 << EVENT_TAG15));
    note($sformatf("a write of 1 to EVENTS clears it at the edge %0d edges after its setup phase", boundary));
  endtask

  // Send snapshots of the stall bin without a stall, clear HOLD, and return once a harvest of that bin holds both
  // buffers full. No other bin holds a snapshot, so the stall bin is the one harvested.
  task automatic hold_buffers(input int trial, output bit held);
    spec_post(SEND_HELD, STALL_BIN, 32'h4E1D_0000 + 32'(trial << 8), HELD_EDGES, 0, 0);

    // let the first snapshot reach the matrix, so that clearing HOLD starts a harvest
    repeat (150) begin
      @(posedge core_clk);
    end
    reg_write(ADDR_CTRL, 32'h0);
    spec_wait();
    held = held_found;
    if (!held) begin
      fail("no harvest held both snapshot buffers full");
    end
  endtask

  // Set HOLD again, so that only the harvested bin runs, and wait for its map
  task automatic finish_harvest();
    reg_write(ADDR_CTRL, 32'h1);
    expect_map(STALL_BIN, shadow_width(), shadow_height(), -1, -1, -1);
    eig_watch_start();
    wait_maps(expect_count, bin_cycles());
    wait_eig_events(expect_count, 20000);
    eig_watch_stop();
  endtask

  // Stall while harvests hold snapshots back, and check the edge at which SPEC_STALL is set against a read
  task automatic run_stall_harvest();
    logic [31:0] value;
    bit slverr;
    bit done;
    bit held;
    int boundary;
    int lead;
    int targets [$];
    int delay;
    int offset;
    int trials;
    int taken;
    watchdog_ns = run_limit(4.0e5);
    reset_both();
    small_setup();
    reg_write(ADDR_SNAPSHOTS, 32'd1);
    find_read_edge(boundary, lead);

    // A word offered after the same delay as a word tagged 15 meets spec_ready low at the edge at which the other
    // would be taken, one edge before TAG15 is set, so its stall lies one edge earlier.
    lead = lead - 1;
    targets = '{boundary, boundary + 1, boundary - 1, boundary + 2};
    trials = 0;
    while (targets.size() > 0 && trials < 8) begin
      trials++;
      delay = targets[0] - lead;
      reg_write(ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL));
      hold_buffers(trials, held);
      if (!held) begin
        break;
      end

      // offer a word a number of edges into a read of EVENTS
      taken = offers_taken;
      stall_first = -1;
      stall_armed = 1'b1;
      @(posedge apb_clk);
      fork
        apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
        begin
          repeat (delay) begin
            @(posedge core_clk);
          end
          spec_post(SEND_OFFER, STALL_BIN, 32'h0FFE_0000 + 32'(trials), 3, 0, 0);
          spec_wait();
        end
      join
      stall_armed = 1'b0;
      offset = int'(stall_first - apb_setup_cycle);
      if (!done || slverr) begin
        fail($sformatf("read of EVENTS across a stall gave done %0b PSLVERR %0b", done, slverr));
      end else begin
        stall_check_read(value, "read of EVENTS across a stall");
      end
      if (stall_first < 0 || offers_taken != taken) begin
        note($sformatf("trial %0d: the harvest ended before the offered word stalled, trying again", trials));
      end else begin
        note($sformatf("stall %0d edges after the setup phase of a read: EVENTS reads %08h", offset, value));
        if (value[EVENT_SPEC_STALL] !== (offset <= boundary)) begin
          fail($sformatf("a stall %0d edges after the setup phase of a read gave SPEC_STALL %0b, the read returns events set up to %0d edges after it",
                         offset, value[EVENT_SPEC_STALL], boundary));
        end
        foreach (targets[index]) begin
          if (targets[index] == offset) begin
            targets.delete(index);
            break;
          end
        end
        lead = offset - delay;
        expect_stall(1'b1, "SPEC_STALL once the offered word was withdrawn");
      end
      finish_harvest();
    end
    if (targets.size() > 0) begin
      fail($sformatf("%0d trials left %0d of the stall offsets around the read unchecked", trials, targets.size()));
    end
    note("SPEC_STALL was set at the edge of the stall, as TAG15 is at the edge after its word");
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("stall_harvest", 1'b1);
  endtask

  // Clear SPEC_STALL, and meet the clear with a stall at the edges around it
  task automatic run_stall_clear();
    logic [31:0] value;
    logic [31:0] unused;
    bit slverr;
    bit done;
    bit held;
    int boundary;
    int lead;
    int targets [$];
    int delay;
    int offset;
    int trials;
    int taken;
    longint count;
    watchdog_ns = run_limit(4.0e5);
    reset_both();
    small_setup();
    reg_write(ADDR_SNAPSHOTS, 32'd1);

    // fill both buffers with HOLD set, so that words wait with spec_valid high
    count = stall_count;
    send_made(STALL_BIN, 32'hC1EA_5505, 0, 3, 0);
    if (stall_count == count) begin
      fail("three snapshots sent back to back met no stall");
    end
    expect_stall(1'b1, "SPEC_STALL after stalls");

    // write 1 to every other event, then 0, which leave it
    reg_write(ADDR_EVENTS, 32'h1F);
    expect_stall(1'b1, "SPEC_STALL after a write of 1 to the other events");
    reg_write(ADDR_EVENTS, 32'h0);
    expect_stall(1'b1, "SPEC_STALL after a write of 0");

    // clear it through an address with bits 1:0 set, then with every bit written
    reg_write(ADDR_EVENTS | 12'h3, 32'(1 << EVENT_SPEC_STALL));
    expect_stall(1'b0, "SPEC_STALL after a write of 1 to 0x00F");
    send_made(STALL_BIN, 32'hC1EA_5505, 3, 3, 0);
    expect_stall(1'b1, "SPEC_STALL after new stalls");
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
    expect_stall(1'b0, "SPEC_STALL after a write of 0xFFFF_FFFF");
    note("a write of 1 cleared SPEC_STALL, and writes of 0 or of the other bits left it");

    // meet a clear with a stall a number of edges after the setup phase of the write
    find_clear_edge(boundary, lead);
    lead = lead - 1;
    targets = '{boundary, boundary - 1, boundary + 1, boundary - 2};
    trials = 0;
    while (targets.size() > 0 && trials < 8) begin
      trials++;
      delay = targets[0] - lead;
      hold_buffers(trials, held);
      if (!held) begin
        break;
      end

      // set the event with a first word, then clear it while a second one is offered for a single edge
      taken = offers_taken;
      stall_first = -1;
      stall_armed = 1'b1;
      spec_post(SEND_OFFER, STALL_BIN, 32'h0FFE_1000 + 32'(trials), 2, 0, 0);
      spec_wait();
      count = stall_first;
      stall_first = -1;
      @(posedge apb_clk);
      fork
        apb_access(1'b1, ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL), unused, slverr, done);
        begin
          repeat (delay) begin
            @(posedge core_clk);
          end
          spec_post(SEND_OFFER, STALL_BIN, 32'h0FFE_2000 + 32'(trials), 1, 0, 0);
          spec_wait();
        end
      join
      stall_armed = 1'b0;
      offset = int'(stall_first - apb_setup_cycle);
      if (!done || slverr) begin
        fail($sformatf("clear of SPEC_STALL gave done %0b PSLVERR %0b", done, slverr));
      end
      read_events(value, "read of EVENTS after a clear met by a stall");
      if (count < 0 || stall_first < 0 || offers_taken != taken) begin
        note($sformatf("trial %0d: the harvest ended before the offered words stalled, trying again", trials));
      end else begin
        note($sformatf("stall %0d edges after the setup phase of a clear: EVENTS reads %08h", offset, value));
        if (value[EVENT_SPEC_STALL] !== (offset >= boundary)) begin
          fail($sformatf("a stall %0d edges after the setup phase of a clear left SPEC_STALL %0b, the clear lands %0d edges after it",
                         offset, value[EVENT_SPEC_STALL], boundary));
        end
        foreach (targets[index]) begin
          if (targets[index] == offset) begin
            targets.delete(index);
            break;
          end
        end
        lead = offset - delay;
      end
      finish_harvest();
      reg_write(ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL));
    end
    if (targets.size() > 0) begin
      fail($sformatf("%0d trials left %0d of the stall offsets around the clear unchecked", trials, targets.size()));
    end
    note("a stall at the edge of a clear left SPEC_STALL set, and one an edge earlier did not");
    repeat (2000) begin
      @(posedge core_clk);
    end
    check_end_state("stall_clear", 1'b1);
  endtask

  // Keep spec_valid low while spec_ready is low, with and without a harvest, and find SPEC_STALL clear
  task automatic run_stall_none();
    bit held;
    longint low;
    longint count;
    watchdog_ns = run_limit(2.0e5);
    reset_both();
    small_setup();
    reg_write(ADDR_SNAPSHOTS, 32'd1);

    // words taken as they come with HOLD set, waiting with spec_valid low while both buffers are full
    low = ready_low_edges;
    count = stall_count;
    spec_post(SEND_POLITE, STALL_BIN, 32'h0A0A_5505, 0, 12, 0);
    spec_wait();
    low = ready_low_edges - low;
    note($sformatf("12 snapshots taken, spec_ready low at %0d edges with spec_valid low", low));
    if (low < 300 || stall_count != count) begin
      fail($sformatf("the words met spec_ready low at only %0d edges, or stalled", low));
    end
    repeat (200) begin
      @(posedge core_clk);
    end
    expect_stall(1'b0, "SPEC_STALL after words offered only while spec_ready was high");

    // a harvest that holds both buffers full while snapshots arrive
    low = ready_low_edges;
    hold_buffers(0, held);
    repeat (500) begin
      @(posedge core_clk);
    end
    low = ready_low_edges - low;
    note($sformatf("a harvest held both buffers, spec_ready low at %0d edges with spec_valid low", low));
    if (stall_count != count) begin
      fail("the sender stalled");
    end
    expect_stall(1'b0, "SPEC_STALL after a harvest held both buffers with spec_valid low");
    finish_harvest();
    expect_stall(1'b0, "SPEC_STALL after the harvested bin's map");

    // show that the same traffic sets it once words wait with spec_valid high
    send_made(STALL_BIN, 32'h0A0A_5505, 12, 3, 0);
    if (stall_count == count) begin
      fail("three snapshots sent back to back met no stall");
    end
    expect_stall(1'b1, "SPEC_STALL after stalls");
    note("no stall left SPEC_STALL clear, and the stalls that followed set it");
    repeat (500) begin
      @(posedge core_clk);
    end
    check_end_state("stall_none", 1'b1);
  endtask

  // Forget what a core reset clears
  function automatic void core_reset_forget();
    abandon_maps();
    shadow_reset();
    expect_drop_words = 0;
    expect_drop_snapshots = 0;
    expect_events = '0;
    last_eig_info = '0;
  endfunction

  // Reset the core with a word offered through the release, and read EVENTS in the first APB cycle after it
  task automatic core_reset_offered(input string what);
    logic [31:0] value;
    bit slverr;
    bit done;
    int offers;
    set_core_reset(1'b0);
    repeat (10) begin
      @(posedge core_clk);
    end

    // refuse an access during the reset
    apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
    if (!done || !slverr) begin
      fail($sformatf("%s: read of EVENTS during the core reset gave done %0b PSLVERR %0b", what, done, slverr));
    end

    // offer word 0 of a burst of bin 4 from before the release until it is taken
    spec_bin = 4'd4;
    spec_data = made_word(32'h5E7C_0404, 0, 0, 0);
    spec_valid = 1'b1;
    repeat (3) begin
      @(posedge core_clk);
    end
    offers = reset_offers;
    set_core_reset(1'b1);
    core_reset_forget();
    fork
      begin
        apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
        if (done && slverr) begin
          note($sformatf("%s: the first read after the core reset answered PSLVERR", what));
          apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
        end
      end
      begin
        spec_post(SEND_MADE, 4, 32'h5E7C_0404, 0, 1, 0);
        spec_wait();
      end
    join
    if (!done || slverr) begin
      fail($sformatf("%s: read of EVENTS after the core reset gave done %0b PSLVERR %0b", what, done, slverr));
    end else begin
      stall_check_read(value, what);
      if (value !== 32'h0) begin
        fail($sformatf("%s: EVENTS reads %08h in the first APB cycle after the core reset, expected 0", what, value));
      end
    end
    if (reset_offers == offers) begin
      fail($sformatf("%s: no word was offered at the first edge after the core reset", what));
    end
    note($sformatf("%s: EVENTS reads %08h with a word offered through the release", what, value));
  endtask

  // Reset the core in mid-traffic with spec_valid high through the release
  task automatic run_stall_core_reset();
    watchdog_ns = run_limit(1.0e5);
    reset_both();

    // stall, then reset the core while word 7 of a burst waits
    send_made(2, 32'h5E7C_0202, 0, 3, 0);
    spec_post(SEND_PARTIAL, 3, 32'h5E7C_0303, 7, 0, 0);
    expect_stall(1'b1, "SPEC_STALL after stalls, before the core reset");
    spec_wait();
    core_reset_offered("core reset with SPEC_STALL set");
    repeat (200) begin
      @(posedge core_clk);
    end
    expect_stall(1'b0, "SPEC_STALL after the first burst following the core reset");

    // stall again and reset the core in test mode, where the reset comes from its pin
    test_mode = 1'b1;
    repeat (4) begin
      @(posedge core_clk);
    end
    send_made(2, 32'h5E7C_0202, 3, 3, 0);
    expect_stall(1'b1, "SPEC_STALL after stalls, before the core reset in test mode");
    core_reset_offered("core reset in test mode");
    test_mode = 1'b0;
    repeat (200) begin
      @(posedge core_clk);
    end
    expect_stall(1'b0, "SPEC_STALL after the first burst following the core reset in test mode");

    // stall once more, which sets it again
    send_made(2, 32'h5E7C_0202, 6, 3, 0);
    expect_stall(1'b1, "SPEC_STALL after stalls following the core resets");
    note("core resets cleared SPEC_STALL, and the first edge after each did not set it");
    check_end_state("stall_core_reset", 1'b1);
  endtask

  // Reset the APB side alone while snapshots arrive, and read EVENTS in the first APB cycle after it
  task automatic apb_reset_read(input bit expected, input bit during_read, input string what);
    logic [31:0] value;
    bit slverr;
    bit done;
    fork
      if (during_read) begin
        apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
      end
      begin
        @(posedge apb_clk);
        #3.1;
        set_apb_reset(1'b0);
        repeat (4) begin
          @(posedge apb_clk);
        end
        set_apb_reset(1'b1);
      end
    join
    expect_stall(expected, what);
  endtask

  // Reset the APB side alone with SPEC_STALL set and clear, and stall during an APB reset
  task automatic run_stall_apb_reset();
    watchdog_ns = run_limit(1.0e5);
    reset_both();

    // set it, then reset the APB side in mid-read while snapshots arrive without a stall
    send_made(STALL_BIN, 32'hA9B0_5505, 0, 3, 0);
    expect_stall(1'b1, "SPEC_STALL after stalls");
    spec_post(SEND_POLITE, STALL_BIN, 32'hA9B0_5505, 3, 8, 0);
    apb_reset_read(1'b1, 1'b1, "SPEC_STALL after an APB reset in mid-read");
    apb_reset_read(1'b1, 1'b0, "SPEC_STALL after an idle APB reset");
    spec_wait();
    note("APB resets alone left SPEC_STALL set");

    // clear it and repeat
    reg_write(ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL));
    expect_stall(1'b0, "SPEC_STALL after its clear");
    spec_post(SEND_POLITE, STALL_BIN, 32'hA9B0_5505, 11, 8, 0);
    apb_reset_read(1'b0, 1'b1, "SPEC_STALL clear after an APB reset in mid-read");
    apb_reset_read(1'b0, 1'b0, "SPEC_STALL clear after an idle APB reset");
    spec_wait();
    note("APB resets alone left SPEC_STALL clear");

    // stall while the APB side is in reset
    set_apb_reset(1'b0);
    send_made(STALL_BIN, 32'hA9B0_5505, 19, 3, 0);
    set_apb_reset(1'b1);
    expect_stall(1'b1, "SPEC_STALL after stalls during an APB reset");
    note("stalls during an APB reset set SPEC_STALL");
    check_end_state("stall_apb_reset", 1'b1);
  endtask

  // Read ID after reset, after writes to it and in the first APB cycle after each reset alone
  task automatic check_id(input logic [31:0] value, input string what);
    if (value[31:8] !== 24'h4246_00 || value[7:0] !== 8'd2) begin
      fail($sformatf("%s: ID reads %08h, expected block identifier 0x4246_00 and revision 2", what, value));
    end
  endtask

  task automatic run_id_revision();
    logic [31:0] value;
    bit slverr;
    bit done;
    watchdog_ns = run_limit(5.0e4);
    reset_both();
    reg_read(ADDR_ID, value);
    check_id(value, "ID after reset");
    reg_write(ADDR_ID, 32'h4246_0001);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_read(ADDR_ID, value);
    check_id(value, "ID after writes");

    // read in the first APB cycle after an APB reset alone
    set_apb_reset(1'b0);
    repeat (3) begin
      @(posedge apb_clk);
    end
    set_apb_reset(1'b1);
    apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("read of ID after an APB reset gave done %0b PSLVERR %0b", done, slverr));
    end
    check_id(value, "ID after an APB reset");

    // read in the first APB cycle after a core reset alone
    set_core_reset(1'b0);
    repeat (5) begin
      @(posedge core_clk);
    end
    set_core_reset(1'b1);
    core_reset_forget();
    apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
    if (done && slverr) begin
      note("the first read of ID after the core reset answered PSLVERR");
      apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
    end
    if (!done || slverr) begin
      fail($sformatf("read of ID after a core reset gave done %0b PSLVERR %0b", done, slverr));
    end
    check_id(value, "ID after a core reset");
    note($sformatf("ID reads %08h, revision %0d", value, value[7:0]));
    check_all_registers("registers after the resets", 1'b1);
  endtask

  // Start the selected test and end the run
  initial begin
    #0.01;
    shadow_reset();
    note($sformatf("core period %0.3f ns, APB period %0.3f ns", core_period, apb_period));
    if (!(test_name inside {"workload", "eig_compare", "angle_range", "snapshot_gaps", "framing", "apb_reset",
                            "backpressure", "config_mid_bin", "snapshot_limits", "bin_order", "apb_reset_alone",
                            "half_amplitude", "drop_saturation", "clear_drops", "clear_max_pivot",
                            "clear_meet", "clear_resets", "clear_saturated", "stall_harvest", "stall_clear",
                            "stall_none", "stall_core_reset", "stall_apb_reset", "id_revision"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    run_go = 1'b1;
    wait (run_done == 1'b1);
    eig_watch_enable = 1'b0;
    note($sformatf("spec_ready met the model in %0d cycles (%0d while a harvest could start), the port decided %0d",
                   ready_checked, ready_checked_clear, ready_undecided));
    if (ready_harvests > 0) begin
      note($sformatf("%0d harvests held waiting snapshots for %0d to %0d cycles", ready_harvests, ready_delay_least,
                     ready_delay_most));
    end
    note($sformatf("SPEC_STALL model: %0d stall edges, %0d reads of EVENTS compared, %0d of them with a change inside the read",
                   stall_count, stall_reads, stall_reads_open));
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("finished after %0d core cycles with %0d errors", core_cycle, errors + protocol_errors));
    $finish;
  end

  // Run each test from its own process, which keeps the generated code in smaller pieces
  initial begin
    wait (run_go == 1'b1);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "eig_compare") begin
      run_eig_compare();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "angle_range") begin
      run_angle_range();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "snapshot_gaps") begin
      run_snapshot_gaps();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "framing") begin
      run_framing();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "config_mid_bin") begin
      run_config_mid_bin();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "snapshot_limits") begin
      run_snapshot_limits();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "bin_order") begin
      run_bin_order();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "apb_reset_alone") begin
      run_apb_reset_alone();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "half_amplitude") begin
      run_half_amplitude();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "drop_saturation") begin
      run_drop_saturation();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "clear_drops") begin
      run_clear_drops();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "clear_max_pivot") begin
      run_clear_max_pivot();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "clear_meet") begin
      run_clear_meet();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "clear_resets") begin
      run_clear_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "clear_saturated") begin
      run_clear_saturated();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "stall_harvest") begin
      run_stall_harvest();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "stall_clear") begin
      run_stall_clear();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "stall_none") begin
      run_stall_none();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "stall_core_reset") begin
      run_stall_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "stall_apb_reset") begin
      run_stall_apb_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go == 1'b1);
    if (test_name == "id_revision") begin
      run_id_revision();
      run_done = 1'b1;
    end
  end

endmodule
