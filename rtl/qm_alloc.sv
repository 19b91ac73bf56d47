module qm_alloc
  import qm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                lanes_open,

  input  logic [BANKS-1:0]                    pool_valid,
  input  logic [BANKS-1:0][LOCAL_W-1:0]       pool_cell,
  input  logic [BANKS-1:0][SLOT_W-1:0]        pool_slot,
  output logic [BANKS-1:0][POOL_SLOTS-1:0]    pool_taken,

  output logic [LANES-1:0]                    alloc_valid,
  input  logic [LANES-1:0]                    alloc_ready,
  output logic [LANES*CELL_W-1:0]             alloc_cell
);

  localparam int BUFFER_W = $clog2(POOL_SLOTS);

  // pool stream from the banks
  logic [BANKS-1:0]                                       stream_valid;
  logic [BANKS-1:0][LOCAL_W-1:0]                          stream_cell;
  logic [BANKS-1:0][SLOT_W-1:0]                           stream_slot;

  // claimed cells per bank, never more than the bank's slots
  logic [BANKS-1:0][POOL_SLOTS-1:0][LOCAL_W-1:0]          buffer_cell;
  logic [BANKS-1:0][POOL_SLOTS-1:0][SLOT_W-1:0]           buffer_slot;
  logic [BANKS-1:0][BUFFER_W-1:0]                         buffer_head;
  logic [BANKS-1:0][BUFFER_W-1:0]                         buffer_tail;
  logic [BANKS-1:0][BUFFER_W:0]                           buffer_count;
  logic [BANKS-1:0]                                       buffer_pop;

  // lanes
  logic [BANK_W-1:0]                                      rotation;
  logic [LANES-1:0]                                       lane_valid;
  logic [LANES-1:0][CELL_W-1:0]                           lane_cell;
  logic [LANES-1:0][SLOT_W-1:0]                           lane_slot;
  logic [LANES-1:0]                                       lane_used;
  logic [LANES-1:0][BANK_W-1:0]                           lane_bank;
  logic [LANES-1:0]                                       lane_load;
  logic [LANES-1:0]                                       lane_taken;
  logic [BANKS-1:0][POOL_SLOTS-1:0]                       taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= '0;
    end else begin
      stream_valid <= pool_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_cell <= pool_cell;
    stream_slot <= pool_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        buffer_head[b]  <= buffer_head[b] + BUFFER_W'(buffer_pop[b]);
        buffer_tail[b]  <= buffer_tail[b] + BUFFER_W'(stream_valid[b]);
        buffer_count[b] <= buffer_count[b] + (BUFFER_W + 1)'(stream_valid[b]) - (BUFFER_W + 1)'(buffer_pop[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (stream_valid[b]) begin
        buffer_cell[b][buffer_tail[b]] <= stream_cell[b];
        buffer_slot[b][buffer_tail[b]] <= stream_slot[b];
      end
    end
  end

  // oldest cell of each bank
  logic [BANKS-1:0]                                       offer_valid;
  logic [BANKS-1:0][LOCAL_W-1:0]                          offer_cell;
  logic [BANKS-1:0][SLOT_W-1:0]                           offer_slot;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      offer_valid[b] = buffer_count[b] != '0;
      offer_cell[b]  = buffer_cell[b][buffer_head[b]];
      offer_slot[b]  = buffer_slot[b][buffer_head[b]];
    end
  end

  // lane i draws from bank i + rotation, and never twice in a row from one bank
  always_comb begin
    buffer_pop = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_bank[i]  = BANK_W'(i) + rotation;
      lane_load[i]  = lanes_open && (!lane_valid[i] || alloc_ready[i]) &&
                      offer_valid[lane_bank[i]] &&
                      !(lane_used[i] && lane_cell[i][CELL_W-1 -: BANK_W] == lane_bank[i]);
      lane_taken[i] = lane_valid[i] && alloc_ready[i];
      if (lane_load[i]) begin
        buffer_pop[lane_bank[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation   <= '0;
      lane_valid <= '0;
      lane_used  <= '0;
      lane_cell  <= '0;
      lane_slot  <= '0;
    end else begin
      rotation <= rotation + BANK_W'(1);
      for (int i = 0; i < LANES; i++) begin
        if (lane_load[i]) begin
          lane_valid[i] <= 1'b1;
          lane_used[i]  <= 1'b1;
          lane_cell[i]  <= {lane_bank[i], offer_cell[lane_bank[i]]};
          lane_slot[i]  <= offer_slot[lane_bank[i]];
        end else if (lane_taken[i]) begin
          lane_valid[i] <= 1'b0;
        end
      end
    end
  end

  assign alloc_valid = lane_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      alloc_cell[i*CELL_W +: CELL_W] = lane_cell[i];
    end
  end

  // slot release towards the banks, one register here and one on the way
  always_comb begin
    taken = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_taken[i]) begin
        taken[lane_cell[i][CELL_W-1 -: BANK_W]][lane_slot[i]] = 1'b1;
      end
    end
  end

  logic [BANKS-1:0][POOL_SLOTS-1:0] taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q    <= '0;
      pool_taken <= '0;
    end else begin
      taken_q    <= taken;
      pool_taken <= taken_q;
    end
  end

endmodule
