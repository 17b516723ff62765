// Bank memory wrapper

module cma_bank_ram
  import cma_pkg::*;
(
  input  logic                          clk,
  input  logic                          read_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] read_address,
  output logic [31:0]                   read_data,
  input  logic                          write_enable,
  input  logic [BANK_ADDRESS_WIDTH-1:0] write_address,
  input  logic [31:0]                   write_data
);

  logic [31:0] unused_port0_data;

  // Write on port 0 and read on port 1, whole words only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
