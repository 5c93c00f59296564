// Payload buffer of one pipe: sixteen windows of sixteen 32-byte rows in two
// 256 x 128 banks. A read returns the 32 bytes that start at the 16-byte boundary at
// or below the offset, in bank order (low bank in bits 127:0), so the low bank reads
// the next row when the offset lies in the upper half of a row. A compare uses the
// bytes from the offset to six beyond it, so a read enables only the bank or banks
// that hold those bytes; the other bank keeps its last output, which no byte of the
// compare takes. A write hits both banks at one address.
module rxe_payload_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rd_en,
  input  logic [3:0]   rd_window,
  input  logic [8:0]   rd_offset,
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
  logic         spill;
  logic         low_read;
  logic         high_read;

  // Read and write addresses
  assign low_row   = rd_offset[8:5] + {3'd0, rd_offset[4]};
  assign low_addr  = wr_en ? {wr_window, wr_row} : {rd_window, low_row};
  assign high_addr = wr_en ? {wr_window, wr_row} : {rd_window, rd_offset[8:5]};

  // Banks a read needs: the half that holds the offset, and the other half too when
  // the six bytes beyond it cross the 16-byte boundary (offset bits 3:0 of 10 or more).
  assign spill     = rd_offset[3] & (rd_offset[2] | rd_offset[1]);
  assign low_read  = rd_en & (~rd_offset[4] | spill);
  assign high_read = rd_en & (rd_offset[4] | spill);

  rxe_sram_256x128 u_bank_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (low_read | wr_en),
    .we      (wr_en),
    .addr    (low_addr),
    .wdata   (wr_data[127:0]),
    .rdata   (low_data)
  );

  rxe_sram_256x128 u_bank_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (high_read | wr_en),
    .we      (wr_en),
    .addr    (high_addr),
    .wdata   (wr_data[255:128]),
    .rdata   (high_data)
  );

  assign rd_data = {high_data, low_data};

endmodule
