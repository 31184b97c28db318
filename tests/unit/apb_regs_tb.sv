// APB bridge and register file testbench
`timescale 1ps / 1ps

module apb_regs_tb;

  localparam logic [31:0] ID_VALUE = 32'h4246_0002;
  localparam int TIMEOUT_CYCLES = 64;

  // register byte addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_EVENTS = 12'h00C;
  localparam logic [11:0] A_SNAPSHOTS = 12'h010;
  localparam logic [11:0] A_SWEEPS = 12'h014;
  localparam logic [11:0] A_NU = 12'h018;
  localparam logic [11:0] A_MAP_SIZE = 12'h01C;
  localparam logic [11:0] A_GRID_ORIGIN = 12'h020;
  localparam logic [11:0] A_GRID_STEP = 12'h024;
  localparam logic [11:0] A_DROPS = 12'h028;
  localparam logic [11:0] A_EIG_INFO = 12'h02C;
  localparam logic [11:0] A_MAX_PIVOT = 12'h030;
  localparam logic [11:0] A_MAP_COUNT = 12'h034;
  localparam logic [11:0] A_WAVENUMBER = 12'h040;
  localparam logic [11:0] A_MIC_POS = 12'h080;
  localparam logic [11:0] A_EIGENVALUE = 12'h0C0;

  // clocks
  logic core_clk;
  logic apb_clk;
  int core_phase;
  int core_half;
  int apb_half;

  // pins
  logic core_rst_n;
  logic apb_rst_n;
  logic test_mode;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // unit side
  logic core_reset_n;
  logic apb_reset_n;
  logic responder_reset_n;
  logic reg_req;
  logic [9:0] reg_addr;
  logic reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_error;
  logic evt_tag15;
  logic evt_short_burst;
  logic evt_spec_stall;
  logic evt_snap_cap;
  logic [15:0] drop_words;
  logic [15:0] drop_snapshots;
  logic eig_busy;
  logic eig_done;
  logic [447:0] eig_values;
  bfe_pkg::bin_ctx_t eig_ctx;
  logic [7:0] max_pivot;
  logic imager_busy;
  logic map_done;
  logic clear_drops;
  logic clear_max_pivot;
  logic cfg_hold;
  logic [9:0] cfg_snapshots;
  logic [3:0] cfg_sweeps;
  logic [7:0] cfg_nu;
  logic [7:0] cfg_width;
  logic [6:0] cfg_height;
  logic signed [15:0] cfg_u0;
  logic signed [15:0] cfg_v0;
  logic signed [15:0] cfg_du;
  logic signed [15:0] cfg_dv;
  logic [239:0] cfg_wavenumber;
  logic [511:0] mic_pos;

  // bookkeeping
  int failures;
  int checks;
  int latency_min;
  int latency_max;
  logic [31:0] model [64];
  logic [31:0] watch_value;
  logic watch_seen;
  logic apb_abort_enable;
  logic [5:0] inject_event;
  logic [5:0] inject_active;
  int inject_count;
  logic tag15_input;
  logic short_burst_input;
  logic spec_stall_input;
  logic snap_cap_input;
  logic eig_done_input;
  logic map_done_input;
  logic freeze_armed;
  logic freeze;
  logic freeze_next;
  logic late_write;
  logic [9:0] frozen_snapshots;
  int offset_histogram [-3:8];
  int outcome_error;
  int outcome_done;

  // access result
  logic [31:0] result_data;
  logic result_error;
  int result_cycles;
  logic result_abandoned;
  realtime transfer_start;

  // design under test, wired as in the top level
  bfe_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  bfe_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .test_mode (test_mode),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (apb_reset_n)
  );

  bfe_reset_sync u_responder_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_in_n  (apb_rst_n),
    .rst_out_n (responder_reset_n)
  );

  apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_reset_n),
    .core_clk        (core_clk),
    .responder_rst_n (responder_reset_n),
    .core_rst_n      (core_reset_n),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .reg_req         (reg_req),
    .reg_addr        (reg_addr),
    .reg_write       (reg_write),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error)
  );

  bfe_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (1'b0),
    .req             (reg_req),
    .addr            (reg_addr),
    .write           (reg_write),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .error           (reg_error),
    .evt_tag15       (tag15_input),
    .evt_short_burst (short_burst_input),
    .evt_spec_stall  (spec_stall_input),
    .evt_snap_cap    (snap_cap_input),
    .drop_words      (drop_words),
    .drop_snapshots  (drop_snapshots),
    .eig_busy        (eig_busy),
    .eig_done        (eig_done_input),
    .eig_values      (eig_values),
    .eig_ctx         (eig_ctx),
    .max_pivot       (max_pivot),
    .imager_busy     (imager_busy),
    .map_done        (map_done_input),
    .clear_drops     (clear_drops),
    .clear_max_pivot (clear_max_pivot),
    .cfg_hold        (cfg_hold),
    .cfg_snapshots   (cfg_snapshots),
    .cfg_sweeps      (cfg_sweeps),
    .cfg_nu          (cfg_nu),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_u0          (cfg_u0),
    .cfg_v0          (cfg_v0),
    .cfg_du          (cfg_du),
    .cfg_dv          (cfg_dv),
    .cfg_wavenumber  (cfg_wavenumber),
    .mic_pos         (mic_pos)
  );

  assign tag15_input = evt_tag15 || inject_active[0];
  assign short_burst_input = evt_short_burst || inject_active[1];
  assign snap_cap_input = evt_snap_cap || inject_active[2];
  assign eig_done_input = eig_done || inject_active[3];
  assign map_done_input = map_done || inject_active[4];
  assign spec_stall_input = evt_spec_stall || inject_active[5];

  // core clock with a random start phase
  initial begin
    core_clk = 1'b0;
    #(core_phase);
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // APB clock with a wandering phase
  initial begin
    apb_clk = 1'b0;
    forever begin
      #(apb_half);
      apb_clk = ~apb_clk;
      apb_half = 4975 + int'($urandom_range(0, 50));
    end
  end

  // watch a value on the NU output
  always @(posedge core_clk) begin
    if (cfg_nu == watch_value[7:0]) begin
      watch_seen <= 1'b1;
    end
  end

  // flag a configuration change while frozen
  always @(posedge core_clk) begin
    if (freeze && cfg_snapshots != frozen_snapshots) begin
      late_write <= 1'b1;
    end
  end

  // freeze the configuration one edge after the responder's reset is seen
  // A write issued in the cycle in which the reset arrives still completes on that edge.
  always @(posedge core_clk) begin
    if (freeze_armed && !responder_reset_n) begin
      freeze_next <= 1'b1;
    end
    if (freeze_next && !freeze) begin
      freeze <= 1'b1;
      frozen_snapshots <= cfg_snapshots;
    end
  end

  // raise an event in the cycle in which the register file performs a write to EVENTS
  always @(negedge core_clk) begin
    if (inject_event != 0 && reg_req && reg_write && reg_addr == 10'h003) begin
      inject_active <= inject_event;
      inject_count <= inject_count + 1;
    end else begin
      inject_active <= 6'b0;
    end
  end

  // Count the clear pulses and note the edges of accesses, clears and HOLD changes. Each edge is numbered by
  // the value that core_edges takes at it, and running counts the edges in a row at which the core logic is
  // out of reset, that edge included.
  longint core_edges = 0;
  int running = 0;
  int drops_pulses = 0;
  int pivot_pulses = 0;
  int drops_effective = 0;
  int pivot_effective = 0;
  longint request_edge = -1;
  int request_running = -1;
  longint drops_edge = -1;
  longint pivot_edge = -1;
  longint hold_edge = -1;
  logic hold_last = 1'b1;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    running <= core_reset_n ? running + 1 : 0;
    if (reg_req) begin
      request_edge <= core_edges + 1;
      request_running <= core_reset_n ? running + 1 : 0;
    end
    if (clear_drops) begin
      drops_pulses <= drops_pulses + 1;
      drops_effective <= drops_effective + int'(core_reset_n);
      drops_edge <= core_edges + 1;
    end
    if (clear_max_pivot) begin
      pivot_pulses <= pivot_pulses + 1;
      pivot_effective <= pivot_effective + int'(core_reset_n);
      pivot_edge <= core_edges + 1;
    end
    if (cfg_hold !== hold_last) begin
      hold_edge <= core_edges;
    end
    hold_last <= cfg_hold;
  end

  // watchdog
  initial begin
    #2_000_000_000;
    $display("FAIL watchdog expired");
    $fatal(1, "watchdog");
  end

  // check and count
  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // one APB transfer
  // The master abandons the transfer when apb_rst_n is low at a falling edge and aborts are enabled.
  task automatic apb_transfer(input logic is_write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    result_abandoned = 1'b0;
    result_data = 'x;
    result_error = 1'bx;
    @(posedge apb_clk);
    transfer_start = $realtime;
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = is_write;
    paddr = address;
    pwdata = data;
    cycles = 1;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    cycles++;
    forever begin
      @(negedge apb_clk);
      if (apb_abort_enable && !apb_rst_n) begin
        result_abandoned = 1'b1;
        break;
      end
      if (pready) begin
        result_data = prdata;
        result_error = pslverr;
        break;
      end
      if (cycles >= TIMEOUT_CYCLES) begin
        check(1'b0, $sformatf("transfer to 0x%03h hangs, PREADY low for %0d cycles", address, cycles));
        break;
      end
      @(posedge apb_clk);
      #1;
      cycles++;
    end
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
    result_cycles = cycles;
  endtask

  // check PREADY and PSLVERR outside transfers
  always @(negedge apb_clk) begin
    if (apb_rst_n && apb_reset_n && !(psel && penable)) begin
      check(!pready, "PREADY high outside an access phase");
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    int drops_before;
    int pivot_before;
    drops_before = drops_pulses;
    pivot_before = pivot_pulses;
    apb_transfer(1'b1, address, data);
    check(result_error === expect_error,
          $sformatf("write 0x%03h: PSLVERR %b, expected %b", address, result_error, expect_error));
    check_clears(1'b1, address, drops_before, pivot_before);
    note_latency();
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    int drops_before;
    int pivot_before;
    drops_before = drops_pulses;
    pivot_before = pivot_pulses;
    apb_transfer(1'b0, address, 32'h0);
    check(result_error === expect_error,
          $sformatf("read 0x%03h: PSLVERR %b, expected %b", address, result_error, expect_error));
    check(result_data === expected,
          $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, result_data, expected));
    check_clears(1'b0, address, drops_before, pivot_before);
    note_latency();
  endtask

  // check that an access gave one clear pulse if it wrote DROPS or MAX_PIVOT, and none otherwise
  task automatic check_clears(input logic is_write, input logic [11:0] address, input int drops_before,
                              input int pivot_before);
    int drops_expected;
    int pivot_expected;
    drops_expected = int'(is_write && is_mapped(address) && address[7:2] == 6'h0A);
    pivot_expected = int'(is_write && is_mapped(address) && address[7:2] == 6'h0C);
    check(drops_pulses - drops_before == drops_expected,
          $sformatf("%s 0x%03h: clear_drops high at %0d edges, expected %0d", is_write ? "write" : "read", address,
                    drops_pulses - drops_before, drops_expected));
    check(pivot_pulses - pivot_before == pivot_expected,
          $sformatf("%s 0x%03h: clear_max_pivot high at %0d edges, expected %0d", is_write ? "write" : "read",
                    address, pivot_pulses - pivot_before, pivot_expected));
  endtask

  task automatic note_latency();
    if (result_cycles < latency_min) begin
      latency_min = result_cycles;
    end
    if (result_cycles > latency_max) begin
      latency_max = result_cycles;
    end
  endtask

  // expected read value of the register model
  function automatic logic [31:0] expected_read(input logic [11:0] address);
    logic [5:0] word;
    logic idle;
    word = address[7:2];
    idle = !(eig_busy || eig_done || imager_busy);
    if (address[11:8] != 4'h0) begin
      return 32'h0;
    end
    case (word)
      6'h02: return {30'h0, model[1][0] && idle, idle};
      6'h0A: return {drop_snapshots, drop_words};
      6'h0C: return {24'h0, max_pivot};
      default: return model[word];
    endcase
  endfunction

  function automatic logic is_mapped(input logic [11:0] address);
    logic [5:0] word;
    word = address[7:2];
    return address[11:8] == 4'h0 && word != 6'h0E && word != 6'h0F && word != 6'h1F;
  endfunction

  // writable bits of each register, zero for read-only ones
  function automatic logic [31:0] write_mask(input logic [11:0] address);
    logic [5:0] word;
    word = address[7:2];
    if (!is_mapped(address)) begin
      return 32'h0;
    end
    case (word)
      6'h01: return 32'h0000_0001;
      6'h04: return 32'h0000_03FF;
      6'h05: return 32'h0000_000F;
      6'h06: return 32'h0000_00FF;
      6'h07: return 32'h00FF_00FF;
      6'h08: return 32'hFFFF_FFFF;
      6'h09: return 32'hFFFF_FFFF;
      default: begin
        if (word[5:4] == 2'b01) begin
          return 32'h0000_FFFF;
        end
        if (word[5:4] == 2'b10) begin
          return 32'hFFFF_FFFF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  task automatic model_reset();
    for (int w = 0; w < 64; w++) begin
      model[w] = 32'h0;
    end
    model[0] = ID_VALUE;
    model[1] = 32'h1;
    model[4] = 32'd16;
    model[5] = 32'd6;
    model[6] = 32'd1;
    model[7] = 32'h0078_00A0;
  endtask

  // compare the effective configuration with the model
  task automatic check_configuration();
    logic [31:0] size;
    logic [7:0] width;
    logic [7:0] height;
    size = model[7];
    width = size[7:0] == 0 ? 8'd1 : (size[7:0] > 160 ? 8'd160 : size[7:0]);
    height = size[23:16] == 0 ? 8'd1 : (size[23:16] > 120 ? 8'd120 : size[23:16]);
    check(cfg_hold === model[1][0], "cfg_hold");
    check(cfg_snapshots === (model[4][9:0] == 0 ? 10'd1 : model[4][9:0]), $sformatf("cfg_snapshots %0d", cfg_snapshots));
    check(cfg_sweeps === (model[5][3:0] == 0 ? 4'd1 : model[5][3:0]), $sformatf("cfg_sweeps %0d", cfg_sweeps));
    check(cfg_nu === (model[6][7:0] == 0 ? 8'd1 : model[6][7:0]), $sformatf("cfg_nu %0d", cfg_nu));
    check(cfg_width === width, $sformatf("cfg_width %0d for field %0d", cfg_width, size[7:0]));
    check(cfg_height === height[6:0], $sformatf("cfg_height %0d for field %0d", cfg_height, size[23:16]));
    check({cfg_v0, cfg_u0} === model[8], "cfg_u0, cfg_v0");
    check({cfg_dv, cfg_du} === model[9], "cfg_du, cfg_dv");
    for (int b = 0; b < 15; b++) begin
      check(cfg_wavenumber[16*b +: 16] === model[16 + b][15:0], $sformatf("cfg_wavenumber bin %0d", b));
    end
    for (int i = 0; i < 16; i++) begin
      check(mic_pos[32*i +: 32] === model[32 + i], $sformatf("mic_pos %0d", i));
    end
  endtask

  // pulse a unit input for one core cycle
  task automatic pulse_event(input int which);
    @(posedge core_clk);
    #1;
    case (which)
      0: evt_tag15 = 1'b1;
      1: evt_short_burst = 1'b1;
      2: evt_snap_cap = 1'b1;
      5: evt_spec_stall = 1'b1;
      default: map_done = 1'b1;
    endcase
    @(posedge core_clk);
    #1;
    evt_tag15 = 1'b0;
    evt_short_burst = 1'b0;
    evt_snap_cap = 1'b0;
    evt_spec_stall = 1'b0;
    map_done = 1'b0;
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #37;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #113;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    model_reset();
  endtask

  task automatic idle_apb(input int cycles);
    repeat (cycles) @(posedge apb_clk);
  endtask

  // reset values
  task automatic test_reset_values();
    $display("[apb_regs] reset values");
    for (int w = 0; w < 64; w++) begin
      logic [11:0] address;
      address = 12'(4 * w);
      apb_read(address, expected_read(address), !is_mapped(address));
    end
    check_configuration();
  endtask

  // every register written and read back with random data
  task automatic test_read_write();
    $display("[apb_regs] read and write of every register");
    for (int pass = 0; pass < 3; pass++) begin
      for (int w = 0; w < 64; w++) begin
        logic [11:0] address;
        logic [31:0] data;
        address = 12'(4 * w);
        data = $urandom();
        if (w == 3) begin
          continue;
        end
        apb_write(address, data, !is_mapped(address));
        model[w] = (model[w] & ~write_mask(address)) | (data & write_mask(address));
      end
      for (int w = 0; w < 64; w++) begin
        logic [11:0] address;
        address = 12'(4 * w);
        apb_read(address, expected_read(address), !is_mapped(address));
      end
      check_configuration();
    end
  endtask

  // read-only registers and unmapped addresses
  task automatic test_read_only_and_unmapped();
    logic [11:0] unmapped [7];
    logic [11:0] read_only [8];
    $display("[apb_regs] read-only writes and unmapped addresses");
    unmapped = '{12'h038, 12'h03C, 12'h07C, 12'h100, 12'h4A0, 12'hFFC, 12'h800};
    read_only = '{A_ID, A_STATUS, A_DROPS, A_EIG_INFO, A_MAX_PIVOT, A_MAP_COUNT, A_EIGENVALUE, A_EIGENVALUE + 12'h03C};
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], 32'h0, 1'b1);
      apb_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
      apb_read(unmapped[n], 32'h0, 1'b1);
    end
    foreach (read_only[n]) begin
      apb_write(read_only[n], 32'h5A5A_A5A5, 1'b0);
    end
    for (int w = 0; w < 64; w++) begin
      logic [11:0] address;
      address = 12'(4 * w);
      apb_read(address, expected_read(address), !is_mapped(address));
    end
    check_configuration();
  endtask

  // effective values at and around the limits
  task automatic test_clamping();
    logic [31:0] sizes [10];
    $display("[apb_regs] clamping of effective values");
    apb_write(A_SNAPSHOTS, 32'h0, 1'b0);
    model[4] = 32'h0;
    apb_write(A_SWEEPS, 32'h0, 1'b0);
    model[5] = 32'h0;
    apb_write(A_NU, 32'h0, 1'b0);
    model[6] = 32'h0;
    check_configuration();
    apb_read(A_SNAPSHOTS, 32'h0, 1'b0);
    apb_write(A_SNAPSHOTS, 32'hFFFF_FFFF, 1'b0);
    model[4] = 32'h3FF;
    apb_write(A_SWEEPS, 32'h1F, 1'b0);
    model[5] = 32'hF;
    apb_write(A_NU, 32'h1FF, 1'b0);
    model[6] = 32'hFF;
    check_configuration();
    check(cfg_snapshots == 10'd1023, "SNAPSHOTS all ones gives 1023");
    sizes = '{32'h0000_0000, 32'h0001_0001, 32'h0078_00A0, 32'h0079_00A1, 32'h0077_009F,
              32'h00FF_00FF, 32'h00C8_00C8, 32'hFF80_FF80, 32'h0000_00A0, 32'h0078_0000};
    foreach (sizes[n]) begin
      apb_write(A_MAP_SIZE, sizes[n], 1'b0);
      model[7] = sizes[n] & 32'h00FF_00FF;
      check_configuration();
      apb_read(A_MAP_SIZE, model[7], 1'b0);
    end
  endtask

  // sticky events with write-one-to-clear
  task automatic test_events();
    logic [4:0] expected;
    $display("[apb_regs] events");
    apb_read(A_EVENTS, 32'h0, 1'b0);
    for (int e = 0; e < 4; e++) begin
      pulse_event(e);
    end
    pulse_event(5);
    raise_eig_done('0, '0);
    eig_done = 1'b0;
    model[3] = 32'h3F;
    model[13] = model[13] + 1;
    apb_read(A_EVENTS, 32'h3F, 1'b0);
    apb_write(A_EVENTS, 32'h0000_0005, 1'b0);
    apb_read(A_EVENTS, 32'h3A, 1'b0);
    apb_write(A_EVENTS, 32'hFFFF_FFE0, 1'b0);
    apb_read(A_EVENTS, 32'h1A, 1'b0);

    // A clear that meets a new event in the same cycle leaves it set.
    for (int e = 0; e < 6; e++) begin
      inject_event = 6'b000001 << e;
      apb_write(A_EVENTS, 32'h3F, 1'b0);
      inject_event = 6'b0;
      check(inject_count == 1, $sformatf("event %0d injected %0d times with the clear", e, inject_count));
      inject_count = 0;
      apb_read(A_EVENTS, {26'h0, 6'b000001 << e}, 1'b0);
      if (e == 4) begin
        model[13] = model[13] + 1;
      end
    end
    apb_write(A_EVENTS, 32'h3F, 1'b0);
    apb_read(A_EVENTS, 32'h0, 1'b0);
    model[3] = 32'h0;

    // Repeated events stay set once.
    expected = 5'b00010;
    for (int n = 0; n < 5; n++) begin
      pulse_event(1);
    end
    apb_read(A_EVENTS, {27'h0, expected}, 1'b0);
    apb_write(A_EVENTS, 32'h2, 1'b0);
    apb_read(A_EVENTS, 32'h0, 1'b0);
  endtask

  // raise eig_done with new eigenvalues and update the model
  task automatic raise_eig_done(input logic [447:0] values, input bfe_pkg::bin_ctx_t context_value);
    @(posedge core_clk);
    #1;
    eig_values = values;
    eig_ctx = context_value;
    eig_done = 1'b1;
    for (int k = 0; k < 16; k++) begin
      logic [27:0] value;
      value = values[28*k +: 28];
      model[48 + k] = {{4{value[27]}}, value};
    end
    model[11] = {15'h0, 1'b1, 2'h0, context_value.shift, 4'h0, context_value.bin};
    model[3][3] = 1'b1;
    repeat (2) @(posedge core_clk);
    #1;
  endtask

  // eigenvalue capture on the rising edge of eig_done
  task automatic test_eigen_capture();
    logic [447:0] values;
    bfe_pkg::bin_ctx_t context_value;
    $display("[apb_regs] eigenvalue capture");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 14; k++) begin
        values[32*k +: 32] = $urandom();
      end
      context_value = bfe_pkg::bin_ctx_t'({$urandom(), $urandom(), $urandom(), $urandom()});
      context_value.bin = 4'($urandom_range(0, 14));
      raise_eig_done(values, context_value);

      // change the inputs while eig_done stays high
      eig_values = ~values;
      eig_ctx.bin = ~context_value.bin;
      eig_ctx.shift = ~context_value.shift;
      apb_read(A_STATUS, 32'h0, 1'b0);
      for (int k = 0; k < 16; k++) begin
        apb_read(A_EIGENVALUE + 12'(4 * k), model[48 + k], 1'b0);
      end
      apb_read(A_EIG_INFO, model[11], 1'b0);
      @(posedge core_clk);
      #1;
      eig_done = 1'b0;
      apb_read(A_EVENTS, model[3], 1'b0);
      apb_write(A_EVENTS, 32'h8, 1'b0);
      model[3][3] = 1'b0;
      apb_read(A_EVENTS, model[3], 1'b0);
    end
  endtask

  // counters, pass-through status and STATUS bits
  task automatic test_status();
    int maps;
    $display("[apb_regs] status, drops, pivot and map count");
    maps = int'($urandom_range(3, 9));
    for (int n = 0; n < maps; n++) begin
      pulse_event(3);
    end
    model[13] = model[13] + 32'(maps);
    model[3][4] = 1'b1;
    apb_read(A_MAP_COUNT, model[13], 1'b0);
    apb_read(A_EVENTS, model[3], 1'b0);
    apb_write(A_EVENTS, 32'h10, 1'b0);
    model[3][4] = 1'b0;
    drop_words = 16'($urandom());
    drop_snapshots = 16'($urandom());
    max_pivot = 8'($urandom());
    apb_read(A_DROPS, {drop_snapshots, drop_words}, 1'b0);
    apb_read(A_MAX_PIVOT, {24'h0, max_pivot}, 1'b0);
    for (int hold = 0; hold < 2; hold++) begin
      apb_write(A_CTRL, 32'(hold), 1'b0);
      model[1] = 32'(hold);
      for (int busy = 0; busy < 8; busy++) begin
        if (busy[1] && !eig_done) begin
          raise_eig_done(eig_values, eig_ctx);
        end
        @(posedge core_clk);
        #1;
        eig_busy = busy[0];
        eig_done = busy[1];
        imager_busy = busy[2];
        apb_read(A_STATUS, expected_read(A_STATUS), 1'b0);
      end
    end
    @(posedge core_clk);
    #1;
    eig_busy = 1'b0;
    eig_done = 1'b0;
    imager_busy = 1'b0;
    apb_read(A_STATUS, {30'h0, model[1][0], 1'b1}, 1'b0);
    apb_write(A_CTRL, 32'h1, 1'b0);
    model[1] = 32'h1;
    apb_read(A_STATUS, 32'h3, 1'b0);
    apb_read(A_EVENTS, model[3], 1'b0);
    apb_write(A_EVENTS, 32'h1F, 1'b0);
    model[3] = 32'h0;
  endtask

  // MAP_COUNT across 2^32 maps
  // The count is preset through the hierarchy near the top of its range, because 2^32 maps cannot be
  // simulated (the bare register file needs about 8 minutes for 2^32 cycles in a compiled harness).
  task automatic test_map_count_wrap();
    logic [31:0] start;
    $display("[apb_regs] MAP_COUNT wraps at 2^32");
    start = 32'hFFFF_FFFD;
    @(posedge core_clk);
    #1;
    force u_regs.map_count = start;
    @(posedge core_clk);
    #1;
    release u_regs.map_count;
    model[13] = start;
    apb_read(A_MAP_COUNT, model[13], 1'b0);
    apb_write(A_EVENTS, 32'h10, 1'b0);
    model[3][4] = 1'b0;

    // one map at a time through the wrap, each setting MAP_DONE
    for (int n = 0; n < 4; n++) begin
      pulse_event(3);
      model[13] = model[13] + 32'd1;
      model[3][4] = 1'b1;
      apb_read(A_MAP_COUNT, model[13], 1'b0);
      apb_read(A_EVENTS, model[3], 1'b0);
      apb_write(A_EVENTS, 32'h10, 1'b0);
      model[3][4] = 1'b0;
    end

    // maps in consecutive cycles across the wrap
    force u_regs.map_count = 32'hFFFF_FFFE;
    @(posedge core_clk);
    #1;
    release u_regs.map_count;
    map_done = 1'b1;
    repeat (4) @(posedge core_clk);
    #1;
    map_done = 1'b0;
    model[13] = 32'h0000_0002;
    model[3][4] = 1'b1;
    apb_read(A_MAP_COUNT, model[13], 1'b0);
    apb_read(A_EVENTS, model[3], 1'b0);
    apb_write(A_EVENTS, 32'h10, 1'b0);
    model[3][4] = 1'b0;

    // a core reset returns it to 0
    core_reset_pulse(4);
    apb_read(A_MAP_COUNT, 32'h0, 1'b0);
  endtask

  // writes to DROPS and MAX_PIVOT clear them, at the edge of the access; other accesses clear nothing
  task automatic test_clears();
    logic [11:0] aliases [12];
    int drops_start;
    int pivot_start;
    logic hold;
    $display("[apb_regs] statistics clears");
    drops_start = drops_pulses;
    pivot_start = pivot_pulses;
    for (int w = 0; w < 64; w++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = 12'(4 * w);
      data = (w == 3) ? 32'h0 : $urandom();
      apb_write(address, data, !is_mapped(address));
      model[w] = (model[w] & ~write_mask(address)) | (data & write_mask(address));
      apb_read(address, expected_read(address), !is_mapped(address));
    end
    aliases = '{12'h029, 12'h02A, 12'h02B, 12'h031, 12'h032, 12'h033, 12'h128, 12'h428, 12'h828, 12'hC28, 12'h430,
                12'hC30};
    foreach (aliases[n]) begin
      apb_write(aliases[n], $urandom(), !is_mapped(aliases[n]));
      apb_read(aliases[n], expected_read(aliases[n]), !is_mapped(aliases[n]));
    end
    check(drops_pulses - drops_start == 4 && pivot_pulses - pivot_start == 4,
          $sformatf("%0d DROPS and %0d MAX_PIVOT clears for 4 writes each", drops_pulses - drops_start,
                    pivot_pulses - pivot_start));
    $display("[apb_regs]   %0d DROPS and %0d MAX_PIVOT clears from 128 reads and 76 writes", drops_pulses - drops_start,
             pivot_pulses - pivot_start);
    check_configuration();

    // A clear takes effect at the edge at which the register file performs the write, as a write of HOLD does.
    apb_write(A_DROPS, 32'h0, 1'b0);
    check(drops_edge == request_edge, $sformatf("DROPS cleared at edge %0d, the write reached the register file at %0d",
                                                drops_edge, request_edge));
    apb_write(A_MAX_PIVOT, 32'h0, 1'b0);
    check(pivot_edge == request_edge, $sformatf("MAX_PIVOT cleared at edge %0d, the write reached the register file at %0d",
                                                pivot_edge, request_edge));
    hold = !cfg_hold;
    apb_write(A_CTRL, {31'h0, hold}, 1'b0);
    model[1] = {31'h0, hold};
    repeat (2) @(posedge core_clk);
    check(hold_edge == request_edge, $sformatf("HOLD changed at edge %0d, the write reached the register file at %0d",
                                               hold_edge, request_edge));
    $display("[apb_regs]   clears and HOLD take effect at the edge of the access");
  endtask

  // writes of DROPS and MAX_PIVOT that reach the register file around the end of a core reset
  task automatic test_clear_core_reset(input int count);
    int in_reset;
    int first_edge;
    int later;
    $display("[apb_regs] clears around the end of a core reset, %0d cases", count);
    in_reset = 0;
    first_edge = 0;
    later = 0;
    for (int n = 0; n < count; n++) begin
      logic drops;
      int effective_before;
      int effective;
      drops = n[0];
      effective_before = drops ? drops_effective : pivot_effective;
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      @(posedge apb_clk);
      fork
        begin
          #(10_000 + n * 20_000 / count);
          core_rst_n = 1'b1;
        end
        apb_transfer(1'b1, drops ? A_DROPS : A_MAX_PIVOT, $urandom());
      join
      repeat (4) @(posedge core_clk);
      effective = (drops ? drops_effective : pivot_effective) - effective_before;
      check(result_error === (request_running == 0),
            $sformatf("clear reaching the register file at running edge %0d answered PSLVERR %b", request_running,
                      result_error));
      check(effective == int'(result_error === 1'b0),
            $sformatf("clear with PSLVERR %b cleared at %0d edges with the core out of reset", result_error, effective));
      if (request_running == 0) begin
        in_reset++;
      end else if (request_running == 1) begin
        first_edge++;
      end else begin
        later++;
      end
      model_reset();
    end
    $display("[apb_regs]   clears in the reset: %0d, at the first edge after it: %0d, later: %0d", in_reset, first_edge,
             later);
    check(in_reset > 0 && first_edge > 0 && later > 0, "the sweep missed the reset, its first edge or later edges");
  endtask

  // a clear in the first APB cycle after an APB reset alone
  task automatic test_clear_after_apb_reset(input int count);
    $display("[apb_regs] clears in the first cycle after an APB reset, %0d cases", count);
    for (int n = 0; n < count; n++) begin
      int drops_before;
      int pivot_before;
      drops_before = drops_pulses;
      pivot_before = pivot_pulses;
      @(posedge apb_clk);
      #3_000;
      apb_rst_n = 1'b0;
      idle_apb(3 + n % 3);
      #($urandom_range(0, 9_999));
      apb_rst_n = 1'b1;
      check(drops_pulses == drops_before && pivot_pulses == pivot_before, "clear pulse during an APB reset");
      apb_write(n[0] ? A_MAX_PIVOT : A_DROPS, $urandom(), 1'b0);
      check(request_running > 1, "clear after an APB reset reached a core in reset");
    end
  endtask

  // random accesses at random clock phases
  task automatic test_random(input int count);
    $display("[apb_regs] %0d random accesses", count);
    for (int n = 0; n < count; n++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic [5:0] word;
      if ($urandom_range(0, 9) == 0) begin
        address = 12'($urandom()) & 12'hFFC;
      end else begin
        address = 12'($urandom_range(0, 63) * 4);
      end
      word = address[7:2];
      data = $urandom();
      if ($urandom_range(0, 1) == 1 && address != A_EVENTS) begin
        apb_write(address, data, !is_mapped(address));
        if (is_mapped(address)) begin
          model[word] = (model[word] & ~write_mask(address)) | (data & write_mask(address));
        end
      end else begin
        apb_read(address, expected_read(address), !is_mapped(address));
      end
      if ($urandom_range(0, 3) == 0) begin
        idle_apb(int'($urandom_range(1, 4)));
      end
      if ($urandom_range(0, 7) == 0) begin
        #($urandom_range(0, 999));
      end
    end
    check_configuration();
  endtask

  // core reset asserted at each APB phase around a write and a read
  task automatic test_core_reset_sweep(input int count);
    $display("[apb_regs] core reset around an access, %0d cases", count);
    for (int n = 0; n < count; n++) begin
      int reset_delay;
      int access_delay;
      int reset_cycles;
      realtime reset_time;
      int offset;
      logic is_write;
      logic [7:0] value;
      is_write = n[0];
      value = 8'($urandom_range(2, 255));
      if (value == cfg_nu) begin
        value = value + 8'd1;
        if (value < 2) begin
          value = 8'd2;
        end
      end
      watch_value = {24'h0, value};
      watch_seen = 1'b0;
      reset_delay = 25_000 + int'($urandom_range(0, 125_000));
      access_delay = 60_000;
      reset_cycles = int'($urandom_range(3, 60));
      @(posedge apb_clk);
      fork
        begin
          #(reset_delay);
          reset_time = $realtime;
          core_rst_n = 1'b0;
          repeat (reset_cycles) @(posedge core_clk);
          #($urandom_range(0, 999));
          core_rst_n = 1'b1;
        end
        begin
          #(access_delay);
          if (is_write) begin
            apb_transfer(1'b1, A_NU, {24'h0, value});
          end else begin
            apb_transfer(1'b0, A_ID, 32'h0);
          end
        end
      join

      // place the reset against the first APB edge of the transfer
      offset = int'($floor((reset_time - transfer_start) / 10_000.0));
      if (offset >= -3 && offset <= 8) begin
        offset_histogram[offset]++;
      end
      repeat (6) @(posedge core_clk);
      if (result_error) begin
        outcome_error++;
      end else begin
        outcome_done++;
      end
      if (is_write) begin
        check(result_error !== 1'bx, "write around a core reset completes");
        check(watch_seen == !result_error,
              $sformatf("write around a core reset: PSLVERR %b but effect %b (reset at %0d cycles)",
                        result_error, watch_seen, offset));
      end else begin
        check(result_data === (result_error ? 32'h0 : ID_VALUE),
              $sformatf("read around a core reset: 0x%08h with PSLVERR %b", result_data, result_error));
      end
      model_reset();
      model[6] = {24'h0, cfg_nu};
      apb_read(A_NU, {24'h0, cfg_nu}, 1'b0);
    end
    for (int c = -3; c <= 8; c++) begin
      $display("[apb_regs]   reset asserted in APB cycle %0d of the transfer: %0d cases", c, offset_histogram[c]);
      check(offset_histogram[c] > 0, $sformatf("no case with the core reset in APB cycle %0d", c));
    end
    $display("[apb_regs]   outcomes: %0d with PSLVERR, %0d completed", outcome_error, outcome_done);
    check(outcome_error > 0 && outcome_done > 0, "both outcomes seen around a core reset");
  endtask

  // access in the first APB cycle after the core reset ends
  task automatic test_after_core_reset(input int count);
    int errors;
    $display("[apb_regs] access in the first cycle after a core reset, %0d cases", count);
    errors = 0;
    for (int n = 0; n < count; n++) begin
      logic [7:0] value;
      value = 8'($urandom_range(2, 255));
      if (value == cfg_nu) begin
        value = (value == 8'd255) ? 8'd2 : value + 8'd1;
      end
      core_rst_n = 1'b0;
      repeat (int'($urandom_range(3, 20))) @(posedge core_clk);
      @(posedge apb_clk);
      #($urandom_range(0, 9_999));
      core_rst_n = 1'b1;
      watch_value = {24'h0, value};
      watch_seen = 1'b0;
      apb_transfer(1'b1, A_NU, {24'h0, value});
      repeat (4) @(posedge core_clk);
      check(watch_seen == !result_error,
            $sformatf("write after a core reset: PSLVERR %b but effect %b", result_error, watch_seen));
      if (result_error) begin
        errors++;
      end
      apb_read(A_ID, ID_VALUE, 1'b0);
      model_reset();
      model[6] = {24'h0, cfg_nu};
    end
    $display("[apb_regs]   %0d of %0d first accesses had PSLVERR", errors, count);
    apb_read(A_NU, model[6], 1'b0);
  endtask

  // APB reset in the middle of an access
  task automatic test_apb_reset(input int count);
    int abandoned;
    int kept;
    $display("[apb_regs] APB reset in mid-access, %0d cases", count);
    abandoned = 0;
    kept = 0;
    for (int n = 0; n < count; n++) begin
      logic [9:0] old_value;
      logic [9:0] value;
      logic keep_access;
      int reset_delay;
      old_value = cfg_snapshots;
      value = 10'($urandom_range(1, 1023));
      keep_access = ($urandom_range(0, 3) == 0);
      apb_abort_enable = !keep_access;
      reset_delay = int'($urandom_range(10_000, 60_000));
      freeze_armed = !keep_access;
      freeze = 1'b0;
      freeze_next = 1'b0;
      late_write = 1'b0;
      fork
        begin
          apb_transfer(1'b1, A_SNAPSHOTS, {22'h0, value});
        end
        begin
          #(reset_delay);
          apb_rst_n = 1'b0;
          repeat (int'($urandom_range(2, 8))) @(posedge apb_clk);
          #($urandom_range(0, 9_999));
          apb_rst_n = 1'b1;
        end
      join
      apb_abort_enable = 1'b1;
      if (result_abandoned) begin
        abandoned++;
        wait (apb_rst_n);
        repeat (int'($urandom_range(0, 3))) @(posedge apb_clk);
        check(!late_write, "abandoned write takes effect after the bridge was reset");
      end else begin
        kept++;
        check(result_error === 1'b0, "access kept through an APB reset completes without error");
        check(cfg_snapshots == value, "access kept through an APB reset takes effect");
      end

      // start the next access in the first cycle after the reset ends
      check(cfg_snapshots == old_value || cfg_snapshots == value,
            $sformatf("SNAPSHOTS %0d after an abandoned write of %0d over %0d", cfg_snapshots, value, old_value));
      freeze_armed = 1'b0;
      freeze = 1'b0;
      freeze_next = 1'b0;
      model[4] = {22'h0, cfg_snapshots};
      apb_read(A_SNAPSHOTS, model[4], 1'b0);
      apb_read(A_ID, ID_VALUE, 1'b0);
    end
    $display("[apb_regs]   %0d abandoned, %0d kept through the reset", abandoned, kept);
  endtask

  // both resets together and an APB reset alone leaving the registers
  task automatic test_both_resets(input int count);
    $display("[apb_regs] both resets together, %0d cases", count);
    for (int n = 0; n < count; n++) begin
      apb_write(A_SWEEPS, 32'h9, 1'b0);
      fork
        apb_transfer(1'b0, A_SWEEPS, 32'h0);
        begin
          #($urandom_range(5_000, 50_000));
          apb_rst_n = 1'b0;
          #($urandom_range(0, 20_000));
          core_rst_n = 1'b0;
          repeat (int'($urandom_range(4, 8))) @(posedge apb_clk);
          #($urandom_range(0, 9_999));
          apb_rst_n = 1'b1;
          #($urandom_range(0, 9_999));
          core_rst_n = 1'b1;
        end
      join
      wait (apb_rst_n && core_rst_n);
      model_reset();
      apb_read(A_SWEEPS, 32'd6, 1'b0);
    end

    // An APB reset alone leaves the registers as they are.
    apb_write(A_GRID_STEP, 32'h1234_5678, 1'b0);
    model[9] = 32'h1234_5678;
    @(posedge apb_clk);
    #3_000;
    apb_rst_n = 1'b0;
    idle_apb(5);
    apb_rst_n = 1'b1;
    apb_read(A_GRID_STEP, model[9], 1'b0);
    check_configuration();
  endtask

  // test mode takes the resets from their pins
  task automatic test_test_mode();
    $display("[apb_regs] reset bypass in test mode");
    test_mode = 1'b1;
    #100;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #1;
    check(!core_reset_n && !apb_reset_n && !responder_reset_n, "test mode passes reset assertion from the pins");
    repeat (2) @(posedge apb_clk);
    #100;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #1;
    check(core_reset_n && apb_reset_n && responder_reset_n, "test mode passes reset release from the pins");
    test_mode = 1'b0;
    repeat (4) @(posedge apb_clk);
    model_reset();
    apb_read(A_ID, ID_VALUE, 1'b0);
  endtask

  // sequence
  initial begin
    int seed;
    int cases;
    logic slow_core;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 300;
    end
    slow_core = $test$plusargs("slow_core");
    void'($urandom(seed));
    core_half = slow_core ? 11_500 : 500;
    core_phase = int'($urandom_range(1, 2 * core_half - 1));
    apb_half = 5000;
    failures = 0;
    checks = 0;
    latency_min = 1000;
    latency_max = 0;
    outcome_error = 0;
    outcome_done = 0;
    for (int c = -3; c <= 8; c++) begin
      offset_histogram[c] = 0;
    end
    watch_value = 32'h0;
    watch_seen = 1'b0;
    apb_abort_enable = 1'b1;
    inject_event = 6'b0;
    inject_active = 6'b0;
    inject_count = 0;
    freeze_armed = 1'b0;
    freeze = 1'b0;
    freeze_next = 1'b0;
    late_write = 1'b0;
    frozen_snapshots = '0;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    evt_tag15 = 1'b0;
    evt_short_burst = 1'b0;
    evt_spec_stall = 1'b0;
    evt_snap_cap = 1'b0;
    drop_words = 16'h0;
    drop_snapshots = 16'h0;
    eig_busy = 1'b0;
    eig_done = 1'b0;
    eig_values = '0;
    eig_ctx = '0;
    max_pivot = 8'h0;
    imager_busy = 1'b0;
    map_done = 1'b0;
    model_reset();
    $display("[apb_regs] seed %0d, core clock period %0d ps, phase %0d ps", seed, 2 * core_half, core_phase);

    // release both resets
    #50_000;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    check(pready === 1'b0 && pslverr === 1'b0, "APB outputs low after reset");
    check(prdata === 32'h0, "PRDATA zero after reset");

    test_reset_values();
    if ($test$plusargs("map_count")) begin
      test_map_count_wrap();
    end else if (slow_core) begin
      test_read_write();
      test_read_only_and_unmapped();
      test_clamping();
      test_random(cases);
    end else begin
      test_read_write();
      test_read_only_and_unmapped();
      test_clamping();
      test_events();
      test_eigen_capture();
      test_status();
      test_clears();
      test_map_count_wrap();
      test_random(cases * 4);
      core_reset_pulse(10);
      test_reset_values();
      test_core_reset_sweep(cases * 2);
      test_after_core_reset(cases / 2);
      test_clear_core_reset(cases / 2);
      test_clear_after_apb_reset(8);
      test_apb_reset(cases);
      test_both_resets(cases / 10);
      test_test_mode();
      test_random(cases);
    end

    $display("[apb_regs] APB access latency %0d to %0d apb_clk cycles, setup phase included", latency_min, latency_max);
    $display("[apb_regs] %0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $fatal(1, "apb_regs: FAIL");
    end
    $display("apb_regs: PASS");
    $finish;
  end

endmodule
