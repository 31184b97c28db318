// Front end cluster
module front_end
  import bfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         spec_valid,
  output logic         spec_ready,
  input  logic [35:0]  spec_data,
  input  logic [3:0]   spec_bin,

  input  logic [9:0]   cfg_snapshots,
  input  logic         cfg_hold,

  output logic         harv_start,
  output logic [3:0]   harv_bin,
  output logic         harv_valid,
  output logic         harv_pass,
  output logic [6:0]   harv_index,
  output logic [127:0] harv_word,
  input  logic         harv_ready,
  output logic         harv_end,
  input  logic         eig_idle,

  output logic         busy,
  output logic         evt_tag15,
  output logic         evt_short_burst,
  output logic         evt_spec_stall,
  output logic         evt_snap_cap,
  input  logic         clear_drops,
  output logic [15:0]  drop_words,
  output logic [15:0]  drop_snapshots
);

  logic                      snap_valid;
  logic [3:0]                snap_bin;
  logic [NUM_MICS-1:0][35:0] snap_data;
  logic                      snap_release;

  spec_input u_spec_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .spec_valid      (spec_valid),
    .spec_ready      (spec_ready),
    .spec_data       (spec_data),
    .spec_bin        (spec_bin),
    .snap_valid      (snap_valid),
    .snap_bin        (snap_bin),
    .snap_data       (snap_data),
    .snap_release    (snap_release),
    .evt_tag15       (evt_tag15),
    .evt_short_burst (evt_short_burst),
    .evt_spec_stall  (evt_spec_stall),
    .clear_drops     (clear_drops),
    .drop_words      (drop_words)
  );

  accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .snap_valid     (snap_valid),
    .snap_bin       (snap_bin),
    .snap_data      (snap_data),
    .snap_release   (snap_release),
    .cfg_snapshots  (cfg_snapshots),
    .cfg_hold       (cfg_hold),
    .harv_start     (harv_start),
    .harv_bin       (harv_bin),
    .harv_valid     (harv_valid),
    .harv_pass      (harv_pass),
    .harv_index     (harv_index),
    .harv_word      (harv_word),
    .harv_ready     (harv_ready),
    .harv_end       (harv_end),
    .eig_idle       (eig_idle),
    .busy           (busy),
    .evt_snap_cap   (evt_snap_cap),
    .clear_drops    (clear_drops),
    .drop_snapshots (drop_snapshots)
  );

endmodule
