module qm_dequeue
  import qm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           lanes_open,

  input  logic [LANES-1:0]               deq_valid,
  output logic [LANES-1:0]               deq_ready,
  input  logic [LANES*QUEUE_W-1:0]       deq_queue,
  output logic [LANES-1:0]               deq_rsp_valid,
  output logic [LANES-1:0]               deq_rsp_empty,
  output logic [LANES*CELL_W-1:0]        deq_rsp_cell,
  output logic [LANES-1:0]               deq_rsp_last,
  output logic [QUEUES-1:0]              deq_avail,

  output logic [LANES-1:0]               request_valid,
  output logic [LANES-1:0][QUEUE_W-1:0]  request_queue,
  input  logic [LANES-1:0]               claim_valid,
  input  logic [LANES-1:0]               claim_hit,
  input  logic [LANES-1:0][CELL_W-1:0]   claim_cell,
  input  logic [LANES-1:0]               claim_last,
  input  logic [QUEUES-1:0]              queue_avail
);

  logic [LANES-1:0]             ready_q;
  logic [LANES-1:0]             mid_valid;
  logic [LANES-1:0]             mid_hit;
  logic [LANES-1:0][CELL_W-1:0] mid_cell;
  logic [LANES-1:0]             mid_last;

  // common ready, one register a lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {LANES{lanes_open}};
    end
  end

  assign deq_ready = ready_q;

  // east lane registers, read by the queue table in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= deq_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      request_queue[i] <= deq_queue[i*QUEUE_W +: QUEUE_W];
    end
  end

  // responses, four cycles after the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid     <= '0;
      mid_hit       <= '0;
      mid_cell      <= '0;
      mid_last      <= '0;
      deq_rsp_valid <= '0;
      deq_rsp_empty <= '0;
      deq_rsp_cell  <= '0;
      deq_rsp_last  <= '0;
    end else begin
      mid_valid     <= claim_valid;
      mid_hit       <= claim_hit;
      mid_cell      <= claim_cell;
      mid_last      <= claim_last;
      deq_rsp_valid <= mid_valid;
      deq_rsp_empty <= mid_valid & ~mid_hit;
      for (int i = 0; i < LANES; i++) begin
        deq_rsp_cell[i*CELL_W +: CELL_W] <= mid_cell[i];
      end
      deq_rsp_last  <= mid_last;
    end
  end

  // availability hint, taken straight from the queue table's registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_avail <= '0;
    end else begin
      deq_avail <= lanes_open ? queue_avail : '0;
    end
  end

endmodule
