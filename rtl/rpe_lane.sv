// ---------------------------------------------------------------------------
// rpe_lane.sv    Evaluator lane of layer accumulators
// ---------------------------------------------------------------------------
module rpe_lane #(
  parameter int LAYERS = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        clock_enable,
  input  logic                        issue_row_load,
  input  logic                        issue_first,
  input  logic                        issue_last,
  input  logic [15:0]                 steering,
  input  logic [32*LAYERS-1:0]        excitation_row,
  input  logic [$clog2(LAYERS)-1:0]   shadow_select,
  output logic [61:0]                 shadow_data
);

  localparam int SLOT_BITS = $clog2(LAYERS);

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
  // Control copies
  // ---------------------------------------------------------------------------
  // Index k of each pipe is loaded at the edge k cycles after the issue edge.
  // The product of an issue leaves the multiplier after edge 5, the sum is
  // written at edge 6 and the shadows copy the sums at edge 7.
  logic [4:1]        first_pipe;
  logic [5:1]        last_pipe;
  logic              first_re;
  logic              first_im;
  logic [LAYERS-1:0] row_load;
  logic [LAYERS-1:0] shadow_load;

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      first_pipe <= {first_pipe[3:1], issue_first};
      last_pipe  <= {last_pipe[4:1], issue_last};
    end
  end

  // The last stage of the first-element flag, the row load and the shadow
  // load are kept as one register for each part or layer word, so that no
  // copy drives more than 64 register bits.
  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      first_re <= 1'b0;
    else
      first_re <= first_pipe[4];
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (!reset_n)
      first_im <= 1'b0;
    else
      first_im <= first_pipe[4];
  end

  for (genvar k = 0; k < LAYERS; k++) begin : g_load_copy
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!reset_n)
        row_load[k] <= 1'b0;
      else
        row_load[k] <= issue_row_load;
    end

    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (!reset_n)
        shadow_load[k] <= 1'b0;
      else
        shadow_load[k] <= last_pipe[5];
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  // The row register rotates by one layer per cycle, so the multiplier always
  // takes its lowest word and needs no select.
  logic [15:0]          steering_phasor;
  logic [32*LAYERS-1:0] row;
  logic [32*LAYERS-1:0] row_rotated;

  assign row_rotated = {row[31:0], row[32*LAYERS-1:32]};

  always_ff @(posedge gated_clk) begin
    steering_phasor <= steering;
    for (int k = 0; k < LAYERS; k++) begin
      if (row_load[k])
        row[32*k +: 32] <= excitation_row[32*k +: 32];
      else
        row[32*k +: 32] <= row_rotated[32*k +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Complex multiplier
  // ---------------------------------------------------------------------------
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;

  rpe_cmul #(.WA(16), .WC(8), .CONJ(1'b0)) u_cmul (
    .clk  (gated_clk),
    .a_re (row[31:16]),
    .a_im (row[15:0]),
    .c_re (steering_phasor[15:8]),
    .c_im (steering_phasor[7:0]),
    .p_re (product_re),
    .p_im (product_im)
  );

  // ---------------------------------------------------------------------------
  // Layer accumulators
  // ---------------------------------------------------------------------------
  // The accumulators form a ring that advances every cycle. Slot k holds the
  // layer whose next product arrives k cycles later, so the sum enters at the
  // top and leaves at slot 0. The first element of a direction adds to zero.
  logic signed [30:0] accumulator_re [LAYERS];
  logic signed [30:0] accumulator_im [LAYERS];
  logic signed [30:0] base_re;
  logic signed [30:0] base_im;

  assign base_re = first_re ? 31'sd0 : accumulator_re[0];
  assign base_im = first_im ? 31'sd0 : accumulator_im[0];

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LAYERS - 1; k++) begin
      accumulator_re[k] <= accumulator_re[k+1];
      accumulator_im[k] <= accumulator_im[k+1];
    end
    accumulator_re[LAYERS-1] <= base_re + 31'(product_re);
    accumulator_im[LAYERS-1] <= base_im + 31'(product_im);
  end

  // ---------------------------------------------------------------------------
  // Shadow registers
  // ---------------------------------------------------------------------------
  logic [30:0]          shadow_re [LAYERS];
  logic [30:0]          shadow_im [LAYERS];
  logic [SLOT_BITS-1:0] select_re;
  logic [SLOT_BITS-1:0] select_im;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (shadow_load[k]) begin
        shadow_re[k] <= accumulator_re[k];
        shadow_im[k] <= accumulator_im[k];
      end
    end
  end

  // One select copy for each part
  (* keep *)
  always_ff @(posedge gated_clk) begin
    select_re <= shadow_select;
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    select_im <= shadow_select;
  end

  assign shadow_data = {shadow_re[select_re], shadow_im[select_im]};

endmodule
