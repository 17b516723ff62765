// Readout output FIFO

module cma_output_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_enable,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        rdo_valid,
  output logic [31:0] rdo_data,
  output logic        rdo_last,
  input  logic        rdo_ready,
  output logic        credit_return,
  output logic        last_transferred
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [31:0]            entry_data [DEPTH];
  logic                   entry_last [DEPTH];
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic                   output_load;
  logic                   output_clk;

  // Store returned words
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] stored_data;
    logic        stored_last;

    cma_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(entry)),
      .reset_n     (core_reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= write_data;
      stored_last <= write_last;
    end

    assign entry_data[entry] = stored_data;
    assign entry_last[entry] = stored_last;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      write_pointer <= '0;
    else if (write_valid)
      write_pointer <= write_pointer + 1'b1;
  end

  // Move the oldest word to the output register
  assign output_load = (write_pointer != read_pointer) & (~rdo_valid | rdo_ready);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      read_pointer <= '0;
    else if (output_load)
      read_pointer <= read_pointer + 1'b1;
  end

  cma_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdo_data <= entry_data[read_pointer[POINTER_WIDTH-1:0]];
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rdo_valid <= 1'b0;
      rdo_last <= 1'b0;
    end
    else if (output_load) begin
      rdo_valid <= 1'b1;
      rdo_last <= entry_last[read_pointer[POINTER_WIDTH-1:0]];
    end
    else if (rdo_ready) begin
      rdo_valid <= 1'b0;
    end
  end

  // Return a credit for every word that leaves the storage
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      credit_return <= 1'b0;
      last_transferred <= 1'b0;
    end
    else begin
      credit_return <= output_load;
      last_transferred <= rdo_valid & rdo_ready & rdo_last;
    end
  end

endmodule
