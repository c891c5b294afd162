// ---------------------------------------------------------------------------
// rpe_dpd_port.sv    North DPD port and shared SRAM multiplexers
// ---------------------------------------------------------------------------
module rpe_dpd_port (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             dpd_req,
  output logic             dpd_gnt,
  input  logic             dpd_valid,
  input  logic             dpd_we,
  input  logic [11:0]      dpd_addr,
  input  logic [63:0]      dpd_wdata,
  output logic             dpd_rvalid,
  output logic [63:0]      dpd_rdata,

  input  logic             grant_window,
  output logic             grant,
  output logic             dpd_weight_write,

  input  logic [7:0]       capture_write_enable,
  input  logic [7:0][7:0]  capture_write_address,
  input  logic [7:0][63:0] capture_write_data,
  input  logic [7:0]       correlate_read_enable,
  input  logic [7:0][7:0]  correlate_read_address,
  output logic [7:0]       capture_sram_enable,
  output logic [7:0]       capture_sram_write,
  output logic [7:0][7:0]  capture_sram_address,
  output logic [7:0][63:0] capture_sram_write_data,
  input  logic [7:0][63:0] capture_sram_read_data,

  input  logic [1:0]       weight_write_enable,
  input  logic [7:0]       weight_write_address,
  input  logic [63:0]      weight_write_data,
  input  logic [1:0]       correct_read_enable,
  input  logic [1:0][7:0]  correct_read_address,
  output logic [1:0]       weight_sram_enable,
  output logic [1:0]       weight_sram_write,
  output logic [1:0][7:0]  weight_sram_address,
  output logic [1:0][63:0] weight_sram_write_data,
  input  logic [1:0][63:0] weight_sram_read_data
);

  // The grant and the read return also take the unregistered reset, so that
  // dpd_gnt, dpd_rvalid and dpd_rdata are zero from the second core edge of a
  // reset and no read in flight returns.
  logic reset_local_n;
  logic port_reset;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  assign port_reset = ~reset_n | ~reset_local_n;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic        request_q;
  logic        valid_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      request_q <= 1'b0;
      valid_q   <= 1'b0;
    end else begin
      request_q <= dpd_req;
      valid_q   <= dpd_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q   <= dpd_we;
    address_q <= dpd_addr;
    data_q    <= dpd_wdata;
  end

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------
  // The grant rises only in the sequencer's window and, once given, follows
  // the registered request. grant_seen is the grant of the cycle in which a
  // request was sampled. The owner flops are copies of it, one for the
  // controls and one for the write data of each SRAM, to keep each select's
  // fanout below 64.
  logic       grant_seen;
  logic [9:0] owner_control;
  logic [9:0] owner_data;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      grant <= 1'b0;
    end else begin
      grant <= request_q & (grant | grant_window);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      grant_seen    <= 1'b0;
      owner_control <= '0;
      owner_data    <= '0;
    end else begin
      grant_seen    <= grant;
      owner_control <= {10{grant}};
      owner_data    <= {10{grant}};
    end
  end

  assign dpd_gnt = grant;

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic       access;
  logic       to_capture;
  logic       to_weight;
  logic [7:0] capture_access;
  logic [1:0] weight_access;

  assign access     = valid_q & grant_seen;
  assign to_capture = ~address_q[11];
  assign to_weight  = (address_q[11:9] == 3'b100);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      capture_access[index] = access & to_capture & (address_q[10:8] == 3'(index));
    end
    for (int index = 0; index < 2; index++) begin
      weight_access[index] = access & to_weight & (address_q[8] == 1'(index));
    end
  end

  assign dpd_weight_write = access & write_q & to_weight;

  // ---------------------------------------------------------------------------
  // Capture SRAM inputs
  // ---------------------------------------------------------------------------
  // Capture writes and correlator reads never enable one SRAM in the same
  // cycle, and neither runs while the grant is held.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      capture_sram_enable[index] = capture_access[index]
                                 | capture_write_enable[index]
                                 | correlate_read_enable[index];
      capture_sram_write[index]  = capture_access[index] ? write_q : capture_write_enable[index];

      if (owner_control[index]) begin
        capture_sram_address[index] = address_q[7:0];
      end else if (capture_write_enable[index]) begin
        capture_sram_address[index] = capture_write_address[index];
      end else begin
        capture_sram_address[index] = correlate_read_address[index];
      end

      capture_sram_write_data[index] = owner_data[index] ? data_q : capture_write_data[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight SRAM inputs
  // ---------------------------------------------------------------------------
  // The table port holds its words while the corrector runs or the grant is
  // held, so only one of the three users drives a weight SRAM at a time.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      weight_sram_enable[index] = weight_access[index]
                                | weight_write_enable[index]
                                | correct_read_enable[index];
      weight_sram_write[index]  = weight_access[index] ? write_q : weight_write_enable[index];

      if (owner_control[8 + index]) begin
        weight_sram_address[index] = address_q[7:0];
      end else if (weight_write_enable[index]) begin
        weight_sram_address[index] = weight_write_address;
      end else begin
        weight_sram_address[index] = correct_read_address[index];
      end

      weight_sram_write_data[index] = owner_data[8 + index] ? data_q : weight_write_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  // A read sampled at edge n reads the SRAM at edge n + 1 and loads dpd_rdata
  // at edge n + 2, so it is presented in cycle n + 3. A reserved address
  // selects nothing and returns zero.
  logic        read_pending;
  logic [9:0]  read_select;
  logic [63:0] read_value;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      read_pending <= 1'b0;
      read_select  <= '0;
      dpd_rvalid   <= 1'b0;
    end else begin
      read_pending <= access & ~write_q;
      read_select  <= ~write_q ? {weight_access, capture_access} : 10'd0;
      dpd_rvalid   <= read_pending;
    end
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < 8; index++) begin
      read_value = read_value | (capture_sram_read_data[index] & {64{read_select[index]}});
    end
    for (int index = 0; index < 2; index++) begin
      read_value = read_value | (weight_sram_read_data[index] & {64{read_select[8 + index]}});
    end
  end

  always_ff @(posedge clk) begin
    dpd_rdata <= read_value;
  end

endmodule
