`timescale 1ns/1ps

module reset_x_tb;
  import reset_setup::*;

  // the reset is held for this many periods of the slowest clock, and the
  // outputs are sampled in this many cycles of the first clock after it
  localparam int RESET_PERIODS = 64;
  localparam int CHECKED_CYCLES = 400;

  logic [CLOCKS-1:0]   clocks = '0;
  logic                in_reset = 1'b1;
  logic [CONTROLS-1:0] controls;

  reset_harness dut (
    .clocks   (clocks),
    .in_reset (in_reset),
    .controls (controls)
  );

  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    always #(PERIODS_NS[index] / 2) clocks[index] = ~clocks[index];
  end

  initial begin
    real slowest;
    int  unknown_cycles [CONTROLS];
    int  first_unknown [CONTROLS];
    int  failures;

    slowest = 0.0;
    foreach (PERIODS_NS[index]) begin
      slowest = PERIODS_NS[index] > slowest ? PERIODS_NS[index] : slowest;
    end
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // reset from an unknown start, released between edges of the first clock
    #(RESET_PERIODS * slowest);
    @(negedge clocks[0]);
    in_reset = 1'b0;

    // every control output at each falling edge after the release
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clocks[0]);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle + 1;
          end
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d after reset",
                 NAMES[index], unknown_cycles[index], CHECKED_CYCLES, first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS reset unknowns of %s: %0d control output bits known in all %0d cycles after reset",
               LEVEL, CONTROLS, CHECKED_CYCLES);
    end else begin
      $display("FAIL reset unknowns of %s: %0d of %0d control output bits unknown after reset", LEVEL, failures, CONTROLS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
