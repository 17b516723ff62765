// Coincidence matrix accumulator

module cma
  import cma_pkg::*;
#(
  parameter int HITS_PER_FRAME = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [47:0] tag_data,

  output logic        rdo_valid,
  input  logic        rdo_ready,
  output logic [31:0] rdo_data,
  output logic        rdo_last,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are connected in the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int COUNT_WIDTH = $clog2(HITS_PER_FRAME + 1);

  logic core_reset_n;
  logic reg_reset_n;

  // Register block
  logic                  hold;
  logic                  readout_start;
  logic [5:0]            active_row0;
  logic [5:0]            active_col0;
  logic [TIME_WIDTH-1:0] active_window;
  logic                  region_change;
  logic                  held;
  logic                  readout_busy;
  logic                  pipeline_idle;

  // Ingest
  logic                                        frame_swap;
  logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] current_index;
  logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  current_time;
  logic [COUNT_WIDTH-1:0]                      current_count;
  logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] previous_index;
  logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  previous_time;
  logic [COUNT_WIDTH-1:0]                      previous_count;
  logic [1:0]                                  increment_valid;
  logic [1:0][INDEX_WIDTH-1:0]                 increment_index;
  logic [1:0]                                  increment_space;
  logic [1:0]                                  excess_count;
  logic                                        ingest_idle;

  // Pair generator and crossbar
  logic                                     generator_drained;
  logic                                     generator_idle;
  logic [LANES-1:0]                         lane_valid;
  logic [LANES-1:0][$clog2(BANKS)-1:0]      lane_bank;
  logic [LANES-1:0][BANK_ADDRESS_WIDTH-1:0] lane_address;
  logic [LANES-1:0]                         lane_half;
  logic [LANES-1:0]                         lane_negative;
  logic [LANES-1:0]                         lane_taken;
  logic [BANKS-1:0]                         head_valid;
  logic [BANKS-1:0][BANK_ADDRESS_WIDTH-1:0] head_address;
  logic [BANKS-1:0]                         head_half;
  logic [BANKS-1:0]                         head_negative;
  logic [BANKS-1:0]                         head_pop;
  logic                                     crossbar_idle;

  // Slices and readout, index BANKS is the singles slice
  logic [BANKS:0]                          clear_valid;
  logic [BANK_ADDRESS_WIDTH-1:0]           clear_address;
  logic [BANKS:0]                          return_valid;
  logic [BANKS:0][31:0]                    return_data;
  logic [BANKS:0]                          slice_clearing;
  logic [BANKS:0]                          slice_idle;
  logic                                    clearing;

  // Reset synchronizers
  cma_reset_sync u_reset_core (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  cma_reset_sync u_reset_reg (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (reg_reset_n)
  );

  cma_register_block u_registers (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .core_reset_n  (core_reset_n),
    .reg_reset_n   (reg_reset_n),
    .scan_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .hold          (hold),
    .readout_start (readout_start),
    .active_row0   (active_row0),
    .active_col0   (active_col0),
    .active_window (active_window),
    .region_change (region_change),
    .frame_swap    (frame_swap),
    .excess_count  (excess_count),
    .readout_busy  (readout_busy),
    .held          (held),
    .pipeline_idle (pipeline_idle),
    .clearing      (clearing)
  );

  cma_ingest #(
    .HITS_PER_FRAME (HITS_PER_FRAME)
  ) u_ingest (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_enable       (scan_en),
    .tag_valid         (tag_valid),
    .tag_data          (tag_data),
    .tag_ready         (tag_ready),
    .active_row0       (active_row0),
    .active_col0       (active_col0),
    .region_change     (region_change),
    .hold              (hold),
    .clearing          (clearing),
    .frame_swap        (frame_swap),
    .held              (held),
    .current_index     (current_index),
    .current_time      (current_time),
    .current_count     (current_count),
    .previous_index    (previous_index),
    .previous_time     (previous_time),
    .previous_count    (previous_count),
    .generator_drained (generator_drained),
    .increment_valid   (increment_valid),
    .increment_index   (increment_index),
    .increment_space   (increment_space),
    .excess_count      (excess_count),
    .ingest_idle       (ingest_idle)
  );

  cma_pair_generator #(
    .HITS_PER_FRAME (HITS_PER_FRAME)
  ) u_pairgen (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_enable       (scan_en),
    .current_index     (current_index),
    .current_time      (current_time),
    .current_count     (current_count),
    .previous_index    (previous_index),
    .previous_time     (previous_time),
    .previous_count    (previous_count),
    .frame_swap        (frame_swap),
    .active_window     (active_window),
    .generator_drained (generator_drained),
    .generator_idle    (generator_idle),
    .lane_valid        (lane_valid),
    .lane_bank         (lane_bank),
    .lane_address      (lane_address),
    .lane_half         (lane_half),
    .lane_negative     (lane_negative),
    .lane_taken        (lane_taken)
  );

  cma_crossbar u_crossbar (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_enable   (scan_en),
    .lane_valid    (lane_valid),
    .lane_bank     (lane_bank),
    .lane_address  (lane_address),
    .lane_half     (lane_half),
    .lane_negative (lane_negative),
    .lane_taken    (lane_taken),
    .head_valid    (head_valid),
    .head_address  (head_address),
    .head_half     (head_half),
    .head_negative (head_negative),
    .head_pop      (head_pop),
    .crossbar_idle (crossbar_idle)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    cma_bank_slice u_slice (
      .clk           (clk),
      .core_reset_n  (core_reset_n),
      .scan_enable   (scan_en),
      .head_valid    (head_valid[b]),
      .head_address  (head_address[b]),
      .head_half     (head_half[b]),
      .head_negative (head_negative[b]),
      .head_pop      (head_pop[b]),
      .clear_valid   (clear_valid[b]),
      .clear_address (clear_address),
      .return_valid  (return_valid[b]),
      .return_data   (return_data[b]),
      .clearing      (slice_clearing[b]),
      .slice_idle    (slice_idle[b])
    );
  end

  cma_singles_slice u_singles (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .scan_enable     (scan_en),
    .increment_valid (increment_valid),
    .increment_index (increment_index),
    .increment_space (increment_space),
    .clear_valid     (clear_valid[BANKS]),
    .clear_address   (clear_address[INDEX_WIDTH-1:0]),
    .return_valid    (return_valid[BANKS]),
    .return_data     (return_data[BANKS]),
    .clearing        (slice_clearing[BANKS]),
    .slice_idle      (slice_idle[BANKS])
  );

  cma_readout u_readout (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_enable   (scan_en),
    .readout_start (readout_start),
    .clearing      (clearing),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .rdo_valid     (rdo_valid),
    .rdo_data      (rdo_data),
    .rdo_last      (rdo_last),
    .rdo_ready     (rdo_ready),
    .readout_busy  (readout_busy)
  );

  // Combine the slice flags
  assign clearing = |slice_clearing;
  assign pipeline_idle = ingest_idle && generator_idle && crossbar_idle && &slice_idle;

  assign scan_out = '0;

endmodule
