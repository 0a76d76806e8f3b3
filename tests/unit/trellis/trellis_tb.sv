// Self-checking testbench of the trellis against a bit-exact reference and noiseless GFSK packets.
`timescale 1ns/1ps

module trellis_tb;
  import gfsk_demod_pkg::*;
  import gfsk_demod_tables_pkg::*;

  localparam int  MAX_SYMBOLS = 600;
  localparam int  FIRST_CHECKED_STEP = 8;   // steps before it decide the origin state
  localparam int  UNCHECKED_TAIL = 3;       // newest bits, decided without the next symbols
  localparam real PI = 3.14159265358979;
  localparam real FILTER_GAIN = 127.0 / 32.0;
  localparam real DISC_SCALE = 1.0 / 8.0;

  // CLOCK AND DUT
  logic clk = 1'b0;
  always #6.25 clk = ~clk;

  logic                              rst_n;
  logic                              clear;
  logic                              start;
  logic [2:0]                        set_index;
  logic [FREQ_WIDTH-1:0]             freq_init;
  logic                              z_valid;
  logic [NUM_WAVEFORMS*MF_WIDTH-1:0] z_i;
  logic [NUM_WAVEFORMS*MF_WIDTH-1:0] z_q;
  logic [MF_WIDTH-1:0]               z_disc;
  logic                              decision_valid;
  logic [NUM_STATES-1:0]             decisions;
  logic [3:0]                        best_state;
  logic                              timing_valid;
  logic [TIMING_WIDTH-1:0]           timing_error;

  trellis dut (.*);

  int errors = 0;
  int cycle = 0;     // counted by the output monitor

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // GFSK SIGNAL MODEL
  // Phase pulse of BT = 0.5 rising from 0 to 1/2, as in the waveform
  // definition, with erf from Abramowitz and Stegun 7.1.26.
  function automatic real erf(input real x);
    real t;
    real y;
    real magnitude;
    magnitude = (x < 0.0) ? -x : x;
    t = 1.0 / (1.0 + 0.3275911 * magnitude);
    y = 1.0 - (((((1.061405429 * t - 1.453152027) * t) + 1.421413741) * t - 0.284496736) * t + 0.254829592) * t * $exp(-magnitude * magnitude);
    return (x < 0.0) ? -y : y;
  endfunction

  function automatic real pulse_integral(input real x);
    return x * 0.5 * (1.0 + erf(x / $sqrt(2.0))) + $exp(-x * x / 2.0) / $sqrt(2.0 * PI);
  endfunction

  function automatic real phase_pulse(input real t);
    real sigma;
    sigma = $sqrt($ln(2.0)) / (2.0 * PI * 0.5);
    return sigma / 2.0 * (pulse_integral((t + 0.5) / sigma) - pulse_integral((t - 0.5) / sigma));
  endfunction

  function automatic real waveform_phase(input real h, input int waveform, input real time_in_symbol);
    real phase;
    phase = 0.0;
    for (int offset = -1; offset <= 1; offset++) begin
      int  bit_value;
      real centre;
      bit_value = (waveform >> (1 - offset)) & 1;
      centre = real'(offset) + 0.5;
      phase += 2.0 * PI * h * real'(2 * bit_value - 1) * (phase_pulse(time_in_symbol - centre) - phase_pulse(-centre));
    end
    return phase;
  endfunction

  int  tx_bits [-8:MAX_SYMBOLS+8];
  real tx_h;
  real tx_theta;
  real tx_frequency;
  real tx_delay;
  real tx_amplitude;   // interpolated samples, 1.5 times the input
  bit  disc_held;    // z_disc kept from the first symbol

  // Continuous transmitted phase at time t in symbols, pulses beyond four
  // symbols taken as complete.
  function automatic real tx_phase(input real t);
    real phase;
    phase = tx_theta + tx_frequency * t;
    for (int symbol = -8; symbol <= MAX_SYMBOLS + 8; symbol++) begin
      real centre;
      centre = real'(symbol) + 0.5;
      if (centre < t - 4.0) begin
        phase += PI * tx_h * real'(2 * tx_bits[symbol] - 1);
      end else if (centre <= t + 4.0) begin
        phase += 2.0 * PI * tx_h * real'(2 * tx_bits[symbol] - 1) * phase_pulse(t - centre);
      end
    end
    return phase;
  endfunction

  function automatic int clip(input real value, input int limit);
    int rounded;
    rounded = int'(value);
    if (rounded > limit - 1) return limit - 1;
    if (rounded < -limit) return -limit;
    return rounded;
  endfunction

  // Filter outputs of symbol k for set `set`, and q[k] from y[k,1] and y[k-1,7]
  task automatic make_symbol(input int set, input int symbol);
    real h_set;
    real sample_i [8];
    real sample_q [8];
    real previous_phase;
    real current_phase;

    h_set = 0.43 + 0.02 * real'(set);
    for (int tap = 0; tap < 8; tap++) begin
      real phase;
      phase = tx_phase(real'(symbol) + real'(tap) / 8.0 + tx_delay);
      sample_i[tap] = tx_amplitude * $cos(phase);
      sample_q[tap] = tx_amplitude * $sin(phase);
    end
    for (int waveform = 0; waveform < NUM_WAVEFORMS; waveform++) begin
      real sum_i;
      real sum_q;
      sum_i = 0.0;
      sum_q = 0.0;
      for (int tap = 0; tap < 8; tap++) begin
        real reference;
        reference = waveform_phase(h_set, waveform, real'(tap) / 8.0);
        sum_i += sample_i[tap] * $cos(reference) + sample_q[tap] * $sin(reference);
        sum_q += sample_q[tap] * $cos(reference) - sample_i[tap] * $sin(reference);
      end
      z_i[MF_WIDTH*waveform +: MF_WIDTH] = MF_WIDTH'(clip(FILTER_GAIN * sum_i, 32768));
      z_q[MF_WIDTH*waveform +: MF_WIDTH] = MF_WIDTH'(clip(FILTER_GAIN * sum_q, 32768));
    end
    if (disc_held && symbol != 0) return;
    previous_phase = tx_phase(real'(symbol) - 1.0 / 8.0 + tx_delay);
    current_phase  = tx_phase(real'(symbol) + 1.0 / 8.0 + tx_delay);
    z_disc = MF_WIDTH'(clip(DISC_SCALE * tx_amplitude * tx_amplitude * $sin(current_phase - previous_phase), 32768));
  endtask

  // REFERENCE MODEL
  // Path metrics are kept unbounded and compared as integers, so agreement
  // with the RTL checks its modulo comparisons.
  longint reference_metric [NUM_STATES];
  int     reference_phase  [NUM_STATES];
  int     reference_freq   [NUM_STATES];
  int     reference_set;
  int     frequency_saturations;
  int     metric_saturations [2];   // below, above

  function automatic int saturate(input longint value, input int width);
    longint limit;
    limit = longint'(1) << (width - 1);
    if (value > limit - 1) return int'(limit - 1);
    if (value < -limit) return int'(-limit);
    return int'(value);
  endfunction

  function automatic int sine_entry(input int index);
    return int'(signed'(SINE_TABLE[TRIG_WIDTH*(index & 255) +: TRIG_WIDTH]));
  endfunction

  function automatic void reference_start(input int set, input int frequency);
    reference_set = set;
    for (int state = 0; state < NUM_STATES; state++) begin
      reference_metric[state] = 0;
      reference_phase[state]  = state * 256;
      reference_freq[state]   = frequency;
    end
  endfunction

  function automatic void reference_step(output int step_decisions, output int step_best, output int step_timing);
    int     branch_metric [2*NUM_STATES];
    int     branch_error  [2*NUM_STATES];
    longint next_metric   [NUM_STATES];
    int     next_phase    [NUM_STATES];
    int     next_freq     [NUM_STATES];
    int     rising;
    int     falling;
    longint product;

    for (int predecessor = 0; predecessor < NUM_STATES; predecessor++) begin
      int index;
      int sine;
      int cosine;
      index  = reference_phase[predecessor] >> 4;
      sine   = sine_entry(index);
      cosine = sine_entry(index + 64);
      for (int new_bit = 0; new_bit < 2; new_bit++) begin
        int     waveform;
        longint filter_i;
        longint filter_q;
        longint real_part;
        longint imag_part;
        waveform  = ((predecessor & 3) << 1) | new_bit;
        filter_i  = longint'(signed'(z_i[MF_WIDTH*waveform +: MF_WIDTH]));
        filter_q  = longint'(signed'(z_q[MF_WIDTH*waveform +: MF_WIDTH]));
        real_part = filter_i * cosine + filter_q * sine;
        imag_part = filter_q * cosine - filter_i * sine;
        branch_metric[2*predecessor+new_bit] = saturate(real_part >>> BM_SHIFT, BRANCH_WIDTH);
        if (branch_metric[2*predecessor+new_bit] != real_part >>> BM_SHIFT) metric_saturations[real_part > 0]++;
        branch_error[2*predecessor+new_bit]  = saturate(imag_part >>> ERR_SHIFT, 14);
      end
    end

    step_decisions = 0;
    for (int state = 0; state < NUM_STATES; state++) begin
      int     lower;
      int     upper;
      int     chosen;
      int     error;
      longint lower_sum;
      longint upper_sum;
      lower = state >> 1;
      upper = lower + 8;
      lower_sum = reference_metric[lower] + branch_metric[2*lower + (state & 1)];
      upper_sum = reference_metric[upper] + branch_metric[2*upper + (state & 1)];
      chosen = (upper_sum > lower_sum) ? upper : lower;
      if (chosen == upper) step_decisions |= 1 << state;
      next_metric[state] = (chosen == upper) ? upper_sum : lower_sum;
      error = branch_error[2*chosen + (state & 1)];
      next_phase[state] = (reference_phase[chosen]
                           + int'(PHASE_STEP_TABLE[PHASE_WIDTH*(8*reference_set + (state & 7)) +: PHASE_WIDTH])
                           + (reference_freq[chosen] >>> 4)
                           + (error >>> KP_SHIFT)) & 4095;
      next_freq[state] = saturate(longint'(reference_freq[chosen] + (error >>> KI_SHIFT)), FREQ_WIDTH);
      if (next_freq[state] != reference_freq[chosen] + (error >>> KI_SHIFT)) frequency_saturations++;
    end

    step_best = 0;
    for (int state = 0; state < NUM_STATES; state++) begin
      reference_metric[state] = next_metric[state];
      reference_phase[state]  = next_phase[state];
      reference_freq[state]   = next_freq[state];
      if (next_metric[state] > next_metric[step_best]) step_best = state;
    end

    rising  = (step_best >> 1) & 1;
    falling = (step_best >> 2) & 1;
    product = longint'(rising - falling) * longint'(signed'(z_disc));
    step_timing = saturate(product, TIMING_WIDTH);
  endfunction

  // RUNS
  typedef struct {
    string name;
    int    set;
    real   h;
    int    symbols;
    real   theta;               // radians
    real   frequency;           // phase units a symbol
    real   delay;               // symbols, positive when sampled late
    int    frequency_estimate;  // freq_init
    int    spacing;             // cycles between steps
    real   amplitude;           // interpolated sample magnitude
    int    metric_wraps;        // least number of path metric wraps
    bit    frequency_limit;     // survivor frequency must saturate
    bit    metric_limit;        // branch metrics must saturate
  } packet_t;

  // "frequency limit" runs the survivor frequency into saturation: 2,050
  // phase units a symbol lies just past the most positive f of 2,047.9.
  // "full scale" drives filter outputs beyond the 14-bit branch metric. Its
  // carrier at 45 degrees keeps both parts of z below 2^15 on the first
  // steps, where the opposite phase hypotheses reach the negative limit.
  packet_t packets [8] = '{
    '{"aligned",         3, 0.49, 400,  1.0,    0.0,  0.0,   0,       40,  600.0, 2, 0, 0},
    '{"offset, late",    6, 0.55, 300, -2.2,   30.0,  0.06,  30 * 16, 40,  600.0, 1, 0, 0},
    '{"offset, early",   1, 0.45, 300,  2.9,  -20.0, -0.06, -18 * 16, 40,  400.0, 1, 0, 0},
    '{"highest set",     7, 0.57, 200,  0.3,    0.0,  0.0,   0,       40,  720.0, 1, 0, 0},
    '{"shortest loop",   0, 0.43, 200, -0.7,   10.0,  0.0,   10 * 16, 12,  600.0, 1, 0, 0},
    '{"frequency limit", 4, 0.51, 150,  0.4, 2050.0,  0.0,   32767,   40,  600.0, 1, 1, 0},
    '{"full scale",      5, 0.53, 150,  0.785,  5.0,  0.0,   5 * 16,  40, 1300.0, 1, 0, 1},
    '{"after flush",     2, 0.47, 100,  0.0,    0.0,  0.0,   0,       40,  600.0, 0, 0, 0}
  };

  string VECTOR_PACKETS [2] = '{"p0", "p1"};
  int    CUT_DELAYS [4] = '{5, 12, 9, 13};   // clear twice, then start twice

  // OUTPUT MONITOR
  int expected_decisions [$];
  int expected_best      [$];
  int expected_timing    [$];
  longint expected_metrics [$];         // 16 a step
  int     step_cycles [$];              // cycle of each z_valid
  localparam int DECISION_LATENCY = 14;
  localparam int TIMING_LATENCY   = 15;
  int observed_decisions [MAX_SYMBOLS+1];
  int observed_best      [MAX_SYMBOLS+1];
  int observed_steps;
  int observed_timing    [MAX_SYMBOLS+1];
  int timing_count;

  always @(posedge clk) begin
    if (decision_valid === 1'b1) begin
      if (expected_decisions.size() == 0) begin
        fail("decision_valid without a step");
      end else begin
        int want_decisions;
        int want_best;
        want_decisions = expected_decisions.pop_front();
        want_best = expected_best.pop_front();
        if (cycle - step_cycles[0] != DECISION_LATENCY) begin
          fail($sformatf("decision_valid %0d cycles after z_valid", cycle - step_cycles[0]));
        end
        if (int'(decisions) != want_decisions || int'(best_state) != want_best) begin
          fail($sformatf("step %0d: decisions %04h best %0d, expected %04h best %0d",
                         observed_steps + 1, decisions, best_state, want_decisions, want_best));
        end
        for (int state = 0; state < NUM_STATES; state++) begin
          longint want_metric;
          want_metric = expected_metrics.pop_front();
          if (dut.path_metrics[state] != METRIC_WIDTH'(want_metric)) begin
            fail($sformatf("step %0d: path metric %0d is %0d, expected %0d modulo 2^18",
                           observed_steps + 1, state, dut.path_metrics[state], want_metric));
          end
        end
      end
      observed_steps++;
      observed_decisions[observed_steps] = int'(decisions);
      observed_best[observed_steps] = int'(best_state);
    end
    if (timing_valid === 1'b1) begin
      if (expected_timing.size() == 0) begin
        fail("timing_valid without a step");
      end else begin
        int want_timing;
        want_timing = expected_timing.pop_front();
        if (cycle - step_cycles.pop_front() != TIMING_LATENCY) fail("timing_valid not 15 cycles after z_valid");
        if (int'(signed'(timing_error)) != want_timing) begin
          fail($sformatf("step %0d: timing error %0d, expected %0d", timing_count + 1, signed'(timing_error), want_timing));
        end
      end
      timing_count++;
      observed_timing[timing_count] = int'(signed'(timing_error));
    end
    if (decision_valid === 1'bx || timing_valid === 1'bx) begin
      fail("unknown output valid");
    end
    cycle++;
  end

  // STIMULUS
  task automatic pulse_start(input int set, input int frequency);
    @(negedge clk);
    start     = 1'b1;
    set_index = 3'(set);
    freq_init = FREQ_WIDTH'(frequency);
    @(negedge clk);
    start     = 1'b0;
    set_index = 3'bx;
    freq_init = 'x;
    reference_start(set, frequency);
    observed_steps = 0;
    timing_count   = 0;

    // Start state
    for (int state = 0; state < NUM_STATES; state++) begin
      if (dut.path_metrics[state] != '0) fail($sformatf("path metric %0d not zero after start", state));
      if (int'(dut.phases[state]) != state * 256) fail($sformatf("phase %0d is %0d after start", state, dut.phases[state]));
      if (dut.u_phase_update.freqs[state] != FREQ_WIDTH'(frequency)) fail($sformatf("frequency %0d not loaded at start", state));
    end
  endtask

  // Drives the filter outputs already set up and queues what the step must give
  task automatic send_step(input int spacing);
    int step_decisions;
    int step_best;
    int step_timing;

    z_valid = 1'b1;
    step_cycles.push_back(cycle);
    reference_step(step_decisions, step_best, step_timing);
    for (int state = 0; state < NUM_STATES; state++) begin
      expected_metrics.push_back(reference_metric[state]);
    end
    expected_decisions.push_back(step_decisions);
    expected_best.push_back(step_best);
    expected_timing.push_back(step_timing);
    @(negedge clk);
    z_valid = 1'b0;
    repeat (spacing - 1) @(negedge clk);
  endtask

  task automatic send_symbol(input int set, input int symbol, input int spacing);
    @(negedge clk);
    make_symbol(set, symbol);
    send_step(spacing);
  endtask

  task automatic run_packet(input packet_t packet);
    string name;
    int    set;
    int    symbols;
    real   delay;
    int    spacing;
    int    state;
    int  bit_errors;
    int  best_errors;
    real timing_sum;
    int  transitions;

    name    = packet.name;
    set     = packet.set;
    symbols = packet.symbols;
    delay   = packet.delay;
    spacing = packet.spacing;
    tx_h         = packet.h;
    tx_theta     = packet.theta;
    tx_frequency = 2.0 * PI * packet.frequency / 4096.0;
    tx_delay     = delay;
    tx_amplitude = packet.amplitude;
    // Below 15 cycles the next symbol would change z_disc before the
    // timing error of this one is formed.
    disc_held = (spacing < 15);
    for (int symbol = -8; symbol <= MAX_SYMBOLS + 8; symbol++) begin
      tx_bits[symbol] = $urandom_range(1);
    end

    pulse_start(set, packet.frequency_estimate);
    frequency_saturations = 0;
    metric_saturations = '{0, 0};
    for (int symbol = 0; symbol < symbols; symbol++) begin
      send_symbol(set, symbol, spacing);
    end
    repeat (20) @(negedge clk);

    if (observed_steps != symbols || timing_count != symbols) begin
      fail($sformatf("%s: %0d steps and %0d timing errors for %0d symbols", name, observed_steps, timing_count, symbols));
    end

    // Trace back from the last best state. Step n decides b[n].
    state = observed_best[symbols];
    bit_errors = 0;
    for (int step = symbols; step >= 1; step--) begin
      if (step >= FIRST_CHECKED_STEP && step <= symbols - UNCHECKED_TAIL && (state & 1) != tx_bits[step]) begin
        bit_errors++;
        $display("%s: bit error at step %0d", name, step);
      end
      state = (((observed_decisions[step] >> state) & 1) << 3) | (state >> 1);
    end

    // Best state against the transmitted bits, and the timing error sign
    best_errors = 0;
    timing_sum = 0.0;
    transitions = 0;
    for (int step = FIRST_CHECKED_STEP; step <= symbols; step++) begin
      int truth;
      truth = 8 * tx_bits[step-3] + 4 * tx_bits[step-2] + 2 * tx_bits[step-1] + tx_bits[step];
      if (observed_best[step] != truth) best_errors++;
      if (tx_bits[step-2] != tx_bits[step-1]) begin
        timing_sum += real'(observed_timing[step]);
        transitions++;
      end
    end

    $display("%s: %0d steps, %0d bit errors, %0d best-state misses, mean timing error on transitions %0.1f, metric of state 0 %0d",
             name, symbols, bit_errors, best_errors, timing_sum / real'(transitions), reference_metric[0]);

    if (bit_errors != 0) fail($sformatf("%s: %0d bit errors after traceback", name, bit_errors));
    if (delay == 0.0 && !packet.frequency_limit && !packet.metric_limit && best_errors * 20 > symbols) fail($sformatf("%s: best state missed %0d times", name, best_errors));
    if (delay > 0.0 && timing_sum <= 0.0) fail($sformatf("%s: late sampling gave a timing error of sign %0.1f", name, timing_sum));
    if (delay < 0.0 && timing_sum >= 0.0) fail($sformatf("%s: early sampling gave a timing error of sign %0.1f", name, timing_sum));
    if (packet.frequency_limit && frequency_saturations == 0) fail($sformatf("%s: the survivor frequency never saturated", name));
    if (packet.metric_limit && (metric_saturations[0] == 0 || metric_saturations[1] == 0)) begin
      fail($sformatf("%s: branch metrics saturated %0d times low and %0d high", name, metric_saturations[0], metric_saturations[1]));
    end
    if (reference_metric[0] < longint'(packet.metric_wraps) << METRIC_WIDTH) begin
      fail($sformatf("%s: path metrics wrapped fewer than %0d times", name, packet.metric_wraps));
    end
  endtask

  // MODEL VECTORS
  // The model's own outputs are checked against the bench reference, which
  // the monitor then holds the RTL to.
  task automatic run_vectors(input string prefix);
    logic [31:0]  start_words [0:4];
    logic [271:0] input_words [0:MAX_SYMBOLS-1];
    logic [31:0]  output_words [0:MAX_SYMBOLS-1];
    int           steps;

    for (int step = 0; step < MAX_SYMBOLS; step++) begin
      input_words[step]  = '1;
      output_words[step] = '1;
    end
    $readmemh({prefix, "_start.hex"}, start_words);
    $readmemh({prefix, "_mf_out.hex"}, input_words);
    $readmemh({prefix, "_trellis_out.hex"}, output_words);
    steps = 0;
    while (steps < MAX_SYMBOLS && input_words[steps] !== '1) steps++;
    if (steps == 0 || output_words[steps-1] === '1 || (steps < MAX_SYMBOLS && output_words[steps] !== '1)) begin
      fail($sformatf("%s: no vectors, or inputs and outputs of unequal length", prefix));
      return;
    end

    pulse_start(int'(start_words[0][2:0]), int'(signed'(start_words[3][15:0])));
    for (int step = 0; step < steps; step++) begin
      int step_decisions;
      int step_best;
      int step_timing;
      longint saved_metric [NUM_STATES];
      int     saved_phase  [NUM_STATES];
      int     saved_freq   [NUM_STATES];

      @(negedge clk);
      z_i    = input_words[step][127:0];
      z_q    = input_words[step][255:128];
      z_disc = input_words[step][271:256];

      saved_metric = reference_metric;
      saved_phase  = reference_phase;
      saved_freq   = reference_freq;
      reference_step(step_decisions, step_best, step_timing);
      if (step_decisions != int'(output_words[step][15:0]) || step_best != int'(output_words[step][19:16])
          || step_timing != int'(signed'(output_words[step][31:20]))) begin
        fail($sformatf("%s step %0d: bench reference %04h %0d %0d, model %04h %0d %0d", prefix, step + 1,
                       step_decisions, step_best, step_timing, output_words[step][15:0], output_words[step][19:16],
                       signed'(output_words[step][31:20])));
      end
      reference_metric = saved_metric;
      reference_phase  = saved_phase;
      reference_freq   = saved_freq;
      send_step(40);
    end
    repeat (20) @(negedge clk);
    if (observed_steps != steps) fail($sformatf("%s: %0d of %0d steps seen", prefix, observed_steps, steps));
    $display("%s: %0d model steps compared", prefix, steps);
  endtask

  // RANDOM FILTER OUTPUTS
  // Full-range z, z_disc and freq_init reach every saturation, including a
  // negative branch metric on both predecessors of a state.
  task automatic run_random(input int steps);
    int frequency;

    // Start near a frequency limit, so that the random walk of f meets it
    frequency = 32767 - int'($urandom_range(255));
    pulse_start($urandom_range(7), $urandom_range(1) ? frequency : -frequency);
    metric_saturations = '{0, 0};
    frequency_saturations = 0;
    for (int step = 0; step < steps; step++) begin
      @(negedge clk);
      for (int waveform = 0; waveform < NUM_WAVEFORMS; waveform++) begin
        z_i[MF_WIDTH*waveform +: MF_WIDTH] = MF_WIDTH'($urandom());
        z_q[MF_WIDTH*waveform +: MF_WIDTH] = MF_WIDTH'($urandom());
      end
      z_disc = MF_WIDTH'($urandom());
      send_step(40);
    end
    repeat (20) @(negedge clk);
    if (observed_steps != steps) fail($sformatf("random: %0d of %0d steps seen", observed_steps, steps));
    if (metric_saturations[0] == 0 || metric_saturations[1] == 0 || frequency_saturations == 0) begin
      fail("random: a saturation was never reached");
    end
    $display("random: %0d steps, branch metric saturated %0d times low and %0d high, frequency %0d times",
             steps, metric_saturations[0], metric_saturations[1], frequency_saturations);
  endtask

  // A step cut short by clear or start must leave no output behind.
  task automatic cut_step(input logic use_start, input int delay_cycles);
    @(negedge clk);
    make_symbol(0, 0);
    z_valid = 1'b1;
    @(negedge clk);
    z_valid = 1'b0;
    repeat (delay_cycles - 1) @(negedge clk);
    if (use_start) begin
      start     = 1'b1;
      set_index = 3'd0;
      freq_init = '0;
    end else begin
      clear = 1'b1;
    end
    @(negedge clk);
    start = 1'b0;
    clear = 1'b0;
    repeat (40) @(negedge clk);
  endtask

  initial begin
    string units;

    rst_n     = 1'b0;
    clear     = 1'b0;
    start     = 1'b0;
    z_valid   = 1'b0;
    set_index = '0;
    freq_init = '0;
    z_i       = '0;
    z_q       = '0;
    z_disc    = '0;
    repeat (3) @(negedge clk);
    if (decision_valid !== 1'b0 || timing_valid !== 1'b0) fail("output valid not low in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // MODEL VECTORS
    if (!$value$plusargs("units=%s", units)) begin
      fail("no +units=FOLDER of model vectors");
    end else begin
      foreach (VECTOR_PACKETS[packet]) begin
        run_vectors({units, "/", VECTOR_PACKETS[packet]});
      end
    end

    // RANDOM
    run_random(300);

    // NOISELESS PACKETS
    // The last one follows the flushes, and the one with steps 12 cycles
    // apart closes the phase loop as fast as it can run.
    foreach (packets[packet]) begin
      if (packet == $size(packets) - 1) begin
        for (int cut = 0; cut < 4; cut++) begin
          cut_step(cut[1], CUT_DELAYS[cut]);
        end
      end
      run_packet(packets[packet]);
    end

    if (expected_decisions.size() != 0 || expected_timing.size() != 0) fail("steps without output");
    if (errors != 0) begin
      $fatal(1, "FAIL trellis_tb: %0d errors", errors);
    end
    $display("PASS trellis_tb");
    $finish;
  end

endmodule
