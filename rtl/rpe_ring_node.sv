// ---------------------------------------------------------------------------
// rpe_ring_node.sv    Register ring node and crossing into the core
// ---------------------------------------------------------------------------
module rpe_ring_node
  import rpe_pkg::RING_LATENCY;
  import rpe_pkg::RING_NODE_ADDRESS;
  import rpe_pkg::NODE_STATUS_ADDRESS;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        clk,
  input  logic        reset_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_acknowledge
);

  // ===========================================================================
  // Ring domain
  // ===========================================================================
  // The ring side uses ring_reset_n without a local register. Its first edge
  // out of reset is then ring edge 2, at which stage 1 holds the word of ring
  // edge 0, so every word from edge 0 on is framed and forwarded. Stages 0 and
  // 1 have no reset for the same reason. A word sampled during reset reaches
  // stage 2 while the reset is still seen and is dropped there.
  localparam int STAGES = RING_LATENCY - 1;

  localparam logic [1:0] MARK_NONE       = 2'd0;
  localparam logic [1:0] MARK_HEADER     = 2'd1;
  localparam logic [1:0] MARK_HIGH       = 2'd2;
  localparam logic [1:0] MARK_LOW        = 2'd3;

  localparam logic [3:0] STATUS_DONE     = 4'd0;
  localparam logic [3:0] STATUS_BUSY     = 4'd1;
  localparam logic [3:0] STATUS_RESET    = 4'd2;
  localparam logic [3:0] STATUS_NO_REPLY = 4'd3;

  // ---------------------------------------------------------------------------
  // Synchronizers into the ring domain
  // ---------------------------------------------------------------------------
  logic       acknowledge_q;
  logic       core_reset_local_n;
  logic       acknowledge_synced;
  logic       core_running_synced;
  logic [1:0] ring_settle_count;
  logic       ring_settled;
  logic       core_in_reset;

  rpe_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (acknowledge_q),
    .q       (acknowledge_synced)
  );

  rpe_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (core_reset_local_n),
    .q       (core_running_synced)
  );

  // Both synchronizers show their reset value for two edges after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_settle_count <= '0;
    end else if (!ring_settled) begin
      ring_settle_count <= ring_settle_count + 2'd1;
    end
  end

  assign ring_settled  = (ring_settle_count == 2'd2);
  assign core_in_reset = ~core_running_synced;

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------
  // Stage 0 is the pin register and the last stage feeds the output register,
  // so a word leaves RING_LATENCY cycles after it was sampled. A response is
  // written into the line as its words pass stages 1, 2 and 4, and a mark
  // tells the output stage to insert the answer of the crossing.
  logic [1:0]              early_valid;
  logic [1:0][15:0]        early_data;
  logic [STAGES-1:2]       line_valid;
  logic [STAGES-1:2][15:0] line_data;
  logic [STAGES-1:2][1:0]  line_mark;
  logic [STAGES-1:2][15:0] line_data_next;
  logic [STAGES-1:2][1:0]  line_mark_next;

  logic [15:0] header_out;
  logic [15:0] high_out;
  logic [15:0] low_out;
  logic [1:0]  header_mark;
  logic [1:0]  high_mark;
  logic [1:0]  low_mark;

  always_ff @(posedge ring_clk) begin
    early_valid[0] <= ring_in_valid;
    early_data[0]  <= ring_in_data;
    early_valid[1] <= early_valid[0];
    early_data[1]  <= early_data[0];
  end

  always_comb begin
    line_data_next[2] = low_out;
    line_mark_next[2] = low_mark;
    line_data_next[3] = high_out;
    line_mark_next[3] = high_mark;
    line_data_next[4] = line_data[3];
    line_mark_next[4] = line_mark[3];
    line_data_next[5] = header_out;
    line_mark_next[5] = header_mark;
    for (int stage = 6; stage < STAGES; stage++) begin
      line_data_next[stage] = line_data[stage - 1];
      line_mark_next[stage] = line_mark[stage - 1];
    end
  end

  always_ff @(posedge ring_clk) begin
    line_data <= line_data_next;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      line_valid <= '0;
      line_mark  <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-2:2], early_valid[1]};
      line_mark  <= line_mark_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing
  // ---------------------------------------------------------------------------
  // Words are counted in stage 1. A packet starts after a cycle without a word
  // or right after the fourth word of the packet before it.
  logic       framed;
  logic [1:0] position;
  logic       fourth_word;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      framed   <= 1'b0;
      position <= '0;
    end else if (!early_valid[1]) begin
      framed   <= 1'b1;
      position <= '0;
    end else if (framed) begin
      position <= position + 2'd1;
    end
  end

  assign fourth_word = framed & early_valid[1] & (position == 2'd3);

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  // With the fourth word in stage 1, the data words are in stages 1 and 2, the
  // address in stage 3 and the header in stage 4.
  logic [1:0]  header_kind;
  logic [5:0]  header_node;
  logic [3:0]  header_tag;
  logic [15:0] address;
  logic        is_request;
  logic        is_read;
  logic        is_local;
  logic        local_request;
  logic        core_request;
  logic        crossing_open;
  logic        open_crossing;
  logic [3:0]  immediate_status;
  logic        node_sticky;
  logic [15:0] node_status;

  assign header_kind   = line_data[4][15:14];
  assign header_node   = line_data[4][13:8];
  assign header_tag    = line_data[4][3:0];
  assign address       = line_data[3];
  assign is_request    = fourth_word & ~header_kind[1] & (header_node == RING_NODE_ADDRESS);
  assign is_read       = ~header_kind[0];
  assign is_local      = (address[15:8] == NODE_STATUS_ADDRESS[15:8]);
  assign local_request = is_request & is_local;
  assign core_request  = is_request & ~is_local;
  assign open_crossing = core_request & ~core_in_reset & ~crossing_open;

  always_comb begin
    if (local_request || open_crossing) begin
      immediate_status = STATUS_DONE;
    end else if (core_in_reset) begin
      immediate_status = STATUS_RESET;
    end else begin
      immediate_status = STATUS_BUSY;
    end
  end

  assign node_status = (address == NODE_STATUS_ADDRESS) ? {14'd0, core_in_reset, node_sticky} : 16'd0;

  // ---------------------------------------------------------------------------
  // Response in place
  // ---------------------------------------------------------------------------
  always_comb begin
    header_out  = line_data[4];
    high_out    = line_data[2];
    low_out     = early_data[1];
    header_mark = line_mark[4];
    high_mark   = line_mark[2];
    low_mark    = MARK_NONE;

    if (is_request) begin
      header_out = {2'b10, header_node, immediate_status, header_tag};
    end

    if (local_request && is_read) begin
      high_out = 16'd0;
      low_out  = node_status;
    end

    if (open_crossing) begin
      header_mark = MARK_HEADER;
      if (is_read) begin
        high_mark = MARK_HIGH;
        low_mark  = MARK_LOW;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Node status register
  // ---------------------------------------------------------------------------
  logic clear_sticky;

  assign clear_sticky = local_request & ~is_read & (address == NODE_STATUS_ADDRESS) & early_data[1][0];

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      node_sticky <= 1'b0;
    end else if (ring_settled && core_in_reset) begin
      node_sticky <= 1'b1;
    end else if (clear_sticky) begin
      node_sticky <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing, ring side
  // ---------------------------------------------------------------------------
  // The crossing is closed only when both request and acknowledge are low. A
  // core reset drops the request, and the core then clears its acknowledge.
  logic        request_q;
  logic        answered;
  logic        reset_hit;
  logic [15:0] crossing_address;
  logic        crossing_write;
  logic [31:0] crossing_data;
  logic [31:0] core_read_data;
  logic [31:0] response_data;
  logic        answered_now;
  logic        reset_hit_now;

  assign crossing_open = request_q | acknowledge_synced | ~ring_settled;
  assign answered_now  = answered | (request_q & acknowledge_synced);
  assign reset_hit_now = reset_hit | (request_q & core_in_reset);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request_q <= 1'b0;
      answered  <= 1'b0;
      reset_hit <= 1'b0;
    end else if (open_crossing) begin
      request_q <= 1'b1;
      answered  <= 1'b0;
      reset_hit <= 1'b0;
    end else if (request_q && acknowledge_synced) begin
      request_q <= 1'b0;
      answered  <= 1'b1;
    end else if (request_q && core_in_reset) begin
      request_q <= 1'b0;
      reset_hit <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (open_crossing) begin
      crossing_address <= address;
      crossing_write   <= ~is_read;
      crossing_data    <= {line_data[2], early_data[1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_q && acknowledge_synced) begin
      response_data <= core_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  // The status of a crossing is set as its header leaves, and a read's data
  // words use the answer only if the header went out with status 0.
  logic [3:0]  crossing_status;
  logic        response_answered;
  logic [15:0] out_value;
  logic [15:0] last_data;
  logic [1:0]  last_mark;

  assign last_data = line_data[STAGES - 1];
  assign last_mark = line_mark[STAGES - 1];

  always_comb begin
    if (answered_now) begin
      crossing_status = STATUS_DONE;
    end else if (reset_hit_now) begin
      crossing_status = STATUS_RESET;
    end else begin
      crossing_status = STATUS_NO_REPLY;
    end
  end

  always_comb begin
    case (last_mark)
      MARK_HEADER: out_value = {last_data[15:8], crossing_status, last_data[3:0]};
      MARK_HIGH:   out_value = response_answered ? response_data[31:16] : last_data;
      MARK_LOW:    out_value = response_answered ? response_data[15:0] : last_data;
      default:     out_value = last_data;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      response_answered <= 1'b0;
    end else if (last_mark == MARK_HEADER) begin
      response_answered <= answered_now;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= line_valid[STAGES - 1];
      ring_out_data  <= line_valid[STAGES - 1] ? out_value : 16'd0;
    end
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================
  // After a core reset the core side waits until it has seen the request low
  // (armed), so that it never performs a request raised before the reset.
  logic       request_synced;
  logic [1:0] core_settle_count;
  logic       core_settled;
  logic       armed;
  logic       core_busy;

  always_ff @(posedge clk) begin
    core_reset_local_n <= reset_n;
  end

  rpe_sync #(.WIDTH(1)) u_request_sync (
    .clk     (clk),
    .reset_n (core_reset_local_n),
    .d       (request_q),
    .q       (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_local_n) begin
      core_settle_count <= '0;
    end else if (!core_settled) begin
      core_settle_count <= core_settle_count + 2'd1;
    end
  end

  assign core_settled = (core_settle_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!core_reset_local_n) begin
      armed         <= 1'b0;
      core_busy     <= 1'b0;
      acknowledge_q <= 1'b0;
      reg_request   <= 1'b0;
    end else begin
      reg_request <= 1'b0;

      if (core_settled && !request_synced) begin
        armed <= 1'b1;
      end

      if (armed && request_synced && !core_busy && !acknowledge_q) begin
        reg_request <= 1'b1;
        core_busy   <= 1'b1;
      end

      if (core_busy && reg_acknowledge) begin
        core_busy     <= 1'b0;
        acknowledge_q <= 1'b1;
      end

      if (acknowledge_q && !request_synced) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // The ring side holds address and data while its request is high, and the
  // core holds the read data while its acknowledge is high.
  always_ff @(posedge clk) begin
    if (armed && request_synced && !core_busy && !acknowledge_q) begin
      reg_address    <= crossing_address;
      reg_write      <= crossing_write;
      reg_write_data <= crossing_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_busy && reg_acknowledge) begin
      core_read_data <= reg_read_data;
    end
  end

endmodule
