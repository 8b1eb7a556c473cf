package ginan_pkg;

  // sizing parameter: peaks kept per cyclic-shift window in the first repetition
  localparam int PEAKS_PER_WINDOW = 1;

  // cycles from ctl_root_start to bin 0 at the partition's bin ports
  localparam int PARTITION_LATENCY = 547;

  localparam int SUBCARRIERS = 139;
  localparam int BINS = 256;
  localparam int MAX_ROOTS = 16;
  localparam int MAX_REPETITIONS = 12;

endpackage
