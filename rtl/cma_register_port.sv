// Register port on reg_clk

module cma_register_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        scan_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  // Only the word address and the written fields are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_we,
  output logic [15:2] held_addr,
  output logic [13:0] held_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  logic request_pin;
  logic write_pin;
  logic [15:2] address_pin;
  logic [13:0] data_pin;
  logic request_allowed;
  logic acknowledge_seen;
  logic idle;
  logic held_load;
  logic held_clk;
  logic read_load;
  logic read_clk;

  // Sample the pins and the reset level
  // These flops have no asynchronous reset, so every enable below changes
  // only at a reg_clk edge, even when reg_reset_n is asserted mid-access.
  // The access is taken from the same sample as the request, because the
  // master may change the pins as soon as reg_rst_n is asserted.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge reg_clk) begin
    request_pin <= reg_req;
    write_pin <= reg_we;
    address_pin <= reg_addr[15:2];
    data_pin <= reg_wdata[13:0];
    request_allowed <= reg_reset_n;
  end
  /* verilator lint_on SYNCASYNCNET */

  // Synchronize the acknowledge
  cma_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  assign idle = !request_level && !acknowledge_seen;

  // Raise, drop and clear the request
  // The reset clears the level at a reg_clk edge, never asynchronously, so
  // the clk side cannot catch a runt pulse.
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_level <= 1'b0;
    end else if (idle) begin
      request_level <= request_pin && request_allowed;
    end else if (acknowledge_seen && !request_pin) begin
      request_level <= 1'b0;
    end
  end

  // Hold the access from its start until the next one
  // The enable reads the reset only through request_allowed, so the held
  // registers load cleanly even at the edge where reg_reset_n falls.
  assign held_load = idle && request_pin && request_allowed;

  // The held registers keep their value through reg_rst_n, so this gate never
  // opens for a reset.
  cma_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (held_load),
    .reset_n     (1'b1),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we <= write_pin;
    held_addr <= address_pin;
    held_wdata <= data_pin;
  end

  // Acknowledge the current request
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledge_seen && request_level;
    end
  end

  // Capture read data as the acknowledge rises
  assign read_load = acknowledge_seen && request_level && !reg_ack && !held_we;

  cma_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (read_load),
    .reset_n     (1'b1),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
