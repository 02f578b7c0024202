// ============================================================================
// ptp_time_tb.sv
// Local time and media clocks against true PTP time
// ============================================================================

module ptp_time_tb;

  // Edges are placed on a femtosecond grid from exact rational periods,
  // which keeps the mean clock rates exact over any number of cycles.
  timeunit 1fs;
  timeprecision 1fs;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ptp_clk = 1'b0;
  logic        ptp_rst = 1'b1;
  logic [79:0] tod_time = '0;
  logic        tod_sync = 1'b0;
  logic [31:0] local_ns;
  logic [31:0] local_ns_lead;
  logic        time_valid;
  logic [31:0] media_90k;
  logic [27:0] media_90k_phase;
  logic [31:0] media_48k;
  logic [27:0] media_48k_phase;

  vxp_ptp_time dut (
    .clk             (clk),
    .rst             (rst),
    .ptp_clk         (ptp_clk),
    .ptp_rst         (ptp_rst),
    .tod_time        (tod_time),
    .tod_sync        (tod_sync),
    .local_ns        (local_ns),
    .local_ns_lead   (local_ns_lead),
    .time_valid      (time_valid),
    .media_90k       (media_90k),
    .media_90k_phase (media_90k_phase),
    .media_48k       (media_48k),
    .media_48k_phase (media_48k_phase)
  );

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  localparam longint NS     = 64'd1_000_000;
  localparam longint SECOND = 64'd1_000_000_000_000_000;

  // The bound adds three parts. local_ns is read in whole ns (1 ns). A load
  // is off by the whole-ns capture and by the synchronizer phase, up to one
  // core_clk period (1 ns). A trim from one whole-ns error carries the load
  // errors of two captures into the next interval (2 ns).
  localparam real BOUND_NS = 4.0;

  typedef struct {
    string  name;
    longint interval;
    int     ppm;
    int     captures;
    int     step_capture;
    longint step_ns;
  } case_t;

  // Interval in ptp_clk cycles, core_clk offset in ppm (positive is fast),
  // captures in all, and a PTP step halfway into the interval that ends at
  // step_capture. The 1 s cases end at the first checked capture because
  // each interval costs 1.1e9 core_clk cycles. At 100 ppm the error before
  // captures 3 and 4 is 100 us, and an error within the bound at capture 5
  // shows a loop gain within 4e-5 of 1.
  //
  // Steps of 200 ppm of the interval and less are below the size that is
  // taken as a step at once, so only the agreement of two captures keeps
  // them out of the increment. The 10ms_slow_ahead and 10ms_slow_back steps
  // fall before the offset is removed, with the sign of the offset's error
  // and against it.
  case_t cases[$] = '{
    '{"8cyc",            8,         0,    1000, 0, 0},
    '{"9cyc",            9,         0,    1000, 0, 0},
    '{"8cyc_fast",       8,         100,  1000, 0, 0},
    '{"9cyc_slow",       9,         -100, 1000, 0, 0},
    '{"1ms_step",        250000,    0,    8,    6, 200},
    '{"10ms",            2500000,   0,    10,   0, 0},
    '{"10ms_fast",       2500000,   100,  10,   0, 0},
    '{"10ms_slow",       2500000,   -100, 10,   0, 0},
    '{"10ms_step",       2500000,   0,    12,   7, -300000},
    '{"10ms_small_step", 2500000,   0,    8,    6, 2000},
    '{"10ms_slow_ahead", 2500000,   -100, 6,    4, 1500},
    '{"10ms_slow_back",  2500000,   -100, 8,    4, -1500},
    '{"10ms_slow_late",  2500000,   -100, 8,    6, -1500},
    '{"100ms",           25000000,  0,    6,    0, 0},
    '{"100ms_fast",      25000000,  100,  6,    0, 0},
    '{"100ms_slow",      25000000,  -100, 6,    0, 0},
    '{"100ms_step",      25000000,  0,    8,    6, 20000},
    '{"1s",              250000000, 0,    5,    0, 0},
    '{"1s_fast",         250000000, 100,  5,    0, 0},
    '{"1s_slow",         250000000, -100, 5,    0, 0}
  };

  case_t active;

  // Capture 1 only arms the design and capture 2 loads local time. The
  // errors before captures 3 and 4 are the untrimmed rate over one interval,
  // which the trim removes once two captures agree on it, so checks start
  // at capture 5. A step is loaded at its own capture and never trimmed, so
  // only the error before that capture is not checked.
  localparam int FIRST_CHECKED = 5;

  // A slow core_clk puts local time behind PTP time and a PTP step back puts
  // it ahead, and the other way round for a fast core_clk. Such a step before
  // the offset is removed leaves a rate over of the other sign, which the
  // next capture does not agree with either, so the offset is removed two
  // captures after the step. Checks then start at the capture after that.
  function automatic int first_checked();
    bit against;
    against = (active.ppm > 0) == (active.step_ns > 0);
    if (active.ppm != 0 && active.step_capture != 0 && active.step_capture < FIRST_CHECKED && against) begin
      return active.step_capture + 3;
    end
    return FIRST_CHECKED;
  endfunction

  function automatic bit checked(int capture);
    if (capture < first_checked() || capture > active.captures) return 0;
    return capture != active.step_capture;
  endfunction

  // --------------------------------------------------------------------------
  // True PTP time
  // --------------------------------------------------------------------------

  // Every rising ptp_clk edge falls on a whole ns. The second changes
  // 114 ms after the start and linear time wraps 2^32 at 1.5 s.
  localparam longint START_SECONDS  = 64'd1_700_000_001;
  localparam longint START_NS       = 64'd886_245_120;
  localparam longint FIRST_PTP_EDGE = 64'd3_370_000;

  longint step_fs;
  longint step_size_fs;

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient = value / divisor;
    if ((value % divisor != 0) && (value < 0)) quotient--;
    return quotient;
  endfunction

  function automatic void ptp_at(input longint at_fs, output longint seconds,
                                 output longint within_fs);
    longint offset_fs = START_NS * NS + (at_fs - FIRST_PTP_EDGE);
    longint carry;
    if (step_size_fs != 0 && at_fs >= step_fs) offset_fs += step_size_fs;
    carry = floor_div(offset_fs, SECOND);
    seconds = START_SECONDS + carry;
    within_fs = offset_fs - carry * SECOND;
  endfunction

  function automatic real local_error(input longint at_fs, input logic [31:0] value);
    longint seconds;
    longint within_fs;
    logic [63:0] linear;
    ptp_at(at_fs, seconds, within_fs);
    linear = 64'(seconds) * 64'd1_000_000_000 + 64'(within_fs / NS);
    return real'($signed(value - linear[31:0])) - real'(within_fs % NS) / real'(NS);
  endfunction

  // The media time is tick x period + phase, with the phase in 2^-12 ns as
  // the release time arithmetic reads it.
  function automatic real media_error(input longint at_fs, input longint rate,
                                      input logic [31:0] count, input logic [27:0] phase);
    longint seconds;
    longint within_fs;
    longint ticks;
    logic [63:0] count_true;
    real period_ns;
    ptp_at(at_fs, seconds, within_fs);
    period_ns = 1.0e9 / real'(rate);
    ticks = (within_fs / 1000) * rate / 64'd1_000_000_000_000;
    count_true = 64'(seconds) * 64'(rate) + 64'(ticks);
    return real'($signed(count - count_true[31:0])) * period_ns + real'(phase) / 4096.0
         - (real'(within_fs) / real'(NS) - real'(ticks) * period_ns);
  endfunction

  // --------------------------------------------------------------------------
  // core_clk
  // --------------------------------------------------------------------------

  // Period 8e12 / (9 (1e6 + ppm)) fs
  localparam longint PERIOD_NUMERATOR = 64'd8_000_000_000_000;

  longint period_denominator;
  longint period_whole;
  longint period_excess;
  longint period_remainder;
  longint last_rise = -1;
  longint previous_rise = -1;
  bit     core_reset = 1'b1;

  function automatic void set_rate(int ppm);
    period_denominator = 9 * (64'd1_000_000 + longint'(ppm));
    period_whole = PERIOD_NUMERATOR / period_denominator;
    period_excess = PERIOD_NUMERATOR - period_whole * period_denominator;
  endfunction

  function automatic longint core_period();
    period_remainder += period_excess;
    if (period_remainder >= period_denominator) begin
      period_remainder -= period_denominator;
      return period_whole + 1;
    end
    return period_whole;
  endfunction

  // core_clk is high for no time. It falls in the NBA region of its own
  // rising edge, which the design cannot see because it uses rising edges
  // only. One timed wait a cycle instead of two nearly doubles the speed.
  initial begin
    set_rate(0);
    forever begin
      #(core_period());
      rst = core_reset;
      clk = 1'b1;
      previous_rise = last_rise;
      last_rise = $time;
    end
  end

  always @(posedge clk) clk <= 1'b0;

  // --------------------------------------------------------------------------
  // ptp_clk, time of day and measurement
  // --------------------------------------------------------------------------

  // Samples between captures, in ptp_clk cycles
  localparam longint SAMPLE_STRIDE = 1024;

  longint ptp_edges;
  longint next_sync_edge;
  int     syncs;
  real    errors[$];
  real    peak_local;
  real    peak_media;
  bit     invalid_seen;
  bit     ptp_reset = 1'b1;
  event   case_done;

  // Time of day counters
  longint tod_seconds;
  longint tod_ns;
  longint step_edge = -1;
  longint sample_countdown;

  function automatic void set_tod(longint edge_index);
    longint within_fs;
    ptp_at(FIRST_PTP_EDGE + (edge_index - 1) * 4 * NS, tod_seconds, within_fs);
    tod_ns = within_fs / NS;
  endfunction

  // ptp_clk falls at once too. The time of day for the next edge is a
  // nonblocking assignment, so the design samples the old value.
  initial begin
    #(FIRST_PTP_EDGE);
    forever begin
      ptp_rst = ptp_reset;
      ptp_clk = 1'b1;
      #(4 * NS);
    end
  end

  always @(posedge ptp_clk) begin
    ptp_clk <= 1'b0;
    ptp_edges++;

    // Measure
    sample_countdown--;
    if (tod_sync) begin
      syncs++;
      measure(syncs, 1'b1);
      if (syncs == active.captures) ->case_done;
      next_sync_edge = ptp_edges + ((syncs == 1) ? 8 : active.interval);
      sample_countdown = 2 * SAMPLE_STRIDE;
    end else if (sample_countdown == 0) begin
      measure(syncs + 1, 1'b0);
      sample_countdown = SAMPLE_STRIDE;
    end

    // Time of day for the next edge
    if (ptp_edges + 1 == step_edge) begin
      set_tod(step_edge);
    end else begin
      tod_ns += 4;
      if (tod_ns >= 64'd1_000_000_000) begin
        tod_ns -= 64'd1_000_000_000;
        tod_seconds++;
      end
    end
    tod_time <= {tod_seconds[47:0], tod_ns[31:0]};
    tod_sync <= (ptp_edges + 1 == next_sync_edge) && !ptp_reset;
  end

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Outputs read here still hold the values of the last core_clk edge
  // before now. local_ns stands for the time of that edge, and the lead
  // outputs for two periods later.
  task automatic measure(int capture, bit at_capture);
    longint edge_fs;
    longint lead_fs;
    real    local_value;
    real    media_value;
    edge_fs = (last_rise < $time) ? last_rise : previous_rise;
    lead_fs = edge_fs + 2 * period_whole;
    local_value = local_error(edge_fs, local_ns);
    if (at_capture && capture >= 3 && capture <= active.captures) errors.push_back(local_value);
    if (!checked(capture)) return;

    if (!time_valid) invalid_seen = 1;
    peak_local = (magnitude(local_value) > peak_local) ? magnitude(local_value) : peak_local;
    media_value = magnitude(media_error(lead_fs, 90000, media_90k, media_90k_phase));
    peak_media = (media_value > peak_media) ? media_value : peak_media;
    media_value = magnitude(media_error(lead_fs, 48000, media_48k, media_48k_phase));
    peak_media = (media_value > peak_media) ? media_value : peak_media;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  function automatic string signed_ns(real value);
    return (value >= 0.0) ? $sformatf("+%0.1f", value) : $sformatf("%0.1f", value);
  endfunction

  function automatic string signed_ppm(int ppm);
    string text;
    text = (ppm > 0) ? $sformatf("+%0d", ppm) : $sformatf("%0d", ppm);
    while (text.len() < 4) text = {" ", text};
    return text;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  task automatic run_case(case_t setting, output bit passed);
    string listed;
    string remark;
    int    first_shown;

    // Both resets are applied by the clock processes. An edge control here
    // would add a trigger check to every time step.
    core_reset = 1'b1;
    ptp_reset = 1'b1;
    #(65 * NS);
    active = setting;
    set_rate(setting.ppm);
    step_size_fs = 0;
    step_edge = -1;
    set_tod(ptp_edges + 1);
    syncs = 0;
    errors.delete();
    peak_local = 0.0;
    peak_media = 0.0;
    invalid_seen = 0;
    next_sync_edge = ptp_edges + 24;
    sample_countdown = -1;
    core_reset = 1'b0;
    ptp_reset = 1'b0;

    // Step on a rising ptp_clk edge
    if (setting.step_capture != 0) begin
      step_edge = next_sync_edge + 8 + longint'(setting.step_capture - 3) * setting.interval
                + setting.interval / 2;
      step_fs = FIRST_PTP_EDGE + (step_edge - 1) * 4 * NS;
      step_size_fs = setting.step_ns * NS;
    end

    @(case_done);

    // Result
    passed = !invalid_seen && (peak_local <= BOUND_NS) && (peak_media <= BOUND_NS);
    first_shown = (errors.size() > 6) ? errors.size() - 6 : 0;
    for (int i = first_shown; i < errors.size(); i++) begin
      listed = {listed, " ", signed_ns(errors[i])};
    end
    if (invalid_seen) remark = ", time not valid";
    $display("ptp_time %s %9d ptp_clk %s ppm  before captures %0d-%0d:%s ns  worst from %0d: %0.1f ns, media %0.1f ns%s  %s",
             padded(setting.name, 15), setting.interval, signed_ppm(setting.ppm),
             first_shown + 3, errors.size() + 2, listed, first_checked(), peak_local, peak_media,
             remark, passed ? "pass" : "FAIL");
  endtask

  initial begin
    string selected;
    int    failures;
    int    runs;
    bit    passed;

    // Case names only
    if ($test$plusargs("list")) begin
      foreach (cases[i]) $display("%s", cases[i].name);
      $finish;
    end

    if (!$value$plusargs("case=%s", selected)) selected = "";
    failures = 0;
    runs = 0;
    foreach (cases[i]) begin
      if (selected == "" || selected == cases[i].name) begin
        run_case(cases[i], passed);
        runs++;
        if (!passed) failures++;
      end
    end

    if (runs == 0) begin
      $display("PTP_TIME FAIL no case %s", selected);
      $fatal(1);
    end else if (failures != 0) begin
      $display("PTP_TIME FAIL %0d of %0d cases (bound %0.1f ns)", failures, runs, BOUND_NS);
      $fatal(1);
    end
    $display("PTP_TIME PASS %0d cases (bound %0.1f ns)", runs, BOUND_NS);
    $finish;
  end

endmodule
