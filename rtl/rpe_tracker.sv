// ---------------------------------------------------------------------------
// rpe_tracker.sv    Gain update and gain SRAM access
// ---------------------------------------------------------------------------
module rpe_tracker (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             init_active,
  input  logic [7:0]       init_index,

  input  logic             observe_start,
  input  logic [3:0]       step_size,
  input  logic             correct_busy,
  output logic             observe_busy,

  input  logic [1:0]       timeout_event,
  input  logic [1:0][5:0]  capture_chain,
  input  logic [1:0]       correlate_done,
  input  logic [1:0][42:0] correlation_re,
  input  logic [1:0][42:0] correlation_im,
  input  logic [1:0][41:0] reference_power,

  input  logic             gain_read_enable,
  input  logic [5:0]       gain_read_address,

  output logic             gain_sram_enable,
  output logic             gain_sram_write,
  output logic [5:0]       gain_sram_address,
  output logic [27:0]      gain_sram_write_data,
  input  logic [27:0]      gain_sram_read_data
);

  localparam logic [27:0] UNITY        = {14'sd4096, 14'sd0};
  localparam logic [31:0] DITHER_SEED  = 32'h2545_F491;
  localparam logic [3:0]  READ_STEP    = 4'd0;
  localparam logic [3:0]  GAIN_STEP    = 4'd2;
  localparam logic [3:0]  WRITE_STEP   = 4'd7;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------
  // Leading one of a 64-bit word as a balanced tree of six select levels,
  // returned as {found, position}.
  function automatic logic [6:0] leading_one(input logic [63:0] value);
    logic [63:0]      found;
    logic [63:0][5:0] position;
    logic [5:0]       merged;
    for (int i = 0; i < 64; i++) begin
      found[i]    = value[i];
      position[i] = 6'd0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        if (found[2*i+1]) begin
          merged        = position[2*i+1];
          merged[level] = 1'b1;
        end else begin
          merged        = position[2*i];
          merged[level] = 1'b0;
        end
        position[i] = merged;
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], position[0]};
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [13:0] saturate_gain(input logic signed [18:0] value);
    if (value > 19'sd8191)
      return 14'h1FFF;
    if (value < -19'sd8192)
      return 14'h2000;
    return value[13:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // A path is resolved by its timeout or its correlation result. The updates
  // wait for both paths and for the end of the correct phase, then run path 0
  // and path 1 in turn. An update loads its operands in the LOAD cycle, reads
  // the gain one edge later and writes it nine edges after the load, two
  // edges before the next update reads. observe_busy falls one edge after
  // the last step, when the last gain is in the SRAM.
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    LOAD,
    RUN
  } state_t;

  state_t      state;
  logic        busy;
  logic [1:0]  resolved;
  logic [1:0]  completed;
  logic        path;
  logic [3:0]  step;
  logic [3:0]  step_shift;
  logic        load;
  logic        power_zero;
  logic        advance;
  logic        path_end;
  logic [31:0] dither;
  logic [31:0] dither_first;
  logic [31:0] dither_second;

  assign load          = (state == LOAD) & completed[path];
  assign advance       = (state == RUN) & (step == READ_STEP) & ~power_zero;
  assign path_end      = ((state == LOAD) & ~completed[path])
                       | ((state == RUN) & (step == READ_STEP) & power_zero)
                       | ((state == RUN) & (step == WRITE_STEP));
  assign dither_first  = xorshift(dither);
  assign dither_second = xorshift(dither_first);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      state     <= IDLE;
      busy      <= 1'b0;
      resolved  <= 2'b00;
      completed <= 2'b00;
      path      <= 1'b0;
      step      <= 4'd0;
      dither    <= DITHER_SEED;
    end else begin
      if (observe_start) begin
        state     <= WAIT;
        busy      <= 1'b1;
        resolved  <= 2'b00;
        completed <= 2'b00;
      end else begin
        resolved  <= resolved | timeout_event | correlate_done;
        completed <= completed | correlate_done;
        case (state)
          WAIT: begin
            if ((&resolved) & ~correct_busy) begin
              state <= LOAD;
              path  <= 1'b0;
            end
          end
          LOAD: begin
            if (completed[path])
              state <= RUN;
            step <= 4'd0;
          end
          RUN: begin
            step <= step + 4'd1;
          end
          default: begin
            busy <= 1'b0;
          end
        endcase
        if (path_end & path) begin
          state <= IDLE;
        end else if (path_end) begin
          state <= LOAD;
          path  <= 1'b1;
        end
      end
      if (advance)
        dither <= dither_second;
    end
  end

  always_ff @(posedge clk) begin
    if (observe_start)
      step_shift <= 4'd15 - step_size;
  end

  assign observe_busy = busy;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic datapath_enable;
  logic gated_clk;

  assign datapath_enable = (state == LOAD) | (state == RUN) | init_active;

  rpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  logic signed [42:0] operand_re;
  logic signed [42:0] operand_im;
  logic [41:0]        operand_power;
  logic [5:0]         operand_chain;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      operand_re    <= correlation_re[path];
      operand_im    <= correlation_im[path];
      operand_power <= reference_power[path];
      operand_chain <= capture_chain[path];
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------
  // The shift is the leading-one position j of R, which is L - 1. The inputs
  // are placed 15 bits up, so one right shift by j gives both Rq and Cq.
  // Cq saturates when C needs more than L + 4 bits, that is when the leading
  // bit of C that differs from its sign lies above j + 3.
  logic [6:0]         power_lead;
  logic [6:0]         re_lead;
  logic [6:0]         im_lead;
  logic [5:0]         shift;
  logic               re_found;
  logic               im_found;
  logic [5:0]         re_position;
  logic [5:0]         im_position;
  logic [56:0]        power_wide;
  logic signed [60:0] re_wide;
  logic signed [60:0] im_wide;
  logic [15:0]        power_shifted;
  logic [19:0]        re_shifted;
  logic [19:0]        im_shifted;
  logic               re_over;
  logic               im_over;
  logic [15:0]        power_scaled;
  logic signed [19:0] re_scaled;
  logic signed [19:0] im_scaled;

  assign power_lead = leading_one({22'd0, operand_power});
  assign power_zero = ~power_lead[6];
  assign re_lead    = leading_one({22'd0, operand_re[41:0] ^ {42{operand_re[42]}}});
  assign im_lead    = leading_one({22'd0, operand_im[41:0] ^ {42{operand_im[42]}}});

  always_ff @(posedge gated_clk) begin
    shift       <= power_lead[5:0];
    re_found    <= re_lead[6];
    im_found    <= im_lead[6];
    re_position <= re_lead[5:0];
    im_position <= im_lead[5:0];
  end

  assign power_wide    = {operand_power, 15'd0};
  assign re_wide       = {{3{operand_re[42]}}, operand_re, 15'd0};
  assign im_wide       = {{3{operand_im[42]}}, operand_im, 15'd0};
  assign power_shifted = 16'(power_wide >> shift);
  assign re_shifted    = 20'(re_wide >>> shift);
  assign im_shifted    = 20'(im_wide >>> shift);
  assign re_over       = re_found & ({1'b0, re_position} > {1'b0, shift} + 7'd3);
  assign im_over       = im_found & ({1'b0, im_position} > {1'b0, shift} + 7'd3);

  always_ff @(posedge gated_clk) begin
    power_scaled <= power_shifted;
    if (re_over)
      re_scaled <= operand_re[42] ? -20'sd524288 : 20'sd524287;
    else
      re_scaled <= re_shifted;
    if (im_over)
      im_scaled <= operand_im[42] ? -20'sd524288 : 20'sd524287;
    else
      im_scaled <= im_shifted;
  end

  // ---------------------------------------------------------------------------
  // Gain read and g Rq
  // ---------------------------------------------------------------------------
  logic signed [13:0] gain_re;
  logic signed [13:0] gain_im;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always_ff @(posedge gated_clk) begin
    if ((state == RUN) & (step == GAIN_STEP)) begin
      gain_re <= gain_sram_read_data[27:14];
      gain_im <= gain_sram_read_data[13:0];
    end
  end

  rpe_fam #(
    .WX (17),
    .WA (14)
  ) u_product_re (
    .clk (gated_clk),
    .x   ({1'b0, power_scaled}),
    .a   (gain_re),
    .b   (14'sd0),
    .z   (product_re)
  );

  rpe_fam #(
    .WX (17),
    .WA (14)
  ) u_product_im (
    .clk (gated_clk),
    .x   ({1'b0, power_scaled}),
    .a   (gain_im),
    .b   (14'sd0),
    .z   (product_im)
  );

  // ---------------------------------------------------------------------------
  // Error, step and dither
  // ---------------------------------------------------------------------------
  logic [18:0]        dither_re;
  logic [18:0]        dither_im;
  logic signed [20:0] error_re;
  logic signed [20:0] error_im;
  logic signed [35:0] scaled_error_re;
  logic signed [35:0] scaled_error_im;
  logic signed [17:0] stepped_re;
  logic signed [17:0] stepped_im;
  logic signed [17:0] change_re;
  logic signed [17:0] change_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      dither_re <= dither_first[31:13];
      dither_im <= dither_second[31:13];
    end
  end

  assign error_re = 21'(re_scaled) - 21'(product_re >>> 12);
  assign error_im = 21'(im_scaled) - 21'(product_im >>> 12);

  always_ff @(posedge gated_clk) begin
    scaled_error_re <= 36'(error_re) <<< step_shift;
    scaled_error_im <= 36'(error_im) <<< step_shift;
  end

  assign stepped_re = 18'((37'(scaled_error_re) + 37'(dither_re)) >> 19);
  assign stepped_im = 18'((37'(scaled_error_im) + 37'(dither_im)) >> 19);

  always_ff @(posedge gated_clk) begin
    change_re <= stepped_re;
    change_im <= stepped_im;
  end

  assign sum_re = 19'(gain_re) + 19'(change_re);
  assign sum_im = 19'(gain_im) + 19'(change_im);

  // ---------------------------------------------------------------------------
  // Gain SRAM port
  // ---------------------------------------------------------------------------
  // The corrector's reads pass whenever the tracker does not drive the SRAM.
  logic        own_enable;
  logic        own_write;
  logic [5:0]  own_address;
  logic [27:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      own_enable <= 1'b0;
      own_write  <= 1'b0;
    end else begin
      own_enable <= (init_active & (init_index[7:6] == 2'd0))
                  | advance
                  | ((state == RUN) & (step == WRITE_STEP));
      own_write  <= (init_active & (init_index[7:6] == 2'd0))
                  | ((state == RUN) & (step == WRITE_STEP));
    end
  end

  always_ff @(posedge clk) begin
    if (init_active)
      own_address <= init_index[5:0];
    else
      own_address <= operand_chain;
  end

  always_ff @(posedge gated_clk) begin
    if (init_active)
      write_data <= UNITY;
    else if ((state == RUN) & (step == WRITE_STEP))
      write_data <= {saturate_gain(sum_re), saturate_gain(sum_im)};
  end

  assign gain_sram_enable     = own_enable | gain_read_enable;
  assign gain_sram_write      = own_write;
  assign gain_sram_address    = own_enable ? own_address : gain_read_address;
  assign gain_sram_write_data = write_data;

endmodule
