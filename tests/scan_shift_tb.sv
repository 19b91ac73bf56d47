`timescale 1ns/1ps

module scan_shift_tb;
  import scan_setup::*;

  localparam real PERIOD_NS = 10.0;
  localparam int COMPARED = 200;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_harness dut (
    .shift_clock (clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // one maximal-length register for each chain, from seeds of its own
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int   cycles;
  bit   sent [CHAINS][];
  logic seen [CHAINS][];

  // smallest shift count after which scan_out repeats scan_in, or -1
  function automatic int measured_length(int chain, output bit inverted);
    for (int lag = 1; lag + COMPARED / 2 <= cycles; lag++) begin
      logic first;
      bit   same;
      first = seen[chain][lag];
      if ($isunknown(first)) continue;
      same = 1'b1;
      for (int time_step = lag; time_step < cycles && same; time_step++) begin
        same = !$isunknown(seen[chain][time_step])
               && ((seen[chain][time_step] ^ sent[chain][time_step - lag]) == (first ^ sent[chain][0]));
      end
      if (same) begin
        inverted = first ^ sent[chain][0];
        return lag;
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;
    int failures;
    int wrong;
    int total;

    longest = 0;
    foreach (LENGTHS[chain]) begin
      longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
    end
    cycles = longest + COMPARED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * (chain + 1);
    end

    // shift: bit t is captured at the next rising edge and, on a chain of L
    // flops, reaches scan_out in sample t + L
    @(negedge clock);
    for (int time_step = 0; time_step < cycles; time_step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][time_step] = scan_out[chain];
        state[chain] = next_pattern(state[chain]);
        sent[chain][time_step] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      @(negedge clock);
    end

    // compare
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit    inverted;
      int    length;
      string polarity;
      length = measured_length(chain, inverted);
      polarity = inverted ? ", inverted" : "";
      total += length > 0 ? length : 0;
      if (length == LENGTHS[chain]) begin
        $display("chain %0d: %0d flops%s", NUMBERS[chain], length, polarity);
      end else if (length < 0) begin
        $display("chain %0d: scan_out never repeats the pattern within %0d shifts, %0d flops expected",
                 NUMBERS[chain], cycles - COMPARED / 2, LENGTHS[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops%s, %0d expected", NUMBERS[chain], length, polarity, LENGTHS[chain]);
        failures++;
      end
    end

    wrong = failures;
    if (failures == 0 && total != SCAN_FLOPS) begin
      $display("%0d scan flops in the netlist, %0d on the chains", SCAN_FLOPS, total);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS scan shift of %s: %0d chains, %0d flops, %0d shifts at %0.1f ns", LEVEL, CHAINS, total, cycles, PERIOD_NS);
    end else begin
      $display("FAIL scan shift of %s: %0d of %0d chains wrong, %0d of %0d flops seen on the chains", LEVEL, wrong, CHAINS, total, SCAN_FLOPS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
