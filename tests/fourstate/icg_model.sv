// ---------------------------------------------------------------------------
// icg_model.sv    Behavioural model of the kit clock gate
// ---------------------------------------------------------------------------
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  // An unknown enable is taken as closed, which is the power-up case that
  // leaves registers behind an idle gate without an edge during reset. The
  // testbench requires every gate enable to be known once reset is released.
  assign GCLK = CLK & (enable_latched === 1'b1);

endmodule
