// ---------------------------------------------------------------------------
// rpe_cmul.sv    Complex product from three fused add-multipliers
// ---------------------------------------------------------------------------
module rpe_cmul #(
  parameter int WA   = 16,
  parameter int WC   = 16,
  parameter bit CONJ = 1'b0
) (
  input  logic                  clk,
  input  logic signed [WA-1:0]  a_re,
  input  logic signed [WA-1:0]  a_im,
  input  logic signed [WC-1:0]  c_re,
  input  logic signed [WC-1:0]  c_im,
  output logic signed [WA+WC:0] p_re,
  output logic signed [WA+WC:0] p_im
);

  localparam int WP = WA + WC + 1;

  logic signed [WP-1:0] k1;
  logic signed [WP-1:0] k2;
  logic signed [WP-1:0] k3;

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Two of the three products Booth-recode a pre-added pair of c. When c is
  // the wider operand of a plain product, a and c change roles, so the
  // recoded pairs are again the narrower ones.
  if (!CONJ && WC > WA) begin : g_swapped

    // k1 = ar (cr + ci), k2 = ci (ar + ai), k3 = cr (ai - ar)
    rpe_fam #(.WX(WA), .WA(WC), .SUBTRACT(1'b0)) u_k1 (
      .clk (clk),
      .x   (a_re),
      .a   (c_re),
      .b   (c_im),
      .z   (k1)
    );

    rpe_fam #(.WX(WC), .WA(WA), .SUBTRACT(1'b0)) u_k2 (
      .clk (clk),
      .x   (c_im),
      .a   (a_re),
      .b   (a_im),
      .z   (k2)
    );

    rpe_fam #(.WX(WC), .WA(WA), .SUBTRACT(1'b1)) u_k3 (
      .clk (clk),
      .x   (c_re),
      .a   (a_im),
      .b   (a_re),
      .z   (k3)
    );

  end else if (!CONJ) begin : g_product

    // k1 = cr (ar + ai), k2 = ai (cr + ci), k3 = ar (ci - cr)
    rpe_fam #(.WX(WC), .WA(WA), .SUBTRACT(1'b0)) u_k1 (
      .clk (clk),
      .x   (c_re),
      .a   (a_re),
      .b   (a_im),
      .z   (k1)
    );

    rpe_fam #(.WX(WA), .WA(WC), .SUBTRACT(1'b0)) u_k2 (
      .clk (clk),
      .x   (a_im),
      .a   (c_re),
      .b   (c_im),
      .z   (k2)
    );

    rpe_fam #(.WX(WA), .WA(WC), .SUBTRACT(1'b1)) u_k3 (
      .clk (clk),
      .x   (a_re),
      .a   (c_im),
      .b   (c_re),
      .z   (k3)
    );

  end else begin : g_conjugate

    // k1 = cr (ar + ai), k2 = ai (cr - ci), k3 = ar (cr + ci)
    rpe_fam #(.WX(WC), .WA(WA), .SUBTRACT(1'b0)) u_k1 (
      .clk (clk),
      .x   (c_re),
      .a   (a_re),
      .b   (a_im),
      .z   (k1)
    );

    rpe_fam #(.WX(WA), .WA(WC), .SUBTRACT(1'b1)) u_k2 (
      .clk (clk),
      .x   (a_im),
      .a   (c_re),
      .b   (c_im),
      .z   (k2)
    );

    rpe_fam #(.WX(WA), .WA(WC), .SUBTRACT(1'b0)) u_k3 (
      .clk (clk),
      .x   (a_re),
      .a   (c_re),
      .b   (c_im),
      .z   (k3)
    );

  end

  // ---------------------------------------------------------------------------
  // Final add and subtract
  // ---------------------------------------------------------------------------
  // Both are Sklansky adders with kept prefix nets, for the same reason as
  // in rpe_fam. A subtraction enters its operand inverted with a carry in.
  localparam int PREFIX_LEVELS = $clog2(WP);

  logic [WP-1:0] addend   [2];
  logic [WP-1:0] augend   [2];
  logic          carry_in [2];
  logic [WP-1:0] result   [2];

  assign addend[0]   = k1;
  assign augend[0]   = ~k2;
  assign carry_in[0] = 1'b1;
  assign addend[1]   = k1;
  assign augend[1]   = CONJ ? ~k3 : k3;
  assign carry_in[1] = CONJ;

  for (genvar part = 0; part < 2; part++) begin : g_adder
    (* keep *) logic [WP-1:0] generate_bit [PREFIX_LEVELS+1];
    (* keep *) logic [WP-1:0] propagate    [PREFIX_LEVELS+1];
    logic [WP-1:0]            half_sum;

    assign half_sum        = addend[part] ^ augend[part];
    assign propagate[0]    = half_sum;
    assign generate_bit[0] = (addend[part] & augend[part])
                           | {{(WP-1){1'b0}}, half_sum[0] & carry_in[part]};

    for (genvar l = 1; l <= PREFIX_LEVELS; l++) begin : g_prefix
      for (genvar i = 0; i < WP; i++) begin : g_cell
        localparam int SPAN = 1 << (l - 1);

        if ((i / SPAN) % 2 == 1) begin : g_black
          localparam int SOURCE = (i / SPAN) * SPAN - 1;

          assign generate_bit[l][i] = generate_bit[l-1][i]
                                    | (propagate[l-1][i] & generate_bit[l-1][SOURCE]);
          assign propagate[l][i]    = propagate[l-1][i] & propagate[l-1][SOURCE];
        end else begin : g_buffer
          assign generate_bit[l][i] = generate_bit[l-1][i];
          assign propagate[l][i]    = propagate[l-1][i];
        end
      end
    end

    assign result[part] = half_sum ^ {generate_bit[PREFIX_LEVELS][WP-2:0], carry_in[part]};
  end

  always_ff @(posedge clk) begin
    p_re <= result[0];
    p_im <= result[1];
  end

endmodule
