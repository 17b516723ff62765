// Tag ingest and hit tables

module cma_ingest
  import cma_pkg::*;
#(
  parameter  int HITS_PER_FRAME = 16,
  localparam int COUNT_WIDTH = $clog2(HITS_PER_FRAME + 1)
) (
  input  logic                                        clk,
  input  logic                                        core_reset_n,
  input  logic                                        scan_enable,

  input  logic                                        tag_valid,
  input  logic [47:0]                                 tag_data,
  output logic                                        tag_ready,

  input  logic [5:0]                                  active_row0,
  input  logic [5:0]                                  active_col0,
  input  logic                                        region_change,
  input  logic                                        hold,
  input  logic                                        clearing,
  output logic                                        frame_swap,
  output logic                                        held,

  output logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] current_index,
  output logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  current_time,
  output logic [COUNT_WIDTH-1:0]                      current_count,
  output logic [HITS_PER_FRAME-1:0][INDEX_WIDTH-1:0] previous_index,
  output logic [HITS_PER_FRAME-1:0][TIME_WIDTH-1:0]  previous_time,
  output logic [COUNT_WIDTH-1:0]                      previous_count,
  input  logic                                        generator_drained,

  output logic [1:0]                                  increment_valid,
  output logic [1:0][INDEX_WIDTH-1:0]                 increment_index,
  input  logic [1:0]                                  increment_space,
  output logic [1:0]                                  excess_count,
  output logic                                        ingest_idle
);

  localparam int LANE_WIDTH = 24;

  // Skid buffer
  logic [1:0][47:0] slot;
  logic [1:0] slot_clk;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] occupancy;
  logic [1:0] occupancy_next;
  logic accept;
  logic pop;
  logic lane0_done;

  // Lanes of the head beat
  logic [1:0][LANE_WIDTH-1:0] lane;
  logic [5:0] region_row0;
  logic [5:0] region_col0;
  logic [1:0][6:0] row_offset;
  logic [1:0][6:0] col_offset;
  logic [1:0] marker;
  logic [1:0] in_region;
  logic [1:0][INDEX_WIDTH-1:0] index;
  logic [1:0][TIME_WIDTH-1:0] arrival;

  // Lane decisions
  logic settling;
  logic active;
  logic first0;
  logic first1;
  logic [1:0] outstanding;
  logic space_one;
  logic space_two;
  logic full;
  logic almost_full;
  logic swap0;
  logic take0;
  logic store0;
  logic drop0;
  logic swap1;
  logic reach1;
  logic full1;
  logic space1;
  logic take1;
  logic store1;
  logic drop1;

  // Table writes
  logic [HITS_PER_FRAME-1:0] slot_decode;
  logic [HITS_PER_FRAME-1:0] slot_decode_below;
  logic [HITS_PER_FRAME-1:0] entry_write;
  logic [HITS_PER_FRAME-1:0] entry_from_lane0;
  logic [HITS_PER_FRAME-1:0] entry_clk;
  logic previous_clk;
  logic increment_clk;

  // Accept beats into the free slot
  // tag_data goes straight into the slot registers, and the slot enables
  // depend only on tag_valid and registers, to leave the input delay room.
  assign accept = tag_valid && tag_ready;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [47:0] beat;

    cma_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == s[0]),
      .reset_n     (core_reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      beat <= tag_data;
    end

    assign slot[s] = beat;
  end

  // Copy the region in effect
  // The copy lags the register block by one cycle, so no lane is taken in
  // the cycle after a swap.
  always_ff @(posedge clk) begin
    region_row0 <= active_row0;
    region_col0 <= active_col0;
  end

  // Classify both lanes of the head beat
  assign lane = slot[read_pointer];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      row_offset[l] = {1'b0, lane[l][21:16]} - {1'b0, region_row0};
      col_offset[l] = {1'b0, lane[l][15:10]} - {1'b0, region_col0};
      marker[l] = lane[l][22];
      in_region[l] = lane[l][23] && !lane[l][22] && row_offset[l][6:3] == 4'd0 && col_offset[l][6:4] == 3'd0;
      index[l] = {row_offset[l][2:0], col_offset[l][3:0]};
      arrival[l] = lane[l][TIME_WIDTH-1:0];
    end
  end

  // Free singles entries not yet claimed by the increment register
  assign outstanding = {1'b0, increment_valid[0]} + {1'b0, increment_valid[1]};
  assign space_one = increment_space > outstanding;
  assign space_two = increment_space == 2'd2 && outstanding == 2'd0;

  assign full = current_count == COUNT_WIDTH'(HITS_PER_FRAME);
  assign almost_full = current_count >= COUNT_WIDTH'(HITS_PER_FRAME - 1);

  // Take lane 0, or swap at a marker there
  assign active = occupancy != 2'd0 && !held && !settling;
  assign first0 = active && !lane0_done;
  assign swap0 = first0 && marker[0] && generator_drained;
  assign take0 = first0 && !marker[0] && (!in_region[0] || full || space_one);
  assign store0 = take0 && in_region[0] && !full;
  assign drop0 = take0 && in_region[0] && full;

  // Take lane 1, or swap at a marker there
  // A marker in lane 1 swaps only once lane 0 has left in an earlier cycle,
  // so that the generator has seen every hit stored before it.
  assign first1 = active && lane0_done;
  assign swap1 = first1 && marker[1] && generator_drained;
  assign reach1 = first1 || take0;
  assign full1 = store0 ? almost_full : full;
  assign space1 = store0 ? space_two : space_one;
  assign take1 = reach1 && !marker[1] && (!in_region[1] || full1 || space1);
  assign store1 = take1 && in_region[1] && !full1;
  assign drop1 = take1 && in_region[1] && full1;

  assign frame_swap = swap0 || swap1;
  assign pop = take1 || swap1;
  assign occupancy_next = occupancy + {1'b0, accept} - {1'b0, pop};

  // Update the buffer, link and frame state
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tag_ready <= 1'b0;
      occupancy <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      lane0_done <= 1'b0;
      settling <= 1'b0;
      held <= 1'b0;
      current_count <= '0;
      previous_count <= '0;
      increment_valid <= '0;
      excess_count <= '0;
    end else begin
      tag_ready <= !clearing && occupancy_next != 2'd2;
      occupancy <= occupancy_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      lane0_done <= !pop && (lane0_done || take0 || swap0);
      settling <= frame_swap;
      held <= hold && (held || frame_swap);
      if (frame_swap) begin
        current_count <= '0;
        previous_count <= region_change ? '0 : current_count;
      end else begin
        current_count <= current_count + COUNT_WIDTH'(store0) + COUNT_WIDTH'(store1);
      end
      increment_valid <= {store0 && store1, store0 || store1};
      excess_count <= {1'b0, drop0} + {1'b0, drop1};
    end
  end

  // Select the entries written this cycle
  always_comb begin
    for (int i = 0; i < HITS_PER_FRAME; i++) begin
      slot_decode[i] = current_count == COUNT_WIDTH'(i);
    end
  end

  assign slot_decode_below = {slot_decode[HITS_PER_FRAME-2:0], 1'b0};
  assign entry_from_lane0 = {HITS_PER_FRAME{store0}} & slot_decode;
  assign entry_write = entry_from_lane0 | ({HITS_PER_FRAME{store1}} & (store0 ? slot_decode_below : slot_decode));

  // Write the current table
  for (genvar i = 0; i < HITS_PER_FRAME; i++) begin : g_entry
    logic [INDEX_WIDTH-1:0] entry_index;
    logic [TIME_WIDTH-1:0] entry_time;

    cma_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .reset_n     (core_reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_index <= entry_from_lane0[i] ? index[0] : index[1];
      entry_time <= entry_from_lane0[i] ? arrival[0] : arrival[1];
    end

    assign current_index[i] = entry_index;
    assign current_time[i] = entry_time;
  end

  // Move the current table to the previous one at a swap
  cma_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (frame_swap),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_index <= current_index;
    previous_time <= current_time;
  end

  // Send singles increments, earlier hit in slot 0
  cma_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (store0 || store1),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment_index[0] <= store0 ? index[0] : index[1];
    increment_index[1] <= index[1];
  end

  // Report no increment in flight
  assign ingest_idle = !increment_valid[0];

endmodule
