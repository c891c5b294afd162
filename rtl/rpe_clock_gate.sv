// ---------------------------------------------------------------------------
// rpe_clock_gate.sv    Integrated clock gate with reset and test enable
// ---------------------------------------------------------------------------
module rpe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // The clock runs during reset so that the synchronous reset reaches the
  // registers behind the gate.
  assign gate_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
