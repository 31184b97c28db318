// Eigensolver cluster
module eigensolver (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  harv_start,
  input  logic [3:0]            harv_bin,
  input  logic                  harv_valid,
  input  logic                  harv_pass,
  input  logic [6:0]            harv_index,
  input  logic [127:0]          harv_word,
  output logic                  harv_ready,
  input  logic                  harv_end,
  output logic                  eig_idle,
  output logic                  eig_done,
  output logic [16*28-1:0]      eig_values,
  output bfe_pkg::bin_ctx_t     eig_ctx,
  input  logic                  vec_rd_en,
  input  logic [7:0]            vec_rd_addr,
  output logic [63:0]           vec_rd_data,
  input  logic                  eig_release,
  input  logic                  clear_max_pivot,
  output logic [7:0]            max_pivot,
  output logic                  busy,
  input  logic [3:0]            cfg_sweeps,
  input  logic [7:0]            cfg_nu,
  input  logic [7:0]            cfg_width,
  input  logic [6:0]            cfg_height,
  input  logic signed [15:0]    cfg_u0,
  input  logic signed [15:0]    cfg_v0,
  input  logic signed [15:0]    cfg_du,
  input  logic signed [15:0]    cfg_dv,
  input  logic [15*16-1:0]      cfg_wavenumber
);

  // take a new bin only when idle
  logic bin_start;

  assign bin_start = harv_start && eig_idle;

  // check the front's side of the harvest
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!harv_start || eig_idle) else $error("harvest started while the eigensolver is busy");
    end
  end

  // sample the bin's configuration
  bfe_pkg::bin_ctx_t context_work;
  logic harvest_finished;
  logic signed [5:0] harvest_shift;
  logic publish;

  always_ff @(posedge clk) begin
    if (bin_start) begin
      context_work.bin <= harv_bin;
      context_work.shift <= '0;
      context_work.nu <= cfg_nu;
      context_work.sweeps <= cfg_sweeps;
      context_work.width <= cfg_width;
      context_work.height <= cfg_height;
      context_work.u0 <= cfg_u0;
      context_work.v0 <= cfg_v0;
      context_work.du <= cfg_du;
      context_work.dv <= cfg_dv;
      context_work.wavenumber <= harv_bin < 4'd15 ? cfg_wavenumber[16 * harv_bin +: 16] : 16'd0;
    end
    if (harvest_finished) begin
      context_work.shift <= harvest_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eig_ctx <= '0;
    end else if (publish) begin
      eig_ctx <= context_work;
    end
  end

  // matrix banks: working 0 and 1, eigenvector 0 and 1
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [3:0][6:0] bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_128x64 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wdata     (bank_wdata[bank]),
      .rdata     (bank_rdata[bank])
    );
  end

  // harvest
  logic [1:0] harvest_write;
  logic [1:0][6:0] harvest_addr;
  logic [1:0][55:0] harvest_data;
  logic identity_write;
  logic [6:0] identity_addr;
  logic [1:0][55:0] identity_data;

  eig_harvest u_harvest (
    .clk            (clk),
    .rst_n          (rst_n),
    .harv_start     (bin_start),
    .harv_valid     (harv_valid),
    .harv_pass      (harv_pass),
    .harv_index     (harv_index),
    .harv_word      (harv_word),
    .harv_end       (harv_end),
    .harv_ready     (harv_ready),
    .shift          (harvest_shift),
    .finished       (harvest_finished),
    .work_write     (harvest_write),
    .work_addr      (harvest_addr),
    .work_data      (harvest_data),
    .identity_write (identity_write),
    .identity_addr  (identity_addr),
    .identity_data  (identity_data)
  );

  // sequencer
  logic vector_start;
  logic vector_capture_qq;
  logic coefficient_ready;
  logic lane_load;
  logic lane_vector;
  logic lane_swap;
  logic [1:0] lane_block;
  logic lane_column_q;
  logic keep_pp;
  logic keep_pq;
  logic keep_qq;
  logic signed [27:0] result_re;
  logic signed [27:0] result_im;
  logic signed [27:0] result_conj_im;

  eig_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .harv_start        (bin_start),
    .harvest_finished  (harvest_finished),
    .sweeps            (context_work.sweeps),
    .eig_release       (eig_release),
    .eig_idle          (eig_idle),
    .busy              (busy),
    .eig_done          (eig_done),
    .publish           (publish),
    .eig_values        (eig_values),
    .clear_max_pivot   (clear_max_pivot),
    .max_pivot         (max_pivot),
    .harvest_write     (harvest_write),
    .harvest_addr      (harvest_addr),
    .harvest_data      (harvest_data),
    .identity_write    (identity_write),
    .identity_addr     (identity_addr),
    .identity_data     (identity_data),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_rdata        (bank_rdata),
    .vector_start      (vector_start),
    .vector_capture_qq (vector_capture_qq),
    .coefficient_ready (coefficient_ready),
    .lane_load         (lane_load),
    .lane_vector       (lane_vector),
    .lane_swap         (lane_swap),
    .lane_block        (lane_block),
    .lane_column_q     (lane_column_q),
    .keep_pp           (keep_pp),
    .keep_pq           (keep_pq),
    .keep_qq           (keep_qq),
    .result_re         (result_re),
    .result_im         (result_im),
    .result_conj_im    (result_conj_im),
    .vec_rd_en         (vec_rd_en),
    .vec_rd_addr       (vec_rd_addr),
    .vec_rd_data       (vec_rd_data)
  );

  // angle units
  logic phase_done;
  logic angle_done;
  logic signed [19:0] angle;
  logic pivot_zero;
  logic signed [17:0] cos_theta;
  logic signed [17:0] w_re;
  logic signed [17:0] w_im;

  cordic_vector u_vector (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (vector_start),
    .capture_qq (vector_capture_qq),
    .pq_re      (bank_rdata[1][59:32]),
    .pq_im      (bank_rdata[1][27:0]),
    .pp_re      (bank_rdata[0][59:32]),
    .qq_re      (bank_rdata[1][59:32]),
    .phase_done (phase_done),
    .angle_done (angle_done),
    .angle      (angle),
    .pivot_zero (pivot_zero)
  );

  cordic_rotate u_rotate (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase_start (phase_done),
    .angle_start (angle_done),
    .angle       (angle),
    .ready       (coefficient_ready),
    .cos_theta   (cos_theta),
    .w_re        (w_re),
    .w_im        (w_im)
  );

  // rotation lane
  rotation_lane u_lane (
    .clk                  (clk),
    .coefficient_load     (coefficient_ready),
    .coefficient_identity (pivot_zero),
    .cos_theta            (cos_theta),
    .w_re                 (w_re),
    .w_im                 (w_im),
    .load                 (lane_load),
    .load_vector          (lane_vector),
    .load_swap            (lane_swap),
    .load_block           (lane_block),
    .column_q             (lane_column_q),
    .keep_pp              (keep_pp),
    .keep_pq              (keep_pq),
    .keep_qq              (keep_qq),
    .work0_data           (bank_rdata[0]),
    .work1_data           (bank_rdata[1]),
    .vector0_data         (bank_rdata[2]),
    .vector1_data         (bank_rdata[3]),
    .result_re            (result_re),
    .result_im            (result_im),
    .result_conj_im       (result_conj_im)
  );

endmodule
