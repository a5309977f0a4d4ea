module tl_rdb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [511:0] mc_rd_data,
  input  logic [8:0]   mc_rd_tag,

  output logic         rd_lookup_valid,
  output logic [8:0]   rd_lookup_tag,
  input  logic         rd_info_valid,
  input  logic [8:0]   rd_info_host_tag,
  input  logic [1:0]   rd_info_line,
  input  logic         rd_info_last,
  input  logic         rd_info_error,
  output logic         rdb_line_release,

  output logic         line_issue,
  output logic         line_valid,
  output logic [511:0] line_data,
  output logic [8:0]   line_host_tag,
  output logic [1:0]   line_index,
  output logic         line_last,
  output logic         line_error,
  input  logic         stream_room,

  input  logic [1:0]   cfg_inject,
  output logic [1:0]   inject_taken,
  output logic         ev_corrected,
  output logic         ev_uncorrected
);

  // port register
  logic         port_valid;
  logic [511:0] port_data;
  logic [8:0]   port_tag;

  // the table reserves lines before a read leaves, so ready only falls in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_rd_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      mc_rd_ready <= 1'b1;
      port_valid <= mc_rd_valid & mc_rd_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= mc_rd_data;
    port_tag <= mc_rd_tag;
  end

  assign rd_lookup_valid = port_valid;
  assign rd_lookup_tag = port_tag;

  // injection, double ahead of single
  logic [1:0] flip;

  always_comb begin
    inject_taken = 2'b00;
    flip = 2'b00;
    if (port_valid && cfg_inject[1]) begin
      inject_taken = 2'b10;
      flip = 2'b11;
    end else if (port_valid && cfg_inject[0]) begin
      inject_taken = 2'b01;
      flip = 2'b01;
    end
  end

  // banks
  logic         read_issue;
  logic         read_valid;
  logic [511:0] read_data;
  logic         read_corrected;
  logic         read_uncorrectable;

  tl_buf_store u_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_valid        (port_valid),
    .write_data         (port_data),
    .write_flip         (flip),
    .read_request       (stream_room),
    .read_issue         (read_issue),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable)
  );

  assign line_issue = read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rdb_line_release <= 1'b0;
    else
      rdb_line_release <= read_issue;
  end

  // line metadata by arrival index
  logic [127:0][12:0] metadata;
  logic [6:0]         metadata_write;
  logic [6:0]         issued_index;
  logic [12:0]        issued_metadata;
  logic               metadata_bypass;

  // lines leave in arrival order, so the index of the line read out counts
  // the read-outs, from 127 after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metadata_write <= '0;
      issued_index <= '1;
    end else begin
      if (rd_info_valid)
        metadata_write <= metadata_write + 7'd1;
      if (read_issue)
        issued_index <= issued_index + 7'd1;
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_metadata
    logic gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_info_valid && metadata_write == 7'(i)),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    logic [12:0] value;

    always_ff @(posedge gclk)
      value <= {rd_info_error, rd_info_last, rd_info_line, rd_info_host_tag};

    assign metadata[i] = value;
  end

  // A line read out in the cycle after its write takes its entry as it
  // arrives. The index alone would also match after a wrap with all 128
  // entries waiting, hence the valid.
  assign metadata_bypass = rd_info_valid && metadata_write == issued_index;
  assign issued_metadata = metadata_bypass
                           ? {rd_info_error, rd_info_last, rd_info_line, rd_info_host_tag}
                           : metadata[issued_index];

  // line register
  logic line_gclk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line_data <= read_data;
    line_host_tag <= issued_metadata[8:0];
    line_index <= issued_metadata[10:9];
    line_last <= issued_metadata[11];
    line_error <= issued_metadata[12] | read_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      ev_corrected <= 1'b0;
      ev_uncorrected <= 1'b0;
    end else begin
      line_valid <= read_valid;
      ev_corrected <= read_valid & read_corrected;
      ev_uncorrected <= read_valid & read_uncorrectable;
    end
  end

endmodule
