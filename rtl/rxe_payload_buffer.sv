// Payload buffer of one pipe: sixteen windows of sixteen 32-byte rows in two
// 256 x 128 banks. A read returns the 32 bytes that start at the 16-byte boundary at
// or below the offset, in bank order (low bank in bits 127:0), so the low bank reads
// the next row when the offset lies in the upper half of a row. A write hits both
// banks at one address.
module rxe_payload_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [3:0]   rd_window,
  input  logic [4:0]   rd_half,
  input  logic         wr_en,
  input  logic [3:0]   wr_window,
  input  logic [3:0]   wr_row,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  logic [3:0]   low_row;
  logic [7:0]   low_addr;
  logic [7:0]   high_addr;
  logic [127:0] low_data;
  logic [127:0] high_data;

  // Read and write addresses
  assign low_row   = rd_half[4:1] + {3'd0, rd_half[0]};
  assign low_addr  = wr_en ? {wr_window, wr_row} : {rd_window, low_row};
  assign high_addr = wr_en ? {wr_window, wr_row} : {rd_window, rd_half[4:1]};

  rxe_sram_256x128 u_bank_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rd_en | wr_en),
    .we      (wr_en),
    .addr    (low_addr),
    .wdata   (wr_data[127:0]),
    .rdata   (low_data)
  );

  rxe_sram_256x128 u_bank_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (rd_en | wr_en),
    .we      (wr_en),
    .addr    (high_addr),
    .wdata   (wr_data[255:128]),
    .rdata   (high_data)
  );

  assign rd_data = {high_data, low_data};

endmodule
