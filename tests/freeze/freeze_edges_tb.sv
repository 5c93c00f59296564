// Counter freeze at the edges of a write to 0x000C, and resets during that write
//
// The bench injects one event in each counter bank at the counter unit's event registers, the flops that
// take an event at edge C: rows accepted (engine bank), jobs started in pipe 0 and instructions
// issued in pipe 1. On RTL the bench forces the unit's event inputs in the cycle before C. On a
// netlist it holds the QN pins of those three flops low in the cycle after C and reads the register
// core's state from the QN pins of its two state flops, so no numbered net is named. Synthesis names
// each flop after its RTL register with a suffix for the flop type (u_reg_core.state[0]$_SDFFE_PP0P_),
// and scan insertion keeps the name when it swaps the cell. The runner looks the five flops up by
// register name, defines the macros used below and stops if a register matches no flop or more than one.
//
// The QN pins are forced rather than the D pins because the simulator forces the whole net on a pin.
// Synthesis shares D nets between flops (pipe_events_q[6] with u_pipe1.rd_valid), while a QN net has
// one flop. The forces bypass the pipes and the payload loader, and on a netlist also the reset term
// of the event registers. The run therefore covers the freeze bit, the clear and the path from the
// event registers through the clock gates to the counters, not how events are raised. All three
// events come in the same cycle, so a bank opened by another bank's event goes unnoticed. On a
// netlist the run also relies on DFFHQN or SDFH flops (QN inverted) and on the binary state code of
// the register core, which synthesis keeps along with the register names.
`timescale 1ns/1ps
module freeze_edges_tb;

  localparam real CLK_HALF = 0.556;
  localparam real REG_HALF = 5.0;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [15:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pl_ready;
  logic         jd_ready;
  logic         mr_valid;
  logic [63:0]  mr_data;
  logic [7:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;
  initial begin
    #0.25;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  rxe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pl_valid  (1'b0),
    .pl_ready  (pl_ready),
    .pl_window (5'd0),
    .pl_row    (4'd0),
    .pl_data   (256'd0),
    .jd_valid  (1'b0),
    .jd_ready  (jd_ready),
    .jd_data   (64'd0),
    .mr_valid  (mr_valid),
    .mr_ready  (1'b1),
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

  // event injection and probes
`ifdef NETLIST
  localparam int FORCE_AHEAD = 0;

  task automatic events_on();
    force `ROW_EVENT_QN = 1'b0;
    force `START_EVENT_QN = 1'b0;
    force `ISSUE_EVENT_QN = 1'b0;
  endtask
  task automatic events_off();
    release `ROW_EVENT_QN;
    release `START_EVENT_QN;
    release `ISSUE_EVENT_QN;
  endtask
  function automatic logic core_in_start();
    return (`STATE_0_QN == 1'b0) && (`STATE_1_QN == 1'b1);
  endfunction
`else
  localparam int FORCE_AHEAD = 1;

  task automatic events_on();
    force dut.u_counters.engine_events[0] = 1'b1;
    force dut.u_counters.pipe_events[0][1] = 1'b1;
    force dut.u_counters.pipe_events[1][0] = 1'b1;
  endtask
  task automatic events_off();
    release dut.u_counters.engine_events[0];
    release dut.u_counters.pipe_events[0][1];
    release dut.u_counters.pipe_events[1][0];
  endtask
  function automatic logic core_in_start();
    return dut.u_reg_core.state == 2'd1;
  endfunction
`endif

  int failures = 0;
  int cases = 0;
  int acks = 0;
  logic ack_before = 0;

  // rises of reg_ack
  always @(posedge reg_clk) begin
    #0.5;
    if (reg_ack && !ack_before) begin
      acks = acks + 1;
    end
    ack_before = reg_ack;
  end

  // register access, held until reg_ack or until abandoned
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    @(posedge reg_clk);
    #1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    #1;
    reg_req = 0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1, addr, data, unused);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] value);
    access(0, addr, 0, value);
  endtask

  task automatic reset_all();
    events_off();
    reg_req = 0;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (4) @(posedge reg_clk);
    #1;
    rst_n = 1;
    reg_rst_n = 1;
    repeat (8) @(posedge reg_clk);
  endtask

  // Write to 0x000C with one event taken at W + offset. W is the third clk edge after the
  // reg_clk edge that launches the request, which is the second reg_clk edge after reg_req rises.
  // A force on the event inputs starts one edge ahead of C, a force on the event registers at C.
  task automatic write_with_event(input logic [31:0] data, input int offset, output int start_ok);
    start_ok = 0;
    fork
      write_word(16'h000C, data);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        @(posedge reg_clk);
        for (int edge_number = 1; edge_number <= 8; edge_number++) begin
          @(posedge clk);
          #0.1;
          if (edge_number == 3) begin
            start_ok = core_in_start();
          end
          if (edge_number == 3 + offset - FORCE_AHEAD) begin
            events_on();
          end
          if (edge_number == 4 + offset - FORCE_AHEAD) begin
            events_off();
          end
        end
      end
    join
  endtask

  task automatic counts(output logic [31:0] rows, output logic [31:0] starts, output logic [31:0] issues,
                        output logic [31:0] control);
    read(16'h0180, rows);
    read(16'h0104, starts);
    read(16'h0140, issues);
    read(16'h000C, control);
  endtask

  function automatic string edge_name(input int offset);
    if (offset == 0) return "W";
    return $sformatf("W%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // edges
  task automatic edge_case(input string name, input logic [31:0] first_word, input logic [31:0] data,
                           input int offset, input int expected, input int expected_freeze);
    logic [31:0] rows, starts, issues, control;
    int start_ok;
    reset_all();
    write_word(16'h000C, first_word);
    write_with_event(data, offset, start_ok);
    counts(rows, starts, issues, control);
    cases++;
    if (!start_ok || rows != expected || starts != expected || issues != expected || control != expected_freeze * 2) begin
      failures++;
      $display("FAIL %s, event at %s: rows %0d starts %0d issues %0d control 0x%0h, expected %0d and 0x%0h%s",
               name, edge_name(offset), rows, starts, issues, control, expected, expected_freeze * 2,
               start_ok ? "" : ", core not in START after W");
    end else begin
      $display("ok   %s, event at %s: counts %0d, control 0x%0h", name, edge_name(offset), rows, control);
    end
  endtask

  // Core reset pin falls after clk edge number fall_edge counted from the launch; the write is held
  // until acknowledged. A write that the core finished before its reset is answered, and the reset
  // then clears the bit; any other is carried out after the reset.
  task automatic core_reset_case(input int fall_edge);
    logic [31:0] control;
    int released, taken_after;
    reset_all();
    write_word(16'h000C, 32'h0);
    released = 0;
    taken_after = 0;
    fork
      write_word(16'h000C, 32'h2);
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        @(posedge reg_clk);
        repeat (fall_edge) @(posedge clk);
        #0.1;
        rst_n = 0;
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1;
        released = 1;
      end
      begin
        repeat (400) begin
          @(posedge clk);
          #0.1;
          if (released && core_in_start()) taken_after = 1;
        end
      end
    join
    read(16'h000C, control);
    cases++;
    $display("core reset pin low after launch + %0d clk edges: write carried out after the reset %0d, control 0x%0h",
             fall_edge, taken_after, control);
    if (control != (taken_after ? 32'h2 : 32'h0)) begin
      failures++;
      $display("FAIL core reset case %0d: control 0x%0h", fall_edge, control);
    end
  endtask

  // Register port reset: reg_req drops and the pin falls after reg_clk edge number fall_edge counted
  // from the rise of reg_req (1 is the edge that first sees it, 2 the launch). An access that the core
  // finishes at the first edge with the pin low may still raise reg_ack at that edge, no later.
  task automatic port_reset_case(input int fall_edge, input logic frozen_before);
    logic [31:0] control, rows;
    int acks_before, start_seen;
    reset_all();
    write_word(16'h000C, frozen_before ? 32'h3 : 32'h1);
    acks_before = acks;
    start_seen = 0;
    @(posedge reg_clk);
    #1;
    reg_write = 1;
    reg_addr = 16'h000C;
    reg_wdata = frozen_before ? 32'h1 : 32'h3;
    reg_req = 1;
    fork
      begin
        repeat (fall_edge) @(posedge reg_clk);
        #1;
        reg_req = 0;
        reg_rst_n = 0;
        @(posedge reg_clk);
        #1;
        acks_before = acks;
        @(posedge reg_clk);
        #1;
        reg_rst_n = 1;
      end
      begin
        repeat (200) begin
          @(posedge clk);
          #0.1;
          if (core_in_start()) start_seen = 1;
        end
      end
    join
    repeat (10) @(posedge reg_clk);
    if (acks != acks_before) begin
      failures++;
      $display("FAIL port reset after edge %0d: reg_ack rose after the first edge with the pin low", fall_edge);
    end
    read(16'h000C, control);
    read(16'h0180, rows);
    cases++;
    $display("port reset after reg_clk edge %0d, %s before: core took the write %0d, control reads 0x%0h",
             fall_edge, frozen_before ? "frozen" : "counting", start_seen, control);
    if (control != (start_seen ? (frozen_before ? 32'h0 : 32'h2) : (frozen_before ? 32'h2 : 32'h0))) begin
      failures++;
      $display("FAIL port reset after edge %0d: control 0x%0h does not follow the write taken %0d",
               fall_edge, control, start_seen);
    end
  endtask

  initial begin
    logic [31:0] value;
    // freeze, unfreeze, 0x3 and 0x1 from each state, events at W - 1 to W + 4
    for (int offset = -1; offset <= 4; offset++) begin
      edge_case("freeze 0x2", 32'h1, 32'h2, offset, offset <= 0 ? 1 : 0, 1);
      edge_case("unfreeze 0x0", 32'h3, 32'h0, offset, offset >= 1 ? 1 : 0, 0);
      edge_case("clear+freeze 0x3", 32'h1, 32'h3, offset, 0, 1);
      edge_case("clear+unfreeze 0x1", 32'h3, 32'h1, offset, offset >= 3 ? 1 : 0, 0);
      edge_case("clear 0x1 counting", 32'h1, 32'h1, offset, offset >= 3 ? 1 : 0, 0);
      edge_case("clear 0x3 frozen", 32'h3, 32'h3, offset, 0, 1);
      edge_case("0x2 frozen", 32'h3, 32'h2, offset, 0, 1);
      edge_case("0x0 counting", 32'h1, 32'h0, offset, 1, 0);
    end

    // A clear written as all ones, as release 2.1 allowed, also freezes
    edge_case("all ones", 32'h1, 32'hFFFF_FFFF, 3, 0, 1);

    // core reset during the write
    for (int fall_edge = 0; fall_edge <= 12; fall_edge++) begin
      core_reset_case(fall_edge);
    end

    // register port reset during the write
    for (int fall_edge = 0; fall_edge <= 4; fall_edge++) begin
      port_reset_case(fall_edge, 0);
      port_reset_case(fall_edge, 1);
    end

    // a port reset while frozen leaves the bit
    reset_all();
    write_word(16'h000C, 32'h3);
    reg_rst_n = 0;
    repeat (3) @(posedge reg_clk);
    #1;
    reg_rst_n = 1;
    repeat (8) @(posedge reg_clk);
    read(16'h000C, value);
    cases++;
    if (value != 32'h2) begin
      failures++;
      $display("FAIL port reset while frozen: control reads 0x%0h", value);
    end

    // a core reset while frozen clears it
    rst_n = 0;
    repeat (4) @(posedge reg_clk);
    #1;
    rst_n = 1;
    repeat (8) @(posedge reg_clk);
    read(16'h000C, value);
    cases++;
    if (value != 32'h0) begin
      failures++;
      $display("FAIL core reset while frozen: control reads 0x%0h", value);
    end

    if (failures == 0) begin
      $display("FREEZE EDGES PASS, %0d cases", cases);
    end else begin
      $display("FREEZE EDGES FAIL, %0d failures in %0d cases", failures, cases);
      $error("%0d failing cases", failures);
    end
    $finish;
  end

endmodule
