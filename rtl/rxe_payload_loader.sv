// Payload row loader. A row is captured at its pl_ transfer and tagged in the
// next cycle with the number of jobs still open on its window, then queued for
// its pipe. A queued row counts that tag down on every retirement on its window
// and is written once it reaches zero. The loader also keeps per window the
// number of open jobs and of rows accepted but not yet written, which tag the
// rows here and the jobs in the dispatcher in order of acceptance.
module rxe_payload_loader (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_port,
  input  logic               scan_en,

  // payload port
  input  logic               pl_valid,
  output logic               pl_ready,
  input  logic [4:0]         pl_window,
  input  logic [3:0]         pl_row,
  input  logic [255:0]       pl_data,

  // row writes into the pipes
  output logic [1:0]         wr_valid,
  output logic [1:0][3:0]    wr_window,
  output logic [1:0][3:0]    wr_row,
  output logic [1:0][255:0]  wr_data,
  input  logic [1:0]         wr_ready,

  // report transfers of the pipes
  input  logic [1:0]         report_valid,
  input  logic [1:0]         report_ready,
  input  logic [1:0][3:0]    report_window,

  // job tagging for the dispatcher
  input  logic               job_tag_valid,
  input  logic [4:0]         job_tag_window,
  output logic [2:0]         job_tag_rows,

  // rows written, one cycle after the transfer
  output logic [1:0]         written_valid,
  output logic [1:0][3:0]    written_window,

  // counter event
  output logic               row_accepted
);

  // Each pipe queue holds three rows, so that the row in the acceptance
  // register and the next row of the port always find a slot while the
  // head is written.
  localparam int DEPTH = 3;

  // Open jobs per window are bounded by the descriptor queue, the threads of
  // one pipe (at most 24) and one retirement in flight, so six bits suffice.
  localparam int JOB_BITS = 6;

  // Open rows per window are bounded by one pipe queue and one write in flight.
  localparam int ROW_BITS = 3;

  // acceptance register
  logic         accept_valid;
  logic [4:0]   accept_window;
  logic [3:0]   accept_row;
  logic [255:0] accept_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= pl_valid & pl_ready;
    end
  end

  // The register is clocked only by a transfer.
  logic accept_clk;

  rxe_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (pl_valid & pl_ready),
    .test_enable (scan_en),
    .gclk        (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_window <= pl_window;
    accept_row <= pl_row;
    accept_data <= pl_data;
  end

  assign row_accepted = accept_valid;

  // retirement and write events
  logic [1:0]      retire_valid;
  logic [1:0][3:0] retire_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid <= '0;
      written_valid <= '0;
    end else begin
      retire_valid <= report_valid & report_ready;
      written_valid <= wr_valid & wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    retire_window <= report_window;
    written_window <= wr_window;
  end

  // per-window events
  logic [31:0] job_added;
  logic [31:0] job_retired;
  logic [31:0] row_added;
  logic [31:0] row_written;

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      job_added[w] = job_tag_valid & (job_tag_window == 5'(w));
      job_retired[w] = retire_valid[w / 16] & (retire_window[w / 16] == 4'(w % 16));
      row_added[w] = accept_valid & (accept_window == 5'(w));
      row_written[w] = written_valid[w / 16] & (written_window[w / 16] == 4'(w % 16));
    end
  end

  // per-window open counts
  logic [31:0][JOB_BITS-1:0] jobs_open;
  logic [31:0][ROW_BITS-1:0] rows_open;

  // Each window's counts are clocked only by the core reset or an event on the window.
  for (genvar w = 0; w < 32; w++) begin : g_window
    logic count_clk;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | job_added[w] | job_retired[w] | row_added[w] | row_written[w]),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst) begin
        jobs_open[w] <= '0;
        rows_open[w] <= '0;
      end else begin
        jobs_open[w] <= jobs_open[w] + JOB_BITS'(job_added[w]) - JOB_BITS'(job_retired[w]);
        rows_open[w] <= rows_open[w] + ROW_BITS'(row_added[w]) - ROW_BITS'(row_written[w]);
      end
    end
  end

  // Tags count the row ahead of a job accepted in the same cycle, but not the
  // job ahead of the row. Events of this cycle are taken off here because the
  // tagged entry only sees later events.
  logic [JOB_BITS-1:0] row_tag;

  assign row_tag = jobs_open[accept_window] - JOB_BITS'(job_retired[accept_window]);
  assign job_tag_rows = rows_open[job_tag_window] + ROW_BITS'(row_added[job_tag_window]) - ROW_BITS'(row_written[job_tag_window]);

  // pipe queues
  logic [1:0]          push;
  logic [1:0]          pop;
  logic [1:0]          taking;
  logic [1:0]          room;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    logic [1:0]          head;
    logic [1:0]          tail;
    logic [1:0]          count;
    logic [1:0]          count_next;
    logic [DEPTH-1:0]    slot_clear;
    logic [255:0]        slot_data   [DEPTH];
    logic [3:0]          slot_window [DEPTH];
    logic [3:0]          slot_row    [DEPTH];

    assign push[p] = accept_valid & (accept_window[4] == 1'(p));
    assign pop[p] = wr_valid[p] & wr_ready[p];
    assign count_next = count + 2'(push[p]) - 2'(pop[p]);

    // pipe output
    always_comb begin
      wr_valid[p] = (count != 2'd0) & slot_clear[0];
      wr_window[p] = slot_window[0];
      wr_row[p] = slot_row[0];
      wr_data[p] = slot_data[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (head == 2'(i)) begin
          wr_valid[p] = (count != 2'd0) & slot_clear[i];
          wr_window[p] = slot_window[i];
          wr_row[p] = slot_row[i];
          wr_data[p] = slot_data[i];
        end
      end
    end

    // queue pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        head <= 2'd0;
        tail <= 2'd0;
        count <= 2'd0;
      end else begin
        count <= count_next;
        if (push[p]) begin
          tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
        end
        if (pop[p]) begin
          head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
        end
      end
    end

    // queue slots
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic [255:0]        data;
      logic [3:0]          window;
      logic [3:0]          row;
      logic [JOB_BITS-1:0] wait_jobs;
      logic                clear;
      logic                retired;
      logic                write;
      logic                slot_clk;

      assign retired = retire_valid[p] & (retire_window[p] == window);
      assign write = push[p] & (tail == 2'(i));

      // The row and its place are clocked only by the slot's write.
      rxe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= accept_data;
        window <= accept_window[3:0];
        row <= accept_row;
      end

      always_ff @(posedge clk) begin
        if (write) begin
          wait_jobs <= row_tag;
          clear <= (row_tag == '0);
        end else begin
          wait_jobs <= wait_jobs - JOB_BITS'(retired);
          clear <= (wait_jobs == '0) | ((wait_jobs == JOB_BITS'(1)) & retired);
        end
      end

      assign slot_data[i] = data;
      assign slot_window[i] = window;
      assign slot_row[i] = row;
      assign slot_clear[i] = clear;
    end

    // Ready leaves room for the row in the acceptance register and for one
    // more row of either pipe.
    assign taking[p] = pl_valid & pl_ready & (pl_window[4] == 1'(p));
    assign room[p] = taking[p] ? (count_next <= 2'd1) : (count_next <= 2'd2);
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      pl_ready <= 1'b0;
    end else begin
      pl_ready <= &room;
    end
  end

endmodule
