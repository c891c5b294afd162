// ---------------------------------------------------------------------------
// tb_unit.sv    Unit testbench of the arithmetic and SRAM primitives
// ---------------------------------------------------------------------------
module tb_unit #(
  parameter int CYCLES = 20000
);

  localparam int CHECKS = 17;

  logic clk;
  int   passed [CHECKS];
  int   failed [CHECKS];

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Fused add-multiply shapes
  // ---------------------------------------------------------------------------
  fam_check #(.WX(16), .WA(16), .SUBTRACT(1'b0)) u_fam_16x16_add (.clk(clk), .passed(passed[0]),  .failed(failed[0]));
  fam_check #(.WX(16), .WA(16), .SUBTRACT(1'b1)) u_fam_16x16_sub (.clk(clk), .passed(passed[1]),  .failed(failed[1]));
  fam_check #(.WX(8),  .WA(17), .SUBTRACT(1'b0)) u_fam_8x17_add  (.clk(clk), .passed(passed[2]),  .failed(failed[2]));
  fam_check #(.WX(8),  .WA(17), .SUBTRACT(1'b1)) u_fam_8x17_sub  (.clk(clk), .passed(passed[3]),  .failed(failed[3]));
  fam_check #(.WX(16), .WA(9),  .SUBTRACT(1'b0)) u_fam_16x9_add  (.clk(clk), .passed(passed[4]),  .failed(failed[4]));
  fam_check #(.WX(16), .WA(9),  .SUBTRACT(1'b1)) u_fam_16x9_sub  (.clk(clk), .passed(passed[5]),  .failed(failed[5]));
  fam_check #(.WX(14), .WA(17), .SUBTRACT(1'b0)) u_fam_14x17_add (.clk(clk), .passed(passed[6]),  .failed(failed[6]));
  fam_check #(.WX(14), .WA(17), .SUBTRACT(1'b1)) u_fam_14x17_sub (.clk(clk), .passed(passed[7]),  .failed(failed[7]));
  fam_check #(.WX(17), .WA(14), .SUBTRACT(1'b0)) u_fam_17x14_add (.clk(clk), .passed(passed[8]),  .failed(failed[8]));
  fam_check #(.WX(17), .WA(14), .SUBTRACT(1'b1)) u_fam_17x14_sub (.clk(clk), .passed(passed[9]),  .failed(failed[9]));
  fam_check #(.WX(31), .WA(31), .SUBTRACT(1'b0), .B_ZERO(1'b1))
                                                 u_fam_31x31     (.clk(clk), .passed(passed[10]), .failed(failed[10]));

  // ---------------------------------------------------------------------------
  // Complex multipliers
  // ---------------------------------------------------------------------------
  cmul_check #(.WA(16), .WC(16), .CONJ(1'b1)) u_cmul_16x16_conj (.clk(clk), .passed(passed[11]), .failed(failed[11]));
  cmul_check #(.WA(16), .WC(14), .CONJ(1'b0)) u_cmul_16x14      (.clk(clk), .passed(passed[12]), .failed(failed[12]));
  cmul_check #(.WA(16), .WC(8),  .CONJ(1'b0)) u_cmul_16x8       (.clk(clk), .passed(passed[13]), .failed(failed[13]));
  cmul_check #(.WA(8),  .WC(16), .CONJ(1'b0)) u_cmul_8x16       (.clk(clk), .passed(passed[15]), .failed(failed[15]));
  cmul_check #(.WA(16), .WC(14), .CONJ(1'b1)) u_cmul_16x14_conj (.clk(clk), .passed(passed[16]), .failed(failed[16]));

  // ---------------------------------------------------------------------------
  // SRAM model through its wrapper
  // ---------------------------------------------------------------------------
  sram_check u_sram (.clk(clk), .passed(passed[14]), .failed(failed[14]));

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
    if (total_failed != 0 || empty != 0)
      $fatal(1, "unit test failed (%0d checks without results)", empty);
    $finish;
  end

endmodule
