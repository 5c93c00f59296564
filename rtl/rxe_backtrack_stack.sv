// Backtrack stack of one pipe: choice points in one 256 x 64 macro
module rxe_backtrack_stack (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       push,
  input  logic       pop,
  input  logic [7:0] addr,
  input  logic [8:0] push_pc,
  input  logic [9:0] push_offset,
  input  logic [9:0] push_capture0,
  input  logic [9:0] push_capture1,
  output logic [8:0] pop_pc,
  output logic [9:0] pop_offset,
  output logic [9:0] pop_capture0,
  output logic [9:0] pop_capture1
);

  logic [63:0] entry_write;
  logic [63:0] entry_read;

  // Entry layout
  assign entry_write = {25'd0, push_capture1, push_capture0, push_offset, push_pc};

  rxe_sram_256x64 u_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (push | pop),
    .we      (push),
    .addr    (addr),
    .wdata   (entry_write),
    .rdata   (entry_read)
  );

  assign pop_pc       = entry_read[8:0];
  assign pop_offset   = entry_read[18:9];
  assign pop_capture0 = entry_read[28:19];
  assign pop_capture1 = entry_read[38:29];

  logic unused_entry_bits;
  assign unused_entry_bits = ^entry_read[63:39];

endmodule
