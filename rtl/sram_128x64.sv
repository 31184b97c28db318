// Matrix bank wrapper
module sram_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // clock the macro only in the cycles that access it
  logic macro_clk;

  bfe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (ce),
    .test_mode (test_mode),
    .gclk      (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
