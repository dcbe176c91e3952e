// Engine configuration

package engine_config;

  // Lanes per tile
  localparam int LANES = 4;

endpackage
