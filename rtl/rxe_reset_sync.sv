// Reset synchronizer with separate port and logic resets, both active high.
// The pin passes a two-stage synchronizer. The logic reset is its output one
// cycle later, and the port reset covers that output and two delayed copies, so
// port flops clear one cycle before the logic and are released one cycle after
// it. In test mode both resets follow the pin.
module rxe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_port,
  output logic rst_core
);

  logic released;
  logic asserted;
  logic asserted_d1;
  logic asserted_d2;

  rxe_sync #(
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (released)
  );

  assign asserted = ~released;

  // delay line
  always_ff @(posedge clk) begin
    asserted_d1 <= asserted;
    asserted_d2 <= asserted_d1;
  end

  // test mode bypass
  // Each choice is a kit AND-OR cell. Synthesis built a plain multiplexer with a consensus term
  // that let the pin reach every reset flop with test_mode at 0, which the reset crossing forbids.
  logic pin_asserted;
  logic functional_mode;
  logic port_hold;

  assign pin_asserted = ~rst_n_in;
  assign functional_mode = ~test_mode;
  assign port_hold = asserted | asserted_d1 | asserted_d2;

  AO22x1_ASAP7_75t_L u_core_select (
    .A1 (test_mode),
    .A2 (pin_asserted),
    .B1 (functional_mode),
    .B2 (asserted_d1),
    .Y  (rst_core)
  );

  AO22x1_ASAP7_75t_L u_port_select (
    .A1 (test_mode),
    .A2 (pin_asserted),
    .B1 (functional_mode),
    .B2 (port_hold),
    .Y  (rst_port)
  );

endmodule
