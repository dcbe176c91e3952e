// Engine configuration of the six-lane derivative with the full-scale flag, release 1.2

package engine_config;

  // Lanes per tile
  localparam int LANES = 6;

  // ERROR bit 6, FULL_SCALE: set when an output beat taken holds an intensity of 2^32 - 1
  localparam bit FULL_SCALE = 1'b1;

endpackage
