module tl_buf_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [511:0] write_data,
  input  logic [1:0]   write_flip,

  input  logic         read_request,
  output logic         read_issue,

  output logic         read_valid,
  output logic [511:0] read_data,
  output logic         read_corrected,
  output logic         read_uncorrectable
);

  // Lines leave in arrival order, and each keeps the bank it was written to, so
  // that each bank is a circular buffer. A write that meets a read goes to the
  // other bank when that continues the alternation of the banks, or when no
  // write came in the cycle before and that bank is at most two lines ahead.
  // Otherwise the read waits a cycle. A write with no read evens the counts, so
  // that neither bank fills while the other has room.
  logic [1:0][6:0] count;
  logic [1:0][6:0] count_next;
  logic [1:0][5:0] write_row;
  logic [1:0][5:0] read_row;

  logic [6:0]   order_write;
  logic [6:0]   order_read;
  logic [7:0]   order_count;
  logic [7:0]   order_count_next;
  logic [127:0] line_bank;
  logic         has_line;
  logic         one_line;
  logic         head_bank;
  logic         away_bank;
  logic         target_bank;
  logic         read_candidate;

  // registered from the next counts, so that the read enable sees flops alone
  logic [1:0] bank_full;
  logic [1:0] within_two;
  logic       lighter_bank;
  logic       last_bank;
  logic       write_before;
  logic       steer;

  assign away_bank = ~head_bank;
  assign read_candidate = read_request & has_line;
  assign steer = ~bank_full[away_bank]
                 & (last_bank == head_bank | bank_full[head_bank] | ~write_before & within_two[away_bank]);
  assign target_bank = read_candidate ? (steer ? away_bank : head_bank) : lighter_bank;
  assign read_issue = read_candidate & ~(write_valid & ~steer);
  assign order_count_next = order_count + 8'(write_valid) - 8'(read_issue);

  always_comb begin
    for (int b = 0; b < 2; b++)
      count_next[b] = count[b]
                      + 7'(write_valid && target_bank == 1'(b))
                      - 7'(read_issue && head_bank == 1'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_row <= '0;
      read_row <= '0;
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      has_line <= 1'b0;
      one_line <= 1'b0;
      bank_full <= 2'b00;
      within_two <= 2'b11;
      lighter_bank <= 1'b0;
      last_bank <= 1'b1;
      write_before <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_valid && target_bank == 1'(b))
          write_row[b] <= write_row[b] + 6'd1;
        if (read_issue && head_bank == 1'(b))
          read_row[b] <= read_row[b] + 6'd1;
        bank_full[b] <= count_next[b] == 7'd64;
        within_two[b] <= 8'(count_next[b]) <= 8'(count_next[1 - b]) + 8'd2;
      end
      count <= count_next;

      write_before <= write_valid;
      if (write_valid) begin
        order_write <= order_write + 7'd1;
        last_bank <= target_bank;
      end
      if (read_issue)
        order_read <= order_read + 7'd1;
      order_count <= order_count_next;
      has_line <= order_count_next != 8'd0;
      one_line <= order_count_next == 8'd1;

      if (count_next[0] != count_next[1])
        lighter_bank <= count_next[1] < count_next[0];
      else
        lighter_bank <= write_valid ? ~target_bank : ~last_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid)
      line_bank[order_write] <= target_bank;
  end

  // The head bank is loaded a cycle ahead from the next line's bit, so the
  // 128-way select stays off the read enable. A write into an empty buffer, or
  // into one whose only line leaves, becomes the next head itself.
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_bank <= 1'b0;
    else if (!has_line || (one_line && read_issue))
      head_bank <= target_bank;
    else if (read_issue)
      head_bank <= line_bank[order_read + 7'd1];
  end

  // check bits, then the injected flips on chunk 0
  logic [63:0]  write_check;
  logic [511:0] stored_data;

  for (genvar c = 0; c < 8; c++) begin : g_encode
    secded_72_64_enc u_enc (
      .data  (write_data[64*c +: 64]),
      .check (write_check[8*c +: 8])
    );
  end

  assign stored_data = {write_data[511:2], write_data[1:0] ^ write_flip};

  // The check bits are registered and reach the register file one edge after
  // their data reach the RAMs, so that the encoder does not end at the macro
  // pins.
  logic        check_write;
  logic        check_bank;
  logic [5:0]  check_row;
  logic [63:0] check_pending;
  logic        check_gclk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gclk        (check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    check_bank <= target_bank;
    check_row <= write_row[target_bank];
    check_pending <= write_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_write <= 1'b0;
    else
      check_write <= write_valid;
  end

  // banks
  logic [1:0][511:0] bank_data;
  logic [1:0][63:0]  bank_check;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tl_buf_bank u_bank (
      .clk         (clk),
      .write       (write_valid && target_bank == 1'(b)),
      .write_row   (write_row[b]),
      .write_data  (stored_data),
      .check_write (check_write && check_bank == 1'(b)),
      .check_row   (check_row),
      .check_data  (check_pending),
      .read        (read_issue && head_bank == 1'(b)),
      .read_row    (read_row[b]),
      .read_data   (bank_data[b]),
      .read_check  (bank_check[b])
    );
  end

  // A line read at the edge where its check bits are written would read an
  // undefined register file word, so those check bits are taken from a copy.
  logic        check_bypass;
  logic [63:0] bypass_check;
  logic        bypass_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_bypass <= 1'b0;
    else
      check_bypass <= read_issue & check_write & check_bank == head_bank
                      & check_row == read_row[head_bank];
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (check_write),
    .test_enable (scan_en),
    .gclk        (bypass_gclk)
  );

  always_ff @(posedge bypass_gclk)
    bypass_check <= check_pending;

  // read-out, checked in the cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_issue;
  end

  // The bank select is loaded at every edge and used only with read_valid.
  // One copy per chunk keeps each select net to 72 mux loads, so that its
  // buffering stays inside the RAM read.
  logic [7:0] read_bank;

  always_ff @(posedge clk)
    read_bank <= {8{head_bank}};

  logic [511:0] raw_data;
  logic [63:0]  raw_check;
  logic [7:0]   chunk_corrected;
  logic [7:0]   chunk_uncorrectable;

  for (genvar c = 0; c < 8; c++) begin : g_decode
    assign raw_data[64*c +: 64] = read_bank[c] ? bank_data[1][64*c +: 64] : bank_data[0][64*c +: 64];

    always_comb begin
      if (check_bypass)
        raw_check[8*c +: 8] = bypass_check[8*c +: 8];
      else if (read_bank[c])
        raw_check[8*c +: 8] = bank_check[1][8*c +: 8];
      else
        raw_check[8*c +: 8] = bank_check[0][8*c +: 8];
    end

    secded_72_64_dec u_dec (
      .data          (raw_data[64*c +: 64]),
      .check         (raw_check[8*c +: 8]),
      .data_out      (read_data[64*c +: 64]),
      .corrected     (chunk_corrected[c]),
      .uncorrectable (chunk_uncorrectable[c])
    );
  end

  assign read_corrected = |chunk_corrected;
  assign read_uncorrectable = |chunk_uncorrectable;

  // the caller reserves space, so a write always finds a free line
  always_ff @(posedge clk) begin
    if (rst_n && write_valid)
      assert (!count[target_bank][6]);
    if (rst_n && has_line)
      assert (head_bank == line_bank[order_read]);
    if (rst_n && read_issue)
      assert (count[head_bank] != 7'd0);
  end

endmodule
