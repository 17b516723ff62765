// Saturation of the frame count

`timescale 1ns / 1ps

module frames_saturation_tb;

  import cma_pkg::*;

  localparam logic [15:2] ADDRESS_ID = 14'h0000;
  localparam logic [15:2] ADDRESS_FRAMES = 14'h0006;
  localparam logic [31:0] ID_VALUE = 32'h434D_4102;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;
  localparam int ACCESS_CYCLES = 20;

  logic                  clk = 1'b0;
  logic                  core_reset_n = 1'b1;
  logic                  reg_reset_n = 1'b1;
  logic                  request_level = 1'b0;
  logic                  held_we = 1'b0;
  logic [15:2]           held_addr = '0;
  logic [13:0]           held_wdata = '0;
  logic                  acknowledge_level;
  logic [31:0]           read_data;
  logic                  frame_marker = 1'b0;
  logic                  hold;
  logic                  readout_start;
  logic [5:0]            active_row0;
  logic [5:0]            active_col0;
  logic [TIME_WIDTH-1:0] active_window;
  logic                  region_change;
  int                    passed = 0;
  int                    failed = 0;

  cma_register_file dut (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .reg_reset_n       (reg_reset_n),
    .scan_enable       (1'b0),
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
    .frame_swap        (1'b0),
    .frame_marker      (frame_marker),
    .excess_count      (2'd0),
    .readout_busy      (1'b0),
    .held              (1'b0),
    .pipeline_idle     (1'b1),
    .clearing          (1'b0)
  );

  // Run clk at 80 MHz
  always #6.25 clk = ~clk;

  function automatic void report(bit good, string what);
    if (good) begin
      passed++;
      $display("PASS %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Carry out one access through the level handshake, driven on falling edges
  task automatic access(input bit write, input logic [15:2] address, output logic [31:0] value);
    int cycles;
    @(negedge clk);
    held_we = write;
    held_addr = address;
    held_wdata = 14'($urandom);
    request_level = 1'b1;
    cycles = 0;
    while (acknowledge_level !== 1'b1 && cycles < ACCESS_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (acknowledge_level !== 1'b1)
      report(0, $sformatf("no acknowledge for the %s of 0x%02h", write ? "write" : "read", {address, 2'b00}));
    value = read_data;
    request_level = 1'b0;
    cycles = 0;
    while (acknowledge_level !== 1'b0 && cycles < ACCESS_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic expect_frames(logic [31:0] expected, string what);
    logic [31:0] value;
    access(0, ADDRESS_FRAMES, value);
    report(value === expected, $sformatf("%s: FRAMES reads 0x%08h, expected 0x%08h", what, value, expected));
  endtask

  // Pulse the frame input once a cycle, or with idle cycles between pulses
  task automatic pulse_markers(int count, int gap);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      frame_marker = 1'b1;
      if (gap > 0 || n == count - 1) begin
        @(negedge clk);
        frame_marker = 1'b0;
        repeat (gap) @(negedge clk);
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // Load the counter directly, with no marker in flight
  task automatic deposit(logic [31:0] value);
    repeat (4) @(negedge clk);
    dut.frames = value;
    $display("deposited 0x%08h into the counter", value);
  endtask

  initial begin : main
    logic [31:0] value;

    // Reset both domains
    $display("frames saturation: resetting the register file");
    repeat (2) @(negedge clk);
    core_reset_n = 1'b0;
    reg_reset_n = 1'b0;
    repeat (4) @(negedge clk);
    reg_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (4) @(negedge clk);

    // Check the read path and the count from reset
    access(0, ADDRESS_ID, value);
    report(value === ID_VALUE, $sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    expect_frames(32'd0, "after reset");
    pulse_markers(3, 2);
    expect_frames(32'd3, "after 3 markers");

    // Count up to the limit from just below it
    deposit(COUNT_MAX - 32'd6);
    expect_frames(COUNT_MAX - 32'd6, "after the deposit");
    pulse_markers(3, 1);
    expect_frames(COUNT_MAX - 32'd3, "after 3 more markers");
    pulse_markers(3, 0);
    expect_frames(COUNT_MAX, "after 3 more markers, back to back");

    // Stay at the limit
    pulse_markers(5, 0);
    expect_frames(COUNT_MAX, "after 5 markers at the limit, back to back");
    pulse_markers(2, 3);
    expect_frames(COUNT_MAX, "after 2 more markers at the limit");

    // Clear from the limit and count again
    access(1, ADDRESS_FRAMES, value);
    expect_frames(32'd0, "after a write");
    pulse_markers(2, 0);
    expect_frames(32'd2, "after 2 markers from the clear");

    // Reach the limit with one marker in a run of them
    deposit(COUNT_MAX - 32'd1);
    pulse_markers(4, 0);
    expect_frames(COUNT_MAX, "after 4 markers from one below the limit");

    $display("frames saturation: %0d passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin : timeout
    #100us;
    $display("FAIL timeout: the bench did not finish within 100 us");
    $display("frames saturation: %0d passed, %0d failed", passed, failed + 1);
    $display("FAIL");
    $finish;
  end

endmodule
