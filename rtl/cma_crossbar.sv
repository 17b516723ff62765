// Bank crossbar and update queues

module cma_crossbar
  import cma_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     core_reset_n,
  input  logic                                     scan_enable,

  input  logic [LANES-1:0]                         lane_valid,
  input  logic [LANES-1:0][$clog2(BANKS)-1:0]      lane_bank,
  input  logic [LANES-1:0][BANK_ADDRESS_WIDTH-1:0] lane_address,
  input  logic [LANES-1:0]                         lane_half,
  input  logic [LANES-1:0]                         lane_negative,
  output logic [LANES-1:0]                         lane_taken,

  output logic [BANKS-1:0]                         head_valid,
  output logic [BANKS-1:0][BANK_ADDRESS_WIDTH-1:0] head_address,
  output logic [BANKS-1:0]                         head_half,
  output logic [BANKS-1:0]                         head_negative,
  input  logic [BANKS-1:0]                         head_pop,
  output logic                                     crossbar_idle
);

  localparam int DEPTH = 8;
  localparam int WRITES = 4;
  localparam int LANE_WIDTH = $clog2(LANES);
  localparam int WRITE_WIDTH = $clog2(WRITES);

  typedef struct packed {
    logic [BANK_ADDRESS_WIDTH-1:0] address;
    logic                          half;
    logic                          negative;
  } update_t;

  update_t [LANES-1:0]                  lane_update;
  logic [LANES-1:0][LANE_WIDTH-1:0]     lane_rank;
  logic [BANKS-1:0][WRITES-1:0]         room;

  // Pack the lane updates
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_update[lane].address = lane_address[lane];
      lane_update[lane].half = lane_half[lane];
      lane_update[lane].negative = lane_negative[lane];
    end
  end

  // Rank each lane among the earlier lanes to its bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (lane_valid[other] && lane_bank[other] == lane_bank[lane]) begin
          lane_rank[lane] = lane_rank[lane] + 1'b1;
        end
      end
    end
  end

  // Take the first four lanes of each bank that fit in its queue
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = lane_valid[lane]
                         && lane_rank[lane] < LANE_WIDTH'(WRITES)
                         && room[lane_bank[lane]][lane_rank[lane][WRITE_WIDTH-1:0]];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [LANES-1:0]        request;
    update_t [WRITES-1:0]    write_update;
    logic [WRITES-1:0]       write_valid;
    logic [DEPTH-1:0]        occupied;
    logic [DEPTH-1:0]        first_free;
    update_t [DEPTH-1:0]     entry;
    update_t [DEPTH-1:0]     placed;
    logic [DEPTH-1:0]        placed_valid;
    logic [DEPTH-1:0]        occupied_next;
    logic [DEPTH-1:0]        entry_load;
    logic [DEPTH-1:0]        entry_clk;

    // Count free entries without this cycle's pop, so the pop stays off the take path
    for (genvar write = 0; write < WRITES; write++) begin : g_room
      assign room[bank][write] = !occupied[DEPTH-1-write];
    end

    // Route the n-th lane of this bank to write port n
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[lane] = lane_valid[lane] && lane_bank[lane] == $clog2(BANKS)'(bank);
      end
      write_update = '0;
      write_valid = '0;
      for (int write = 0; write < WRITES; write++) begin
        for (int lane = write; lane < LANES; lane++) begin
          logic select;
          select = request[lane] && lane_rank[lane] == LANE_WIDTH'(write);
          write_update[write] = write_update[write] | ({$bits(update_t){select}} & lane_update[lane]);
          write_valid[write] = write_valid[write] || select;
        end
        write_valid[write] = write_valid[write] && room[bank][write];
      end
    end

    // Place write port n at the n-th free entry
    always_comb begin
      first_free[0] = !occupied[0];
      for (int position = 1; position < DEPTH; position++) begin
        first_free[position] = occupied[position-1] && !occupied[position];
      end
      placed = '0;
      placed_valid = '0;
      for (int position = 0; position < DEPTH; position++) begin
        for (int write = 0; write < WRITES; write++) begin
          if (write <= position) begin
            placed[position] = placed[position] | ({$bits(update_t){first_free[position-write]}} & write_update[write]);
            placed_valid[position] = placed_valid[position] || (first_free[position-write] && write_valid[write]);
          end
        end
      end
    end

    // Shift toward the head on a pop, which selects last because it arrives late from the slice
    always_comb begin
      for (int position = 0; position < DEPTH - 1; position++) begin
        if (head_pop[bank]) begin
          occupied_next[position] = occupied[position+1] || placed_valid[position+1];
          entry_load[position] = occupied_next[position];
        end else begin
          occupied_next[position] = occupied[position] || placed_valid[position];
          entry_load[position] = placed_valid[position];
        end
      end
      occupied_next[DEPTH-1] = !head_pop[bank] && (occupied[DEPTH-1] || placed_valid[DEPTH-1]);
      entry_load[DEPTH-1] = !head_pop[bank] && placed_valid[DEPTH-1];
    end

    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        occupied <= '0;
      end else begin
        occupied <= occupied_next;
      end
    end

    for (genvar position = 0; position < DEPTH; position++) begin : g_entry
      update_t stored;

      cma_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[position]),
        .reset_n     (core_reset_n),
        .scan_enable (scan_enable),
        .gated_clk   (entry_clk[position])
      );

      if (position < DEPTH - 1) begin : g_shift
        always_ff @(posedge entry_clk[position]) begin
          if (!head_pop[bank]) begin
            stored <= placed[position];
          end else if (occupied[position+1]) begin
            stored <= entry[position+1];
          end else begin
            stored <= placed[position+1];
          end
        end
      end else begin : g_last
        always_ff @(posedge entry_clk[position]) begin
          stored <= placed[position];
        end
      end

      assign entry[position] = stored;
    end

    assign head_valid[bank] = occupied[0];
    assign head_address[bank] = entry[0].address;
    assign head_half[bank] = entry[0].half;
    assign head_negative[bank] = entry[0].negative;
  end

  assign crossbar_idle = head_valid == '0;

endmodule
