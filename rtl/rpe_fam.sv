// ---------------------------------------------------------------------------
// rpe_fam.sv    Fused add-multiply, S-MB2 recoded, two stages
// ---------------------------------------------------------------------------
module rpe_fam #(
  parameter int WX       = 16,
  parameter int WA       = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                  clk,
  input  logic signed [WX-1:0]  x,
  input  logic signed [WA-1:0]  a,
  input  logic signed [WA-1:0]  b,
  output logic signed [WX+WA:0] z
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // The pre-add operands are sign-extended to an even width at least one bit
  // wider than A, so the top two bits of each are copies of its sign. The
  // recoder then needs no signed top cell and its digits equal A + B exactly,
  // the most negative sum included.
  localparam int WZ     = WX + WA + 1;
  localparam int WE     = (WA + 2) / 2 * 2;
  localparam int DIGITS = WE / 2;

  // ---------------------------------------------------------------------------
  // Partial-product matrix
  // ---------------------------------------------------------------------------
  // Each partial product is a (WX+1)-bit signed row whose sign bit is entered
  // inverted. The sum of the rows' -2^(WX+2j) offsets is one constant.
  function automatic logic [WZ-1:0] sign_constant();
    logic [WZ-1:0] total;
    total = '0;
    for (int row = 0; row < DIGITS; row++)
      total = total - (WZ'(1) << (WX + 2 * row));
    return total;
  endfunction

  localparam logic [WZ-1:0] SIGN_CONSTANT = sign_constant();

  function automatic int first_row(input int column);
    return (column <= WX) ? 0 : (column - WX + 1) / 2;
  endfunction

  function automatic int row_count(input int column);
    int last;
    last = (column / 2 < DIGITS) ? column / 2 : DIGITS - 1;
    return (last >= first_row(column)) ? last - first_row(column) + 1 : 0;
  endfunction

  function automatic int negate_count(input int column);
    return (column % 2 == 0 && column / 2 < DIGITS) ? 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Wallace tree shape
  // ---------------------------------------------------------------------------
  // Every level puts a full adder on each group of three bits of a column and
  // a half adder on a remaining pair, until no column holds more than two bits
  // (section 4). The column heights of all levels are held in one table of
  // 8-bit entries. Twelve levels reduce columns of up to 211 bits.
  localparam int MAX_LEVELS = 12;

  function automatic logic [(MAX_LEVELS+1)*WZ*8-1:0] tree_shape();
    logic [(MAX_LEVELS+1)*WZ*8-1:0] shape;
    int                             height [WZ];
    int                             next   [WZ];
    for (int c = 0; c < WZ; c++)
      height[c] = row_count(c) + negate_count(c) + int'(SIGN_CONSTANT[c]);
    for (int l = 0; l <= MAX_LEVELS; l++) begin
      for (int c = 0; c < WZ; c++)
        shape[(l*WZ+c)*8 +: 8] = 8'(height[c]);
      for (int c = 0; c < WZ; c++) begin
        next[c] = height[c] / 3 + ((height[c] % 3 != 0) ? 1 : 0);
        if (c > 0)
          next[c] += height[c-1] / 3 + ((height[c-1] % 3 == 2) ? 1 : 0);
      end
      for (int c = 0; c < WZ; c++)
        height[c] = next[c];
    end
    return shape;
  endfunction

  localparam logic [(MAX_LEVELS+1)*WZ*8-1:0] SHAPE = tree_shape();

  function automatic int column_height(input int level, input int column);
    if (column < 0 || column >= WZ || level < 0 || level > MAX_LEVELS)
      return 0;
    return int'(SHAPE[(level*WZ+column)*8 +: 8]);
  endfunction

  function automatic int tree_levels();
    for (int l = 0; l <= MAX_LEVELS; l++) begin
      int tallest;
      tallest = 0;
      for (int c = 0; c < WZ; c++)
        if (column_height(l, c) > tallest)
          tallest = column_height(l, c);
      if (tallest <= 2)
        return l;
    end
    return MAX_LEVELS + 1;
  endfunction

  function automatic int tallest_column();
    int tallest;
    tallest = 2;
    for (int c = 0; c < WZ; c++)
      if (column_height(0, c) > tallest)
        tallest = column_height(0, c);
    return tallest;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int HEIGHT = tallest_column();

  // ---------------------------------------------------------------------------
  // Operand extension
  // ---------------------------------------------------------------------------
  logic [WE-1:0] addend;
  logic [WE-1:0] augend;

  assign addend = WE'(a);
  assign augend = SUBTRACT ? ~WE'(b) : WE'(b);

  // ---------------------------------------------------------------------------
  // S-MB2 recoding of A + B
  // ---------------------------------------------------------------------------
  // The recoder is S-MB2 of "Implementation of Low Power, Low Delay Fused
  // Add-Multiply Operator Using Prefix Adders", section 3.1. It is chosen
  // because each digit costs one HA, one FA and one HA* (OR and XOR) with
  // carries that reach only the next digit, and section 6.2 of the same
  // document rates it lower in power than S-MB1 at a delay cost that the
  // tree hides. Subtraction enters B inverted with the +1 as the first
  // digit's half-adder carry.
  logic [DIGITS-1:0] half_carry;
  logic [DIGITS-1:0] digit_carry;
  logic [DIGITS-1:0] digit_even;
  logic [DIGITS-1:0] digit_odd;
  logic [DIGITS-1:0] half_sum;
  logic [DIGITS-1:0] full_carry;

  assign half_carry[0]  = SUBTRACT;
  assign digit_carry[0] = 1'b0;

  for (genvar j = 0; j < DIGITS; j++) begin : g_recode
    assign half_sum[j]   = addend[2*j+1] ^ augend[2*j+1];
    assign digit_even[j] = addend[2*j] ^ augend[2*j] ^ half_carry[j];
    assign full_carry[j] = (addend[2*j] & augend[2*j])
                         | (half_carry[j] & (addend[2*j] ^ augend[2*j]));
    assign digit_odd[j]  = half_sum[j] ^ full_carry[j];

    // The carries out of the top cell are dropped, which is exact because of
    // the operand extension.
    if (j + 1 < DIGITS) begin : g_carry
      assign half_carry[j+1]  = addend[2*j+1] & augend[2*j+1];
      assign digit_carry[j+1] = half_sum[j] | full_carry[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Booth digit selects
  // ---------------------------------------------------------------------------
  // Digit j is -2 digit_odd + digit_even + digit_carry, which is the radix-4
  // Booth table (section 3.2, table 1) with digit_odd as its sign bit.
  logic [DIGITS-1:0] select_one;
  logic [DIGITS-1:0] select_two;
  logic [DIGITS-1:0] negate;

  for (genvar j = 0; j < DIGITS; j++) begin : g_select
    assign select_one[j] = digit_even[j] ^ digit_carry[j];
    assign select_two[j] = ~select_one[j] & (digit_odd[j] ^ digit_even[j]);
    assign negate[j]     = digit_odd[j];
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  logic [WX:0]   multiplicand;
  logic [WX:0]   multiplicand_shifted;
  logic [WX:0]   product_row [DIGITS];

  assign multiplicand         = (WX+1)'(x);
  assign multiplicand_shifted = {multiplicand[WX-1:0], 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    for (genvar i = 0; i <= WX; i++) begin : g_bit
      assign product_row[j][i] = ((select_one[j] & multiplicand[i])
                                | (select_two[j] & multiplicand_shifted[i]))
                               ^ negate[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save tree
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [HEIGHT-1:0] column_bits [WZ];
  end

  for (genvar c = 0; c < WZ; c++) begin : g_load
    localparam int FIRST = first_row(c);
    localparam int ROWS  = row_count(c);

    for (genvar r = 0; r < ROWS; r++) begin : g_row_bit
      localparam int ROW = FIRST + r;

      if (c - 2 * ROW == WX) begin : g_sign
        assign g_level[0].column_bits[c][r] = ~product_row[ROW][WX];
      end else begin : g_body
        assign g_level[0].column_bits[c][r] = product_row[ROW][c-2*ROW];
      end
    end

    if (negate_count(c) == 1) begin : g_negate
      assign g_level[0].column_bits[c][ROWS] = negate[c/2];
    end

    if (SIGN_CONSTANT[c]) begin : g_constant
      assign g_level[0].column_bits[c][ROWS+negate_count(c)] = 1'b1;
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_reduce
    for (genvar c = 0; c < WZ; c++) begin : g_column
      localparam int BITS      = column_height(l, c);
      localparam int FULL      = BITS / 3;
      localparam int HALF      = (BITS % 3 == 2) ? 1 : 0;
      localparam int PASS      = BITS - 3 * FULL - 2 * HALF;
      localparam int NEXT_BITS = column_height(l, c + 1);
      localparam int NEXT_OWN  = NEXT_BITS / 3 + ((NEXT_BITS % 3 != 0) ? 1 : 0);

      for (genvar f = 0; f < FULL; f++) begin : g_full
        logic in0;
        logic in1;
        logic in2;

        assign in0                                 = g_level[l].column_bits[c][3*f];
        assign in1                                 = g_level[l].column_bits[c][3*f+1];
        assign in2                                 = g_level[l].column_bits[c][3*f+2];
        assign g_level[l+1].column_bits[c][f]      = in0 ^ in1 ^ in2;

        if (c + 1 < WZ) begin : g_carry
          assign g_level[l+1].column_bits[c+1][NEXT_OWN+f] = (in0 & in1) | (in2 & (in0 ^ in1));
        end
      end

      if (HALF == 1) begin : g_half
        logic in0;
        logic in1;

        assign in0                                 = g_level[l].column_bits[c][3*FULL];
        assign in1                                 = g_level[l].column_bits[c][3*FULL+1];
        assign g_level[l+1].column_bits[c][FULL]   = in0 ^ in1;

        if (c + 1 < WZ) begin : g_carry
          assign g_level[l+1].column_bits[c+1][NEXT_OWN+FULL] = in0 & in1;
        end
      end

      if (PASS == 1) begin : g_pass
        assign g_level[l+1].column_bits[c][FULL+HALF] = g_level[l].column_bits[c][3*FULL+2*HALF];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1 registers
  // ---------------------------------------------------------------------------
  logic [WZ-1:0] tree_sum;
  logic [WZ-1:0] tree_carry;
  logic [WZ-1:0] sum_q;
  logic [WZ-1:0] carry_q;

  for (genvar c = 0; c < WZ; c++) begin : g_rows_out
    localparam int BITS = column_height(LEVELS, c);

    if (BITS >= 1) begin : g_sum
      assign tree_sum[c] = g_level[LEVELS].column_bits[c][0];
    end else begin : g_sum_zero
      assign tree_sum[c] = 1'b0;
    end

    if (BITS >= 2) begin : g_carry
      assign tree_carry[c] = g_level[LEVELS].column_bits[c][1];
    end else begin : g_carry_zero
      assign tree_carry[c] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // ---------------------------------------------------------------------------
  // Sklansky prefix adder
  // ---------------------------------------------------------------------------
  // Sklansky gives the minimum log2 depth with half the prefix cells of
  // Kogge-Stone. Its fanout doubles per level, which the stage absorbs
  // because the adder is alone in its cycle. The prefix nets are kept
  // because area-driven mapping otherwise folds the tree into a ripple
  // carry, which then no longer fits the cycle.
  localparam int PREFIX_LEVELS = $clog2(WZ);

  (* keep *) logic [WZ-1:0] generate_bit [PREFIX_LEVELS+1];
  (* keep *) logic [WZ-1:0] propagate    [PREFIX_LEVELS+1];
  logic [WZ-1:0] half_sum_bit;
  logic [WZ-1:0] sum;

  assign half_sum_bit    = sum_q ^ carry_q;
  assign generate_bit[0] = sum_q & carry_q;
  assign propagate[0]    = half_sum_bit;

  for (genvar l = 1; l <= PREFIX_LEVELS; l++) begin : g_prefix
    for (genvar i = 0; i < WZ; i++) begin : g_cell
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

  assign sum = half_sum_bit ^ {generate_bit[PREFIX_LEVELS][WZ-2:0], 1'b0};

  // ---------------------------------------------------------------------------
  // Stage 2 register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    z <= sum;
  end

endmodule
