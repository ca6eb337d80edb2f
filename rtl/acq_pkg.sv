package acq_pkg;

  // sizing: hypotheses updated per cycle in each lane (8 to 16)
  parameter int HYP_PER_CYCLE = 16;

  parameter int LANES = 8;
  parameter int PHASES = 31;
  parameter int MAX_OFFSETS = 32;

  // lane accumulator memory
  parameter int LANE_MACROS = HYP_PER_CYCLE / 2;
  parameter int LANE_GROUPS = 32 / HYP_PER_CYCLE;
  parameter int LANE_DEPTH = MAX_OFFSETS * LANE_GROUPS;
  parameter int LANE_ADDR_BITS = $clog2(LANE_DEPTH);
  parameter int LANE_PASSES = LANE_GROUPS / 2;

  // sample and accumulator widths
  parameter int SAMPLE_BITS = 4;
  parameter int ACC_BITS = 16;
  parameter int MAG_BITS = 16;
  parameter int HYP_BITS = 3 * ACC_BITS;
  parameter int STREAM_BITS = 2 * HYP_BITS;

  // top memories
  parameter int PROFILE_BANKS = 4;
  parameter int PROFILE_DEPTH = 256;
  parameter int ENERGY_BITS = 32;
  parameter int SNAP_TAPS = 64;
  parameter int SNAP_BITS = 256;

  // lane modes
  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_SEARCH  = 2'd1,
    MODE_READOUT = 2'd2,
    MODE_TRACK   = 2'd3
  } lane_mode_t;

endpackage
