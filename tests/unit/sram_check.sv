// ---------------------------------------------------------------------------
// sram_check.sv    Self-checking harness for the 256x64 SRAM
// ---------------------------------------------------------------------------
module sram_check (
  input  logic clk,
  output int   passed,
  output int   failed
);

  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [63:0] reference [256];
  bit          known     [256];
  logic [63:0] expected;
  bit          check;
  int          cycle;

  rpe_sram_256x64 u_dut (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  initial begin
    passed  = 0;
    failed  = 0;
    cycle   = 0;
    check   = 1'b0;
    enable  = 1'b0;
    write   = 1'b0;
    address = '0;
    for (int i = 0; i < 256; i++)
      known[i] = 1'b0;
  end

  always @(posedge clk) begin
    bit          next_enable;
    bit          next_write;
    logic [7:0]  next_address;
    logic [63:0] next_data;

    // Read data of the previous enabled cycle; data after an idle cycle is
    // unknown and cannot be seen in a two-state simulator
    if (check) begin
      if (read_data == expected) begin
        passed <= passed + 1;
      end else begin
        failed <= failed + 1;
        if (failed < 5)
          $display("sram: read %h expected %h", read_data, expected);
      end
    end

    // The model state advances with the operation sampled at this edge
    check <= 1'b0;
    if (enable) begin
      if (known[address]) begin
        expected <= reference[address];
        check    <= 1'b1;
      end
      if (write) begin
        reference[address] <= write_data;
        known[address]     <= 1'b1;
      end
    end

    // Directed start: all ones, then all zeros over it, a read during the
    // second write, then a read of the replaced word
    case (cycle)
      0:       {next_enable, next_write, next_address, next_data} = {2'b11, 8'd3, {64{1'b1}}};
      1:       {next_enable, next_write, next_address, next_data} = {2'b11, 8'd3, 64'h0};
      2:       {next_enable, next_write, next_address, next_data} = {2'b10, 8'd3, 64'h0};
      3:       {next_enable, next_write, next_address, next_data} = {2'b11, 8'd3, 64'h0123_4567_89ab_cdef};
      4:       {next_enable, next_write, next_address, next_data} = {2'b00, 8'd3, 64'h0};
      5:       {next_enable, next_write, next_address, next_data} = {2'b10, 8'd3, 64'h0};
      default: begin
        next_enable  = $urandom_range(4) != 0;
        next_write   = $urandom_range(1) == 1;
        next_address = ($urandom_range(3) == 0) ? 8'($urandom) : 8'($urandom_range(7));
        next_data    = {$urandom, $urandom};
      end
    endcase

    enable     <= next_enable;
    write      <= next_write;
    address    <= next_address;
    write_data <= next_data;
    cycle      <= cycle + 1;
  end

endmodule
