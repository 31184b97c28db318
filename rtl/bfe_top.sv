// Pomfret-BFE top level
module bfe_top #(
  parameter int LANES = bfe_config_pkg::LANES
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        spec_valid,
  output logic        spec_ready,
  input  logic [35:0] spec_data,
  input  logic [3:0]  spec_bin,

  output logic        map_tvalid,
  input  logic        map_tready,
  output logic [31:0] map_tdata,
  output logic        map_tlast,
  output logic [4:0]  map_tuser,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_reset_n;
  logic apb_reset_n;
  logic responder_reset_n;

  logic reg_req;
  logic [9:0] reg_addr;
  logic reg_write;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_error;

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

  logic harv_start;
  logic [3:0] harv_bin;
  logic harv_valid;
  logic harv_pass;
  logic [6:0] harv_index;
  logic [127:0] harv_word;
  logic harv_ready;
  logic harv_end;
  logic eig_idle;

  logic evt_tag15;
  logic evt_short_burst;
  logic evt_spec_stall;
  logic evt_snap_cap;
  logic [15:0] drop_words;
  logic [15:0] drop_snapshots;

  logic eig_done;
  logic [447:0] eig_values;
  bfe_pkg::bin_ctx_t eig_ctx;
  logic vec_rd_en;
  logic [7:0] vec_rd_addr;
  logic [63:0] vec_rd_data;
  logic eig_release;
  logic [7:0] max_pivot;
  logic clear_drops;
  logic clear_max_pivot;
  logic eig_busy;

  logic map_valid;
  logic imager_busy;
  logic map_done;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset synchronizers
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

  // register access
  apb_bridge u_apb_bridge (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_reset_n),
    .core_clk        (core_clk),
    .responder_rst_n (responder_reset_n),
    .core_rst_n      (core_reset_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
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
    .req             (reg_req),
    .addr            (reg_addr),
    .write           (reg_write),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .error           (reg_error),
    .test_mode       (test_mode),
    .evt_tag15       (evt_tag15),
    .evt_short_burst (evt_short_burst),
    .evt_spec_stall  (evt_spec_stall),
    .evt_snap_cap    (evt_snap_cap),
    .drop_words      (drop_words),
    .drop_snapshots  (drop_snapshots),
    .eig_busy        (eig_busy),
    .eig_done        (eig_done),
    .eig_values      (eig_values),
    .eig_ctx         (eig_ctx),
    .max_pivot       (max_pivot),
    .imager_busy     (imager_busy),
    .map_done        (map_done),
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

  // spectrum input and accumulator
  front_end u_front_end (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .spec_valid      (spec_valid),
    .spec_ready      (spec_ready),
    .spec_data       (spec_data),
    .spec_bin        (spec_bin),
    .cfg_snapshots   (cfg_snapshots),
    .cfg_hold        (cfg_hold),
    .harv_start      (harv_start),
    .harv_bin        (harv_bin),
    .harv_valid      (harv_valid),
    .harv_pass       (harv_pass),
    .harv_index      (harv_index),
    .harv_word       (harv_word),
    .harv_ready      (harv_ready),
    .harv_end        (harv_end),
    .eig_idle        (eig_idle),
    .busy            (),
    .evt_tag15       (evt_tag15),
    .evt_short_burst (evt_short_burst),
    .evt_spec_stall  (evt_spec_stall),
    .evt_snap_cap    (evt_snap_cap),
    .clear_drops     (clear_drops),
    .drop_words      (drop_words),
    .drop_snapshots  (drop_snapshots)
  );

  // Jacobi eigensolver
  eigensolver u_eigensolver (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .harv_start     (harv_start),
    .harv_bin       (harv_bin),
    .harv_valid     (harv_valid),
    .harv_pass      (harv_pass),
    .harv_index     (harv_index),
    .harv_word      (harv_word),
    .harv_ready     (harv_ready),
    .harv_end       (harv_end),
    .eig_idle       (eig_idle),
    .cfg_sweeps     (cfg_sweeps),
    .cfg_nu         (cfg_nu),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_u0         (cfg_u0),
    .cfg_v0         (cfg_v0),
    .cfg_du         (cfg_du),
    .cfg_dv         (cfg_dv),
    .cfg_wavenumber (cfg_wavenumber),
    .eig_done       (eig_done),
    .eig_values     (eig_values),
    .eig_ctx        (eig_ctx),
    .vec_rd_en      (vec_rd_en),
    .vec_rd_addr    (vec_rd_addr),
    .vec_rd_data    (vec_rd_data),
    .eig_release    (eig_release),
    .clear_max_pivot (clear_max_pivot),
    .max_pivot      (max_pivot),
    .busy           (eig_busy)
  );

  // scaling, steering, projection lanes and map output
  imager #(
    .LANES (LANES)
  ) u_imager (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .eig_done    (eig_done),
    .eig_values  (eig_values),
    .eig_ctx     (eig_ctx),
    .vec_rd_en   (vec_rd_en),
    .vec_rd_addr (vec_rd_addr),
    .vec_rd_data (vec_rd_data),
    .eig_release (eig_release),
    .mic_pos     (mic_pos),
    .map_tvalid  (map_valid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .map_tuser   (map_tuser),
    .busy        (imager_busy),
    .map_done    (map_done)
  );

  // offer no map word while the core is in reset
  assign map_tvalid = map_valid & core_reset_n;

endmodule
