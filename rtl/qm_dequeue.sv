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
    end else begin
      mid_valid     <= claim_valid;
      mid_hit       <= claim_hit;
      mid_cell      <= claim_cell;
      mid_last      <= claim_last;
      deq_rsp_valid <= mid_valid;
      deq_rsp_empty <= mid_valid & ~mid_hit;
    end
  end

  // response data is held inverted, so that the ports take the flops'
  // inverted outputs without an inverter
  logic [LANES-1:0][CELL_W-1:0] response_cell_n;
  logic [LANES-1:0]             response_last_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_cell_n <= '1;
      response_last_n <= '1;
    end else begin
      response_cell_n <= ~mid_cell;
      response_last_n <= ~mid_last;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      deq_rsp_cell[i*CELL_W +: CELL_W] = ~response_cell_n[i];
    end
  end

  assign deq_rsp_last = ~response_last_n;

  // availability hint, taken straight from the queue table's registers and
  // held inverted like the response data
  logic [QUEUES-1:0] avail_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_n <= '1;
    end else begin
      avail_n <= lanes_open ? ~queue_avail : '1;
    end
  end

  assign deq_avail = ~avail_n;

endmodule
