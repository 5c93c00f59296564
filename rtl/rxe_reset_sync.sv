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
  assign rst_core = test_mode ? ~rst_n_in : asserted_d1;
  assign rst_port = test_mode ? ~rst_n_in : (asserted | asserted_d1 | asserted_d2);

endmodule
