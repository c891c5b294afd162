// ---------------------------------------------------------------------------
// cmul_stages_check.sv    Four-cycle rpe_cmul against the three-cycle one
// ---------------------------------------------------------------------------
// The unit under test is built with DUT_STAGES fam stages and the reference
// with two. Both take the same operands at every edge, and the unit's
// product must equal the reference's product one edge later, and the exact
// product four edges after its operands.
module cmul_stages_check #(
  parameter int WA         = 16,
  parameter int WC         = 16,
  parameter bit CONJ       = 1'b0,
  parameter int DUT_STAGES = 3
) (
  input  logic clk,
  output int   passed,
  output int   failed
);

  localparam int LATENCY = 4;
  localparam int CORNERS = 4;

  logic signed [WA-1:0]  a_re;
  logic signed [WA-1:0]  a_im;
  logic signed [WC-1:0]  c_re;
  logic signed [WC-1:0]  c_im;
  logic signed [WA+WC:0] p_re;
  logic signed [WA+WC:0] p_im;
  logic signed [WA+WC:0] reference_re;
  logic signed [WA+WC:0] reference_im;
  logic signed [WA+WC:0] reference_re_q;
  logic signed [WA+WC:0] reference_im_q;
  longint                expected_re [LATENCY+1];
  longint                expected_im [LATENCY+1];
  bit                    valid       [LATENCY+1];
  int                    cycle;

  rpe_cmul #(
    .WA     (WA),
    .WC     (WC),
    .CONJ   (CONJ),
    .STAGES (DUT_STAGES)
  ) u_dut (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .c_re (c_re),
    .c_im (c_im),
    .p_re (p_re),
    .p_im (p_im)
  );

  rpe_cmul #(
    .WA     (WA),
    .WC     (WC),
    .CONJ   (CONJ),
    .STAGES (2)
  ) u_reference (
    .clk  (clk),
    .a_re (a_re),
    .a_im (a_im),
    .c_re (c_re),
    .c_im (c_im),
    .p_re (reference_re),
    .p_im (reference_im)
  );

  // Corner values: most negative, most positive, zero, -1
  function automatic longint corner(input int width, input int index);
    case (index)
      0:       return -(longint'(1) << (width - 1));
      1:       return (longint'(1) << (width - 1)) - 1;
      2:       return 0;
      default: return -1;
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
    a_re   = '0;
    a_im   = '0;
    c_re   = '0;
    c_im   = '0;
    for (int s = 0; s <= LATENCY; s++)
      valid[s] = 1'b0;
  end

  always @(posedge clk) begin
    longint ar;
    longint ai;
    longint cr;
    longint ci;

    if (valid[LATENCY]) begin
      if (longint'(p_re) == expected_re[LATENCY] && longint'(p_im) == expected_im[LATENCY]
          && p_re == reference_re_q && p_im == reference_im_q) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < 5)
          $display("UNIT FAIL cmul %0dx%0d conj=%0d stages=%0d: p=(%0d, %0d), expected (%0d, %0d), three-cycle one edge earlier (%0d, %0d)",
                   WA, WC, CONJ, DUT_STAGES, longint'(p_re), longint'(p_im),
                   expected_re[LATENCY], expected_im[LATENCY],
                   longint'(reference_re_q), longint'(reference_im_q));
      end
    end

    reference_re_q <= reference_re;
    reference_im_q <= reference_im;
    for (int s = LATENCY; s > 0; s--) begin
      expected_re[s] <= expected_re[s-1];
      expected_im[s] <= expected_im[s-1];
      valid[s]       <= valid[s-1];
    end

    if (cycle < CORNERS ** 4) begin
      ar = pick(WA, cycle % CORNERS);
      ai = pick(WA, (cycle / CORNERS) % CORNERS);
      cr = pick(WC, (cycle / (CORNERS ** 2)) % CORNERS);
      ci = pick(WC, cycle / (CORNERS ** 3));
    end else begin
      ar = pick(WA, -1);
      ai = pick(WA, -1);
      cr = pick(WC, -1);
      ci = pick(WC, -1);
    end

    a_re           <= WA'(ar);
    a_im           <= WA'(ai);
    c_re           <= WC'(cr);
    c_im           <= WC'(ci);
    expected_re[0] <= CONJ ? ar * cr + ai * ci : ar * cr - ai * ci;
    expected_im[0] <= CONJ ? ai * cr - ar * ci : ai * cr + ar * ci;
    valid[0]       <= 1'b1;
    cycle          <= cycle + 1;
  end

endmodule
