// Pair generator

module cma_pair_generator
  import cma_pkg::*;
#(
  parameter  int HITS_PER_FRAME = 16,
  localparam int COUNT_WIDTH = $clog2(HITS_PER_FRAME + 1)
) (
  input  logic                                        clk,
  input  logic                                        core_reset_n,
  input  logic                                        scan_enable,

  input  logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] current_index,
  input  logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  current_time,
  input  logic [COUNT_WIDTH-1:0]                      current_count,
  input  logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] previous_index,
  input  logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  previous_time,
  input  logic [COUNT_WIDTH-1:0]                      previous_count,
  input  logic                                        frame_swap,
  input  logic [TIME_WIDTH-1:0]                       active_window,
  output logic                                        generator_drained,
  output logic                                        generator_idle,

  output logic [LANES-1:0]                            lane_valid,
  output logic [LANES-1:0][$clog2(BANKS)-1:0]         lane_bank,
  output logic [LANES-1:0][BANK_ADDRESS_WIDTH-1:0]    lane_address,
  output logic [LANES-1:0]                            lane_half,
  output logic [LANES-1:0]                            lane_negative,
  input  logic [LANES-1:0]                            lane_taken
);

  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int BIN_WIDTH = BANK_ADDRESS_WIDTH + BANK_WIDTH + 1;
  localparam int INDICES = 2 ** INDEX_WIDTH;
  localparam int CHUNKS = (HITS_PER_FRAME + LANES - 1) / LANES;
  localparam int CHUNK_WIDTH = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam int POSITION_WIDTH = CHUNK_WIDTH + LANE_WIDTH + 1;

  typedef logic [INDICES-1:0][BIN_WIDTH-1:0] row_table_t;

  // Each entry holds i * (253 - i) / 2 - 1, so the bin of a pair i < j is ROW_BASE[i] + j modulo 2^13
  function automatic row_table_t build_row_table();
    row_table_t table_value;
    for (int row = 0; row < INDICES; row++) begin
      table_value[row] = BIN_WIDTH'(row * (2 * INDICES - 3 - row) / 2 - 1);
    end
    return table_value;
  endfunction

  localparam row_table_t ROW_BASE = build_row_table();

  // Scan state
  logic [COUNT_WIDTH-1:0]                      hit_pointer;
  logic                                        scan_previous;
  logic [CHUNK_WIDTH-1:0]                      chunk;

  logic [COUNT_WIDTH-1:0]                      scan_limit;
  logic [POSITION_WIDTH-1:0]                   chunk_start;
  logic [POSITION_WIDTH-1:0]                   chunk_end;
  logic                                        hit_pending;
  logic                                        chunk_present;
  logic                                        chunk_last;
  logic                                        scan_step;
  logic                                        scan_emit;
  logic                                        scan_load;
  logic                                        scan_clk;

  // Chunk stage
  logic                                        r0_valid;
  logic                                        r0_ready;
  logic                                        r0_load;
  logic                                        r0_clk;
  logic [INDEX_WIDTH-1:0]                      r0_hit_index;
  logic [TIME_WIDTH-1:0]                       r0_earliest;
  logic [TIME_WIDTH-1:0]                       r0_latest;
  logic                                        r0_negative;
  logic [LANES-1:0][INDEX_WIDTH-1:0]           r0_partner_index;
  logic [LANES-1:0][TIME_WIDTH-1:0]            r0_partner_time;
  logic [LANES-1:0]                            r0_present;
  logic [INDEX_WIDTH-1:0]                      hit_index;
  logic [TIME_WIDTH-1:0]                       hit_time;
  logic [TIME_WIDTH:0]                         window_start;
  logic [TIME_WIDTH:0]                         window_end;
  logic [LANES-1:0][INDEX_WIDTH-1:0]           chunk_index;
  logic [LANES-1:0][TIME_WIDTH-1:0]            chunk_time;
  logic [LANES-1:0]                            chunk_present_lanes;

  // Test stage
  logic                                        r1_valid;
  logic                                        r1_ready;
  logic                                        r1_load;
  logic                                        r1_clk;
  logic [LANES-1:0]                            r1_lane_valid;
  logic [LANES-1:0][BIN_WIDTH-1:0]             r1_row_base;
  logic [LANES-1:0][INDEX_WIDTH-1:0]           r1_high_index;
  logic                                        r1_negative;
  logic [LANES-1:0]                            pair_valid;
  logic [LANES-1:0][BIN_WIDTH-1:0]             pair_row_base;
  logic [LANES-1:0][INDEX_WIDTH-1:0]           pair_high_index;
  logic [BIN_WIDTH-1:0]                        hit_row_base;

  // Output group
  logic                                        group_advance;
  logic                                        group_load;
  logic                                        group_clk;
  logic                                        group_negative;
  logic [LANES-1:0][BIN_WIDTH-1:0]             group_bin;

  // Compare the chunk with the entries to scan
  assign scan_limit = scan_previous ? previous_count : hit_pointer;
  assign chunk_start = POSITION_WIDTH'({chunk, LANE_WIDTH'(0)});
  assign chunk_end = chunk_start + POSITION_WIDTH'(LANES);
  assign hit_pending = hit_pointer < current_count;
  assign chunk_present = chunk_start < POSITION_WIDTH'(scan_limit);
  assign chunk_last = chunk_end >= POSITION_WIDTH'(scan_limit);

  // Step past a chunk with no entry without waiting for the chunk stage
  assign scan_emit = hit_pending && chunk_present && r0_ready;
  assign scan_step = scan_emit || (hit_pending && !chunk_present);
  assign scan_load = scan_step || frame_swap;

  cma_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (scan_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (scan_clk)
  );

  // Advance chunk, table and hit, starting each frame on the previous table of hit 0
  always_ff @(posedge scan_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hit_pointer <= '0;
      scan_previous <= 1'b1;
      chunk <= '0;
    end else if (frame_swap) begin
      hit_pointer <= '0;
      scan_previous <= 1'b1;
      chunk <= '0;
    end else if (chunk_present && !chunk_last) begin
      chunk <= chunk + 1'b1;
    end else if (!scan_previous && previous_count != '0) begin
      scan_previous <= 1'b1;
      chunk <= '0;
    end else begin
      hit_pointer <= hit_pointer + 1'b1;
      scan_previous <= 1'b0;
      chunk <= '0;
    end
  end

  // Gather the partners of the chunk
  always_comb begin
    chunk_index = '0;
    chunk_time = '0;
    for (int entry = 0; entry < HITS_PER_FRAME; entry++) begin
      if (chunk == CHUNK_WIDTH'(entry / LANES)) begin
        chunk_index[entry % LANES] = scan_previous ? previous_index[entry] : current_index[entry];
        chunk_time[entry % LANES] = scan_previous ? previous_time[entry] : current_time[entry];
      end
    end
  end

  // Pick the hit being paired
  always_comb begin
    hit_index = '0;
    hit_time = '0;
    for (int entry = 0; entry < HITS_PER_FRAME; entry++) begin
      if (hit_pointer == COUNT_WIDTH'(entry)) begin
        hit_index = current_index[entry];
        hit_time = current_time[entry];
      end
    end
  end

  // Bound the partner times, clamped to the time range
  assign window_start = {1'b0, hit_time} - {1'b0, active_window};
  assign window_end = {1'b0, hit_time} + {1'b0, active_window};

  // Mark the entries below the limit
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chunk_present_lanes[lane] = chunk_start + POSITION_WIDTH'(lane) < POSITION_WIDTH'(scan_limit);
    end
  end

  // Load the chunk stage
  assign r0_ready = !r0_valid || r1_ready;
  assign r0_load = scan_emit;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      r0_valid <= 1'b0;
    end else if (r0_ready) begin
      r0_valid <= scan_emit;
    end
  end

  cma_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (r0_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_hit_index <= hit_index;
    r0_earliest <= window_start[TIME_WIDTH] ? '0 : window_start[TIME_WIDTH-1:0];
    r0_latest <= window_end[TIME_WIDTH] ? '1 : window_end[TIME_WIDTH-1:0];
    r0_negative <= scan_previous;
    r0_partner_index <= chunk_index;
    r0_partner_time <= chunk_time;
    r0_present <= chunk_present_lanes;
  end

  // Test window and diagonal, order the pair, look up its row
  assign hit_row_base = ROW_BASE[r0_hit_index];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic hit_low;
      logic in_window;
      hit_low = r0_hit_index < r0_partner_index[lane];
      in_window = r0_partner_time[lane] >= r0_earliest && r0_partner_time[lane] <= r0_latest;
      pair_valid[lane] = r0_present[lane] && in_window && r0_hit_index != r0_partner_index[lane];
      pair_row_base[lane] = hit_low ? hit_row_base : ROW_BASE[r0_partner_index[lane]];
      pair_high_index[lane] = hit_low ? r0_partner_index[lane] : r0_hit_index;
    end
  end

  // Drop a group with no pair at the test stage
  assign r1_ready = !r1_valid || group_advance;
  assign r1_load = r0_valid && r1_ready;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      r1_valid <= 1'b0;
    end else if (r1_ready) begin
      r1_valid <= r0_valid && pair_valid != '0;
    end
  end

  cma_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (r1_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_lane_valid <= pair_valid;
    r1_row_base <= pair_row_base;
    r1_high_index <= pair_high_index;
    r1_negative <= r0_negative;
  end

  // Add the row base and the high index
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      group_bin[lane] = r1_row_base[lane] + BIN_WIDTH'(r1_high_index[lane]);
    end
  end

  // Advance the group once every valid lane is taken
  assign group_advance = (lane_valid & ~lane_taken) == '0;
  assign group_load = group_advance && r1_valid;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      lane_valid <= '0;
    end else if (group_advance) begin
      lane_valid <= r1_valid ? r1_lane_valid : '0;
    end else begin
      lane_valid <= lane_valid & ~lane_taken;
    end
  end

  cma_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_negative <= r1_negative;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_half[lane] <= group_bin[lane][0];
      lane_bank[lane] <= group_bin[lane][BANK_WIDTH:1];
      lane_address[lane] <= group_bin[lane][BIN_WIDTH-1:BANK_WIDTH+1];
    end
  end

  assign lane_negative = {LANES{group_negative}};

  // Report drained once every stored hit is scanned, because the chunk stage keeps its own window bounds
  assign generator_drained = !hit_pending;
  assign generator_idle = !hit_pending && !r0_valid && !r1_valid && lane_valid == '0;

endmodule
