module qm_event_counters
  import qm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic [BANKS-1:0][2:0]   evt_code,

  input  logic [BANK_W-1:0]       read_bank,
  input  logic [2:0]              read_code,
  output logic [31:0]             read_value
);

  localparam int CODES = 7;

  logic [BANKS-1:0][2:0]              event_code;
  logic [BANKS-1:0][CODES:1][31:0]    count;
  logic [BANKS-1:0][31:0]             count_next;
  logic [BANKS-1:0][CODES:1]          count_enable;
  logic [BANKS-1:0][CODES:1]          count_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_code <= '0;
    end else begin
      event_code <= evt_code;
    end
  end

  // one incrementer a bank, since a bank reports at most one event a cycle;
  // a clear in the same cycle wins over the event
  logic [BANKS-1:0][31:0] count_selected;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      count_selected[b] = '0;
      for (int c = 1; c <= CODES; c++) begin
        count_selected[b] = count_selected[b] | (event_code[b] == 3'(c) ? count[b][c] : 32'd0);
        count_enable[b][c] = clear || !rst_n || event_code[b] == 3'(c);
      end
      count_next[b] = (clear || !rst_n) ? 32'd0 : count_selected[b] + 32'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar c = 1; c <= CODES; c++) begin : g_code
      qm_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable[b][c]),
        .test_enable (scan_en),
        .clk_gated   (count_clock[b][c])
      );

      logic [31:0] value;

      always_ff @(posedge count_clock[b][c]) begin
        value <= count_next[b];
      end

      assign count[b][c] = value;
    end
  end

  // register read port
  always_ff @(posedge clk) begin
    read_value <= '0;
    for (int c = 1; c <= CODES; c++) begin
      if (read_code == 3'(c)) begin
        read_value <= count[read_bank][c];
      end
    end
  end

endmodule
