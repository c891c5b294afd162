// ---------------------------------------------------------------------------
// tb_correlator.sv    Correlator sums, done and busy with three-stage products
// ---------------------------------------------------------------------------
// Each trial fills the capture SRAM models with random sample pairs, corners
// among them, and starts one or both lanes. At the edge that first samples
// correlate_done the lane's sums must be exact, correlate_done must be
// sampled DONE_EDGES edges after the edge that sampled capture_complete, and
// the lane's busy must have been high at every edge in between and fall with
// done. Each lane reads every word of its four SRAMs once, within the issue
// cycles, and its sums hold until the next start. The locked bench cannot
// tell a done that comes one edge early, since the tracker reads the sums
// later, so this bench checks it.
module tb_correlator #(
  parameter int TRIALS     = 12,
  parameter int DONE_EDGES = 1032
);

  localparam int RESET_EDGES = 16;
  localparam int READ_EDGES  = 1026;
  localparam int MESSAGES    = 8;

  logic clk;
  logic reset_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Correlator and capture SRAM models
  // ---------------------------------------------------------------------------
  logic [1:0]       capture_complete;
  logic [7:0]       correlate_read_enable;
  logic [7:0][7:0]  correlate_read_address;
  logic [7:0][63:0] capture_sram_read_data;
  logic [1:0]       correlate_done;
  logic [1:0][42:0] correlation_re;
  logic [1:0][42:0] correlation_im;
  logic [1:0][41:0] reference_power;
  logic             capture_memory_busy;

  rpe_correlator u_dut (
    .clk                    (clk),
    .reset_n                (reset_n),
    .scan_en                (1'b0),
    .capture_busy           (2'b00),
    .capture_complete       (capture_complete),
    .correlate_read_enable  (correlate_read_enable),
    .correlate_read_address (correlate_read_address),
    .capture_sram_read_data (capture_sram_read_data),
    .correlate_done         (correlate_done),
    .correlation_re         (correlation_re),
    .correlation_im         (correlation_im),
    .reference_power        (reference_power),
    .capture_memory_busy    (capture_memory_busy)
  );

  // As the macro model: the word read at an edge is presented until the next
  // edge. After a cycle without a read the data is random, not held.
  logic [63:0] memory [8][256];

  always @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (correlate_read_enable[index])
        capture_sram_read_data[index] <= memory[index][correlate_read_address[index]];
      else
        capture_sram_read_data[index] <= {$urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus and reference sums
  // ---------------------------------------------------------------------------
  int     passed;
  int     failed;
  int     trial;
  longint expected_re    [2];
  longint expected_im    [2];
  longint expected_power [2];

  task automatic report(input string text);
    failed++;
    if (failed <= MESSAGES)
      $display("UNIT FAIL correlator trial %0d: %s", trial, text);
  endtask

  function automatic logic [15:0] pick_value(input int kind);
    case (kind)
      0:       return 16'h8000;
      1:       return 16'h7FFF;
      default: return ($urandom_range(3) == 0) ? 16'(($urandom_range(1) == 0) ? 16'h8000 : 16'h7FFF)
                                                : 16'($urandom);
    endcase
  endfunction

  // Lane p keeps samples 0-511 in SRAMs 4p (feedback) and 4p+2 (reference),
  // and 512-1023 in 4p+1 and 4p+3, two samples a word, the even one low.
  task automatic fill_lane(input int lane, input int kind);
    logic [31:0] fb;
    logic [31:0] ref_sample;
    longint      fr;
    longint      fi;
    longint      rr;
    longint      ri;
    expected_re[lane]    = 0;
    expected_im[lane]    = 0;
    expected_power[lane] = 0;
    for (int s = 0; s < 1024; s++) begin
      fb         = {pick_value(kind), pick_value(kind)};
      ref_sample = {pick_value(kind), pick_value(kind)};
      if (kind == 1 && s % 2 == 1)
        fb = ~fb;
      memory[4*lane + s/512][(s % 512) / 2][32*(s % 2) +: 32]     = fb;
      memory[4*lane + 2 + s/512][(s % 512) / 2][32*(s % 2) +: 32] = ref_sample;
      fr = longint'($signed(fb[31:16]));
      fi = longint'($signed(fb[15:0]));
      rr = longint'($signed(ref_sample[31:16]));
      ri = longint'($signed(ref_sample[15:0]));
      expected_re[lane]    += fr * rr + fi * ri;
      expected_im[lane]    += fi * rr - fr * ri;
      expected_power[lane] += rr * rr + ri * ri;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lane checks, at each rising edge on the values of the cycle before it
  // ---------------------------------------------------------------------------
  int  edges   [2];
  bit  running [2];
  bit  checked [2];
  int  reads   [2][4];
  bit  read_seen [8][256];

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      running[lane] = 1'b0;
      checked[lane] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (capture_complete[lane] === 1'b1) begin
          running[lane] = 1'b1;
          checked[lane] = 1'b0;
          edges[lane]   = 0;
          for (int k = 0; k < 4; k++) begin
            reads[lane][k] = 0;
            for (int w = 0; w < 256; w++)
              read_seen[4*lane + k][w] = 1'b0;
          end
        end else if (running[lane]) begin
          edges[lane]++;
          for (int k = 0; k < 4; k++) begin
            if (correlate_read_enable[4*lane + k] === 1'b1) begin
              reads[lane][k]++;
              if (edges[lane] > READ_EDGES)
                report($sformatf("lane %0d SRAM %0d read %0d edges after the start", lane, 4*lane + k,
                                 edges[lane]));
              if (read_seen[4*lane + k][correlate_read_address[4*lane + k]])
                report($sformatf("lane %0d SRAM %0d word %0d read twice", lane, 4*lane + k,
                                 correlate_read_address[4*lane + k]));
              read_seen[4*lane + k][correlate_read_address[4*lane + k]] = 1'b1;
            end
          end
          if (correlate_done[lane] === 1'b1) begin
            running[lane] = 1'b0;
            checked[lane] = 1'b1;
            if (edges[lane] != DONE_EDGES)
              report($sformatf("lane %0d correlate_done sampled %0d edges after capture_complete, %0d expected",
                               lane, edges[lane], DONE_EDGES));
            else
              passed++;
            if (u_dut.lane_busy[lane] !== 1'b0)
              report($sformatf("lane %0d busy still high with correlate_done", lane));
            for (int k = 0; k < 4; k++)
              if (reads[lane][k] != 256)
                report($sformatf("lane %0d SRAM %0d read %0d times, 256 expected", lane, 4*lane + k,
                                 reads[lane][k]));
          end else if (u_dut.lane_busy[lane] !== 1'b1) begin
            report($sformatf("lane %0d busy low %0d edges after the start, before correlate_done", lane,
                             edges[lane]));
          end else if (edges[lane] > DONE_EDGES + 8) begin
            report($sformatf("lane %0d no correlate_done within %0d edges", lane, DONE_EDGES + 8));
            running[lane] = 1'b0;
          end
        end else if (correlate_done[lane] === 1'b1) begin
          report($sformatf("lane %0d correlate_done high for more than one cycle or with no start", lane));
        end

        // The sums are exact with done and hold until the next start
        if ((running[lane] && correlate_done[lane] === 1'b1) || checked[lane]) begin
          if (longint'($signed(correlation_re[lane])) != expected_re[lane]
              || longint'($signed(correlation_im[lane])) != expected_im[lane]
              || longint'(reference_power[lane]) != expected_power[lane]) begin
            report($sformatf("lane %0d sums (%0d, %0d, power %0d), expected (%0d, %0d, power %0d), %0d edges after the start",
                             lane, longint'($signed(correlation_re[lane])), longint'($signed(correlation_im[lane])),
                             longint'(reference_power[lane]), expected_re[lane], expected_im[lane],
                             expected_power[lane], edges[lane]));
            checked[lane] = 1'b0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int offset;
    int first;
    bit both;
    passed           = 0;
    failed           = 0;
    trial            = 0;
    reset_n          = 1'b0;
    capture_complete = 2'b00;
    repeat (RESET_EDGES) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    for (trial = 0; trial < TRIALS; trial++) begin
      // Trials 0 and 1 take corner values only; odd trials run one lane
      both   = (trial % 2 == 0);
      first  = (trial / 2) % 2;
      offset = both ? $urandom_range(40) : 0;
      fill_lane(first, (trial < 2) ? trial : 2);
      if (both)
        fill_lane(1 - first, (trial < 2) ? trial : 2);
      capture_complete[first] = 1'b1;
      @(negedge clk);
      capture_complete[first] = 1'b0;
      if (both) begin
        repeat (offset) @(negedge clk);
        capture_complete[1 - first] = 1'b1;
        @(negedge clk);
        capture_complete[1 - first] = 1'b0;
      end
      repeat (DONE_EDGES + 60) @(negedge clk);
      for (int lane = 0; lane < 2; lane++) begin
        if (running[lane])
          report($sformatf("lane %0d still running at the end of the trial", lane));
        checked[lane] = 1'b0;
      end
    end

    $display("correlator: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != TRIALS + TRIALS / 2)
      $display("UNIT FAIL correlator (%0d lane runs checked, %0d expected)", passed, TRIALS + TRIALS / 2);
    else
      $display("UNIT PASS correlator");
    $finish;
  end

endmodule
