module qm_core_regs
  import qm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 request,
  input  logic                 request_write,
  input  logic [9:2]           request_address,
  input  logic                 request_data,
  output logic                 acknowledge,
  output logic                 acknowledge_error,
  output logic [31:0]          acknowledge_data,

  input  logic                 lanes_open,
  input  logic                 parity_error,
  output logic                 counter_clear,
  output logic [BANK_W-1:0]    counter_bank,
  output logic [2:0]           counter_code,
  input  logic [31:0]          counter_value,
  output logic [QUEUE_W-1:0]   length_queue,
  input  logic [LENGTH_W-1:0]  length_value
);

  typedef enum logic [1:0] {
    RECOVER,
    IDLE,
    ACCESS,
    RELEASE
  } state_t;

  localparam int READ_CYCLES = 3;

  state_t     state;
  logic [1:0] wait_count;
  logic       request_sync;
  logic [1:0] region;

  qm_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // the request fields are held stable by the APB side while the request is high
  assign region = request_address[9:8];

  // after a reset a raised request gets an error and no access; the wait
  // covers the synchronizer, so a request from before the reset is seen;
  // the acknowledge fields keep their value in reset, because the pclk side
  // takes an acknowledge raised just before the reset a few cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= RECOVER;
      wait_count        <= '0;
      acknowledge       <= 1'b0;
      counter_clear     <= 1'b0;
    end else begin
      counter_clear <= 1'b0;
      case (state)
        RECOVER: begin
          wait_count <= wait_count + 2'd1;
          if (request_sync) begin
            acknowledge       <= 1'b1;
            acknowledge_error <= 1'b1;
            acknowledge_data  <= '0;
            state             <= RELEASE;
          end else if (wait_count == 2'(READ_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          wait_count <= '0;
          if (request_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'(READ_CYCLES - 1)) begin
            acknowledge       <= 1'b1;
            acknowledge_error <= 1'b0;
            acknowledge_data  <= '0;
            if (request_write) begin
              counter_clear <= request_address == 8'h03 && request_data;
            end else begin
              case (region)
                2'd0: begin
                  if (request_address == 8'h02) begin
                    acknowledge_data <= {30'd0, parity_error, lanes_open};
                  end
                end
                2'd1: acknowledge_data <= counter_value;
                2'd2: acknowledge_data <= 32'(length_value);
                default: acknowledge_data <= '0;
              endcase
            end
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // read sources, taken as the synchronized request starts an access and
  // settled within the access wait
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      counter_bank <= request_address[7:5];
      counter_code <= request_address[4:2];
      length_queue <= request_address[6:2];
    end
  end

endmodule
