// Bytecode store of one pipe: 512 words of 64 bits in two 256 x 64 banks,
// word n in bank n[8]
module rxe_bytecode_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [7:0]  bank_addr;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic        read_bank;

  // Bank select
  assign bank_addr  = wr_en ? wr_addr[7:0] : rd_addr[7:0];
  assign bank_we[0] = wr_en & ~wr_addr[8];
  assign bank_we[1] = wr_en & wr_addr[8];
  assign bank_ce[0] = bank_we[0] | (rd_en & ~rd_addr[8]);
  assign bank_ce[1] = bank_we[1] | (rd_en & rd_addr[8]);

  rxe_sram_256x64 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr),
    .wdata   (wr_data),
    .rdata   (bank0_data)
  );

  rxe_sram_256x64 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr),
    .wdata   (wr_data),
    .rdata   (bank1_data)
  );

  // Read data select
  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_bank <= rd_addr[8];
    end
  end

  assign rd_data = read_bank ? bank1_data : bank0_data;

endmodule
