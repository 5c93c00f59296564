// Register port in the reg_clk domain. ID, status and revision are answered here. For a
// core-side address the port loads the holding flops and raises the request
// level, and when the core's done level comes back it takes the read data and
// raises reg_ack. After its own reset the port launches nothing until it has
// seen the done level low for three cycles, so that a request the core took
// before the reset has finished there.
module rxe_reg_port #(
  parameter int THREADS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,

  // core reset, to be synchronized
  input  logic         core_reset,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // crossing to the core
  output logic         request_level,
  output logic [15:2]  request_addr,
  output logic         request_write,
  output logic [31:0]  request_wdata,
  input  logic         done_level,
  input  logic [31:0]  core_read_data
);

  localparam logic [31:0] ID = 32'h5258_4531;

  // Revision number of the layout. Every release takes the next number, whether it
  // changes every layer or metal only. Each bit comes from a wrapper of two tie cells,
  // so that a metal-only change can set it.
  localparam int REVISION_BITS = 8;
  localparam logic [REVISION_BITS-1:0] REVISION = 8'h05;

  logic [REVISION_BITS-1:0] revision;

  for (genvar i = 0; i < REVISION_BITS; i++) begin : g_revision
    rxe_revision_bit #(
      .VALUE (REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  logic done;
  logic core_in_reset;

  rxe_sync #(
    .STAGES (2)
  ) u_done_sync (
    .clk (clk),
    .d   (done_level),
    .q   (done)
  );

  rxe_sync #(
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // request register
  logic request;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // settling after reset
  logic [1:0] quiet;
  logic       settled;

  assign settled = (quiet == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet <= 2'd0;
    end else if (!settled) begin
      quiet <= done ? 2'd0 : quiet + 2'd1;
    end
  end

  // decode
  logic        is_local;
  logic [31:0] status;
  logic [31:0] local_value;
  logic        waiting;
  logic        answer_local;
  logic        launch;
  logic        finish;

  // ID at 0x0000, status at 0x0004, revision at 0x0010
  assign is_local = (reg_addr[15:3] == 13'd0) || (reg_addr[15:2] == 14'd4);
  assign status = {19'd0, 5'(THREADS), 7'd0, core_in_reset};
  assign local_value = reg_addr[4] ? {{(32 - REVISION_BITS){1'b0}}, revision}
                     : reg_addr[2] ? status : ID;

  assign waiting = request & ~reg_ack & ~request_level;
  assign answer_local = waiting & is_local;
  assign launch = waiting & ~is_local & settled & ~done & ~core_in_reset;
  assign finish = request_level & done & ~core_in_reset;

  // holding flops, loaded only at a launch
  always_ff @(posedge clk) begin
    if (launch) begin
      request_addr <= reg_addr[15:2];
      request_write <= reg_write;
      request_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end else if (finish) begin
      request_level <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (answer_local) begin
      reg_rdata <= reg_write ? 32'd0 : local_value;
    end else if (finish) begin
      reg_rdata <= core_read_data;
    end
  end

  // acknowledge
  // A core-side access that the host abandoned at a reset still finishes, but without an
  // acknowledge, so that it cannot answer the next request.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      reg_ack <= 1'b0;
    end else if (answer_local || (finish && request)) begin
      reg_ack <= 1'b1;
    end else if (!request) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
