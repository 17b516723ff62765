// Unknown outputs after reset

`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;
  localparam int CLEAR_CYCLES = 4000;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        reg_req = 1'b0;
  logic [15:0] reg_addr = 16'd0;
  wire         tag_ready;
  wire         rdo_valid;
  wire  [31:0] rdo_data;
  wire         rdo_last;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;
  logic        checking = 1'b0;
  string       label = "xprop";
  int          passed = 0;
  int          failed = 0;

  cma dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .tag_valid (1'b0),
    .tag_ready (tag_ready),
    .tag_data  (48'd0),
    .rdo_valid (rdo_valid),
    .rdo_ready (1'b1),
    .rdo_data  (rdo_data),
    .rdo_last  (rdo_last),
    .reg_req   (reg_req),
    .reg_we    (1'b0),
    .reg_addr  (reg_addr),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // Run clk at 80 MHz and reg_clk at 25 MHz, out of phase
  always #6.25 clk = ~clk;
  initial begin
    #3.0;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // Note the first unknown value of each control output, and of each data output while its valid is high
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"tag_ready", "rdo_valid", "rdo_last", "reg_ack", "scan_out",
                                         "rdo_data while rdo_valid", "reg_rdata while reg_ack"};
  realtime first_unknown [OUTPUTS];
  string   unknown_value [OUTPUTS];
  int      samples = 0;
  int      valid_samples [2] = '{0, 0};

  // Read one output as the samples see it, and whether it is unknown
  function automatic bit unknown_now(int index, output string value);
    case (index)
      0: begin value = $sformatf("%b", tag_ready); return $isunknown(tag_ready); end
      1: begin value = $sformatf("%b", rdo_valid); return $isunknown(rdo_valid); end
      2: begin value = $sformatf("%b", rdo_last); return $isunknown(rdo_last); end
      3: begin value = $sformatf("%b", reg_ack); return $isunknown(reg_ack); end
      4: begin value = $sformatf("%b", scan_out); return $isunknown(scan_out); end
      5: begin value = $sformatf("%h", rdo_data); return rdo_valid !== 1'b0 && $isunknown(rdo_data); end
      default: begin value = $sformatf("%h", reg_rdata); return reg_ack !== 1'b0 && $isunknown(reg_rdata); end
    endcase
  endfunction

  function automatic void note(int index, bit unknown, string value);
    if (unknown && first_unknown[index] < 0) begin
      first_unknown[index] = $realtime;
      unknown_value[index] = value;
    end
  endfunction

  task automatic sample();
    string value;
    samples++;
    for (int index = 0; index < OUTPUTS; index++) note(index, unknown_now(index, value), value);
    if (rdo_valid !== 1'b0) valid_samples[0]++;
    if (reg_ack !== 1'b0) valid_samples[1]++;
  endtask

  always @(posedge clk or negedge clk or posedge reg_clk or negedge reg_clk)
    if (checking) sample();

  always @(tag_ready or rdo_valid or rdo_last or reg_ack or scan_out or rdo_data or reg_rdata)
    if (checking) #0 sample();

  // Read a register through the four-phase handshake
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    @(posedge reg_clk);
    reg_addr <= address;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    value = reg_rdata;
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    logic [31:0] identifier;
    realtime     released;
    int          cycles;
    string       value;

    void'($value$plusargs("label=%s", label));
    $timeformat(-9, 1, " ns", 0);
    foreach (first_unknown[index]) first_unknown[index] = -1.0;

    // Start from X with both resets high, then assert both with the clocks running
    $display("%s: no initialization, resets high for 4 reg_clk cycles", label);
    repeat (4) @(posedge reg_clk);
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("%s: both resets asserted at %0t", label, $realtime);
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // Release apart from any edge, register side first
    #7.0;
    reg_rst_n = 1'b1;
    #5.0;
    rst_n = 1'b1;
    released = $realtime;
    checking = 1'b1;
    sample();
    $display("%s: resets released at %0t, checking from here", label, $realtime);

    // Read the identifier, then idle until the bins are cleared and a while after
    read_register(ID_ADDRESS, identifier);
    $display("%s: ID read as %h at %0t", label, identifier, $realtime);
    for (cycles = 0; cycles < CLEAR_CYCLES && tag_ready !== 1'b1; cycles++) @(posedge clk);
    $display("%s: tag_ready %b after %0d more clk cycles", label, tag_ready, cycles);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("%s: %0d samples up to %0t, at the end tag_ready %b, rdo_valid %b, rdo_last %b, reg_ack %b, scan_out %b",
             label, samples, $realtime, tag_ready, rdo_valid, rdo_last, reg_ack, scan_out);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (index >= 5 && valid_samples[index - 5] == 0) begin
        $display("INFO %s %s: never valid after release", label, NAMES[index]);
      end else if (first_unknown[index] < 0) begin
        passed++;
        $display("PASS %s %s: known in every sample from release", label, NAMES[index]);
      end else begin
        failed++;
        $display("FAIL %s %s: %s at %0t, %0.3f ns after release, %s at the end", label, NAMES[index],
                 unknown_value[index], first_unknown[index], first_unknown[index] - released,
                 unknown_now(index, value) ? {"still ", value} : {"known as ", value});
      end
    end
    $display("%s: %0d passed, %0d failed", label, passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100us;
    $display("FAIL %s: no end after 100 us, the register read may hang", label);
    $display("%s: 0 passed, 1 failed", label);
    $finish;
  end

endmodule
