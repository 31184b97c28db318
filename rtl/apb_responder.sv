// APB request responder
module apb_responder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        request,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        error,

  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    ISSUE,
    CAPTURE,
    ACKNOWLEDGED
  } state_t;

  state_t state;
  logic request_synced;
  logic core_in_reset;

  // request into core_clk
  bfe_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // handshake
  // After a reset the responder waits for the request to be low, so that a request left
  // over from before the reset is never served with an address that may be changing.
  // The core reset is sampled on the edge at which the register file performs the access,
  // so the error flag and the effect of the access always agree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_synced) begin
            reg_req <= 1'b1;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          reg_req <= 1'b0;
          state <= CAPTURE;
        end
        CAPTURE: begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGED;
        end
        ACKNOWLEDGED: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // take the held access
  always_ff @(posedge clk) begin
    if (state == IDLE && request_synced) begin
      reg_addr <= address;
      reg_write <= write;
      reg_wdata <= write_data;
    end
  end

  // sample the core reset with the access
  always_ff @(posedge clk) begin
    if (state == ISSUE) begin
      core_in_reset <= !core_rst_n;
    end
  end

  // hold the response while acknowledged
  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      read_data <= core_in_reset ? 32'h0 : reg_rdata;
      error <= core_in_reset || reg_error;
    end
  end

endmodule
