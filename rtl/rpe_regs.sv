// ---------------------------------------------------------------------------
// rpe_regs.sv    Configuration, status and event counters
// ---------------------------------------------------------------------------
module rpe_regs
  import rpe_pkg::BLOCK_ID;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_acknowledge,

  input  logic        slot_accepted,
  input  logic [2:0]  config_sample,
  input  logic        slot_ignored,
  input  logic        slot_skipped,
  input  logic [1:0]  timeout_event,

  input  logic        status_over_limit,
  input  logic        status_init_done,
  input  logic        status_load_open,
  input  logic        status_dpd_weights,
  input  logic        status_grant,
  input  logic        status_running,
  input  logic        status_stale,

  output logic [3:0]  step_size,
  output logic [4:0]  window,
  output logic [15:0] capture_timeout,
  output logic [63:0] threshold
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL         = 16'h0001;
  localparam logic [15:0] ADDRESS_CAPTURE_TIMEOUT = 16'h0002;
  localparam logic [15:0] ADDRESS_THRESHOLD_LOW   = 16'h0003;
  localparam logic [15:0] ADDRESS_THRESHOLD_HIGH  = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS          = 16'h0005;
  localparam logic [15:0] ADDRESS_SLOTS           = 16'h0006;
  localparam logic [15:0] ADDRESS_IGNORED         = 16'h0007;
  localparam logic [15:0] ADDRESS_SKIPPED         = 16'h0008;
  localparam logic [15:0] ADDRESS_TIMEOUTS        = 16'h0009;

  localparam logic [3:0]  RESET_STEP_SIZE         = 4'd8;
  localparam logic [4:0]  RESET_WINDOW            = 5'd10;
  localparam logic [15:0] RESET_CAPTURE_TIMEOUT   = 16'h1000;
  localparam logic [63:0] RESET_THRESHOLD         = '1;
  localparam logic [4:0]  WINDOW_LIMIT            = 5'd16;

  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic write_control;
  logic write_capture_timeout;
  logic write_threshold_low;
  logic write_threshold_high;
  logic clear_slots;
  logic clear_ignored;
  logic clear_skipped;
  logic clear_timeouts;

  assign write_control         = reg_request & reg_write & (reg_address == ADDRESS_CONTROL);
  assign write_capture_timeout = reg_request & reg_write & (reg_address == ADDRESS_CAPTURE_TIMEOUT);
  assign write_threshold_low   = reg_request & reg_write & (reg_address == ADDRESS_THRESHOLD_LOW);
  assign write_threshold_high  = reg_request & reg_write & (reg_address == ADDRESS_THRESHOLD_HIGH);
  assign clear_slots           = reg_request & reg_write & (reg_address == ADDRESS_SLOTS);
  assign clear_ignored         = reg_request & reg_write & (reg_address == ADDRESS_IGNORED);
  assign clear_skipped         = reg_request & reg_write & (reg_address == ADDRESS_SKIPPED);
  assign clear_timeouts        = reg_request & reg_write & (reg_address == ADDRESS_TIMEOUTS);

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic [3:0]  control_step_size;
  logic [4:0]  control_window;
  logic [15:0] control_capture_timeout;
  logic [63:0] control_threshold;
  logic [4:0]  written_window;

  assign written_window = (reg_write_data[8:4] > WINDOW_LIMIT) ? WINDOW_LIMIT : reg_write_data[8:4];

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      control_step_size       <= RESET_STEP_SIZE;
      control_window          <= RESET_WINDOW;
      control_capture_timeout <= RESET_CAPTURE_TIMEOUT;
      control_threshold       <= RESET_THRESHOLD;
    end else begin
      if (write_control) begin
        control_step_size <= reg_write_data[3:0];
        control_window    <= written_window;
      end
      if (write_capture_timeout) begin
        control_capture_timeout <= reg_write_data[15:0];
      end
      if (write_threshold_low) begin
        control_threshold[31:0] <= reg_write_data;
      end
      if (write_threshold_high) begin
        control_threshold[63:32] <= reg_write_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot copies
  // ---------------------------------------------------------------------------
  // config_sample is high in the second cycle after the accepted strobe was
  // sampled, the cycle in which capture, tracker and evaluator first sample
  // their settings. The registers pass straight through in that cycle and are
  // copied at its end, so a write during a slot takes effect in the next one.
  logic [3:0]  slot_step_size;
  logic [4:0]  slot_window;
  logic [15:0] slot_capture_timeout;
  logic [63:0] slot_threshold;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      slot_step_size       <= RESET_STEP_SIZE;
      slot_window          <= RESET_WINDOW;
      slot_capture_timeout <= RESET_CAPTURE_TIMEOUT;
      slot_threshold       <= RESET_THRESHOLD;
    end else begin
      if (config_sample[0]) begin
        slot_step_size       <= control_step_size;
        slot_window          <= control_window;
        slot_capture_timeout <= control_capture_timeout;
      end
      if (config_sample[1]) begin
        slot_threshold[31:0] <= control_threshold[31:0];
      end
      if (config_sample[2]) begin
        slot_threshold[63:32] <= control_threshold[63:32];
      end
    end
  end

  assign step_size         = config_sample[0] ? control_step_size : slot_step_size;
  assign window            = config_sample[0] ? control_window : slot_window;
  assign capture_timeout   = config_sample[0] ? control_capture_timeout : slot_capture_timeout;
  assign threshold[31:0]   = config_sample[1] ? control_threshold[31:0] : slot_threshold[31:0];
  assign threshold[63:32]  = config_sample[2] ? control_threshold[63:32] : slot_threshold[63:32];

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // A clearing write wins over an event in the same cycle.
  logic [15:0] slots_count;
  logic [15:0] ignored_count;
  logic [15:0] skipped_count;
  logic [15:0] timeouts0_count;
  logic [15:0] timeouts1_count;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      slots_count     <= '0;
      ignored_count   <= '0;
      skipped_count   <= '0;
      timeouts0_count <= '0;
      timeouts1_count <= '0;
    end else begin
      if (clear_slots) begin
        slots_count <= '0;
      end else if (slot_accepted && slots_count != 16'hFFFF) begin
        slots_count <= slots_count + 16'd1;
      end

      if (clear_ignored) begin
        ignored_count <= '0;
      end else if (slot_ignored && ignored_count != 16'hFFFF) begin
        ignored_count <= ignored_count + 16'd1;
      end

      if (clear_skipped) begin
        skipped_count <= '0;
      end else if (slot_skipped && skipped_count != 16'hFFFF) begin
        skipped_count <= skipped_count + 16'd1;
      end

      if (clear_timeouts) begin
        timeouts0_count <= '0;
      end else if (timeout_event[0] && timeouts0_count != 16'hFFFF) begin
        timeouts0_count <= timeouts0_count + 16'd1;
      end

      if (clear_timeouts) begin
        timeouts1_count <= '0;
      end else if (timeout_event[1] && timeouts1_count != 16'hFFFF) begin
        timeouts1_count <= timeouts1_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic [6:0]  status;

  assign status = {status_stale,
                   status_running,
                   status_grant,
                   status_dpd_weights,
                   status_load_open,
                   status_init_done,
                   status_over_limit};

  always_comb begin
    case (reg_address)
      ADDRESS_ID:              read_value = BLOCK_ID;
      ADDRESS_CONTROL:         read_value = {23'd0, control_window, control_step_size};
      ADDRESS_CAPTURE_TIMEOUT: read_value = {16'd0, control_capture_timeout};
      ADDRESS_THRESHOLD_LOW:   read_value = control_threshold[31:0];
      ADDRESS_THRESHOLD_HIGH:  read_value = control_threshold[63:32];
      ADDRESS_STATUS:          read_value = {25'd0, status};
      ADDRESS_SLOTS:           read_value = {16'd0, slots_count};
      ADDRESS_IGNORED:         read_value = {16'd0, ignored_count};
      ADDRESS_SKIPPED:         read_value = {16'd0, skipped_count};
      ADDRESS_TIMEOUTS:        read_value = {timeouts1_count, timeouts0_count};
      default:                 read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      reg_acknowledge <= 1'b0;
      reg_read_data   <= '0;
    end else begin
      reg_acknowledge <= reg_request;
      if (reg_request) begin
        reg_read_data <= read_value;
      end
    end
  end

endmodule
