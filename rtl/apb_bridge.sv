// APB slave with core clock crossing
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_clk,
  input  logic        responder_rst_n,
  input  logic        core_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    REQUEST,
    DONE
  } state_t;

  state_t state;
  logic request;
  logic [9:0] address;
  logic write;
  logic [31:0] write_data;
  logic acknowledge;
  logic acknowledge_synced;
  logic [31:0] core_read_data;
  logic core_error;

  // acknowledge into apb_clk
  bfe_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // handshake
  // A transfer starts on psel in IDLE whether or not penable is set, so that an access phase
  // that began while this side was in reset is still served once the reset ends.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (psel && acknowledge_synced) begin
            state <= PENDING;
          end else if (psel) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        PENDING: begin
          if (!acknowledge_synced) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= core_error;
            prdata <= core_read_data;
            state <= DONE;
          end
        end
        DONE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // hold the access for the core side
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && psel) begin
      address <= paddr[11:2];
      write <= pwrite;
      write_data <= pwdata;
    end
  end

  // core side
  apb_responder u_responder (
    .clk         (core_clk),
    .rst_n       (responder_rst_n),
    .core_rst_n  (core_rst_n),
    .request     (request),
    .address     (address),
    .write       (write),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (core_read_data),
    .error       (core_error),
    .reg_req     (reg_req),
    .reg_addr    (reg_addr),
    .reg_write   (reg_write),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

endmodule
