// ---------------------------------------------------------------------------
// rpe.sv    Radiated-power estimator top level
// ---------------------------------------------------------------------------
module rpe
  import rpe_pkg::LANES;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched by the flow after placement.
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,

  input  logic        orx0_valid,
  input  logic [5:0]  orx0_chain,
  input  logic [31:0] orx0_fb,
  input  logic [31:0] orx0_ref,
  input  logic        orx1_valid,
  input  logic [5:0]  orx1_chain,
  input  logic [31:0] orx1_fb,
  input  logic [31:0] orx1_ref,

  input  logic        dpd_req,
  output logic        dpd_gnt,
  input  logic        dpd_valid,
  input  logic        dpd_we,
  input  logic [11:0] dpd_addr,
  input  logic [63:0] dpd_wdata,
  output logic        dpd_rvalid,
  output logic [63:0] dpd_rdata,

  input  logic        wt_valid,
  output logic        wt_ready,
  input  logic [12:0] wt_addr,
  input  logic [63:0] wt_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        res_last,
  output logic [63:0] res_data,
  output logic        over_limit,
  input  logic        slot_start,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  // ---------------------------------------------------------------------------
  // Lane count check
  // ---------------------------------------------------------------------------
  // An unsupported LANES value instantiates a module that does not exist, so
  // that every simulator and synthesis tool stops at elaboration.
  if (!(LANES == 2 || LANES == 4 || LANES == 8)) begin : g_lanes_unsupported
    rpe_lanes_must_be_2_4_or_8 u_stop ();
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic ring_reset_n;

  rpe_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  rpe_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  // sequencer
  logic             init_active;
  logic [7:0]       init_index;
  logic             observe_start;
  logic             correct_pending;
  logic             correct_start;
  logic             pass_start;
  logic             pass_stale;
  logic             overrun;
  logic             port_enable;
  logic             weight_busy;
  logic             steering_busy;
  logic             slot_drain;
  logic             grant_window;
  logic             slot_accepted;
  logic [2:0]       config_sample;
  logic             slot_ignored;
  logic             slot_skipped;
  logic             status_init_done;
  logic             status_load_open;
  logic             status_dpd_weights;
  logic             status_running;
  logic             status_stale;

  // registers and ring
  logic [3:0]       step_size;
  logic [4:0]       window;
  logic [15:0]      capture_timeout;
  logic [63:0]      threshold;
  logic             reg_request;
  logic             reg_write;
  logic [15:0]      reg_address;
  logic [31:0]      reg_write_data;
  logic [31:0]      reg_read_data;
  logic             reg_acknowledge;

  // observation
  logic [7:0]       capture_write_enable;
  logic [7:0][7:0]  capture_write_address;
  logic [7:0][63:0] capture_write_data;
  logic [1:0]       capture_busy;
  logic [1:0]       capture_complete;
  logic [1:0][5:0]  capture_chain;
  logic [1:0]       timeout_event;
  logic [7:0]       correlate_read_enable;
  logic [7:0][7:0]  correlate_read_address;
  logic [1:0]       correlate_done;
  logic [1:0][42:0] correlation_re;
  logic [1:0][42:0] correlation_im;
  logic [1:0][41:0] reference_power;
  logic             capture_memory_busy;
  logic             observe_busy;

  // correction
  logic             correct_done;
  logic [1:0]       correct_read_enable;
  logic [1:0][7:0]  correct_read_address;
  logic             gain_read_enable;
  logic [5:0]       gain_read_address;
  logic [1:0]       excite_write_enable;
  logic [5:0]       excite_write_address;
  logic [255:0]     excite_write_data;

  // evaluation
  logic             pass_busy;
  logic [7:0]       steering_enable;
  logic [7:0][7:0]  steering_address;
  logic             excitation_enable;
  logic [5:0]       excitation_address;

  // ports
  logic             weight_accept;
  logic             commit_accept;
  logic             drain_busy;
  logic [1:0]       weight_write_enable;
  logic [7:0]       weight_write_address;
  logic [63:0]      weight_write_data;
  logic             grant;
  logic             dpd_weight_write;

  // SRAM inputs and outputs
  logic [7:0]        capture_sram_enable;
  logic [7:0]        capture_sram_write;
  logic [7:0][7:0]   capture_sram_address;
  logic [7:0][63:0]  capture_sram_write_data;
  logic [7:0][63:0]  capture_sram_read_data;
  logic [1:0]        weight_sram_enable;
  logic [1:0]        weight_sram_write;
  logic [1:0][7:0]   weight_sram_address;
  logic [1:0][63:0]  weight_sram_write_data;
  logic [1:0][63:0]  weight_sram_read_data;
  logic              accumulation_enable;
  logic              accumulation_write;
  logic [7:0]        accumulation_address;
  logic [63:0]       accumulation_write_data;
  logic [63:0]       accumulation_read_data;
  logic              gain_sram_enable;
  logic              gain_sram_write;
  logic [5:0]        gain_sram_address;
  logic [27:0]       gain_sram_write_data;
  logic [27:0]       gain_sram_read_data;
  logic [1:0]        excite_sram_enable;
  logic [1:0]        excite_sram_write;
  logic [1:0][5:0]   excite_sram_address;
  logic [1:0][255:0] excitation_read_data;
  logic [7:0]        steer_sram_enable;
  logic [7:0]        steer_sram_write;
  logic [7:0][7:0]   steer_sram_address;
  logic [127:0]      steer_sram_write_data;
  logic [7:0][127:0] steering_read_data;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  rpe_sequencer u_sequencer (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .slot_start          (slot_start),
    .init_active         (init_active),
    .init_index          (init_index),
    .observe_start       (observe_start),
    .correct_pending     (correct_pending),
    .observe_busy        (observe_busy),
    .capture_memory_busy (capture_memory_busy),
    .correct_start       (correct_start),
    .correct_done        (correct_done),
    .pass_start          (pass_start),
    .pass_stale          (pass_stale),
    .overrun             (overrun),
    .pass_busy           (pass_busy),
    .port_enable         (port_enable),
    .weight_busy         (weight_busy),
    .steering_busy       (steering_busy),
    .slot_drain          (slot_drain),
    .drain_busy          (drain_busy),
    .weight_accept       (weight_accept),
    .commit_accept       (commit_accept),
    .grant_window        (grant_window),
    .grant               (grant),
    .dpd_weight_write    (dpd_weight_write),
    .slot_accepted       (slot_accepted),
    .config_sample       (config_sample),
    .slot_ignored        (slot_ignored),
    .slot_skipped        (slot_skipped),
    .status_init_done    (status_init_done),
    .status_load_open    (status_load_open),
    .status_dpd_weights  (status_dpd_weights),
    .status_running      (status_running),
    .status_stale        (status_stale)
  );

  rpe_regs u_regs (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .reg_acknowledge    (reg_acknowledge),
    .slot_accepted      (slot_accepted),
    .config_sample      (config_sample),
    .slot_ignored       (slot_ignored),
    .slot_skipped       (slot_skipped),
    .timeout_event      (timeout_event),
    .status_over_limit  (over_limit),
    .status_init_done   (status_init_done),
    .status_load_open   (status_load_open),
    .status_dpd_weights (status_dpd_weights),
    .status_grant       (grant),
    .status_running     (status_running),
    .status_stale       (status_stale),
    .step_size          (step_size),
    .window             (window),
    .capture_timeout    (capture_timeout),
    .threshold          (threshold)
  );

  rpe_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .reset_n         (core_reset_n),
    .reg_request     (reg_request),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_acknowledge (reg_acknowledge)
  );

  // ---------------------------------------------------------------------------
  // Ports with shared SRAMs
  // ---------------------------------------------------------------------------
  rpe_table_port u_table_port (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .wt_valid              (wt_valid),
    .wt_ready              (wt_ready),
    .wt_addr               (wt_addr),
    .wt_data               (wt_data),
    .port_enable           (port_enable),
    .weight_busy           (weight_busy),
    .steering_busy         (steering_busy),
    .slot_drain            (slot_drain),
    .drain_busy            (drain_busy),
    .weight_accept         (weight_accept),
    .commit_accept         (commit_accept),
    .init_active           (init_active),
    .init_index            (init_index),
    .weight_write_enable   (weight_write_enable),
    .weight_write_address  (weight_write_address),
    .weight_write_data     (weight_write_data),
    .steer_read_enable     (steering_enable),
    .steer_read_address    (steering_address),
    .steer_sram_enable     (steer_sram_enable),
    .steer_sram_write      (steer_sram_write),
    .steer_sram_address    (steer_sram_address),
    .steer_sram_write_data (steer_sram_write_data)
  );

  rpe_dpd_port u_dpd_port (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .dpd_req                 (dpd_req),
    .dpd_gnt                 (dpd_gnt),
    .dpd_valid               (dpd_valid),
    .dpd_we                  (dpd_we),
    .dpd_addr                (dpd_addr),
    .dpd_wdata               (dpd_wdata),
    .dpd_rvalid              (dpd_rvalid),
    .dpd_rdata               (dpd_rdata),
    .grant_window            (grant_window),
    .grant                   (grant),
    .dpd_weight_write        (dpd_weight_write),
    .capture_write_enable    (capture_write_enable),
    .capture_write_address   (capture_write_address),
    .capture_write_data      (capture_write_data),
    .correlate_read_enable   (correlate_read_enable),
    .correlate_read_address  (correlate_read_address),
    .capture_sram_enable     (capture_sram_enable),
    .capture_sram_write      (capture_sram_write),
    .capture_sram_address    (capture_sram_address),
    .capture_sram_write_data (capture_sram_write_data),
    .capture_sram_read_data  (capture_sram_read_data),
    .weight_write_enable     (weight_write_enable),
    .weight_write_address    (weight_write_address),
    .weight_write_data       (weight_write_data),
    .correct_read_enable     (correct_read_enable),
    .correct_read_address    (correct_read_address),
    .weight_sram_enable      (weight_sram_enable),
    .weight_sram_write       (weight_sram_write),
    .weight_sram_address     (weight_sram_address),
    .weight_sram_write_data  (weight_sram_write_data),
    .weight_sram_read_data   (weight_sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Observation
  // ---------------------------------------------------------------------------
  rpe_capture u_capture (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .orx0_valid            (orx0_valid),
    .orx0_chain            (orx0_chain),
    .orx0_fb               (orx0_fb),
    .orx0_ref              (orx0_ref),
    .orx1_valid            (orx1_valid),
    .orx1_chain            (orx1_chain),
    .orx1_fb               (orx1_fb),
    .orx1_ref              (orx1_ref),
    .observe_start         (observe_start),
    .capture_timeout       (capture_timeout),
    .capture_write_enable  (capture_write_enable),
    .capture_write_address (capture_write_address),
    .capture_write_data    (capture_write_data),
    .capture_busy          (capture_busy),
    .capture_complete      (capture_complete),
    .capture_chain         (capture_chain),
    .timeout_event         (timeout_event)
  );

  rpe_correlator u_correlator (
    .clk                    (clk),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .capture_busy           (capture_busy),
    .capture_complete       (capture_complete),
    .correlate_read_enable  (correlate_read_enable),
    .correlate_read_address (correlate_read_address),
    .capture_sram_read_data (capture_sram_read_data),
    .correlate_done         (correlate_done),
    .correlation_re         (correlation_re),
    .correlation_im         (correlation_im),
    .reference_power        (reference_power),
    .capture_memory_busy    (capture_memory_busy)
  );

  rpe_tracker u_tracker (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .init_active          (init_active),
    .init_index           (init_index),
    .observe_start        (observe_start),
    .step_size            (step_size),
    .correct_busy         (correct_pending),
    .observe_busy         (observe_busy),
    .timeout_event        (timeout_event),
    .capture_chain        (capture_chain),
    .correlate_done       (correlate_done),
    .correlation_re       (correlation_re),
    .correlation_im       (correlation_im),
    .reference_power      (reference_power),
    .gain_read_enable     (gain_read_enable),
    .gain_read_address    (gain_read_address),
    .gain_sram_enable     (gain_sram_enable),
    .gain_sram_write      (gain_sram_write),
    .gain_sram_address    (gain_sram_address),
    .gain_sram_write_data (gain_sram_write_data),
    .gain_sram_read_data  (gain_sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Correction
  // ---------------------------------------------------------------------------
  // verilator lint_off PINCONNECTEMPTY
  rpe_corrector u_corrector (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .scan_en               (scan_en),
    .init_active           (init_active),
    .init_index            (init_index),
    .correct_start         (correct_start),
    .correct_busy          (),
    .correct_done          (correct_done),
    .correct_read_enable   (correct_read_enable),
    .correct_read_address  (correct_read_address),
    .weight_sram_read_data (weight_sram_read_data),
    .gain_read_enable      (gain_read_enable),
    .gain_read_address     (gain_read_address),
    .gain_sram_read_data   (gain_sram_read_data),
    .excite_write_enable   (excite_write_enable),
    .excite_write_address  (excite_write_address),
    .excite_write_data     (excite_write_data)
  );

  // ---------------------------------------------------------------------------
  // Evaluation
  // ---------------------------------------------------------------------------
  // The sequencer follows pass_busy, so pass_done is left open.
  rpe_evaluator u_evaluator (
    .clk                     (clk),
    .reset_n                 (core_reset_n),
    .scan_en                 (scan_en),
    .init_active             (init_active),
    .init_index              (init_index),
    .pass_start              (pass_start),
    .pass_stale              (pass_stale),
    .window                  (window),
    .threshold               (threshold),
    .overrun                 (overrun),
    .pass_busy               (pass_busy),
    .pass_done               (),
    .steering_enable         (steering_enable),
    .steering_address        (steering_address),
    .steering_read_data      (steering_read_data),
    .excitation_enable       (excitation_enable),
    .excitation_address      (excitation_address),
    .excitation_read_data    (excitation_read_data),
    .accumulation_enable     (accumulation_enable),
    .accumulation_write      (accumulation_write),
    .accumulation_address    (accumulation_address),
    .accumulation_write_data (accumulation_write_data),
    .accumulation_read_data  (accumulation_read_data),
    .res_valid               (res_valid),
    .res_ready               (res_ready),
    .res_last                (res_last),
    .res_data                (res_data),
    .over_limit              (over_limit)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Corrector writes and evaluator reads of the excitations never overlap,
  // because the grid pass starts after the correct phase.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      excite_sram_enable[index]  = excite_write_enable[index] | excitation_enable;
      excite_sram_write[index]   = excite_write_enable[index];
      excite_sram_address[index] = excite_write_enable[index] ? excite_write_address : excitation_address;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  // Capture SRAMs
  rpe_sram_256x64 u_capture_sram_0 (
    .clk        (clk),
    .enable     (capture_sram_enable[0]),
    .write      (capture_sram_write[0]),
    .address    (capture_sram_address[0]),
    .write_data (capture_sram_write_data[0]),
    .read_data  (capture_sram_read_data[0])
  );

  rpe_sram_256x64 u_capture_sram_1 (
    .clk        (clk),
    .enable     (capture_sram_enable[1]),
    .write      (capture_sram_write[1]),
    .address    (capture_sram_address[1]),
    .write_data (capture_sram_write_data[1]),
    .read_data  (capture_sram_read_data[1])
  );

  rpe_sram_256x64 u_capture_sram_2 (
    .clk        (clk),
    .enable     (capture_sram_enable[2]),
    .write      (capture_sram_write[2]),
    .address    (capture_sram_address[2]),
    .write_data (capture_sram_write_data[2]),
    .read_data  (capture_sram_read_data[2])
  );

  rpe_sram_256x64 u_capture_sram_3 (
    .clk        (clk),
    .enable     (capture_sram_enable[3]),
    .write      (capture_sram_write[3]),
    .address    (capture_sram_address[3]),
    .write_data (capture_sram_write_data[3]),
    .read_data  (capture_sram_read_data[3])
  );

  rpe_sram_256x64 u_capture_sram_4 (
    .clk        (clk),
    .enable     (capture_sram_enable[4]),
    .write      (capture_sram_write[4]),
    .address    (capture_sram_address[4]),
    .write_data (capture_sram_write_data[4]),
    .read_data  (capture_sram_read_data[4])
  );

  rpe_sram_256x64 u_capture_sram_5 (
    .clk        (clk),
    .enable     (capture_sram_enable[5]),
    .write      (capture_sram_write[5]),
    .address    (capture_sram_address[5]),
    .write_data (capture_sram_write_data[5]),
    .read_data  (capture_sram_read_data[5])
  );

  rpe_sram_256x64 u_capture_sram_6 (
    .clk        (clk),
    .enable     (capture_sram_enable[6]),
    .write      (capture_sram_write[6]),
    .address    (capture_sram_address[6]),
    .write_data (capture_sram_write_data[6]),
    .read_data  (capture_sram_read_data[6])
  );

  rpe_sram_256x64 u_capture_sram_7 (
    .clk        (clk),
    .enable     (capture_sram_enable[7]),
    .write      (capture_sram_write[7]),
    .address    (capture_sram_address[7]),
    .write_data (capture_sram_write_data[7]),
    .read_data  (capture_sram_read_data[7])
  );

  // Weight SRAMs
  rpe_sram_256x64 u_weight_sram_0 (
    .clk        (clk),
    .enable     (weight_sram_enable[0]),
    .write      (weight_sram_write[0]),
    .address    (weight_sram_address[0]),
    .write_data (weight_sram_write_data[0]),
    .read_data  (weight_sram_read_data[0])
  );

  rpe_sram_256x64 u_weight_sram_1 (
    .clk        (clk),
    .enable     (weight_sram_enable[1]),
    .write      (weight_sram_write[1]),
    .address    (weight_sram_address[1]),
    .write_data (weight_sram_write_data[1]),
    .read_data  (weight_sram_read_data[1])
  );

  // Accumulation SRAM
  rpe_sram_256x64 u_accum_sram (
    .clk        (clk),
    .enable     (accumulation_enable),
    .write      (accumulation_write),
    .address    (accumulation_address),
    .write_data (accumulation_write_data),
    .read_data  (accumulation_read_data)
  );

  // Gain SRAM
  rpe_sram_64x28 u_gain_sram (
    .clk        (clk),
    .enable     (gain_sram_enable),
    .write      (gain_sram_write),
    .address    (gain_sram_address),
    .write_data (gain_sram_write_data),
    .read_data  (gain_sram_read_data)
  );

  // Excitation SRAMs
  rpe_sram_64x256 u_excite_sram_0 (
    .clk        (clk),
    .enable     (excite_sram_enable[0]),
    .write      (excite_sram_write[0]),
    .address    (excite_sram_address[0]),
    .write_data (excite_write_data),
    .read_data  (excitation_read_data[0])
  );

  rpe_sram_64x256 u_excite_sram_1 (
    .clk        (clk),
    .enable     (excite_sram_enable[1]),
    .write      (excite_sram_write[1]),
    .address    (excite_sram_address[1]),
    .write_data (excite_write_data),
    .read_data  (excitation_read_data[1])
  );

  // Steering SRAMs
  rpe_sram_256x128 u_steer_sram_0 (
    .clk        (clk),
    .enable     (steer_sram_enable[0]),
    .write      (steer_sram_write[0]),
    .address    (steer_sram_address[0]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[0])
  );

  rpe_sram_256x128 u_steer_sram_1 (
    .clk        (clk),
    .enable     (steer_sram_enable[1]),
    .write      (steer_sram_write[1]),
    .address    (steer_sram_address[1]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[1])
  );

  rpe_sram_256x128 u_steer_sram_2 (
    .clk        (clk),
    .enable     (steer_sram_enable[2]),
    .write      (steer_sram_write[2]),
    .address    (steer_sram_address[2]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[2])
  );

  rpe_sram_256x128 u_steer_sram_3 (
    .clk        (clk),
    .enable     (steer_sram_enable[3]),
    .write      (steer_sram_write[3]),
    .address    (steer_sram_address[3]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[3])
  );

  rpe_sram_256x128 u_steer_sram_4 (
    .clk        (clk),
    .enable     (steer_sram_enable[4]),
    .write      (steer_sram_write[4]),
    .address    (steer_sram_address[4]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[4])
  );

  rpe_sram_256x128 u_steer_sram_5 (
    .clk        (clk),
    .enable     (steer_sram_enable[5]),
    .write      (steer_sram_write[5]),
    .address    (steer_sram_address[5]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[5])
  );

  rpe_sram_256x128 u_steer_sram_6 (
    .clk        (clk),
    .enable     (steer_sram_enable[6]),
    .write      (steer_sram_write[6]),
    .address    (steer_sram_address[6]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[6])
  );

  rpe_sram_256x128 u_steer_sram_7 (
    .clk        (clk),
    .enable     (steer_sram_enable[7]),
    .write      (steer_sram_write[7]),
    .address    (steer_sram_address[7]),
    .write_data (steer_sram_write_data),
    .read_data  (steering_read_data[7])
  );

endmodule
