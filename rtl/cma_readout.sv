// Readout

module cma_readout
  import cma_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic                          scan_enable,
  input  logic                          readout_start,
  input  logic                          clearing,
  output logic [BANKS:0]                clear_valid,
  output logic [BANK_ADDRESS_WIDTH-1:0] clear_address,
  input  logic [BANKS:0]                return_valid,
  input  logic [BANKS:0][31:0]          return_data,
  output logic                          rdo_valid,
  output logic [31:0]                   rdo_data,
  output logic                          rdo_last,
  input  logic                          rdo_ready,
  output logic                          readout_busy
);

  // Cycles from clear_valid to return_valid in every slice
  localparam int RETURN_LATENCY = 4;
  localparam int FIFO_DEPTH = 8;

  logic                      clear_last;
  logic                      credit_return;
  logic                      last_transferred;
  logic [RETURN_LATENCY-1:0] last_delay;
  logic [31:0]               return_word;
  logic                      return_any;
  logic                      returned_clk;
  logic                      returned_valid;
  logic [31:0]               returned_data;
  logic                      returned_last;

  // Read-clear sequencer beside the queues
  cma_readout_sequencer #(
    .CREDITS (FIFO_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_enable      (scan_enable),
    .readout_start    (readout_start),
    .clearing         (clearing),
    .credit_return    (credit_return),
    .last_transferred (last_transferred),
    .clear_valid      (clear_valid),
    .clear_address    (clear_address),
    .clear_last       (clear_last),
    .readout_busy     (readout_busy)
  );

  // Follow the last read-clear through the slices
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      last_delay <= '0;
    else
      last_delay <= {last_delay[RETURN_LATENCY-2:0], clear_last};
  end

  // Merge the returns, at most one slice per cycle
  always_comb begin
    return_word = '0;
    for (int slice = 0; slice <= BANKS; slice++)
      return_word = return_word | (return_data[slice] & {32{return_valid[slice]}});
  end

  assign return_any = |return_valid;

  // Register the return path between the macros and the FIFO
  cma_clock_gate u_returned_gate (
    .clk         (clk),
    .enable      (return_any),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (returned_clk)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      returned_valid <= 1'b0;
    else
      returned_valid <= return_any;
  end

  always_ff @(posedge returned_clk) begin
    returned_data <= return_word;
    returned_last <= last_delay[RETURN_LATENCY-1];
  end

  // Output FIFO beside the east pins
  cma_output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .scan_enable      (scan_enable),
    .write_valid      (returned_valid),
    .write_data       (returned_data),
    .write_last       (returned_last),
    .rdo_valid        (rdo_valid),
    .rdo_data         (rdo_data),
    .rdo_last         (rdo_last),
    .rdo_ready        (rdo_ready),
    .credit_return    (credit_return),
    .last_transferred (last_transferred)
  );

endmodule
