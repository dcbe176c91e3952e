// Engine configuration of the six-lane derivative

package engine_config;

  // Lanes per tile
  localparam int LANES = 6;

endpackage
