// Front end unit testbench
`timescale 1ns / 1ps
module front_end_tb;
  import bfe_pkg::*;

  localparam int WATCHDOG_CYCLES = 4000000;
  localparam logic signed [17:0] FULL_NEGATIVE = -18'sd131072;
  localparam logic signed [17:0] FULL_POSITIVE = 18'sd131071;

  localparam int EIG_OFF = 0;
  localparam int EIG_AUTO = 1;
  localparam int EIG_ALWAYS = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         spec_valid = 1'b0;
  logic         spec_ready;
  logic [35:0]  spec_data = '0;
  logic [3:0]   spec_bin = '0;
  logic [9:0]   cfg_snapshots = 10'd1;
  logic         cfg_hold = 1'b0;
  logic         harv_start;
  logic [3:0]   harv_bin;
  logic         harv_valid;
  logic         harv_pass;
  logic [6:0]   harv_index;
  logic [127:0] harv_word;
  logic         harv_ready = 1'b0;
  logic         harv_end;
  logic         eig_idle = 1'b0;
  logic         busy;
  logic         evt_tag15;
  logic         evt_short_burst;
  logic         evt_snap_cap;
  logic         clear_drops = 1'b0;
  logic [15:0]  drop_words;
  logic [15:0]  drop_snapshots;

  front_end dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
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
    .busy            (busy),
    .evt_tag15       (evt_tag15),
    .evt_short_burst (evt_short_burst),
    .evt_snap_cap    (evt_snap_cap),
    .clear_drops     (clear_drops),
    .drop_words      (drop_words),
    .drop_snapshots  (drop_snapshots)
  );

  // clock
  // The bench drives its inputs just after the rising edge and samples in mid-cycle, so that no
  // simulator's order of events at the edge can change a run.
  always #0.5 clk = ~clk;

  // run settings
  string       test_name;
  int          seed;
  int          errors = 0;
  longint      cycle = 0;
  logic [31:0] test_random;
  logic [31:0] eig_random;
  int          eig_mode = EIG_OFF;
  int          ready_percent = 100;
  int          solve_min = 20;
  int          solve_max = 200;

  // step a 32-bit xorshift generator
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // draw from the test's generator
  function automatic int unsigned draw(input int unsigned range);
    test_random = xorshift(test_random);
    return test_random % range;
  endfunction

  task automatic bench_error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog expired in test %s", test_name);
      $display("BENCH FAIL");
      $fatal(1, "watchdog");
    end
  end

  // eigensolver stand-in, sampled mid-cycle and driven just after the clock edge
  int solve_left = 0;
  logic solving = 1'b0;
  logic next_idle;
  logic next_ready;
  always @(negedge clk) begin
    eig_random = xorshift(eig_random);
    next_ready = (eig_random[31:8] % 100) < ready_percent;
    if (!rst_n) begin
      solving = 1'b0;
      solve_left = 0;
    end
    else if (harv_start) begin
      solving = 1'b1;
    end
    else if (harv_end) begin
      solving = 1'b0;
      solve_left = solve_min + int'(eig_random[7:0]) % (solve_max - solve_min + 1);
    end
    else if (solve_left > 0) begin
      solve_left = solve_left - 1;
    end
    case (eig_mode)
      EIG_ALWAYS: next_idle = 1'b1;
      EIG_AUTO: next_idle = rst_n && !solving && !harv_start && (solve_left == 0);
      default: next_idle = 1'b0;
    endcase
    @(posedge clk);
    #0.1;
    eig_idle = next_idle;
    harv_ready = next_ready;
  end

  // monitor state
  logic         in_reset = 1'b1;
  logic         harvesting = 1'b0;
  logic         end_due = 1'b0;
  int           expect_pass = 0;
  int           expect_index = 0;
  logic [127:0] pass0_words [WORDS_PER_BIN];
  logic         held_valid = 1'b0;
  logic [127:0] held_word;
  logic [7:0]   held_position;
  logic         previous_idle = 1'b0;
  logic         previous_hold = 1'b0;
  logic [9:0]   logged_snapshots = 10'd0;
  logic         harvested_since_reset = 1'b0;
  int           tag15_pulses = 0;
  int           short_pulses = 0;
  int           cap_pulses = 0;
  int           harvest_count = 0;
  int           snapshot_count = 0;
  int           busy_outside = 0;
  longint       harvest_start_cycle = 0;
  longint       first_valid_cycle = -1;
  logic         harvest_unstalled = 1'b1;

  // stream gap and latency records
  int           gap_after_snapshot [16];
  int           gap_after_harvest [16];
  longint       last_issue_cycle = -1000;
  logic         last_stream_harvest = 1'b0;
  longint       last_snapshot_start = -1000;
  int           snapshot_period_min = 1000000;
  longint       bank_read_cycle [4][256];
  int           latency_min = 1000;
  int           latency_max = 0;
  int           late_write_issues = 0;

  initial begin
    for (int gap = 0; gap < 16; gap++) begin
      gap_after_snapshot[gap] = 0;
      gap_after_harvest[gap] = 0;
    end
  end

  // log and check the ports in mid-cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        $display("R");
      end
      in_reset = 1'b1;
      harvesting = 1'b0;
      end_due = 1'b0;
      held_valid = 1'b0;
      harvested_since_reset = 1'b0;
      tag15_pulses = 0;
      short_pulses = 0;
      cap_pulses = 0;
      busy_outside = 0;
      if (spec_ready !== 1'b0) begin
        bench_error("spec_ready high during reset");
      end
    end
    else begin
      // check the first cycle after reset
      if (in_reset) begin
        if (harv_valid !== 1'b0 || harv_start !== 1'b0 || harv_end !== 1'b0 || busy !== 1'b0) begin
          bench_error("harvest outputs active after reset");
        end
        if (drop_words !== 16'd0 || drop_snapshots !== 16'd0) begin
          bench_error("drop counters not cleared by reset");
        end
        if (spec_ready !== 1'b0) begin
          bench_error("spec_ready high in the first cycle after reset");
        end
      end
      in_reset = 1'b0;

      // check that control outputs are known
      if ($isunknown({spec_ready, harv_start, harv_bin, harv_valid, harv_pass, harv_index, harv_end, busy,
                      evt_tag15, evt_short_burst, evt_snap_cap, drop_words, drop_snapshots})) begin
        bench_error("control output unknown");
      end
      if (!harvested_since_reset && !harv_start && harv_bin !== 4'(NUM_BINS - 1)) begin
        bench_error("harv_bin differs from its reset value");
      end

      // log configuration
      if (cfg_snapshots != logged_snapshots) begin
        $display("C %0d", cfg_snapshots);
        logged_snapshots = cfg_snapshots;
      end

      // log snapshots taken by the accumulator
      if (dut.snap_release) begin
        $display("T %0d", dut.snap_bin);
        snapshot_count++;
      end

      // log a clear of the drop counters at the next edge
      // It follows a snapshot dropped at that edge, which it clears, and comes before a word taken there, which
      // counts one edge later.
      if (clear_drops) begin
        $display("X");
      end

      // check the harvest start
      if (harv_start) begin
        if (harvesting) begin
          bench_error("harvest started inside a harvest");
        end
        if (!previous_idle || previous_hold) begin
          bench_error("harvest started without eig_idle or with cfg_hold");
        end
        if (busy !== 1'b1) begin
          bench_error("busy low at harvest start");
        end
        $display("H %0d", harv_bin);
        harvest_start_cycle = cycle;
        first_valid_cycle = -1;
        harvest_unstalled = 1'b1;
        harvesting = 1'b1;
        harvested_since_reset = 1'b1;
        expect_pass = 0;
        expect_index = 0;
        harvest_count++;
      end

      // check busy through a harvest and count it elsewhere
      if (harvesting && !harv_end) begin
        if (busy !== 1'b1) begin
          bench_error("busy low during a harvest");
        end
      end
      else begin
        busy_outside += int'(busy);
      end

      // check a held word
      if (held_valid) begin
        if (!harv_valid || harv_word !== held_word || {harv_pass, harv_index} !== held_position) begin
          bench_error("harvest word changed while not accepted");
        end
      end
      held_valid = harv_valid && !harv_ready;
      held_word = harv_word;
      held_position = {harv_pass, harv_index};

      // check the harvest's timing
      if (harv_valid && harvesting && first_valid_cycle < 0) begin
        first_valid_cycle = cycle;
        if (cycle != harvest_start_cycle + 3) begin
          bench_error($sformatf("first harvest word %0d cycles after harv_start", cycle - harvest_start_cycle));
        end
      end
      if (harv_valid && !harv_ready) begin
        harvest_unstalled = 1'b0;
      end
      if (harv_valid && harv_ready && harvest_unstalled && expect_pass == 1 && expect_index == WORDS_PER_BIN - 1 &&
          cycle - first_valid_cycle + 1 != 2 * WORDS_PER_BIN) begin
        bench_error($sformatf("harvest without back-pressure took %0d cycles", cycle - first_valid_cycle + 1));
      end

      // check and log accepted harvest words
      if (harv_valid && !harvesting) begin
        bench_error("harv_valid outside a harvest");
      end
      if (harv_end !== end_due) begin
        bench_error("harv_end not in the cycle after the last word");
      end
      end_due = 1'b0;
      if (harv_end) begin
        $display("E");
        harvesting = 1'b0;
      end
      if (harv_valid && harv_ready && harvesting) begin
        if (int'(harv_pass) != expect_pass || int'(harv_index) != expect_index) begin
          bench_error($sformatf("harvest word %0d/%0d where %0d/%0d was due", harv_pass, harv_index,
                                expect_pass, expect_index));
        end
        if (expect_pass == 0) begin
          pass0_words[expect_index] = harv_word;
        end
        else if (pass0_words[expect_index] !== harv_word) begin
          bench_error($sformatf("pass 1 word %0d differs from pass 0", expect_index));
        end
        $display("D %0d %0d %032h", harv_pass, harv_index, harv_word);
        if (expect_index == WORDS_PER_BIN - 1) begin
          end_due = expect_pass == 1;
          expect_index = 0;
          expect_pass++;
        end
        else begin
          expect_index++;
        end
      end

      // log accepted input words
      if (spec_valid && spec_ready) begin
        $display("W %0d %09h", spec_bin, spec_data);
      end

      // count events
      tag15_pulses += int'(evt_tag15);
      short_pulses += int'(evt_short_burst);
      cap_pulses += int'(evt_snap_cap);
    end
    previous_idle = eig_idle;
    previous_hold = cfg_hold;
  end

  // record stream gaps, the snapshot period and the read-to-write latency
  always @(negedge clk) begin
    if (!rst_n) begin
      last_issue_cycle = -1000;
      last_snapshot_start = -1000;
    end
    else begin
      if (dut.u_accumulator.issue && dut.u_accumulator.read_word == 7'd0 &&
          !(dut.u_accumulator.harvest_issue && dut.u_accumulator.read_pass)) begin
        longint gap;
        gap = cycle - last_issue_cycle - 1;
        if (dut.u_accumulator.accumulate_issue && gap < 16) begin
          if (last_stream_harvest) begin
            gap_after_harvest[gap]++;
          end
          else begin
            gap_after_snapshot[gap]++;
          end
        end
        if (dut.u_accumulator.accumulate_issue) begin
          if (!last_stream_harvest && cycle - last_snapshot_start < snapshot_period_min) begin
            snapshot_period_min = int'(cycle - last_snapshot_start);
          end
          last_snapshot_start = cycle;
        end
        last_stream_harvest = dut.u_accumulator.harvest_issue;
      end
      if (dut.u_accumulator.issue) begin
        last_issue_cycle = cycle;
      end

      // check reads of the offered buffer while its last word is still being written
      if (dut.u_accumulator.accumulate_issue && dut.u_spec_input.write_pending &&
          dut.u_spec_input.write_fill == dut.u_spec_input.head) begin
        logic [3:0] pending;
        pending = dut.u_spec_input.write_position;
        late_write_issues++;
        if (pending == dut.u_accumulator.row0 || pending == dut.u_accumulator.column0 ||
            pending == dut.u_accumulator.row1 || pending == dut.u_accumulator.column1) begin
          bench_error($sformatf("microphone %0d read before its buffer write", pending));
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        logic [7:0] address;
        address = dut.u_accumulator.bank_address[bank];
        if (dut.u_accumulator.bank_enable[bank] && !dut.u_accumulator.bank_write[bank]) begin
          bank_read_cycle[bank][address] = cycle;
        end
        if (dut.u_accumulator.bank_enable[bank] && dut.u_accumulator.bank_write[bank]) begin
          int latency;
          latency = int'(cycle - bank_read_cycle[bank][address]);
          latency_min = latency < latency_min ? latency : latency_min;
          latency_max = latency > latency_max ? latency : latency_max;
        end
      end
    end
  end

  // check each read address against the bank map, 17 * bin + word / 4
  always @(negedge clk) begin
    if (rst_n && dut.u_accumulator.issue) begin
      int expected;
      expected = 17 * int'(dut.u_accumulator.stream_bin) + int'(dut.u_accumulator.read_word[6:2]);
      if (int'(dut.u_accumulator.read_address) != expected) begin
        bench_error($sformatf("read of bin %0d word %0d at address %0d, the bank map gives %0d",
                              dut.u_accumulator.stream_bin, dut.u_accumulator.read_word,
                              dut.u_accumulator.read_address, expected));
      end
    end
  end

  // drop counter clears at chosen edges, each numbered by the value that cycle takes at it
  longint       clear_edges [$];
  longint       trace_base = -1;
  logic [15:0]  trace_words [128];
  logic [15:0]  trace_snapshots [128];
  logic         trace_cap [128];

  always @(posedge clk) begin
    #0.1;
    clear_drops = 1'b0;
    foreach (clear_edges[index]) begin
      if (clear_edges[index] == cycle + 1) begin
        clear_drops = 1'b1;
      end
    end
  end

  // record the counters after each edge of a window
  always @(negedge clk) begin
    if (trace_base >= 0 && cycle >= trace_base && cycle < trace_base + 128) begin
      trace_words[cycle - trace_base] = drop_words;
      trace_snapshots[cycle - trace_base] = drop_snapshots;
      trace_cap[cycle - trace_base] = evt_snap_cap;
    end
  end

  // draw one sample, full scale one time in eight for each part
  function automatic logic [35:0] random_sample();
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    real_part = 18'(draw(1 << 18));
    imag_part = 18'(draw(1 << 18));
    if (draw(8) == 0) begin
      real_part = draw(2) == 0 ? FULL_NEGATIVE : FULL_POSITIVE;
    end
    if (draw(8) == 0) begin
      imag_part = draw(2) == 0 ? FULL_NEGATIVE : FULL_POSITIVE;
    end
    return {real_part, imag_part};
  endfunction

  // move to just after the next clock edge, where the bench drives its inputs
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // send one word after some idle cycles
  task automatic send_word(input logic [3:0] bin, input logic [35:0] data, input int idle);
    logic accepted;
    spec_valid = 1'b0;
    repeat (idle) step();
    spec_valid = 1'b1;
    spec_bin = bin;
    spec_data = data;
    accepted = 1'b0;
    while (!accepted) begin
      @(negedge clk);
      accepted = spec_ready;
      step();
    end
    spec_valid = 1'b0;
  endtask

  // send a whole snapshot
  task automatic send_snapshot(input logic [3:0] bin, input int idle, input int word_gap_percent);
    for (int mic = 0; mic < NUM_MICS; mic++) begin
      int word_idle;
      logic [35:0] sample;
      word_idle = mic == 0 ? idle : 0;
      if (mic != 0 && draw(100) < word_gap_percent) begin
        word_idle = 1 + draw(3);
      end
      sample = random_sample();
      send_word(bin, sample, word_idle);
    end
  endtask

  // wait for the front end to fall quiet
  task automatic wait_quiet(input int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      if (busy || dut.snap_valid || harvesting || eig_idle && dut.u_accumulator.found) begin
        quiet = 0;
      end
      else begin
        quiet++;
      end
      step();
    end
  endtask

  // change the threshold while no harvest can start
  task automatic set_snapshots(input int value);
    logic hold;
    hold = cfg_hold;
    cfg_hold = 1'b1;
    repeat (2) step();
    while (harvesting) begin
      step();
    end
    cfg_snapshots = 10'(value);
    repeat (4) step();
    cfg_hold = hold;
  endtask

  // reset the core for some cycles
  task automatic core_reset(input int length);
    rst_n = 1'b0;
    repeat (length) step();
    rst_n = 1'b1;
  endtask

  // wait until pass 1 of a harvest offers a word past an index
  task automatic wait_pass1_word(input int index);
    logic seen;
    seen = 1'b0;
    while (!seen) begin
      @(negedge clk);
      seen = harv_valid && harv_pass && int'(harv_index) > index;
      step();
    end
  endtask

  // send snapshots to random bins
  task automatic send_random_snapshots(input int number, input int idle_min, input int idle_spread,
                                       input int word_gap_percent);
    for (int snapshot = 0; snapshot < number; snapshot++) begin
      logic [3:0] bin;
      int idle;
      bin = 4'(draw(NUM_BINS));
      idle = idle_min + draw(idle_spread);
      send_snapshot(bin, idle, word_gap_percent);
    end
  endtask

  // check that a harvest starts within a number of cycles
  task automatic wait_harvest_start(input int limit);
    int waited;
    logic seen;
    waited = 0;
    seen = 1'b0;
    while (!seen) begin
      @(negedge clk);
      seen = harv_start;
      waited++;
      step();
    end
    if (waited > limit) begin
      bench_error($sformatf("harvest started %0d cycles after it was possible, %0d allowed", waited, limit));
    end
  endtask

  // random snapshots with idle times around the accumulator's period
  task automatic run_stream();
    // measure the period with the input always ahead
    set_snapshots(1023);
    eig_mode = EIG_OFF;
    send_random_snapshots(40, 0, 1, 0);
    wait_quiet(20);

    // fill both buffers at one word a cycle
    begin
      longint start;
      start = cycle;
      send_snapshot(4'd1, 0, 0);
      send_snapshot(4'd2, 0, 0);
      if (cycle - start != 2 * NUM_MICS) begin
        bench_error($sformatf("two snapshots into empty buffers took %0d cycles", cycle - start));
      end
    end
    wait_quiet(20);
    set_snapshots(1);
    eig_mode = EIG_AUTO;
    wait_quiet(50);

    // cover gaps of 0 to 7 cycles between snapshots
    set_snapshots(SNAP_CAP);
    eig_mode = EIG_OFF;
    send_random_snapshots(300, 50, 14, 5);

    // harvest between snapshots
    set_snapshots(4);
    eig_mode = EIG_AUTO;
    ready_percent = 60;
    solve_min = 30;
    solve_max = 250;
    send_random_snapshots(400, 50, 30, 5);
  endtask

  // cut bursts and tag 15
  task automatic run_framing();
    set_snapshots(1);
    eig_mode = EIG_AUTO;
    ready_percent = 80;
    solve_min = 10;
    solve_max = 100;
    for (int burst = 0; burst < 500; burst++) begin
      logic [3:0] bin;
      int kind;
      int length;
      bin = 4'(draw(NUM_BINS));
      kind = draw(100);
      length = kind < 55 ? NUM_MICS : 1 + draw(NUM_MICS - 1);
      for (int mic = 0; mic < length; mic++) begin
        logic [35:0] sample;
        int idle;
        sample = random_sample();
        idle = draw(4) == 0 ? draw(4) : 0;
        send_word(bin, sample, idle);
      end
      // cut by tag 15 or a run of tag 15
      if (kind >= 55 && kind < 75 || kind >= 95) begin
        int run;
        run = 1 + (draw(3) == 0 ? draw(5) : 0);
        for (int word = 0; word < run; word++) begin
          logic [35:0] sample;
          int idle;
          sample = random_sample();
          idle = draw(3);
          send_word(4'(NUM_BINS), sample, idle);
        end
      end
    end
    wait_quiet(50);

    // saturate the dropped-word counter
    for (int word = 0; word < 66000; word++) begin
      send_word(4'(NUM_BINS), 36'(word), 0);
    end
    send_snapshot(4'd3, 2, 0);
  endtask

  // fill one bin to the cap with full-scale samples
  task automatic run_cap();
    set_snapshots(SNAP_CAP);
    eig_mode = EIG_OFF;
    ready_percent = 70;
    for (int snapshot = 0; snapshot < SNAP_CAP + 7; snapshot++) begin
      logic [35:0] sample;
      sample = {FULL_NEGATIVE, FULL_NEGATIVE};
      if (snapshot % 2 == 1) begin
        sample = {FULL_POSITIVE, FULL_NEGATIVE};
      end
      for (int mic = 0; mic < NUM_MICS; mic++) begin
        send_word(4'd5, mic % 3 == 0 ? sample : {FULL_NEGATIVE, FULL_POSITIVE}, 0);
      end
      if (snapshot % 50 == 0) begin
        send_snapshot(4'd6, 0, 0);
      end
    end
    wait_quiet(20);

    // harvest the full bin, then the other one
    eig_mode = EIG_AUTO;
    wait_quiet(50);
    set_snapshots(1);
    wait_quiet(50);

    // restart the full bin after its harvest
    eig_mode = EIG_OFF;
    send_snapshot(4'd5, 0, 0);
    send_snapshot(4'd5, 0, 0);
    wait_quiet(20);
    eig_mode = EIG_AUTO;
  endtask

  // saturate the dropped-snapshot counter
  task automatic run_saturate();
    set_snapshots(SNAP_CAP);
    eig_mode = EIG_OFF;
    for (int snapshot = 0; snapshot < SNAP_CAP + 65540; snapshot++) begin
      send_snapshot(4'd1, 0, 0);
    end
    wait_quiet(20);
  endtask

  // core resets in mid-burst, mid-snapshot and mid-harvest
  task automatic run_reset();
    set_snapshots(2);
    eig_mode = EIG_OFF;
    send_snapshot(4'd3, 0, 0);
    send_snapshot(4'd3, 0, 0);
    send_snapshot(4'd2, 0, 0);
    wait_quiet(20);

    // reset after word 6 of bin 3, with a word waiting
    for (int mic = 0; mic < 7; mic++) begin
      send_word(4'd3, random_sample(), 0);
    end
    spec_valid = 1'b1;
    spec_bin = 4'd3;
    spec_data = random_sample();
    core_reset(3);
    // offer word 0 in the first cycle after the reset
    send_word(4'd3, random_sample(), 0);
    for (int mic = 1; mic < NUM_MICS; mic++) begin
      send_word(4'd3, random_sample(), 0);
    end
    send_snapshot(4'd3, 0, 0);
    eig_mode = EIG_AUTO;
    wait_quiet(50);

    // reset while a snapshot is accumulated
    eig_mode = EIG_OFF;
    send_snapshot(4'd7, 0, 0);
    send_snapshot(4'd7, 0, 0);
    send_snapshot(4'd8, 0, 0);
    repeat (30) step();
    core_reset(1);
    send_snapshot(4'd7, 0, 0);
    send_snapshot(4'd8, 0, 0);
    send_snapshot(4'd7, 0, 0);
    eig_mode = EIG_AUTO;
    wait_quiet(50);

    // reset in pass 1 of a harvest, under back-pressure
    ready_percent = 30;
    eig_mode = EIG_OFF;
    send_snapshot(4'd11, 0, 0);
    send_snapshot(4'd11, 0, 0);
    send_snapshot(4'd12, 0, 0);
    eig_mode = EIG_AUTO;
    wait_pass1_word(20);
    core_reset(2);
    ready_percent = 100;
    send_snapshot(4'd12, 0, 0);
    send_snapshot(4'd12, 0, 0);
    wait_quiet(50);

    // random traffic with short resets
    set_snapshots(1);
    ready_percent = 50;
    for (int round = 0; round < 6; round++) begin
      send_random_snapshots(10, 0, 40, 10);
      repeat (draw(100)) step();
      core_reset(1 + draw(3));
    end
  endtask

  // hold, an eigensolver that stays idle, and the cyclic order
  task automatic run_hold();
    eig_mode = EIG_ALWAYS;
    set_snapshots(1);
    ready_percent = 90;
    for (int snapshot = 0; snapshot < 30; snapshot++) begin
      send_snapshot(4'd9, 60 + draw(100), 0);
    end
    wait_quiet(50);

    // queue several bins under hold
    cfg_hold = 1'b1;
    send_snapshot(4'd3, 0, 0);
    send_snapshot(4'd7, 0, 0);
    send_snapshot(4'd12, 0, 0);
    send_snapshot(4'd0, 0, 0);
    send_snapshot(4'd7, 0, 0);
    send_snapshot(4'd9, 0, 0);
    repeat (400) step();
    if (harvesting) begin
      bench_error("harvest under hold");
    end
    cfg_hold = 1'b0;
    wait_quiet(50);

    // take a ready bin ahead of waiting snapshots
    eig_mode = EIG_OFF;
    send_snapshot(4'd2, 0, 0);
    for (int snapshot = 0; snapshot < 3; snapshot++) begin
      send_snapshot(4'd5, 0, 0);
    end
    eig_mode = EIG_AUTO;
    wait_harvest_start(WORDS_PER_BIN + 3);
    wait_quiet(50);

    // toggle hold under random traffic
    set_snapshots(3);
    ready_percent = 70;
    for (int snapshot = 0; snapshot < 300; snapshot++) begin
      logic [3:0] bin;
      int idle;
      bin = 4'(draw(4) * 4);
      idle = draw(30);
      send_snapshot(bin, idle, 5);
      if (draw(10) == 0) begin
        cfg_hold = !cfg_hold;
      end
    end
    cfg_hold = 1'b0;
  endtask

  // write an edge offset with its sign
  function automatic string signed_text(input longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // offer one word so that it is taken at a planned edge ahead
  task automatic word_at(input longint edge_number, input logic [3:0] bin, input logic [35:0] data);
    while (cycle < edge_number - 1) begin
      step();
    end
    spec_valid = 1'b1;
    spec_bin = bin;
    spec_data = data;
    @(negedge clk);
    if (!spec_ready) begin
      bench_error($sformatf("spec_ready low for the word planned at edge %0d", edge_number));
    end
    step();
    spec_valid = 1'b0;
  endtask

  // offer a snapshot with its words taken at 16 consecutive edges
  task automatic snapshot_at(input longint first_edge, input logic [3:0] bin);
    for (int mic = 0; mic < NUM_MICS; mic++) begin
      word_at(first_edge + mic, bin, random_sample());
    end
  endtask

  // compare one counter after the edges of a meeting with its expected values
  // The counter takes added at count_edge and returns to 0 at clear_edge, which wins when the two meet.
  task automatic check_meeting(input string what, input int which, input longint first_edge, input longint last_edge,
                               input logic [15:0] start_value, input int added, input longint count_edge,
                               input longint clear_edge);
    logic [15:0] expected;
    logic [15:0] seen;
    string counter;
    string shown;
    string verdict;
    int wrong;
    counter = "drop_words";
    if (which != 0) begin
      counter = "drop_snapshots";
    end
    expected = start_value;
    shown = "";
    wrong = 0;
    for (longint edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
      if (edge_number == clear_edge) begin
        expected = 16'd0;
      end else if (edge_number == count_edge) begin
        expected = 32'(expected) + added > 32'hFFFF ? 16'hFFFF : expected + 16'(added);
      end
      seen = which == 0 ? trace_words[edge_number - trace_base] : trace_snapshots[edge_number - trace_base];
      shown = {shown, $sformatf(" %0d", seen)};
      if (seen !== expected) begin
        wrong++;
        bench_error($sformatf("%s: %s reads %0d after edge %s of the count, expected %0d", what, counter, seen,
                              signed_text(edge_number - count_edge), expected));
      end
    end
    verdict = "as specified";
    if (wrong != 0) begin
      verdict = "WRONG";
    end
    $display("CLEAR %s: %s after edges %s to %s of the count:%s, %s", what, counter, signed_text(first_edge - count_edge),
             signed_text(last_edge - count_edge), shown, verdict);
  endtask

  // Meet a clear with the words that a word tagged 15 (burst_words 0) or the cut of a burst of bin 9 drops.
  // They count at the edge after the word that drops them, and the clear comes offset edges from there.
  task automatic meet_word_drop(input int burst_words, input int offset);
    longint transfer;
    longint count_edge;
    logic [15:0] start_value;
    string what;
    send_word(4'(NUM_BINS), random_sample(), 0);
    send_word(4'(NUM_BINS), random_sample(), 0);
    for (int word = 0; word < burst_words; word++) begin
      send_word(4'd9, random_sample(), 0);
    end
    repeat (3) step();
    start_value = drop_words;
    transfer = cycle + 4;
    count_edge = transfer + 1;
    clear_edges.push_back(count_edge + offset);
    trace_base = transfer - 2;
    word_at(transfer, burst_words == 0 ? 4'(NUM_BINS) : 4'd10, random_sample());
    repeat (6) step();
    what = $sformatf("tag-15 word, clear at %s", signed_text(offset));
    if (burst_words != 0) begin
      what = $sformatf("burst of %0d cut short, clear at %s", burst_words, signed_text(offset));
    end
    check_meeting(what, 0, count_edge - 2, count_edge + 3, start_value, burst_words == 0 ? 1 : burst_words, count_edge,
                  count_edge + offset);
    clear_edges.delete();
    trace_base = -1;

    // complete the burst that the word of bin 10 opened
    if (burst_words != 0) begin
      for (int mic = 1; mic < NUM_MICS; mic++) begin
        send_word(4'd10, random_sample(), 0);
      end
    end
    wait_quiet(20);
  endtask

  // Send a snapshot of bin 5, which is at the cap, alone or behind a snapshot of bin 7 that the accumulator
  // adds first. With delay below 0 it measures the edge of the drop from the port, where evt_snap_cap rises,
  // and returns it as edges after the last word. Otherwise it meets a clear offset edges from that drop.
  task automatic meet_snapshot_drop(input bit behind, input int offset, inout int delay);
    longint first;
    longint last;
    longint drop_edge;
    logic [15:0] start_value;
    string what;
    if (delay >= 0) begin
      send_snapshot(4'd5, 0, 0);
      send_snapshot(4'd5, 0, 0);
    end
    wait_quiet(20);
    repeat (2) step();
    start_value = drop_snapshots;
    first = cycle + 3;
    last = first + (behind ? 31 : 15);
    if (delay >= 0) begin
      drop_edge = last + delay;
      clear_edges.push_back(drop_edge + offset);
      trace_base = drop_edge - 8;
    end else begin
      trace_base = last;
    end
    if (behind) begin
      snapshot_at(first, 4'd7);
    end
    snapshot_at(first + (behind ? 16 : 0), 4'd5);
    while (cycle < trace_base + 127) begin
      step();
    end
    what = "snapshot dropped";
    if (behind) begin
      what = "snapshot dropped behind another";
    end

    // find the drop from evt_snap_cap
    if (delay < 0) begin
      for (int index = 1; index < 128 && delay < 0; index++) begin
        if (trace_cap[index] && !trace_cap[index - 1]) begin
          delay = index;
        end
      end
      if (delay < 0) begin
        bench_error("no snapshot dropped at the cap");
      end else if (trace_snapshots[delay] !== trace_snapshots[delay - 1] + 16'd1) begin
        bench_error("drop_snapshots did not count at the edge at which evt_snap_cap rose");
      end
      $display("CLEAR %s at edge +%0d after its last word", what, delay);
    end else begin
      if (!trace_cap[drop_edge - trace_base] || trace_cap[drop_edge - 1 - trace_base]) begin
        bench_error($sformatf("evt_snap_cap did not rise %0d edges after the last word", delay));
      end
      check_meeting($sformatf("%s, clear at %s", what, signed_text(offset)), 1, drop_edge - 3, drop_edge + 3,
                    start_value, 1, drop_edge, drop_edge + offset);
    end
    clear_edges.delete();
    trace_base = -1;
  endtask

  // clears of the drop counters against drops at the same edge and one edge either side
  task automatic run_clear();
    int delay;
    int behind_delay;
    set_snapshots(SNAP_CAP);
    eig_mode = EIG_OFF;

    // dropped words
    for (int offset = -1; offset <= 1; offset++) begin
      meet_word_drop(0, offset);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      meet_word_drop(5, offset);
    end

    // fill bin 5 to the cap, find the edges of its drops, alone and behind a snapshot that is added
    for (int snapshot = 0; snapshot < SNAP_CAP; snapshot++) begin
      send_snapshot(4'd5, 0, 0);
    end
    delay = -1;
    meet_snapshot_drop(1'b0, 0, delay);
    behind_delay = -1;
    meet_snapshot_drop(1'b1, 0, behind_delay);

    // dropped snapshots
    for (int offset = -1; offset <= 1; offset++) begin
      meet_snapshot_drop(1'b0, offset, delay);
    end
    for (int offset = -1; offset <= 1; offset++) begin
      meet_snapshot_drop(1'b1, offset, behind_delay);
    end
    wait_quiet(20);
  endtask
  // run the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    test_random = 32'h9e3779b9 ^ 32'(seed);
    eig_random = 32'h85ebca6b ^ 32'(seed * 7);
    $display("TEST %s %0d", test_name, seed);
    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();

    case (test_name)
      "stream": run_stream();
      "framing": run_framing();
      "cap": run_cap();
      "saturate": run_saturate();
      "reset": run_reset();
      "hold": run_hold();
      "clear": run_clear();
      default: bench_error({"unknown test ", test_name});
    endcase

    // drain every ready bin
    eig_mode = EIG_AUTO;
    cfg_hold = 1'b0;
    ready_percent = 100;
    wait_quiet(400);
    $display("COUNTERS %0d %0d %0d %0d %0d", drop_words, drop_snapshots, tag15_pulses, short_pulses, cap_pulses);
    $display("BUSY %0d", busy_outside);
    for (int gap = 0; gap < 16; gap++) begin
      if (gap_after_snapshot[gap] != 0 || gap_after_harvest[gap] != 0) begin
        $display("GAP %0d %0d %0d", gap, gap_after_snapshot[gap], gap_after_harvest[gap]);
      end
    end
    $display("FIGURE snapshot_cycles %0d", snapshot_period_min);
    $display("FIGURE read_write_latency %0d %0d", latency_min, latency_max);
    $display("FIGURE harvests %0d", harvest_count);
    $display("FIGURE late_write_issues %0d", late_write_issues);
    $display("FIGURE snapshots %0d", snapshot_count);
    $display("FIGURE cycles %0d", cycle);
    $display("END");
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $fatal(1, "bench errors");
    end
    $finish;
  end

endmodule
