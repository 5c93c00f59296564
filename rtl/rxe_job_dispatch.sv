// Job dispatcher. A descriptor is captured at its jd_ transfer and tagged in the
// next cycle with the number of rows of its window that are accepted but not
// yet written, then queued for the pipe that window bit 4 selects. The tag
// counts down on every row written to that window, and the queue head starts
// on a free thread of its pipe once its tag is zero. Each pipe has its own
// queue, so jobs waiting for one pipe's threads do not hold back the other's.
module rxe_job_dispatch (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,
  input  logic              scan_en,

  // descriptor port
  input  logic              jd_valid,
  output logic              jd_ready,
  input  logic [63:0]       jd_data,

  // job tagging in the loader
  output logic              job_tag_valid,
  output logic [4:0]        job_tag_window,
  input  logic [2:0]        job_tag_rows,

  // rows written, one cycle after the transfer
  input  logic [1:0]        written_valid,
  input  logic [1:0][3:0]   written_window,

  // job starts into the pipes
  output logic [1:0]        job_valid,
  output logic [1:0][63:0]  job_desc,
  input  logic [1:0]        job_ready,

  // counter event
  output logic              job_accepted
);

  // Each pipe queue holds three jobs, so that the job in the acceptance
  // register and the next job of the port always find a slot while the
  // head starts.
  localparam int DEPTH = 3;
  localparam int ROW_BITS = 3;

  // acceptance register
  logic        accept_valid;
  logic [63:0] accept_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= jd_valid & jd_ready;
    end
  end

  // The register is clocked only by a transfer.
  logic accept_clk;

  rxe_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (jd_valid & jd_ready),
    .test_enable (scan_en),
    .gclk        (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_data <= jd_data;
  end

  assign job_tag_valid = accept_valid;
  assign job_tag_window = accept_data[55:51];
  assign job_accepted = accept_valid;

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
    logic [63:0]         slot_data [DEPTH];

    assign push[p] = accept_valid & (accept_data[55] == 1'(p));
    assign pop[p] = job_valid[p] & job_ready[p];
    assign count_next = count + 2'(push[p]) - 2'(pop[p]);

    // pipe output
    always_comb begin
      job_valid[p] = (count != 2'd0) & slot_clear[0];
      job_desc[p] = slot_data[0];
      for (int i = 1; i < DEPTH; i++) begin
        if (head == 2'(i)) begin
          job_valid[p] = (count != 2'd0) & slot_clear[i];
          job_desc[p] = slot_data[i];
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
      logic [63:0]         data;
      logic [ROW_BITS-1:0] wait_rows;
      logic                clear;
      logic                written;
      logic                write;
      logic                slot_clk;

      assign written = written_valid[p] & (written_window[p] == data[54:51]);
      assign write = push[p] & (tail == 2'(i));

      // The descriptor is clocked only by the slot's write.
      rxe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data <= accept_data;
      end

      always_ff @(posedge clk) begin
        if (write) begin
          wait_rows <= job_tag_rows;
          clear <= (job_tag_rows == '0);
        end else begin
          wait_rows <= wait_rows - ROW_BITS'(written);
          clear <= (wait_rows == '0) | ((wait_rows == ROW_BITS'(1)) & written);
        end
      end

      assign slot_data[i] = data;
      assign slot_clear[i] = clear;
    end

    // Ready leaves room for the job in the acceptance register and for one
    // more job of either pipe.
    assign taking[p] = jd_valid & jd_ready & (jd_data[55] == 1'(p));
    assign room[p] = taking[p] ? (count_next <= 2'd1) : (count_next <= 2'd2);
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      jd_ready <= 1'b0;
    end else begin
      jd_ready <= &room;
    end
  end

endmodule
