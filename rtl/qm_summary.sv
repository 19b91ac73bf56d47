module qm_summary
  import qm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              set_valid,
  input  logic [WORD_W-1:0] set_word,
  input  logic              set_value,
  input  logic              claim_valid,
  input  logic [WORD_W-1:0] claim_word,

  output logic              found_valid,
  output logic [WORD_W-1:0] found_word
);

  localparam int GROUPS = STATE_WORDS / 8;

  function automatic logic [2:0] first_in_group(input logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_one(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] lowest;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < GROUPS; i++) begin
      lowest[i] = bits[i] && !seen;
      seen = seen || bits[i];
    end
    return lowest;
  endfunction

  logic [STATE_WORDS-1:0] has_free;
  logic [WORD_W-1:0]      next_word;

  // one bit per state word, set when the word holds a free cell
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_free  <= '1;
      next_word <= '0;
    end else begin
      for (int w = 0; w < STATE_WORDS; w++) begin
        if (claim_valid && claim_word == WORD_W'(w)) begin
          has_free[w] <= 1'b0;
        end else if (set_valid && set_word == WORD_W'(w)) begin
          has_free[w] <= set_value;
        end
      end
      if (claim_valid) begin
        next_word <= claim_word + 1'b1;
      end
    end
  end

  // first stage: per group of eight words
  logic [GROUPS-1:0] group_any;
  logic [2:0]        group_first [GROUPS];
  logic [7:0]        start_bits;
  logic [GROUPS-1:0] group_any_q;
  logic [2:0]        group_first_q [GROUPS];
  logic              start_any_q;
  logic [2:0]        start_first_q;
  logic [3:0]        start_group_q;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |has_free[g*8 +: 8];
      group_first[g] = first_in_group(has_free[g*8 +: 8]);
    end
    start_bits = has_free[next_word[WORD_W-1:3]*8 +: 8] & (8'hFF << next_word[2:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q   <= '0;
      start_any_q   <= 1'b0;
      start_first_q <= '0;
      start_group_q <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_first_q[g] <= '0;
      end
    end else begin
      group_any_q   <= group_any;
      start_any_q   <= |start_bits;
      start_first_q <= first_in_group(start_bits);
      start_group_q <= next_word[WORD_W-1:3];
      group_first_q <= group_first;
    end
  end

  // second stage: next fit across groups, wrapping to the lowest group
  logic [GROUPS-1:0] above_start;
  logic [GROUPS-1:0] pick_above;
  logic [GROUPS-1:0] pick_any;
  logic [GROUPS-1:0] pick;
  logic [3:0]        pick_group;
  logic [2:0]        pick_first;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      above_start[g] = 4'(g) > start_group_q;
    end
    pick_above = lowest_one(group_any_q & above_start);
    pick_any = lowest_one(group_any_q);
    pick = (|pick_above) ? pick_above : pick_any;
    pick_group = '0;
    pick_first = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group = pick_group | ({4{pick[g]}} & 4'(g));
      pick_first = pick_first | ({3{pick[g]}} & group_first_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      found_word  <= '0;
    end else begin
      found_valid <= start_any_q || (|group_any_q);
      if (start_any_q) begin
        found_word <= {start_group_q, start_first_q};
      end else begin
        found_word <= {pick_group, pick_first};
      end
    end
  end

endmodule
