// ---------------------------------------------------------------------------
// rpe_phase_monitor.sv    Phase edges, SRAM sharing and SRAM streams of rpe
// ---------------------------------------------------------------------------
// Bound into rpe beside the locked bench, which stays unchanged. At every
// core edge the monitor checks that no SRAM has two users and that no unit
// drives an SRAM whose address the DPD port owns. It prints the edges of the
// slot phases, and at the end one digest per SRAM of every write (address
// and data) and every unit read (address), and digests of the result and
// DPD read streams, so that two source copies can be compared.
module rpe_phase_monitor (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              accept,
  input  logic              ignore,
  input  logic              correct_start,
  input  logic              correct_done,
  input  logic [1:0]        capture_complete,
  input  logic [1:0]        timeout_event,
  input  logic [1:0]        correlate_done,
  input  logic              observe_start,
  input  logic              observe_busy,
  input  logic              pass_start,
  input  logic              pass_busy,
  input  logic              capture_memory_busy,
  input  logic              grant,

  input  logic [7:0]        capture_access,
  input  logic [1:0]        weight_access,
  input  logic [9:0]        owner_control,
  input  logic [7:0]        capture_write_enable,
  input  logic [7:0]        correlate_read_enable,
  input  logic [1:0]        weight_write_enable,
  input  logic [1:0]        correct_read_enable,

  input  logic [7:0]        capture_sram_enable,
  input  logic [7:0]        capture_sram_write,
  input  logic [7:0][7:0]   capture_sram_address,
  input  logic [7:0][63:0]  capture_sram_write_data,
  input  logic [1:0]        weight_sram_enable,
  input  logic [1:0]        weight_sram_write,
  input  logic [1:0][7:0]   weight_sram_address,
  input  logic [1:0][63:0]  weight_sram_write_data,

  input  logic              tracker_enable,
  input  logic              gain_read_enable,
  input  logic              gain_sram_enable,
  input  logic              gain_sram_write,
  input  logic [5:0]        gain_sram_address,
  input  logic [27:0]       gain_sram_write_data,

  input  logic [1:0]        excite_write_enable,
  input  logic              excitation_enable,
  input  logic [1:0]        excite_sram_enable,
  input  logic [1:0]        excite_sram_write,
  input  logic [1:0][5:0]   excite_sram_address,
  input  logic [255:0]      excite_write_data,

  input  logic              res_valid,
  input  logic              res_ready,
  input  logic [63:0]       res_data,
  input  logic              dpd_rvalid,
  input  logic [63:0]       dpd_rdata
);

  // ---------------------------------------------------------------------------
  // Digests
  // ---------------------------------------------------------------------------
  // Index 0-7 capture, 8-9 weight, 10 gain, 11-12 excitation, 13 results,
  // 14 DPD read data
  localparam int STREAMS = 15;

  longint unsigned digest_write [STREAMS];
  longint unsigned digest_read  [STREAMS];
  int              count_write  [STREAMS];
  int              count_read   [STREAMS];
  int              edge_count;
  int              conflicts;

  function automatic longint unsigned mix(input longint unsigned digest, input logic [255:0] value);
    longint unsigned next;
    next = digest;
    for (int word = 0; word < 4; word++) begin
      next = (next ^ value[64*word +: 64]) * 64'h0000_0100_0000_01B3;
      next = next ^ (next >> 29);
    end
    return next;
  endfunction

  initial begin
    edge_count = 0;
    conflicts  = 0;
    for (int s = 0; s < STREAMS; s++) begin
      digest_write[s] = 64'hCBF2_9CE4_8422_2325;
      digest_read[s]  = 64'hCBF2_9CE4_8422_2325;
      count_write[s]  = 0;
      count_read[s]   = 0;
    end
  end

  task automatic conflict(input string what);
    conflicts++;
    if (conflicts <= 20)
      $display("MON CONFLICT edge %0d: %s", edge_count, what);
  endtask

  // +monitor_trace prints every access of the streams
  bit trace;

  initial trace = $test$plusargs("monitor_trace");

  task automatic access(input int stream, input logic write, input logic [7:0] address,
                        input logic [255:0] data);
    if (trace)
      $display("MON ACCESS %0d stream %0d %s %02h %h", edge_count, stream, write ? "W" : "R", address,
               write ? data : 256'd0);
    if (write) begin
      digest_write[stream] = mix(digest_write[stream], {data[247:0], address});
      count_write[stream]++;
    end else begin
      digest_read[stream] = mix(digest_read[stream], {248'd0, address});
      count_read[stream]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Edge monitor
  // ---------------------------------------------------------------------------
  logic       busy_prev;
  logic       pass_prev;
  logic       memory_prev;
  logic       grant_prev;
  bit         in_reset = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (reset_n !== 1'b1) begin
      if (!in_reset) $display("MON %0d reset", edge_count);
      in_reset    = 1'b1;
      busy_prev   = 1'b0;
      pass_prev   = 1'b0;
      memory_prev = 1'b0;
      grant_prev  = 1'b0;
    end else begin
      in_reset = 1'b0;
      // Phase edges, each at the edge that samples it
      if (accept)        $display("MON %0d accept", edge_count);
      if (ignore)        $display("MON %0d ignore", edge_count);
      if (observe_start) $display("MON %0d observe_start", edge_count);
      if (correct_start) $display("MON %0d correct_start", edge_count);
      if (correct_done)  $display("MON %0d correct_done", edge_count);
      for (int lane = 0; lane < 2; lane++) begin
        if (capture_complete[lane]) $display("MON %0d capture_complete %0d", edge_count, lane);
        if (timeout_event[lane])    $display("MON %0d timeout %0d", edge_count, lane);
        if (correlate_done[lane])   $display("MON %0d correlate_done %0d", edge_count, lane);
      end
      if (busy_prev && !observe_busy)          $display("MON %0d observe_end", edge_count);
      if (pass_start)                          $display("MON %0d pass_start", edge_count);
      if (pass_prev && !pass_busy)             $display("MON %0d pass_end", edge_count);
      if (memory_prev && !capture_memory_busy) $display("MON %0d memory_free", edge_count);
      if (!grant_prev && grant)                $display("MON %0d grant_rise", edge_count);
      if (grant_prev && !grant)                $display("MON %0d grant_fall", edge_count);
      busy_prev    = observe_busy;
      pass_prev    = pass_busy;
      memory_prev  = capture_memory_busy;
      grant_prev   = grant;

      // One user per SRAM, and no unit access to an SRAM the DPD port owns
      for (int index = 0; index < 8; index++) begin
        if (int'(capture_access[index]) + int'(capture_write_enable[index])
            + int'(correlate_read_enable[index]) > 1)
          conflict($sformatf("capture SRAM %0d: DPD %b, capture %b, correlator %b", index,
                             capture_access[index], capture_write_enable[index], correlate_read_enable[index]));
        if (owner_control[index] && (capture_write_enable[index] || correlate_read_enable[index]))
          conflict($sformatf("capture SRAM %0d driven by a unit while the DPD port owns its address", index));
      end
      for (int index = 0; index < 2; index++) begin
        if (int'(weight_access[index]) + int'(weight_write_enable[index])
            + int'(correct_read_enable[index]) > 1)
          conflict($sformatf("weight SRAM %0d: DPD %b, table port %b, corrector %b", index,
                             weight_access[index], weight_write_enable[index], correct_read_enable[index]));
        if (owner_control[8 + index] && (weight_write_enable[index] || correct_read_enable[index]))
          conflict($sformatf("weight SRAM %0d driven by a unit while the DPD port owns its address", index));
        if (excite_write_enable[index] && excitation_enable)
          conflict($sformatf("excitation SRAM %0d: corrector write and evaluator read", index));
      end
      if (tracker_enable && gain_read_enable)
        conflict("gain SRAM: tracker and corrector");

      // Streams
      for (int index = 0; index < 8; index++)
        if (capture_sram_enable[index])
          access(index, capture_sram_write[index], capture_sram_address[index],
                 256'(capture_sram_write_data[index]));
      for (int index = 0; index < 2; index++)
        if (weight_sram_enable[index])
          access(8 + index, weight_sram_write[index], weight_sram_address[index],
                 256'(weight_sram_write_data[index]));
      if (gain_sram_enable)
        access(10, gain_sram_write, 8'(gain_sram_address), 256'(gain_sram_write_data));
      for (int index = 0; index < 2; index++)
        if (excite_sram_enable[index])
          access(11 + index, excite_sram_write[index], 8'(excite_sram_address[index]), excite_write_data);
      if (res_valid && res_ready)
        access(13, 1'b1, 8'd0, 256'(res_data));
      if (dpd_rvalid)
        access(14, 1'b1, 8'd0, 256'(dpd_rdata));
    end
  end

  final begin
    for (int s = 0; s < STREAMS; s++)
      $display("MON DIGEST %0d writes %0d %016h reads %0d %016h", s, count_write[s], digest_write[s],
               count_read[s], digest_read[s]);
    $display("MON CONFLICTS %0d", conflicts);
  end

endmodule

bind rpe rpe_phase_monitor u_phase_monitor (
  .clk                     (clk),
  .reset_n                 (core_reset_n),
  .accept                  (u_sequencer.accept),
  .ignore                  (u_sequencer.ignore),
  .correct_start           (correct_start),
  .correct_done            (correct_done),
  .capture_complete        (capture_complete),
  .timeout_event           (timeout_event),
  .correlate_done          (correlate_done),
  .observe_start           (observe_start),
  .observe_busy            (observe_busy),
  .pass_start              (pass_start),
  .pass_busy               (pass_busy),
  .capture_memory_busy     (capture_memory_busy),
  .grant                   (grant),
  .capture_access          (u_dpd_port.capture_access),
  .weight_access           (u_dpd_port.weight_access),
  .owner_control           (u_dpd_port.owner_control),
  .capture_write_enable    (capture_write_enable),
  .correlate_read_enable   (correlate_read_enable),
  .weight_write_enable     (weight_write_enable),
  .correct_read_enable     (correct_read_enable),
  .capture_sram_enable     (capture_sram_enable),
  .capture_sram_write      (capture_sram_write),
  .capture_sram_address    (capture_sram_address),
  .capture_sram_write_data (capture_sram_write_data),
  .weight_sram_enable      (weight_sram_enable),
  .weight_sram_write       (weight_sram_write),
  .weight_sram_address     (weight_sram_address),
  .weight_sram_write_data  (weight_sram_write_data),
  .tracker_enable          (u_tracker.own_enable),
  .gain_read_enable        (gain_read_enable),
  .gain_sram_enable        (gain_sram_enable),
  .gain_sram_write         (gain_sram_write),
  .gain_sram_address       (gain_sram_address),
  .gain_sram_write_data    (gain_sram_write_data),
  .excite_write_enable     (excite_write_enable),
  .excitation_enable       (excitation_enable),
  .excite_sram_enable      (excite_sram_enable),
  .excite_sram_write       (excite_sram_write),
  .excite_sram_address     (excite_sram_address),
  .excite_write_data       (excite_write_data),
  .res_valid               (res_valid),
  .res_ready               (res_ready),
  .res_data                (res_data),
  .dpd_rvalid              (dpd_rvalid),
  .dpd_rdata               (dpd_rdata)
);
