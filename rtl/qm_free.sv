module qm_free
  import qm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          lanes_open,
  input  logic                          free_room,

  input  logic [LANES-1:0]              free_valid,
  output logic [LANES-1:0]              free_ready,
  input  logic [LANES*CELL_W-1:0]       free_cell,

  output logic [LANES-1:0]              release_valid,
  output logic [LANES-1:0][CELL_W-1:0]  release_cell
);

  logic [LANES-1:0] ready_q;

  // common ready, one register a lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= {LANES{lanes_open & free_room}};
    end
  end

  assign free_ready = ready_q;

  // east lane registers, written into the lane queues in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      release_valid <= free_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      release_cell[i] <= free_cell[i*CELL_W +: CELL_W];
    end
  end

endmodule
