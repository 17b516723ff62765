// Counter step of the 100 MHz grade against the released step

`timescale 1ns / 1ps

// Every 16-bit counter value with both weights: the grade's parallel-prefix step must give the
// released step's result, saturation at 0x7FFF and 0x8000 included. The released step is compiled
// under the name cma_counter_step_released.
module step_tb;

  logic [15:0] value;
  logic        negative;
  logic [15:0] grade_next;
  logic [15:0] released_next;
  int          checked = 0;
  int          failed = 0;

  cma_counter_step dut (
    .value    (value),
    .negative (negative),
    .next     (grade_next)
  );

  cma_counter_step_released reference (
    .value    (value),
    .negative (negative),
    .next     (released_next)
  );

  initial begin
    for (int weight = 0; weight < 2; weight++) begin
      for (int word = 0; word < 65536; word++) begin
        value = word[15:0];
        negative = weight[0];
        #1;
        checked++;
        if (grade_next !== released_next) begin
          failed++;
          if (failed <= 10)
            $display("FAIL value 0x%04h, weight %s: step gives 0x%04h, released step 0x%04h", value,
                     negative ? "-1" : "+2", grade_next, released_next);
        end
      end
    end
    $display("- %0d cases checked, %0d failed", checked, failed);
    if (checked != 131072)
      $display("FAIL expected 131072 cases");
    else if (failed == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
