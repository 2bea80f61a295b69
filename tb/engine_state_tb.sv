// Testbench of the engine state that STATUS.ENGINE reports across the end of each utterance.
module engine_state_tb;
  import draytonite_model::*;
  import draytonite_stimulus::*;

  parameter int LANES = 6;

  // BENCH CONSTANTS
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 7.3;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam int SETTLE_RING_CYCLES = 40;         // a setting out and a copy back, 16 cycles each
  localparam int DROP_QUIET_RING_CYCLES = 24;     // a dropped utterance's idle state reaches the reads
  localparam int SCORING_DEADLINE = 4;            // cycles from feat_last until ENGINE must read 2
  localparam int LAST_GAP_CYCLES = 40;            // largest wait before the beat with feat_last
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CAPTURING = 2'd1;
  localparam logic [1:0] SCORING = 2'd2;
  localparam logic [1:0] SENDING = 2'd3;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] scan_out;
  logic feat_valid = 1'b0;
  logic feat_ready;
  logic [63:0] feat_data = '0;
  logic feat_first = 1'b0;
  logic feat_last = 1'b0;
  logic model_tvalid = 1'b0;
  logic model_tready;
  logic [31:0] model_tdata = '0;
  logic model_tuser = 1'b0;
  logic model_tlast = 1'b0;
  logic result_valid;
  logic [47:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  draytonite #(
    .LANES(LANES)
  ) dut (
    .core_clk,
    .core_rst_n,
    .ring_clk,
    .ring_rst_n,
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out,
    .feat_valid,
    .feat_ready,
    .feat_data,
    .feat_first,
    .feat_last,
    .model_tvalid,
    .model_tready,
    .model_tdata,
    .model_tuser,
    .model_tlast,
    .result_valid,
    .result_ready(1'b1),
    .result_data,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data
  );

  // The ENGINE field of the word that the core offers to the status crossing
  wire [1:0] offered_state = dut.u_ring.status_core[4:3];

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
  int seed = 1;
  int utterance_count = 300;
  int drop_percent = 10;
  real core_period_ns = 8.138;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("utterances=%d", utterance_count));
    void'($value$plusargs("drop_percent=%d", drop_percent));
  end

  // CLOCKS
  // Monitors sample SAMPLE_LEAD_NS before each rising edge, and sources drive on the falling edge.
  event core_sample;
  event ring_sample;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_LEAD_NS);
      ->core_sample;
      #(SAMPLE_LEAD_NS);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      ->ring_sample;
      #(SAMPLE_LEAD_NS);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // SOURCES
  typedef struct packed {
    int gap;
    logic first;
    logic last;
    logic [63:0] data;
  } feature_beat_t;

  typedef struct packed {
    logic user;
    logic last;
    logic [31:0] data;
  } model_beat_t;

  feature_beat_t feature_queue[$];
  model_beat_t model_queue[$];

  initial begin
    feature_beat_t beat;
    forever begin
      @(negedge core_clk);
      feat_valid = 1'b0;
      if (feature_queue.size() == 0)
        continue;
      beat = feature_queue.pop_front();
      repeat (beat.gap)
        @(negedge core_clk);
      feat_first = beat.first;
      feat_last = beat.last;
      feat_data = beat.data;
      feat_valid = 1'b1;
      do
        @(core_sample);
      while (feat_ready !== 1'b1);
    end
  end

  initial begin
    model_beat_t beat;
    forever begin
      @(negedge core_clk);
      model_tvalid = 1'b0;
      if (model_queue.size() == 0)
        continue;
      beat = model_queue.pop_front();
      model_tuser = beat.user;
      model_tlast = beat.last;
      model_tdata = beat.data;
      model_tvalid = 1'b1;
      do
        @(core_sample);
      while (model_tready !== 1'b1);
    end
  end

  // CORE MONITOR
  // The reference framer tells a scored utterance from a dropped one at its feat_last.
  feature_framer features = new();
  longint core_cycle = 0;
  int feature_taken = 0;
  int model_taken = 0;
  int result_beats = 0;
  int scored_taken = 0;
  int dropped_taken = 0;
  int scored_started = 0;
  int gap_utterances = 0;                         // scored utterances whose offered ENGINE went 1, 0, 2
  int gap_cycles_total = 0;
  int ring_drop_credit = 0;
  bit monitor_on = 1'b0;
  bit scored_pending = 1'b0;                      // feat_last of a scored utterance taken, no 2 yet
  bit dropped_pending = 1'b0;                     // feat_last of a dropped utterance taken, no 0 yet
  bit gap_seen = 1'b0;
  int gap_cycles = 0;
  longint last_taken_cycle = 0;
  logic [1:0] previous_state = IDLE;

  function void check_offered_state(logic [1:0] state);
    string step;
    step = $sformatf("offered ENGINE went %0d to %0d", previous_state, state);

    if (scored_pending && state == IDLE) begin
      if (!gap_seen)
        fail($sformatf("%s in cycle %0d after feat_last of scored utterance %0d", step,
                       core_cycle - last_taken_cycle, scored_taken));
      gap_seen = 1'b1;
      gap_cycles++;
    end else if (scored_pending && state == SCORING) begin
      scored_pending = 1'b0;
      scored_started++;
      if (gap_seen) begin
        gap_utterances++;
        gap_cycles_total += gap_cycles;
      end
    end else if (scored_pending && state != CAPTURING) begin
      fail($sformatf("%s after feat_last of a scored utterance", step));
      scored_pending = 1'b0;
    end else if (dropped_pending && state == IDLE) begin
      dropped_pending = 1'b0;
      ring_drop_credit++;
    end else if (dropped_pending && state != CAPTURING) begin
      fail($sformatf("%s after feat_last of a dropped utterance", step));
      dropped_pending = 1'b0;
    end else if (!scored_pending && !dropped_pending && state != previous_state) begin
      case ({previous_state, state})
        {IDLE, CAPTURING}, {SCORING, SENDING}, {SENDING, IDLE}: ;
        default: fail($sformatf("%s outside the end of capture", step));
      endcase
    end

    if (scored_pending && core_cycle - last_taken_cycle >= SCORING_DEADLINE) begin
      fail($sformatf("offered ENGINE is %0d in cycle %0d after feat_last of a scored utterance", state,
                     core_cycle - last_taken_cycle));
      scored_pending = 1'b0;
    end
    previous_state = state;
  endfunction

  initial begin
    int completed;
    forever begin
      @(core_sample);
      core_cycle++;
      if (!monitor_on || core_rst_n !== 1'b1)
        continue;

      if ($isunknown(offered_state)) begin
        fail("offered ENGINE is unknown");
        continue;
      end
      check_offered_state(offered_state);

      // FEATURE PORT
      if (feat_valid && feat_ready === 1'b1) begin
        feature_taken++;
        if (feat_first)
          ring_drop_credit = 0;
        completed = features.complete.size();
        features.take(feat_data, feat_first, feat_last);
        if (feat_last) begin
          last_taken_cycle = core_cycle;
          gap_seen = 1'b0;
          gap_cycles = 0;
          if (features.complete.size() > completed) begin
            scored_taken++;
            scored_pending = 1'b1;
            void'(features.complete.pop_front());
          end else begin
            dropped_taken++;
            dropped_pending = 1'b1;
          end
        end
      end

      // MODEL STREAM AND RESULTS
      if (model_tvalid && model_tready === 1'b1)
        model_taken++;
      if (result_valid === 1'b1)
        result_beats++;
    end
  end

  // RING MONITOR
  // The master reads STATUS back to back, so every beat on ring_out belongs to a read response.
  int status_reads = 0;
  int ring_gaps = 0;                              // reads of ENGINE that went 1, 0 and then 2
  int ring_unexcused = 0;
  bit ring_expect_data = 1'b0;
  bit ring_gap_open = 1'b0;
  logic [1:0] ring_previous = IDLE;

  initial begin
    logic [1:0] engine;
    forever begin
      @(ring_sample);
      if (!monitor_on || ring_rst_n !== 1'b1) begin
        ring_expect_data = 1'b0;
        continue;
      end
      if (ring_out_valid !== 1'b1) begin
        ring_expect_data = 1'b0;
        continue;
      end
      if (!ring_expect_data) begin
        if (ring_out_data !== {KIND_READ_RESPONSE, RING_NODE, ADDR_STATUS})
          fail($sformatf("ring header %04h is no read response of STATUS", ring_out_data));
        ring_expect_data = 1'b1;
        continue;
      end
      ring_expect_data = 1'b0;
      status_reads++;
      if ($isunknown(ring_out_data)) begin
        fail("STATUS read is unknown");
        continue;
      end
      engine = ring_out_data[4:3];
      if (ring_previous == CAPTURING && engine == IDLE) begin
        if (ring_drop_credit > 0) begin
          ring_drop_credit--;
        end else begin
          ring_unexcused++;
          ring_gap_open = 1'b1;
          fail("STATUS.ENGINE read 1 and then 0 in an utterance that was not dropped");
        end
      end
      if (engine == SCORING && ring_gap_open)
        ring_gaps++;
      if (engine != IDLE)
        ring_gap_open = 1'b0;
      ring_previous = engine;
    end
  end

  // RING MASTER
  initial begin
    forever begin
      @(negedge ring_clk);
      if (!monitor_on) begin
        ring_in_valid = 1'b0;
        continue;
      end
      ring_in_valid = 1'b1;
      ring_in_data = {KIND_READ, RING_NODE, ADDR_STATUS};
      @(negedge ring_clk);
      ring_in_data = 16'h0000;
    end
  end

  // SEQUENCING
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_for(ref int counter, input int target, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (counter < target && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (counter < target)
      fail($sformatf("%s: %0d of %0d after %0d cycles", what, counter, target, limit_cycles));
  endtask

  task automatic send_word(word_model word);
    model_beat_t beat;
    for (int i = 0; i < word.beat_count(); i++) begin
      beat.user = i == 0;
      beat.last = i == word.beat_count() - 1;
      beat.data = word.beat(i);
      model_queue.push_back(beat);
    end
  endtask

  // Beat 7 of frame T-1 waits up to LAST_GAP_CYCLES after the beat before it. A dropped
  // utterance ends early, with feat_last on another beat of its last frame.
  task automatic send_utterance(utterance speech, random_source choices, bit dropped);
    feature_beat_t beat;
    int beats;
    beats = speech.frames * BEATS_PER_FRAME - (dropped ? choices.range(1, BEATS_PER_FRAME - 1) : 0);
    for (int i = 0; i < beats; i++) begin
      beat.first = i == 0;
      beat.last = i == beats - 1;
      beat.data = speech.beat(i);
      if (beat.last)
        beat.gap = choices.range(0, LAST_GAP_CYCLES);
      else
        beat.gap = choices.chance(20) ? choices.range(1, 3) : 0;
      feature_queue.push_back(beat);
    end
  endtask

  // RUN
  initial begin
    stimulus data;
    random_source choices;
    utterance speech;
    word_model word;
    int models_target;
    int features_target;
    int results_target;
    bit dropped;
    bit word_staged;
    string reason;

    data = new(32'(seed));
    choices = new(32'(seed) * 32'd7919);

    // Both resets start high and fall here, so that their edges reach every register.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_cycles(SETTLE_RING_CYCLES);
    monitor_on = 1'b1;
    ring_cycles(SETTLE_RING_CYCLES);

    models_target = 0;
    features_target = 0;
    results_target = 0;
    word_staged = 1'b0;
    for (int u = 0; u < utterance_count; u++) begin
      // One word of 1 to 3 states, staged before the utterance
      if (!word_staged) begin
        word = data.word(u, choices.range(1, 3), 1'b1, 1'b0);
        send_word(word);
        models_target += word.beat_count();
        wait_for(model_taken, models_target, 2000, $sformatf("model beats of word %0d", u));
        core_cycles(choices.range(4, 30));
      end

      // An utterance of 2 to 8 frames
      dropped = choices.chance(drop_percent);
      speech = data.speech(choices.range(2, 8), 1'b0);
      send_utterance(speech, choices, dropped);
      features_target += feature_queue.size();
      wait_for(feature_taken, features_target, 4000, $sformatf("feature beats of utterance %0d", u));
      if (dropped) begin
        word_staged = 1'b1;
        ring_cycles(DROP_QUIET_RING_CYCLES);
      end else begin
        word_staged = 1'b0;
        results_target += 4;
        wait_for(result_beats, results_target, 4000, $sformatf("result beats of utterance %0d", u));
      end
      core_cycles(choices.range(3, 20));
    end
    ring_cycles(SETTLE_RING_CYCLES);

    // SUMMARY
    if (scored_started != scored_taken)
      fail($sformatf("%0d of %0d scored utterances reached ENGINE 2", scored_started, scored_taken));
    if (scored_taken == 0)
      fail("no utterance was scored");
    if (status_reads < 10 * utterance_count)
      fail($sformatf("only %0d STATUS reads came back", status_reads));
    $display("- utterances: %0d scored, %0d dropped, %0d result beats", scored_taken, dropped_taken, result_beats);
    $display("- offered ENGINE went 1, 0, 2 in %0d of %0d scored utterances (%0d cycles at 0 in all)",
             gap_utterances, scored_taken, gap_cycles_total);
    $display("- STATUS reads: %0d, of which %0d went 1 to 0 outside a dropped utterance and %0d then read 2",
             status_reads, ring_unexcused, ring_gaps);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      reason = gap_utterances > 0 ?
               $sformatf("ENGINE read idle between capturing and scoring in %0d of %0d utterances",
                         gap_utterances, scored_taken) :
               first_failure;
      $display("BENCH FAIL: %0d errors, %s", failures, reason);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(utterance_count * 20_000.0 + 100_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog, %s", first_failure);
    $finish;
  end

endmodule
