// Build configuration

package dmr_config_pkg;

  // Decoder lanes in each partition, 2 or 4
  localparam int LANES = 2;

endpackage
