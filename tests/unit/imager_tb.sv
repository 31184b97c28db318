// Imager unit testbench
`timescale 1ns / 1ps

module imager_tb;

  parameter int LANES = 2;

  localparam int PASS = 16 * ((16 + LANES - 1) / LANES);
  localparam int CREDITS = 4;
  localparam int MAX_BINS = 32;
  localparam int MAX_WORDS = 8192;
  localparam int TIMEOUT = 2_000_000;
  localparam int ADDRESS_W = $clog2(PASS);
  // issue to lane memory: the phasor latency, and the broadcast register above two lanes
  localparam int READ_LATENCY = LANES > 2 ? 6 : 5;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              eig_done = 1'b0;
  logic [16*28-1:0]  eig_values = '0;
  bfe_pkg::bin_ctx_t eig_ctx;
  bfe_pkg::bin_ctx_t ctx_noise = '0;
  logic              vec_rd_en;
  logic [7:0]        vec_rd_addr;
  logic [63:0]       vec_rd_data;
  logic              eig_release;
  logic [16*32-1:0]  mic_pos;
  logic              map_tvalid;
  logic              map_tready = 1'b0;
  logic [31:0]       map_tdata;
  logic              map_tlast;
  logic [4:0]        map_tuser;
  logic              busy;
  logic              map_done;

  logic [116:0] ctx_mem [MAX_BINS];
  logic [27:0]  eig_mem [16*MAX_BINS];
  logic [63:0]  vec_mem [256*MAX_BINS];
  logic [37:0]  expect_mem [MAX_WORDS];
  logic [31:0]  mic_mem [16];
  logic [31:0]  count_mem [2];

  int bin_count;
  int word_count;
  int current_bin = 0;
  int received = 0;
  int errors = 0;
  int maps_done = 0;
  int stall_percent = 0;
  int reset_after = 0;
  int stall_left = 0;
  int burst = 40;
  int stalled_beats = 0;
  int lane_stalls = 0;
  int cycle = 0;
  int last_transfer = 0;
  int interval_min = 1 << 30;
  int interval_max = 0;
  int last_start = 0;
  int issue_min = 1 << 30;
  int issue_max = 0;
  logic map_first = 1'b1;
  int scale_begin = 0;
  int final_read = 0;
  int latency_max = 0;
  int steering_stalls = 0;
  int ready_since = 0;
  int margin_min = 1 << 30;
  int fills_checked = 0;
  logic ready_before = 1'b0;
  logic [PASS-1:0] written [LANES];
  logic [51:0] total_max = '0;
  string folder;

  logic [63:0] vec_stage;
  logic        held_valid = 1'b0;
  logic        reset_seen = 1'b0;
  logic [37:0] held_beat;

  logic [READ_LATENCY-1:0] read_issued = '0;
  logic [ADDRESS_W-1:0] read_issued_address [READ_LATENCY];
  int read_errors = 0;
  int held_errors = 0;
  int ctx_changes = 0;
  logic [116:0] map_config;
  logic [116:0] map_config_before;

  always #0.5 clk = !clk;

  imager #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .eig_done    (eig_done),
    .eig_values  (eig_values),
    .eig_ctx     (eig_ctx),
    .vec_rd_en   (vec_rd_en),
    .vec_rd_addr (vec_rd_addr),
    .vec_rd_data (vec_rd_data),
    .eig_release (eig_release),
    .mic_pos     (mic_pos),
    .map_tvalid  (map_tvalid),
    .map_tready  (map_tready),
    .map_tdata   (map_tdata),
    .map_tlast   (map_tlast),
    .map_tuser   (map_tuser),
    .busy        (busy),
    .map_done    (map_done)
  );

  // answer eigenvector reads two cycles later
  always @(posedge clk) begin
    vec_stage <= vec_rd_en ? vec_mem[256*current_bin + int'(vec_rd_addr)] : {16{4'hD}};
    vec_rd_data <= vec_stage;
    if (rst_n && vec_rd_en && !eig_done) begin
      $error("imager_tb: eigenvector read while eig_done is low");
      errors++;
    end
  end

  // Present the bin's context only while eig_done is high, and a new random one in every other
  // cycle. A map must run on the context that was in force at its start.
  assign eig_ctx = eig_done ? bfe_pkg::bin_ctx_t'(ctx_mem[current_bin]) : ctx_noise;

  always @(posedge clk) begin
    ctx_noise <= bfe_pkg::bin_ctx_t'({$urandom, $urandom, $urandom, $urandom});
    if (rst_n && !eig_done && dut.issuing) begin
      ctx_changes <= ctx_changes + 1;
    end
  end

  // check that the map configuration changes only as a map starts
  assign map_config = {dut.map_bin, dut.map_shift, dut.map_nu, dut.map_width, dut.map_height, dut.map_u0,
                       dut.map_v0, dut.map_du, dut.map_dv, dut.map_wavenumber, dut.map_exponent};

  always @(posedge clk) begin
    map_config_before <= map_config;
    if (rst_n && !dut.map_start && map_config !== map_config_before) begin
      if (held_errors == 0) begin
        $error("imager_tb: map configuration changed at cycle %0d with no map starting, from %030x to %030x",
               cycle, map_config_before, map_config);
      end
      held_errors++;
    end
  end

  // Follow each issued read to the lane memories. Every macro must read exactly then, at the
  // issued address, since a read enable held high leaves the map intact and only costs power.
  always @(posedge clk) begin
    read_issued <= rst_n ? {read_issued[READ_LATENCY-2:0], dut.issue_enable} : '0;
    read_issued_address[0] <= dut.issue_address;
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_issued_address[i] <= read_issued_address[i-1];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_read_check
    always @(posedge clk) begin
      if (rst_n && (dut.g_lane[l].u_lane.g_memory.u_memory.u_macro.ren_in !== read_issued[READ_LATENCY-1]
          || read_issued[READ_LATENCY-1] && dut.g_lane[l].u_lane.g_memory.u_memory.u_macro.raddr_in
             !== read_issued_address[READ_LATENCY-1])) begin
        if (read_errors == 0) begin
          $error("imager_tb: lane %0d memory has read enable %b address %0d at cycle %0d, where the imager issued %b address %0d",
                 l, dut.g_lane[l].u_lane.g_memory.u_memory.u_macro.ren_in,
                 dut.g_lane[l].u_lane.g_memory.u_memory.u_macro.raddr_in, cycle,
                 read_issued[READ_LATENCY-1], read_issued_address[READ_LATENCY-1]);
        end
        read_errors++;
      end
    end
  end

  // stall the stream in random bursts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
      map_tready <= 1'b0;
    end else if ($urandom_range(99) < stall_percent) begin
      stall_left <= $urandom_range(burst);
      map_tready <= 1'b0;
    end else begin
      map_tready <= 1'b1;
    end
  end

  // compare every transferred word with the model
  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n) begin
      received <= 0;
      maps_done <= 0;
      held_valid <= 1'b0;
      if (map_tvalid && reset_seen) begin
        $error("imager_tb: map_tvalid high in reset");
        errors++;
      end
    end else begin
      if (held_valid && (!map_tvalid || {map_tuser, map_tlast, map_tdata} != held_beat)) begin
        $error("imager_tb: stalled beat changed or dropped");
        errors++;
      end
      held_valid <= map_tvalid && !map_tready;
      if (map_tvalid && !map_tready) begin
        stalled_beats <= stalled_beats + 1;
      end
      held_beat <= {map_tuser, map_tlast, map_tdata};
      if (map_tvalid && map_tready) begin
        if (received >= word_count) begin
          $error("imager_tb: extra map word %08x", map_tdata);
          errors++;
        end else if ({map_tuser, map_tlast, map_tdata} != expect_mem[received]) begin
          $error("imager_tb: word %0d is user %02x last %0d data %08x, model has user %02x last %0d data %08x",
                 received, map_tuser, map_tlast, map_tdata, expect_mem[received][37:33],
                 expect_mem[received][32], expect_mem[received][31:0]);
          errors++;
        end
        if (stall_percent == 0 && !map_tuser[0]) begin
          interval_min <= (cycle - last_transfer < interval_min) ? cycle - last_transfer : interval_min;
          interval_max <= (cycle - last_transfer > interval_max) ? cycle - last_transfer : interval_max;
        end
        last_transfer <= cycle;
        received <= received + 1;
      end
      if (map_done) begin
        maps_done <= maps_done + 1;
        $display("imager_tb: map %0d done at cycle %0d, %0d words so far", maps_done, cycle, received);
      end
    end
  end

  // measure the pixel-bin period at the lanes
  always @(posedge clk) begin
    if (rst_n && dut.issuing && !dut.issue_enable && dut.next_ready && dut.outstanding == 3'd4) begin
      lane_stalls <= lane_stalls + 1;
    end
    if (dut.scale_start) begin
      scale_begin <= cycle;
    end
    if (dut.scale_done) begin
      $display("imager_tb: scaling took %0d cycles", cycle - scale_begin);
    end
    if (dut.read_enable && dut.read_address == 7'(16 * ((16 + LANES - 1) / LANES) - 1)) begin
      final_read <= cycle;
    end
    if (stall_percent == 0 && map_tvalid && map_tready && cycle - final_read > latency_max) begin
      latency_max <= cycle - final_read;
    end
    if (dut.map_start) begin
      map_first <= 1'b1;
    end else if (rst_n && dut.start_pixel) begin
      if (!map_first) begin
        issue_min <= (cycle - last_start < issue_min) ? cycle - last_start : issue_min;
        issue_max <= (cycle - last_start > issue_max) ? cycle - last_start : issue_max;
        margin_min <= (cycle - ready_since < margin_min) ? cycle - ready_since : margin_min;
      end
      map_first <= 1'b0;
      last_start <= cycle;
    end
  end

  // Count the cycles in which the lanes could take the next pixel of a map but steering has
  // not finished its phases. The first pixel of a map waits for its fill by design.
  always @(posedge clk) begin
    ready_before <= dut.next_ready;
    if (dut.next_ready && !ready_before) begin
      ready_since <= cycle;
    end
    if (rst_n && dut.issuing && !dut.all_started && !dut.map_start && !map_first && !dut.next_ready
        && dut.outstanding < 3'(CREDITS) && (!dut.issue_enable || int'(dut.issue_address) == PASS - 1)) begin
      if (steering_stalls == 0) begin
        $error("imager_tb: steering held the lanes at cycle %0d", cycle);
      end
      steering_stalls <= steering_stalls + 1;
    end
    if (rst_n && dut.u_map_out.total > total_max) begin
      total_max <= dut.u_map_out.total;
    end
  end

  // Check that scaling writes every word of every lane once between maps, and never while the
  // lanes read
  always @(posedge clk) begin
    if (!rst_n || dut.scale_start) begin
      for (int l = 0; l < LANES; l++) begin
        written[l] = '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (dut.write_enable[l]) begin
          if (int'(dut.write_address) >= PASS || written[l][dut.write_address]) begin
            $error("imager_tb: lane %0d word %0d written twice or outside the lane", l, dut.write_address);
            errors++;
          end else begin
            written[l][dut.write_address] = 1'b1;
          end
        end
      end
      if (|dut.write_enable && (dut.issuing || dut.read_pending)) begin
        $error("imager_tb: lane memory written at cycle %0d while the lanes read", cycle);
        errors++;
      end
      if (dut.scale_done) begin
        for (int l = 0; l < LANES; l++) begin
          if (!(&written[l])) begin
            $error("imager_tb: scaling left words of lane %0d unwritten: %0h", l, ~written[l]);
            errors++;
          end
        end
        fills_checked++;
      end
    end
  end

  // present one bin as the eigensolver does
  task automatic present(input int bin_index);
    current_bin = bin_index;
    for (int k = 0; k < 16; k++) begin
      eig_values[28*k +: 28] <= eig_mem[16*bin_index + k];
    end
    eig_done <= 1'b1;
    @(posedge clk);
    while (!eig_release) begin
      @(posedge clk);
    end
    eig_done <= 1'b0;
    eig_values <= {14{32'hA5C3_0F96}};
  endtask

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      folder = "build/imager";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("burst=%d", burst));
    $readmemh({folder, "/imager_count.hex"}, count_mem);
    $readmemh({folder, "/imager_ctx.hex"}, ctx_mem);
    $readmemh({folder, "/imager_eig.hex"}, eig_mem);
    $readmemh({folder, "/imager_vec.hex"}, vec_mem);
    $readmemh({folder, "/imager_expect.hex"}, expect_mem);
    $readmemh({folder, "/imager_mic.hex"}, mic_mem);
    bin_count = int'(count_mem[0]);
    word_count = int'(count_mem[1]);
    for (int i = 0; i < 16; i++) begin
      mic_pos[32*i +: 32] = mic_mem[i];
    end
    $display("imager_tb: LANES %0d, %0d bins, %0d words, stall %0d%%", LANES, bin_count, word_count, stall_percent);

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // reset in mid-map, then start again from the first bin
    if (reset_after > 0) begin
      present(0);
      while (received < reset_after) begin
        @(posedge clk);
      end
      $display("imager_tb: reset after %0d words at cycle %0d", received, cycle);
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
    end

    // present the bin_count with short gaps, so scaling meets a running map
    for (int b = 0; b < bin_count; b++) begin
      present(b);
      $display("imager_tb: bin %0d released at cycle %0d", b, cycle);
      repeat ($urandom_range(200)) @(posedge clk);
    end
  end

  // finish when every word has arrived
  initial begin
    wait (rst_n);
    while (cycle < TIMEOUT && !(received == word_count && maps_done >= bin_count && !busy)) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);
    if (cycle >= TIMEOUT) begin
      $error("imager_tb: timeout with %0d of %0d word_count", received, word_count);
      errors++;
    end
    if (maps_done != bin_count) begin
      $error("imager_tb: %0d map_done pulses for %0d maps", maps_done, bin_count);
      errors++;
    end
    if (stall_percent == 0) begin
      $display("imager_tb: pixel-bin cycles %0d to %0d between pixel starts, %0d to %0d between words of a map",
               issue_min, issue_max, interval_min, interval_max);
      $display("imager_tb: at most %0d cycles from the last read of a pixel to its word", latency_max);
      $display("imager_tb: steering had each pixel's phases at least %0d cycles ahead", margin_min);
      if (issue_min != PASS || issue_max != PASS || lane_stalls != 0) begin
        $error("imager_tb: pixel-bin is %0d to %0d cycles, with %0d cycles held, where %0d are due",
               issue_min, issue_max, lane_stalls, PASS);
        errors++;
      end
    end
    if (read_errors != 0) begin
      $error("imager_tb: %0d lane memory cycles with a read enable or address the imager did not issue", read_errors);
      errors++;
    end
    if (held_errors != 0) begin
      $error("imager_tb: map configuration changed in %0d cycles with no map starting", held_errors);
      errors++;
    end
    if (steering_stalls != 0) begin
      $error("imager_tb: steering held the lanes for %0d cycles", steering_stalls);
      errors++;
    end
    $display("imager_tb: scaling filled all %0d lanes with %0d words each, %0d times; largest lane total %0d bits",
             LANES, PASS, fills_checked, $clog2(total_max + 1));
    $display("imager_tb: bin context redrawn in %0d cycles of running maps", ctx_changes);
    $display("imager_tb: %0d cycles with a beat stalled, %0d cycles with the lanes held by back-pressure",
             stalled_beats, lane_stalls);
    if (errors == 0) begin
      $display("imager_tb: PASS, %0d words match the model", received);
      $finish;
    end else begin
      $fatal(1, "imager_tb: FAIL, %0d errors", errors);
    end
  end

endmodule
