// ---------------------------------------------------------------------------
// fam_stages_check.sv    Three-stage rpe_fam against the two-stage one
// ---------------------------------------------------------------------------
// The unit under test is built with DUT_STAGES stages and the reference with
// two. Both take the same operands at every edge, and the unit's result must
// equal the reference's result one edge later, and the exact product three
// edges after its operands. SQUARE ties x to a and b to zero, as the
// correlator's squares do.
module fam_stages_check #(
  parameter int WX         = 16,
  parameter int WA         = 16,
  parameter bit SUBTRACT   = 1'b0,
  parameter bit SQUARE     = 1'b0,
  parameter int DUT_STAGES = 3
) (
  input  logic clk,
  output int   passed,
  output int   failed
);

  localparam int LATENCY = 3;
  localparam int CORNERS = 6;

  logic signed [WX-1:0]  x;
  logic signed [WA-1:0]  a;
  logic signed [WA-1:0]  b;
  logic signed [WX-1:0]  x_used;
  logic signed [WA-1:0]  b_used;
  logic signed [WX+WA:0] z;
  logic signed [WX+WA:0] z_reference;
  logic signed [WX+WA:0] z_reference_q;
  longint                expected [LATENCY+1];
  bit                    valid    [LATENCY+1];
  int                    cycle;

  assign x_used = SQUARE ? WX'(a) : x;
  assign b_used = SQUARE ? '0 : b;

  rpe_fam #(
    .WX       (WX),
    .WA       (WA),
    .SUBTRACT (SUBTRACT),
    .STAGES   (DUT_STAGES)
  ) u_dut (
    .clk (clk),
    .x   (x_used),
    .a   (a),
    .b   (b_used),
    .z   (z)
  );

  rpe_fam #(
    .WX       (WX),
    .WA       (WA),
    .SUBTRACT (SUBTRACT),
    .STAGES   (2)
  ) u_reference (
    .clk (clk),
    .x   (x_used),
    .a   (a),
    .b   (b_used),
    .z   (z_reference)
  );

  // Corner values: most negative, most positive, zero, -1, +1, most negative + 1
  function automatic longint corner(input int width, input int index);
    case (index)
      0:       return -(longint'(1) << (width - 1));
      1:       return (longint'(1) << (width - 1)) - 1;
      2:       return 0;
      3:       return -1;
      4:       return 1;
      default: return -(longint'(1) << (width - 1)) + 1;
    endcase
  endfunction

  function automatic longint pick(input int width, input int index);
    if (index >= 0)
      return corner(width, index);
    if ($urandom_range(3) == 0)
      return corner(width, $urandom_range(CORNERS - 1));
    return longint'({$urandom, $urandom}) >>> (64 - width);
  endfunction

  initial begin
    passed = 0;
    failed = 0;
    cycle  = 0;
    x      = '0;
    a      = '0;
    b      = '0;
    for (int s = 0; s <= LATENCY; s++)
      valid[s] = 1'b0;
  end

  always @(posedge clk) begin
    longint ox;
    longint oa;
    longint ob;
    longint product;

    // The unit's result of the operands sampled LATENCY edges ago, against
    // the product and against the reference's result of one edge earlier
    if (valid[LATENCY]) begin
      if (longint'(z) == expected[LATENCY] && z == z_reference_q) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < 5)
          $display("UNIT FAIL fam %0dx%0d sub=%0d square=%0d stages=%0d: z=%0d, expected %0d, two-stage one edge earlier %0d",
                   WX, WA, SUBTRACT, SQUARE, DUT_STAGES, longint'(z), expected[LATENCY],
                   longint'(z_reference_q));
      end
    end

    z_reference_q <= z_reference;
    for (int s = LATENCY; s > 0; s--) begin
      expected[s] <= expected[s-1];
      valid[s]    <= valid[s-1];
    end

    // Operands applied after this edge, sampled at the next one
    if (cycle < CORNERS ** 3) begin
      ox = pick(WX, cycle % CORNERS);
      oa = pick(WA, (cycle / CORNERS) % CORNERS);
      ob = pick(WA, cycle / (CORNERS * CORNERS));
    end else begin
      ox = pick(WX, -1);
      oa = pick(WA, -1);
      ob = pick(WA, -1);
    end
    if (SQUARE) begin
      ox = longint'(WX'(oa));
      ox = (ox << (64 - WX)) >>> (64 - WX);
      ob = 0;
    end
    product = SUBTRACT ? ox * (oa - ob) : ox * (oa + ob);

    x           <= WX'(ox);
    a           <= WA'(oa);
    b           <= WA'(ob);
    expected[0] <= product;
    valid[0]    <= 1'b1;
    cycle       <= cycle + 1;
  end

endmodule
