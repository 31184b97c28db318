// Testbench definitions
package bfe_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [11:0] ADDR_SNAPSHOTS = 12'h010;
  localparam logic [11:0] ADDR_SWEEPS = 12'h014;
  localparam logic [11:0] ADDR_NU = 12'h018;
  localparam logic [11:0] ADDR_MAP_SIZE = 12'h01C;
  localparam logic [11:0] ADDR_GRID_ORIGIN = 12'h020;
  localparam logic [11:0] ADDR_GRID_STEP = 12'h024;
  localparam logic [11:0] ADDR_DROPS = 12'h028;
  localparam logic [11:0] ADDR_EIG_INFO = 12'h02C;
  localparam logic [11:0] ADDR_MAX_PIVOT = 12'h030;
  localparam logic [11:0] ADDR_MAP_COUNT = 12'h034;
  localparam logic [11:0] ADDR_WAVENUMBER = 12'h040;
  localparam logic [11:0] ADDR_MIC_POS = 12'h080;
  localparam logic [11:0] ADDR_EIGENVALUE = 12'h0C0;

  localparam logic [31:0] ID_VALUE = 32'h4246_0002;

  // event bits
  localparam int EVENT_TAG15 = 0;
  localparam int EVENT_SHORT_BURST = 1;
  localparam int EVENT_SNAP_CAP = 2;
  localparam int EVENT_EIG_DONE = 3;
  localparam int EVENT_MAP_DONE = 4;
  localparam int EVENT_SPEC_STALL = 5;

  // design constants
  localparam int NUM_MICS = 16;
  localparam int NUM_BINS = 15;
  localparam int SNAP_CAP = 1023;
  localparam int PIXEL_CYCLES = 128;
  localparam int PIVOT_LIMIT = 112;

  // bench capacities
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_SPECTRA = 1 << 18;
  localparam int MAX_MAP_WORDS = 1 << 18;
  localparam int MAX_MAPS = 256;
  localparam int MAX_SNAPSHOTS = 1 << 14;

  // Return the field mask of a writable register, 0 for read-only or unmapped
  function automatic logic [31:0] write_mask(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_CTRL) return 32'h0000_0001;
    if (word == ADDR_SNAPSHOTS) return 32'h0000_03FF;
    if (word == ADDR_SWEEPS) return 32'h0000_000F;
    if (word == ADDR_NU) return 32'h0000_00FF;
    if (word == ADDR_MAP_SIZE) return 32'h00FF_00FF;
    if (word == ADDR_GRID_ORIGIN) return 32'hFFFF_FFFF;
    if (word == ADDR_GRID_STEP) return 32'hFFFF_FFFF;
    if (word >= ADDR_WAVENUMBER && word < ADDR_WAVENUMBER + 12'd60) return 32'h0000_FFFF;
    if (word >= ADDR_MIC_POS && word < ADDR_MIC_POS + 12'd64) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  // Tell whether an address holds a register
  function automatic bit is_mapped(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word <= ADDR_MAP_COUNT) return 1'b1;
    if (word >= ADDR_WAVENUMBER && word < ADDR_WAVENUMBER + 12'd60) return 1'b1;
    if (word >= ADDR_MIC_POS && word < ADDR_MIC_POS + 12'd64) return 1'b1;
    if (word >= ADDR_EIGENVALUE && word < ADDR_EIGENVALUE + 12'd64) return 1'b1;
    return 1'b0;
  endfunction

  // Return the reset value of a register (STATUS after reset with HOLD set)
  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word == ADDR_ID) return ID_VALUE;
    if (word == ADDR_CTRL) return 32'h0000_0001;
    if (word == ADDR_STATUS) return 32'h0000_0003;
    if (word == ADDR_SNAPSHOTS) return 32'd16;
    if (word == ADDR_SWEEPS) return 32'd6;
    if (word == ADDR_NU) return 32'd1;
    if (word == ADDR_MAP_SIZE) return 32'h0078_00A0;
    return 32'h0;
  endfunction

  // Clamp the written fields the way the design uses them
  function automatic int effective_snapshots(input logic [31:0] value);
    int count;
    count = int'(value[9:0]);
    if (count < 1) count = 1;
    if (count > SNAP_CAP) count = SNAP_CAP;
    return count;
  endfunction

  function automatic int effective_width(input logic [31:0] value);
    int width;
    width = int'(value[7:0]);
    if (width < 1) width = 1;
    if (width > 160) width = 160;
    return width;
  endfunction

  function automatic int effective_height(input logic [31:0] value);
    int height;
    height = int'(value[23:16]);
    if (height < 1) height = 1;
    if (height > 120) height = 120;
    return height;
  endfunction

  function automatic int effective_sweeps(input logic [31:0] value);
    int sweeps;
    sweeps = int'(value[3:0]);
    if (sweeps < 1) sweeps = 1;
    return sweeps;
  endfunction

  // Step a 32-bit xorshift generator, so runs repeat on every simulator
  function automatic logic [31:0] random_step(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    if (next == 0) next = 32'h1234_5678;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Add an offset to a map word, keeping the empty-power code
  function automatic logic [31:0] map_offset(input logic [31:0] word, input int offset);
    longint sum;
    if (word == 32'h8000_0000) return word;
    sum = longint'($signed(word)) + longint'(offset);
    if (sum > 64'sd2147483647) return 32'h7FFF_FFFF;
    if (sum < -64'sd2147483648) return 32'h8000_0000;
    return sum[31:0];
  endfunction

endpackage
