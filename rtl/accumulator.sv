// Cross-spectral matrix accumulator
module accumulator
  import bfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  input  logic                      snap_valid,
  input  logic [3:0]                snap_bin,
  input  logic [NUM_MICS-1:0][35:0] snap_data,
  output logic                      snap_release,

  input  logic [9:0]                cfg_snapshots,
  input  logic                      cfg_hold,

  output logic                      harv_start,
  output logic [3:0]                harv_bin,
  output logic                      harv_valid,
  output logic                      harv_pass,
  output logic [6:0]                harv_index,
  output logic [127:0]              harv_word,
  input  logic                      harv_ready,
  output logic                      harv_end,
  input  logic                      eig_idle,

  output logic                      busy,
  output logic                      evt_snap_cap,
  input  logic                      clear_drops,
  output logic [15:0]               drop_snapshots
);

  localparam int NUM_BANKS = 4;
  localparam logic [6:0] LAST_WORD = 7'(WORDS_PER_BIN - 1);
  localparam logic [9:0] COUNT_CAP = 10'(SNAP_CAP);
  localparam logic [3:0] LAST_BIN = 4'(NUM_BINS - 1);
  localparam int TERM_SHIFT = 14;
  localparam logic signed [36:0] TERM_HALF = 37'(1) <<< (TERM_SHIFT - 1);

  typedef enum logic [1:0] {
    IDLE       = 2'd0,
    ACCUMULATE = 2'd1,
    HARVEST    = 2'd2,
    DRAIN      = 2'd3
  } state_t;

  // sequencer
  state_t     state;
  state_t     state_next;
  logic [6:0] read_word;
  logic       read_pass;
  logic [3:0] row0;
  logic [3:0] column0;
  logic [3:0] row1;
  logic [3:0] column1;
  logic       restart;
  logic [2:0] outstanding;
  logic [1:0] capture_bank;
  logic       add_valid;

  // per-bin snapshot counts and bin choice
  logic [NUM_BINS-1:0][9:0] bin_count;
  logic                     found;
  logic [3:0]               found_bin;

  // bank ports
  logic [NUM_BANKS-1:0]         bank_enable;
  logic [NUM_BANKS-1:0]         bank_write;
  logic [NUM_BANKS-1:0][7:0]    bank_address;
  logic [127:0]                 bank_wdata;
  logic [127:0]                 bank_rdata [NUM_BANKS];

  // product pipeline
  logic [3:0][35:0]             operand_real;
  logic [3:0][35:0]             operand_imag;
  logic [1:0][7:0][26:0]        partial;
  logic signed [31:0]           term [4];
  logic                         restart_read;
  logic                         restart_data;
  logic [127:0]                 read_data;

  logic                harvest_run;
  logic [1:0]          read_bank;
  logic [1:0]          write_bank;
  logic                collision;
  logic [9:0]          selected_count;
  logic [NUM_BINS-1:0] bin_at_cap;
  logic [NUM_BINS-1:0] bin_empty;
  logic                at_cap;
  logic                first_snapshot;
  logic                harvest_wanted;
  logic                harvest_go;
  logic                snapshot_try;
  logic                snapshot_drop;
  logic                snapshot_start;
  logic                accumulate_issue;
  logic                harvest_issue;
  logic                issue;
  logic                issue_restart;
  logic                last_word;
  logic [3:0]          stream_bin;
  logic [7:0]          read_address;
  logic [7:0]          next_address;
  logic                fresh;
  logic                available;
  logic                capture;
  logic                harvest_capture;
  logic                harvest_accept;
  logic                harvest_last;
  logic [7:0]          next_entry0;
  logic [7:0]          next_entry1;
  logic [NUM_BINS-1:0] qualified;
  logic [3:0]          first_any;
  logic [3:0]          first_later;
  logic                any_later;

  // step to the next upper-triangle entry, row-major
  function automatic logic [7:0] next_entry(input logic [3:0] row, input logic [3:0] column);
    if (column == 4'd15) begin
      return {row + 4'd1, row + 4'd1};
    end
    return {row, column + 4'd1};
  endfunction

  // read and write banks
  // With reads in order and three cycles from read to write, a read never meets a write of its bank;
  // the hold and the assertion at the end keep that true if the pipeline changes.
  assign harvest_run = (state == HARVEST) || (state == DRAIN);
  assign read_bank = read_word[1:0];
  assign write_bank = capture_bank - 2'd1;
  assign collision = add_valid && (write_bank == read_bank);

  // snapshot at the head of the input
  // Compare every count first and let the late snap_bin pick one flag, to keep the start decision short.
  always_comb begin
    for (int bin = 0; bin < NUM_BINS; bin++) begin
      bin_at_cap[bin] = bin_count[bin] == COUNT_CAP;
      bin_empty[bin] = bin_count[bin] == 10'd0;
    end
  end
  assign selected_count = bin_count[snap_bin];
  assign at_cap = bin_at_cap[snap_bin];
  assign first_snapshot = bin_empty[snap_bin];

  // choose the next stream
  // A harvest waits until every word of the last snapshot is captured, so that every capture during
  // a harvest belongs to it, and a waiting harvest holds back further snapshots.
  assign harvest_wanted = found && eig_idle && !cfg_hold;
  assign harvest_go = (state == IDLE) && harvest_wanted && (outstanding == 3'd0);
  assign snapshot_try = (state == IDLE) && !harvest_wanted && snap_valid;
  assign snapshot_drop = snapshot_try && at_cap;
  assign snapshot_start = snapshot_try && !at_cap && !collision;

  // issue reads
  // A harvest keeps at most four words between read and capture, one in each bank, because a
  // word waiting for harv_ready stays on its bank's read port until it is captured.
  assign accumulate_issue = snapshot_start || ((state == ACCUMULATE) && !collision);
  assign harvest_issue = (state == HARVEST) && (outstanding != 3'd4) && !collision;
  assign issue = accumulate_issue || harvest_issue;
  assign last_word = read_word == LAST_WORD;
  assign issue_restart = snapshot_start ? first_snapshot : ((state == ACCUMULATE) && restart);
  assign snap_release = snapshot_drop || (accumulate_issue && last_word);

  // global word 68*bin + word sits in bank word mod 4 at address 17*bin + word/4
  // 17*bin is {bin, bin} for a bin below 16. Word 0 takes it straight from the bin and later words
  // count on from it, so that the late snap_bin meets no adder.
  assign stream_bin = harvest_run ? harv_bin : snap_bin;
  assign read_address = (read_word == 7'd0) ? {stream_bin, stream_bin} : next_address;

  // capture read data
  assign fresh = |(bank_enable & ~bank_write);
  assign available = outstanding > {2'd0, fresh};
  assign capture = available && (!harv_valid || harv_ready);
  assign harvest_capture = capture && harvest_run;
  assign harvest_accept = harv_valid && harv_ready;
  assign harvest_last = harvest_accept && harv_pass && (harv_index == LAST_WORD);

  // advance the entry pair
  // The entry after (15, 15) wraps to (0, 0) in four bits, so the pair returns to the start of a bin
  // after word 67 without a reset of its own.
  assign next_entry0 = next_entry(row1, column1);
  assign next_entry1 = next_entry(next_entry0[7:4], next_entry0[3:0]);

  // sequencer transitions
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (harvest_go) begin
          state_next = HARVEST;
        end
        else if (snapshot_start) begin
          state_next = ACCUMULATE;
        end
      end
      ACCUMULATE: begin
        if (accumulate_issue && last_word) begin
          state_next = IDLE;
        end
      end
      HARVEST: begin
        if (harvest_issue && last_word && read_pass) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (harvest_last) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // find the first ready bin after the last harvested one
  always_comb begin
    first_any = 4'd0;
    first_later = 4'd0;
    any_later = 1'b0;
    for (int bin = NUM_BINS - 1; bin >= 0; bin--) begin
      qualified[bin] = bin_count[bin] >= cfg_snapshots;
    end
    for (int bin = NUM_BINS - 1; bin >= 0; bin--) begin
      if (qualified[bin]) begin
        first_any = 4'(bin);
      end
      if (qualified[bin] && (4'(bin) > harv_bin)) begin
        first_later = 4'(bin);
        any_later = 1'b1;
      end
    end
  end

  // sequencer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_word <= 7'd0;
      read_pass <= 1'b0;
      row0 <= 4'd0;
      column0 <= 4'd0;
      row1 <= 4'd0;
      column1 <= 4'd1;
      outstanding <= 3'd0;
      capture_bank <= 2'd0;
      add_valid <= 1'b0;
      bank_enable <= '0;
      bank_write <= '0;
    end
    else begin
      state <= state_next;
      if (issue) begin
        read_word <= last_word ? 7'd0 : read_word + 7'd1;
      end
      if (harvest_issue && last_word) begin
        read_pass <= ~read_pass;
      end
      if (accumulate_issue) begin
        {row0, column0} <= next_entry0;
        {row1, column1} <= next_entry1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(capture);
      capture_bank <= capture_bank + 2'(capture);
      add_valid <= capture && !harvest_run;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        bank_enable[bank] <= (issue && (read_bank == 2'(bank))) || (add_valid && (write_bank == 2'(bank)));
        bank_write[bank] <= add_valid && (write_bank == 2'(bank));
      end
    end
  end

  // read address of each bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (issue && (read_bank == 2'(bank))) begin
        bank_address[bank] <= read_address;
      end
    end
  end

  // address of the words after word 0
  always_ff @(posedge clk) begin
    if (issue) begin
      if (read_word == 7'd0) begin
        next_address <= {stream_bin, stream_bin};
      end
      else if (read_word[1:0] == 2'd3) begin
        next_address <= next_address + 8'd1;
      end
    end
  end

  // snapshot counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_count <= '0;
      found <= 1'b0;
      evt_snap_cap <= 1'b0;
      drop_snapshots <= 16'd0;
    end
    else begin
      if (snapshot_start) begin
        bin_count[snap_bin] <= selected_count + 10'd1;
      end
      if (harvest_last) begin
        bin_count[harv_bin] <= 10'd0;
      end
      // Clear the choice when a harvest ends, because it was made from the count that the end
      // clears and would harvest the same bin again.
      found <= !harvest_last && (|qualified);
      evt_snap_cap <= snapshot_drop;
      if (clear_drops) begin
        drop_snapshots <= 16'd0;
      end else if (snapshot_drop && (drop_snapshots != 16'hffff)) begin
        drop_snapshots <= drop_snapshots + 16'd1;
      end
    end
  end

  // chosen bin
  always_ff @(posedge clk) begin
    found_bin <= any_later ? first_later : first_any;
  end

  // restart flag of the current snapshot
  always_ff @(posedge clk) begin
    if (snapshot_start) begin
      restart <= first_snapshot;
    end
  end

  // harvest stream
  // harv_bin also tells the search where to resume, so it resets to bin 14 and the first search
  // after a reset starts at bin 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      harv_start <= 1'b0;
      harv_end <= 1'b0;
      harv_bin <= LAST_BIN;
      harv_valid <= 1'b0;
      harv_pass <= 1'b1;
      harv_index <= LAST_WORD;
    end
    else begin
      harv_start <= harvest_go;
      harv_end <= harvest_last;
      if (harvest_go) begin
        harv_bin <= found_bin;
      end
      harv_valid <= harvest_capture || (harv_valid && !harv_ready);
      if (harvest_capture) begin
        harv_index <= (harv_index == LAST_WORD) ? 7'd0 : harv_index + 7'd1;
        if (harv_index == LAST_WORD) begin
          harv_pass <= ~harv_pass;
        end
      end
    end
  end

  // Select the operands of the next word, one copy for the real and one for the imaginary
  // partial products, so that each register drives half the multipliers.
  always_ff @(posedge clk) begin
    operand_real[0] <= snap_data[row0];
    operand_real[1] <= snap_data[column0];
    operand_real[2] <= snap_data[row1];
    operand_real[3] <= snap_data[column1];
    operand_imag[0] <= snap_data[row0];
    operand_imag[1] <= snap_data[column0];
    operand_imag[2] <= snap_data[row1];
    operand_imag[3] <= snap_data[column1];
  end

  // form partial products
  // The column sample is split into a signed upper and an unsigned lower nine bits, so that
  // each 18x18 product is completed by the sum in the next stage.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      logic signed [17:0] row_real;
      logic signed [17:0] row_imag;
      logic signed [8:0]  column_real_high;
      logic signed [9:0]  column_real_low;
      logic signed [8:0]  column_imag_high;
      logic signed [9:0]  column_imag_low;

      // real parts from the first copy
      row_real = operand_real[2 * entry][35:18];
      row_imag = operand_real[2 * entry][17:0];
      column_real_high = operand_real[2 * entry + 1][35:27];
      column_real_low = {1'b0, operand_real[2 * entry + 1][26:18]};
      column_imag_high = operand_real[2 * entry + 1][17:9];
      column_imag_low = {1'b0, operand_real[2 * entry + 1][8:0]};
      partial[entry][0] <= row_real * column_real_high;
      partial[entry][1] <= row_real * column_real_low;
      partial[entry][2] <= row_imag * column_imag_high;
      partial[entry][3] <= row_imag * column_imag_low;

      // imaginary parts from the second copy
      row_real = operand_imag[2 * entry][35:18];
      row_imag = operand_imag[2 * entry][17:0];
      column_real_high = operand_imag[2 * entry + 1][35:27];
      column_real_low = {1'b0, operand_imag[2 * entry + 1][26:18]};
      column_imag_high = operand_imag[2 * entry + 1][17:9];
      column_imag_low = {1'b0, operand_imag[2 * entry + 1][8:0]};
      partial[entry][4] <= row_imag * column_real_high;
      partial[entry][5] <= row_imag * column_real_low;
      partial[entry][6] <= row_real * column_imag_high;
      partial[entry][7] <= row_real * column_imag_low;
    end
  end

  // sum, round and scale the terms
  // Round to nearest: a floor here lowers every entry by half an LSB a snapshot, which
  // shows as a negative eigenvalue along the all-ones direction.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      logic signed [36:0] real_sum;
      logic signed [36:0] imag_sum;
      real_sum = ((37'($signed(partial[entry][0])) + 37'($signed(partial[entry][2]))) <<< 9)
               + 37'($signed(partial[entry][1])) + 37'($signed(partial[entry][3])) + TERM_HALF;
      imag_sum = ((37'($signed(partial[entry][4])) - 37'($signed(partial[entry][6]))) <<< 9)
               + 37'($signed(partial[entry][5])) - 37'($signed(partial[entry][7])) + TERM_HALF;
      term[2 * entry] <= 32'($signed(real_sum[TERM_SHIFT +: 23]));
      term[2 * entry + 1] <= 32'($signed(imag_sum[TERM_SHIFT +: 23]));
    end
  end

  // delay the restart flag to the capture
  always_ff @(posedge clk) begin
    restart_read <= issue_restart;
    restart_data <= restart_read;
  end

  // capture the read word, zero for a restarting bin
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= restart_data ? 128'd0 : bank_rdata[capture_bank];
    end
  end

  // Add the terms. Each term is held sign-extended to 32 bits, so that no register of it
  // drives more than one bit of the add.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      bank_wdata[127 - 32 * part -: 32] <= read_data[127 - 32 * part -: 32] + term[part];
    end
  end

  // accumulator banks
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    sram_256x128 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_enable[bank]),
      .we        (bank_write[bank]),
      .addr      (bank_address[bank]),
      .wdata     (bank_wdata),
      .rdata     (bank_rdata[bank])
    );
  end

  // check bank access
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && add_valid && (read_bank == write_bank)))
        else $error("accumulator bank %0d read and written in one cycle", read_bank);
      assert (cfg_snapshots != 10'd0)
        else $error("accumulator needs at least one snapshot a bin");
    end
  end

  assign harv_word = read_data;
  assign busy = state != IDLE;

endmodule
