// ============================================================================
// vxp_ptp_time.sv
// Time-of-day capture, crossing and local time counters
// ============================================================================

module vxp_ptp_time (
  input  logic         clk,
  input  logic         rst,
  input  logic         ptp_clk,
  input  logic         ptp_rst,
  input  logic [79:0]  tod_time,
  input  logic         tod_sync,
  output logic [31:0]  local_ns,
  output logic [31:0]  local_ns_lead,
  output logic         time_valid,
  output logic [31:0]  media_90k,
  output logic [27:0]  media_90k_phase,
  output logic [31:0]  media_48k,
  output logic [27:0]  media_48k_phase
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Time is kept in units of 2^-24 ns. The media phases count the same units
  // and wrap at one tick of their clock.
  localparam logic [25:0] INCREMENT_NOMINAL = 26'd14913081;
  localparam logic [25:0] INCREMENT_LOW     = INCREMENT_NOMINAL - 26'd4096;
  localparam logic [25:0] INCREMENT_HIGH    = INCREMENT_NOMINAL + 26'd4096;
  localparam logic [39:0] TICK_90K          = 40'd186413511111;
  localparam logic [39:0] TICK_48K          = 40'd349525333333;

  // Delay from the tod_time sample to the first local_ns of a capture, in
  // 2^-24 ns: one ptp_clk period, half a core_clk period of synchronizer
  // phase on average and 26 core_clk periods, plus half a ns because
  // tod_time truncates to whole ns (28.06 ns in all).
  localparam logic [53:0] LOAD_LATENCY = 54'd470694116;

  localparam logic [31:0] SECOND_NS  = 32'd1000000000;
  localparam logic [31:0] SECOND_90K = 32'd90000;
  localparam logic [31:0] SECOND_48K = 32'd48000;

  localparam int ITERATIONS = 17;

  // Trim of the increment. It carries 8 fraction bits below the 2^-24 ns of
  // the counter, so one step is 2^-32 ns a cycle (0.26 ns over 1 s).
  localparam int FINE_BITS = 8;

  // A capture error below 2^25 units (2 ns) is within the noise of two loads
  // (1 ns of tod_time truncation and up to a core_clk period of synchronizer
  // phase), so it leaves the increment alone. An error of 2^44 units (1 ms)
  // or more is a step of PTP time at any countable interval.
  localparam int ERROR_FLOOR_BIT   = 25;
  localparam int ERROR_CEILING_BIT = 44;
  localparam int QUOTIENT_BITS     = 21;

  // --------------------------------------------------------------------------
  // ptp_clk side
  // --------------------------------------------------------------------------

  logic [31:0] tod_seconds_port;
  logic [31:0] tod_nanoseconds_port;
  logic        tod_sync_port;
  logic        tod_in_range;
  logic [61:0] capture_hold;
  logic        capture_hold_valid;
  logic        capture_toggle;
  logic        capture_armed;
  logic        ptp_reset_state;

  // Seconds above bit 31 do not change any result modulo 2^32
  always_ff @(posedge ptp_clk) begin
    tod_seconds_port     <= tod_time[63:32];
    tod_nanoseconds_port <= tod_time[31:0];
  end

  assign tod_in_range = (tod_nanoseconds_port < 32'd1000000000);

  always_ff @(posedge ptp_clk) begin
    if (ptp_rst) begin
      tod_sync_port <= 1'b0;
    end else begin
      tod_sync_port <= tod_sync;
    end
  end

  // The first capture after a reset only arms the capture, so it is dropped.
  // A nanoseconds field of 10^9 or more is not a time and is ignored.
  always_ff @(posedge ptp_clk) begin
    if (ptp_rst) begin
      capture_toggle     <= 1'b0;
      capture_hold_valid <= 1'b0;
      capture_armed      <= 1'b0;
    end else if (tod_sync_port && tod_in_range) begin
      capture_armed <= 1'b1;
      if (capture_armed) begin
        capture_toggle     <= ~capture_toggle;
        capture_hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ptp_clk) begin
    if (tod_sync_port && tod_in_range && capture_armed) begin
      capture_hold <= {tod_seconds_port, tod_nanoseconds_port[29:0]};
    end
  end

  always_ff @(posedge ptp_clk) begin
    ptp_reset_state <= ptp_rst;
  end

  // --------------------------------------------------------------------------
  // Crossing into core_clk
  // --------------------------------------------------------------------------

  logic toggle_sync;
  logic toggle_seen;
  logic ptp_reset_sync;
  logic capture_event;

  vxp_sync_bit u_toggle_sync (
    .clk      (clk),
    .async_in (capture_toggle),
    .sync_out (toggle_sync)
  );

  vxp_sync_bit u_reset_sync (
    .clk      (clk),
    .async_in (ptp_reset_state),
    .sync_out (ptp_reset_sync)
  );

  // The edge detector follows the toggle in reset too, so a core reset alone
  // never turns an old capture into a new one.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // capture_hold and capture_hold_valid changed with the toggle and have been
  // stable for at least two core_clk edges when the edge is seen.
  assign capture_event = (toggle_sync != toggle_seen) && capture_hold_valid;

  // --------------------------------------------------------------------------
  // Capture arithmetic
  // --------------------------------------------------------------------------

  logic [4:0]  step;
  logic        busy;
  logic [4:0]  step_next;
  logic        busy_next;
  logic        step_first;
  logic        step_divide;
  logic        step_shift;
  logic        step_sum;
  logic [31:0] seconds;
  logic [29:0] nanoseconds;
  logic [53:0] nanoseconds_late;

  logic [31:0] product_linear;
  logic [31:0] product_90k;
  logic [31:0] product_48k;

  logic [55:0] remainder_90k;
  logic [55:0] remainder_48k;
  logic [55:0] divisor_90k;
  logic [55:0] divisor_48k;
  logic [16:0] quotient_90k;
  logic [16:0] quotient_48k;
  logic [56:0] trial_90k;
  logic [56:0] trial_48k;

  logic [31:0] digit_linear;
  logic [31:0] digit_90k;
  logic [31:0] digit_48k;

  logic        load;
  logic [31:0] load_linear;
  logic [23:0] load_fraction;
  logic [31:0] load_90k;
  logic [31:0] load_48k;
  logic [39:0] load_phase_90k;
  logic [39:0] load_phase_48k;

  // Sequence
  always_comb begin
    busy_next = busy;
    step_next = step;
    if (!busy) begin
      if (capture_event) begin
        busy_next = 1'b1;
        step_next = 5'd0;
      end
    end else if (step == 5'(ITERATIONS + 2)) begin
      busy_next = 1'b0;
    end else begin
      step_next = step + 5'd1;
    end
  end

  // The arithmetic steps are decoded a cycle ahead, one register per group of
  // readers, because busy and step alone would fan out to some 400 flops.
  always_ff @(posedge clk) begin
    if (rst || ptp_reset_sync) begin
      busy        <= 1'b0;
      step        <= 5'd0;
      load        <= 1'b0;
      step_first  <= 1'b0;
      step_divide <= 1'b0;
      step_shift  <= 1'b0;
      step_sum    <= 1'b0;
    end else begin
      busy        <= busy_next;
      step        <= step_next;
      load        <= busy && (step == 5'(ITERATIONS + 2));
      step_first  <= busy_next && (step_next == 5'd0);
      step_divide <= busy_next && (step_next != 5'd0) && (step_next <= 5'(ITERATIONS));
      step_shift  <= busy_next && (step_next != 5'd0) && (step_next <= 5'd16);
      step_sum    <= busy_next && (step_next > 5'(ITERATIONS));
    end
  end

  // Sample the held capture, then shift the seconds out two bits a step
  always_ff @(posedge clk) begin
    if (!busy && capture_event) begin
      seconds     <= capture_hold[61:30];
      nanoseconds <= capture_hold[29:0];
    end else if (step_shift) begin
      seconds <= {seconds[29:0], 2'd0};
    end
  end

  // Radix-4 digit multiples of the per-second constants
  always_comb begin
    digit_linear = SECOND_NS * 32'(seconds[31:30]);
    digit_90k    = SECOND_90K * 32'(seconds[31:30]);
    digit_48k    = SECOND_48K * 32'(seconds[31:30]);
  end

  assign trial_90k = {1'b0, remainder_90k} - {1'b0, divisor_90k};
  assign trial_48k = {1'b0, remainder_48k} - {1'b0, divisor_48k};

  // Step 0 adds the latency, steps 1 to 17 divide by the media ticks and
  // multiply the seconds two bits at a time, step 18 sums.
  always_ff @(posedge clk) begin
    if (step_first) begin
      nanoseconds_late <= {nanoseconds, 24'd0} + LOAD_LATENCY;
      remainder_90k    <= {2'd0, nanoseconds, 24'd0} + {2'd0, LOAD_LATENCY};
      remainder_48k    <= {2'd0, nanoseconds, 24'd0} + {2'd0, LOAD_LATENCY};
      divisor_90k      <= {TICK_90K, 16'd0};
      divisor_48k      <= {TICK_48K, 16'd0};
      quotient_90k     <= 17'd0;
      quotient_48k     <= 17'd0;
      product_linear   <= 32'd0;
      product_90k      <= 32'd0;
      product_48k      <= 32'd0;
    end else if (step_divide) begin
      if (!trial_90k[56]) begin
        remainder_90k <= trial_90k[55:0];
      end
      if (!trial_48k[56]) begin
        remainder_48k <= trial_48k[55:0];
      end
      quotient_90k <= {quotient_90k[15:0], ~trial_90k[56]};
      quotient_48k <= {quotient_48k[15:0], ~trial_48k[56]};
      divisor_90k  <= {1'b0, divisor_90k[55:1]};
      divisor_48k  <= {1'b0, divisor_48k[55:1]};
      if (step_shift) begin
        product_linear <= {product_linear[29:0], 2'd0} + digit_linear;
        product_90k    <= {product_90k[29:0], 2'd0} + digit_90k;
        product_48k    <= {product_48k[29:0], 2'd0} + digit_48k;
      end
    end else if (step_sum) begin
      load_linear    <= product_linear + 32'(nanoseconds_late[53:24]);
      load_fraction  <= nanoseconds_late[23:0];
      load_90k       <= product_90k + 32'(quotient_90k);
      load_48k       <= product_48k + 32'(quotient_48k);
      load_phase_90k <= remainder_90k[39:0];
      load_phase_48k <= remainder_48k[39:0];
    end
  end

  // --------------------------------------------------------------------------
  // Local time counter
  // --------------------------------------------------------------------------

  logic [55:0]          counter;
  logic [55:0]          counter_next;
  logic [25:0]          increment;
  logic [FINE_BITS-1:0] increment_fine;
  logic [FINE_BITS-1:0] fine_phase;
  logic [FINE_BITS:0]   fine_sum;
  logic                 fine_carry;
  logic [25:0]          increment_added;
  logic [31:0]          local_ns_mid;
  logic [2:0]           load_delay;

  // The fine bits accumulate on their own, and each carry raises the addend
  // by one unit two cycles later. The addend is a register, so the counter
  // and media phase adders are no deeper than with a plain increment, and all
  // three add the same amount, which keeps media time on local time.
  assign fine_sum     = {1'b0, fine_phase} + {1'b0, increment_fine};
  assign counter_next = counter + 56'(increment_added);

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_phase      <= '0;
      fine_carry      <= 1'b0;
      increment_added <= INCREMENT_NOMINAL;
    end else begin
      fine_phase      <= fine_sum[FINE_BITS-1:0];
      fine_carry      <= fine_sum[FINE_BITS];
      increment_added <= increment + 26'(fine_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= 56'd0;
    end else if (load) begin
      counter <= {load_linear, load_fraction};
    end else begin
      counter <= counter_next;
    end
  end

  // --------------------------------------------------------------------------
  // Increment trim
  // --------------------------------------------------------------------------

  logic [15:0]              interval_low;
  logic [15:0]              interval_high;
  logic                     interval_carry;
  logic                     interval_over;
  logic [31:0]              interval_length;
  logic [55:0]              counter_free;
  logic [28:0]              error_low;
  logic [55:0]              load_error;
  logic [55:0]              error_magnitude;
  logic                     error_small;
  logic                     error_large;
  logic                     error_negative;
  logic                     trim_subtract;
  logic                     trim_borrow;
  logic                     trim_check;
  logic                     trim_divide;
  logic                     trim_sum;
  logic                     trim_add;
  logic                     trim_write;
  logic [4:0]               divide_count;
  logic [52:0]              remainder;
  logic [52:0]              remainder_next;
  logic [33:0]              trial;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [QUOTIENT_BITS-2:0] rate_left;
  logic                     rate_left_negative;
  logic [QUOTIENT_BITS-1:0] rate_excess;
  logic                     rate_agrees;
  logic [QUOTIENT_BITS-2:0] trim_rate;
  logic                     trim_negative;
  logic [25+FINE_BITS:0]    increment_trimmed;

  // Core cycles between loads, in two halves. The carry into the upper half
  // is decoded a cycle early to keep the count off the critical path, and
  // interval_over marks an interval of 2^32 cycles (3.8 s) or more.
  always_ff @(posedge clk) begin
    if (rst) begin
      interval_low   <= 16'd0;
      interval_high  <= 16'd0;
      interval_carry <= 1'b0;
      interval_over  <= 1'b0;
    end else if (load) begin
      interval_low   <= 16'd1;
      interval_high  <= 16'd0;
      interval_carry <= 1'b0;
      interval_over  <= 1'b0;
    end else begin
      interval_low   <= interval_low + 16'd1;
      interval_high  <= interval_high + 16'(interval_carry);
      interval_carry <= (interval_low == 16'hfffe);
      interval_over  <= interval_over || (interval_carry && (interval_high == 16'hffff));
    end
  end

  // Free-running count and interval at the load
  always_ff @(posedge clk) begin
    if (load) begin
      counter_free    <= counter_next;
      interval_length <= interval_over ? '1 : {interval_high, interval_low};
    end
  end

  // Trim sequence
  always_ff @(posedge clk) begin
    if (rst || ptp_reset_sync) begin
      trim_subtract <= 1'b0;
      trim_borrow   <= 1'b0;
      trim_check    <= 1'b0;
      trim_divide   <= 1'b0;
      trim_sum      <= 1'b0;
      trim_add      <= 1'b0;
      trim_write    <= 1'b0;
      divide_count  <= 5'd0;
    end else begin
      trim_subtract <= load && time_valid && (load_delay == 3'd0);
      trim_borrow   <= trim_subtract;
      trim_check    <= trim_borrow;
      trim_sum      <= trim_divide && (divide_count == 5'd0);
      trim_add      <= trim_sum && !quotient[QUOTIENT_BITS-1];
      trim_write    <= trim_add;
      if (trim_check) begin
        trim_divide  <= !error_small && !error_large && (interval_length != '1);
        divide_count <= 5'(QUOTIENT_BITS - 1);
      end else if (trim_divide) begin
        trim_divide  <= (divide_count != 5'd0);
        divide_count <= divide_count - 5'd1;
      end
    end
  end

  // Error of the free-running count, in 2^-24 ns, over two cycles
  always_ff @(posedge clk) begin
    if (trim_subtract) begin
      error_low <= {1'b0, load_linear[3:0], load_fraction} - {1'b0, counter_free[27:0]};
    end
    if (trim_borrow) begin
      load_error <= {load_linear[31:4] - counter_free[55:28] - 28'(error_low[28]), error_low[27:0]};
    end
  end

  // The ones' complement stands in for the magnitude of a negative error,
  // one unit of 2^-24 ns short.
  assign error_magnitude = load_error ^ {56{load_error[55]}};
  assign error_small     = (error_magnitude[55:ERROR_FLOOR_BIT] == '0);
  assign error_large     = (error_magnitude[55:ERROR_CEILING_BIT] != '0);

  // Divide the error by the interval, giving the frequency error in
  // 2^-32 ns a cycle. The divisor is interval_length x 2^20 and the first
  // quotient bit has weight 2^20, so a set first bit marks an error of 4,096
  // units of 2^-24 ns a cycle (275 ppm) or more. That is more than the trim
  // range can explain, so it is taken as a step of PTP time and not trimmed.
  assign trial          = {1'b0, remainder[52:20]} - {2'b0, interval_length};
  assign remainder_next = trial[33] ? remainder : {trial[32:0], remainder[19:0]};

  always_ff @(posedge clk) begin
    if (trim_check) begin
      error_negative <= load_error[55];
      remainder      <= {1'b0, error_magnitude[ERROR_CEILING_BIT-1:0], 8'd0};
      quotient       <= '0;
    end else if (trim_divide) begin
      remainder <= remainder_next << 1;
      quotient  <= {quotient[QUOTIENT_BITS-2:0], ~trial[33]};
    end
  end

  // One load error cannot tell a step of PTP time from a frequency error, so
  // the trim takes only the rate that two consecutive captures agree on: the
  // smaller of this capture's rate and the rate left over from the previous
  // capture, when both have the same sign. The rate left over is the previous
  // rate less the trim made from it. A step is then measured once and never
  // trimmed, and a frequency offset is removed at the second capture that
  // measures it. A capture with no rate (an error below the floor, a step of
  // 275 ppm of the interval or 1 ms or more, an interval too long to count)
  // leaves no rate over.
  assign rate_excess = {1'b0, quotient[QUOTIENT_BITS-2:0]} - {1'b0, rate_left};
  assign rate_agrees = (error_negative == rate_left_negative);

  always_ff @(posedge clk) begin
    if (rst || ptp_reset_sync) begin
      rate_left          <= '0;
      rate_left_negative <= 1'b0;
    end else if (trim_check && (error_small || error_large || (interval_length == '1))) begin
      rate_left          <= '0;
      rate_left_negative <= 1'b0;
    end else if (trim_sum) begin
      rate_left_negative <= error_negative;
      if (quotient[QUOTIENT_BITS-1]) begin
        rate_left <= '0;
      end else if (!rate_agrees) begin
        rate_left <= quotient[QUOTIENT_BITS-2:0];
      end else if (rate_excess[QUOTIENT_BITS-1]) begin
        rate_left <= '0;
      end else begin
        rate_left <= rate_excess[QUOTIENT_BITS-2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trim_sum) begin
      trim_negative <= error_negative;
      if (!rate_agrees) begin
        trim_rate <= '0;
      end else if (rate_excess[QUOTIENT_BITS-1]) begin
        trim_rate <= quotient[QUOTIENT_BITS-2:0];
      end else begin
        trim_rate <= rate_left;
      end
    end
  end

  // Add the agreed rate, then hold the increment within its range
  always_ff @(posedge clk) begin
    if (trim_add) begin
      if (trim_negative) begin
        increment_trimmed <= {increment, increment_fine} - (26+FINE_BITS)'(trim_rate);
      end else begin
        increment_trimmed <= {increment, increment_fine} + (26+FINE_BITS)'(trim_rate);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      increment      <= INCREMENT_NOMINAL;
      increment_fine <= '0;
    end else if (trim_write) begin
      if (increment_trimmed < {INCREMENT_LOW, FINE_BITS'(0)}) begin
        {increment, increment_fine} <= {INCREMENT_LOW, FINE_BITS'(0)};
      end else if (increment_trimmed > {INCREMENT_HIGH, FINE_BITS'(0)}) begin
        {increment, increment_fine} <= {INCREMENT_HIGH, FINE_BITS'(0)};
      end else begin
        {increment, increment_fine} <= increment_trimmed;
      end
    end
  end

  // Output stages
  always_ff @(posedge clk) begin
    if (rst) begin
      local_ns_lead <= 32'd0;
      local_ns_mid  <= 32'd0;
      local_ns      <= 32'd0;
    end else begin
      local_ns_lead <= counter[55:24];
      local_ns_mid  <= local_ns_lead;
      local_ns      <= local_ns_mid;
    end
  end

  // Valid from the first load after a core reset until a ptp_clk reset. It
  // rises with the first loaded value on local_ns, three cycles after the load.

  always_ff @(posedge clk) begin
    if (rst || ptp_reset_sync) begin
      load_delay <= 3'd0;
      time_valid <= 1'b0;
    end else begin
      load_delay <= {load_delay[1:0], load};
      if (load_delay[2]) begin
        time_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Media clocks
  // --------------------------------------------------------------------------

  logic [39:0] phase_90k;
  logic [39:0] phase_48k;
  logic [31:0] count_90k;
  logic [31:0] count_48k;
  logic [39:0] phase_90k_sum;
  logic [39:0] phase_48k_sum;
  logic [40:0] phase_90k_wrap;
  logic [40:0] phase_48k_wrap;

  assign phase_90k_sum  = phase_90k + 40'(increment_added);
  assign phase_48k_sum  = phase_48k + 40'(increment_added);
  assign phase_90k_wrap = {1'b0, phase_90k} + 41'(increment_added) - {1'b0, TICK_90K};
  assign phase_48k_wrap = {1'b0, phase_48k} + 41'(increment_added) - {1'b0, TICK_48K};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_90k <= 40'd0;
      count_90k <= 32'd0;
    end else if (load) begin
      phase_90k <= load_phase_90k;
      count_90k <= load_90k;
    end else if (!phase_90k_wrap[40]) begin
      phase_90k <= phase_90k_wrap[39:0];
      count_90k <= count_90k + 32'd1;
    end else begin
      phase_90k <= phase_90k_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_48k <= 40'd0;
      count_48k <= 32'd0;
    end else if (load) begin
      phase_48k <= load_phase_48k;
      count_48k <= load_48k;
    end else if (!phase_48k_wrap[40]) begin
      phase_48k <= phase_48k_wrap[39:0];
      count_48k <= count_48k + 32'd1;
    end else begin
      phase_48k <= phase_48k_sum;
    end
  end

  // Media times line up with local_ns_lead
  always_ff @(posedge clk) begin
    if (rst) begin
      media_90k       <= 32'd0;
      media_90k_phase <= 28'd0;
      media_48k       <= 32'd0;
      media_48k_phase <= 28'd0;
    end else begin
      media_90k       <= count_90k;
      media_90k_phase <= phase_90k[39:12];
      media_48k       <= count_48k;
      media_48k_phase <= phase_48k[39:12];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A capture arriving during the arithmetic is dropped, which tod_sync's
  // minimum spacing of 8 ptp_clk cycles rules out.
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (ptp_reset_sync !== 1'b0))
                   !(busy && capture_event));

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   (increment >= INCREMENT_LOW) && (increment <= INCREMENT_HIGH));

  // The trim sequence ends 27 cycles after its load, and tod_sync's spacing
  // leaves at least 35 cycles to the next load.
  assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (ptp_reset_sync !== 1'b0))
                   !(load && (trim_subtract || trim_borrow || trim_check || trim_divide || trim_sum ||
                              trim_write)));

endmodule
