// 256 x 64 single-port SRAM wrapper
module rxe_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Chip enable is held off during scan shift so that shifting never writes the array.
  logic ce_gated;
  assign ce_gated = ce & ~scan_en;

  // The macro's clock runs only in a cycle that accesses it, and in scan shift. Its
  // output holds between accesses, as with the chip enable low.
  logic gclk;

  rxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeram_256x64 u_ram (
    .clk     (gclk),
    .ce_in   (ce_gated),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
