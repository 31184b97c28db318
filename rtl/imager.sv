// Imaging cluster
module imager #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               eig_done,
  input  logic [16*28-1:0]   eig_values,
  input  bfe_pkg::bin_ctx_t  eig_ctx,
  output logic               vec_rd_en,
  output logic [7:0]         vec_rd_addr,
  input  logic [63:0]        vec_rd_data,
  output logic               eig_release,
  input  logic [16*32-1:0]   mic_pos,
  output logic               map_tvalid,
  input  logic               map_tready,
  output logic [31:0]        map_tdata,
  output logic               map_tlast,
  output logic [4:0]         map_tuser,
  output logic               busy,
  output logic               map_done
);

  localparam int EIGS = (16 + LANES - 1) / LANES;
  localparam int PASS = 16 * EIGS;
  localparam int ADDRESS_W = $clog2(PASS);
  localparam int CREDITS = 4;
  localparam int PHASOR_LATENCY = 5;

  logic        armed;
  logic        scale_start;
  logic        scale_done;
  logic        scale_busy;
  logic [3:0]  scale_exponent;
  logic [LANES-1:0] write_enable;
  logic [ADDRESS_W-1:0] write_address;
  logic [54:0] write_data;

  logic        map_pending;
  logic        map_start;
  logic        issuing;
  logic        all_started;
  logic [7:0]  issue_x;
  logic [6:0]  issue_y;
  logic        start_pixel;
  logic        issue_enable;
  logic [ADDRESS_W-1:0] issue_address;
  logic [PHASOR_LATENCY-1:0] read_delay_enable;
  logic [ADDRESS_W-1:0] read_delay_address [PHASOR_LATENCY];
  logic        read_pending;
  logic        read_enable;
  logic [ADDRESS_W-1:0] read_address;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic        capture_final;
  logic [2:0]  started;
  logic        transfer_held;
  logic [2:0]  transferred;
  logic [2:0]  outstanding;

  logic [3:0]  map_bin;
  logic signed [5:0] map_shift;
  logic [7:0]  map_nu;
  logic [7:0]  map_width;
  logic [6:0]  map_height;
  logic signed [15:0] map_u0;
  logic signed [15:0] map_v0;
  logic signed [15:0] map_du;
  logic signed [15:0] map_dv;
  logic [15:0] map_wavenumber;
  logic [3:0]  map_exponent;

  logic        next_ready;
  logic [55:0] phasor;
  logic [LANES*50-1:0] lane_sums;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_reads;
  logic        engine_idle;

  // start scaling once for each bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      scale_start <= 1'b0;
    end else begin
      scale_start <= 1'b0;
      if (!eig_done) begin
        armed <= 1'b1;
      end else if (armed) begin
        armed <= 1'b0;
        scale_start <= 1'b1;
      end
    end
  end

  scaling #(
    .LANES (LANES)
  ) u_scaling (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (scale_start),
    .eig_values    (eig_values),
    .nu            (eig_ctx.nu),
    .lanes_free    (!issuing && !read_pending),
    .vec_rd_en     (vec_rd_en),
    .vec_rd_addr   (vec_rd_addr),
    .vec_rd_data   (vec_rd_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .exponent      (scale_exponent),
    .done          (scale_done),
    .busy          (scale_busy)
  );

  // take the bin's configuration when its map starts
  always_ff @(posedge clk) begin
    if (map_pending && engine_idle) begin
      map_bin <= eig_ctx.bin;
      map_shift <= eig_ctx.shift;
      map_nu <= eig_ctx.nu;
      map_width <= eig_ctx.width;
      map_height <= eig_ctx.height;
      map_u0 <= eig_ctx.u0;
      map_v0 <= eig_ctx.v0;
      map_du <= eig_ctx.du;
      map_dv <= eig_ctx.dv;
      map_wavenumber <= eig_ctx.wavenumber;
      map_exponent <= scale_exponent;
    end
  end

  // issue the pixels of the map
  assign start_pixel = issuing && !all_started && next_ready && outstanding < 3'(CREDITS)
                       && (!issue_enable || issue_address == ADDRESS_W'(PASS - 1));

  // Register each transfer and count it a cycle later, and subtract the registered one
  // from the count, so that the count is exact in every cycle while map_tready only meets
  // one gate on its way to a flop.
  assign outstanding = started - transferred - 3'(transfer_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_held <= 1'b0;
      transferred <= '0;
    end else begin
      transfer_held <= map_tvalid && map_tready;
      if (transfer_held) begin
        transferred <= transferred + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_pending <= 1'b0;
      map_start <= 1'b0;
      eig_release <= 1'b0;
      issuing <= 1'b0;
      all_started <= 1'b0;
      issue_x <= '0;
      issue_y <= '0;
      issue_enable <= 1'b0;
      issue_address <= '0;
      started <= '0;
    end else begin
      map_start <= 1'b0;
      eig_release <= 1'b0;
      if (scale_done) begin
        map_pending <= 1'b1;
      end
      if (map_pending && engine_idle) begin
        map_pending <= 1'b0;
        map_start <= 1'b1;
        eig_release <= 1'b1;
        issuing <= 1'b1;
        all_started <= 1'b0;
        issue_x <= '0;
        issue_y <= '0;
      end
      if (start_pixel) begin
        started <= started + 3'd1;
        issue_enable <= 1'b1;
        issue_address <= '0;
        if (issue_x == map_width - 8'd1) begin
          issue_x <= '0;
          issue_y <= issue_y + 7'd1;
          if (issue_y == map_height - 7'd1) begin
            all_started <= 1'b1;
          end
        end else begin
          issue_x <= issue_x + 8'd1;
        end
      end else if (issue_enable) begin
        if (issue_address == ADDRESS_W'(PASS - 1)) begin
          issue_enable <= 1'b0;
          if (all_started) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_address <= issue_address + ADDRESS_W'(1);
        end
      end
    end
  end

  // read the lane memories once the phasor of the same step is on its way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay_enable <= '0;
    end else begin
      read_delay_enable <= {read_delay_enable[PHASOR_LATENCY-2:0], issue_enable};
    end
  end

  always_ff @(posedge clk) begin
    read_delay_address[0] <= issue_address;
    for (int i = 1; i < PHASOR_LATENCY; i++) begin
      read_delay_address[i] <= read_delay_address[i-1];
    end
  end

  assign read_enable = read_delay_enable[PHASOR_LATENCY-1];
  assign read_address = read_delay_address[PHASOR_LATENCY-1];

  // count the reads still on their way to the lanes
  if (LANES > 2) begin : g_pending
    assign read_pending = |read_delay_enable || |lane_reads;
  end else begin : g_pending
    assign read_pending = |read_delay_enable;
  end

  // mark the data that the lanes capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_final <= 1'b0;
    end else begin
      capture_valid <= read_enable;
      capture_first <= read_address[3:0] == 4'd0;
      capture_last <= read_address[3:0] == 4'd15;
      capture_final <= read_address == ADDRESS_W'(PASS - 1);
    end
  end

  steering u_steering (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .map_start   (map_start),
    .width       (map_width),
    .height      (map_height),
    .u0          (map_u0),
    .v0          (map_v0),
    .du          (map_du),
    .dv          (map_dv),
    .wavenumber  (map_wavenumber),
    .mic_pos     (mic_pos),
    .swap        (start_pixel),
    .advance     (issue_enable),
    .next_ready  (next_ready),
    .phasor      (phasor)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_read_enable;
    logic [ADDRESS_W-1:0] lane_read_address;
    logic        lane_capture_valid;
    logic        lane_capture_first;
    logic        lane_capture_last;
    logic        lane_capture_final;
    logic [55:0] lane_phasor;

    // Register the broadcast once more in each lane where there are more than two, because four
    // lanes spread over half the die. Reads, flags and phasor move together, so only the map's
    // latency grows.
    if (LANES > 2) begin : g_broadcast
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_read_enable <= 1'b0;
          lane_capture_valid <= 1'b0;
          lane_capture_first <= 1'b0;
          lane_capture_last <= 1'b0;
          lane_capture_final <= 1'b0;
        end else begin
          lane_read_enable <= read_enable;
          lane_capture_valid <= capture_valid;
          lane_capture_first <= capture_first;
          lane_capture_last <= capture_last;
          lane_capture_final <= capture_final;
        end
      end

      always_ff @(posedge clk) begin
        lane_read_address <= read_address;
        lane_phasor <= phasor;
      end
    end else begin : g_broadcast
      assign lane_read_enable = read_enable;
      assign lane_read_address = read_address;
      assign lane_capture_valid = capture_valid;
      assign lane_capture_first = capture_first;
      assign lane_capture_last = capture_last;
      assign lane_capture_final = capture_final;
      assign lane_phasor = phasor;
    end

    assign lane_reads[l] = lane_read_enable;

    proj_lane #(
      .WORDS (PASS)
    ) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .read_enable   (lane_read_enable),
      .read_address  (lane_read_address),
      .write_enable  (write_enable[l]),
      .write_address (write_address),
      .write_data    (write_data),
      .capture_valid (lane_capture_valid),
      .capture_first (lane_capture_first),
      .capture_last  (lane_capture_last),
      .capture_final (lane_capture_final),
      .phasor        (lane_phasor),
      .lane_sum      (lane_sums[50*l +: 50]),
      .sum_valid     (lane_valid[l])
    );
  end

  map_out #(
    .LANES (LANES)
  ) u_map_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_sums   (lane_sums),
    .sum_valid   (lane_valid[0]),
    .map_start   (map_start),
    .nu          (map_nu),
    .shift       (map_shift),
    .exponent    (map_exponent),
    .bin         (map_bin),
    .width       (map_width),
    .height      (map_height),
    .engine_idle (engine_idle),
    .map_tvalid  (map_tvalid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .map_tuser   (map_tuser),
    .map_done    (map_done)
  );

  assign busy = scale_start || scale_busy || map_pending || issuing || outstanding != 3'd0;

endmodule
