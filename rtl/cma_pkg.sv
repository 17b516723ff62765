// Shared constants of cma

package cma_pkg;

  localparam int BANKS = 8;
  localparam int LANES = 8;
  localparam int INDEX_WIDTH = 7;
  localparam int TIME_WIDTH = 10;
  localparam int BANK_ADDRESS_WIDTH = 9;

endpackage
