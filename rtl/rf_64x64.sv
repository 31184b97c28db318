// Lane coefficient memory wrapper, 64 words
module rf_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;

  // gate the write clock, since Liberty charges every edge
  bfe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (we),
    .test_mode (test_mode),
    .gclk      (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (clk),
    .wen_in    (we),
    .ren_in    (re),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
