module qm_link_subbank
  import qm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        read_valid,
  input  logic [READ_ENTRY_W-1:0]     read_entry,
  output logic                        read_pop,
  input  logic                        write_valid,
  input  logic [WRITE_ENTRY_W-1:0]    write_entry,
  output logic                        write_pop,
  input  logic [REQ_DEPTH-1:0]        write_pending,
  input  logic [REQ_DEPTH*WORD_W-1:0] write_pending_word,

  output logic                        lrs_valid,
  output logic [LINK_W-1:0]           lrs_link,
  output logic [TAG_W-1:0]            lrs_tag,
  output logic                        credit_lrd,
  output logic                        credit_lwr
);

  logic [WORD_W-1:0]   read_word;
  logic [1:0]          read_slot;
  logic [TAG_W-1:0]    read_tag;
  logic [WORD_W-1:0]   write_word;
  logic [1:0]          write_slot;
  logic [LINK_W-1:0]   write_link;
  logic [REQ_DEPTH-1:0] word_match;
  logic                conflict;
  logic                staged;
  logic [WORD_W-1:0]   staged_word;
  logic [3:0]          staged_slot;
  logic [LINK_W-1:0]   staged_link;
  logic [63:0]         write_mask;
  logic [63:0]         read_data;
  logic                issued;
  logic [1:0]          issued_slot;
  logic [TAG_W-1:0]    issued_tag;

  assign {read_word, read_slot, read_tag} = read_entry;
  assign {write_word, write_slot, write_link} = write_entry;

  // a read waits while any write of its word is queued or staged
  always_comb begin
    for (int j = 0; j < REQ_DEPTH; j++) begin
      word_match[j] = write_pending[j] && write_pending_word[j*WORD_W +: WORD_W] == read_word;
    end
    conflict = (|word_match) || (staged && staged_word == read_word);
  end

  assign read_pop = read_valid && !conflict;
  assign write_pop = write_valid;

  // write stage, so the macro write pins start at registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= write_pop;
    end
  end

  always_ff @(posedge clk) begin
    staged_word <= write_word;
    staged_slot <= 4'(1) << write_slot;
    staged_link <= write_link;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_mask[s*LINK_W +: LINK_W] = {LINK_W{staged_slot[s]}};
    end
  end

  qm_ram_128x64 u_ram (
    .clk     (clk),
    .rd_en   (read_pop),
    .rd_addr (read_word),
    .rd_data (read_data),
    .wr_en   (staged),
    .wr_addr (staged_word),
    .wr_data ({4{staged_link}}),
    .wr_mask (write_mask)
  );

  // read data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued     <= 1'b0;
      credit_lrd <= 1'b0;
      credit_lwr <= 1'b0;
    end else begin
      issued     <= read_pop;
      credit_lrd <= read_pop;
      credit_lwr <= write_pop;
    end
  end

  always_ff @(posedge clk) begin
    issued_slot <= read_slot;
    issued_tag  <= read_tag;
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lrs_valid <= 1'b0;
      lrs_link  <= '0;
      lrs_tag   <= '0;
    end else begin
      lrs_valid <= issued;
      lrs_link  <= read_data[issued_slot*LINK_W +: LINK_W];
      lrs_tag   <= issued_tag;
    end
  end

endmodule
