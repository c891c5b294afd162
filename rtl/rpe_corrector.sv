// ---------------------------------------------------------------------------
// rpe_corrector.sv    Excitations from beam weights and gains
// ---------------------------------------------------------------------------
module rpe_corrector (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             init_active,
  input  logic [7:0]       init_index,

  input  logic             correct_start,
  output logic             correct_busy,
  output logic             correct_done,

  output logic [1:0]       correct_read_enable,
  output logic [1:0][7:0]  correct_read_address,
  input  logic [1:0][63:0] weight_sram_read_data,

  output logic             gain_read_enable,
  output logic [5:0]       gain_read_address,
  input  logic [27:0]      gain_sram_read_data,

  output logic [1:0]       excite_write_enable,
  output logic [5:0]       excite_write_address,
  output logic [255:0]     excite_write_data
);

  localparam logic [9:0] LAST_PRODUCT = 10'd1023;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // ---------------------------------------------------------------------------
  // Product issue
  // ---------------------------------------------------------------------------
  // Product k is layer k[3:0] of element k[9:4], so layers 0 to 7 of an
  // element come first and fill the word of excitation SRAM 0, then layers 8
  // to 15 fill that of SRAM 1. A weight word is read with every even product
  // and the gain with the first product of each element. Index i of each pipe
  // is loaded i edges after the issue edge.
  logic       busy;
  logic       issuing;
  logic [9:0] product;
  logic [2:1] fresh_pipe;
  logic [2:1] sram_pipe;
  logic [2:1] element_pipe;
  logic [7:1] valid_pipe;
  logic [9:0] deposit;
  logic       last_write;
  logic       done;
  logic       init_pending;
  logic [5:0] init_address;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      busy                <= 1'b0;
      issuing             <= 1'b0;
      correct_read_enable <= 2'b00;
      gain_read_enable    <= 1'b0;
      valid_pipe          <= '0;
      last_write          <= 1'b0;
      done                <= 1'b0;
      init_pending        <= 1'b0;
      excite_write_enable <= 2'b00;
    end else begin
      if (correct_start & ~busy)
        busy <= 1'b1;
      else if (last_write)
        busy <= 1'b0;
      if (correct_start & ~busy)
        issuing <= 1'b1;
      else if (product == LAST_PRODUCT)
        issuing <= 1'b0;
      correct_read_enable[0] <= issuing & ~product[0] & ~product[3];
      correct_read_enable[1] <= issuing & ~product[0] & product[3];
      gain_read_enable       <= issuing & (product[3:0] == 4'd0);
      valid_pipe             <= {valid_pipe[6:1], issuing};
      last_write             <= valid_pipe[7] & (deposit == LAST_PRODUCT);
      done                   <= last_write;
      init_pending           <= init_active & (init_index[7:6] == 2'd0);
      excite_write_enable[0] <= init_pending | (valid_pipe[7] & (deposit[3:0] == 4'd7));
      excite_write_enable[1] <= init_pending | (valid_pipe[7] & (deposit[3:0] == 4'd15));
    end
  end

  always_ff @(posedge clk) begin
    if (correct_start & ~busy)
      product <= 10'd0;
    else if (issuing)
      product <= product + 10'd1;
    if (correct_start & ~busy)
      deposit <= 10'd0;
    else if (valid_pipe[7])
      deposit <= deposit + 10'd1;
    correct_read_address[0] <= {product[9:4], product[2:1]};
    correct_read_address[1] <= {product[9:4], product[2:1]};
    gain_read_address       <= product[9:4];
    fresh_pipe              <= {fresh_pipe[1], ~product[0]};
    sram_pipe               <= {sram_pipe[1], product[3]};
    element_pipe            <= {element_pipe[1], product[3:0] == 4'd0};
    init_address            <= init_index[5:0];
    if (init_pending)
      excite_write_address <= init_address;
    else
      excite_write_address <= deposit[9:4];
  end

  assign correct_busy = busy;
  assign correct_done = done;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;

  rpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | init_active | init_pending),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  // The lower layer of a weight word enters the multiplier from the read
  // data, and the upper layer is held for the next cycle.
  logic [63:0] weight_word;
  logic [31:0] weight;
  logic [31:0] weight_high;
  logic [27:0] gain;

  assign weight_word = sram_pipe[2] ? weight_sram_read_data[1] : weight_sram_read_data[0];

  always_ff @(posedge gated_clk) begin
    if (fresh_pipe[2]) begin
      weight      <= weight_word[31:0];
      weight_high <= weight_word[63:32];
    end else begin
      weight <= weight_high;
    end
    if (element_pipe[2])
      gain <= gain_sram_read_data;
  end

  // ---------------------------------------------------------------------------
  // Product, rounding and saturation
  // ---------------------------------------------------------------------------
  logic signed [30:0] product_re;
  logic signed [30:0] product_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;
  logic [31:0]        excitation;

  rpe_cmul #(
    .WA   (16),
    .WC   (14),
    .CONJ (1'b0)
  ) u_product (
    .clk  (gated_clk),
    .a_re (weight[31:16]),
    .a_im (weight[15:0]),
    .c_re (gain[27:14]),
    .c_im (gain[13:0]),
    .p_re (product_re),
    .p_im (product_im)
  );

  function automatic logic [15:0] saturate_excitation(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7FFF;
    if (value < -19'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  assign rounded_re = 19'((32'(product_re) + 32'sd4096) >>> 13);
  assign rounded_im = 19'((32'(product_im) + 32'sd4096) >>> 13);

  // The zero words of the initialization pass through this register into
  // every layer.
  always_ff @(posedge gated_clk) begin
    if (init_active)
      excitation <= 32'd0;
    else
      excitation <= {saturate_excitation(rounded_re), saturate_excitation(rounded_im)};
  end

  // ---------------------------------------------------------------------------
  // Excitation word
  // ---------------------------------------------------------------------------
  // One word register serves both SRAMs. Layer 7 is written into it at the
  // edge at which the SRAM 0 write is raised, and layer 8 replaces layer 0 at
  // the write edge itself, after the SRAM has taken the word.
  logic [7:0][31:0] layers;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    always_ff @(posedge gated_clk) begin
      if (init_pending | (valid_pipe[7] & (deposit[2:0] == 3'(slot))))
        layers[slot] <= excitation;
    end
  end

  assign excite_write_data = layers;

endmodule
