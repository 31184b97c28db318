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
  logic [3:0] count;
  logic       ready;
  logic       tag15_seen;
  logic [3:0] short_words;

  // snapshot buffers
  logic [1:0][3:0]                    buffer_bin;
  logic [1:0][NUM_MICS-1:0][35:0]     buffer;

  logic        accept;
  logic        invalid_tag;
  logic        same_bin;
  logic [3:0]  position;
  logic        store;
  logic        complete;
  logic        head;
  logic [1:0]  full_next;
  logic        fill_next;
  logic        ready_kept;
  logic        ready_switched;
  logic [16:0] drop_sum;

  // handshake
  // Gate the ready flop with rst_n so that no word is taken in the first cycle of a reset, before
  // the flop itself has been cleared.
  assign spec_ready = ready & rst_n;
  assign accept = spec_valid & spec_ready;

  // place the word in its burst
  assign invalid_tag = spec_bin == INVALID_BIN;
  assign same_bin = spec_bin == buffer_bin[fill];
  assign position = same_bin ? count : 4'd0;
  assign store = accept & ~invalid_tag;
  // A burst at word 15 already holds a valid tag, so a word that matches it is never tagged 15.
  assign complete = accept & same_bin & (count == LAST_MIC);

  // offer the oldest complete buffer
  // Only three buffer states occur: none full, the other buffer full, or both full with fill
  // pointing at the older one, so the head needs no register of its own.
  assign head = full[fill] ? fill : ~fill;
  assign snap_valid = |full;
  assign snap_bin = buffer_bin[head];
  assign snap_data = buffer[head];

  // buffer states after this cycle
  always_comb begin
    full_next = full;
    if (snap_release) begin
      full_next[head] = 1'b0;
    end
    if (complete) begin
      full_next[fill] = 1'b1;
    end
    fill_next = fill ^ complete;
  end

  // readiness for the next cycle, chosen late by complete
  assign ready_kept = ~(full[fill] & ~(snap_release & (head == fill)));
  assign ready_switched = ~(full[~fill] & ~(snap_release & (head == ~fill)));

  // count dropped words
  assign drop_sum = {1'b0, drop_words} + 17'(short_words) + 17'(tag15_seen);

  // framing state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      fill <= 1'b0;
      count <= 4'd0;
      ready <= 1'b0;
      tag15_seen <= 1'b0;
      short_words <= 4'd0;
      drop_words <= 16'd0;
    end
    else begin
      full <= full_next;
      fill <= fill_next;
      ready <= complete ? ready_switched : ready_kept;
      if (accept) begin
        count <= invalid_tag ? 4'd0 : position + 4'd1;
      end
      tag15_seen <= accept & invalid_tag;
      short_words <= (accept & ~same_bin) ? count : 4'd0;
      // A clear wins over a drop counted at the same edge.
      if (clear_drops) begin
        drop_words <= 16'd0;
      end else begin
        drop_words <= drop_sum[16] ? 16'hffff : drop_sum[15:0];
      end
    end
  end

  // store the word
  always_ff @(posedge clk) begin
    if (store) begin
      buffer[fill][position] <= spec_data;
      buffer_bin[fill] <= spec_bin;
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
