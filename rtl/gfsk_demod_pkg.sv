// Shared widths, formats and constants of the GFSK trellis demodulator.
package gfsk_demod_pkg;

  // SAMPLE AND SYMBOL RATES
  localparam int SAMPLES_PER_SYMBOL = 8;
  localparam int CYCLES_PER_SAMPLE  = 5;
  localparam int CYCLES_PER_SYMBOL  = SAMPLES_PER_SYMBOL * CYCLES_PER_SAMPLE;

  // INPUT SAMPLES
  localparam int IQ_WIDTH          = 10;   // signed I and Q at the port
  localparam int SAMPLE_ADDR_WIDTH = 9;    // 512-word sample buffer

  // INTERPOLATOR
  localparam int MU_WIDTH     = 8;         // fractional delay, unsigned, 1/256 sample
  localparam int INTERP_WIDTH = 12;        // signed interpolated I and Q

  // COEFFICIENTS AND MATCHED FILTER
  localparam int NUM_SETS        = 8;
  localparam int NUM_WAVEFORMS   = 8;
  localparam int TAPS            = 8;
  localparam int COEF_WIDTH      = 8;      // signed I and Q of one tap
  localparam int COEF_ADDR_WIDTH = 9;      // page, set, waveform, tap pair
  localparam int MF_WIDTH        = 16;     // signed I and Q of a filter output

  // TRELLIS
  localparam int NUM_STATES     = 16;
  localparam int PHASE_WIDTH    = 12;      // unsigned, 4096 = one turn
  localparam int FREQ_WIDTH     = 16;      // signed, 1/16 phase unit per symbol
  localparam int TRIG_WIDTH     = 10;      // signed sine and cosine, 511 = 1.0
  localparam int METRIC_WIDTH   = 18;      // modulo path metric
  localparam int BRANCH_WIDTH   = 14;      // signed branch metric
  localparam int TIMING_WIDTH   = 12;      // signed timing error, 1/256 sample

  // SURVIVOR MEMORY AND OUTPUT
  localparam int SURVIVOR_ADDR_WIDTH = 8;  // 256 words, two symbols a word
  localparam int TRACEBACK_DEPTH     = 48;   // steps traced ahead of the delivered block
  localparam int TRACEBACK_BLOCK     = 16;
  localparam int FIFO_DEPTH          = 64;

  // REGISTER INTERFACE
  localparam int AXI_ADDR_WIDTH = 12;
  localparam int AXI_DATA_WIDTH = 32;
  localparam logic [23:0] BLOCK_ID = 24'h4746_01;      // the channel count fills the low byte

  // RESET VALUES OF CONTROL FIELDS
  localparam logic [11:0] MAX_BITS_RESET = 12'd2112;

endpackage
