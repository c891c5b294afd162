// ---------------------------------------------------------------------------
// tb_result_port.sv    Result buffer against the 1.2 evaluator
// ---------------------------------------------------------------------------

// ===========================================================================
// Shared set-up
// ===========================================================================
package result_port_pkg;

  typedef struct packed {
    logic [63:0] threshold;
    logic [4:0]  window;
    logic        stale;
    int          overrun_beat;
    int          force_from;
    int          force_to;
  } pass_setup_t;

  // splitmix64 finalizer
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Flagged, clean, overrun, clean, forced, partly flagged. A clean pass
  // after a flagged one must lower over_limit at its last transfer.
  function automatic pass_setup_t pass_setup(input int index);
    pass_setup_t setup;
    setup.threshold    = '1;
    setup.window       = 5'(3 + index % 5);
    setup.stale        = index[0];
    setup.overrun_beat = -1;
    setup.force_from   = -1;
    setup.force_to     = -1;
    case (index % 6)
      0: setup.threshold = 64'd0;
      2: setup.overrun_beat = 101;
      4: begin
        setup.force_from = 40;
        setup.force_to   = 47;
      end
      5: setup.threshold = 64'h0000_0200_0000_0000;
      default: ;
    endcase
    return setup;
  endfunction

endpackage

// ===========================================================================
// One evaluator with its memories, pass driver and port monitor
// ===========================================================================
// STAGES = 0 builds the 1.2 evaluator, any other value the 3.0 one with that
// stage count.
module result_port_env #(
  parameter int    STAGES = 0,
  parameter string NAME   = "dut"
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        res_ready,
  input  logic [63:0] poison,
  input  int          pass_limit
);

  import result_port_pkg::*;

  localparam int PASS_BEATS = 512;

  // ---------------------------------------------------------------------------
  // Evaluator
  // ---------------------------------------------------------------------------
  logic              init_active  = 1'b0;
  logic [7:0]        init_index   = '0;
  logic              pass_start   = 1'b0;
  logic              pass_stale   = 1'b0;
  logic [4:0]        window       = '0;
  logic [63:0]       threshold    = '0;
  logic              overrun      = 1'b0;
  logic              force_over   = 1'b0;
  logic              pass_busy;
  logic              pass_done;
  logic [7:0]        steering_enable;
  logic [7:0][7:0]   steering_address;
  logic [7:0][127:0] steering_read_data;
  logic              excitation_enable;
  logic [5:0]        excitation_address;
  logic [1:0][255:0] excitation_read_data;
  logic              accumulation_enable;
  logic              accumulation_write;
  logic [7:0]        accumulation_address;
  logic [63:0]       accumulation_write_data;
  logic [63:0]       accumulation_read_data;
  logic              res_valid;
  logic              res_last;
  logic [63:0]       res_data;
  logic              over_limit;
  logic [8:0]        over_count;

  if (STAGES == 0) begin : g_reference
    rpe12_evaluator u_evaluator (.*, .scan_en(1'b0));
  end else begin : g_new
    rpe_evaluator #(.STAGES(STAGES)) u_evaluator (.*, .scan_en(1'b0));
  end

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  // Every copy holds the same words. Read data after a cycle without a read is
  // the shared poison word, which differs in every cycle.
  logic [127:0] steering_memory     [8][256];
  logic [255:0] excitation_memory   [2][64];
  logic [63:0]  accumulation_memory [256];

  initial begin
    for (int b = 0; b < 8; b++)
      for (int a = 0; a < 256; a++)
        steering_memory[b][a] = {mix(64'(b * 512 + a * 2)), mix(64'(b * 512 + a * 2 + 1))};
    for (int h = 0; h < 2; h++)
      for (int a = 0; a < 64; a++)
        excitation_memory[h][a] = {mix(64'h1_0000 + 64'(h * 256 + a * 4)), mix(64'h1_0001 + 64'(h * 256 + a * 4)),
                                   mix(64'h1_0002 + 64'(h * 256 + a * 4)), mix(64'h1_0003 + 64'(h * 256 + a * 4))};
    for (int a = 0; a < 256; a++)
      accumulation_memory[a] = mix(64'h2_0000 + 64'(a));
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      steering_read_data[b] <= steering_enable[b] ? steering_memory[b][steering_address[b]] : {2{poison}};
    for (int h = 0; h < 2; h++)
      excitation_read_data[h] <= excitation_enable ? excitation_memory[h][excitation_address] : {4{poison}};
    if (accumulation_enable) begin
      accumulation_read_data <= accumulation_memory[accumulation_address];
      if (accumulation_write)
        accumulation_memory[accumulation_address] <= accumulation_write_data;
    end else begin
      accumulation_read_data <= ~poison;
    end
  end

  // ---------------------------------------------------------------------------
  // Pass driver
  // ---------------------------------------------------------------------------
  // After each reset the accumulation SRAM is cleared, then passes follow one
  // another with a short gap. Overrun and force are placed by the count of
  // beats taken, so that every copy sees them at the same point of its pass.
  int          passes_started = 0;
  int          passes_ended   = 0;
  int          pass_beat      = 0;
  int          init_left      = 0;
  int          gap            = 0;
  pass_setup_t setup;

  always @(negedge clk) begin
    pass_start = 1'b0;
    overrun    = 1'b0;
    if (!reset_n) begin
      init_active    = 1'b0;
      init_left      = 260;
      gap            = 0;
      passes_started = 0;
      force_over     = 1'b0;
    end else if (init_left > 0) begin
      init_left--;
      init_active = (init_left < 256);
      init_index  = 8'(255 - init_left);
    end else begin
      init_active = 1'b0;
      gap         = pass_busy ? 0 : gap + 1;
      if (!pass_busy && gap > 5 && passes_started < pass_limit && passes_ended == passes_started) begin
        setup          = pass_setup(passes_started);
        pass_start     = 1'b1;
        window         = setup.window;
        threshold      = setup.threshold;
        pass_stale     = setup.stale;
        passes_started = passes_started + 1;
        gap            = 0;
      end
      if (passes_started > 0) begin
        setup      = pass_setup(passes_started - 1);
        overrun    = (pass_beat == setup.overrun_beat);
        force_over = (pass_beat >= setup.force_from) && (pass_beat < setup.force_to);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------
  // Runs at each rising edge on the values that edge samples. A beat is
  // transferred where res_valid and res_ready are both high. The flag and the
  // count are logged in the cycle after the last transfer of each pass, and
  // the count one cycle later, since pass_done copies it.
  logic [64:0] beats      [$];
  logic        pass_flags [$];
  logic [8:0]  pass_counts[$];
  int          errors          = 0;
  int          transfers       = 0;
  bit          held            = 1'b0;
  logic [64:0] held_beat;
  bit          ended_now       = 1'b0;
  bit          ended_before    = 1'b0;
  bit          over_before     = 1'b0;
  int          reset_edges     = 0;
  int          edge_number     = 0;

  task automatic report(input string text);
    if (errors < 8)
      $display("UNIT FAIL %s edge %0d: %s", NAME, edge_number, text);
    errors++;
  endtask

  always @(posedge clk) begin
    bit transfer;

    edge_number++;
    if (!reset_n) begin
      reset_edges++;
      if (reset_edges > 2 && (res_valid !== 1'b0 || over_limit !== 1'b0 || pass_done !== 1'b0))
        report($sformatf("res_valid %b over_limit %b pass_done %b in reset, all 0 expected",
                         res_valid, over_limit, pass_done));
      held         = 1'b0;
      ended_now    = 1'b0;
      ended_before = 1'b0;
      over_before  = 1'b0;
      pass_beat    = 0;
      passes_ended = 0;
    end else begin
      reset_edges = 0;
      transfer    = (res_valid === 1'b1) && (res_ready === 1'b1);

      if (held) begin
        if (res_valid !== 1'b1)
          report("res_valid fell without a transfer");
        else if ({res_last, res_data} !== held_beat)
          report($sformatf("beat changed before its transfer: %b %016h became %b %016h",
                           held_beat[64], held_beat[63:0], res_last, res_data));
      end
      held      = (res_valid === 1'b1) && !transfer;
      held_beat = {res_last, res_data};

      if (pass_done !== logic'(ended_now))
        report($sformatf("pass_done %b, expected %b", pass_done, ended_now));
      if (over_before && over_limit === 1'b0 && !ended_now)
        report("over_limit fell with no last transfer at the edge before");
      if (ended_now)
        pass_flags.push_back(over_limit);
      if (ended_before)
        pass_counts.push_back(over_count);

      ended_before = ended_now;
      ended_now    = 1'b0;
      over_before  = (over_limit === 1'b1);

      if (transfer) begin
        if (res_last !== logic'(pass_beat % 2))
          report($sformatf("beat %0d of a pass with res_last %b", pass_beat, res_last));
        beats.push_back({res_last, res_data});
        transfers++;
        pass_beat++;
        if (pass_beat == PASS_BEATS) begin
          pass_beat    = 0;
          passes_ended = passes_ended + 1;
          ended_now    = 1'b1;
        end
      end
    end
  end

endmodule

// ===========================================================================
// Testbench
// ===========================================================================
module tb_result_port #(
  parameter int PASSES_HIGH   = 4,
  parameter int PASSES_RANDOM = 6,
  parameter int SEED          = 1
);

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        res_ready = 1'b1;
  logic [63:0] poison = '0;
  int          pass_limit = 0;
  int          cycle = 0;
  int          errors = 0;
  bit          lockstep = 1'b0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    poison <= result_port_pkg::mix(64'h3_0000_0000 + 64'(cycle));
  end

  // ---------------------------------------------------------------------------
  // The 1.2 evaluator and the 3.0 one at three and at two stages
  // ---------------------------------------------------------------------------
  result_port_env #(.STAGES(0), .NAME("1.2"))      u_reference (.*);
  result_port_env #(.STAGES(3), .NAME("3.0"))      u_three     (.*);
  result_port_env #(.STAGES(2), .NAME("3.0 at 2")) u_two       (.*);

  // ---------------------------------------------------------------------------
  // Cycle comparison with res_ready held high
  // ---------------------------------------------------------------------------
  // Every output of both 3.0 copies must equal that of 1.2 in every cycle.
  function automatic logic [1023:0] outputs_of(input int which);
    case (which)
      0: return {u_reference.pass_busy, u_reference.pass_done, u_reference.steering_enable,
                 u_reference.steering_address, u_reference.excitation_enable, u_reference.excitation_address,
                 u_reference.accumulation_enable, u_reference.accumulation_write, u_reference.accumulation_address,
                 u_reference.accumulation_write_data, u_reference.res_valid, u_reference.res_last,
                 u_reference.res_data, u_reference.over_limit, u_reference.over_count};
      1: return {u_three.pass_busy, u_three.pass_done, u_three.steering_enable,
                 u_three.steering_address, u_three.excitation_enable, u_three.excitation_address,
                 u_three.accumulation_enable, u_three.accumulation_write, u_three.accumulation_address,
                 u_three.accumulation_write_data, u_three.res_valid, u_three.res_last,
                 u_three.res_data, u_three.over_limit, u_three.over_count};
      default:
         return {u_two.pass_busy, u_two.pass_done, u_two.steering_enable,
                 u_two.steering_address, u_two.excitation_enable, u_two.excitation_address,
                 u_two.accumulation_enable, u_two.accumulation_write, u_two.accumulation_address,
                 u_two.accumulation_write_data, u_two.res_valid, u_two.res_last,
                 u_two.res_data, u_two.over_limit, u_two.over_count};
    endcase
  endfunction

  int cycle_mismatches = 0;

  always @(negedge clk) begin
    logic [1023:0] seen;
    logic [1023:0] expected;
    string         name;

    if (lockstep && reset_n) begin
      expected = outputs_of(0);
      for (int which = 1; which <= 2; which++) begin
        seen = outputs_of(which);
        if (seen !== expected) begin
          if (which == 1)
            name = "3.0";
          else
            name = "3.0 at 2";
          if (cycle_mismatches < 8)
            $display("UNIT FAIL cycle %0d: outputs of %s differ from 1.2 with res_ready high (res_valid %b/%b, res_data %016h/%016h, over_limit %b/%b, pass_done %b/%b)",
                     cycle, name, seen[75], expected[75], seen[73:10], expected[73:10],
                     seen[9], expected[9], seen[229], expected[229]);
          cycle_mismatches++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat, flag and count comparison
  // ---------------------------------------------------------------------------
  // Under random res_ready the copies drift apart in time, so their logs are
  // compared in order as far as both have come.
  int log_mismatches = 0;
  int beats_compared = 0;
  int passes_compared = 0;

  task automatic log_mismatch(input string text);
    if (log_mismatches < 8)
      $display("UNIT FAIL %s", text);
    log_mismatches++;
  endtask

  task automatic compare_logs(input bit flush);
    logic [64:0] reference_beat;
    logic [64:0] beat;
    while (u_reference.beats.size() > 0 && u_three.beats.size() > 0 && u_two.beats.size() > 0) begin
      reference_beat = u_reference.beats.pop_front();
      beat = u_three.beats.pop_front();
      if (beat !== reference_beat)
        log_mismatch($sformatf("beat %0d: 3.0 gave %b %016h, 1.2 gave %b %016h",
                               beats_compared, beat[64], beat[63:0], reference_beat[64], reference_beat[63:0]));
      beat = u_two.beats.pop_front();
      if (beat !== reference_beat)
        log_mismatch($sformatf("beat %0d: 3.0 at 2 gave %b %016h, 1.2 gave %b %016h",
                               beats_compared, beat[64], beat[63:0], reference_beat[64], reference_beat[63:0]));
      beats_compared++;
    end
    while (u_reference.pass_counts.size() > 0 && u_three.pass_counts.size() > 0 && u_two.pass_counts.size() > 0) begin
      logic reference_flag;
      logic [8:0] reference_count;
      reference_flag  = u_reference.pass_flags.pop_front();
      reference_count = u_reference.pass_counts.pop_front();
      if (u_three.pass_flags.pop_front() !== reference_flag || u_two.pass_flags.pop_front() !== reference_flag)
        log_mismatch($sformatf("pass %0d: over_limit after the last transfer differs from 1.2 (%b)",
                               passes_compared, reference_flag));
      if (u_three.pass_counts.pop_front() !== reference_count || u_two.pass_counts.pop_front() !== reference_count)
        log_mismatch($sformatf("pass %0d: over_count differs from 1.2 (%0d)", passes_compared, reference_count));
      passes_compared++;
    end
    if (flush) begin
      u_reference.beats.delete();
      u_three.beats.delete();
      u_two.beats.delete();
      u_reference.pass_flags.delete();
      u_three.pass_flags.delete();
      u_two.pass_flags.delete();
      u_reference.pass_counts.delete();
      u_three.pass_counts.delete();
      u_two.pass_counts.delete();
    end
  endtask

  always @(negedge clk)
    compare_logs(1'b0);

  // ---------------------------------------------------------------------------
  // res_ready patterns
  // ---------------------------------------------------------------------------
  // Mostly high, half, rarely high, alternating, and long stalls that fill the
  // buffer and the queue, in turns of 30,000 cycles.
  int          ready_mode = -1;
  int          stall_left = 0;
  int unsigned random_state;
  int          full_cycles = 0;

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  always @(negedge clk) begin
    if (ready_mode == -1)
      res_ready = 1'b1;
    else if (ready_mode == -2)
      res_ready = 1'b0;
    else begin
      case ((cycle / 30000) % 5)
        0: res_ready = (next_random() % 100) < 90;
        1: res_ready = (next_random() % 100) < 50;
        2: res_ready = (next_random() % 100) < 3;
        3: res_ready = cycle[0];
        default: begin
          if (stall_left > 0) begin
            stall_left--;
            res_ready = 1'b0;
          end else if (next_random() % 400 == 0) begin
            stall_left = 200 + next_random() % 2800;
            res_ready  = 1'b0;
          end else
            res_ready = (next_random() % 100) < 70;
        end
      endcase
    end
  end

  // Cycles with the buffer full. The random phase proves little unless the
  // buffer fills.
  always @(posedge clk)
    if (reset_n && u_three.g_new.u_evaluator.buffer_count == 2'd2)
      full_cycles++;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic reset_all();
    @(negedge clk);
    reset_n = 1'b0;
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
  endtask

  task automatic wait_passes(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (u_reference.passes_ended < count || u_three.passes_ended < count || u_two.passes_ended < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        $display("UNIT FAIL passes unfinished after %0d cycles (1.2 %0d, 3.0 %0d, 3.0 at 2 %0d of %0d)",
                 limit_cycles, u_reference.passes_ended, u_three.passes_ended, u_two.passes_ended, count);
        errors++;
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int total;
    random_state = SEED;

    // res_ready held high, in lockstep with 1.2
    ready_mode = -1;
    pass_limit = PASSES_HIGH;
    reset_all();
    lockstep = 1'b1;
    wait_passes(PASSES_HIGH, PASSES_HIGH * 140000);
    lockstep = 1'b0;
    compare_logs(1'b1);
    $display("lockstep: %0d passes, %0d beats, %0d cycle mismatches", PASSES_HIGH,
             u_reference.transfers, cycle_mismatches);

    // Random res_ready, beats and flags in order
    pass_limit = PASSES_RANDOM;
    reset_all();
    ready_mode = 0;
    wait_passes(PASSES_RANDOM, PASSES_RANDOM * 400000);
    compare_logs(1'b1);

    // Reset with the buffer and the queue full, then one pass more
    pass_limit = 1;
    reset_all();
    while (u_three.pass_beat < 300 || u_reference.pass_beat < 300 || u_two.pass_beat < 300)
      @(negedge clk);
    ready_mode = -2;
    repeat (4000) @(negedge clk);
    compare_logs(1'b1);
    reset_all();
    ready_mode = 0;
    wait_passes(1, 400000);
    compare_logs(1'b1);

    total = errors + cycle_mismatches + log_mismatches
          + u_reference.errors + u_three.errors + u_two.errors;
    $display("random: %0d beats and %0d passes compared, buffer full in %0d cycles",
             beats_compared, passes_compared, full_cycles);
    if (full_cycles == 0) begin
      $display("UNIT FAIL the buffer never filled");
      total++;
    end
    if (total == 0)
      $display("UNIT PASS result port");
    else
      $display("UNIT FAIL result port, %0d errors", total);
    $finish;
  end

endmodule
