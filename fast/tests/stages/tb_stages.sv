// ---------------------------------------------------------------------------
// tb_stages.sv    Three-stage fam and cmul at the correlator's and corrector's widths
// ---------------------------------------------------------------------------
// Each check compares a unit built with DUT_STAGES fam stages against the
// two-stage unit one edge later. The correlator uses a conjugate 16x16 cmul,
// whose fams are 16x16 (add, subtract, add), and two 16x16 squares; the
// corrector uses a plain 16x14 cmul, whose fams are 14x16 add, 16x14 add
// and 16x14 subtract.
module tb_stages #(
  parameter int CYCLES     = 20000,
  parameter int DUT_STAGES = 3
);

  localparam int CHECKS = 8;

  logic clk;
  int   passed [CHECKS];
  int   failed [CHECKS];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Fused add-multiply shapes
  // ---------------------------------------------------------------------------
  fam_stages_check #(.WX(16), .WA(16), .SUBTRACT(1'b0), .DUT_STAGES(DUT_STAGES))
    u_fam_16x16_add    (.clk(clk), .passed(passed[0]), .failed(failed[0]));
  fam_stages_check #(.WX(16), .WA(16), .SUBTRACT(1'b1), .DUT_STAGES(DUT_STAGES))
    u_fam_16x16_sub    (.clk(clk), .passed(passed[1]), .failed(failed[1]));
  fam_stages_check #(.WX(16), .WA(16), .SUBTRACT(1'b0), .SQUARE(1'b1), .DUT_STAGES(DUT_STAGES))
    u_fam_16x16_square (.clk(clk), .passed(passed[2]), .failed(failed[2]));
  fam_stages_check #(.WX(14), .WA(16), .SUBTRACT(1'b0), .DUT_STAGES(DUT_STAGES))
    u_fam_14x16_add    (.clk(clk), .passed(passed[3]), .failed(failed[3]));
  fam_stages_check #(.WX(16), .WA(14), .SUBTRACT(1'b0), .DUT_STAGES(DUT_STAGES))
    u_fam_16x14_add    (.clk(clk), .passed(passed[4]), .failed(failed[4]));
  fam_stages_check #(.WX(16), .WA(14), .SUBTRACT(1'b1), .DUT_STAGES(DUT_STAGES))
    u_fam_16x14_sub    (.clk(clk), .passed(passed[5]), .failed(failed[5]));

  // ---------------------------------------------------------------------------
  // Complex multipliers
  // ---------------------------------------------------------------------------
  cmul_stages_check #(.WA(16), .WC(16), .CONJ(1'b1), .DUT_STAGES(DUT_STAGES))
    u_cmul_16x16_conj  (.clk(clk), .passed(passed[6]), .failed(failed[6]));
  cmul_stages_check #(.WA(16), .WC(14), .CONJ(1'b0), .DUT_STAGES(DUT_STAGES))
    u_cmul_16x14       (.clk(clk), .passed(passed[7]), .failed(failed[7]));

  // ---------------------------------------------------------------------------
  // Summary
  // ---------------------------------------------------------------------------
  initial begin
    int total_passed;
    int total_failed;
    int empty;

    repeat (CYCLES) @(posedge clk);
    @(negedge clk);

    total_passed = 0;
    total_failed = 0;
    empty        = 0;
    for (int i = 0; i < CHECKS; i++) begin
      total_passed += passed[i];
      total_failed += failed[i];
      if (passed[i] + failed[i] == 0)
        empty++;
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0 || empty != 0) begin
      $display("UNIT FAIL fam stages (%0d checks without results)", empty);
      $fatal(1, "unit test failed");
    end
    $display("UNIT PASS fam stages");
    $finish;
  end

endmodule
