module qm_alloc
  import qm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                lanes_open,

  input  logic [BANKS-1:0]                    pool_valid,
  input  logic [BANKS-1:0][LOCAL_W-1:0]       pool_cell,
  input  logic [BANKS-1:0][SLOT_W-1:0]        pool_slot,
  output logic [BANKS-1:0][POOL_SLOTS-1:0]    pool_taken,

  output logic [LANES-1:0]                    alloc_valid,
  input  logic [LANES-1:0]                    alloc_ready,
  output logic [LANES*CELL_W-1:0]             alloc_cell
);

  // pool stream from the banks
  logic [BANKS-1:0]                                       stream_valid;
  logic [BANKS-1:0][LOCAL_W-1:0]                          stream_cell;
  logic [BANKS-1:0][SLOT_W-1:0]                           stream_slot;

  // claimed cells per bank, kept at the bank's slot number
  logic [BANKS-1:0][POOL_SLOTS-1:0]                       buffer_valid;
  logic [BANKS-1:0][POOL_SLOTS-1:0][LOCAL_W-1:0]          buffer_cell;
  logic [BANKS-1:0]                                       buffer_pop;

  // lanes
  logic [BANK_W-1:0]                                      rotation;
  logic [LANES-1:0]                                       lane_valid;
  logic [LANES-1:0][CELL_W-1:0]                           lane_cell;
  logic [LANES-1:0][SLOT_W-1:0]                           lane_slot;
  logic [LANES-1:0][BANK_W-1:0]                           lane_bank;
  logic [LANES-1:0]                                       lane_load;
  logic [LANES-1:0]                                       lane_taken;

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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_slot
      logic               slot_clk;
      logic [LOCAL_W-1:0] stored;

      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (stream_valid[b] && stream_slot[b] == SLOT_W'(s)),
        .test_enable (scan_en),
        .clk_gated   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= stream_cell[b];
      end

      assign buffer_cell[b][s] = stored;
    end
  end

  // each bank offers its filled slots in turn, from the one after the slot it
  // offered last, so that no claimed cell waits in the slice behind later ones
  logic [BANKS-1:0]                                       offer_valid;
  logic [BANKS-1:0][LOCAL_W-1:0]                          offer_cell;
  logic [BANKS-1:0][SLOT_W-1:0]                           offer_slot;
  logic [BANKS-1:0][POOL_SLOTS-1:0]                       offer_hot;
  logic [BANKS-1:0][SLOT_W-1:0]                           offer_from;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      logic [SLOT_W-1:0] s;
      found         = 1'b0;
      offer_slot[b] = '0;
      offer_cell[b] = '0;
      offer_hot[b]  = '0;
      for (int k = 0; k < POOL_SLOTS; k++) begin
        s = offer_from[b] + SLOT_W'(k);
        if (buffer_valid[b][s] && !found) begin
          offer_hot[b][s] = 1'b1;
          offer_slot[b]   = s;
          offer_cell[b]   = buffer_cell[b][s];
        end
        found = found || buffer_valid[b][s];
      end
      offer_valid[b] = found;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_from <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (buffer_pop[b]) begin
          offer_from[b] <= offer_slot[b] + SLOT_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        buffer_valid[b] <= (buffer_valid[b] & ~(offer_hot[b] & {POOL_SLOTS{buffer_pop[b]}})) |
                           (POOL_SLOTS'(stream_valid[b]) << stream_slot[b]);
      end
    end
  end

  // lane i draws from bank i + rotation
  always_comb begin
    buffer_pop = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_bank[i]  = BANK_W'(i) + rotation;
      lane_load[i]  = lanes_open && (!lane_valid[i] || alloc_ready[i]) &&
                      offer_valid[lane_bank[i]];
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
      lane_cell  <= '0;
      lane_slot  <= '0;
    end else begin
      rotation <= rotation + BANK_W'(1);
      for (int i = 0; i < LANES; i++) begin
        if (lane_load[i]) begin
          lane_valid[i] <= 1'b1;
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

  // slot release towards the banks, one register a lane here and the decoded
  // slots on the way, held inverted so that the bank pins take the flops'
  // inverted outputs without an inverter
  logic [LANES-1:0]                 release_valid;
  logic [LANES-1:0][BANK_W-1:0]     release_bank;
  logic [LANES-1:0][SLOT_W-1:0]     release_slot;
  logic [BANKS-1:0][POOL_SLOTS-1:0] release_slots;
  logic [BANKS-1:0][POOL_SLOTS-1:0] pool_taken_n;

  always_comb begin
    release_slots = '0;
    for (int i = 0; i < LANES; i++) begin
      if (release_valid[i]) begin
        release_slots[release_bank[i]][release_slot[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
      release_bank  <= '0;
      release_slot  <= '0;
      pool_taken_n  <= '1;
    end else begin
      release_valid <= lane_taken;
      for (int i = 0; i < LANES; i++) begin
        release_bank[i] <= lane_cell[i][CELL_W-1 -: BANK_W];
        release_slot[i] <= lane_slot[i];
      end
      pool_taken_n <= ~release_slots;
    end
  end

  assign pool_taken = ~pool_taken_n;

endmodule
