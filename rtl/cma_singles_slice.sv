// Singles slice

module cma_singles_slice
  import cma_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset_n,
  input  logic                              scan_enable,
  input  logic [1:0]                        increment_valid,
  input  logic [1:0][INDEX_WIDTH-1:0]       increment_index,
  output logic [1:0]                        increment_space,
  input  logic                              clear_valid,
  input  logic [INDEX_WIDTH-1:0]            clear_address,
  output logic                              return_valid,
  output logic [31:0]                       return_data,
  output logic                              clearing,
  output logic                              slice_idle
);

  localparam int RAM_ADDRESS_WIDTH = 8;

  logic [1:0]                   queue_count;
  logic [INDEX_WIDTH-1:0]       queue_index [2];
  logic [1:0]                   queue_remaining;
  logic                         head_pop;
  logic                         select_valid;
  logic                         transport_clk;
  logic                         transport_valid;
  logic                         transport_clear;
  logic [INDEX_WIDTH-1:0]       transport_address;
  logic                         access_clk;
  logic                         access_valid;
  logic                         access_clear;
  logic [INDEX_WIDTH-1:0]       access_address;
  logic                         modify_load;
  logic                         modify_clk;
  logic                         modify_valid;
  logic                         modify_clear;
  logic [RAM_ADDRESS_WIDTH-1:0] modify_address;
  logic                         forward_newer;
  logic                         forward_older;
  logic [31:0]                  ram_read_data;
  logic [31:0]                  read_word;
  logic [31:0]                  base_word;
  logic [32:0]                  count_sum;
  logic [31:0]                  write_word;
  logic                         newer_clk;
  logic                         newer_valid;
  logic [RAM_ADDRESS_WIDTH-1:0] newer_address;
  logic [31:0]                  newer_word;
  logic                         older_clk;
  logic [31:0]                  older_word;
  logic                         return_load;
  logic                         return_clk;
  logic                         sweeping;
  logic                         sweep_clk;
  logic [RAM_ADDRESS_WIDTH:0]   sweep_count;

  // Report free queue entries from the count alone
  assign increment_space = {queue_count == 2'd0, queue_count == 2'd1};

  // Select a read-clear ahead of the queue head
  assign head_pop = (queue_count != 2'd0) & ~clear_valid & ~clearing;
  assign select_valid = clear_valid | head_pop;

  // Request queue, head in entry 0
  assign queue_remaining = queue_count - {1'b0, head_pop};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      queue_count <= 2'd0;
    else
      queue_count <= queue_remaining + {1'b0, increment_valid[0]} + {1'b0, increment_valid[1]};
  end

  always_ff @(posedge clk) begin
    if (queue_count == 2'd2 && head_pop)
      queue_index[0] <= queue_index[1];
    else if (queue_remaining == 2'd0 && increment_valid[0])
      queue_index[0] <= increment_index[0];
    if (queue_remaining == 2'd0 && increment_valid[1])
      queue_index[1] <= increment_index[1];
    else if (queue_remaining == 2'd1 && increment_valid[0])
      queue_index[1] <= increment_index[0];
  end

  // Transport register beside the macro
  cma_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (select_valid),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      transport_valid <= 1'b0;
    else
      transport_valid <= select_valid;
  end

  always_ff @(posedge transport_clk) begin
    transport_clear <= clear_valid;
    transport_address <= clear_valid ? clear_address : queue_index[0];
  end

  // Macro access cycle
  cma_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      access_valid <= 1'b0;
    else
      access_valid <= transport_valid;
  end

  always_ff @(posedge access_clk) begin
    access_clear <= transport_clear;
    access_address <= transport_address;
  end

  // Read data, operation and forward selects for the modify cycle
  assign modify_load = access_valid | sweeping;

  cma_clock_gate u_modify_gate (
    .clk         (clk),
    .enable      (modify_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (modify_clk)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      modify_valid <= 1'b0;
    else
      modify_valid <= modify_load;
  end

  // The read-data register is the only load on dout1 and is placed at its pins.
  // A sweep write is a read-clear of the sweep address without a read or a return.
  always_ff @(posedge modify_clk) begin
    read_word <= ram_read_data;
    modify_clear <= access_clear | sweeping;
    modify_address <= sweeping ? sweep_count[RAM_ADDRESS_WIDTH-1:0] : {1'b0, access_address};
    forward_newer <= modify_valid & (modify_address == {1'b0, access_address});
    forward_older <= newer_valid & (newer_address == {1'b0, access_address});
  end

  // Take the newest copy of the word
  assign base_word = forward_newer ? newer_word : forward_older ? older_word : read_word;

  // Count one hit, saturating at all ones
  assign count_sum = {1'b0, base_word} + 33'd1;

  always_comb begin
    write_word = count_sum[32] ? base_word : count_sum[31:0];
    if (modify_clear)
      write_word = '0;
  end

  // Macro
  cma_singles_ram u_ram (
    .clk           (clk),
    .read_enable   (transport_valid),
    .read_address  ({1'b0, transport_address}),
    .read_data     (ram_read_data),
    .write_enable  (modify_valid),
    .write_address (modify_address),
    .write_data    (write_word)
  );

  // Keep the last two written words
  // The two previous operations of the slice write after this one reads, or in
  // the same falling edge, and the add must take their words when the address
  // matches.
  cma_clock_gate u_newer_gate (
    .clk         (clk),
    .enable      (modify_valid),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (newer_clk)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      newer_valid <= 1'b0;
    else
      newer_valid <= modify_valid;
  end

  always_ff @(posedge newer_clk) begin
    newer_address <= modify_address;
    newer_word <= write_word;
  end

  cma_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (newer_valid),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk) begin
    older_word <= newer_word;
  end

  // Return the old word of a read-clear
  assign return_load = modify_valid & modify_clear & ~clearing;

  cma_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      return_valid <= 1'b0;
    else
      return_valid <= return_load;
  end

  always_ff @(posedge return_clk) begin
    return_data <= base_word;
  end

  // Zero every word after reset
  // Clearing stays high for one cycle after the last sweep write is loaded, to
  // keep that write from producing a return.
  assign sweeping = ~sweep_count[RAM_ADDRESS_WIDTH];

  cma_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweeping),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge core_reset_n) begin
    if (!core_reset_n)
      sweep_count <= '0;
    else
      sweep_count <= sweep_count + 1'b1;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      clearing <= 1'b1;
    else
      clearing <= sweeping;
  end

  // Idle
  assign slice_idle = ~(queue_count != 2'd0 | transport_valid | access_valid | modify_valid);

endmodule
