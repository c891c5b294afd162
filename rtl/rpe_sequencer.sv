// ---------------------------------------------------------------------------
// rpe_sequencer.sv    Initialization, slot phases and skip rules
// ---------------------------------------------------------------------------
module rpe_sequencer
  import rpe_pkg::FIRST_EDGE;
  import rpe_pkg::INIT_LENGTH;
  import rpe_pkg::READY_EDGE;
(
  input  logic       clk,
  input  logic       reset_n,

  input  logic       slot_start,

  output logic       init_active,
  output logic [7:0] init_index,

  output logic       observe_start,
  output logic       correct_pending,
  input  logic       observe_busy,
  input  logic       capture_memory_busy,

  output logic       correct_start,
  input  logic       correct_done,

  output logic       pass_start,
  output logic       pass_stale,
  output logic       overrun,
  input  logic       pass_busy,

  output logic       port_enable,
  output logic       weight_busy,
  output logic       steering_busy,
  output logic       slot_drain,
  input  logic       drain_busy,
  input  logic       weight_accept,
  input  logic       commit_accept,

  output logic       grant_window,
  input  logic       grant,
  input  logic       dpd_weight_write,

  output logic       slot_accepted,
  output logic [2:0] config_sample,
  output logic       slot_ignored,
  output logic       slot_skipped,
  output logic       status_init_done,
  output logic       status_load_open,
  output logic       status_dpd_weights,
  output logic       status_running,
  output logic       status_stale
);

  // ---------------------------------------------------------------------------
  // Local reset and slot strobe pin
  // ---------------------------------------------------------------------------
  logic reset_local_n;
  logic slot_start_q;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      slot_start_q <= 1'b0;
    end else begin
      slot_start_q <= slot_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Start-up counter
  // ---------------------------------------------------------------------------
  // In the cycle that ends with core edge k the counter holds k - FIRST_EDGE.
  // The table port raises wt_ready one edge after port_enable, so port_enable
  // rises one cycle ahead of the first ready edge. grant_ready lets the grant
  // rise at READY_EDGE, and slot_ready accepts a strobe sampled at READY_EDGE.
  localparam int PORT_COUNT = READY_EDGE - FIRST_EDGE - 2;

  logic [8:0] start_count;
  logic       grant_ready;
  logic       slot_ready;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      start_count <= '0;
      port_enable <= 1'b0;
      grant_ready <= 1'b0;
      slot_ready  <= 1'b0;
    end else begin
      if (!slot_ready) begin
        start_count <= start_count + 9'd1;
      end
      if (start_count == 9'(PORT_COUNT)) begin
        port_enable <= 1'b1;
      end
      grant_ready <= port_enable;
      slot_ready  <= grant_ready;
    end
  end

  assign init_active = (start_count < 9'(INIT_LENGTH));
  assign init_index  = start_count[7:0];

  // ---------------------------------------------------------------------------
  // Phase state
  // ---------------------------------------------------------------------------
  logic drain_wait;
  logic correct_active;
  logic load_open;
  logic dpd_weights;
  logic stale;

  logic running;
  logic accept;
  logic ignore;
  logic load_open_now;
  logic skip;

  assign running = drain_wait
                 | correct_active
                 | pass_start
                 | pass_busy
                 | observe_start
                 | observe_busy
                 | capture_memory_busy;

  // ---------------------------------------------------------------------------
  // Slot acceptance
  // ---------------------------------------------------------------------------
  // A weight word or DPD weight write sampled at the strobe's edge counts as an
  // open load, and a commit sampled at that edge as a closed one.
  assign load_open_now = weight_accept
                       | dpd_weight_write
                       | (load_open & ~commit_accept);

  assign accept  = slot_start_q & slot_ready & ~running;
  assign ignore  = slot_start_q & slot_ready & running;
  assign skip    = grant | load_open_now;
  assign overrun = ignore;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      load_open   <= 1'b0;
      dpd_weights <= 1'b0;
    end else begin
      load_open   <= load_open_now;
      dpd_weights <= dpd_weight_write | (dpd_weights & ~commit_accept);
    end
  end

  // ---------------------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------------------
  // A slot that runs its phases first lets the table port apply the words
  // accepted up to its strobe, then starts the corrector, so a load committed
  // just before the strobe is complete in the weight SRAMs when it is read.
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      observe_start  <= 1'b0;
      correct_start  <= 1'b0;
      pass_start     <= 1'b0;
      pass_stale     <= 1'b0;
      slot_drain     <= 1'b0;
      drain_wait     <= 1'b0;
      correct_active <= 1'b0;
      stale          <= 1'b0;
    end else begin
      observe_start <= accept & ~skip;
      slot_drain    <= accept & ~skip;
      correct_start <= 1'b0;
      pass_start    <= 1'b0;

      if (accept) begin
        stale <= skip;
      end

      if (accept && skip) begin
        pass_start <= 1'b1;
        pass_stale <= 1'b1;
      end

      if (accept && !skip) begin
        drain_wait <= 1'b1;
      end else if (drain_wait && !slot_drain && !drain_busy) begin
        drain_wait     <= 1'b0;
        correct_start  <= 1'b1;
        correct_active <= 1'b1;
      end

      if (correct_active && correct_done) begin
        correct_active <= 1'b0;
        pass_start     <= 1'b1;
        pass_stale     <= 1'b0;
      end
    end
  end

  assign correct_pending = drain_wait | correct_active;

  // ---------------------------------------------------------------------------
  // Shared resources
  // ---------------------------------------------------------------------------
  assign weight_busy   = init_active | grant | drain_wait | correct_active;
  assign steering_busy = init_active | pass_start | pass_busy;

  assign grant_window = grant_ready
                      & ~drain_wait
                      & ~correct_active
                      & ~observe_start
                      & ~capture_memory_busy
                      & ~(accept & ~skip);

  // ---------------------------------------------------------------------------
  // Counter events and status
  // ---------------------------------------------------------------------------
  // config_sample holds three copies of slot_accepted for the configuration
  // copies in rpe_regs, which have 153 loads in all.
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      slot_accepted <= 1'b0;
      config_sample <= '0;
      slot_ignored  <= 1'b0;
      slot_skipped  <= 1'b0;
    end else begin
      slot_accepted <= accept;
      config_sample <= {3{accept}};
      slot_ignored  <= ignore;
      slot_skipped  <= accept & skip;
    end
  end

  assign status_init_done   = slot_ready;
  assign status_load_open   = load_open;
  assign status_dpd_weights = dpd_weights;
  assign status_running     = running;
  assign status_stale       = stale;

endmodule
