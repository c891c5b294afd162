// ---------------------------------------------------------------------------
// rpe_fourstate_tb.sv    Four-state reset check of the estimator
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module rpe_fourstate_tb;

  // =========================================================================
  // Fixed values
  // =========================================================================
  localparam real CORE_PERIOD_NS      = 1.0;
  localparam real RING_PERIOD_NS      = 10.0;
  localparam real RING_PHASE_NS       = 2.73;
  localparam int  CORE_RESET_CORE     = 16;
  localparam int  CORE_RESET_RING     = 4;
  localparam int  RING_RESET_RING     = 4;
  localparam real RELEASE_OFFSET_NS   = 0.25;
  localparam int  ZERO_FROM_EDGE      = 3;
  localparam int  KNOWN_FROM_EDGE     = 0;
  localparam int  INIT_EDGE           = 272;
  localparam int  GATE_CHECK_EDGE     = 8;
  localparam int  GATED_LANES         = 2;
  localparam int  RUN_CYCLES          = 1500;

  // The core reset lasts 16 core cycles or 4 ring cycles, whichever is
  // longer. Both releases come a quarter core cycle late so that they never
  // meet a clock edge.
  localparam real CORE_RESET_NS = (CORE_RESET_CORE * CORE_PERIOD_NS > CORE_RESET_RING * RING_PERIOD_NS)
                                ? CORE_RESET_CORE * CORE_PERIOD_NS + RELEASE_OFFSET_NS
                                : CORE_RESET_RING * RING_PERIOD_NS + RELEASE_OFFSET_NS;
  localparam real RING_RESET_NS = RING_RESET_RING * RING_PERIOD_NS + RELEASE_OFFSET_NS;

  // =========================================================================
  // Ports
  // =========================================================================
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        scan_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [7:0]  scan_in        = 8'h00;
  logic [7:0]  scan_out;

  logic        orx0_valid     = 1'b0;
  logic [5:0]  orx0_chain     = 6'd0;
  logic [31:0] orx0_fb        = 32'd0;
  logic [31:0] orx0_ref       = 32'd0;
  logic        orx1_valid     = 1'b0;
  logic [5:0]  orx1_chain     = 6'd0;
  logic [31:0] orx1_fb        = 32'd0;
  logic [31:0] orx1_ref       = 32'd0;

  logic        dpd_req        = 1'b0;
  logic        dpd_gnt;
  logic        dpd_valid      = 1'b0;
  logic        dpd_we         = 1'b0;
  logic [11:0] dpd_addr       = 12'd0;
  logic [63:0] dpd_wdata      = 64'd0;
  logic        dpd_rvalid;
  logic [63:0] dpd_rdata;

  logic        wt_valid       = 1'b0;
  logic        wt_ready;
  logic [12:0] wt_addr        = 13'd0;
  logic [63:0] wt_data        = 64'd0;

  logic        res_valid;
  logic        res_ready      = 1'b1;
  logic        res_last;
  logic [63:0] res_data;
  logic        over_limit;
  logic        slot_start     = 1'b0;

  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = 16'd0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // =========================================================================
  // Device under test
  // =========================================================================
  rpe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .orx0_valid     (orx0_valid),
    .orx0_chain     (orx0_chain),
    .orx0_fb        (orx0_fb),
    .orx0_ref       (orx0_ref),
    .orx1_valid     (orx1_valid),
    .orx1_chain     (orx1_chain),
    .orx1_fb        (orx1_fb),
    .orx1_ref       (orx1_ref),
    .dpd_req        (dpd_req),
    .dpd_gnt        (dpd_gnt),
    .dpd_valid      (dpd_valid),
    .dpd_we         (dpd_we),
    .dpd_addr       (dpd_addr),
    .dpd_wdata      (dpd_wdata),
    .dpd_rvalid     (dpd_rvalid),
    .dpd_rdata      (dpd_rdata),
    .wt_valid       (wt_valid),
    .wt_ready       (wt_ready),
    .wt_addr        (wt_addr),
    .wt_data        (wt_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_last       (res_last),
    .res_data       (res_data),
    .over_limit     (over_limit),
    .slot_start     (slot_start),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  initial #(CORE_RESET_NS) rst_n      = 1'b1;
  initial #(RING_RESET_NS) ring_rst_n = 1'b1;

  // =========================================================================
  // Edge counts
  // =========================================================================
  // Reset edges count from the fall of the reset, which is at time zero.
  // Edge 0 is the first rising edge with the reset high.
  int core_reset_edges = 0;
  int core_edge        = -1;
  int ring_reset_edges = 0;
  int ring_edge        = -1;

  always @(posedge clk)
    if (!rst_n)
      core_reset_edges++;
    else
      core_edge++;

  always @(posedge ring_clk)
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_edge++;

  // =========================================================================
  // Reporting
  // =========================================================================
  // The first failing sample of each output and phase is printed, and the
  // rest are counted.
  string failed_checks [$];
  int    failed_counts [$];
  int    failures      = 0;
  int    core_samples  = 0;
  int    ring_samples  = 0;
  bit    ready_seen    = 1'b0;

  task automatic report(input string check, input string value, input string expected, input string where);
    failures++;
    foreach (failed_checks[i])
      if (failed_checks[i] == check) begin
        failed_counts[i]++;
        return;
      end
    failed_checks.push_back(check);
    failed_counts.push_back(1);
    $display("FOURSTATE FAIL %0.3f ns %s: %s is %s, expected %s", $realtime, where, check, value, expected);
  endtask

  task automatic expect_known(input string name, input logic value, input string where);
    if ($isunknown(value))
      report(name, $sformatf("%b", value), "0 or 1", where);
  endtask

  task automatic expect_zero(input string name, input logic [63:0] value, input string where);
    if (value !== 64'd0)
      report({name, " in reset"}, $sformatf("%0h", value), "zero", where);
  endtask

  // =========================================================================
  // Core outputs
  // =========================================================================
  // Outputs are sampled mid-cycle, away from the edges that drive them.
  always @(negedge clk) begin
    string where;

    if (!rst_n && core_reset_edges >= ZERO_FROM_EDGE) begin
      where = $sformatf("core reset edge %0d", core_reset_edges);
      expect_zero("dpd_gnt",    dpd_gnt,    where);
      expect_zero("dpd_rvalid", dpd_rvalid, where);
      expect_zero("dpd_rdata",  dpd_rdata,  where);
      expect_zero("wt_ready",   wt_ready,   where);
      expect_zero("res_valid",  res_valid,  where);
      expect_zero("res_last",   res_last,   where);
      expect_zero("over_limit", over_limit, where);
    end

    if (rst_n && core_edge >= KNOWN_FROM_EDGE) begin
      where = $sformatf("core edge %0d", core_edge);
      expect_known("dpd_gnt",    dpd_gnt,    where);
      expect_known("dpd_rvalid", dpd_rvalid, where);
      expect_known("wt_ready",   wt_ready,   where);
      expect_known("res_valid",  res_valid,  where);
      expect_known("res_last",   res_last,   where);
      expect_known("over_limit", over_limit, where);
      core_samples++;
      if (core_edge >= INIT_EDGE && wt_ready === 1'b1)
        ready_seen = 1'b1;
    end
  end

  // =========================================================================
  // Ring outputs
  // =========================================================================
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_reset_edges >= ZERO_FROM_EDGE)
      expect_zero("ring_out_valid", ring_out_valid, $sformatf("ring reset edge %0d", ring_reset_edges));

    if (ring_rst_n && ring_edge >= KNOWN_FROM_EDGE) begin
      expect_known("ring_out_valid", ring_out_valid, $sformatf("ring edge %0d", ring_edge));
      ring_samples++;
    end
  end

  // =========================================================================
  // Clock gate enables
  // =========================================================================
  // The gate model takes an unknown enable as closed, so an enable that is x
  // after reset would stop its registers without leaving an x behind.
  `define ENABLE(path) expect_known(`"path`", path, where)

  always @(negedge clk) begin
    string where;

    if (rst_n && core_edge >= KNOWN_FROM_EDGE) begin
      where = $sformatf("core edge %0d", core_edge);
      `ENABLE(dut.u_capture.g_path[0].u_clock_gate.gate_enable);
      `ENABLE(dut.u_capture.g_path[1].u_clock_gate.gate_enable);
      `ENABLE(dut.u_correlator.g_lane[0].u_clock_gate.gate_enable);
      `ENABLE(dut.u_correlator.g_lane[1].u_clock_gate.gate_enable);
      `ENABLE(dut.u_tracker.u_clock_gate.gate_enable);
      `ENABLE(dut.u_corrector.u_clock_gate.gate_enable);
      `ENABLE(dut.u_evaluator.g_lane[0].u_lane.u_clock_gate.gate_enable);
      `ENABLE(dut.u_evaluator.g_lane[1].u_lane.u_clock_gate.gate_enable);
      `ENABLE(dut.u_evaluator.u_power_unit.u_clock_gate.gate_enable);
    end
  end

  `undef ENABLE

  // =========================================================================
  // Registers behind clock gates
  // =========================================================================
  // Every register with a reset value behind an rpe_clock_gate instance is
  // listed, because an idle gate that stays closed through reset leaves it at
  // x long before any output shows it. The gates of the correlator lanes, the
  // tracker and the corrector have no reset register behind them.
  `define GATED(path) expect_register(`"path`", path, where)

  int gated_registers = 0;
  bit gate_check_done = 1'b0;

  task automatic expect_register(input string name, input logic [63:0] value, input string where);
    gated_registers++;
    if ($isunknown(value))
      report(name, $sformatf("%0h", value), "known", where);
  endtask

  always @(negedge clk) begin
    string where;

    if (rst_n && core_edge == GATE_CHECK_EDGE) begin
      where = $sformatf("core edge %0d", core_edge);

      // Capture path 0 gate
      `GATED(dut.u_capture.g_path[0].elapsed);
      `GATED(dut.u_capture.g_path[0].count);

      // Capture path 1 gate
      `GATED(dut.u_capture.g_path[1].elapsed);
      `GATED(dut.u_capture.g_path[1].count);

      // Evaluator lane 0 gate
      `GATED(dut.u_evaluator.g_lane[0].u_lane.first_pipe);
      `GATED(dut.u_evaluator.g_lane[0].u_lane.last_pipe);
      `GATED(dut.u_evaluator.g_lane[0].u_lane.first_re);
      `GATED(dut.u_evaluator.g_lane[0].u_lane.first_im);
      `GATED(dut.u_evaluator.g_lane[0].u_lane.row_load);
      `GATED(dut.u_evaluator.g_lane[0].u_lane.shadow_load);

      // Evaluator lane 1 gate
      `GATED(dut.u_evaluator.g_lane[1].u_lane.first_pipe);
      `GATED(dut.u_evaluator.g_lane[1].u_lane.last_pipe);
      `GATED(dut.u_evaluator.g_lane[1].u_lane.first_re);
      `GATED(dut.u_evaluator.g_lane[1].u_lane.first_im);
      `GATED(dut.u_evaluator.g_lane[1].u_lane.row_load);
      `GATED(dut.u_evaluator.g_lane[1].u_lane.shadow_load);

      // Power unit gate
      `GATED(dut.u_evaluator.u_power_unit.running);
      `GATED(dut.u_evaluator.u_power_unit.read_index);
      `GATED(dut.u_evaluator.u_power_unit.first_pipe);
      `GATED(dut.u_evaluator.u_power_unit.last_pipe);
      `GATED(dut.u_evaluator.u_power_unit.power_valid);

      gate_check_done = 1'b1;
    end
  end

  `undef GATED

  // =========================================================================
  // Run
  // =========================================================================
  initial begin : main
    wait (rst_n && ring_rst_n);
    repeat (RUN_CYCLES + 1) @(posedge clk);

    $display("NOTE core reset %0.2f ns, ring reset %0.2f ns, %0d core and %0d ring samples after release",
             CORE_RESET_NS, RING_RESET_NS, core_samples, ring_samples);

    $display("NOTE %0d registers behind clock gates checked at core edge %0d",
             gated_registers, GATE_CHECK_EDGE);

    // Lanes beyond the listed ones would go unchecked.
    if (rpe_pkg::LANES != GATED_LANES) begin
      failures++;
      $display("FOURSTATE FAIL the gated register list covers %0d lanes, the design has %0d",
               GATED_LANES, rpe_pkg::LANES);
    end
    if (!gate_check_done) begin
      failures++;
      $display("FOURSTATE FAIL registers behind clock gates were not checked");
    end

    // A run in which initialization never ends would pass on idle outputs.
    if (!ready_seen) begin
      failures++;
      $display("FOURSTATE FAIL wt_ready never rose after core edge %0d", INIT_EDGE);
    end

    foreach (failed_checks[i])
      $display("NOTE %s failed in %0d samples", failed_checks[i], failed_counts[i]);

    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d failed samples", failures);
    $finish;
  end

endmodule
