// Register file on clk

module cma_register_file
  import cma_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  reg_reset_n,
  input  logic                  scan_enable,

  input  logic                  request_level,
  input  logic                  held_we,
  input  logic [15:2]           held_addr,
  input  logic [13:0]           held_wdata,
  output logic                  acknowledge_level,
  output logic [31:0]           read_data,

  output logic                  hold,
  output logic                  readout_start,
  output logic [5:0]            active_row0,
  output logic [5:0]            active_col0,
  output logic [TIME_WIDTH-1:0] active_window,
  output logic                  region_change,
  input  logic                  frame_swap,
  input  logic [1:0]            excess_count,

  input  logic                  readout_busy,
  input  logic                  held,
  input  logic                  pipeline_idle,
  input  logic                  clearing
);

  localparam logic [31:0] IDENTIFIER = 32'h434D_4101;
  localparam logic [15:2] ADDRESS_ID = 14'h0000;
  localparam logic [15:2] ADDRESS_CTRL = 14'h0001;
  localparam logic [15:2] ADDRESS_STATUS = 14'h0002;
  localparam logic [15:2] ADDRESS_REGION = 14'h0003;
  localparam logic [15:2] ADDRESS_WINDOW = 14'h0004;
  localparam logic [15:2] ADDRESS_EXCESS = 14'h0005;
  localparam logic [TIME_WIDTH-1:0] WINDOW_RESET = '1;

  logic request_seen;
  logic register_running;
  logic core_running;
  logic done;
  logic access;
  logic write;
  logic write_ctrl;
  logic write_region;
  logic write_window;
  logic write_excess;
  logic read_clk;
  logic [31:0] read_value;

  logic [11:0] staged_region;
  logic [11:0] staged_region_next;
  logic [11:0] active_region_next;
  logic [TIME_WIDTH-1:0] staged_window;
  logic region_clk;
  logic window_clk;
  logic active_clk;

  logic [1:0] excess_pending;
  logic [31:0] excess;
  logic [32:0] excess_sum;
  logic excess_load;
  logic excess_clk;
  logic [3:0] status;

  // Synchronize the request and the register-side reset
  // The reset is taken after its own synchronizer, so that even a short
  // reg_rst_n pulse clears the clk side for at least a reg_clk cycle.
  cma_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  cma_sync u_register_reset_sync (
    .clk      (clk),
    .data_in  (reg_reset_n),
    .data_out (register_running)
  );

  // Sample the core reset
  // The handshake state has no asynchronous reset, and it reads the core
  // reset through this flop so that an assertion of rst_n cannot leave done
  // and acknowledge_level disagreeing.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    core_running <= core_reset_n;
  end
  /* verilator lint_on SYNCASYNCNET */

  // Carry out a seen request once
  assign access = request_seen && !done && core_running;

  // Track and acknowledge the request
  // This state is cleared through the synchronized register reset only. A
  // request seen while the register side is in reset is carried out without
  // an acknowledge, or dropped when the core is in reset as well.
  always_ff @(posedge clk) begin
    done <= request_seen && (done || core_running || !register_running);
    acknowledge_level <= request_seen && register_running && (acknowledge_level || access);
  end

  // Decode the access
  assign write = access && held_we;
  assign write_ctrl = write && held_addr == ADDRESS_CTRL;
  assign write_region = write && held_addr == ADDRESS_REGION;
  assign write_window = write && held_addr == ADDRESS_WINDOW;
  assign write_excess = write && held_addr == ADDRESS_EXCESS;

  // Control register and start pulse
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hold <= 1'b0;
      readout_start <= 1'b0;
    end else begin
      if (write_ctrl) begin
        hold <= held_wdata[0];
      end
      readout_start <= write_ctrl && held_wdata[1];
    end
  end

  // Staged region and window
  cma_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (write_region),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      staged_region <= '0;
    end else begin
      staged_region <= {held_wdata[13:8], held_wdata[5:0]};
    end
  end

  cma_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (write_window),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      staged_window <= WINDOW_RESET;
    end else begin
      staged_window <= held_wdata[TIME_WIDTH-1:0];
    end
  end

  // Take the staged values into effect at a frame swap
  cma_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (frame_swap),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      active_row0 <= '0;
      active_col0 <= '0;
      active_window <= WINDOW_RESET;
    end else begin
      active_row0 <= staged_region[11:6];
      active_col0 <= staged_region[5:0];
      active_window <= staged_window;
    end
  end

  // Compare the region values of the next cycle
  // The flag is registered from next-state values so that it matches the
  // staged and active registers in every cycle, including a write right
  // before a swap.
  assign staged_region_next = write_region ? {held_wdata[13:8], held_wdata[5:0]} : staged_region;
  assign active_region_next = frame_swap ? staged_region : {active_row0, active_col0};

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      region_change <= 1'b0;
    end else begin
      region_change <= staged_region_next != active_region_next;
    end
  end

  // Register the dropped-hit count and the status inputs
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      excess_pending <= '0;
      status <= '0;
    end else begin
      excess_pending <= excess_count;
      status <= {clearing, pipeline_idle, held, readout_busy};
    end
  end

  // Count dropped hits with saturation
  // A write clears the count, and drops that arrive in the same cycle are
  // counted after the clear.
  assign excess_sum = {1'b0, excess} + {31'b0, excess_pending};
  assign excess_load = write_excess || excess_pending != 2'd0;

  cma_clock_gate u_excess_gate (
    .clk         (clk),
    .enable      (excess_load),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (excess_clk)
  );

  always_ff @(posedge excess_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      excess <= '0;
    end else if (write_excess) begin
      excess <= {30'b0, excess_pending};
    end else if (excess_sum[32]) begin
      excess <= '1;
    end else begin
      excess <= excess_sum[31:0];
    end
  end

  // Select the read value
  always_comb begin
    case (held_addr)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {31'b0, hold};
      ADDRESS_STATUS: read_value = {28'b0, status};
      ADDRESS_REGION: read_value = {18'b0, staged_region[11:6], 2'b0, staged_region[5:0]};
      ADDRESS_WINDOW: read_value = {{(32 - TIME_WIDTH){1'b0}}, staged_window};
      ADDRESS_EXCESS: read_value = excess;
      default: read_value = '0;
    endcase
  end

  // Hold the read value for the register side
  // The core reset leaves this gate shut, so the word stays stable for the
  // register side when rst_n falls between the read and its acknowledge.
  cma_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access && !held_we),
    .reset_n     (1'b1),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
