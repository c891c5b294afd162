// ---------------------------------------------------------------------------
// rpe_tb_core.svh    Core-port monitors and protocol checks
// ---------------------------------------------------------------------------

  // =========================================================================
  // Outputs of the current cycle
  // =========================================================================
  // Outputs are sampled at the falling edge and judged at the next rising
  // edge, together with the inputs, so that no check races a register.
  logic        now_gnt        = 1'b0;
  logic        now_rvalid     = 1'b0;
  logic [63:0] now_rdata      = 64'd0;
  logic        now_wt_ready   = 1'b0;
  logic        now_res_valid  = 1'b0;
  logic        now_res_last   = 1'b0;
  logic [63:0] now_res_data   = 64'd0;
  logic        now_over       = 1'b0;

  realtime     last_core_fall = 0;

  always @(negedge clk) begin : sample_core_outputs
    last_core_fall = $realtime;
    now_gnt       = dpd_gnt;
    now_rvalid    = dpd_rvalid;
    now_rdata     = dpd_rdata;
    now_wt_ready  = wt_ready;
    now_res_valid = res_valid;
    now_res_last  = res_last;
    now_res_data  = res_data;
    now_over      = over_limit;
  end

  // =========================================================================
  // Core state known to the bench
  // =========================================================================
  int          clock_count      = 0;
  bit          core_checks_on   = 1'b0;
  bit          reset_prev       = 1'b0;
  bit          reset_prev2      = 1'b0;
  bit          reset_reported   = 1'b0;
  int          core_resets      = 0;

  // register values as written over the ring
  logic [31:0] model_control    = CONTROL_RESET;
  logic [31:0] model_timeout    = TIMEOUT_RESET;
  logic [31:0] model_threshold_low  = 32'hFFFFFFFF;
  logic [31:0] model_threshold_high = 32'hFFFFFFFF;

  // memory images for DPD reads
  logic [63:0] capture_image    [0:2047];
  logic [63:0] capture_mask     [0:2047];
  logic [63:0] weight_image     [0:511];
  logic [63:0] weight_mask      [0:511];

  // weight load and slot bookkeeping
  bit          load_open        = 1'b0;
  bit          dpd_weights      = 1'b0;
  bit          last_skipped     = 1'b0;
  int          wt_accepted      = 0;
  logic [8:0]  pending_address  [$];
  logic [63:0] pending_data     [$];
  int          last_start_cc    = -100000000;
  int          quiet_cycles     = QUIET_MIN;
  int          start_timeout    = 0;
  bit          decide_pending   = 1'b0;
  bit          start_load_open  = 1'b0;
  int          slot_intended_skip = -1;
  int          slot_gap         = 2;
  int          count_slots      = 0;
  int          count_ignored    = 0;
  int          count_skipped    = 0;
  int          count_timeouts0  = 0;
  int          count_timeouts1  = 0;
  int          early_ignored    = 0;
  int          total_slots      = 0;

  // result port
  logic [63:0] expect_beats     [0:511];
  logic [63:0] expect_masks     [0:511];
  bit          pass_armed       = 1'b0;
  bit          pass_open        = 1'b0;
  int          pass_slot        = 0;
  int          pass_beat        = 0;
  int          pass_start_cc    = 0;
  int          pass_end_cc      = 0;
  int          passes_done      = 0;
  bit          pass_flagged     = 1'b0;
  bit          pass_ignored     = 1'b0;
  bit          pass_model_valid = 1'b0;
  logic        pass_model_over  = 1'b0;
  logic        prev_res_valid   = 1'b0;
  logic        prev_res_last    = 1'b0;
  logic [63:0] prev_res_data    = 64'd0;
  bit          prev_transfer    = 1'b0;
  bit          unexpected_reported = 1'b0;
  int          beats_transferred = 0;

  // over-limit flag
  logic        over_expected    = 1'b0;
  int          over_raise_cc    = -1;
  int          over_settle_cc   = -1;
  logic        over_settle_value = 1'b0;
  bit          over_model_check = 1'b0;
  logic        over_model_value = 1'b0;
  int          over_model_slot  = 0;
  int          early_rise_cc    = -1;
  int          early_rises      = 0;

  // DPD port
  bit          read_pipe_valid  [0:7];
  logic [63:0] read_pipe_data   [0:7];
  logic [63:0] read_pipe_mask   [0:7];
  logic [11:0] read_pipe_addr   [0:7];
  logic        gnt_prev         = 1'b0;
  logic        req_prev1        = 1'b0;
  logic        req_prev2        = 1'b0;
  int          gnt_block_until  = -1;
  int          dpd_reads        = 0;
  int          dpd_writes       = 0;
  int          dpd_returns      = 0;

  initial begin : clear_state
    foreach (read_pipe_valid[index]) begin
      read_pipe_valid[index] = 1'b0;
      read_pipe_data[index]  = 64'd0;
      read_pipe_mask[index]  = 64'd0;
      read_pipe_addr[index]  = 12'd0;
    end
    foreach (capture_image[index]) begin
      capture_image[index] = 64'd0;
      capture_mask[index]  = 64'd0;
    end
    foreach (weight_image[index]) begin
      weight_image[index] = 64'd0;
      weight_mask[index]  = 64'd0;
    end
    foreach (expect_beats[index]) begin
      expect_beats[index] = 64'd0;
      expect_masks[index] = 64'hFFFFFFFFFFFFFFFF;
    end
  end

  // =========================================================================
  // Memory images
  // =========================================================================
  task automatic capture_store(input int stream, input int sample, input logic [31:0] value);
    int word;
    word = (2 * stream + sample / 512) * 256 + (sample / 2) % 256;
    if (sample % 2 == 0) begin
      capture_image[word][31:0] = value;
      capture_mask[word][31:0]  = 32'hFFFFFFFF;
    end else begin
      capture_image[word][63:32] = value;
      capture_mask[word][63:32]  = 32'hFFFFFFFF;
    end
  endtask

  // Replays one path's samples of the armed slot against the capture rules
  // and writes what the capture SRAMs must then hold into the image.
  task automatic predict_capture(input int path, input int gap, input int timeout,
                                 output bit complete, output int done_offset);
    int          count;
    int          chain;
    int          offset;
    logic [71:0] word;
    count       = 0;
    chain       = -1;
    complete    = 1'b0;
    done_offset = 0;
    for (int index = 0; index <= 4096; index++) begin
      word = sample_word(path, index);
      if (word[71])
        break;
      offset = 1 + index * gap;
      if (offset > timeout)
        break;
      if (int'(word[69:64]) != chain) begin
        chain = int'(word[69:64]);
        count = 0;
      end
      capture_store(2 * path, count, word[63:32]);
      capture_store(2 * path + 1, count, word[31:0]);
      count++;
      if (count == 1024) begin
        complete    = 1'b1;
        done_offset = offset;
        break;
      end
    end
  endtask

  task automatic dpd_expected(input logic [11:0] address, output logic [63:0] data, output logic [63:0] mask);
    if (address < 12'h800) begin
      data = capture_image[address[10:0]];
      mask = capture_mask[address[10:0]];
    end else if (address < 12'hA00) begin
      data = weight_image[address[8:0]];
      mask = weight_mask[address[8:0]];
    end else begin
      data = 64'd0;
      mask = 64'hFFFFFFFFFFFFFFFF;
    end
  endtask

  task automatic dpd_apply_write(input logic [11:0] address, input logic [63:0] data);
    if (address < 12'h800) begin
      capture_image[address[10:0]] = data;
      capture_mask[address[10:0]]  = 64'hFFFFFFFFFFFFFFFF;
    end else if (address < 12'hA00) begin
      weight_image[address[8:0]] = data;
      weight_mask[address[8:0]]  = 64'hFFFFFFFFFFFFFFFF;
      load_open   = 1'b1;
      dpd_weights = 1'b1;
    end
  endtask

  // =========================================================================
  // Core reset effects
  // =========================================================================
  task automatic apply_core_reset();
    pass_open        = 1'b0;
    pass_armed       = 1'b0;
    pass_model_valid = 1'b0;
    decide_pending   = 1'b0;
    load_open        = 1'b0;
    dpd_weights      = 1'b0;
    last_skipped     = 1'b0;
    count_slots      = 0;
    count_ignored    = 0;
    count_skipped    = 0;
    count_timeouts0  = 0;
    count_timeouts1  = 0;
    last_start_cc    = -100000000;
    over_raise_cc    = -1;
    over_settle_cc   = -1;
    over_model_check = 1'b0;
    early_rise_cc    = -1;
    gnt_block_until  = -1;
    model_control        = CONTROL_RESET;
    model_timeout        = TIMEOUT_RESET;
    model_threshold_low  = 32'hFFFFFFFF;
    model_threshold_high = 32'hFFFFFFFF;
    foreach (read_pipe_valid[index])
      read_pipe_valid[index] = 1'b0;
    pending_address.delete();
    pending_data.delete();
    foreach (capture_mask[index])
      capture_mask[index] = 64'd0;
    foreach (weight_image[index]) begin
      weight_image[index] = 64'd0;
      weight_mask[index]  = 64'hFFFFFFFFFFFFFFFF;
    end
  endtask

  task automatic check_reset_outputs();
    string seen;
    if (now_wt_ready === 1'b0 && now_gnt === 1'b0 && now_rvalid === 1'b0 &&
        now_res_valid === 1'b0 && now_over === 1'b0)
      return;
    if (reset_reported)
      return;
    reset_reported = 1'b1;
    seen = $sformatf("wt_ready %b dpd_gnt %b dpd_rvalid %b res_valid %b over_limit %b",
                     now_wt_ready, now_gnt, now_rvalid, now_res_valid, now_over);
    fail($sformatf("outputs not at reset values two core edges into a reset (all 0 expected), seen %s", seen));
  endtask

  // =========================================================================
  // Result port
  // =========================================================================
  task automatic arm_pass(input int slot, input bit model_valid, input logic model_over);
    foreach (expect_beats[index]) begin
      expect_beats[index] = case_expect[index];
      expect_masks[index] = 64'hFFFFFFFFFFFFFFFF;
    end
    pass_slot        = slot;
    pass_model_valid = model_valid;
    pass_model_over  = model_over;
    pass_armed       = 1'b1;
  endtask

  task automatic arm_zero_pass(input int slot);
    for (int direction = 0; direction < 256; direction++) begin
      expect_beats[2 * direction]     = {direction[7:0], 56'd0};
      expect_beats[2 * direction + 1] = 64'd0;
      expect_masks[2 * direction]     = 64'hFFFFFFFFFFFFFFFF;
      expect_masks[2 * direction + 1] = 64'hFFFFFFFFFFFFFFFF;
    end
    pass_slot        = slot;
    pass_model_valid = 1'b0;
    pass_armed       = 1'b1;
  endtask

  // Checks only the direction and the flag bits other than bit 0.
  task automatic arm_order_pass(input int slot, input bit stale);
    for (int direction = 0; direction < 256; direction++) begin
      expect_beats[2 * direction]     = {direction[7:0], 6'd0, stale, 49'd0};
      expect_beats[2 * direction + 1] = 64'd0;
      expect_masks[2 * direction]     = 64'hFFFE_0000_0000_0000;
      expect_masks[2 * direction + 1] = 64'd0;
    end
    pass_slot        = slot;
    pass_model_valid = 1'b0;
    pass_armed       = 1'b1;
  endtask

  task automatic check_result_cycle(input bit reset_now, output bit flagged_now);
    bit          transfer;
    bit          presented;
    logic [63:0] expected;
    int          direction;
    flagged_now = 1'b0;
    if (reset_prev) begin
      prev_transfer  = 1'b0;
      prev_res_valid = 1'b0;
      return;
    end
    transfer  = (now_res_valid === 1'b1) && (res_ready === 1'b1) && !reset_now;
    presented = (now_res_valid === 1'b1) && (prev_res_valid !== 1'b1 || prev_transfer);
    if (prev_res_valid === 1'b1 && !prev_transfer) begin
      if (now_res_valid !== 1'b1)
        fail($sformatf("res_valid fell without a transfer (slot %0d beat %0d held since the cycle before)",
                       pass_slot, pass_beat));
      else if (now_res_data !== prev_res_data || now_res_last !== prev_res_last)
        fail($sformatf("result beat changed before its transfer: res_data %016h res_last %b became %016h %b",
                       prev_res_data, prev_res_last, now_res_data, now_res_last));
    end
    if (presented) begin
      if (!pass_open) begin
        if (!unexpected_reported)
          fail($sformatf("res_valid high with no pass running (res_data %016h res_last %b)", now_res_data, now_res_last));
        unexpected_reported = 1'b1;
      end else if (pass_beat % 2 == 0 && now_res_data[48] === 1'b1) begin
        flagged_now  = 1'b1;
        pass_flagged = 1'b1;
      end
    end
    if (transfer && pass_open) begin
      expected  = expect_beats[pass_beat];
      direction = pass_beat / 2;
      if (((now_res_data ^ expected) & expect_masks[pass_beat]) != 64'd0)
        fail($sformatf("slot %0d direction %0d beat %0d: res_data expected %016h (mask %016h), seen %016h",
                       pass_slot, direction, pass_beat % 2, expected, expect_masks[pass_beat], now_res_data));
      if (now_res_last !== logic'(pass_beat % 2))
        fail($sformatf("slot %0d direction %0d beat %0d: res_last expected %0d, seen %b",
                       pass_slot, direction, pass_beat % 2, pass_beat % 2, now_res_last));
      pass_beat++;
      beats_transferred++;
      if (pass_beat == PASS_BEATS) begin
        if (early_rise_cc >= 0)
          fail($sformatf("over_limit rose in core cycle %0d of slot %0d's pass, but no record of that pass had flag bit 0 set",
                         early_rise_cc - pass_start_cc, pass_slot));
        early_rise_cc     = -1;
        pass_open         = 1'b0;
        pass_end_cc       = clock_count;
        passes_done++;
        over_settle_cc    = clock_count + 1;
        over_settle_value = pass_flagged || pass_ignored;
        over_model_check  = pass_model_valid;
        over_model_value  = pass_model_over || pass_ignored;
        over_model_slot   = pass_slot;
      end
    end
    prev_transfer  = transfer;
    prev_res_valid = now_res_valid;
    prev_res_last  = now_res_last;
    prev_res_data  = now_res_data;
  endtask

  // =========================================================================
  // Over-limit flag
  // =========================================================================
  task automatic check_over_cycle(input bit flagged_now);
    if (reset_prev) begin
      over_expected = 1'b0;
      return;
    end
    if (over_settle_cc == clock_count)
      over_expected = over_settle_value;
    if (over_raise_cc == clock_count)
      over_expected = 1'b1;
    if (flagged_now) begin
      if (early_rise_cc >= 0 && early_rises == 1)
        note($sformatf("over_limit rose %0d cycles before the first beat of a flagged record was presented",
                       clock_count - early_rise_cc));
      over_expected = 1'b1;
      early_rise_cc = -1;
    end
    // A rise ahead of the flagged record is taken as long as that record
    // follows in the same pass; the records are judged when they arrive.
    if (now_over === 1'b1 && over_expected === 1'b0 && pass_open && early_rise_cc < 0) begin
      early_rise_cc = clock_count;
      early_rises++;
      over_expected = 1'b1;
    end
    if (now_over !== over_expected) begin
      fail($sformatf("over_limit expected %b, seen %b (last pass end at core cycle %0d, flagged %b, ignored strobe %b)",
                     over_expected, now_over, pass_end_cc, pass_flagged, pass_ignored));
      over_expected = now_over;
    end
    if (over_settle_cc == clock_count && over_model_check && now_over !== over_model_value)
      fail($sformatf("over_limit after the last beat of slot %0d: model expects %b, seen %b",
                     over_model_slot, over_model_value, now_over));
  endtask

  // =========================================================================
  // DPD port
  // =========================================================================
  task automatic check_dpd_cycle(input bit reset_now);
    int          slot;
    logic [63:0] data;
    logic [63:0] mask;
    slot = clock_count & 7;
    if (now_rvalid !== logic'(read_pipe_valid[slot])) begin
      if (read_pipe_valid[slot])
        fail($sformatf("dpd_rvalid low three cycles after the read of address %03h", read_pipe_addr[slot]));
      else
        fail("dpd_rvalid high with no read sampled three cycles earlier");
    end else if (read_pipe_valid[slot]) begin
      dpd_returns++;
      if (((now_rdata ^ read_pipe_data[slot]) & read_pipe_mask[slot]) != 64'd0)
        fail($sformatf("dpd_rdata of address %03h: expected %016h (mask %016h), seen %016h",
                       read_pipe_addr[slot], read_pipe_data[slot], read_pipe_mask[slot], now_rdata));
    end
    read_pipe_valid[slot] = 1'b0;

    if (!reset_prev && !reset_now) begin
      if (now_gnt === 1'b1 && core_edge < INIT_EDGE)
        fail($sformatf("dpd_gnt high in cycle %0d, before edge %0d", core_edge, INIT_EDGE));
      if (now_gnt === 1'b1 && gnt_prev !== 1'b1) begin
        if (req_prev1 !== 1'b1)
          fail("dpd_gnt rose with dpd_req low");
        if (clock_count <= gnt_block_until)
          fail($sformatf("dpd_gnt rose %0d cycles after the slot start, while capture, correlate or correct is due (not before %0d)",
                         clock_count - last_start_cc, gnt_block_until - last_start_cc + 1));
      end
      if (now_gnt !== 1'b1 && gnt_prev === 1'b1 && req_prev1 === 1'b1 && req_prev2 === 1'b1)
        fail("dpd_gnt fell while dpd_req was high");
      if (now_gnt === 1'b1 && req_prev1 !== 1'b1 && req_prev2 !== 1'b1)
        fail("dpd_gnt still high two cycles after dpd_req was sampled low");
    end

    if (!reset_now && dpd_valid === 1'b1 && now_gnt === 1'b1) begin
      if (dpd_we === 1'b1) begin
        dpd_writes++;
        dpd_apply_write(dpd_addr, dpd_wdata);
      end else begin
        dpd_reads++;
        dpd_expected(dpd_addr, data, mask);
        slot = (clock_count + 3) & 7;
        read_pipe_valid[slot] = 1'b1;
        read_pipe_data[slot]  = data;
        read_pipe_mask[slot]  = mask;
        read_pipe_addr[slot]  = dpd_addr;
      end
    end
    req_prev2 = req_prev1;
    req_prev1 = dpd_req;
    gnt_prev  = now_gnt;
  endtask

  // =========================================================================
  // Weight and steering port
  // =========================================================================
  // Weight words wait in the port while the DPD engine holds the grant, so
  // the image takes them only once the grant is low.
  task automatic check_weight_port(input bit reset_now);
    if (reset_now)
      return;
    if (now_gnt !== 1'b1)
      while (pending_address.size() > 0) begin
        weight_image[pending_address[0]] = pending_data[0];
        weight_mask[pending_address[0]]  = 64'hFFFFFFFFFFFFFFFF;
        void'(pending_address.pop_front());
        void'(pending_data.pop_front());
      end
    if (now_wt_ready === 1'b1 && core_edge < INIT_EDGE)
      fail($sformatf("wt_ready high in cycle %0d, before edge %0d", core_edge, INIT_EDGE));
    if (wt_valid === 1'b1 && now_wt_ready === 1'b1) begin
      wt_accepted++;
      if (wt_addr < 13'h0200) begin
        load_open = 1'b1;
        pending_address.push_back(wt_addr[8:0]);
        pending_data.push_back(wt_data);
      end else if (wt_addr == 13'h0200) begin
        load_open   = 1'b0;
        dpd_weights = 1'b0;
      end
    end
  endtask

  // =========================================================================
  // Slot strobe
  // =========================================================================
  function automatic int saturate(input int count);
    return (count >= 32'hFFFF) ? 32'hFFFF : count + 1;
  endfunction

  task automatic decide_slot();
    bit skipped;
    bit complete;
    int done_offset;
    int block;
    skipped = start_load_open || (now_gnt === 1'b1);
    decide_pending = 1'b0;
    if (slot_intended_skip >= 0 && skipped != bit'(slot_intended_skip))
      fail($sformatf("bench set-up: slot %0d is %0s, the case asks for %0s (load open %b, dpd_gnt %b)",
                     pass_slot, skipped ? "skipped" : "not skipped",
                     (slot_intended_skip != 0) ? "a skip" : "no skip", start_load_open, now_gnt));
    if (skipped) begin
      count_skipped   = saturate(count_skipped);
      last_skipped    = 1'b1;
      gnt_block_until = -1;
      return;
    end
    last_skipped = 1'b0;
    block = last_start_cc + 1024;
    if (samples_loaded) begin
      predict_capture(0, slot_gap, start_timeout, complete, done_offset);
      if (!complete)
        count_timeouts0 = saturate(count_timeouts0);
      if (complete && last_start_cc + done_offset + 1000 > block)
        block = last_start_cc + done_offset + 1000;
      if (!complete && last_start_cc + start_timeout > block)
        block = last_start_cc + start_timeout;
      predict_capture(1, slot_gap, start_timeout, complete, done_offset);
      if (!complete)
        count_timeouts1 = saturate(count_timeouts1);
      if (complete && last_start_cc + done_offset + 1000 > block)
        block = last_start_cc + done_offset + 1000;
      if (!complete && last_start_cc + start_timeout > block)
        block = last_start_cc + start_timeout;
    end else begin
      count_timeouts0 = saturate(count_timeouts0);
      count_timeouts1 = saturate(count_timeouts1);
      if (last_start_cc + start_timeout > block)
        block = last_start_cc + start_timeout;
    end
    gnt_block_until = block;
  endtask

  task automatic check_slot_strobe(input bit reset_now);
    if (decide_pending && !reset_now)
      decide_slot();
    if (reset_now || slot_start !== 1'b1)
      return;
    if (core_edge < INIT_EDGE) begin
      early_ignored++;
      return;
    end
    if (pass_open || decide_pending || clock_count - last_start_cc < quiet_cycles) begin
      count_ignored = saturate(count_ignored);
      over_raise_cc = clock_count + 2;
      if (pass_open)
        pass_ignored = 1'b1;
      return;
    end
    count_slots = saturate(count_slots);
    total_slots++;
    if (!pass_armed)
      fail("bench set-up: a slot was accepted with no expected records");
    pass_open       = pass_armed;
    pass_armed      = 1'b0;
    pass_beat       = 0;
    pass_flagged    = 1'b0;
    pass_ignored    = 1'b0;
    pass_start_cc   = clock_count;
    last_start_cc   = clock_count;
    start_timeout   = int'(model_timeout[15:0]);
    quiet_cycles    = (start_timeout > QUIET_MIN) ? start_timeout : QUIET_MIN;
    start_load_open = load_open;
    decide_pending  = 1'b1;
  endtask

  // =========================================================================
  // Rising-edge monitor
  // =========================================================================
  real         trace_from_ns = -1.0;
  real         trace_to_ns   = -1.0;

  always @(posedge clk) begin : core_trace
    if (trace_from_ns >= 0.0 && $realtime >= trace_from_ns && $realtime <= trace_to_ns)
      $display("TRACE %0.1f edge %0d rst_n %b slot_start %b | res v%b r%b l%b %016h over %b | wt v%b r%b %04h | dpd req %b gnt %b v%b we%b %03h rv %b",
               $realtime, core_edge + 1, rst_n, slot_start, now_res_valid, res_ready, now_res_last, now_res_data,
               now_over, wt_valid, now_wt_ready, wt_addr, dpd_req, now_gnt, dpd_valid, dpd_we, dpd_addr, now_rvalid);
  end

  always @(posedge clk) begin : core_monitor
    bit reset_now;
    bit flagged_now;
    reset_now = (rst_n !== 1'b1);
    clock_count++;
    if (reset_now)
      core_edge = -1;
    else
      core_edge++;
    flagged_now = 1'b0;
    if (core_checks_on && !finishing) begin
      if (reset_prev && reset_prev2)
        check_reset_outputs();
      else if (!reset_prev)
        reset_reported = 1'b0;
      check_dpd_cycle(reset_now);
      check_result_cycle(reset_now, flagged_now);
      check_over_cycle(flagged_now);
      check_weight_port(reset_now);
      check_slot_strobe(reset_now);
    end else begin
      prev_res_valid = now_res_valid;
      prev_transfer  = 1'b0;
      gnt_prev       = now_gnt;
      req_prev2      = req_prev1;
      req_prev1      = dpd_req;
    end
    if (reset_now) begin
      if (!reset_prev)
        core_resets++;
      apply_core_reset();
      core_checks_on = 1'b1;
    end
    reset_prev2 = reset_prev;
    reset_prev  = reset_now;
  end
