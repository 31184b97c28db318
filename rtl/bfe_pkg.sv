// Pomfret-BFE shared definitions
package bfe_pkg;

  localparam int NUM_MICS = 16;
  localparam int NUM_BINS = 15;
  localparam int WORDS_PER_BIN = 68;
  localparam int ACC_W = 32;
  localparam int WORK_W = 28;
  localparam int SNAP_CAP = 1023;
  localparam int MAX_WIDTH = 160;
  localparam int MAX_HEIGHT = 120;

  // configuration that travels with a bin
  typedef struct packed {
    logic [3:0] bin;
    logic signed [5:0] shift;
    logic [7:0] nu;
    logic [3:0] sweeps;
    logic [7:0] width;
    logic [6:0] height;
    logic signed [15:0] u0;
    logic signed [15:0] v0;
    logic signed [15:0] du;
    logic signed [15:0] dv;
    logic [15:0] wavenumber;
  } bin_ctx_t;

endpackage
