// Scan shift bench for every chain of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chain_map::*;

  localparam int FLUSH_MARGIN = 8;
  localparam int WALK_CYCLES = 24;
  localparam int TAIL_CYCLES = 16;
  localparam int REPORT_LIMIT = 5;

  // clocks, both at 10 ns in shift
  // reg_clk lags clk by 3 ns, so that each chain is driven and sampled on its own clock.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 reg_clk = ~reg_clk;
  end

  // design
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        pl_ready;
  wire        jd_ready;
  wire        mr_valid;
  wire [63:0] mr_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;

  rxe dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pl_valid  (1'b0),
    .pl_ready  (pl_ready),
    .pl_window (5'd0),
    .pl_row    (4'd0),
    .pl_data   (256'd0),
    .jd_valid  (1'b0),
    .jd_ready  (jd_ready),
    .jd_data   (64'd0),
    .mr_valid  (mr_valid),
    .mr_ready  (1'b0),
    .mr_data   (mr_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic [CHAINS-1:0][LONGEST-1:0] stage;

  scan_chain_taps taps (
    .stage (stage)
  );

  // pattern of one chain
  // A walking one at a chain's own position, then runs of alternating bits whose length is the
  // chain index plus one, so that no two chains carry the same sequence.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < WALK_CYCLES) begin
      return cycle == 2 * chain;
    end
    return ((cycle - WALK_CYCLES) / (chain + 1)) % 2 == 0;
  endfunction

  logic [CHAINS-1:0] chain_done = '0;
  logic [CHAINS-1:0] chain_failed = '0;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire chain_clk = ON_REG_CLK[c] ? reg_clk : clk;
    logic [LONGEST-1:0] mask;
    logic [LONGEST-1:0] model;
    int errors;
    int delay;

    assign mask = {LONGEST{1'b1}} >> (LONGEST - LENGTH[c]);

    // compare every stage and scan_out with the model
    task automatic check_chain(input int cycle, input string phase);
      logic [LONGEST-1:0] expected;
      logic expected_out;
      int shown;

      expected = (model & mask) ^ STAGE_PARITY[c];
      expected_out = model[LENGTH[c] - 1] ^ OUT_PARITY[c];
      if (stage[c] !== expected) begin
        errors++;
        shown = 0;
        for (int k = 0; k < LENGTH[c] && shown < 3 && errors <= REPORT_LIMIT; k++) begin
          if (stage[c][k] !== expected[k]) begin
            $display("SCAN MISMATCH chain %0d %s cycle %0d: stage %0d (%s) holds %b, expected %b",
                     c, phase, cycle, k, stage_name(c, k), stage[c][k], expected[k]);
            shown++;
          end
        end
      end
      if (scan_out[c] !== expected_out) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("SCAN MISMATCH chain %0d %s cycle %0d: scan_out[%0d] is %b, expected %b",
                   c, phase, cycle, c, scan_out[c], expected_out);
        end
      end
    endtask

    initial begin
      logic value;

      errors = 0;
      delay = -1;
      model = '0;

      // flush with zeros
      scan_in[c] = 1'b0;
      repeat (LENGTH[c] + FLUSH_MARGIN) @(posedge chain_clk);
      #3;
      check_chain(0, "after flush");

      // walking one, then alternating bits
      for (int cycle = 0; cycle < LENGTH[c] + WALK_CYCLES + TAIL_CYCLES; cycle++) begin
        value = pattern_bit(c, cycle);
        @(negedge chain_clk);
        scan_in[c] = value;
        @(posedge chain_clk);
        model = {model[LONGEST-2:0], value};
        #3;
        if (delay < 0 && scan_out[c] !== OUT_PARITY[c]) begin
          delay = cycle - 2 * c + 1;
        end
        check_chain(cycle, "in shift");
      end

      if (delay != LENGTH[c]) begin
        errors++;
      end
      if (delay < 0) begin
        $display("chain %0d: %0d flops in the chain file, walking one never reached scan_out, %0d mismatches",
                 c, LENGTH[c], errors);
      end else begin
        $display("chain %0d: %0d flops in the chain file, walking one at scan_out after %0d shifts, %0d mismatches",
                 c, LENGTH[c], delay, errors);
      end
      chain_failed[c] = errors != 0;
      chain_done[c] = 1'b1;
    end
  end

  // verdict
  initial begin
    wait (&chain_done);
    #1;
    if (chain_failed != '0) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_failed[c]) begin
          $display("SCAN FAIL chain %0d is broken", c);
        end
      end
      $error("scan shift failed on chains %b", chain_failed);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #((2 * LONGEST + 200) * 10.0 + 100.0);
    $display("SCAN FAIL watchdog: chains done %b", chain_done);
    $error("scan shift bench timed out");
    $finish;
  end

endmodule
