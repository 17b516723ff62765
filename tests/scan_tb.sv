// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  // Chain lengths and polarity, written from the netlist
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  wire  [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         tag_ready;
  wire         rdo_valid;
  wire  [31:0] rdo_data;
  wire         rdo_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        start = 1'b0;
  int          finished = 0;
  int          passed = 0;
  int          failed = 0;

  cma dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .tag_valid (1'b0),
    .tag_ready (tag_ready),
    .tag_data  (48'd0),
    .rdo_valid (rdo_valid),
    .rdo_ready (1'b1),
    .rdo_data  (rdo_data),
    .rdo_last  (rdo_last),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run clk at 80 MHz and reg_clk at 25 MHz
  always #6.25 clk = ~clk;
  always #20.0 reg_clk = ~reg_clk;

  // Shift each chain on its own clock
  // The stream fills the chain with alternating bits, then walks a single one through it, so the one
  // leaves after exactly twice the length when every link holds. Bit i of the stream must come out
  // after i + length shifts.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int SHIFTS = 2 * LENGTH + MARGIN;
    wire   shift_clock = chain < 7 ? clk : reg_clk;
    string clock_name = chain < 7 ? "clk" : "reg_clk";
    logic  drive = 1'b0;
    bit    stream [SHIFTS];
    bit    observed [SHIFTS];
    int    mismatches;
    int    first_mismatch;
    int    last_one;

    assign scan_in[chain] = drive;

    function automatic bit pattern(int index);
      if (index < LENGTH) return index % 2 == 0;
      return index == LENGTH;
    endfunction

    initial begin
      for (int index = 0; index < SHIFTS; index++) stream[index] = pattern(index);
      wait (start);
      @(negedge shift_clock);
      drive = stream[0];
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge shift_clock);
        observed[shift] = scan_out[chain] ^ CHAIN_INVERTED[chain];
        if (shift + 1 < SHIFTS) drive = stream[shift + 1];
      end

      // Compare what left the chain with what entered it one length earlier
      mismatches = 0;
      first_mismatch = -1;
      last_one = -1;
      for (int shift = LENGTH - 1; shift < SHIFTS; shift++) begin
        if (observed[shift] !== stream[shift - LENGTH + 1]) begin
          mismatches++;
          if (first_mismatch < 0) first_mismatch = shift + 1;
        end
      end
      for (int shift = 0; shift < SHIFTS; shift++) if (observed[shift]) last_one = shift + 1;

      if (mismatches == 0) begin
        passed++;
        $display("PASS chain %0d: %0d flops on %s, the pattern came out after exactly %0d shifts",
                 chain, LENGTH, clock_name, LENGTH);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops on %s, %0d of %0d bits wrong from shift %0d, last one out at shift %0d, expected at %0d",
                 chain, LENGTH, clock_name, mismatches, SHIFTS - LENGTH + 1, first_mismatch, last_one, 2 * LENGTH);
      end
      finished++;
    end
  end

  // Settle the clock gates in shift mode, then shift every chain at once
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("scan: chain lengths %0d %0d %0d %0d %0d %0d %0d %0d, margin %0d shifts", CHAIN_LENGTH[0],
             CHAIN_LENGTH[1], CHAIN_LENGTH[2], CHAIN_LENGTH[3], CHAIN_LENGTH[4], CHAIN_LENGTH[5], CHAIN_LENGTH[6],
             CHAIN_LENGTH[7], MARGIN);
    repeat (4) @(posedge reg_clk);
    start = 1'b1;
    $display("scan: shifting all chains from %0t", $realtime);
    wait (finished == CHAINS);
    $display("scan: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(200 * 40 * 40);
    $display("FAIL timeout: %0d of %0d chains finished", finished, CHAINS);
    $display("scan: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
