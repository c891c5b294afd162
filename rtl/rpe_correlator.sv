// ---------------------------------------------------------------------------
// rpe_correlator.sv    Correlation and reference power, two lanes
// ---------------------------------------------------------------------------
module rpe_correlator (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [1:0]       capture_busy,
  input  logic [1:0]       capture_complete,

  output logic [7:0]       correlate_read_enable,
  output logic [7:0][7:0]  correlate_read_address,
  input  logic [7:0][63:0] capture_sram_read_data,

  output logic [1:0]       correlate_done,
  output logic [1:0][42:0] correlation_re,
  output logic [1:0][42:0] correlation_im,
  output logic [1:0][41:0] reference_power,

  output logic             capture_memory_busy
);

  localparam logic [9:0] LAST_SAMPLE = 10'd1023;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [1:0] lane_busy;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic               busy;
    logic               issuing;
    logic [9:0]         sample;
    logic [1:0]         read_half;
    logic [7:0]         read_address;
    logic [2:1]         word_pipe;
    logic [2:1]         half_pipe;
    logic [6:1]         valid_pipe;
    logic [6:1]         first_pipe;
    logic [6:1]         last_pipe;
    logic               done;
    logic               gated_clk;
    logic [63:0]        word_fb;
    logic [63:0]        word_ref;
    logic [31:0]        high_fb;
    logic [31:0]        high_ref;
    logic [31:0]        sample_fb;
    logic [31:0]        sample_ref;
    logic [31:0]        square_ref;
    logic signed [32:0] product_re;
    logic signed [32:0] product_im;
    logic signed [32:0] square_re;
    logic signed [32:0] square_im;
    logic [32:0]        power;
    logic signed [42:0] sum_re;
    logic signed [42:0] sum_im;
    logic [41:0]        sum_power;

    // Read issue
    // One sample is issued per cycle and a word pair is read with every even
    // sample. Index k of each pipe is loaded k edges after the issue edge.
    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        busy       <= 1'b0;
        issuing    <= 1'b0;
        read_half  <= 2'b00;
        valid_pipe <= '0;
        done       <= 1'b0;
      end else begin
        if (capture_complete[lane])
          busy <= 1'b1;
        else if (last_pipe[6])
          busy <= 1'b0;
        if (capture_complete[lane])
          issuing <= 1'b1;
        else if (sample == LAST_SAMPLE)
          issuing <= 1'b0;
        read_half[0] <= issuing & ~sample[0] & ~sample[9];
        read_half[1] <= issuing & ~sample[0] & sample[9];
        valid_pipe   <= {valid_pipe[5:1], issuing};
        done         <= valid_pipe[6] & last_pipe[6];
      end
    end

    always_ff @(posedge clk) begin
      if (capture_complete[lane])
        sample <= 10'd0;
      else if (issuing)
        sample <= sample + 10'd1;
      read_address <= sample[8:1];
      word_pipe    <= {word_pipe[1], ~sample[0]};
      half_pipe    <= {half_pipe[1], sample[9]};
      first_pipe   <= {first_pipe[5:1], sample == 10'd0};
      last_pipe    <= {last_pipe[5:1], issuing & (sample == LAST_SAMPLE)};
    end

    // Lane feedback in SRAMs 4p and 4p+1, reference in SRAMs 4p+2 and 4p+3
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign correlate_read_enable[4*lane+half]    = read_half[half];
      assign correlate_read_enable[4*lane+2+half]  = read_half[half];
      assign correlate_read_address[4*lane+half]   = read_address;
      assign correlate_read_address[4*lane+2+half] = read_address;
    end

    assign word_fb  = half_pipe[2] ? capture_sram_read_data[4*lane+1] : capture_sram_read_data[4*lane];
    assign word_ref = half_pipe[2] ? capture_sram_read_data[4*lane+3] : capture_sram_read_data[4*lane+2];

    // Clock gate
    rpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (busy),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Sample registers
    // The even sample is taken from the read data, and the odd one is held
    // for the next cycle. The squares take their own copy of the reference
    // sample to halve the fanout of the multiplier inputs.
    always_ff @(posedge gated_clk) begin
      if (word_pipe[2]) begin
        sample_fb  <= word_fb[31:0];
        sample_ref <= word_ref[31:0];
        square_ref <= word_ref[31:0];
        high_fb    <= word_fb[63:32];
        high_ref   <= word_ref[63:32];
      end else begin
        sample_fb  <= high_fb;
        sample_ref <= high_ref;
        square_ref <= high_ref;
      end
    end

    // Products
    rpe_cmul #(
      .WA   (16),
      .WC   (16),
      .CONJ (1'b1)
    ) u_product (
      .clk  (gated_clk),
      .a_re (sample_fb[31:16]),
      .a_im (sample_fb[15:0]),
      .c_re (sample_ref[31:16]),
      .c_im (sample_ref[15:0]),
      .p_re (product_re),
      .p_im (product_im)
    );

    rpe_fam #(
      .WX (16),
      .WA (16)
    ) u_square_re (
      .clk (gated_clk),
      .x   (square_ref[31:16]),
      .a   (square_ref[31:16]),
      .b   (16'sd0),
      .z   (square_re)
    );

    rpe_fam #(
      .WX (16),
      .WA (16)
    ) u_square_im (
      .clk (gated_clk),
      .x   (square_ref[15:0]),
      .a   (square_ref[15:0]),
      .b   (16'sd0),
      .z   (square_im)
    );

    always_ff @(posedge gated_clk) begin
      power <= square_re + square_im;
    end

    // Accumulators
    always_ff @(posedge gated_clk) begin
      if (valid_pipe[6]) begin
        if (first_pipe[6]) begin
          sum_re    <= 43'(product_re);
          sum_im    <= 43'(product_im);
          sum_power <= 42'(power);
        end else begin
          sum_re    <= sum_re + 43'(product_re);
          sum_im    <= sum_im + 43'(product_im);
          sum_power <= sum_power + 42'(power);
        end
      end
    end

    assign lane_busy[lane]       = busy;
    assign correlate_done[lane]  = done;
    assign correlation_re[lane]  = sum_re;
    assign correlation_im[lane]  = sum_im;
    assign reference_power[lane] = sum_power;

  end

  assign capture_memory_busy = (|capture_busy) | (|lane_busy);

endmodule
