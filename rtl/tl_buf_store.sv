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

  // Lines alternate banks in arrival order, and each bank is a circular
  // buffer, because lines leave in the order in which they were written. A
  // write that meets a read of its own bank is held for one cycle and written
  // at the next edge, when the read has moved on to the other bank. Reads
  // never wait for writes, and writes never stall.
  logic [1:0][5:0] write_row;
  logic [1:0][5:0] read_row;

  logic [6:0] order_write;
  logic [6:0] order_read;
  logic [7:0] order_count;
  logic [7:0] order_count_next;
  logic       has_line;
  logic       head_bank;
  logic       target_bank;

  assign target_bank = order_write[0];
  assign head_bank = order_read[0];

  assign read_issue = read_request & has_line;
  assign order_count_next = order_count + 8'(write_valid) - 8'(read_issue);

  // write held for a cycle
  logic         hold_valid;
  logic         hold_bank;
  logic [511:0] hold_data;
  logic [63:0]  hold_check;
  logic         write_meets_read;
  logic         write_direct;
  logic [1:0]   bank_write;
  logic [1:0]   from_hold;

  assign write_meets_read = write_valid & read_issue & target_bank == head_bank;
  assign write_direct = write_valid & ~write_meets_read;

  for (genvar b = 0; b < 2; b++) begin : g_write
    assign from_hold[b] = hold_valid & hold_bank == 1'(b);
    assign bank_write[b] = from_hold[b] | write_direct & target_bank == 1'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row <= '0;
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      has_line <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (bank_write[b])
          write_row[b] <= write_row[b] + 6'd1;
        if (read_issue && head_bank == 1'(b))
          read_row[b] <= read_row[b] + 6'd1;
      end

      if (write_valid)
        order_write <= order_write + 7'd1;
      if (read_issue)
        order_read <= order_read + 7'd1;
      order_count <= order_count_next;
      has_line <= order_count_next != 8'd0;
      hold_valid <= write_meets_read;
    end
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

  logic hold_gclk;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (write_meets_read),
    .test_enable (scan_en),
    .gclk        (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_bank <= target_bank;
    hold_data <= stored_data;
    hold_check <= write_check;
  end

  // The check bits are registered and reach the register file one edge after
  // their data reach the RAMs, so that the encoder does not end at the macro
  // pins. Both banks can be written at one edge, so each has its own.
  logic [1:0]       check_write;
  logic [1:0][5:0]  check_row;
  logic [1:0][63:0] check_pending;
  logic             check_gclk;

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (|bank_write),
    .test_enable (scan_en),
    .gclk        (check_gclk)
  );

  always_ff @(posedge check_gclk) begin
    for (int b = 0; b < 2; b++) begin
      check_row[b] <= write_row[b];
      check_pending[b] <= from_hold[b] ? hold_check : write_check;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_write <= 2'b00;
    else
      check_write <= bank_write;
  end

  // banks
  logic [1:0][511:0] bank_data;
  logic [1:0][63:0]  bank_check;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tl_buf_bank u_bank (
      .clk         (clk),
      .write       (bank_write[b]),
      .write_row   (write_row[b]),
      .write_data  (from_hold[b] ? hold_data : stored_data),
      .check_write (check_write[b]),
      .check_row   (check_row[b]),
      .check_data  (check_pending[b]),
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
      check_bypass <= read_issue & check_write[head_bank] & check_row[head_bank] == read_row[head_bank];
  end

  clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (|check_write),
    .test_enable (scan_en),
    .gclk        (bypass_gclk)
  );

  always_ff @(posedge bypass_gclk)
    bypass_check <= check_pending[head_bank];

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

  // The caller reserves space, so a write always finds a free line. Lines
  // alternate banks, so the read after the one that held a write is of the
  // other bank, and the held write never meets a read or another write.
  logic [1:0][6:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      for (int b = 0; b < 2; b++)
        count[b] <= count[b] + 7'(bank_write[b]) - 7'(read_issue && head_bank == 1'(b));
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 2; b++)
        if (bank_write[b])
          assert (!count[b][6]);
      if (hold_valid) begin
        assert (!(read_issue && head_bank == hold_bank));
        assert (!(write_direct && target_bank == hold_bank));
      end
      if (read_issue)
        assert (count[head_bank] != 7'd0);
    end
  end

endmodule
