// ---------------------------------------------------------------------------
// rpe_capture.sv    Observation input registers and capture writes
// ---------------------------------------------------------------------------
module rpe_capture (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             orx0_valid,
  input  logic [5:0]       orx0_chain,
  input  logic [31:0]      orx0_fb,
  input  logic [31:0]      orx0_ref,
  input  logic             orx1_valid,
  input  logic [5:0]       orx1_chain,
  input  logic [31:0]      orx1_fb,
  input  logic [31:0]      orx1_ref,

  input  logic             observe_start,
  input  logic [15:0]      capture_timeout,

  output logic [7:0]       capture_write_enable,
  output logic [7:0][7:0]  capture_write_address,
  output logic [7:0][63:0] capture_write_data,

  output logic [1:0]       capture_busy,
  output logic [1:0]       capture_complete,
  output logic [1:0][5:0]  capture_chain,
  output logic [1:0]       timeout_event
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
  // Pin registers
  // ---------------------------------------------------------------------------
  logic [1:0]       pin_valid;
  logic [1:0][5:0]  pin_chain;
  logic [1:0][31:0] pin_fb;
  logic [1:0][31:0] pin_ref;

  always_ff @(posedge clk) begin
    pin_valid[0] <= orx0_valid;
    pin_chain[0] <= orx0_chain;
    pin_fb[0]    <= orx0_fb;
    pin_ref[0]   <= orx0_ref;
    pin_valid[1] <= orx1_valid;
    pin_chain[1] <= orx1_chain;
    pin_fb[1]    <= orx1_fb;
    pin_ref[1]   <= orx1_ref;
  end

  // ---------------------------------------------------------------------------
  // Capture paths
  // ---------------------------------------------------------------------------
  for (genvar path = 0; path < 2; path++) begin : g_path

    logic        active;
    logic [15:0] elapsed;
    logic [15:0] limit;
    logic        in_time;
    logic [9:0]  count;
    logic [5:0]  chain;
    logic        running;
    logic        open;
    logic        expired;
    logic        take;
    logic        restart;
    logic [9:0]  index;
    logic        store_pair;
    logic        last;
    logic [1:0]  write_half;
    logic        complete;
    logic        timed_out;
    logic        gated_clk;
    logic [31:0] hold_fb;
    logic [31:0] hold_ref;
    logic [63:0] word_fb;
    logic [63:0] word_ref;
    logic [7:0]  word_address;

    // Sample window
    // The elapsed count and the sample count are zero whenever no capture
    // runs, so observe_start loads neither, and its own sample is in time
    // when the new limit is not zero. This keeps observe_start, which comes
    // from the centre of the block, off the wide selects.
    assign running = observe_start | active;
    assign in_time = observe_start ? (capture_timeout != 16'd0) : (elapsed < limit);
    assign open    = running & in_time;
    assign expired = running & ~in_time;

    // Sample index
    assign take       = open & pin_valid[path];
    assign restart    = (count == 10'd0) | (pin_chain[path] != chain);
    assign index      = restart ? 10'd0 : count;
    assign store_pair = take & index[0];
    assign last       = store_pair & (index == LAST_SAMPLE);

    // Control state
    always_ff @(posedge clk) begin
      if (!reset_local_n) begin
        active     <= 1'b0;
        write_half <= 2'b00;
        complete   <= 1'b0;
        timed_out  <= 1'b0;
      end else begin
        active        <= open & ~last;
        write_half[0] <= store_pair & ~index[9];
        write_half[1] <= store_pair & index[9];
        complete      <= last;
        timed_out     <= expired;
      end
    end

    // Clock gate
    rpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (running),
      .reset_n     (reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // Counters and chain
    // The sample count wraps to zero with the last sample.
    always_ff @(posedge gated_clk) begin
      if (!reset_local_n) begin
        elapsed <= 16'd0;
        count   <= 10'd0;
      end else begin
        if (expired | last)
          elapsed <= 16'd0;
        else if (open)
          elapsed <= elapsed + 16'd1;
        if (take)
          count <= index + 10'd1;
        else if (expired)
          count <= 10'd0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (observe_start)
        limit <= capture_timeout;
      if (take)
        chain <= pin_chain[path];
    end

    // Sample packing
    // The data registers ignore the window so that the timeout compare stays
    // off their wide enables. A sample outside the window changes no count
    // and raises no write, so what they take then is never written.
    always_ff @(posedge gated_clk) begin
      if (pin_valid[path] & ~index[0]) begin
        hold_fb  <= pin_fb[path];
        hold_ref <= pin_ref[path];
      end
      if (pin_valid[path] & index[0]) begin
        word_fb      <= {pin_fb[path], hold_fb};
        word_ref     <= {pin_ref[path], hold_ref};
        word_address <= index[8:1];
      end
    end

    // SRAM connections
    // Path p writes feedback to SRAMs 4p and 4p+1 and reference to SRAMs 4p+2
    // and 4p+3, the second of each pair for samples 512 to 1,023.
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign capture_write_enable[4*path+half]    = write_half[half];
      assign capture_write_enable[4*path+2+half]  = write_half[half];
      assign capture_write_address[4*path+half]   = word_address;
      assign capture_write_address[4*path+2+half] = word_address;
      assign capture_write_data[4*path+half]      = word_fb;
      assign capture_write_data[4*path+2+half]    = word_ref;
    end

    assign capture_busy[path]     = active | (|write_half);
    assign capture_complete[path] = complete;
    assign capture_chain[path]    = chain;
    assign timeout_event[path]    = timed_out;

  end

endmodule
