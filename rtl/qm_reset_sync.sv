module qm_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] meta;
  logic       bypassed;
  logic       stage;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 2'b00;
    end else begin
      meta <= {meta[0], 1'b1};
    end
  end

  assign bypassed = test_mode ? rst_n_async : meta[1];

  // plain stages, so assertion also reaches synchronous-reset logic on an edge
  always_ff @(posedge clk) begin
    stage      <= bypassed;
    rst_n_sync <= stage;
  end

endmodule
