// Block configuration, four lanes
package bfe_config_pkg;

  localparam int LANES = 4;

endpackage
