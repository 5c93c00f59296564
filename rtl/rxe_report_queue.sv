// Report queue. Both pipes offer reports, and one is taken per cycle into an
// eight-entry FIFO, with the pipes alternating when both offer. The head of the
// FIFO moves into the mr_ output register whenever that register is empty or
// its report is taken.
module rxe_report_queue (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,
  input  logic              scan_en,

  // pipe reports
  input  logic [1:0]        report_valid,
  input  logic [1:0][63:0]  report_data,
  output logic [1:0]        report_ready,

  // match report port
  output logic              mr_valid,
  input  logic              mr_ready,
  output logic [63:0]       mr_data,

  // counter event
  output logic              report_sent
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][63:0] fifo_data;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic [3:0]  count;
  logic        full;
  logic        prefer_one;

  logic        push;
  logic [63:0] push_data;
  logic        pop;

  // round-robin merge
  assign full = count[3];
  assign report_ready[0] = report_valid[0] & ~full & (~report_valid[1] | ~prefer_one);
  assign report_ready[1] = report_valid[1] & ~full & (~report_valid[0] | prefer_one);
  assign push = report_ready[0] | report_ready[1];
  assign push_data = report_ready[1] ? report_data[1] : report_data[0];

  // Output register load. The data load ignores the FIFO count, so that
  // mr_ready only drives the select of the data flops. A load from an empty
  // FIFO leaves mr_valid low.
  logic load;

  assign load = ~mr_valid | mr_ready;
  assign pop = load & (count != 4'd0);
  assign report_sent = mr_valid & mr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      prefer_one <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
      if (push) begin
        prefer_one <= report_ready[0];
      end
    end
  end

  // Each slot is clocked only by its own write.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (tail == 3'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    logic [63:0] data;

    always_ff @(posedge slot_clk) begin
      data <= push_data;
    end

    assign fifo_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      mr_data <= fifo_data[head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      mr_valid <= 1'b0;
    end else begin
      mr_valid <= (count != 4'd0) | (mr_valid & ~mr_ready);
    end
  end

endmodule
