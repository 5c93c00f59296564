// Top of rxe with the reset synchronizers and the wiring of the units
module rxe #(
  parameter int THREADS = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  // payload rows
  input  logic         pl_valid,
  output logic         pl_ready,
  input  logic [4:0]   pl_window,
  input  logic [3:0]   pl_row,
  input  logic [255:0] pl_data,

  // job descriptors
  input  logic         jd_valid,
  output logic         jd_ready,
  input  logic [63:0]  jd_data,

  // match reports
  output logic         mr_valid,
  input  logic         mr_ready,
  output logic [63:0]  mr_data,

  // register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // resets
  logic rst_core;
  logic rst_port;
  logic reg_rst_core;
  logic reg_rst_port;

  rxe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_port  (rst_port),
    .rst_core  (rst_core)
  );

  rxe_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_port  (reg_rst_port),
    .rst_core  (reg_rst_core)
  );

  // pipe signals
  logic [1:0]         wr_valid;
  logic [1:0][3:0]    wr_window;
  logic [1:0][3:0]    wr_row;
  logic [1:0][255:0]  wr_data;
  logic [1:0]         wr_ready;

  logic [1:0]         bc_valid;
  logic [8:0]         bc_addr;
  logic [63:0]        bc_data;
  logic [1:0]         bc_ready;

  logic [1:0]         job_valid;
  logic [1:0][63:0]   job_desc;
  logic [1:0]         job_ready;

  logic [1:0]         rpt_valid;
  logic [1:0][63:0]   rpt_data;
  logic [1:0][3:0]    rpt_window;
  logic [1:0]         rpt_ready;

  logic [1:0][5:0]    pipe_events;

  // pipes
  rxe_pipe #(
    .THREADS (THREADS)
  ) u_pipe0 (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid[0]),
    .wr_window  (wr_window[0]),
    .wr_row     (wr_row[0]),
    .wr_data    (wr_data[0]),
    .wr_ready   (wr_ready[0]),
    .bc_valid   (bc_valid[0]),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data),
    .bc_ready   (bc_ready[0]),
    .job_valid  (job_valid[0]),
    .job_desc   (job_desc[0]),
    .job_ready  (job_ready[0]),
    .rpt_valid  (rpt_valid[0]),
    .rpt_data   (rpt_data[0]),
    .rpt_window (rpt_window[0]),
    .rpt_ready  (rpt_ready[0]),
    .ev_issue   (pipe_events[0][0]),
    .ev_start   (pipe_events[0][1]),
    .ev_retire  (pipe_events[0][2]),
    .ev_match   (pipe_events[0][3]),
    .ev_pop     (pipe_events[0][4]),
    .ev_bubble  (pipe_events[0][5])
  );

  rxe_pipe #(
    .THREADS (THREADS)
  ) u_pipe1 (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid[1]),
    .wr_window  (wr_window[1]),
    .wr_row     (wr_row[1]),
    .wr_data    (wr_data[1]),
    .wr_ready   (wr_ready[1]),
    .bc_valid   (bc_valid[1]),
    .bc_addr    (bc_addr),
    .bc_data    (bc_data),
    .bc_ready   (bc_ready[1]),
    .job_valid  (job_valid[1]),
    .job_desc   (job_desc[1]),
    .job_ready  (job_ready[1]),
    .rpt_valid  (rpt_valid[1]),
    .rpt_data   (rpt_data[1]),
    .rpt_window (rpt_window[1]),
    .rpt_ready  (rpt_ready[1]),
    .ev_issue   (pipe_events[1][0]),
    .ev_start   (pipe_events[1][1]),
    .ev_retire  (pipe_events[1][2]),
    .ev_match   (pipe_events[1][3]),
    .ev_pop     (pipe_events[1][4]),
    .ev_bubble  (pipe_events[1][5])
  );

  // rows and jobs
  logic            job_tag_valid;
  logic [4:0]      job_tag_window;
  logic [2:0]      job_tag_rows;
  logic [1:0]      written_valid;
  logic [1:0][3:0] written_window;
  logic            row_accepted;
  logic            job_accepted;

  rxe_payload_loader u_loader (
    .clk            (clk),
    .rst            (rst_core),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .pl_valid       (pl_valid),
    .pl_ready       (pl_ready),
    .pl_window      (pl_window),
    .pl_row         (pl_row),
    .pl_data        (pl_data),
    .wr_valid       (wr_valid),
    .wr_window      (wr_window),
    .wr_row         (wr_row),
    .wr_data        (wr_data),
    .wr_ready       (wr_ready),
    .report_valid   (rpt_valid),
    .report_ready   (rpt_ready),
    .report_window  (rpt_window),
    .job_tag_valid  (job_tag_valid),
    .job_tag_window (job_tag_window),
    .job_tag_rows   (job_tag_rows),
    .written_valid  (written_valid),
    .written_window (written_window),
    .row_accepted   (row_accepted)
  );

  rxe_job_dispatch u_dispatch (
    .clk            (clk),
    .rst            (rst_core),
    .rst_port       (rst_port),
    .scan_en        (scan_en),
    .jd_valid       (jd_valid),
    .jd_ready       (jd_ready),
    .jd_data        (jd_data),
    .job_tag_valid  (job_tag_valid),
    .job_tag_window (job_tag_window),
    .job_tag_rows   (job_tag_rows),
    .written_valid  (written_valid),
    .written_window (written_window),
    .job_valid      (job_valid),
    .job_desc       (job_desc),
    .job_ready      (job_ready),
    .job_accepted   (job_accepted)
  );

  // reports
  logic report_sent;

  rxe_report_queue u_reports (
    .clk          (clk),
    .rst          (rst_core),
    .rst_port     (rst_port),
    .scan_en      (scan_en),
    .report_valid (rpt_valid),
    .report_data  (rpt_data),
    .report_ready (rpt_ready),
    .mr_valid     (mr_valid),
    .mr_ready     (mr_ready),
    .mr_data      (mr_data),
    .report_sent  (report_sent)
  );

  // register port
  logic        request_level;
  logic [15:2] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        done_level;
  logic [31:0] core_read_data;

  rxe_reg_port #(
    .THREADS (THREADS)
  ) u_reg_port (
    .clk            (reg_clk),
    .rst            (reg_rst_core),
    .rst_port       (reg_rst_port),
    .core_reset     (rst_core),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .done_level     (done_level),
    .core_read_data (core_read_data)
  );

  logic [1:0]  counter_bank;
  logic [2:0]  counter_index;
  logic [31:0] counter_data;
  logic        counter_clear;
  logic        counter_freeze;

  rxe_reg_core u_reg_core (
    .clk           (clk),
    .rst           (rst_core),
    .request_level (request_level),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .done_level    (done_level),
    .read_data     (core_read_data),
    .counter_bank  (counter_bank),
    .counter_index (counter_index),
    .counter_data  (counter_data),
    .counter_clear (counter_clear),
    .counter_freeze (counter_freeze),
    .bc_valid      (bc_valid),
    .bc_addr       (bc_addr),
    .bc_data       (bc_data),
    .bc_ready      (bc_ready)
  );

  // counters
  rxe_counters u_counters (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .clear         (counter_clear),
    .freeze        (counter_freeze),
    .pipe_events   (pipe_events),
    .engine_events ({report_sent, job_accepted, row_accepted}),
    .read_bank     (counter_bank),
    .read_index    (counter_index),
    .read_data     (counter_data)
  );

endmodule
