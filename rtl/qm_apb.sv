module qm_apb
  import qm_pkg::*;
(
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         core_rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         request,
  output logic         request_write,
  output logic [9:2]   request_address,
  output logic         request_data,
  input  logic         acknowledge,
  input  logic         acknowledge_error,
  input  logic [31:0]  acknowledge_data
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT_ACK,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        acknowledge_sync;
  logic        core_up_sync;
  logic        core_reset_seen;
  logic        core_error;
  logic [31:0] core_data;
  logic [31:0] scratch;

  logic        aligned;
  logic        is_id;
  logic        is_scratch;
  logic        is_status;
  logic        is_control;
  logic        is_event;
  logic        is_length;
  logic        core_access;
  logic        local_error;
  logic        local_ready;
  logic        core_ready;
  logic [31:0] local_data;

  qm_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  qm_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up_sync)
  );

  // address map
  assign aligned     = apb_paddr[1:0] == 2'b00;
  assign is_id       = aligned && apb_paddr == 12'h000;
  assign is_scratch  = aligned && apb_paddr == 12'h004;
  assign is_status   = aligned && apb_paddr == 12'h008;
  assign is_control  = aligned && apb_paddr == 12'h00C;
  assign is_event    = aligned && apb_paddr[11:8] == 4'h1 && apb_paddr[4:2] != 3'd0;
  assign is_length   = aligned && apb_paddr[11:7] == 5'b00100;
  assign core_access = is_control || (!apb_pwrite && (is_status || is_event || is_length));
  assign local_error = !(core_access || is_scratch || (is_id && !apb_pwrite));

  always_comb begin
    local_data = '0;
    if (is_id && !apb_pwrite) begin
      local_data = SLICE_ID;
    end
    if (is_scratch && !apb_pwrite) begin
      local_data = scratch;
    end
  end

  // completion: local registers without wait states, core registers once the
  // handshake has ended; an access that sees the core's synchronized reset
  // before it ends is cut, and ends with an error once the core is back
  assign local_ready = state == IDLE && !core_access;
  assign core_ready  = state == DONE && core_up_sync;
  assign apb_pready  = apb_psel && apb_penable && (local_ready || core_ready);
  assign apb_pslverr = apb_pready && (state == DONE ? core_error || core_reset_seen : local_error);
  assign apb_prdata  = !apb_pready || apb_pslverr ? '0 : (state == DONE ? core_data : local_data);

  // the settle wait lets the acknowledge synchronizer show the clk side's
  // state before a new request may start; requests and writes are taken in
  // the access phase, also while settling, and a transfer counts as ended
  // once that phase is gone
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state           <= SETTLE;
      settle_count    <= '0;
      scratch         <= '0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= 1'b0;
      core_reset_seen <= 1'b0;
      core_error      <= 1'b0;
      core_data       <= '0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          core_reset_seen <= 1'b0;
          if (apb_psel && apb_penable && core_access && !acknowledge_sync) begin
            request         <= 1'b1;
            request_write   <= apb_pwrite;
            request_address <= apb_paddr[9:2];
            request_data    <= apb_pwdata[0];
            state           <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request    <= 1'b0;
            core_error <= acknowledge_error;
            core_data  <= acknowledge_data;
            state      <= DONE;
          end
        end
        DONE: begin
          if (!(apb_psel && apb_penable)) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
      if (apb_psel && apb_penable && apb_pwrite && is_scratch) begin
        scratch <= apb_pwdata;
      end
      if ((state == WAIT_ACK || state == DONE) && !core_up_sync) begin
        core_reset_seen <= 1'b1;
      end
    end
  end

endmodule
