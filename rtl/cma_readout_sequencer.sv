// Readout read-clear sequencer

module cma_readout_sequencer
  import cma_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic                          scan_enable,
  input  logic                          readout_start,
  input  logic                          clearing,
  input  logic                          credit_return,
  input  logic                          last_transferred,
  output logic [BANKS:0]                clear_valid,
  output logic [BANK_ADDRESS_WIDTH-1:0] clear_address,
  output logic                          clear_last,
  output logic                          readout_busy
);

  localparam int MATRIX_WORDS = 4064;
  localparam int SINGLES_WORDS = 128;
  localparam int WORD_WIDTH = $clog2(MATRIX_WORDS);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic                    start;
  logic                    issuing;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_available;
  logic                    issue;
  logic                    issue_clk;
  logic                    singles_phase;
  logic [WORD_WIDTH-1:0]   word_count;
  logic                    matrix_end;
  logic                    singles_end;
  logic [BANKS:0]          issue_select;

  // Accept a start only when no readout is pending or running
  assign start = readout_start & ~readout_busy;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      readout_busy <= 1'b0;
    else if (start)
      readout_busy <= 1'b1;
    else if (last_transferred)
      readout_busy <= 1'b0;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      issuing <= 1'b0;
    else if (start)
      issuing <= 1'b1;
    else if (issue && singles_end)
      issuing <= 1'b0;
  end

  // Issue one read-clear per cycle while the output FIFO has room for it
  // A returned credit is used in the cycle it arrives. The loop through the
  // slices and the FIFO then takes eight cycles, as many as there are credits,
  // and words flow at one per cycle.
  assign credit_available = (credit_count != '0) | credit_return;
  assign issue = issuing & ~clearing & credit_available;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      credit_count <= CREDIT_WIDTH'(CREDITS);
    else if (credit_return && !issue)
      credit_count <= credit_count + 1'b1;
    else if (issue && !credit_return)
      credit_count <= credit_count - 1'b1;
  end

  // Walk the matrix words, then the singles words
  assign matrix_end = ~singles_phase & (word_count == WORD_WIDTH'(MATRIX_WORDS - 1));
  assign singles_end = singles_phase & (word_count == WORD_WIDTH'(SINGLES_WORDS - 1));

  cma_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .reset_n     (core_reset_n),
    .scan_enable (scan_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      singles_phase <= 1'b0;
      word_count <= '0;
    end
    else begin
      singles_phase <= matrix_end | (singles_phase & ~singles_end);
      word_count <= (matrix_end | singles_end) ? '0 : word_count + 1'b1;
    end
  end

  // Decode the slice of the word
  always_comb begin
    issue_select = '0;
    if (singles_phase)
      issue_select[BANKS] = 1'b1;
    else
      issue_select[{1'b0, word_count[2:0]}] = 1'b1;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_valid <= '0;
      clear_last <= 1'b0;
    end
    else begin
      clear_valid <= issue ? issue_select : '0;
      clear_last <= issue & singles_end;
    end
  end

  always_ff @(posedge issue_clk) begin
    clear_address <= singles_phase ? BANK_ADDRESS_WIDTH'(word_count[INDEX_WIDTH-1:0]) : word_count[WORD_WIDTH-1:3];
  end

endmodule
