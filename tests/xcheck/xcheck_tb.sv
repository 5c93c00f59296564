// Four-state reset bench of the RTL or a netlist
`timescale 1ns / 1ps

module xcheck_tb;

  localparam logic [31:0] ID = 32'h5258_4531;
  localparam int RESET_REG_CYCLES = 8;
  localparam int REPORT_LIMIT = 10;

  // Port flops clear at the third rising edge of their clock after the reset pin falls.
  localparam int RESET_ACTS_EDGE = 3;

  // clocks
  // reg_clk starts at an odd phase, so that its edges never meet those of clk.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.3;
    forever #5 reg_clk = ~reg_clk;
  end

  // design
  // Data inputs stay unknown while their valid or request is low, since the block samples them only
  // at a transfer.
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         pl_valid = 1'b0;
  logic [4:0]   pl_window = 'x;
  logic [3:0]   pl_row = 'x;
  logic [255:0] pl_data = 'x;
  logic         jd_valid = 1'b0;
  logic [63:0]  jd_data = 'x;
  logic         mr_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'bx;
  logic [15:0]  reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  wire          pl_ready;
  wire          jd_ready;
  wire          mr_valid;
  wire  [63:0]  mr_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  rxe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pl_valid  (pl_valid),
    .pl_ready  (pl_ready),
    .pl_window (pl_window),
    .pl_row    (pl_row),
    .pl_data   (pl_data),
    .jd_valid  (jd_valid),
    .jd_ready  (jd_ready),
    .jd_data   (jd_data),
    .mr_valid  (mr_valid),
    .mr_ready  (mr_ready),
    .mr_data   (mr_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // failures
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK MISMATCH at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // core side monitor, from the edge at which reset has acted
  int core_edges = 0;
  int reports_seen = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(negedge clk) begin
    if (core_edges >= RESET_ACTS_EDGE) begin
      if ($isunknown(pl_ready)) fail($sformatf("pl_ready is %b", pl_ready));
      if ($isunknown(jd_ready)) fail($sformatf("jd_ready is %b", jd_ready));
      if ($isunknown(mr_valid)) fail($sformatf("mr_valid is %b", mr_valid));
      if (mr_valid === 1'b1 && $isunknown(mr_data)) fail($sformatf("mr_data is %h while mr_valid is 1", mr_data));
    end
  end

  // register side monitor
  int reg_edges = 0;
  int acks_seen = 0;

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= RESET_ACTS_EDGE) begin
      if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h while reg_ack is 1", reg_rdata));
    end
  end

  // reset, then release
  initial begin
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // ID read on the register port
  logic reg_done = 1'b0;

  initial begin
    int wait_cycles;

    wait (reg_rst_n === 1'b1);
    repeat (8) @(negedge reg_clk);
    reg_addr = 16'h0000;
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 16) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail("reg_ack did not rise for the ID read");
    end else begin
      acks_seen++;
      if (reg_rdata !== ID) fail($sformatf("reg_rdata is %h for the ID register, expected %h", reg_rdata, ID));
    end
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_write = 1'bx;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 16) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack !== 1'b0) fail("reg_ack did not fall after the ID read");
    repeat (4) @(negedge reg_clk);
    reg_done = 1'b1;
  end

  // one job with no budget, which retires as aborted at its first issue
  localparam logic [7:0] JOB_ID = 8'hA5;
  localparam logic [63:0] DESCRIPTOR = {JOB_ID, 5'd0, 9'd0, 9'd0, 10'd0, 16'd0, 7'd0};
  localparam logic [63:0] REPORT = {JOB_ID, 2'd3, 54'd0};

  logic core_done = 1'b0;

  initial begin
    int wait_cycles;

    wait (rst_n === 1'b1);
    wait_cycles = 0;
    while (jd_ready !== 1'b1 && wait_cycles < 64) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (jd_ready !== 1'b1) begin
      fail("jd_ready did not rise after reset");
    end else begin
      jd_data = DESCRIPTOR;
      jd_valid = 1'b1;
      @(posedge clk);
      @(negedge clk);
      jd_valid = 1'b0;
      jd_data = 'x;
      wait_cycles = 0;
      while (mr_valid !== 1'b1 && wait_cycles < 256) begin
        @(negedge clk);
        wait_cycles++;
      end
      if (mr_valid !== 1'b1) begin
        fail("mr_valid did not rise for the aborted job");
      end else begin
        reports_seen++;
        if (mr_data !== REPORT) fail($sformatf("mr_data is %h for the aborted job, expected %h", mr_data, REPORT));
        mr_ready = 1'b1;
        @(posedge clk);
        @(negedge clk);
        mr_ready = 1'b0;
      end
    end
    repeat (16) @(negedge clk);
    core_done = 1'b1;
  end

  // verdict
  initial begin
    fork
      wait (reg_done && core_done);
      #2000;
    join_any
    if (!(reg_done && core_done)) fail("bench did not finish within 2000 ns");
    $display("XCHECK reads: %0d ID acknowledge, %0d report", acks_seen, reports_seen);
    if (failures != 0) begin
      $display("XCHECK FAIL %0d mismatches", failures);
      $error("four-state check failed");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
