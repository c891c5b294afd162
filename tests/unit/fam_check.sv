// ---------------------------------------------------------------------------
// fam_check.sv    Self-checking harness for one rpe_fam shape
// ---------------------------------------------------------------------------
module fam_check #(
  parameter int WX       = 16,
  parameter int WA       = 16,
  parameter bit SUBTRACT = 1'b0,
  parameter bit B_ZERO   = 1'b0
) (
  input  logic clk,
  output int   passed,
  output int   failed
);

  localparam int LATENCY = 2;
  localparam int CORNERS = 6;

  logic signed [WX-1:0]  x;
  logic signed [WA-1:0]  a;
  logic signed [WA-1:0]  b;
  logic signed [WA-1:0]  b_used;
  logic signed [WX+WA:0] z;
  longint                expected [LATENCY+1];
  bit                    valid    [LATENCY+1];
  int                    cycle;

  assign b_used = B_ZERO ? '0 : b;

  rpe_fam #(
    .WX       (WX),
    .WA       (WA),
    .SUBTRACT (SUBTRACT)
  ) u_dut (
    .clk (clk),
    .x   (x),
    .a   (a),
    .b   (b_used),
    .z   (z)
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

    // Compare the result of the operands sampled LATENCY edges ago; they
    // were set up one edge before that
    if (valid[LATENCY]) begin
      if (longint'(z) == expected[LATENCY]) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < 5)
          $display("fam %0dx%0d sub=%0d: z=%0d expected %0d", WX, WA, SUBTRACT,
                   longint'(z), expected[LATENCY]);
      end
    end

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
    if (B_ZERO)
      ob = 0;
    product = SUBTRACT ? ox * (oa - ob) : ox * (oa + ob);

    x           <= WX'(ox);
    a           <= WA'(oa);
    b           <= WA'(ob);
    expected[0] <= product;
    valid[0]    <= 1'b1;
    cycle       <= cycle + 1;
  end

endmodule
