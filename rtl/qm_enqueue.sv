module qm_enqueue
  import qm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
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
  output logic [LANES-1:0]                batch_parity,
  output logic [LANES-1:0]                batch_pending,
  output logic [LANES-1:0]                stage_valid
);

  logic [LANES-1:0]               ready_q;

  logic [LANES-1:0]               west_valid;
  logic [LANES-1:0][CELL_W-1:0]   west_cell;
  logic [LANES-1:0][QUEUE_W-1:0]  west_queue;
  logic [LANES-1:0]               west_last;
  logic [LANES-1:0][COPIES_W-1:0] west_copies;
  logic [LANES-1:0][2:0]          west_rank;
  logic [1:0]                     west_phases;

  logic [LANES-1:0]               held_valid;
  logic [LANES-1:0][2:0]          held_rank;
  logic [1:0]                     phase;
  logic [1:0]                     last_phase;
  logic                           batch_done;
  logic                           west_move;
  logic                           west_load;
  logic                           ready_next;

  // lane order within a cycle: lanes of one queue are taken two a cycle, one
  // on each list, so that a list gains at most one cell in a table cycle
  always_comb begin
    west_phases = '0;
    for (int i = 0; i < LANES; i++) begin
      west_rank[i] = '0;
      for (int k = 0; k < i; k++) begin
        if (west_valid[k] && west_queue[k] == west_queue[i]) begin
          west_rank[i] = west_rank[i] + 3'd1;
        end
      end
      if (west_valid[i] && west_rank[i][2:1] > west_phases) begin
        west_phases = west_rank[i][2:1];
      end
    end
  end

  // the batch register holds a cycle of lanes for as many table cycles as it
  // needs, and the west register waits behind it
  assign batch_done = held_valid == '0 || phase == last_phase;
  assign west_move  = batch_done;
  assign west_load  = west_move || west_valid == '0;

  // ready stays low while a waiting cycle of lanes could not leave the west
  // register in time for the next transfer
  always_comb begin
    if (batch_done) begin
      ready_next = west_valid == '0 || west_phases == '0 || !ready_q[0];
    end else begin
      ready_next = (west_valid == '0 && !ready_q[0]) || phase + 2'd1 == last_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {LANES{lanes_open & enq_room & ready_next}};
    end
  end

  assign enq_ready = ready_q;

  // west lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else if (west_load) begin
      west_valid <= enq_valid & ready_q;
    end
  end

  logic west_clk;

  qm_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_load),
    .test_enable (scan_en),
    .clk_gated   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    for (int i = 0; i < LANES; i++) begin
      west_cell[i]   <= enq_cell[i*CELL_W +: CELL_W];
      west_queue[i]  <= enq_queue[i*QUEUE_W +: QUEUE_W];
      west_copies[i] <= enq_copies[i*COPIES_W +: COPIES_W];
    end
    west_last <= enq_last;
  end

  assign stage_valid   = west_valid;
  assign batch_pending = held_valid;

  // batch towards the queue table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      phase      <= '0;
      last_phase <= '0;
    end else if (west_move) begin
      held_valid <= west_valid;
      phase      <= '0;
      last_phase <= west_phases;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  logic batch_clk;

  qm_clock_gate u_batch_gate (
    .clk         (clk),
    .enable      (west_move),
    .test_enable (scan_en),
    .clk_gated   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    batch_cell   <= west_cell;
    batch_queue  <= west_queue;
    batch_last   <= west_last;
    batch_copies <= west_copies;
    held_rank    <= west_rank;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      batch_valid[i]  = held_valid[i] && held_rank[i][2:1] == phase;
      batch_parity[i] = held_rank[i][0];
    end
  end

endmodule
