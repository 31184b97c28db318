--- a/tb/bfe_tb_pkg.sv
+++ b/tb/bfe_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_MIC_POS = 12'h080;
   localparam logic [11:0] ADDR_EIGENVALUE = 12'h0C0;
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4246_0002;
 
   // event bits
   localparam int EVENT_TAG15 = 0;
@@ -31,6 +31,7 @@
   localparam int EVENT_SNAP_CAP = 2;
   localparam int EVENT_EIG_DONE = 3;
   localparam int EVENT_MAP_DONE = 4;
+  localparam int EVENT_SPEC_STALL = 5;
 
   // design constants
   localparam int NUM_MICS = 16;
--- a/tb/bfe_tb.sv
+++ b/tb/bfe_tb.sv
@@ -254,6 +254,32 @@
   logic [31:0] expect_events = '0;
   int pivot_events_needed = 1;
 
+  // SPEC_STALL model, with each edge numbered by the value that core_cycle takes at it
+  localparam int STALL_LOG = 4096;
+  longint stall_edge = 0;
+  logic [1:0] stall_pins = 2'b11;
+  bit stall_in_reset = 1'b0;
+  bit stall_must = 1'b0;
+  bit stall_may = 1'b0;
+  longint stall_last = -1;
+  bit stall_log_must [STALL_LOG];
+  bit stall_log_may [STALL_LOG];
+  longint stall_log_last [STALL_LOG];
+  longint clear_first [$];
+  longint clear_last [$];
+  bit clear_optional [$];
+  longint stall_count = 0;
+  longint stall_first = -1;
+  bit stall_armed = 1'b0;
+  int reset_offers = 0;
+  longint ready_low_edges = 0;
+  longint stall_reads = 0;
+  longint stall_reads_open = 0;
+
+  // spectrum port around stalls
+  bit held_found = 1'b0;
+  int offers_taken = 0;
+
   // statistics clears
   longint apb_setup_cycle = 0;
   longint apb_end_cycle = 0;
@@ -708,6 +734,15 @@
     apb_end_time = $realtime;
     apb_end_cycle = core_cycle;
 
+    // Hand a write of 1 to SPEC_STALL to its model. An abandoned write may still reach the register file up to
+    // the edge at which the APB reset reaches the core side, or never.
+    if (write && addr[11:2] == ADDR_EVENTS[11:2] && wdata[EVENT_SPEC_STALL] && !(response_done && response_slverr))
+    begin
+      clear_first.push_back(apb_setup_cycle + 1);
+      clear_last.push_back(response_done ? apb_end_cycle : apb_end_cycle + 4);
+      clear_optional.push_back(!response_done);
+    end
+
     // follow HOLD for the spec_ready model, which an abandoned write leaves unknown
     if (ctrl_write) begin
       if (response_done && !response_slverr) begin
@@ -722,6 +757,10 @@
   // Judge a transfer made for a register request
   function automatic void judge_transfer(input int op, input logic [11:0] addr, input logic [31:0] expected,
                                          input logic [31:0] mask, input string what);
+    logic [31:0] wanted;
+    logic [31:0] compared;
+    bit can_one;
+    bit can_zero;
     if (!response_done) begin
       fail($sformatf("%0s of %03h did not complete", op == OP_WRITE ? "write" : "read", addr));
       return;
@@ -738,9 +777,23 @@
       fail($sformatf("access to %03h took %0d APB cycles, the specification gives %0d", addr, response_latency,
                      APB_LATENCY + int'(response_chained)));
     end
-    if (op == OP_EXPECT && (response_data & mask) !== (expected & mask)) begin
+
+    // take SPEC_STALL from its model, and leave it out where the read's window holds a change
+    wanted = expected;
+    compared = mask;
+    if (op == OP_EXPECT && addr[11:2] == ADDR_EVENTS[11:2] && mask[EVENT_SPEC_STALL]) begin
+      stall_read_values(apb_setup_cycle + 1, apb_end_cycle, can_one, can_zero);
+      stall_reads++;
+      if (can_one && can_zero) begin
+        compared[EVENT_SPEC_STALL] = 1'b0;
+        stall_reads_open++;
+      end else begin
+        wanted[EVENT_SPEC_STALL] = can_one;
+      end
+    end
+    if (op == OP_EXPECT && (response_data & compared) !== (wanted & compared)) begin
       fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, response_data,
-                     expected, mask));
+                     wanted, compared));
     end
   endfunction
 
@@ -785,6 +838,9 @@
   localparam int SEND_PARTIAL = 4;
   localparam int SEND_TAG15 = 5;
   localparam int SEND_TRAFFIC = 6;
+  localparam int SEND_POLITE = 7;
+  localparam int SEND_HELD = 8;
+  localparam int SEND_OFFER = 9;
 
   // Count accepted words at the port, and keep the edge of the last one as the value core_cycle takes there
   always @(posedge core_clk) begin
@@ -988,6 +1044,109 @@
     end
   end
 
+  // Model of EVENTS.SPEC_STALL.
+  // A stall is an edge at which spec_valid is high and spec_ready is low while the core logic runs, except the
+  // first edge after a core reset, where spec_ready is still low. The logic is in reset from the second edge after
+  // the synchronizer samples core_rst_n low to the first edge after it samples the pin high, and in test mode at
+  // every edge at which the pin is low. A clear reaches the register file at an edge that the bench knows only
+  // within its transfer, so the model keeps, after each edge, whether the event must be set, whether it may be
+  // set, and the latest stall since the last reset, from which a clear is settled once its transfer has ended.
+  always @(posedge core_clk) begin
+    bit in_reset;
+    bit first;
+    bit offered;
+    int index;
+    stall_edge++;
+    in_reset = test_mode ? !core_rst_n : !stall_pins[1];
+    first = stall_in_reset && !in_reset;
+    offered = spec_valid === 1'b1 && spec_ready === 1'b0;
+    stall_pins = {stall_pins[0], core_rst_n};
+    stall_in_reset = in_reset;
+    if (in_reset) begin
+      stall_must = 1'b0;
+      stall_may = 1'b0;
+      stall_last = -1;
+    end else if (first) begin
+      reset_offers += int'(offered);
+    end else if (offered) begin
+      stall_must = 1'b1;
+      stall_may = 1'b1;
+      stall_last = stall_edge;
+      stall_count++;
+      if (stall_armed && stall_first < 0) begin
+        stall_first = stall_edge;
+      end
+    end else if (spec_ready === 1'b0) begin
+      ready_low_edges++;
+    end
+    index = int'(stall_edge % STALL_LOG);
+    stall_log_must[index] = stall_must;
+    stall_log_may[index] = stall_may;
+    stall_log_last[index] = stall_last;
+
+    // settle the clears whose transfers have ended
+    while (clear_last.size() > 0 && clear_last[0] <= stall_edge) begin
+      stall_settle_clear(clear_first.pop_front(), clear_last.pop_front(), clear_optional.pop_front());
+    end
+  end
+
+  // Settle a write of 1 to SPEC_STALL that reached the register file at an edge from first to last, or, when
+  // optional, perhaps at none. A stall at the edge of the clear or later leaves the event set.
+  function automatic void stall_settle_clear(input longint first, input longint last, input bit optional);
+    int index;
+    bit must;
+    bit may;
+    for (longint number = last; number <= stall_edge; number++) begin
+      if (stall_edge - number >= STALL_LOG) begin
+        continue;
+      end
+      index = int'(number % STALL_LOG);
+      must = stall_log_last[index] >= last;
+      may = stall_log_last[index] >= first;
+      if (optional) begin
+        must = must && stall_log_must[index];
+        may = may || stall_log_may[index];
+      end
+      stall_log_must[index] = must;
+      stall_log_may[index] = may;
+    end
+    index = int'(stall_edge % STALL_LOG);
+    stall_must = stall_log_must[index];
+    stall_may = stall_log_may[index];
+  endfunction
+
+  // Tell which values of SPEC_STALL a read can return that reached the register file at an edge from first to
+  // last, since it returns the value held before that edge
+  function automatic void stall_read_values(input longint first, input longint last, output bit can_one,
+                                            output bit can_zero);
+    int index;
+    can_one = 1'b0;
+    can_zero = 1'b0;
+    if (first < 1 || stall_edge - (first - 1) >= STALL_LOG) begin
+      can_one = 1'b1;
+      can_zero = 1'b1;
+      return;
+    end
+    for (longint number = first - 1; number < last && number <= stall_edge; number++) begin
+      index = int'(number % STALL_LOG);
+      can_one |= stall_log_may[index];
+      can_zero |= !stall_log_must[index];
+    end
+  endfunction
+
+  // Compare SPEC_STALL in a read of EVENTS, made by the last transfer, with the model
+  function automatic void stall_check_read(input logic [31:0] value, input string what);
+    bit can_one;
+    bit can_zero;
+    stall_read_values(apb_setup_cycle + 1, apb_end_cycle, can_one, can_zero);
+    stall_reads++;
+    if (can_one && can_zero) begin
+      stall_reads_open++;
+    end else if (value[EVENT_SPEC_STALL] !== can_one) begin
+      fail($sformatf("%s: EVENTS reads %08h, the stalls at the port give SPEC_STALL %0b", what, value, can_one));
+    end
+  endfunction
+
   // Check that after a quiet port the two empty buffers take 32 words on consecutive edges
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -1246,6 +1405,76 @@
     end
   endtask
 
+  // Offer a word only in cycles in which spec_ready is already high, so that no edge is a stall
+  task automatic spec_send_polite(input logic [3:0] bin, input logic [35:0] data);
+    bit taken;
+    forever begin
+      spec_valid = spec_ready === 1'b1;
+      spec_bin = bin;
+      spec_data = data;
+      @(posedge core_clk);
+      taken = spec_valid && spec_ready === 1'b1;
+      #(core_drive);
+      if (spec_abort || taken) begin
+        break;
+      end
+    end
+  endtask
+
+  // Send bench-made snapshots without a stall
+  task automatic send_polite_words(input int bin, input logic [31:0] key, input int first, input int count);
+    for (int snapshot = first; snapshot < first + count && !spec_abort; snapshot++) begin
+      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
+        spec_send_polite(4'(bin), made_word(key, snapshot, mic, 0));
+      end
+    end
+  endtask
+
+  // Send snapshots without a stall until spec_ready has stayed low for a number of edges, longer than the reads
+  // of one snapshot, which only a harvest holding both buffers gives. spec_valid is left low.
+  task automatic send_until_held(input int bin, input logic [31:0] key, input int low_edges);
+    int snapshot;
+    int low;
+    longint deadline;
+    snapshot = 0;
+    held_found = 1'b0;
+    deadline = core_cycle + 40000;
+    while (!spec_abort && !held_found && core_cycle < deadline) begin
+      for (int mic = 0; mic < NUM_MICS && !spec_abort; mic++) begin
+        spec_send_polite(4'(bin), made_word(key, snapshot, mic, 0));
+      end
+      snapshot++;
+      spec_valid = 1'b0;
+      low = 0;
+      while (spec_ready !== 1'b1 && low < low_edges && !spec_abort) begin
+        core_tick();
+        low++;
+      end
+      held_found = low >= low_edges;
+    end
+  endtask
+
+  // Offer word 0 of a snapshot for some edges and withdraw it, or finish the snapshot if the word is taken
+  task automatic offer_word(input int bin, input logic [31:0] key, input int edges);
+    bit taken;
+    taken = 1'b0;
+    spec_valid = 1'b1;
+    spec_bin = 4'(bin);
+    spec_data = made_word(key, 0, 0, 0);
+    for (int count = 0; count < edges && !taken; count++) begin
+      @(posedge core_clk);
+      taken = spec_ready === 1'b1;
+      #(core_drive);
+    end
+    spec_valid = 1'b0;
+    if (taken) begin
+      offers_taken++;
+      for (int mic = 1; mic < NUM_MICS && !spec_abort; mic++) begin
+        spec_send(4'(bin), made_word(key, 0, mic, 0));
+      end
+    end
+  endtask
+
   // Serve spectrum commands one at a time
   initial begin
     forever begin
@@ -1262,6 +1491,9 @@
           end
         end
         SEND_TRAFFIC: send_traffic();
+        SEND_POLITE: send_polite_words(spec_args[0], 32'(spec_args[1]), spec_args[2], spec_args[3]);
+        SEND_HELD: send_until_held(spec_args[0], 32'(spec_args[1]), spec_args[2]);
+        SEND_OFFER: offer_word(spec_args[0], 32'(spec_args[1]), spec_args[2]);
         SEND_PARTIAL: begin
           for (int word = 0; word < spec_args[2] && !spec_abort; word++) begin
             spec_send(4'(spec_args[0]), made_word(32'(spec_args[1]), 0, word, 1));
@@ -3609,6 +3841,616 @@
     end
   endtask
 
+  // Stalls at the spectrum port
+
+  localparam int HELD_EDGES = 70;
+  localparam int STALL_BIN = 5;
+
+  // Read EVENTS, failing on an error response, and compare SPEC_STALL with the model
+  task automatic read_events(output logic [31:0] value, input string what);
+    bit slverr;
+    bit done;
+    apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
+    if (!done || slverr) begin
+      fail($sformatf("%s: read of EVENTS gave done %0b PSLVERR %0b", what, done, slverr));
+      return;
+    end
+    stall_check_read(value, what);
+  endtask
+
+  // Read EVENTS and require a value of SPEC_STALL
+  task automatic expect_stall(input bit expected, input string what);
+    logic [31:0] value;
+    read_events(value, what);
+    if (value[EVENT_SPEC_STALL] !== expected) begin
+      fail($sformatf("%s: EVENTS reads %08h, SPEC_STALL should be %0b", what, value, expected));
+    end
+  endtask
+
+  // Check that an outcome changes once along the offsets, from 1 to 0 when falling and from 0 to 1 otherwise,
+  // and give the offset of the last 1 when falling and of the first 1 otherwise
+  function automatic int outcome_switch(input int offsets [$], input bit outcomes [$], input bit falling,
+                                        input string what);
+    int last_one;
+    int first_one;
+    int ones;
+    last_one = -1000000;
+    first_one = 1000000;
+    ones = 0;
+    foreach (offsets[index]) begin
+      if (outcomes[index]) begin
+        ones++;
+        if (offsets[index] > last_one) last_one = offsets[index];
+        if (offsets[index] < first_one) first_one = offsets[index];
+      end
+    end
+    if (ones == 0 || ones == offsets.size()) begin
+      fail($sformatf("%s: every offset gave %0d", what, ones == 0 ? 0 : 1));
+      return 0;
+    end
+    foreach (offsets[index]) begin
+      if ((falling && outcomes[index] != (offsets[index] <= last_one))
+          || (!falling && outcomes[index] != (offsets[index] >= first_one))) begin
+        fail($sformatf("%s: offset %0d gave %0b, out of order", what, offsets[index], outcomes[index]));
+      end
+    end
+    return falling ? last_one : first_one;
+  endfunction
+
+  // Find the latest edge, counted from the setup phase of a read of EVENTS, at which an event can be set and still
+  // be returned by that read. TAG15 is set at the edge after a word tagged 15 is taken, so the word is offered at
+  // a range of delays after the APB edge before the setup phase. Each read starts from an idle bridge at the same
+  // phase of the two clocks, so every read reaches the register file the same number of edges after its setup.
+  task automatic find_read_edge(output int boundary, output int lead);
+    logic [31:0] value;
+    int offsets [$];
+    bit outcomes [$];
+    for (int delay = 0; delay < 48; delay++) begin
+      reg_write(ADDR_EVENTS, 32'(1 << EVENT_TAG15));
+      repeat (3) begin
+        @(posedge apb_clk);
+      end
+      fork
+        read_events(value, "read of EVENTS across a TAG15 event");
+        begin
+          repeat (delay) begin
+            @(posedge core_clk);
+          end
+          spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
+          spec_wait();
+        end
+      join
+      expect_drop_words++;
+      expect_events[EVENT_TAG15] = 1'b1;
+      offsets.push_back(int'(last_word_edge + 1 - apb_setup_cycle));
+      outcomes.push_back(value[EVENT_TAG15]);
+      lead = offsets[delay] - delay;
+    end
+    boundary = outcome_switch(offsets, outcomes, 1'b1, "TAG15 set across a read");
+    reg_write(ADDR_EVENTS, 32'(1 << EVENT_TAG15));
+    note($sformatf("a read of EVENTS returns an event set up to %0d edges after its setup phase", boundary));
+  endtask
+
+  // Find the first edge, counted from the setup phase of a write of 1 to EVENTS.TAG15, at which a new TAG15 event
+  // survives the clear, with a word tagged 15 offered at a range of delays as above
+  task automatic find_clear_edge(output int boundary, output int lead);
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit slverr;
+    bit done;
+    int offsets [$];
+    bit outcomes [$];
+    for (int delay = 0; delay < 48; delay++) begin
+      spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
+      spec_wait();
+      repeat (3) begin
+        @(posedge apb_clk);
+      end
+      fork
+        apb_access(1'b1, ADDR_EVENTS, 32'(1 << EVENT_TAG15), unused, slverr, done);
+        begin
+          repeat (delay) begin
+            @(posedge core_clk);
+          end
+          spec_post(SEND_TAG15, 1, 0, 0, 0, 0);
+          spec_wait();
+        end
+      join
+      if (!done || slverr) begin
+        fail($sformatf("clear of TAG15 gave done %0b PSLVERR %0b", done, slverr));
+      end
+      offsets.push_back(int'(last_word_edge + 1 - apb_setup_cycle));
+      expect_drop_words += 2;
+      read_events(value, "read of EVENTS after a clear of TAG15");
+      outcomes.push_back(value[EVENT_TAG15]);
+      lead = offsets[delay] - delay;
+    end
+    boundary = outcome_switch(offsets, outcomes, 1'b0, "TAG15 set across its clear");
+    reg_write(ADDR_EVENTS, 32'(1 << EVENT_TAG15));
+    note($sformatf("a write of 1 to EVENTS clears it at the edge %0d edges after its setup phase", boundary));
+  endtask
+
+  // Send snapshots of the stall bin without a stall, clear HOLD, and return once a harvest of that bin holds both
+  // buffers full. No other bin holds a snapshot, so the stall bin is the one harvested.
+  task automatic hold_buffers(input int trial, output bit held);
+    spec_post(SEND_HELD, STALL_BIN, 32'h4E1D_0000 + 32'(trial << 8), HELD_EDGES, 0, 0);
+
+    // let the first snapshot reach the matrix, so that clearing HOLD starts a harvest
+    repeat (150) begin
+      @(posedge core_clk);
+    end
+    reg_write(ADDR_CTRL, 32'h0);
+    spec_wait();
+    held = held_found;
+    if (!held) begin
+      fail("no harvest held both snapshot buffers full");
+    end
+  endtask
+
+  // Set HOLD again, so that only the harvested bin runs, and wait for its map
+  task automatic finish_harvest();
+    reg_write(ADDR_CTRL, 32'h1);
+    expect_map(STALL_BIN, shadow_width(), shadow_height(), -1, -1, -1);
+    eig_watch_start();
+    wait_maps(expect_count, bin_cycles());
+    wait_eig_events(expect_count, 20000);
+    eig_watch_stop();
+  endtask
+
+  // Stall while harvests hold snapshots back, and check the edge at which SPEC_STALL is set against a read
+  task automatic run_stall_harvest();
+    logic [31:0] value;
+    bit slverr;
+    bit done;
+    bit held;
+    int boundary;
+    int lead;
+    int targets [$];
+    int delay;
+    int offset;
+    int trials;
+    int taken;
+    watchdog_ns = run_limit(4.0e5);
+    reset_both();
+    small_setup();
+    reg_write(ADDR_SNAPSHOTS, 32'd1);
+    find_read_edge(boundary, lead);
+
+    // A word offered after the same delay as a word tagged 15 meets spec_ready low at the edge at which the other
+    // would be taken, one edge before TAG15 is set, so its stall lies one edge earlier.
+    lead = lead - 1;
+    targets = '{boundary, boundary + 1, boundary - 1, boundary + 2};
+    trials = 0;
+    while (targets.size() > 0 && trials < 8) begin
+      trials++;
+      delay = targets[0] - lead;
+      reg_write(ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL));
+      hold_buffers(trials, held);
+      if (!held) begin
+        break;
+      end
+
+      // offer a word a number of edges into a read of EVENTS
+      taken = offers_taken;
+      stall_first = -1;
+      stall_armed = 1'b1;
+      @(posedge apb_clk);
+      fork
+        apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
+        begin
+          repeat (delay) begin
+            @(posedge core_clk);
+          end
+          spec_post(SEND_OFFER, STALL_BIN, 32'h0FFE_0000 + 32'(trials), 3, 0, 0);
+          spec_wait();
+        end
+      join
+      stall_armed = 1'b0;
+      offset = int'(stall_first - apb_setup_cycle);
+      if (!done || slverr) begin
+        fail($sformatf("read of EVENTS across a stall gave done %0b PSLVERR %0b", done, slverr));
+      end else begin
+        stall_check_read(value, "read of EVENTS across a stall");
+      end
+      if (stall_first < 0 || offers_taken != taken) begin
+        note($sformatf("trial %0d: the harvest ended before the offered word stalled, trying again", trials));
+      end else begin
+        note($sformatf("stall %0d edges after the setup phase of a read: EVENTS reads %08h", offset, value));
+        if (value[EVENT_SPEC_STALL] !== (offset <= boundary)) begin
+          fail($sformatf("a stall %0d edges after the setup phase of a read gave SPEC_STALL %0b, the read returns events set up to %0d edges after it",
+                         offset, value[EVENT_SPEC_STALL], boundary));
+        end
+        foreach (targets[index]) begin
+          if (targets[index] == offset) begin
+            targets.delete(index);
+            break;
+          end
+        end
+        lead = offset - delay;
+        expect_stall(1'b1, "SPEC_STALL once the offered word was withdrawn");
+      end
+      finish_harvest();
+    end
+    if (targets.size() > 0) begin
+      fail($sformatf("%0d trials left %0d of the stall offsets around the read unchecked", trials, targets.size()));
+    end
+    note("SPEC_STALL was set at the edge of the stall, as TAG15 is at the edge after its word");
+    repeat (2000) begin
+      @(posedge core_clk);
+    end
+    check_end_state("stall_harvest", 1'b1);
+  endtask
+
+  // Clear SPEC_STALL, and meet the clear with a stall at the edges around it
+  task automatic run_stall_clear();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit slverr;
+    bit done;
+    bit held;
+    int boundary;
+    int lead;
+    int targets [$];
+    int delay;
+    int offset;
+    int trials;
+    int taken;
+    longint count;
+    watchdog_ns = run_limit(4.0e5);
+    reset_both();
+    small_setup();
+    reg_write(ADDR_SNAPSHOTS, 32'd1);
+
+    // fill both buffers with HOLD set, so that words wait with spec_valid high
+    count = stall_count;
+    send_made(STALL_BIN, 32'hC1EA_5505, 0, 3, 0);
+    if (stall_count == count) begin
+      fail("three snapshots sent back to back met no stall");
+    end
+    expect_stall(1'b1, "SPEC_STALL after stalls");
+
+    // write 1 to every other event, then 0, which leave it
+    reg_write(ADDR_EVENTS, 32'h1F);
+    expect_stall(1'b1, "SPEC_STALL after a write of 1 to the other events");
+    reg_write(ADDR_EVENTS, 32'h0);
+    expect_stall(1'b1, "SPEC_STALL after a write of 0");
+
+    // clear it through an address with bits 1:0 set, then with every bit written
+    reg_write(ADDR_EVENTS | 12'h3, 32'(1 << EVENT_SPEC_STALL));
+    expect_stall(1'b0, "SPEC_STALL after a write of 1 to 0x00F");
+    send_made(STALL_BIN, 32'hC1EA_5505, 3, 3, 0);
+    expect_stall(1'b1, "SPEC_STALL after new stalls");
+    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF);
+    expect_stall(1'b0, "SPEC_STALL after a write of 0xFFFF_FFFF");
+    note("a write of 1 cleared SPEC_STALL, and writes of 0 or of the other bits left it");
+
+    // meet a clear with a stall a number of edges after the setup phase of the write
+    find_clear_edge(boundary, lead);
+    lead = lead - 1;
+    targets = '{boundary, boundary - 1, boundary + 1, boundary - 2};
+    trials = 0;
+    while (targets.size() > 0 && trials < 8) begin
+      trials++;
+      delay = targets[0] - lead;
+      hold_buffers(trials, held);
+      if (!held) begin
+        break;
+      end
+
+      // set the event with a first word, then clear it while a second one is offered for a single edge
+      taken = offers_taken;
+      stall_first = -1;
+      stall_armed = 1'b1;
+      spec_post(SEND_OFFER, STALL_BIN, 32'h0FFE_1000 + 32'(trials), 2, 0, 0);
+      spec_wait();
+      count = stall_first;
+      stall_first = -1;
+      @(posedge apb_clk);
+      fork
+        apb_access(1'b1, ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL), unused, slverr, done);
+        begin
+          repeat (delay) begin
+            @(posedge core_clk);
+          end
+          spec_post(SEND_OFFER, STALL_BIN, 32'h0FFE_2000 + 32'(trials), 1, 0, 0);
+          spec_wait();
+        end
+      join
+      stall_armed = 1'b0;
+      offset = int'(stall_first - apb_setup_cycle);
+      if (!done || slverr) begin
+        fail($sformatf("clear of SPEC_STALL gave done %0b PSLVERR %0b", done, slverr));
+      end
+      read_events(value, "read of EVENTS after a clear met by a stall");
+      if (count < 0 || stall_first < 0 || offers_taken != taken) begin
+        note($sformatf("trial %0d: the harvest ended before the offered words stalled, trying again", trials));
+      end else begin
+        note($sformatf("stall %0d edges after the setup phase of a clear: EVENTS reads %08h", offset, value));
+        if (value[EVENT_SPEC_STALL] !== (offset >= boundary)) begin
+          fail($sformatf("a stall %0d edges after the setup phase of a clear left SPEC_STALL %0b, the clear lands %0d edges after it",
+                         offset, value[EVENT_SPEC_STALL], boundary));
+        end
+        foreach (targets[index]) begin
+          if (targets[index] == offset) begin
+            targets.delete(index);
+            break;
+          end
+        end
+        lead = offset - delay;
+      end
+      finish_harvest();
+      reg_write(ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL));
+    end
+    if (targets.size() > 0) begin
+      fail($sformatf("%0d trials left %0d of the stall offsets around the clear unchecked", trials, targets.size()));
+    end
+    note("a stall at the edge of a clear left SPEC_STALL set, and one an edge earlier did not");
+    repeat (2000) begin
+      @(posedge core_clk);
+    end
+    check_end_state("stall_clear", 1'b1);
+  endtask
+
+  // Keep spec_valid low while spec_ready is low, with and without a harvest, and find SPEC_STALL clear
+  task automatic run_stall_none();
+    bit held;
+    longint low;
+    longint count;
+    watchdog_ns = run_limit(2.0e5);
+    reset_both();
+    small_setup();
+    reg_write(ADDR_SNAPSHOTS, 32'd1);
+
+    // words taken as they come with HOLD set, waiting with spec_valid low while both buffers are full
+    low = ready_low_edges;
+    count = stall_count;
+    spec_post(SEND_POLITE, STALL_BIN, 32'h0A0A_5505, 0, 12, 0);
+    spec_wait();
+    low = ready_low_edges - low;
+    note($sformatf("12 snapshots taken, spec_ready low at %0d edges with spec_valid low", low));
+    if (low < 300 || stall_count != count) begin
+      fail($sformatf("the words met spec_ready low at only %0d edges, or stalled", low));
+    end
+    repeat (200) begin
+      @(posedge core_clk);
+    end
+    expect_stall(1'b0, "SPEC_STALL after words offered only while spec_ready was high");
+
+    // a harvest that holds both buffers full while snapshots arrive
+    low = ready_low_edges;
+    hold_buffers(0, held);
+    repeat (500) begin
+      @(posedge core_clk);
+    end
+    low = ready_low_edges - low;
+    note($sformatf("a harvest held both buffers, spec_ready low at %0d edges with spec_valid low", low));
+    if (stall_count != count) begin
+      fail("the sender stalled");
+    end
+    expect_stall(1'b0, "SPEC_STALL after a harvest held both buffers with spec_valid low");
+    finish_harvest();
+    expect_stall(1'b0, "SPEC_STALL after the harvested bin's map");
+
+    // show that the same traffic sets it once words wait with spec_valid high
+    send_made(STALL_BIN, 32'h0A0A_5505, 12, 3, 0);
+    if (stall_count == count) begin
+      fail("three snapshots sent back to back met no stall");
+    end
+    expect_stall(1'b1, "SPEC_STALL after stalls");
+    note("no stall left SPEC_STALL clear, and the stalls that followed set it");
+    repeat (500) begin
+      @(posedge core_clk);
+    end
+    check_end_state("stall_none", 1'b1);
+  endtask
+
+  // Forget what a core reset clears
+  function automatic void core_reset_forget();
+    abandon_maps();
+    shadow_reset();
+    expect_drop_words = 0;
+    expect_drop_snapshots = 0;
+    expect_events = '0;
+    last_eig_info = '0;
+  endfunction
+
+  // Reset the core with a word offered through the release, and read EVENTS in the first APB cycle after it
+  task automatic core_reset_offered(input string what);
+    logic [31:0] value;
+    bit slverr;
+    bit done;
+    int offers;
+    set_core_reset(1'b0);
+    repeat (10) begin
+      @(posedge core_clk);
+    end
+
+    // refuse an access during the reset
+    apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
+    if (!done || !slverr) begin
+      fail($sformatf("%s: read of EVENTS during the core reset gave done %0b PSLVERR %0b", what, done, slverr));
+    end
+
+    // offer word 0 of a burst of bin 4 from before the release until it is taken
+    spec_bin = 4'd4;
+    spec_data = made_word(32'h5E7C_0404, 0, 0, 0);
+    spec_valid = 1'b1;
+    repeat (3) begin
+      @(posedge core_clk);
+    end
+    offers = reset_offers;
+    set_core_reset(1'b1);
+    core_reset_forget();
+    fork
+      begin
+        apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
+        if (done && slverr) begin
+          note($sformatf("%s: the first read after the core reset answered PSLVERR", what));
+          apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
+        end
+      end
+      begin
+        spec_post(SEND_MADE, 4, 32'h5E7C_0404, 0, 1, 0);
+        spec_wait();
+      end
+    join
+    if (!done || slverr) begin
+      fail($sformatf("%s: read of EVENTS after the core reset gave done %0b PSLVERR %0b", what, done, slverr));
+    end else begin
+      stall_check_read(value, what);
+      if (value !== 32'h0) begin
+        fail($sformatf("%s: EVENTS reads %08h in the first APB cycle after the core reset, expected 0", what, value));
+      end
+    end
+    if (reset_offers == offers) begin
+      fail($sformatf("%s: no word was offered at the first edge after the core reset", what));
+    end
+    note($sformatf("%s: EVENTS reads %08h with a word offered through the release", what, value));
+  endtask
+
+  // Reset the core in mid-traffic with spec_valid high through the release
+  task automatic run_stall_core_reset();
+    watchdog_ns = run_limit(1.0e5);
+    reset_both();
+
+    // stall, then reset the core while word 7 of a burst waits
+    send_made(2, 32'h5E7C_0202, 0, 3, 0);
+    spec_post(SEND_PARTIAL, 3, 32'h5E7C_0303, 7, 0, 0);
+    expect_stall(1'b1, "SPEC_STALL after stalls, before the core reset");
+    spec_wait();
+    core_reset_offered("core reset with SPEC_STALL set");
+    repeat (200) begin
+      @(posedge core_clk);
+    end
+    expect_stall(1'b0, "SPEC_STALL after the first burst following the core reset");
+
+    // stall again and reset the core in test mode, where the reset comes from its pin
+    test_mode = 1'b1;
+    repeat (4) begin
+      @(posedge core_clk);
+    end
+    send_made(2, 32'h5E7C_0202, 3, 3, 0);
+    expect_stall(1'b1, "SPEC_STALL after stalls, before the core reset in test mode");
+    core_reset_offered("core reset in test mode");
+    test_mode = 1'b0;
+    repeat (200) begin
+      @(posedge core_clk);
+    end
+    expect_stall(1'b0, "SPEC_STALL after the first burst following the core reset in test mode");
+
+    // stall once more, which sets it again
+    send_made(2, 32'h5E7C_0202, 6, 3, 0);
+    expect_stall(1'b1, "SPEC_STALL after stalls following the core resets");
+    note("core resets cleared SPEC_STALL, and the first edge after each did not set it");
+    check_end_state("stall_core_reset", 1'b1);
+  endtask
+
+  // Reset the APB side alone while snapshots arrive, and read EVENTS in the first APB cycle after it
+  task automatic apb_reset_read(input bit expected, input bit during_read, input string what);
+    logic [31:0] value;
+    bit slverr;
+    bit done;
+    fork
+      if (during_read) begin
+        apb_access(1'b0, ADDR_EVENTS, '0, value, slverr, done);
+      end
+      begin
+        @(posedge apb_clk);
+        #3.1;
+        set_apb_reset(1'b0);
+        repeat (4) begin
+          @(posedge apb_clk);
+        end
+        set_apb_reset(1'b1);
+      end
+    join
+    expect_stall(expected, what);
+  endtask
+
+  // Reset the APB side alone with SPEC_STALL set and clear, and stall during an APB reset
+  task automatic run_stall_apb_reset();
+    watchdog_ns = run_limit(1.0e5);
+    reset_both();
+
+    // set it, then reset the APB side in mid-read while snapshots arrive without a stall
+    send_made(STALL_BIN, 32'hA9B0_5505, 0, 3, 0);
+    expect_stall(1'b1, "SPEC_STALL after stalls");
+    spec_post(SEND_POLITE, STALL_BIN, 32'hA9B0_5505, 3, 8, 0);
+    apb_reset_read(1'b1, 1'b1, "SPEC_STALL after an APB reset in mid-read");
+    apb_reset_read(1'b1, 1'b0, "SPEC_STALL after an idle APB reset");
+    spec_wait();
+    note("APB resets alone left SPEC_STALL set");
+
+    // clear it and repeat
+    reg_write(ADDR_EVENTS, 32'(1 << EVENT_SPEC_STALL));
+    expect_stall(1'b0, "SPEC_STALL after its clear");
+    spec_post(SEND_POLITE, STALL_BIN, 32'hA9B0_5505, 11, 8, 0);
+    apb_reset_read(1'b0, 1'b1, "SPEC_STALL clear after an APB reset in mid-read");
+    apb_reset_read(1'b0, 1'b0, "SPEC_STALL clear after an idle APB reset");
+    spec_wait();
+    note("APB resets alone left SPEC_STALL clear");
+
+    // stall while the APB side is in reset
+    set_apb_reset(1'b0);
+    send_made(STALL_BIN, 32'hA9B0_5505, 19, 3, 0);
+    set_apb_reset(1'b1);
+    expect_stall(1'b1, "SPEC_STALL after stalls during an APB reset");
+    note("stalls during an APB reset set SPEC_STALL");
+    check_end_state("stall_apb_reset", 1'b1);
+  endtask
+
+  // Read ID after reset, after writes to it and in the first APB cycle after each reset alone
+  task automatic check_id(input logic [31:0] value, input string what);
+    if (value[31:8] !== 24'h4246_00 || value[7:0] !== 8'd2) begin
+      fail($sformatf("%s: ID reads %08h, expected block identifier 0x4246_00 and revision 2", what, value));
+    end
+  endtask
+
+  task automatic run_id_revision();
+    logic [31:0] value;
+    bit slverr;
+    bit done;
+    watchdog_ns = run_limit(5.0e4);
+    reset_both();
+    reg_read(ADDR_ID, value);
+    check_id(value, "ID after reset");
+    reg_write(ADDR_ID, 32'h4246_0001);
+    reg_write(ADDR_ID, 32'hFFFF_FFFF);
+    reg_read(ADDR_ID, value);
+    check_id(value, "ID after writes");
+
+    // read in the first APB cycle after an APB reset alone
+    set_apb_reset(1'b0);
+    repeat (3) begin
+      @(posedge apb_clk);
+    end
+    set_apb_reset(1'b1);
+    apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
+    if (!done || slverr) begin
+      fail($sformatf("read of ID after an APB reset gave done %0b PSLVERR %0b", done, slverr));
+    end
+    check_id(value, "ID after an APB reset");
+
+    // read in the first APB cycle after a core reset alone
+    set_core_reset(1'b0);
+    repeat (5) begin
+      @(posedge core_clk);
+    end
+    set_core_reset(1'b1);
+    core_reset_forget();
+    apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
+    if (done && slverr) begin
+      note("the first read of ID after the core reset answered PSLVERR");
+      apb_access(1'b0, ADDR_ID, '0, value, slverr, done);
+    end
+    if (!done || slverr) begin
+      fail($sformatf("read of ID after a core reset gave done %0b PSLVERR %0b", done, slverr));
+    end
+    check_id(value, "ID after a core reset");
+    note($sformatf("ID reads %08h, revision %0d", value, value[7:0]));
+    check_all_registers("registers after the resets", 1'b1);
+  endtask
+
   // Start the selected test and end the run
   initial begin
     #0.01;
@@ -3617,7 +4459,8 @@
     if (!(test_name inside {"workload", "eig_compare", "angle_range", "snapshot_gaps", "framing", "apb_reset",
                             "backpressure", "config_mid_bin", "snapshot_limits", "bin_order", "apb_reset_alone",
                             "half_amplitude", "drop_saturation", "clear_drops", "clear_max_pivot",
-                            "clear_meet", "clear_resets", "clear_saturated"})) begin
+                            "clear_meet", "clear_resets", "clear_saturated", "stall_harvest", "stall_clear",
+                            "stall_none", "stall_core_reset", "stall_apb_reset", "id_revision"})) begin
       fail($sformatf("unknown test %s", test_name));
       run_done = 1'b1;
     end
@@ -3630,6 +4473,8 @@
       note($sformatf("%0d harvests held waiting snapshots for %0d to %0d cycles", ready_harvests, ready_delay_least,
                      ready_delay_most));
     end
+    note($sformatf("SPEC_STALL model: %0d stall edges, %0d reads of EVENTS compared, %0d of them with a change inside the read",
+                   stall_count, stall_reads, stall_reads_open));
     $display("FIGURE cycles %0d", core_cycle);
     note($sformatf("finished after %0d core cycles with %0d errors", core_cycle, errors + protocol_errors));
     $finish;
@@ -3779,5 +4624,53 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_go == 1'b1);
+    if (test_name == "stall_harvest") begin
+      run_stall_harvest();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go == 1'b1);
+    if (test_name == "stall_clear") begin
+      run_stall_clear();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go == 1'b1);
+    if (test_name == "stall_none") begin
+      run_stall_none();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go == 1'b1);
+    if (test_name == "stall_core_reset") begin
+      run_stall_core_reset();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go == 1'b1);
+    if (test_name == "stall_apb_reset") begin
+      run_stall_apb_reset();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_go == 1'b1);
+    if (test_name == "id_revision") begin
+      run_id_revision();
+      run_done = 1'b1;
+    end
+  end
 
 endmodule
--- a/tests/unit/apb_regs_tb.sv
+++ b/tests/unit/apb_regs_tb.sv
@@ -3,7 +3,7 @@
 
 module apb_regs_tb;
 
-  localparam logic [31:0] ID_VALUE = 32'h4246_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4246_0002;
   localparam int TIMEOUT_CYCLES = 64;
 
   // register byte addresses
@@ -57,6 +57,7 @@
   logic reg_error;
   logic evt_tag15;
   logic evt_short_burst;
+  logic evt_spec_stall;
   logic evt_snap_cap;
   logic [15:0] drop_words;
   logic [15:0] drop_snapshots;
@@ -91,11 +92,12 @@
   logic [31:0] watch_value;
   logic watch_seen;
   logic apb_abort_enable;
-  logic [4:0] inject_event;
-  logic [4:0] inject_active;
+  logic [5:0] inject_event;
+  logic [5:0] inject_active;
   int inject_count;
   logic tag15_input;
   logic short_burst_input;
+  logic spec_stall_input;
   logic snap_cap_input;
   logic eig_done_input;
   logic map_done_input;
@@ -170,6 +172,7 @@
     .error           (reg_error),
     .evt_tag15       (tag15_input),
     .evt_short_burst (short_burst_input),
+    .evt_spec_stall  (spec_stall_input),
     .evt_snap_cap    (snap_cap_input),
     .drop_words      (drop_words),
     .drop_snapshots  (drop_snapshots),
@@ -201,6 +204,7 @@
   assign snap_cap_input = evt_snap_cap || inject_active[2];
   assign eig_done_input = eig_done || inject_active[3];
   assign map_done_input = map_done || inject_active[4];
+  assign spec_stall_input = evt_spec_stall || inject_active[5];
 
   // core clock with a random start phase
   initial begin
@@ -254,7 +258,7 @@
       inject_active <= inject_event;
       inject_count <= inject_count + 1;
     end else begin
-      inject_active <= 5'b0;
+      inject_active <= 6'b0;
     end
   end
 
@@ -510,6 +514,7 @@
       0: evt_tag15 = 1'b1;
       1: evt_short_burst = 1'b1;
       2: evt_snap_cap = 1'b1;
+      5: evt_spec_stall = 1'b1;
       default: map_done = 1'b1;
     endcase
     @(posedge core_clk);
@@ -517,6 +522,7 @@
     evt_tag15 = 1'b0;
     evt_short_burst = 1'b0;
     evt_snap_cap = 1'b0;
+    evt_spec_stall = 1'b0;
     map_done = 1'b0;
   endtask
 
@@ -631,29 +637,30 @@
     for (int e = 0; e < 4; e++) begin
       pulse_event(e);
     end
+    pulse_event(5);
     raise_eig_done('0, '0);
     eig_done = 1'b0;
-    model[3] = 32'h1F;
+    model[3] = 32'h3F;
     model[13] = model[13] + 1;
-    apb_read(A_EVENTS, 32'h1F, 1'b0);
+    apb_read(A_EVENTS, 32'h3F, 1'b0);
     apb_write(A_EVENTS, 32'h0000_0005, 1'b0);
-    apb_read(A_EVENTS, 32'h1A, 1'b0);
+    apb_read(A_EVENTS, 32'h3A, 1'b0);
     apb_write(A_EVENTS, 32'hFFFF_FFE0, 1'b0);
     apb_read(A_EVENTS, 32'h1A, 1'b0);
 
     // A clear that meets a new event in the same cycle leaves it set.
-    for (int e = 0; e < 5; e++) begin
-      inject_event = 5'b00001 << e;
-      apb_write(A_EVENTS, 32'h1F, 1'b0);
-      inject_event = 5'b0;
+    for (int e = 0; e < 6; e++) begin
+      inject_event = 6'b000001 << e;
+      apb_write(A_EVENTS, 32'h3F, 1'b0);
+      inject_event = 6'b0;
       check(inject_count == 1, $sformatf("event %0d injected %0d times with the clear", e, inject_count));
       inject_count = 0;
-      apb_read(A_EVENTS, {27'h0, 5'b00001 << e}, 1'b0);
+      apb_read(A_EVENTS, {26'h0, 6'b000001 << e}, 1'b0);
       if (e == 4) begin
         model[13] = model[13] + 1;
       end
     end
-    apb_write(A_EVENTS, 32'h1F, 1'b0);
+    apb_write(A_EVENTS, 32'h3F, 1'b0);
     apb_read(A_EVENTS, 32'h0, 1'b0);
     model[3] = 32'h0;
 
@@ -1212,8 +1219,8 @@
     watch_value = 32'h0;
     watch_seen = 1'b0;
     apb_abort_enable = 1'b1;
-    inject_event = 5'b0;
-    inject_active = 5'b0;
+    inject_event = 6'b0;
+    inject_active = 6'b0;
     inject_count = 0;
     freeze_armed = 1'b0;
     freeze = 1'b0;
@@ -1230,6 +1237,7 @@
     pwdata = '0;
     evt_tag15 = 1'b0;
     evt_short_burst = 1'b0;
+    evt_spec_stall = 1'b0;
     evt_snap_cap = 1'b0;
     drop_words = 16'h0;
     drop_snapshots = 16'h0;
