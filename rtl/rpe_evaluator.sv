// ---------------------------------------------------------------------------
// rpe_evaluator.sv    Grid pass, running average and result port
// ---------------------------------------------------------------------------
module rpe_evaluator #(
  parameter int LANES = rpe_pkg::LANES
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                init_active,
  input  logic [7:0]          init_index,

  input  logic                pass_start,
  input  logic                pass_stale,
  input  logic [4:0]          window,
  input  logic [63:0]         threshold,
  input  logic                overrun,
  output logic                pass_busy,
  output logic                pass_done,

  output logic [7:0]          steering_enable,
  output logic [7:0][7:0]     steering_address,
  input  logic [7:0][127:0]   steering_read_data,

  output logic                excitation_enable,
  output logic [5:0]          excitation_address,
  input  logic [1:0][255:0]   excitation_read_data,

  output logic                accumulation_enable,
  output logic                accumulation_write,
  output logic [7:0]          accumulation_address,
  output logic [63:0]         accumulation_write_data,
  input  logic [63:0]         accumulation_read_data,

  output logic                res_valid,
  input  logic                res_ready,
  output logic                res_last,
  output logic [63:0]         res_data,
  output logic                over_limit
);

  localparam int LAYERS         = 16 / LANES;
  localparam int SLOT_BITS      = $clog2(LAYERS);
  localparam int POSITION_BITS  = 14 + SLOT_BITS;
  localparam int QUEUE_RECORDS  = 4;

  // ---------------------------------------------------------------------------
  // Lane count check
  // ---------------------------------------------------------------------------
  // The 16 layers must divide evenly over the lanes. Any other lane count
  // declares an array of size zero here, which stops elaboration.
  localparam int LANES_VALID = (LANES == 2 || LANES == 4 || LANES == 8) ? 1 : 0;

  if (LANES_VALID == 0) begin : g_lanes_check
    logic lanes_must_be_2_4_or_8 [LANES_VALID];
  end

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // ---------------------------------------------------------------------------
  // Pass control
  // ---------------------------------------------------------------------------
  logic                     pass_running;
  logic                     pass_accept;
  logic                     issuing;
  logic [POSITION_BITS-1:0] position;
  logic                     boundary;
  logic                     issue;
  logic                     direction_start;
  logic [2:0]               reserved;
  logic                     pop;

  logic [7:0]               position_direction;
  logic [5:0]               position_element;
  logic [SLOT_BITS-1:0]     position_slot;

  assign pass_accept        = pass_start & ~pass_busy;
  assign position_direction = position[POSITION_BITS-1 -: 8];
  assign position_element   = position[SLOT_BITS +: 6];
  assign position_slot      = position[SLOT_BITS-1:0];

  // A direction starts only when its record has a place in the queue, so a
  // stalled result port stops the pass at a direction boundary.
  assign boundary        = (position[SLOT_BITS+5:0] == '0);
  assign issue           = issuing & (~boundary | (reserved != 3'(QUEUE_RECORDS)));
  assign direction_start = issue & boundary;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      pass_running <= 1'b0;
      issuing      <= 1'b0;
      position     <= '0;
      reserved     <= '0;
    end else begin
      if (pass_accept)
        pass_running <= 1'b1;
      else if (pass_done)
        pass_running <= 1'b0;

      if (pass_accept)
        issuing <= 1'b1;
      else if (issue && position == '1)
        issuing <= 1'b0;

      if (pass_accept)
        position <= '0;
      else if (issue)
        position <= position + 1'b1;

      reserved <= reserved + 3'(direction_start) - 3'(pop);
    end
  end

  assign pass_busy = pass_running & ~pass_done;

  // ---------------------------------------------------------------------------
  // Pass configuration
  // ---------------------------------------------------------------------------
  // The window is held in two copies, one for each half of the shifter.
  logic [4:0]  window_low;
  logic [4:0]  window_high;
  logic [63:0] threshold_q;
  logic        stale_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (pass_accept)
      window_low <= window;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (pass_accept)
      window_high <= window;
  end

  always_ff @(posedge clk) begin
    if (pass_accept) begin
      threshold_q <= threshold;
      stale_q     <= pass_stale;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------
  logic       issue_first;
  logic       issue_last;
  logic       issue_row_load;
  logic [5:0] issue_element;
  logic [7:0] issue_direction;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      issue_first       <= 1'b0;
      issue_last        <= 1'b0;
      issue_row_load    <= 1'b0;
      steering_enable   <= '0;
      excitation_enable <= 1'b0;
    end else begin
      issue_first       <= issue & (position_element == 6'd0);
      issue_last        <= issue & (position_element == 6'd63) & (position_slot == '1);
      issue_row_load    <= issue & (position_slot == '0);
      for (int b = 0; b < 8; b++)
        steering_enable[b] <= issue & (position_element[5:3] == 3'(b));
      excitation_enable <= issue & (position_slot == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_direction <= position_direction;
      issue_element   <= position_element;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_steering_address
    assign steering_address[b] = issue_direction;
  end

  assign excitation_address = issue_element;

  // ---------------------------------------------------------------------------
  // Steering select
  // ---------------------------------------------------------------------------
  // The element select is registered once for each bank so that it sits next
  // to that bank's read data and drives only its 16 multiplexers. This path
  // runs from the SRAM clock to the lane registers in one cycle and carries
  // no other logic.
  logic [2:0]       bank_select;
  logic [7:0][15:0] bank_phasor;
  logic [15:0]      steering_phasor;

  always_ff @(posedge clk) begin
    bank_select <= issue_element[5:3];
  end

  for (genvar b = 0; b < 8; b++) begin : g_element_select
    logic [2:0] element_select;

    (* keep *)
    always_ff @(posedge clk) begin
      element_select <= issue_element[2:0];
    end

    assign bank_phasor[b] = steering_read_data[b][16*element_select +: 16];
  end

  assign steering_phasor = bank_phasor[bank_select];

  // ---------------------------------------------------------------------------
  // Direction end pipeline
  // ---------------------------------------------------------------------------
  // Bit k is set k cycles after the issue of a direction's last product. The
  // lanes copy their sums to the shadows at edge 7, and the power unit starts
  // in the cycle after.
  logic [7:1] end_pipe;

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      end_pipe <= '0;
    else
      end_pipe <= {end_pipe[6:1], issue_last};
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic                       lane_clock_enable;
  logic [SLOT_BITS-1:0]       shadow_select;
  logic [LANES-1:0][61:0]     shadow_data;

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      lane_clock_enable <= 1'b0;
    else
      lane_clock_enable <= pass_accept | pass_busy;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [32*LAYERS-1:0] excitation_row;

    // Lane k takes layer i LANES + k as its word i.
    for (genvar i = 0; i < LAYERS; i++) begin : g_layer
      localparam int LAYER = i * LANES + k;

      assign excitation_row[32*i +: 32] = excitation_read_data[LAYER/8][32*(LAYER%8) +: 32];
    end

    rpe_lane #(.LAYERS(LAYERS)) u_lane (
      .clk            (clk),
      .reset_n        (reset_local_n),
      .scan_en        (scan_en),
      .clock_enable   (lane_clock_enable),
      .issue_row_load (issue_row_load),
      .issue_first    (issue_first),
      .issue_last     (issue_last),
      .steering       (steering_phasor),
      .excitation_row (excitation_row),
      .shadow_select  (shadow_select),
      .shadow_data    (shadow_data[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Power unit
  // ---------------------------------------------------------------------------
  logic        power_clock_enable;
  logic        power_busy;
  logic        power_valid;
  logic [47:0] power;

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      power_clock_enable <= 1'b0;
    else
      power_clock_enable <= end_pipe[6] | end_pipe[7] | power_busy;
  end

  rpe_power_unit #(.LANES(LANES)) u_power_unit (
    .clk           (clk),
    .reset_n       (reset_local_n),
    .scan_en       (scan_en),
    .clock_enable  (power_clock_enable),
    .start         (end_pipe[7]),
    .shadow_select (shadow_select),
    .shadow_data   (shadow_data),
    .busy          (power_busy),
    .power_valid   (power_valid),
    .power         (power)
  );

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------
  // The accumulation SRAM is written with zero two cycles after each
  // init_active cycle. One copy of the request clears the write data, the
  // other drives the SRAM controls.
  logic       init_clear;
  logic       init_write;
  logic [7:0] init_address;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_local_n)
      init_clear <= 1'b0;
    else
      init_clear <= init_active;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_local_n)
      init_write <= 1'b0;
    else
      init_write <= init_active;
  end

  always_ff @(posedge clk) begin
    init_address <= init_index;
  end

  // ---------------------------------------------------------------------------
  // Running average
  // ---------------------------------------------------------------------------
  // The old average is read when the power unit starts and held, because the
  // SRAM read data does not last. The update is
  // S + floor((2^16 P - S) / 2^m) on a 65-bit signed difference. The two wide
  // additions take two cycles each, low half first, because a record is due
  // only once per direction.
  logic [2:1]         read_pipe;
  logic [6:1]         average_pipe;
  logic [7:0]         result_direction;
  logic [63:0]        average_old;
  logic [32:0]        difference_low;
  logic [32:0]        difference_high;
  logic signed [64:0] difference;
  logic [31:0]        shifted_low;
  logic [31:0]        shifted_high;
  logic [63:0]        shifted;
  logic [32:0]        sum_low;
  logic [63:0]        new_average;
  logic               over_flag;
  logic               push;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      read_pipe    <= '0;
      average_pipe <= '0;
    end else begin
      read_pipe    <= {read_pipe[1], end_pipe[7]};
      average_pipe <= {average_pipe[5:1], power_valid};
    end
  end

  assign difference   = $signed({difference_high, difference_low[31:0]});
  assign shifted_low  = 32'(difference >>> window_low);
  assign shifted_high = 32'((difference >>> window_high) >>> 32);
  assign push         = average_pipe[6];

  always_ff @(posedge clk) begin
    if (read_pipe[2])
      average_old <= accumulation_read_data;
    difference_low  <= {1'b0, power[15:0], 16'd0} - {1'b0, average_old[31:0]};
    difference_high <= {1'b0, power[47:16]} - {1'b0, average_old[63:32]} - 33'(difference_low[32]);
    shifted         <= {shifted_high, shifted_low};
    sum_low         <= {1'b0, average_old[31:0]} + {1'b0, shifted[31:0]};
    if (init_clear)
      new_average <= '0;
    else if (average_pipe[4])
      new_average <= {average_old[63:32] + shifted[63:32] + 32'(sum_low[32]), sum_low[31:0]};
    over_flag       <= new_average > threshold_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      result_direction <= '0;
    else if (pass_accept)
      result_direction <= '0;
    else if (push)
      result_direction <= result_direction + 8'd1;
  end

  // ---------------------------------------------------------------------------
  // Accumulation SRAM
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      accumulation_enable <= 1'b0;
      accumulation_write  <= 1'b0;
    end else begin
      accumulation_enable <= init_write | end_pipe[7] | average_pipe[5];
      accumulation_write  <= init_write | average_pipe[5];
    end
  end

  always_ff @(posedge clk) begin
    accumulation_address <= init_write ? init_address : result_direction;
  end

  assign accumulation_write_data = new_average;

  // ---------------------------------------------------------------------------
  // Result queue
  // ---------------------------------------------------------------------------
  // Record r is held as beats 2r and 2r + 1. Each beat has its own registered
  // write enable, set in the cycle before the push.
  localparam int QUEUE_BEATS = 2 * QUEUE_RECORDS;

  logic [63:0]            queue_beat [QUEUE_BEATS];
  logic [QUEUE_BEATS-1:0] queue_write;
  logic [1:0]             write_pointer;
  logic [2:0]             queue_count;
  logic [63:0]            record_head;

  assign record_head = {result_direction, 6'd0, stale_q, over_flag, power};

  for (genvar i = 0; i < QUEUE_BEATS; i++) begin : g_queue_beat
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_local_n)
        queue_write[i] <= 1'b0;
      else
        queue_write[i] <= average_pipe[5] & (write_pointer == 2'(i / 2));
    end

    always_ff @(posedge clk) begin
      if (queue_write[i])
        queue_beat[i] <= (i % 2 == 0) ? record_head : new_average;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat stage
  // ---------------------------------------------------------------------------
  // The stage offers one beat to the output register. Its tag toggles with
  // every new beat, and the output register copies the tag with the beat, so
  // equal tags show that the beat has been taken without a look at res_ready.
  // The head of the queue is a one-hot register, so each of its bits selects
  // one 64-bit beat.
  logic [QUEUE_BEATS-1:0] head;
  logic [63:0]            head_beat;
  logic        stage_tag;
  logic        stage_beat;
  logic        stage_new;
  logic        stage_load;
  logic        stage_last;
  logic        stage_final;
  logic [63:0] stage_data;
  logic        out_tag;
  logic        out_final;

  assign stage_new  = stage_tag ^ out_tag;
  assign stage_load = ~stage_new & (queue_count != 3'd0);
  assign pop        = stage_load & stage_beat;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      write_pointer <= '0;
      head          <= QUEUE_BEATS'(1);
      queue_count   <= '0;
      stage_tag     <= 1'b0;
      stage_beat    <= 1'b0;
      stage_last    <= 1'b0;
      stage_final   <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (stage_load)
        head <= {head[QUEUE_BEATS-2:0], head[QUEUE_BEATS-1]};
      queue_count <= queue_count + 3'(push) - 3'(pop);

      if (stage_load) begin
        stage_tag   <= ~stage_tag;
        stage_beat  <= ~stage_beat;
        stage_last  <= stage_beat;
        stage_final <= stage_beat & (stage_data[63:56] == 8'd255);
      end
    end
  end

  always_comb begin
    head_beat = '0;
    for (int i = 0; i < QUEUE_BEATS; i++)
      head_beat = head_beat | ({64{head[i]}} & queue_beat[i]);
  end

  always_ff @(posedge clk) begin
    if (stage_load)
      stage_data <= head_beat;
  end

  // ---------------------------------------------------------------------------
  // Result output register
  // ---------------------------------------------------------------------------
  // res_ready drives only this enable. A register that holds a valid beat
  // loads again only at the edge that transfers it.
  logic output_enable;

  assign output_enable = res_ready | ~res_valid;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      out_tag   <= 1'b0;
      out_final <= 1'b0;
    end else if (output_enable) begin
      res_valid <= stage_new;
      res_last  <= stage_last;
      out_tag   <= stage_tag;
      out_final <= stage_final;
    end
  end

  always_ff @(posedge clk) begin
    if (output_enable)
      res_data <= stage_data;
  end

  // ---------------------------------------------------------------------------
  // Pass end
  // ---------------------------------------------------------------------------
  // Nothing follows the last beat of a pass, so the output register is empty
  // in the cycle after that beat's transfer.
  logic final_presented;

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      final_presented <= 1'b0;
    else
      final_presented <= res_valid & out_final;
  end

  assign pass_done = final_presented & ~res_valid;

  // ---------------------------------------------------------------------------
  // Over-limit flag
  // ---------------------------------------------------------------------------
  // The flag is set when an exceeding record is queued, ahead of its first
  // beat. It is cleared only at the edge that transfers the last beat of a
  // clean pass, so this clear shares the enable of the output register.
  logic pass_over_seen;
  logic pass_overrun_seen;
  logic over_set;
  logic over_clear;

  assign over_set   = overrun | (push & over_flag);
  assign over_clear = output_enable & res_valid & out_final
                    & ~pass_over_seen & ~pass_overrun_seen;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      pass_over_seen    <= 1'b0;
      pass_overrun_seen <= 1'b0;
      over_limit        <= 1'b0;
    end else begin
      if (pass_accept)
        pass_over_seen <= 1'b0;
      else if (push & over_flag)
        pass_over_seen <= 1'b1;

      if (pass_accept)
        pass_overrun_seen <= overrun;
      else if (overrun)
        pass_overrun_seen <= 1'b1;

      if (over_set)
        over_limit <= 1'b1;
      else if (over_clear)
        over_limit <= 1'b0;
    end
  end

endmodule
