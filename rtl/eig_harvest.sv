// Eigensolver harvest and identity fill
module eig_harvest (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                harv_start,
  input  logic                harv_valid,
  input  logic                harv_pass,
  input  logic [6:0]          harv_index,
  input  logic [127:0]        harv_word,
  input  logic                harv_end,
  output logic                harv_ready,
  output logic signed [5:0]   shift,
  output logic                finished,
  output logic [1:0]          work_write,
  output logic [1:0][6:0]     work_addr,
  output logic [1:0][55:0]    work_data,
  output logic                identity_write,
  output logic [6:0]          identity_addr,
  output logic [1:0][55:0]    identity_data
);

  localparam logic [6:0] LAST_WORD = 7'd67;

  // row and column of upper-triangle entry e, row-major order
  function automatic logic [7:0] entry_position(input logic [7:0] entry);
    logic [7:0] first;
    logic [3:0] row;
    logic [7:0] column;
    first = 8'd0;
    row = 4'd0;
    for (int r = 0; r < 16; r++) begin
      if (entry >= 8'(16 * r - r * (r - 1) / 2)) begin
        row = 4'(r);
        first = 8'(16 * r - r * (r - 1) / 2);
      end
    end
    column = 8'(row) + entry - first;
    entry_position = {row, column[3:0]};
  endfunction

  logic active;
  logic end_seen;
  logic [1:0] settle;
  logic word_valid;
  logic word_pass;
  logic [6:0] word_index;
  logic [127:0] word;
  logic word_half;
  logic [7:0] identity_count;
  logic pass1_advance;
  logic select_valid;
  logic select_load;
  logic select_free;
  logic entry_valid;
  logic entry_load;
  logic entry_free;
  logic entry_last;
  logic upper_done;

  // accept a word when the select stage can take its second entry
  assign harv_ready = rst_n && active && settle == 2'd0 && (!word_valid || !word_pass || (pass1_advance && word_half));
  assign pass1_advance = word_valid && word_pass && select_free;
  assign select_load = pass1_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      end_seen <= 1'b0;
      settle <= 2'd0;
      word_valid <= 1'b0;
      word_half <= 1'b0;
      identity_count <= 8'd128;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (harv_start) begin
        active <= 1'b1;
        end_seen <= 1'b0;
        settle <= 2'd0;
        word_valid <= 1'b0;
        word_half <= 1'b0;
        identity_count <= 8'd0;
      end else if (active) begin
        if (harv_valid && harv_ready) begin
          word_valid <= 1'b1;
        end else if (word_valid && (!word_pass || (pass1_advance && word_half))) begin
          word_valid <= 1'b0;
        end
        if (pass1_advance) begin
          word_half <= !word_half;
        end
        if (harv_valid && harv_ready && !harv_pass && harv_index == LAST_WORD) begin
          settle <= 2'd2;
        end else if (settle != 2'd0) begin
          settle <= settle - 2'd1;
        end
        if (identity_count[7] == 1'b0) begin
          identity_count <= identity_count + 8'd1;
        end
        if (harv_end) begin
          end_seen <= 1'b1;
        end
        if ((end_seen || harv_end) && !word_valid && !select_valid && !entry_valid && identity_count[7]
            && !(harv_valid && harv_ready)) begin
          active <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  // capture the word
  always_ff @(posedge clk) begin
    if (harv_valid && harv_ready) begin
      word_pass <= harv_pass;
      word_index <= harv_index;
      word <= harv_word;
    end
  end

  // find the diagonal entry of a word
  logic [7:0] position_first;
  logic [7:0] position_second;
  logic diagonal_found;
  logic signed [31:0] diagonal_value;

  always_comb begin
    position_first = entry_position({word_index, 1'b0});
    position_second = entry_position({word_index, 1'b1});
    diagonal_found = 1'b0;
    diagonal_value = '0;
    if (position_first[7:4] == position_first[3:0]) begin
      diagonal_found = 1'b1;
      diagonal_value = word[127:96];
    end
    if (position_second[7:4] == position_second[3:0]) begin
      diagonal_found = 1'b1;
      diagonal_value = word[63:32];
    end
  end

  // keep the largest diagonal entry of the first pass
  logic candidate_valid;
  logic signed [31:0] candidate;
  logic signed [31:0] largest;

  always_ff @(posedge clk) begin
    if (!rst_n || harv_start) begin
      candidate_valid <= 1'b0;
      largest <= '0;
    end else begin
      candidate_valid <= active && word_valid && !word_pass && diagonal_found;
      if (candidate_valid && candidate > largest) begin
        largest <= candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate <= diagonal_value;
  end

  // choose the block shift: largest diagonal into [2^20, 2^21)
  logic [5:0] largest_length;
  logic [4:0] shift_offset;

  always_comb begin
    largest_length = 6'd0;
    for (int k = 0; k < 31; k++) begin
      if (largest[k]) begin
        largest_length = 6'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (largest > 0) begin
      shift <= 6'sd21 - $signed(largest_length);
      shift_offset <= 5'(6'sd31 - $signed(largest_length));
    end else begin
      shift <= 6'sd0;
      shift_offset <= 5'd10;
    end
  end

  // Select one entry of the word and scale it into the working format. The shift holds
  // still through the second pass, so the scaling sits a stage ahead of the negation.
  logic [3:0] select_row;
  logic [3:0] select_column;
  logic signed [31:0] raw_re;
  logic signed [31:0] raw_im;
  logic signed [61:0] wide_re;
  logic signed [61:0] wide_im;
  logic signed [27:0] select_re;
  logic signed [27:0] select_im;

  always_comb begin
    raw_re = word_half ? word[63:32] : word[127:96];
    raw_im = word_half ? word[31:0] : word[95:64];
    wide_re = 62'(raw_re) <<< shift_offset;
    wide_im = 62'(raw_im) <<< shift_offset;
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      {select_row, select_column} <= word_half ? position_second : position_first;
      select_re <= wide_re[37:10];
      select_im <= wide_im[37:10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || harv_start) begin
      select_valid <= 1'b0;
    end else if (select_load) begin
      select_valid <= 1'b1;
    end else if (entry_load) begin
      select_valid <= 1'b0;
    end
  end

  assign entry_load = select_valid && entry_free;
  assign select_free = !select_valid || entry_load;

  // take the entry with the conjugate's imaginary part
  logic [3:0] entry_row;
  logic [3:0] entry_column;
  logic signed [27:0] entry_re;
  logic signed [27:0] entry_im;
  logic signed [27:0] entry_im_negative;

  always_ff @(posedge clk) begin
    if (entry_load) begin
      entry_row <= select_row;
      entry_column <= select_column;
      entry_re <= select_re;
      entry_im <= select_row == select_column ? 28'sd0 : select_im;
      entry_im_negative <= -select_im;
    end
  end

  // write the upper entry, then its conjugate into the lower triangle
  logic upper_bank;
  logic lower_bank;
  logic is_diagonal;
  logic lower_now;

  always_comb begin
    upper_bank = entry_column[3];
    lower_bank = entry_row[3];
    is_diagonal = entry_row == entry_column;
    lower_now = entry_valid && !is_diagonal && (upper_done || upper_bank != lower_bank);
    entry_last = entry_valid && (is_diagonal || upper_done || upper_bank != lower_bank);
    entry_free = !entry_valid || entry_last;
    work_write = '0;
    work_addr = '0;
    work_data = '0;
    if (entry_valid && !upper_done) begin
      work_write[upper_bank] = 1'b1;
      work_addr[upper_bank] = {entry_column[2:0], entry_row};
      work_data[upper_bank] = {entry_re, entry_im};
    end
    if (lower_now) begin
      work_write[lower_bank] = 1'b1;
      work_addr[lower_bank] = {entry_row[2:0], entry_column};
      work_data[lower_bank] = {entry_re, entry_im_negative};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || harv_start) begin
      entry_valid <= 1'b0;
      upper_done <= 1'b0;
    end else if (entry_load) begin
      entry_valid <= 1'b1;
      upper_done <= 1'b0;
    end else if (entry_last) begin
      entry_valid <= 1'b0;
      upper_done <= 1'b0;
    end else if (entry_valid) begin
      upper_done <= 1'b1;
    end
  end

  // write the identity into the eigenvector banks
  assign identity_write = active && !identity_count[7];
  assign identity_addr = identity_count[6:0];
  assign identity_data[0] = identity_count[3:0] == {1'b0, identity_count[6:4]} ? {28'sd67108864, 28'sd0} : '0;
  assign identity_data[1] = identity_count[3:0] == {1'b1, identity_count[6:4]} ? {28'sd67108864, 28'sd0} : '0;

endmodule
