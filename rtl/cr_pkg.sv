// Carrier-recovery package

package cr_pkg;

  // angle width, 8 to 12
  localparam int PHASE_W = 8;

  // derived widths
  localparam int THETA_W = PHASE_W - 2;
  localparam int DELTA_W = PHASE_W - 1;
  localparam int FSUM_W = PHASE_W + 2;
  localparam int TOTAL_FSUM_W = PHASE_W + 5;
  localparam int BPHASE_W = PHASE_W + 2;
  localparam int NCO_W = 16;
  localparam int SYMBOL_W = 8;
  localparam int ROTATED_W = 9;
  localparam int TRIG_W = 10;
  localparam int VECTOR_W = 8;
  localparam int BSUM_W = 11;
  localparam int WINDOW_W = 13;

  // sizes
  localparam int LANES = 8;
  localparam int COPIES = 8;
  localparam int SCAN_CHAINS = 8;

  // pipeline
  localparam int BUFFER_DELAY = 10;
  localparam int LATENCY = 21;
  localparam int LOOP_HOLD_CYCLES = 256;

  // frequency estimate limits
  localparam int FREQ_MAX = 8191;
  localparam int FREQ_MIN = -8192;

endpackage
