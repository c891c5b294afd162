// ---------------------------------------------------------------------------
// rpe_table_port.sv    East weight and steering write port
// ---------------------------------------------------------------------------
module rpe_table_port (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            wt_valid,
  output logic            wt_ready,
  input  logic [12:0]     wt_addr,
  input  logic [63:0]     wt_data,

  input  logic            port_enable,
  input  logic            weight_busy,
  input  logic            steering_busy,
  input  logic            slot_drain,
  output logic            drain_busy,
  output logic            weight_accept,
  output logic            commit_accept,

  input  logic            init_active,
  input  logic [7:0]      init_index,

  output logic [1:0]      weight_write_enable,
  output logic [7:0]      weight_write_address,
  output logic [63:0]     weight_write_data,

  input  logic [7:0]      steer_read_enable,
  input  logic [7:0][7:0] steer_read_address,
  output logic [7:0]      steer_sram_enable,
  output logic [7:0]      steer_sram_write,
  output logic [7:0][7:0] steer_sram_address,
  output logic [127:0]    steer_sram_write_data
);

  localparam int DEPTH = 4;

  logic reset_local_n;

  always_ff @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  // ready_seen holds the wt_ready value of the cycle in which wt_valid was
  // sampled, so accepted marks a transfer at the previous edge.
  logic        valid_q;
  logic        ready_seen;
  logic [12:0] address_q;
  logic [63:0] data_q;
  logic        accepted;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      valid_q    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q    <= wt_valid;
      ready_seen <= wt_ready;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= wt_addr;
    data_q    <= wt_data;
  end

  assign accepted = valid_q & ready_seen;

  // ---------------------------------------------------------------------------
  // Address decode at acceptance
  // ---------------------------------------------------------------------------
  // Commits and reserved words have no effect when applied, so only weight
  // words and steering halves enter the buffer.
  logic is_weight;
  logic is_steering;
  logic push;

  assign is_weight     = (address_q[12:9] == 4'b0000);
  assign is_steering   = address_q[12];
  assign weight_accept = accepted & is_weight;
  assign commit_accept = accepted & (address_q == 13'h0200);
  assign push          = accepted & (is_weight | is_steering);

  // ---------------------------------------------------------------------------
  // Word buffer
  // ---------------------------------------------------------------------------
  // The address and each 16-bit slice of the data have their own copy of the
  // pointers, so no pointer bit selects more than 64 bits.
  localparam int SLICE  = 16;
  localparam int SLICES = 64 / SLICE;

  logic [SLICES:0][1:0]   write_pointer;
  logic [SLICES:0][1:0]   read_pointer;
  logic [DEPTH-1:0][12:0] buffer_address;
  logic [2:0]             count;
  logic [2:0]             drain_count;
  logic [12:0]            head_address;
  logic [63:0]            head_data;
  logic                   head_is_steering;
  logic                   head_held;
  logic                   pop;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_address[write_pointer[SLICES]] <= address_q;
    end
  end

  assign head_address = buffer_address[read_pointer[SLICES]];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [DEPTH-1:0][SLICE-1:0] buffer_data;

    always_ff @(posedge clk) begin
      if (push) begin
        buffer_data[write_pointer[slice]] <= data_q[slice * SLICE +: SLICE];
      end
    end

    assign head_data[slice * SLICE +: SLICE] = buffer_data[read_pointer[slice]];
  end

  assign head_is_steering = head_address[12];
  assign head_held        = head_is_steering ? steering_busy : weight_busy;
  assign pop              = (count != 3'd0) & ((drain_count != 3'd0) | ~head_held);
  assign drain_busy       = (drain_count != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      for (int slice = 0; slice <= SLICES; slice++) begin
        if (push) begin
          write_pointer[slice] <= write_pointer[slice] + 2'd1;
        end
        if (pop) begin
          read_pointer[slice] <= read_pointer[slice] + 2'd1;
        end
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // Words accepted up to a running slot's strobe are in the buffer when
  // slot_drain is high. They are applied while weight_busy holds later words.
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      drain_count <= '0;
    end else if (slot_drain) begin
      drain_count <= count - 3'(pop);
    end else if (pop && drain_count != 3'd0) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // wt_ready is registered, so it assumes a transfer at this edge and no pop at
  // the next one. The word in the pin register and the one that may transfer
  // now both still need a place. It also takes the unregistered reset, so
  // that it is low from the first core edge of a reset.
  logic [3:0] committed;

  assign committed = 4'(count) - 4'(pop) + 4'(push) + 4'(wt_ready);

  always_ff @(posedge clk) begin
    if (!reset_n || !reset_local_n) begin
      wt_ready <= 1'b0;
    end else begin
      wt_ready <= port_enable & (committed < 4'(DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Application
  // ---------------------------------------------------------------------------
  // The write data registers load the head every cycle. init_clear holds
  // copies of init_active one cycle late, which still covers every
  // initialization write, and clears 64 data bits each.
  logic [63:0] half0_data;
  logic        apply_weight;
  logic        apply_half1;
  logic [7:0]  steer_write_enable;
  logic [7:0]  steer_write_address;
  logic [3:0]  init_clear;

  assign apply_weight = pop & ~head_is_steering;
  assign apply_half1  = pop & head_is_steering & head_address[0];

  always_ff @(posedge clk) begin
    init_clear <= {4{init_active}};
  end

  always_ff @(posedge clk) begin
    if (init_clear[0]) begin
      half0_data <= '0;
    end else if (pop && head_is_steering && !head_address[0]) begin
      half0_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      weight_write_enable <= '0;
      steer_write_enable  <= '0;
    end else if (init_active) begin
      weight_write_enable <= 2'b11;
      steer_write_enable  <= 8'hFF;
    end else begin
      weight_write_enable <= {apply_weight & head_address[8], apply_weight & ~head_address[8]};
      for (int bank = 0; bank < 8; bank++) begin
        steer_write_enable[bank] <= apply_half1 & (head_address[11:9] == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_active) begin
      weight_write_address <= init_index;
      steer_write_address  <= init_index;
    end else begin
      weight_write_address <= head_address[7:0];
      steer_write_address  <= head_address[8:1];
    end
  end

  always_ff @(posedge clk) begin
    weight_write_data              <= init_clear[1] ? 64'd0 : head_data;
    steer_sram_write_data[63:0]    <= init_clear[2] ? 64'd0 : half0_data;
    steer_sram_write_data[127:64]  <= init_clear[3] ? 64'd0 : head_data;
  end

  // ---------------------------------------------------------------------------
  // Steering SRAM inputs
  // ---------------------------------------------------------------------------
  // Writes and the evaluator's reads never meet, because steering halves are
  // held while a pass runs.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      steer_sram_enable[bank]  = steer_write_enable[bank] | steer_read_enable[bank];
      steer_sram_write[bank]   = steer_write_enable[bank];
      steer_sram_address[bank] = steer_write_enable[bank] ? steer_write_address : steer_read_address[bank];
    end
  end

endmodule
