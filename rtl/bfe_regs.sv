// Control and status registers
module bfe_regs (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                req,
  input  logic [9:0]          addr,
  input  logic                write,
  input  logic [31:0]         wdata,
  output logic [31:0]         rdata,
  output logic                error,
  input  logic                test_mode,

  input  logic                evt_tag15,
  input  logic                evt_short_burst,
  input  logic                evt_spec_stall,
  input  logic                evt_snap_cap,
  input  logic [15:0]         drop_words,
  input  logic [15:0]         drop_snapshots,
  input  logic                eig_busy,
  input  logic                eig_done,
  input  logic [447:0]        eig_values,
  input  bfe_pkg::bin_ctx_t   eig_ctx,
  input  logic [7:0]          max_pivot,
  input  logic                imager_busy,
  input  logic                map_done,
  output logic                clear_drops,
  output logic                clear_max_pivot,

  output logic                cfg_hold,
  output logic [9:0]          cfg_snapshots,
  output logic [3:0]          cfg_sweeps,
  output logic [7:0]          cfg_nu,
  output logic [7:0]          cfg_width,
  output logic [6:0]          cfg_height,
  output logic signed [15:0]  cfg_u0,
  output logic signed [15:0]  cfg_v0,
  output logic signed [15:0]  cfg_du,
  output logic signed [15:0]  cfg_dv,
  output logic [239:0]        cfg_wavenumber,
  output logic [511:0]        mic_pos
);

  localparam logic [31:0] ID_VALUE = 32'h4246_0002;

  // word addresses
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_EVENTS = 6'h03;
  localparam logic [5:0] ADDR_SNAPSHOTS = 6'h04;
  localparam logic [5:0] ADDR_SWEEPS = 6'h05;
  localparam logic [5:0] ADDR_NU = 6'h06;
  localparam logic [5:0] ADDR_MAP_SIZE = 6'h07;
  localparam logic [5:0] ADDR_GRID_ORIGIN = 6'h08;
  localparam logic [5:0] ADDR_GRID_STEP = 6'h09;
  localparam logic [5:0] ADDR_DROPS = 6'h0A;
  localparam logic [5:0] ADDR_EIG_INFO = 6'h0B;
  localparam logic [5:0] ADDR_MAX_PIVOT = 6'h0C;
  localparam logic [5:0] ADDR_MAP_COUNT = 6'h0D;
  localparam logic [1:0] BLOCK_WAVENUMBER = 2'b01;
  localparam logic [1:0] BLOCK_MIC_POS = 2'b10;
  localparam logic [1:0] BLOCK_EIGENVALUE = 2'b11;

  localparam int NUM_BINS = bfe_pkg::NUM_BINS;
  localparam int NUM_MICS = bfe_pkg::NUM_MICS;
  localparam int WORK_W = bfe_pkg::WORK_W;
  localparam logic [7:0] MAX_WIDTH = 8'(bfe_pkg::MAX_WIDTH);
  localparam logic [7:0] MAX_HEIGHT = 8'(bfe_pkg::MAX_HEIGHT);

  logic hold;
  logic [5:0] events;
  logic [9:0] snapshots;
  logic [3:0] sweeps;
  logic [7:0] nu;
  logic [7:0] map_width;
  logic [7:0] map_height;
  logic [31:0] grid_origin;
  logic [31:0] grid_step;
  logic [3:0] info_bin;
  logic [5:0] info_shift;
  logic info_valid;
  logic [31:0] map_count;
  logic [15:0] wavenumber [NUM_BINS];
  logic [31:0] position [NUM_MICS];
  logic [WORK_W-1:0] eigenvalue [NUM_MICS];
  logic eig_done_last;

  logic mapped;
  logic [5:0] word;
  logic write_enable;
  logic eig_capture;
  logic idle;
  logic [5:0] event_set;
  logic [5:0] event_clear;
  logic [31:0] read_value;
  logic config_enable;
  logic config_clk;
  logic capture_enable;
  logic capture_clk;

  // decode, leaving 0x038, 0x03C, 0x07C and 0x100 upwards unmapped
  assign mapped = (addr[9:6] == 4'h0) && (addr[5:1] != 5'b00111) && (addr[5:0] != 6'h1F);
  assign word = addr[5:0];
  assign write_enable = req && write && mapped;
  assign eig_capture = eig_done && !eig_done_last;
  assign idle = !(eig_busy || eig_done || imager_busy);

  // Clock the configuration registers only in register accesses and in reset. Their write
  // enables decode the bridge's address, which crosses from apb_clk under a delay bound, so
  // synthesis can't turn those enables into clock gates.
  assign config_enable = req || !rst_n;

  bfe_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .test_mode (test_mode),
    .gclk      (config_clk)
  );

  // statistics cleared by any write
  assign clear_drops = write_enable && word == ADDR_DROPS;
  assign clear_max_pivot = write_enable && word == ADDR_MAX_PIVOT;

  // control registers
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      hold <= 1'b1;
      snapshots <= 10'd16;
      sweeps <= 4'd6;
      nu <= 8'd1;
      map_width <= MAX_WIDTH;
      map_height <= MAX_HEIGHT;
      grid_origin <= '0;
      grid_step <= '0;
    end else if (write_enable) begin
      case (word)
        ADDR_CTRL: hold <= wdata[0];
        ADDR_SNAPSHOTS: snapshots <= wdata[9:0];
        ADDR_SWEEPS: sweeps <= wdata[3:0];
        ADDR_NU: nu <= wdata[7:0];
        ADDR_MAP_SIZE: begin
          map_width <= wdata[7:0];
          map_height <= wdata[23:16];
        end
        ADDR_GRID_ORIGIN: grid_origin <= wdata;
        ADDR_GRID_STEP: grid_step <= wdata;
        default: begin
        end
      endcase
    end
  end

  // wavenumbers and microphone positions
  always_ff @(posedge config_clk) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (!rst_n) begin
        wavenumber[b] <= '0;
      end else if (write_enable && word == {BLOCK_WAVENUMBER, 4'(b)}) begin
        wavenumber[b] <= wdata[15:0];
      end
    end
    for (int i = 0; i < NUM_MICS; i++) begin
      if (!rst_n) begin
        position[i] <= '0;
      end else if (write_enable && word == {BLOCK_MIC_POS, 4'(i)}) begin
        position[i] <= wdata;
      end
    end
  end

  // sticky events
  // A clear written in the cycle of a new event leaves the event set, so no event is lost.
  assign event_set = {evt_spec_stall, map_done, eig_capture, evt_snap_cap, evt_short_burst, evt_tag15};
  assign event_clear = (write_enable && word == ADDR_EVENTS) ? wdata[5:0] : 6'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // Clock the eigenvalue capture only when a bin is solved and in reset, because synthesis
  // gives its enable no clock gate of its own.
  assign capture_enable = eig_capture || !rst_n;

  bfe_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .test_mode (test_mode),
    .gclk      (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eig_done_last <= 1'b0;
    end else begin
      eig_done_last <= eig_done;
    end
  end

  // eigenvalues of the last solved bin
  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      info_bin <= '0;
      info_shift <= '0;
      info_valid <= 1'b0;
      for (int k = 0; k < NUM_MICS; k++) begin
        eigenvalue[k] <= '0;
      end
    end else if (eig_capture) begin
      info_bin <= eig_ctx.bin;
      info_shift <= eig_ctx.shift;
      info_valid <= 1'b1;
      for (int k = 0; k < NUM_MICS; k++) begin
        eigenvalue[k] <= eig_values[WORK_W*k +: WORK_W];
      end
    end
  end

  // count maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_count <= '0;
    end else if (map_done) begin
      map_count <= map_count + 32'd1;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value[0] = hold;
      ADDR_STATUS: read_value[1:0] = {hold && idle, idle};
      ADDR_EVENTS: read_value[5:0] = events;
      ADDR_SNAPSHOTS: read_value[9:0] = snapshots;
      ADDR_SWEEPS: read_value[3:0] = sweeps;
      ADDR_NU: read_value[7:0] = nu;
      ADDR_MAP_SIZE: read_value = {8'h0, map_height, 8'h0, map_width};
      ADDR_GRID_ORIGIN: read_value = grid_origin;
      ADDR_GRID_STEP: read_value = grid_step;
      ADDR_DROPS: read_value = {drop_snapshots, drop_words};
      ADDR_EIG_INFO: read_value = {15'h0, info_valid, 2'h0, info_shift, 4'h0, info_bin};
      ADDR_MAX_PIVOT: read_value[7:0] = max_pivot;
      ADDR_MAP_COUNT: read_value = map_count;
      default: begin
        if (word[5:4] == BLOCK_WAVENUMBER && word[3:0] != 4'hF) begin
          read_value[15:0] = wavenumber[word[3:0]];
        end else if (word[5:4] == BLOCK_MIC_POS) begin
          read_value = position[word[3:0]];
        end else if (word[5:4] == BLOCK_EIGENVALUE) begin
          read_value = {{(32 - WORK_W){eigenvalue[word[3:0]][WORK_W-1]}}, eigenvalue[word[3:0]]};
        end
      end
    endcase
  end

  // register the response
  always_ff @(posedge clk) begin
    if (req) begin
      rdata <= (mapped && !write) ? read_value : 32'h0;
      error <= !mapped;
    end
  end

  // effective configuration
  assign cfg_hold = hold;
  assign cfg_snapshots = (snapshots == 10'd0) ? 10'd1 : snapshots;
  assign cfg_sweeps = (sweeps == 4'd0) ? 4'd1 : sweeps;
  assign cfg_nu = (nu == 8'd0) ? 8'd1 : nu;
  assign cfg_u0 = grid_origin[15:0];
  assign cfg_v0 = grid_origin[31:16];
  assign cfg_du = grid_step[15:0];
  assign cfg_dv = grid_step[31:16];

  always_comb begin
    if (map_width == 8'd0) begin
      cfg_width = 8'd1;
    end else if (map_width > MAX_WIDTH) begin
      cfg_width = MAX_WIDTH;
    end else begin
      cfg_width = map_width;
    end
  end

  always_comb begin
    if (map_height == 8'd0) begin
      cfg_height = 7'd1;
    end else if (map_height > MAX_HEIGHT) begin
      cfg_height = MAX_HEIGHT[6:0];
    end else begin
      cfg_height = map_height[6:0];
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BINS; b++) begin
      cfg_wavenumber[16*b +: 16] = wavenumber[b];
    end
    for (int i = 0; i < NUM_MICS; i++) begin
      mic_pos[32*i +: 32] = position[i];
    end
  end

endmodule
