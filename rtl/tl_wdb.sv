module tl_wdb #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [6:0]            chunk_valid,
  input  logic [6:0][63:0]      chunk_data,
  input  logic [LANES-1:0]      wr_alloc_valid,
  input  logic [LANES-1:0][8:0] wr_alloc_tag,
  input  logic [LANES-1:0][1:0] wr_alloc_len,
  input  logic                  wr_cmd_issued,

  output logic                  mc_wr_valid,
  input  logic                  mc_wr_ready,
  output logic [511:0]          mc_wr_data,
  output logic [8:0]            mc_wr_tag,

  output logic                  wr_done_valid,
  output logic [8:0]            wr_done_tag,
  output logic                  wr_done_error,
  output logic                  wr_credit_return,
  input  logic [7:0]            cfg_wr_credits,

  input  logic [1:0]            cfg_inject,
  output logic [1:0]            inject_taken,
  output logic                  ev_corrected,
  output logic                  ev_uncorrected,
  output logic [2:0]            ev_dropped_chunks
);

  // chunks owed by allocated writes
  logic [14:0] owed;
  logic [4:0]  new_lines;
  logic [14:0] available;
  logic [2:0]  chunk_count;
  logic [2:0]  accepted;
  logic [2:0]  dropped;

  always_comb begin
    new_lines = '0;
    for (int i = 0; i < LANES; i++)
      if (wr_alloc_valid[i])
        new_lines = new_lines + 5'(wr_alloc_len[i]) + 5'd1;
  end

  // chunks are packed from index 0
  always_comb begin
    chunk_count = '0;
    for (int j = 0; j < 7; j++)
      if (chunk_valid[j])
        chunk_count = 3'(j + 1);
  end

  // a flag for seven or more owed keeps the wide compare off the gate enables
  logic        owed_plenty;
  logic [14:0] owed_next;

  assign available = owed + {7'd0, new_lines, 3'd0};
  assign accepted = owed_plenty || new_lines != 5'd0 || owed[2:0] >= chunk_count
                    ? chunk_count
                    : owed[2:0];
  assign dropped = chunk_count - accepted;
  assign owed_next = available - 15'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      owed_plenty <= 1'b0;
    end else begin
      owed <= owed_next;
      owed_plenty <= owed_next >= 15'd7;
    end
  end

  // line assembly
  logic [2:0]       fill;
  logic [2:0]       fill_end;
  logic             complete;
  logic [7:0][63:0] assembly;
  logic [7:0][63:0] rotated;
  logic [7:0][63:0] chunk_padded;
  logic [7:0]       slot_load;

  assign {complete, fill_end} = 4'(fill) + 4'(accepted);

  assign chunk_padded = {64'd0, chunk_data};

  for (genvar q = 0; q < 8; q++) begin : g_slot
    logic [2:0] source;
    logic       gclk;

    assign source = 3'(q) - fill;
    assign rotated[q] = chunk_padded[source];
    assign slot_load[q] = source < accepted;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[q]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [63:0] value;

    always_ff @(posedge gclk)
      value <= rotated[q];

    assign assembly[q] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill_end;
  end

  // write register, one completed line a cycle at most
  logic             write_line_valid;
  logic [7:0][63:0] write_line;
  logic             write_line_gclk;

  clock_gate u_write_line_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gclk        (write_line_gclk)
  );

  always_ff @(posedge write_line_gclk) begin
    for (int q = 0; q < 8; q++)
      write_line[q] <= 3'(q) < fill ? assembly[q] : rotated[q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_line_valid <= 1'b0;
    else
      write_line_valid <= complete;
  end

  // injection, double ahead of single
  logic [1:0] flip;

  always_comb begin
    inject_taken = 2'b00;
    flip = 2'b00;
    if (write_line_valid && cfg_inject[1]) begin
      inject_taken = 2'b10;
      flip = 2'b11;
    end else if (write_line_valid && cfg_inject[0]) begin
      inject_taken = 2'b01;
      flip = 2'b01;
    end
  end

  // write descriptors in command order
  logic       head_valid;
  logic [8:0] head_tag;
  logic [1:0] head_len;
  logic       head_pop;

  tl_buf_write_list #(.LANES(LANES)) u_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (wr_alloc_valid),
    .push_tag   (wr_alloc_tag),
    .push_len   (wr_alloc_len),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_len   (head_len),
    .pop        (head_pop)
  );

  // drain
  logic [9:0]   issued;
  logic [1:0]   line_in_write;
  logic         last_line;
  logic [1:0]   occupancy;
  logic         in_flight;
  logic         read_request;
  logic         read_issue;
  logic         read_valid;
  logic [511:0] read_data;
  logic         read_corrected;
  logic         read_uncorrectable;

  assign last_line = line_in_write == head_len;
  assign read_request = head_valid & issued != 10'd0 & 3'(occupancy) + 3'(in_flight) <= 3'd2;
  assign head_pop = read_issue & last_line;

  tl_buf_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_valid        (write_line_valid),
    .write_data         (write_line),
    .write_flip         (flip),
    .read_request       (read_request),
    .read_issue         (read_issue),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable)
  );

  assign in_flight = read_valid;

  // the late pop only picks between two sums formed ahead
  logic [9:0] issued_added;
  logic [9:0] issued_popped;

  assign issued_added = issued + 10'(wr_cmd_issued);
  assign issued_popped = issued_added - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      line_in_write <= '0;
    end else begin
      issued <= head_pop ? issued_popped : issued_added;
      if (read_issue)
        line_in_write <= last_line ? 2'd0 : line_in_write + 2'd1;
    end
  end

  logic [8:0] read_tag;
  logic       read_last;
  logic       write_error;

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_tag <= head_tag;
      read_last <= last_line;
    end
  end

  // an uncorrectable line marks the rest of its write
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_error <= 1'b0;
    else if (read_valid)
      write_error <= ~read_last & (write_error | read_uncorrectable);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_corrected <= 1'b0;
      ev_uncorrected <= 1'b0;
    end else begin
      ev_corrected <= read_valid & read_corrected;
      ev_uncorrected <= read_valid & read_uncorrectable;
    end
  end

  // output register and skid
  logic       out_taken;
  logic       out_last;
  logic       out_error;

  tl_buf_skid #(.WIDTH(523)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (read_valid),
    .in_data   ({write_error | read_uncorrectable, read_last, read_tag, read_data}),
    .occupancy (occupancy),
    .out_valid (mc_wr_valid),
    .out_ready (mc_wr_ready),
    .out_data  ({out_error, out_last, mc_wr_tag, mc_wr_data}),
    .out_taken (out_taken)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_done_valid <= 1'b0;
    else
      wr_done_valid <= mc_wr_valid & mc_wr_ready & out_last;
  end

  always_ff @(posedge clk) begin
    if (mc_wr_valid && mc_wr_ready) begin
      wr_done_tag <= mc_wr_tag;
      wr_done_error <= out_error;
    end
  end

  // write-line credits returned and not yet drained
  logic [7:0] granted;
  logic [7:0] granted_next;

  assign granted_next = granted + 8'(wr_credit_return) - 8'(out_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
      wr_credit_return <= 1'b0;
    end else begin
      granted <= granted_next;
      wr_credit_return <= granted_next < cfg_wr_credits;
    end
  end

  // dropped chunks, up to seven a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_dropped_chunks <= '0;
    else
      ev_dropped_chunks <= dropped;
  end

endmodule
