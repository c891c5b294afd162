// ---------------------------------------------------------------------------
// rpe_reset_sync.sv    Reset synchronizer, asynchronous assertion
// ---------------------------------------------------------------------------
module rpe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // In scan mode the reset input drives the output directly, so the tester
  // controls reset.
  assign reset_out_n = scan_mode ? reset_in_n : sync_stage2;

endmodule
