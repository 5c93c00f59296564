// Event counters. Events are registered, then counted in three banks of 32-bit
// counters, one per pipe and one for the engine, each behind its own clock gate
// that opens on an event of the bank while the counters are not frozen, a clear
// or reset. A read selects one counter by bank and index into a registered
// output.
module rxe_counters (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             freeze,

  // issue, start, retire, match, pop and bubble from bit 0 up
  input  logic [1:0][5:0]  pipe_events,

  // rows accepted, jobs accepted and reports sent from bit 0 up
  input  logic [2:0]       engine_events,

  // read port
  input  logic [1:0]       read_bank,
  input  logic [2:0]       read_index,
  output logic [31:0]      read_data
);

  // event registers
  logic [1:0][5:0] pipe_events_q;
  logic [2:0]      engine_events_q;
  logic            clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_events_q <= '0;
      engine_events_q <= '0;
      clear_q <= 1'b0;
    end else begin
      pipe_events_q <= pipe_events;
      engine_events_q <= engine_events;
      clear_q <= clear;
    end
  end

  // clock gates
  logic pipe0_clk;
  logic pipe1_clk;
  logic engine_clk;

  rxe_clock_gate u_gate_pipe0 (
    .clk         (clk),
    .enable      (rst | clear_q | (~freeze & (|pipe_events_q[0]))),
    .test_enable (scan_en),
    .gclk        (pipe0_clk)
  );

  rxe_clock_gate u_gate_pipe1 (
    .clk         (clk),
    .enable      (rst | clear_q | (~freeze & (|pipe_events_q[1]))),
    .test_enable (scan_en),
    .gclk        (pipe1_clk)
  );

  rxe_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (rst | clear_q | (~freeze & (|engine_events_q))),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  // counter banks
  logic [5:0][31:0] pipe0_count;
  logic [5:0][31:0] pipe1_count;
  logic [2:0][31:0] engine_count;

  always_ff @(posedge pipe0_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (rst || clear_q) begin
        pipe0_count[k] <= '0;
      end else if (pipe_events_q[0][k]) begin
        pipe0_count[k] <= pipe0_count[k] + 32'd1;
      end
    end
  end

  always_ff @(posedge pipe1_clk) begin
    for (int k = 0; k < 6; k++) begin
      if (rst || clear_q) begin
        pipe1_count[k] <= '0;
      end else if (pipe_events_q[1][k]) begin
        pipe1_count[k] <= pipe1_count[k] + 32'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < 3; k++) begin
      if (rst || clear_q) begin
        engine_count[k] <= '0;
      end else if (engine_events_q[k]) begin
        engine_count[k] <= engine_count[k] + 32'd1;
      end
    end
  end

  // read select
  logic [31:0] selected;

  always_comb begin
    selected = '0;
    case (read_bank)
      2'd0: begin
        if (read_index < 3'd6) begin
          selected = pipe0_count[read_index];
        end
      end
      2'd1: begin
        if (read_index < 3'd6) begin
          selected = pipe1_count[read_index];
        end
      end
      2'd2: begin
        if (read_index < 3'd3) begin
          selected = engine_count[read_index[1:0]];
        end
      end
      default: begin
        selected = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    read_data <= selected;
  end

endmodule
