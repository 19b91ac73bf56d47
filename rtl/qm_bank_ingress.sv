module qm_bank_ingress
  import qm_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [LANES-1:0]                       lrd_valid,
  input  logic [LANES*LOCAL_W-1:0]               lrd_cell,
  input  logic [LANES*TAG_W-1:0]                 lrd_tag,
  input  logic [LANES-1:0]                       lwr_valid,
  input  logic [LANES*LOCAL_W-1:0]               lwr_cell,
  input  logic [LANES*LINK_W-1:0]                lwr_link,
  input  logic [LANES-1:0]                       upd_valid,
  input  logic [LANES*LOCAL_W-1:0]               upd_cell,
  input  logic [LANES*OP_W-1:0]                  upd_op,

  output logic [SUBBANKS-1:0]                    read_valid,
  output logic [SUBBANKS*READ_ENTRY_W-1:0]       read_entry,
  input  logic [SUBBANKS-1:0]                    read_pop,
  output logic [SUBBANKS-1:0]                    write_valid,
  output logic [SUBBANKS*WRITE_ENTRY_W-1:0]      write_entry,
  input  logic [SUBBANKS-1:0]                    write_pop,
  output logic [SUBBANKS*REQ_DEPTH-1:0]          write_pending,
  output logic [SUBBANKS*REQ_DEPTH*WORD_W-1:0]   write_pending_word,
  output logic                                   update_valid,
  output logic [UPDATE_ENTRY_W-1:0]              update_entry,
  input  logic                                   update_pop
);

  localparam int QUEUES_IN_BANK = 2 * SUBBANKS + 1;
  localparam int PTR_W = (REQ_DEPTH > 1) ? $clog2(REQ_DEPTH) : 1;

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // pin registers
  logic [LANES-1:0]   lrd_valid_q;
  logic [LOCAL_W-1:0] lrd_cell_q [LANES];
  logic [TAG_W-1:0]   lrd_tag_q [LANES];
  logic [LANES-1:0]   lwr_valid_q;
  logic [LOCAL_W-1:0] lwr_cell_q [LANES];
  logic [LINK_W-1:0]  lwr_link_q [LANES];
  logic [LANES-1:0]   upd_valid_q;
  logic [LOCAL_W-1:0] upd_cell_q [LANES];
  logic [OP_W-1:0]    upd_op_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrd_valid_q <= '0;
      lwr_valid_q <= '0;
      upd_valid_q <= '0;
    end else begin
      lrd_valid_q <= lrd_valid;
      lwr_valid_q <= lwr_valid;
      upd_valid_q <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      lrd_cell_q[k] <= lrd_cell[k*LOCAL_W +: LOCAL_W];
      lrd_tag_q[k]  <= lrd_tag[k*TAG_W +: TAG_W];
      lwr_cell_q[k] <= lwr_cell[k*LOCAL_W +: LOCAL_W];
      lwr_link_q[k] <= lwr_link[k*LINK_W +: LINK_W];
      upd_cell_q[k] <= upd_cell[k*LOCAL_W +: LOCAL_W];
      upd_op_q[k]   <= upd_op[k*OP_W +: OP_W];
    end
  end

  // queues 0 to 3 read, 4 to 7 write, 8 update
  for (genvar q = 0; q < QUEUES_IN_BANK; q++) begin : g_queue
    localparam int KIND = (q < SUBBANKS) ? 0 : (q < 2 * SUBBANKS) ? 1 : 2;
    localparam int SUBBANK = q % SUBBANKS;
    localparam int W = (KIND == 0) ? READ_ENTRY_W : (KIND == 1) ? WRITE_ENTRY_W : UPDATE_ENTRY_W;

    logic [LANES-1:0]     hit;
    logic [W-1:0]         slot_entry [LANES];
    logic                 pop;
    logic [PTR_W-1:0]     head;
    logic [PTR_W-1:0]     tail;
    logic [REQ_DEPTH-1:0] occupied;
    logic [REQ_DEPTH-1:0] load;
    logic [REQ_DEPTH-1:0] release_entry;
    logic [LANES-1:0]     routed;
    logic [3:0]           arrivals;
    logic [4:0]           tail_sum;
    logic [3:0]           rank [LANES];
    logic [PTR_W:0]       offset [REQ_DEPTH];
    logic [LANES-1:0]     route [REQ_DEPTH];
    logic [W-1:0]         entry_next [REQ_DEPTH];
    logic [W-1:0]         entry [REQ_DEPTH];
    logic [REQ_DEPTH-1:0] entry_clk;
    logic [PTR_W-1:0]     head_index;
    logic                 head_occupied;
    logic [W-1:0]         head_entry;

    // a head pointer past the last entry reads entry 0 as empty, so that no
    // read leaves the array when REQ_DEPTH is not a power of two
    assign head_index = ({1'b0, head} < (PTR_W + 1)'(REQ_DEPTH)) ? head : '0;
    assign head_occupied = ({1'b0, head} < (PTR_W + 1)'(REQ_DEPTH)) && occupied[head_index];
    assign head_entry = entry[head_index];

    // slot selection
    if (KIND == 0) begin : g_read
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          hit[k] = lrd_valid_q[k] && lrd_cell_q[k][1:0] == 2'(SUBBANK);
          slot_entry[k] = {lrd_cell_q[k][LOCAL_W-1:2], lrd_tag_q[k]};
        end
      end
      assign pop = read_pop[SUBBANK];
      assign read_valid[SUBBANK] = head_occupied;
      assign read_entry[SUBBANK*W +: W] = head_entry;
    end else if (KIND == 1) begin : g_write
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          hit[k] = lwr_valid_q[k] && lwr_cell_q[k][1:0] == 2'(SUBBANK);
          slot_entry[k] = {lwr_cell_q[k][LOCAL_W-1:2], lwr_link_q[k]};
        end
      end
      assign pop = write_pop[SUBBANK];
      assign write_valid[SUBBANK] = head_occupied;
      assign write_entry[SUBBANK*W +: W] = head_entry;
      assign write_pending[SUBBANK*REQ_DEPTH +: REQ_DEPTH] = occupied;
      for (genvar j = 0; j < REQ_DEPTH; j++) begin : g_pending
        assign write_pending_word[(SUBBANK*REQ_DEPTH+j)*WORD_W +: WORD_W] = entry[j][W-1 -: WORD_W];
      end
    end else begin : g_update
      always_comb begin
        for (int k = 0; k < LANES; k++) begin
          hit[k] = upd_valid_q[k];
          slot_entry[k] = {upd_cell_q[k], upd_op_q[k]};
        end
      end
      assign pop = update_pop;
      assign update_valid = head_occupied;
      assign update_entry = head_entry;
    end

    // slot ranks and entry offsets from the tail
    always_comb begin
      arrivals = count_ones(hit);
      tail_sum = 5'(tail) + 5'(arrivals);
      for (int k = 0; k < LANES; k++) begin
        rank[k] = count_ones(hit & LANES'((1 << k) - 1));
      end
      for (int j = 0; j < REQ_DEPTH; j++) begin
        if (PTR_W'(j) >= tail) begin
          offset[j] = (PTR_W+1)'(j) - {1'b0, tail};
        end else begin
          offset[j] = (PTR_W+1)'(j + REQ_DEPTH) - {1'b0, tail};
        end
      end
    end

    // entry loading
    always_comb begin
      for (int j = 0; j < REQ_DEPTH; j++) begin
        entry_next[j] = '0;
        for (int k = 0; k < LANES; k++) begin
          route[j][k] = hit[k] && {1'b0, rank[k]} == 5'(offset[j]);
          entry_next[j] = entry_next[j] | ({W{route[j][k]}} & slot_entry[k]);
        end
        load[j] = |route[j];
        release_entry[j] = pop && head == PTR_W'(j);
      end
      routed = '0;
      for (int j = 0; j < REQ_DEPTH; j++) begin
        routed = routed | route[j];
      end
    end

    for (genvar j = 0; j < REQ_DEPTH; j++) begin : g_entry
      // an arrival opens every free entry, so the enable skips the slot ranking
      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      ((|hit) && !occupied[j]),
        .test_enable (scan_en),
        .clk_gated   (entry_clk[j])
      );

      logic [W-1:0] stored;

      always_ff @(posedge entry_clk[j]) begin
        stored <= entry_next[j];
      end

      assign entry[j] = stored;
    end

    // pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head     <= '0;
        tail     <= '0;
        occupied <= '0;
      end else begin
        occupied <= (occupied & ~release_entry) | load;
        if (pop) begin
          head <= (head == PTR_W'(REQ_DEPTH - 1)) ? '0 : head + 1'b1;
        end
        if (tail_sum >= 5'(REQ_DEPTH)) begin
          tail <= PTR_W'(tail_sum - 5'(REQ_DEPTH));
        end else begin
          tail <= PTR_W'(tail_sum);
        end
      end
    end

    // the slice holds one credit per entry, so every arrival finds a free entry;
    // the check waits for a first reset, because the state is undefined before
    // it, and its flag feeds nothing else, so synthesis removes it
    bit reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (routed == hit && (load & occupied & ~release_entry) == '0);
      end
    end
  end

endmodule
