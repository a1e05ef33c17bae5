package mme_pkg;

  // lanes
  parameter int LANES = 8;
  parameter int LANE_SUMS = 8;

  // grid
  parameter int GRID_D = 8;
  parameter int GRID_Q = 16;
  parameter int WORDS_PER_POINT = 16;
  parameter int TABLE_WORDS = GRID_D * GRID_Q * WORDS_PER_POINT;

  // store
  parameter int BANKS = 4;
  parameter int MACRO_WORDS = 256;
  parameter int MACRO_ADDR_BITS = 8;

  // numbers
  parameter int BASIS_TERMS = 11;
  parameter int FLUX_BITS = 24;
  parameter int EST_D_BITS = 19;
  parameter int EST_Q_BITS = 20;
  parameter int ACC_BITS = 40;

  // iteration schedule
  // A pass takes its coefficients LANES at a time, so fewer lanes than sums stretch the multiply cycles
  // and nothing else.
  parameter int TORQUE_WORDS = 5;
  parameter int FLUX_MAC_CYCLES = (LANE_SUMS * BASIS_TERMS + LANES - 1) / LANES;
  parameter int TORQUE_MAC_CYCLES = (LANE_SUMS * TORQUE_WORDS + LANES - 1) / LANES;
  parameter int ITERATION_CYCLES = FLUX_MAC_CYCLES + 9;
  parameter int MAX_ITERATIONS = 3;

endpackage
