// ---------------------------------------------------------------------------
// rpe_power_unit.sv    Squared magnitudes of 16 layers and P(d)
// ---------------------------------------------------------------------------
module rpe_power_unit #(
  parameter int LANES = 4
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             clock_enable,
  input  logic                             start,
  output logic [$clog2(16/LANES)-1:0]      shadow_select,
  input  logic [LANES-1:0][61:0]           shadow_data,
  output logic                             busy,
  output logic                             power_valid,
  output logic [47:0]                      power
);

  localparam int LANE_BITS = $clog2(LANES);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;

  rpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Layer sequence
  // ---------------------------------------------------------------------------
  // Layer j is read from lane j mod LANES, shadow j / LANES. The lanes register
  // the shadow select, so the lane select here follows one cycle later.
  logic                 running;
  logic [3:0]           read_index;
  logic [LANE_BITS-1:0] lane_select_re;
  logic [LANE_BITS-1:0] lane_select_im;
  logic [5:1]           first_pipe;
  logic [6:1]           last_pipe;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      running    <= 1'b0;
      read_index <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (read_index == 4'd15)
        running <= 1'b0;

      if (start)
        read_index <= '0;
      else if (running)
        read_index <= read_index + 4'd1;

      first_pipe <= {first_pipe[4:1], running & (read_index == 4'd0)};
      last_pipe  <= {last_pipe[5:1], running & (read_index == 4'd15)};
    end
  end

  assign shadow_select = read_index[3:LANE_BITS];

  // One select copy for each part
  (* keep *)
  always_ff @(posedge gated_clk) begin
    lane_select_re <= read_index[LANE_BITS-1:0];
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    lane_select_im <= read_index[LANE_BITS-1:0];
  end

  // ---------------------------------------------------------------------------
  // Squares
  // ---------------------------------------------------------------------------
  logic [30:0]        lane_re [LANES];
  logic [30:0]        lane_im [LANES];
  logic signed [30:0] operand_re;
  logic signed [30:0] operand_im;
  logic signed [62:0] square_re;
  logic signed [62:0] square_im;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_part
    assign lane_re[k] = shadow_data[k][61:31];
    assign lane_im[k] = shadow_data[k][30:0];
  end

  always_ff @(posedge gated_clk) begin
    operand_re <= lane_re[lane_select_re];
    operand_im <= lane_im[lane_select_im];
  end

  rpe_fam #(.WX(31), .WA(31), .SUBTRACT(1'b0)) u_square_re (
    .clk (gated_clk),
    .x   (operand_re),
    .a   (operand_re),
    .b   (31'sd0),
    .z   (square_re)
  );

  rpe_fam #(.WX(31), .WA(31), .SUBTRACT(1'b0)) u_square_im (
    .clk (gated_clk),
    .x   (operand_im),
    .a   (operand_im),
    .b   (31'sd0),
    .z   (square_im)
  );

  // ---------------------------------------------------------------------------
  // Sum over layers and rounding
  // ---------------------------------------------------------------------------
  // Each part stays below 2^29, so a layer contributes below 2^59 and the sum
  // of 16 layers fits 63 bits. The rounding constant 2^14 starts the sum, so
  // P(d) is a plain bit field of the total and needs no incrementer.
  logic [63:0] magnitude;
  logic [63:0] total_base;
  logic [63:0] total;

  assign total_base = first_pipe[5] ? 64'd16384 : total;

  always_ff @(posedge gated_clk) begin
    magnitude <= 64'(square_re) + 64'(square_im);
    total     <= total_base + magnitude;
    if (last_pipe[6])
      power <= total[62:15];
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      power_valid <= 1'b0;
    else
      power_valid <= last_pipe[6];
  end

  assign busy = running | (|first_pipe) | (|last_pipe) | power_valid;

endmodule
