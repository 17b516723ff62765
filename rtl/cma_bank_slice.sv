// Bank slice

module cma_bank_slice
  import cma_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic                          scan_enable,
  input  logic                          head_valid,
  input  logic [BANK_ADDRESS_WIDTH-1:0] head_address,
  input  logic                          head_half,
  input  logic                          head_negative,
  output logic                          head_pop,
  input  logic                          clear_valid,
  input  logic [BANK_ADDRESS_WIDTH-1:0] clear_address,
  output logic                          return_valid,
  output logic [31:0]                   return_data,
  output logic                          clearing,
  output logic                          slice_idle
);

  logic                          select_valid;
  logic                          transport_clk;
  logic                          transport_valid;
  logic                          transport_clear;
  logic [BANK_ADDRESS_WIDTH-1:0] transport_address;
  logic                          transport_half;
  logic                          transport_negative;
  logic                          access_clk;
  logic                          access_valid;
  logic                          access_clear;
  logic [BANK_ADDRESS_WIDTH-1:0] access_address;
  logic                          access_half;
  logic                          access_negative;
  logic                          modify_load;
  logic                          modify_clk;
  logic                          modify_valid;
  logic                          modify_clear;
  logic [BANK_ADDRESS_WIDTH-1:0] modify_address;
  logic                          modify_half;
  logic                          modify_negative;
  logic                          forward_newer;
  logic                          forward_older;
  logic [31:0]                   ram_read_data;
  logic [31:0]                   read_word;
  logic [31:0]                   base_word;
  logic [15:0]                   low_next;
  logic [15:0]                   high_next;
  logic [31:0]                   write_word;
  logic                          newer_clk;
  logic                          newer_valid;
  logic [BANK_ADDRESS_WIDTH-1:0] newer_address;
  logic [31:0]                   newer_word;
  logic                          older_clk;
  logic [31:0]                   older_word;
  logic                          return_load;
  logic                          return_clk;
  logic                          sweeping;
  logic                          sweep_clk;
  logic [BANK_ADDRESS_WIDTH:0]   sweep_count;

  // Select a read-clear ahead of the queue head
  assign head_pop = head_valid & ~clear_valid & ~clearing;
  assign select_valid = clear_valid | head_pop;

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
    transport_address <= clear_valid ? clear_address : head_address;
    transport_half <= head_half;
    transport_negative <= head_negative;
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
    access_half <= transport_half;
    access_negative <= transport_negative;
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
    modify_address <= sweeping ? sweep_count[BANK_ADDRESS_WIDTH-1:0] : access_address;
    modify_half <= access_half;
    modify_negative <= access_negative;
    forward_newer <= modify_valid & (modify_address == access_address);
    forward_older <= newer_valid & (newer_address == access_address);
  end

  // Take the newest copy of the word
  assign base_word = forward_newer ? newer_word : forward_older ? older_word : read_word;

  // Step both counters of the word with signed saturation
  // Both halves are stepped and the half is chosen afterwards, to keep the
  // half select off the path through the adders.
  cma_counter_step u_low_step (
    .value    (base_word[15:0]),
    .negative (modify_negative),
    .next     (low_next)
  );

  cma_counter_step u_high_step (
    .value    (base_word[31:16]),
    .negative (modify_negative),
    .next     (high_next)
  );

  always_comb begin
    if (modify_clear)
      write_word = '0;
    else if (modify_half)
      write_word = {high_next, base_word[15:0]};
    else
      write_word = {base_word[31:16], low_next};
  end

  // Macro
  cma_bank_ram u_ram (
    .clk           (clk),
    .read_enable   (transport_valid),
    .read_address  (transport_address),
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
  assign sweeping = ~sweep_count[BANK_ADDRESS_WIDTH];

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
  assign slice_idle = ~(transport_valid | access_valid | modify_valid);

endmodule
