// Spectrum input framing
module spec_input
  import bfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      spec_valid,
  output logic                      spec_ready,
  input  logic [35:0]               spec_data,
  input  logic [3:0]                spec_bin,

  output logic                      snap_valid,
  output logic [3:0]                snap_bin,
  output logic [NUM_MICS-1:0][35:0] snap_data,
  input  logic                      snap_release,

  output logic                      evt_tag15,
  output logic                      evt_short_burst,
  output logic                      evt_spec_stall,
  input  logic                      clear_drops,
  output logic [15:0]               drop_words
);

  localparam logic [3:0] INVALID_BIN = 4'(NUM_BINS);
  localparam logic [3:0] LAST_MIC = 4'(NUM_MICS - 1);

  // control state
  logic [1:0] full;
  logic       fill;
  logic       ready;
  logic [3:0] burst_count;
  logic       cut_seen;
  logic       tag15_seen;
  logic [3:0] burst_bin;

  // buffer write, one edge behind the transfer
  logic        write_pending;
  logic [35:0] write_word;
  logic        write_fill;
  logic [3:0]  write_position;

  // snapshot buffers
  logic [1:0][3:0]                    buffer_bin;
  logic [1:0][NUM_MICS-1:0][35:0]     buffer;

  // port decode
  // Synthesis sees more time on the port paths than placement does and would merge these terms
  // into the state logic. They are kept as nets, so that spec_valid and the tag comparison meet
  // the terms from registered state only at the last gates before each flop.
  (* keep *) logic accept;
  (* keep *) logic invalid_tag;
  (* keep *) logic same_bin;
  (* keep *) logic last_match;
  (* keep *) logic complete;

  // next values from registered state
  (* keep *) logic [3:0] count;
  (* keep *) logic [3:0] count_same;
  (* keep *) logic       closing;
  (* keep *) logic [1:0] full_kept;
  (* keep *) logic [1:0] full_switched;
  (* keep *) logic       ready_kept;
  (* keep *) logic       ready_switched;

  logic [3:0]  short_words;
  logic        head;
  logic [16:0] drop_sum;

  // handshake
  // Gate the ready flop with rst_n so that no word is taken in the first cycle of a reset, before
  // the flop itself has been cleared.
  assign spec_ready = ready & rst_n;
  assign accept = spec_valid & spec_ready;

  // count the words of the burst
  // burst_count holds the count as if the last word taken had gone on with its burst, and the
  // flags of a cut and of a word tagged 15 correct it a cycle later. The tag comparison then
  // reaches only cut_seen and the last-word term.
  always_comb begin
    count = burst_count;
    if (cut_seen) begin
      count = 4'd1;
    end
    if (tag15_seen) begin
      count = 4'd0;
    end
  end
  assign count_same = count + 4'd1;

  // words of a cut burst
  assign short_words = cut_seen ? burst_count - 4'd1 : 4'd0;

  // compare the tag
  // Compare with burst_bin rather than with the buffer's own tag, which is written an edge late.
  assign invalid_tag = spec_bin == INVALID_BIN;
  assign same_bin = spec_bin == burst_bin;

  // complete a snapshot
  // A burst at word 15 already holds a valid tag, so a word that matches it is never tagged 15.
  assign closing = spec_ready & (count == LAST_MIC);
  assign last_match = closing & same_bin;
  assign complete = spec_valid & last_match;

  // offer the oldest complete buffer
  // Only three buffer states occur: none full, the other buffer full, or both full with fill
  // pointing at the older one, so the head needs no register of its own.
  assign head = full[fill] ? fill : ~fill;
  assign snap_valid = |full;
  assign snap_bin = buffer_bin[head];
  assign snap_data = buffer[head];

  // buffer states after this cycle, with the buffer kept or switched, chosen late by complete
  always_comb begin
    full_kept = full;
    if (snap_release) begin
      full_kept[head] = 1'b0;
    end
    full_switched = full_kept;
    full_switched[fill] = 1'b1;
  end
  assign ready_kept = ~full_kept[fill];
  assign ready_switched = ~full_kept[~fill];

  // count dropped words
  assign drop_sum = {1'b0, drop_words} + 17'(short_words) + 17'(tag15_seen);

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      fill <= 1'b0;
      ready <= 1'b0;
      burst_count <= 4'd0;
      cut_seen <= 1'b0;
      tag15_seen <= 1'b0;
      burst_bin <= INVALID_BIN;
      write_pending <= 1'b0;
      drop_words <= 16'd0;
    end
    else begin
      full <= complete ? full_switched : full_kept;
      fill <= complete ? ~fill : fill;
      ready <= complete ? ready_switched : ready_kept;
      burst_count <= accept ? count_same : count;
      cut_seen <= accept & ~same_bin;
      tag15_seen <= accept & invalid_tag;
      // burst_bin also takes the tag of a dropped word tagged 15, which leaves count at 0.
      if (accept) begin
        burst_bin <= spec_bin;
      end
      write_pending <= accept & ~invalid_tag;
      // A clear wins over a drop counted at the same edge.
      if (clear_drops) begin
        drop_words <= 16'd0;
      end else begin
        drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      end
    end
  end

  // hold the word for its buffer write
  always_ff @(posedge clk) begin
    write_word <= spec_data;
  end

  // find the place of the held word
  // Its transfer advanced count past its position, and switched fill if it completed the
  // snapshot, which left count at 0.
  assign write_position = count - 4'd1;
  assign write_fill = fill ^ (count == 4'd0);

  // store the word
  // The write lands one edge after the transfer, so that no port drives the enables of the buffer
  // flops. Word 15 of a snapshot is therefore written one edge after snap_valid rises, and the
  // accumulator first reads microphone 15 at word 7 of the snapshot.
  always_ff @(posedge clk) begin
    if (write_pending) begin
      buffer[write_fill][write_position] <= write_word;
      buffer_bin[write_fill] <= burst_bin;
    end
  end

  // events
  assign evt_tag15 = tag15_seen;
  assign evt_short_burst = |short_words;

  // A word offered while ready is low is a stall. The ready flop is cleared at reset, so in the
  // first cycle after the release ready is low with both buffers empty, and that cycle is not
  // counted. Otherwise ready is low only while the buffer being filled is full.
  assign evt_spec_stall = spec_valid & ~spec_ready & (full[0] | full[1]);

endmodule
