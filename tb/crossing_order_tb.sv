// Testbench of the load and capture order of both ring crossings across resets of either side.
`ifndef STATUS_CROSSING_PARAMETERS
`include "crossing_parameters.svh"
`endif
`ifndef STATUS_CROSSING_TEXT
`define SETTINGS_CROSSING_TEXT "from the command line"
`define STATUS_CROSSING_TEXT "from the command line"
`endif

module crossing_order_tb;

  // BENCH CONSTANTS
  localparam int STATUS_WIDTH = `STATUS_CROSSING_WIDTH;
  localparam int SETTINGS_WIDTH = `SETTINGS_CROSSING_WIDTH;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.0;           // ring rising edges at 33 ns + 40k ns
  localparam int SETTLE_RING_CYCLES = 40;
  localparam real START_RESET_NS = 100.0;
  localparam real PHASE_OFFSET_NS = 0.5;
  localparam real PHASE_STEP_NS = 10.37;          // 24 steps span one four-phase cycle of 240 ns
  localparam int WIDTH_COUNT = 7;
  localparam real PULSE_NS [WIDTH_COUNT] = '{1.0, 4.0, 8.0, 20.0, 38.0, 60.0, 100.0};

  // FAILURES
  int failures = 0;
  string first_failure = "";

  function void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
    if (failures <= 20)
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // RUN SETTINGS
  real core_period_ns = 8.138;
  real window_ns = 20_000.0;
  int phases = 24;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    void'($value$plusargs("phases=%d", phases));
  end

  // CLOCKS
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // RESETS
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  wire core_reset_n;
  wire ring_reset_n;

  reset_synchronizer u_core_reset (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(1'b0),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clock(ring_clk),
    .reset_in_n(ring_rst_n),
    .test_mode(1'b0),
    .reset_out_n(ring_reset_n)
  );

  // SOURCE DATA
  // Both words count every source cycle, so that every load changes the held word.
  logic [SETTINGS_WIDTH-1:0] settings_source = '0;
  logic [STATUS_WIDTH-1:0] status_source = '0;

  always @(negedge ring_clk)
    settings_source <= settings_source + 1'b1;

  always @(negedge core_clk)
    status_source <= status_source + 1'b1;

  // CROSSINGS
  wire                      settings_load;
  wire [SETTINGS_WIDTH-1:0] settings_copy;
  wire                      settings_update;
  wire                      status_load;
  wire [STATUS_WIDTH-1:0]   status_copy;
  wire                      status_update;

  handshake_crossing #(
    `SETTINGS_CROSSING_PARAMETERS
  ) u_settings (
    .test_enable(1'b0),
    .source_clock(ring_clk),
    .source_reset_n(ring_reset_n),
    .source_data(settings_source),
    .source_load(settings_load),
    .destination_clock(core_clk),
    .destination_reset_n(core_reset_n),
    .destination_data(settings_copy),
    .destination_update(settings_update)
  );

  handshake_crossing #(
    `STATUS_CROSSING_PARAMETERS
  ) u_status (
    .test_enable(1'b0),
    .source_clock(core_clk),
    .source_reset_n(core_reset_n),
    .source_data(status_source),
    .source_load(status_load),
    .destination_clock(ring_clk),
    .destination_reset_n(ring_reset_n),
    .destination_data(status_copy),
    .destination_update(status_update)
  );

  // MONITORS
  crossing_order_monitor #(
    .NAME("settings"),
    .WIDTH(SETTINGS_WIDTH)
  ) u_settings_monitor (
    .destination_clock(core_clk),
    .source_pin_reset_n(ring_rst_n),
    .destination_pin_reset_n(core_rst_n),
    .destination_reset_n(core_reset_n),
    .request(u_settings.request),
    .first_stage(u_settings.u_request_synchronizer.first_stage),
    .capture(u_settings.capture),
    .held_data(u_settings.held_data)
  );

  crossing_order_monitor #(
    .NAME("status"),
    .WIDTH(STATUS_WIDTH)
  ) u_status_monitor (
    .destination_clock(ring_clk),
    .source_pin_reset_n(core_rst_n),
    .destination_pin_reset_n(ring_rst_n),
    .destination_reset_n(ring_reset_n),
    .request(u_status.request),
    .first_stage(u_status.u_request_synchronizer.first_stage),
    .capture(u_status.capture),
    .held_data(u_status.held_data)
  );

  initial begin
    u_settings_monitor.lead_limit_ns = core_period_ns;
    u_status_monitor.lead_limit_ns = core_period_ns;
    u_settings_monitor.window_ns = window_ns;
    u_status_monitor.window_ns = window_ns;
  end

  // SWEEP RECORDS
  class crossing_record;
    bit window_done;
    int window_captures;
    real least_lead;
  endclass

  class pulse_record;
    int steps = 0;
    int failed_steps = 0;
    int status_fewest = 1 << 30;
    int status_most = 0;
    int settings_fewest = 1 << 30;
    int settings_most = 0;
    real status_least_lead = 1.0e9;
    real settings_least_lead = 1.0e9;

    function void add(bit failed, crossing_record status, crossing_record settings);
      steps++;
      if (failed)
        failed_steps++;
      if (status.window_done && settings.window_done) begin
        status_fewest = status.window_captures < status_fewest ? status.window_captures : status_fewest;
        status_most = status.window_captures > status_most ? status.window_captures : status_most;
        settings_fewest = settings.window_captures < settings_fewest ? settings.window_captures : settings_fewest;
        settings_most = settings.window_captures > settings_most ? settings.window_captures : settings_most;
      end
      status_least_lead = status.least_lead < status_least_lead ? status.least_lead : status_least_lead;
      settings_least_lead = settings.least_lead < settings_least_lead ? settings.least_lead : settings_least_lead;
    endfunction
  endclass

  function automatic crossing_record step_record(bit done, int captures, real lead);
    crossing_record record;
    record = new();
    record.window_done = done;
    record.window_captures = captures;
    record.least_lead = lead;
    return record;
  endfunction

  // SEQUENCING
  // Each step starts from a reset of both sides, so that no step inherits the state that
  // an earlier one left behind.
  task automatic start_clean();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(START_RESET_NS);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  task automatic finish_window();
    #(u_status_monitor.copy_ring_cycles * RING_PERIOD_NS + window_ns + 4 * RING_PERIOD_NS);
  endtask

  task automatic run_step(bit core_side, real width, int phase, pulse_record record);
    int failures_before;
    crossing_record status;
    crossing_record settings;
    u_status_monitor.start_step();
    u_settings_monitor.start_step();
    failures_before = failures;
    start_clean();

    // The phase counts from a capture of the crossing whose source the pulse resets.
    if (core_side)
      @(u_status_monitor.captured);
    else
      @(u_settings_monitor.captured);
    #(PHASE_OFFSET_NS + phase * PHASE_STEP_NS);
    if (core_side)
      core_rst_n = 1'b0;
    else
      ring_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    finish_window();

    status = step_record(u_status_monitor.window_done,
                         u_status_monitor.window_captures, u_status_monitor.step_least_lead);
    settings = step_record(u_settings_monitor.window_done,
                           u_settings_monitor.window_captures, u_settings_monitor.step_least_lead);
    if (!status.window_done || !settings.window_done)
      fail($sformatf("%s reset of %0.1f ns at phase %0d: a capture window did not complete",
                     core_side ? "core" : "ring", width, phase));
    record.add(failures != failures_before, status, settings);
  endtask

  // RUN
  initial begin
    pulse_record records [2][WIDTH_COUNT];
    pulse_record baseline;
    crossing_record status;
    crossing_record settings;
    string reason;

    $display("- settings crossing %s", `SETTINGS_CROSSING_TEXT);
    $display("- status crossing %s", `STATUS_CROSSING_TEXT);

    // No pulse
    baseline = new();
    u_status_monitor.start_step();
    u_settings_monitor.start_step();
    start_clean();
    finish_window();
    status = step_record(u_status_monitor.window_done,
                         u_status_monitor.window_captures, u_status_monitor.step_least_lead);
    settings = step_record(u_settings_monitor.window_done,
                           u_settings_monitor.window_captures, u_settings_monitor.step_least_lead);
    if (!status.window_done || !settings.window_done)
      fail("no pulse: a capture window did not complete");
    baseline.add(failures > 0, status, settings);

    // Pulses on either reset pin
    for (int side = 0; side < 2; side++)
      for (int w = 0; w < WIDTH_COUNT; w++) begin
        records[side][w] = new();
        for (int phase = 0; phase < phases; phase++)
          run_step(side == 0, PULSE_NS[w], phase, records[side][w]);
      end

    // SUMMARY
    $display("- %0d us window, expected %0.1f captures (one per %0d ring cycles)", int'(window_ns / 1000.0),
             u_status_monitor.expected_captures(), u_status_monitor.cycle_ring_cycles);
    $display("- no pulse: status %0d captures, least lead %0.3f ns; settings %0d captures, least lead %0.3f ns",
             baseline.status_most, baseline.status_least_lead, baseline.settings_most, baseline.settings_least_lead);
    for (int side = 0; side < 2; side++)
      for (int w = 0; w < WIDTH_COUNT; w++)
        $display("- %s reset %5.1f ns at %0d phases: %0d failed; status %0d to %0d captures, least lead %0.3f ns; settings %0d to %0d captures, least lead %0.3f ns",
                 side == 0 ? "core" : "ring", PULSE_NS[w], records[side][w].steps, records[side][w].failed_steps,
                 records[side][w].status_fewest, records[side][w].status_most, records[side][w].status_least_lead,
                 records[side][w].settings_fewest, records[side][w].settings_most,
                 records[side][w].settings_least_lead);
    $display("- %s", u_status_monitor.error_counts());
    $display("- %s", u_settings_monitor.error_counts());
    $display("- status copy renewed at most %0d ring cycles after a core release, settings copy at most %0d after a ring release",
             u_status_monitor.slowest_fresh, u_settings_monitor.slowest_fresh);

    if (u_status_monitor.captures == 0 || u_settings_monitor.captures == 0)
      fail("a crossing never captured");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      reason = first_failure;
      if (u_status_monitor.error_total() > 0)
        reason = u_status_monitor.error_counts();
      else if (u_settings_monitor.error_total() > 0)
        reason = u_settings_monitor.error_counts();
      $display("BENCH FAIL: %0d errors, %s", failures, reason);
    end
    $finish;
  end

endmodule

// Order, lead, rate and refresh checks on one handshake crossing.
module crossing_order_monitor #(
  parameter string NAME = "",
  parameter int WIDTH = 16
) (
  input wire             destination_clock,
  input wire             source_pin_reset_n,
  input wire             destination_pin_reset_n,
  input wire             destination_reset_n,
  input wire             request,
  input wire             first_stage,
  input wire             capture,
  input wire [WIDTH-1:0] held_data
);

  localparam real RING_PERIOD_NS = 40.0;
  localparam int COPY_RING_CYCLES = 16;           // a copy shows a new word within this after a release
  localparam int CYCLE_RING_CYCLES = 6;           // one four-phase cycle
  localparam int CLOSEST_RING_CYCLES = 5;         // least spacing of two captures in a window
  localparam real RATE_TOLERANCE = 0.1;

  real lead_limit_ns = 8.138;
  real window_ns = 20_000.0;
  int copy_ring_cycles = COPY_RING_CYCLES;
  int cycle_ring_cycles = CYCLE_RING_CYCLES;

  // COUNTS
  event captured;
  int captures = 0;
  int order_errors = 0;
  int lead_errors = 0;
  int rate_errors = 0;
  int copy_errors = 0;
  real least_lead = 1.0e9;
  int slowest_fresh = 0;
  real step_least_lead = 1.0e9;
  bit window_done = 1'b0;
  int window_captures = 0;

  function automatic real expected_captures();
    return window_ns / (CYCLE_RING_CYCLES * RING_PERIOD_NS);
  endfunction

  function automatic string error_counts();
    return $sformatf("%s crossing %0d order, %0d lead, %0d rate and %0d copy errors, least lead %0.3f ns",
                     NAME, order_errors, lead_errors, rate_errors, copy_errors, least_lead);
  endfunction

  function automatic int error_total();
    return order_errors + lead_errors + rate_errors + copy_errors;
  endfunction

  function automatic void start_step();
    step_least_lead = 1.0e9;
    window_done = 1'b0;
    window_captures = 0;
  endfunction

  function automatic void error(ref int count, input string message);
    count++;
    crossing_order_tb.fail($sformatf("%s crossing: %s", NAME, message));
  endfunction

  function automatic void note_lead(real lead);
    if (lead < least_lead)
      least_lead = lead;
    if (lead < step_least_lead)
      step_least_lead = lead;
  endfunction

  // SAMPLE RUNS
  // A run of raised request samples starts where the first synchronizer stage turns from 0
  // to 1. A capture takes the latest run, which may already have ended or may have begun
  // during the wait after a destination reset, and the held data must not change from the
  // start of that run to the capture. A run that is never captured is no error.
  real run_started_at = -1.0;
  bit run_taken = 1'b1;
  real held_changed_at = -1.0;
  real last_capture_at = -1.0;

  always @(held_data) begin
    if ($realtime == last_capture_at) begin
      error(order_errors, "held data changed at the capture edge");
      note_lead(0.0);
    end
    held_changed_at = $realtime;
  end

  always @(negedge destination_reset_n) begin
    run_started_at = -1.0;
    run_taken = 1'b1;
  end

  // Values are read before the edge's own updates land.
  always @(posedge destination_clock) begin
    if (destination_reset_n !== 1'b1) begin
      run_started_at = -1.0;
      run_taken = 1'b1;
    end else begin
      if (capture === 1'b1)
        take_capture();
      if (first_stage === 1'b0 && request === 1'b1) begin
        run_started_at = $realtime;
        run_taken = 1'b0;
      end
    end
  end

  // CAPTURES
  bit in_window = 1'b0;
  real window_last = -1.0;
  real window_closest = 1.0e9;
  bit awaiting_fresh = 1'b0;
  real source_release_at = 0.0;
  bit awaiting_copy = 1'b0;
  real destination_release_at = 0.0;

  function automatic void take_capture();
    real lead;
    captures++;
    lead = $realtime - held_changed_at;
    note_lead(lead);
    if (lead < lead_limit_ns)
      error(lead_errors, $sformatf("captured a word %0.3f ns after it changed, under the %0.3f ns bound",
                                   lead, lead_limit_ns));
    if (run_taken)
      error(order_errors, "captured with no new sample of the request since the last capture or reset");
    else if (held_changed_at >= run_started_at)
      error(order_errors, $sformatf("held data changed at %0.3f ns, %0.3f ns after the destination began sampling the request at %0.3f ns and before its capture",
                                    held_changed_at, held_changed_at - run_started_at, run_started_at));
    run_taken = 1'b1;

    if (in_window) begin
      window_captures++;
      if (window_last >= 0.0 && $realtime - window_last < window_closest)
        window_closest = $realtime - window_last;
      window_last = $realtime;
    end

    if (awaiting_fresh && held_changed_at > source_release_at) begin
      awaiting_fresh = 1'b0;
      if (int'(($realtime - source_release_at) / RING_PERIOD_NS + 0.5) > slowest_fresh)
        slowest_fresh = int'(($realtime - source_release_at) / RING_PERIOD_NS + 0.5);
    end
    awaiting_copy = 1'b0;
    last_capture_at = $realtime;
    ->captured;
  endfunction

  // WINDOWS AND DEADLINES
  // Every release opens a capture window COPY_RING_CYCLES after it, and every assertion
  // abandons the windows and deadlines that are still open.
  int generation = 0;

  always @(negedge source_pin_reset_n or negedge destination_pin_reset_n) begin
    generation++;
    in_window = 1'b0;
    awaiting_fresh = 1'b0;
    awaiting_copy = 1'b0;
  end

  always @(posedge source_pin_reset_n) begin
    source_release_at = $realtime;
    awaiting_fresh = 1'b1;
    generation++;
    fork
      watch_release(generation);
    join_none
  end

  always @(posedge destination_pin_reset_n) begin
    destination_release_at = $realtime;
    awaiting_copy = 1'b1;
    generation++;
    fork
      watch_release(generation);
    join_none
  end

  task automatic watch_release(int started);
    real expected;
    #(COPY_RING_CYCLES * RING_PERIOD_NS);
    if (started != generation)
      return;
    if (awaiting_fresh)
      error(copy_errors, $sformatf("no word loaded after the source release at %0.3f ns reached the copy within %0d ring cycles",
                                   source_release_at, COPY_RING_CYCLES));
    if (awaiting_copy)
      error(copy_errors, $sformatf("no capture within %0d ring cycles of the destination release at %0.3f ns",
                                   COPY_RING_CYCLES, destination_release_at));
    awaiting_fresh = 1'b0;
    awaiting_copy = 1'b0;

    in_window = 1'b1;
    window_captures = 0;
    window_last = -1.0;
    window_closest = 1.0e9;
    #(window_ns);
    if (started != generation)
      return;
    in_window = 1'b0;
    window_done = 1'b1;
    expected = expected_captures();
    if (window_captures < expected * (1.0 - RATE_TOLERANCE) || window_captures > expected * (1.0 + RATE_TOLERANCE))
      error(rate_errors, $sformatf("%0d captures in %0.0f ns from %0.0f ns after a release, expected about %0.1f",
                                   window_captures, window_ns, COPY_RING_CYCLES * RING_PERIOD_NS, expected));
    else if (window_closest < CLOSEST_RING_CYCLES * RING_PERIOD_NS)
      error(rate_errors, $sformatf("two captures %0.3f ns apart, under %0d ring cycles",
                                   window_closest, CLOSEST_RING_CYCLES));
  endtask

endmodule
