// Register block

module cma_register_block
  import cma_pkg::*;
(
  input  logic                  clk,
  input  logic                  reg_clk,
  input  logic                  core_reset_n,
  input  logic                  reg_reset_n,
  input  logic                  scan_enable,

  input  logic                  reg_req,
  input  logic                  reg_we,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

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

  logic        request_level;
  logic        held_we;
  logic [15:2] held_addr;
  logic [13:0] held_wdata;
  logic        acknowledge_level;
  logic [31:0] read_data;

  // Port registers and request on reg_clk
  cma_register_port u_port (
    .reg_clk           (reg_clk),
    .reg_reset_n       (reg_reset_n),
    .scan_enable       (scan_enable),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  // Registers on clk
  cma_register_file u_file (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .reg_reset_n       (reg_reset_n),
    .scan_enable       (scan_enable),
    .request_level     (request_level),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .hold              (hold),
    .readout_start     (readout_start),
    .active_row0       (active_row0),
    .active_col0       (active_col0),
    .active_window     (active_window),
    .region_change     (region_change),
    .frame_swap        (frame_swap),
    .excess_count      (excess_count),
    .readout_busy      (readout_busy),
    .held              (held),
    .pipeline_idle     (pipeline_idle),
    .clearing          (clearing)
  );

endmodule
