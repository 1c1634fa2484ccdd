package caf_pkg;

  // delay lanes per slice, shared by the slice and the batch sequencer
  localparam int LANES = 6;

endpackage
