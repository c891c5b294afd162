// ---------------------------------------------------------------------------
// tb_scan.sv    Scan shift testbench of the gate-level netlist
// ---------------------------------------------------------------------------
`timescale 1ns/10ps

module tb_scan;

  logic       clk        = 1'b0;
  logic       ring_clk   = 1'b0;
  logic       rst_n      = 1'b1;
  logic       ring_rst_n = 1'b1;
  logic       scan_mode  = 1'b1;
  logic       scan_en    = 1'b1;
  logic [7:0] scan_in    = '0;
  wire  [7:0] scan_out;
  wire  [7:0] first_qn;
  wire  [7:0] last_qn;

  // ---------------------------------------------------------------------------
  // Netlist, chain probes and cycle count
  // ---------------------------------------------------------------------------
  `include "scan_dut.svh"

  logic [7:0] pattern [CYCLES];

  // ---------------------------------------------------------------------------
  // Shift clocks, 100 MHz in phase
  // ---------------------------------------------------------------------------
  always #5 begin
    clk      = ~clk;
    ring_clk = clk;
  end

  // ---------------------------------------------------------------------------
  // Shift and record
  // ---------------------------------------------------------------------------
  // Every cycle the outputs are recorded and the next bit is applied while the
  // clocks are low, half a period away from the shift edge.
  initial begin
    int file;
    $readmemb("stimulus.mem", pattern);
    file = $fopen("response.txt", "w");
    if (file == 0)
      $fatal(1, "cannot write response.txt");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fwrite(file, "%b %b %b\n", scan_out, first_qn, last_qn);
      scan_in = pattern[cycle];
    end
    $fwrite(file, "end\n");
    $fclose(file);
    $finish;
  end

endmodule
