module qm_enqueue
  import qm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            lanes_open,
  input  logic                            enq_room,

  input  logic [LANES-1:0]                enq_valid,
  output logic [LANES-1:0]                enq_ready,
  input  logic [LANES*CELL_W-1:0]         enq_cell,
  input  logic [LANES*QUEUE_W-1:0]        enq_queue,
  input  logic [LANES-1:0]                enq_last,
  input  logic [LANES*COPIES_W-1:0]       enq_copies,

  output logic [LANES-1:0]                batch_valid,
  output logic [LANES-1:0][CELL_W-1:0]    batch_cell,
  output logic [LANES-1:0][QUEUE_W-1:0]   batch_queue,
  output logic [LANES-1:0]                batch_last,
  output logic [LANES-1:0][COPIES_W-1:0]  batch_copies,
  output logic [LANES-1:0][2:0]           batch_rank,
  output logic [LANES-1:0]                batch_tail,
  output logic [LANES-1:0][2:0]           batch_prev
);

  logic                           ready_q;

  logic [LANES-1:0]               west_valid;
  logic [LANES-1:0][CELL_W-1:0]   west_cell;
  logic [LANES-1:0][QUEUE_W-1:0]  west_queue;
  logic [LANES-1:0]               west_last;
  logic [LANES-1:0][COPIES_W-1:0] west_copies;

  logic [LANES-1:0]               mid_valid;
  logic [LANES-1:0][CELL_W-1:0]   mid_cell;
  logic [LANES-1:0][QUEUE_W-1:0]  mid_queue;
  logic [LANES-1:0]               mid_last;
  logic [LANES-1:0][COPIES_W-1:0] mid_copies;

  logic [LANES-1:0][2:0]          rank;
  logic [LANES-1:0][2:0]          later;
  logic [LANES-1:0][2:0]          nearest;
  logic [LANES-1:0][2:0]          prev;

  // common ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= lanes_open & enq_room;
    end
  end

  assign enq_ready = {LANES{ready_q}};

  // west lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else begin
      west_valid <= enq_valid & {LANES{ready_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      west_cell[i]   <= enq_cell[i*CELL_W +: CELL_W];
      west_queue[i]  <= enq_queue[i*QUEUE_W +: QUEUE_W];
      west_copies[i] <= enq_copies[i*COPIES_W +: COPIES_W];
    end
    west_last <= enq_last;
  end

  // towards the queue table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= '0;
    end else begin
      mid_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    mid_cell   <= west_cell;
    mid_queue  <= west_queue;
    mid_last   <= west_last;
    mid_copies <= west_copies;
  end

  // lane order within the batch
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank[i]    = '0;
      later[i]   = '0;
      nearest[i] = '0;
      prev[i]    = '0;
      for (int k = 0; k < LANES; k++) begin
        if (mid_valid[k] && mid_queue[k] == mid_queue[i]) begin
          if (k < i) begin
            rank[i]    = rank[i] + 3'd1;
            prev[i]    = nearest[i];
            nearest[i] = 3'(k);
          end
          if (k > i) begin
            later[i] = later[i] + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= '0;
    end else begin
      batch_valid <= mid_valid;
    end
  end

  // a lane is the tail of its list unless two later lanes name its queue
  always_ff @(posedge clk) begin
    batch_cell   <= mid_cell;
    batch_queue  <= mid_queue;
    batch_last   <= mid_last;
    batch_copies <= mid_copies;
    batch_rank   <= rank;
    batch_prev   <= prev;
    for (int i = 0; i < LANES; i++) begin
      batch_tail[i] <= later[i] < 3'd2;
    end
  end

endmodule
