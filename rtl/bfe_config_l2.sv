// Block configuration, two lanes
package bfe_config_pkg;

  localparam int LANES = 2;

endpackage
