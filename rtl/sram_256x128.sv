// Accumulator bank wrapper
module sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // clock the macro only in the cycles that access it
  logic macro_clk;

  bfe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gclk      (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
