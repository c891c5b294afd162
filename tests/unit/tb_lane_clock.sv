// ---------------------------------------------------------------------------
// tb_lane_clock.sv    Evaluator lane clock gating between and during passes
// ---------------------------------------------------------------------------
module tb_lane_clock #(
  parameter int IDLE_CYCLES = 300
);

  localparam int LANES       = rpe_pkg::LANES;
  localparam int RESET_EDGES = 16;
  localparam int PASS_LIMIT  = 262144 / LANES + 2000;
  localparam int MESSAGES    = 4;

  logic clk;
  logic reset_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Evaluator
  // ---------------------------------------------------------------------------
  logic             pass_start;
  logic             pass_busy;
  logic             pass_done;
  logic             res_valid;
  logic             res_ready;
  logic             res_last;
  logic [63:0]      res_data;
  logic [7:0][127:0] steering_read_data;
  logic [1:0][255:0] excitation_read_data;

  rpe_evaluator u_dut (
    .clk                     (clk),
    .reset_n                 (reset_n),
    .scan_en                 (1'b0),
    .init_active             (1'b0),
    .init_index              (8'd0),
    .pass_start              (pass_start),
    .pass_stale              (1'b0),
    .window                  (5'd4),
    .threshold               ('1),
    .overrun                 (1'b0),
    .pass_busy               (pass_busy),
    .pass_done               (pass_done),
    .steering_enable         (),
    .steering_address        (),
    .steering_read_data      (steering_read_data),
    .excitation_enable       (),
    .excitation_address      (),
    .excitation_read_data    (excitation_read_data),
    .accumulation_enable     (),
    .accumulation_write      (),
    .accumulation_address    (),
    .accumulation_write_data (),
    .accumulation_read_data  (64'd0),
    .res_valid               (res_valid),
    .res_ready               (res_ready),
    .res_last                (res_last),
    .res_data                (res_data),
    .over_limit              ()
  );

  // ---------------------------------------------------------------------------
  // Gated clock edges of each lane
  // ---------------------------------------------------------------------------
  int unsigned gated_edges [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_probe
    initial gated_edges[k] = 0;

    always @(posedge u_dut.g_lane[k].u_lane.gated_clk)
      gated_edges[k] = gated_edges[k] + 1;
  end

  // ---------------------------------------------------------------------------
  // Gate check
  // ---------------------------------------------------------------------------
  // A lane has work from the edge after a pass is accepted until the edge
  // that ends the cycle of pass_done, and its gated clock must rise at exactly
  // those edges. In reset the gate is open. The first edge of reset and the
  // first after its release are not judged, because the evaluator delays its
  // reset by one edge. Each check runs one time step after a falling edge, so
  // that it sees the stimulus applied at that edge.
  typedef enum int {UNJUDGED, STILL, RUNNING, IN_RESET} gate_state_t;

  gate_state_t expected     = UNJUDGED;
  gate_state_t upcoming     = UNJUDGED;
  int          edge_number  = 0;
  int          reset_cycles = 0;
  int          free_cycles  = 0;
  int          errors       = 0;
  int unsigned last_edges    [LANES] = '{default: 0};
  int unsigned work_edges    [LANES] = '{default: 0};
  int unsigned reset_edges   [LANES] = '{default: 0};
  int unsigned idle_edges    [LANES] = '{default: 0};
  int unsigned missing_edges [LANES] = '{default: 0};
  int unsigned idle_cycles   = 0;

  always @(negedge clk) begin
    logic rose;

    #1;
    edge_number++;
    if (expected == STILL)
      idle_cycles++;

    for (int k = 0; k < LANES; k++) begin
      rose          = (gated_edges[k] != last_edges[k]);
      last_edges[k] = gated_edges[k];

      case (expected)
        RUNNING, IN_RESET: begin
          if (!rose) begin
            missing_edges[k]++;
            if (errors++ < MESSAGES)
              $display("UNIT FAIL edge %0d: lane %0d gated clock still, expected running", edge_number, k);
          end else if (expected == IN_RESET) begin
            reset_edges[k]++;
          end else begin
            work_edges[k]++;
          end
        end
        STILL: begin
          if (rose) begin
            idle_edges[k]++;
            if (errors++ < MESSAGES)
              $display("UNIT FAIL edge %0d: lane %0d gated clock rose with no pass running", edge_number, k);
          end
        end
        default: ;
      endcase
    end

    // Inputs seen now act on the gated clock two rising edges later, one
    // edge for the enable register and one for the gate's latch
    reset_cycles = reset_n ? 0 : reset_cycles + 1;
    free_cycles  = reset_n ? free_cycles + 1 : 0;
    expected     = upcoming;
    if (!reset_n)
      upcoming = (reset_cycles > 1) ? IN_RESET : UNJUDGED;
    else if (free_cycles < 2)
      upcoming = UNJUDGED;
    else if (pass_busy || pass_start)
      upcoming = RUNNING;
    else
      upcoming = STILL;
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Two passes run back to back, the second started in the cycle of the
  // first one's pass_done and stalled at the result port for a while. Each
  // pass is preceded and followed by idle cycles.
  int unsigned passes = 0;

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_done(input int limit);
    int cycles = 0;

    while (!pass_done) begin
      @(negedge clk);
      if (++cycles > limit) begin
        $display("UNIT FAIL pass %0d did not end within %0d cycles", passes + 1, limit);
        $fatal(1, "lane clock test failed");
      end
    end
    passes++;
  endtask

  initial begin
    reset_n              = 1'b0;
    pass_start           = 1'b0;
    res_ready            = 1'b1;
    steering_read_data   = {32{$urandom}};
    excitation_read_data = {16{$urandom}};

    // Reset and idle
    idle(RESET_EDGES);
    reset_n = 1'b1;
    idle(IDLE_CYCLES);

    // First pass, with a start request while it runs
    pass_start = 1'b1;
    idle(1);
    pass_start = 1'b0;
    idle(1000);
    pass_start = 1'b1;
    idle(1);
    pass_start = 1'b0;
    wait_done(PASS_LIMIT);

    // Second pass from the first one's last cycle, with a stalled result port
    pass_start = 1'b1;
    idle(1);
    pass_start = 1'b0;
    idle(1000);
    res_ready = 1'b0;
    idle(3000);
    res_ready = 1'b1;
    wait_done(PASS_LIMIT);

    // Idle after the passes
    idle(IDLE_CYCLES);

    // Summary
    for (int k = 0; k < LANES; k++)
      $display("lane %0d: %0d gated edges in reset, %0d in %0d passes, %0d in %0d idle cycles, %0d missing",
               k, reset_edges[k], work_edges[k], passes, idle_edges[k], idle_cycles, missing_edges[k]);
    if (idle_cycles == 0 || work_edges[0] == 0 || reset_edges[0] == 0) begin
      $display("UNIT FAIL lane clock: some state was never judged");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "lane clock test failed with %0d errors", errors);
    $display("UNIT PASS lane clock");
    $finish;
  end

endmodule
