module tl_buf_bank (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   write_row,
  input  logic [511:0] write_data,
  input  logic         check_write,
  input  logic [5:0]   check_row,
  input  logic [63:0]  check_data,
  input  logic         read,
  input  logic [5:0]   read_row,
  output logic [511:0] read_data,
  output logic [63:0]  read_check
);

  logic [5:0] row;

  assign row = write ? write_row : read_row;

  sram_64x256 u_low (
    .clk   (clk),
    .ce    (write | read),
    .we    (write),
    .addr  (row),
    .wdata (write_data[255:0]),
    .rdata (read_data[255:0])
  );

  sram_64x256 u_high (
    .clk   (clk),
    .ce    (write | read),
    .we    (write),
    .addr  (row),
    .wdata (write_data[511:256]),
    .rdata (read_data[511:256])
  );

  regfile_64x64 u_check (
    .clk   (clk),
    .wen   (check_write),
    .waddr (check_row),
    .wdata (check_data),
    .ren   (read),
    .raddr (read_row),
    .rdata (read_check)
  );

endmodule
