// Self-checking top-level testbench of Draytonite-ASR against the reference model.
module draytonite_tb;
  import draytonite_model::*;
  import draytonite_stimulus::*;

  // BENCH CONSTANTS
  localparam int LANES = 6;                       // lane count that ID must report
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 7.3;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam int SETTLE_RING_CYCLES = 40;         // a setting out and a copy back, 16 cycles each
  localparam int COPY_RING_CYCLES = 16;           // bound for a core change to show in a copy register
  localparam int CORE_CLOSED_CYCLES = 3;          // samples after a core release with every port closed
  localparam real SETTINGS_WINDOW_NS = 20 * RING_PERIOD_NS;
  localparam int PASSES = (16 + LANES - 1) / LANES;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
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
  logic result_ready = 1'b0;
  logic [47:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  draytonite dut (
    .core_clk,
    .core_rst_n,
    .ring_clk,
    .ring_rst_n,
    .test_mode,
    .scan_en,
    .scan_in,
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
    .result_ready,
    .result_data,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data
  );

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

  // RUN SELECTION
  string test_name = "workload";
  int seed = 1;
  real core_period_ns = 8.138;
  real watchdog_ns = 1.0e6;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_mode = test_name == "test_mode";
  end

  // CLOCKS
  // Monitors sample SAMPLE_LEAD_NS before each rising edge, and sources drive on the falling
  // edge, so no check races the design's own registers.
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

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test=%s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // REFERENCE STATE
  feature_framer features = new();
  model_framer models = new();
  ring_node node = new(LANES);
  stimulus data = new(32'h0000_1234);

  // SOURCES
  typedef struct packed {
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
  int feature_gap_percent = 0;
  int model_gap_percent = 0;
  int result_ready_percent = 100;
  bit feature_hold_last = 1'b0;
  bit feature_driving = 1'b0;
  bit model_driving = 1'b0;

  initial begin
    random_source gaps;
    feature_beat_t beat;
    gaps = new(32'h0000_F00D);
    forever begin
      @(negedge core_clk);
      feat_valid = 1'b0;
      feature_driving = 1'b0;
      if (feature_queue.size() == 0)
        continue;
      if (feature_hold_last && feature_queue[0].last)
        continue;
      if (feature_gap_percent > 0 && gaps.chance(feature_gap_percent))
        continue;
      beat = feature_queue.pop_front();
      feature_driving = 1'b1;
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
    random_source gaps;
    model_beat_t beat;
    gaps = new(32'h0000_BEEF);
    forever begin
      @(negedge core_clk);
      model_tvalid = 1'b0;
      model_driving = 1'b0;
      if (model_queue.size() == 0)
        continue;
      if (model_gap_percent > 0 && gaps.chance(model_gap_percent))
        continue;
      beat = model_queue.pop_front();
      model_driving = 1'b1;
      model_tuser = beat.user;
      model_tlast = beat.last;
      model_tdata = beat.data;
      model_tvalid = 1'b1;
      do
        @(core_sample);
      while (model_tready !== 1'b1);
    end
  end

  initial begin
    random_source stalls;
    stalls = new(32'h0000_5EED);
    forever begin
      @(negedge core_clk);
      if (result_ready_percent >= 100)
        result_ready = 1'b1;
      else if (result_ready_percent <= 0)
        result_ready = 1'b0;
      else
        result_ready = stalls.chance(result_ready_percent);
    end
  end

  // GATED CLOCKS
  // A scored utterance is checked when its first result beat is offered, and the idle stretch
  // after it at the next feat_last, at a core reset or at the end of the run.
  localparam int READ_TAIL = 8;                   // read register and S0 to S6 after a pass's last read
  localparam int PRELOAD_TAIL = 1;                // read register after the second preload read
  localparam int B_TAKEN = 11;                    // b is stored by then, counted from a pass's last read
  localparam int ENGINE_LEAD = 3;                 // engine opening ahead of the lanes' first read
  localparam int WORD_DRAIN = 16;                 // a word ends WORD_DRAIN + N cycles after its last read

  class gating_group;
    longint last_feature_cycle;
    bit gating;
    int frames;
    int states[$];
  endclass

  bit utterance_gating[$];
  gating_group gating_groups[$];
  bit gating_idle_open = 1'b0;
  bit gating_idle_on = 1'b0;
  longint gating_idle_from = 0;
  int gating_present = -1;
  int gated_groups_checked = 0;
  int gated_groups_on = 0;
  int gated_idle_checked = 0;

  function automatic string gate_name(int gate);
    return gate == draytonite_gating::ENGINE ? "engine clock" : $sformatf("lane %0d clock", gate);
  endfunction

  // The monitors are bound only in the RTL runs given +gated_clocks, which must
  // then find every gate. Gate-level netlists have no gate cells to bind to.
  function automatic bit gates_found();
    int found;
    if (gating_present >= 0)
      return gating_present == 1;
    found = 0;
    for (int gate = 0; gate < draytonite_gating::GATES; gate++)
      if (draytonite_gating::gate_record(gate).monitors > 0)
        found++;
    if (found == 0 && $test$plusargs("gated_clocks")) begin
      fail("no clock gate cell found, so the gated clocks cannot be checked");
      gating_present = 0;
      return 0;
    end
    if (found == 0) begin
      $display("gated clock checks off: no clock gate cell found");
      gating_present = 0;
      return 0;
    end
    for (int gate = 0; gate < draytonite_gating::GATES; gate++)
      if (draytonite_gating::gate_record(gate).monitors != 1)
        fail($sformatf("%s has %0d clock gate cells", gate_name(gate),
                       draytonite_gating::gate_record(gate).monitors));
    gating_present = 1;
    return 1;
  endfunction

  function automatic bit expect_stopped(int gate, longint from, longint to, string what);
    longint found;
    if (to < from)
      return 1;
    found = draytonite_gating::gate_record(gate).next_edge(from);
    if (found < 0 || found > to)
      return 1;
    fail($sformatf("%s has an edge in cycle %0d %s (cycles %0d to %0d)", gate_name(gate), found, what, from, to));
    return 0;
  endfunction

  function automatic bit expect_running(int gate, longint from, longint to, string what);
    longint gap;
    if (to < from)
      return 1;
    gap = draytonite_gating::gate_record(gate).first_gap(from, to);
    if (gap < 0)
      return 1;
    fail($sformatf("%s has no edge in cycle %0d %s (cycles %0d to %0d)", gate_name(gate), gap, what, from, to));
    return 0;
  endfunction

  // No edge between the windows, which are in order of their first cycle
  function automatic void expect_only_within(int gate, longint window_first[$], longint window_last[$],
                                            longint from, longint to, string what);
    longint cursor;
    cursor = from;
    foreach (window_first[i]) begin
      if (window_first[i] > cursor && !expect_stopped(gate, cursor, window_first[i] - 1, what))
        return;
      if (window_last[i] + 1 > cursor)
        cursor = window_last[i] + 1;
    end
    void'(expect_stopped(gate, cursor, to, what));
  endfunction

  // Schedule with CTRL.GATE at 1
  function automatic void check_scored_clocks(gating_group group, longint offered);
    longint from;
    longint earliest;
    longint opening;
    longint preload_read;
    longint first_read[$];
    longint last_read[$];
    longint window_first[$];
    longint window_last[$];
    longint pass_read;
    bit ok;
    int states;
    from = group.last_feature_cycle + 2;

    // First read of each word, from lane 0, which is live in every word
    earliest = from + 1;
    foreach (group.states[w]) begin
      opening = draytonite_gating::gate_record(0).next_edge(earliest - 1);
      if (opening < 0 || opening >= offered) begin
        fail($sformatf("lane 0 clock never opens for word %0d of %0d", w, group.states.size()));
        return;
      end
      first_read.push_back(opening + 1);
      last_read.push_back(opening + 2 * PASSES + 32 * PASSES * group.frames);
      earliest = last_read[w] + 1 + WORD_DRAIN + group.states[w];
    end

    // LANES
    for (int gate = 0; gate < LANES; gate++) begin
      window_first.delete();
      window_last.delete();
      ok = 1;
      foreach (group.states[w]) begin
        states = group.states[w];
        for (int k = 0; k < PASSES; k++)
          if (gate + k * LANES < states) begin
            preload_read = first_read[w] + 2 * k;
            ok &= expect_running(gate, preload_read - 1, preload_read + 1 + PRELOAD_TAIL,
                                 $sformatf("in the preload of pass %0d of word %0d", k, w));
            window_first.push_back(preload_read - 1);
            window_last.push_back(preload_read + 1 + B_TAKEN);
          end
        for (int t = 0; t < group.frames && ok; t++)
          for (int k = 0; k < PASSES && ok; k++)
            if (gate + k * LANES < states) begin
              pass_read = first_read[w] + 2 * PASSES + 32 * (PASSES * t + k);
              ok &= expect_running(gate, pass_read - 1, pass_read + 31 + READ_TAIL,
                                   $sformatf("while pass %0d of frame %0d of word %0d is in flight", k, t, w));
              window_first.push_back(pass_read - 1);
              window_last.push_back(pass_read + 31 + B_TAKEN);
            end
      end
      if (ok)
        expect_only_within(gate, window_first, window_last, from, offered - 1, "outside every live pass");
    end

    // ENGINE
    window_first.delete();
    window_last.delete();
    ok = 1;
    foreach (group.states[w]) begin
      ok &= expect_running(draytonite_gating::ENGINE, first_read[w], last_read[w] + B_TAKEN + group.states[w],
                           $sformatf("while word %0d is scored", w));
      window_first.push_back(first_read[w] - ENGINE_LEAD);
      window_last.push_back(last_read[w] + WORD_DRAIN + group.states[w]);
    end
    earliest = group.states.size() > 0 ? first_read[0] - ENGINE_LEAD : offered;
    if (draytonite_gating::gate_record(draytonite_gating::ENGINE).edges(from, earliest - 1) > 1)
      fail($sformatf("engine clock has %0d edges between feat_last and the first preload, where only the sorter clear may be",
                     draytonite_gating::gate_record(draytonite_gating::ENGINE).edges(from, earliest - 1)));
    if (ok)
      expect_only_within(draytonite_gating::ENGINE, window_first, window_last, earliest, offered - 1,
                         "while no word is scored");
  endfunction

  function automatic void gated_clocks_at_results();
    gating_group group;
    if (gating_groups.size() == 0)
      return;
    group = gating_groups.pop_front();
    if (!gates_found())
      return;
    if (group.gating) begin
      check_scored_clocks(group, draytonite_gating::cycle);
      gated_groups_on++;
    end else
      for (int gate = 0; gate < draytonite_gating::GATES; gate++)
        void'(expect_running(gate, group.last_feature_cycle + 2, draytonite_gating::cycle - 1,
                             "while CTRL.GATE is 0"));
    gated_groups_checked++;
    gating_idle_open = 1'b1;
    gating_idle_on = group.gating;
    gating_idle_from = draytonite_gating::cycle;
    for (int gate = 0; gate < draytonite_gating::GATES; gate++)
      draytonite_gating::gate_record(gate).forget(gating_idle_from);
  endfunction

  // Monitors run just ahead of the edge, so a stretch that ends at feat_last ends one edge
  // earlier. The edge that takes feat_last and the one after it, which latches CTRL.GATE, are
  // left out.
  function automatic void check_idle_clocks(longint to);
    if (!gating_idle_open)
      return;
    gating_idle_open = 1'b0;
    for (int gate = 0; gate < draytonite_gating::GATES; gate++)
      if (gating_idle_on)
        void'(expect_stopped(gate, gating_idle_from, to, "while the engine is idle"));
      else
        void'(expect_running(gate, gating_idle_from, to, "while idle with CTRL.GATE at 0"));
    gated_idle_checked++;
  endfunction

  // A dropped utterance leaves the engine idle. Whether it latches CTRL is not stated, so the
  // idle check goes on only when CTRL.GATE still holds the latched value.
  function automatic void gated_clocks_at_feat_last(bit scored);
    bit was_open;
    bit was_on;
    was_open = gating_idle_open;
    was_on = gating_idle_on;
    check_idle_clocks(draytonite_gating::cycle - 1);
    if (!scored && was_open && node.ctrl[0] == was_on) begin
      gating_idle_open = 1'b1;
      gating_idle_from = draytonite_gating::cycle + 2;
    end
  endfunction

  // CORE MONITOR
  longint core_cycle = 0;
  bit core_in_reset = 1'b1;
  int core_release_age = 0;
  int feature_taken = 0;
  int model_taken = 0;
  int utterances_taken = 0;
  bit feature_closed = 1'b0;
  logic [47:0] expected_beats[$];
  int group_words[$];
  longint group_last_cycle[$];
  longint utterance_last_cycle[$];
  int result_position = 0;
  bit result_held = 1'b0;
  logic [47:0] result_held_data = '0;
  int groups_received = 0;
  longint word_cycle_total = 0;
  int word_cycle_words = 0;
  logic [13:0] best_word = 14'h3FFF;
  real settings_changed_at = 0.0;
  bit result_offered = 1'b0;

  function void forget_core_state();
    features.core_reset();
    models.core_reset();
    expected_beats.delete();
    group_words.delete();
    group_last_cycle.delete();
    utterance_last_cycle.delete();
    result_position = 0;
    result_held = 1'b0;
    result_offered = 1'b0;
    feature_closed = 1'b0;
    utterance_gating.delete();
    gating_groups.delete();
    gating_idle_open = 1'b0;
  endfunction

  // Utterances and vocabularies pair up in the order they complete.
  function void pair_streams();
    utterance speech;
    vocabulary words;
    result_beats_t beats;
    gating_group group;
    while (features.complete.size() > 0 && models.complete.size() > 0) begin
      speech = features.complete.pop_front();
      words = models.complete.pop_front();
      beats = scoring::score_vocabulary(speech, words);
      for (int r = 0; r < 4; r++)
        expected_beats.push_back(beats[r]);
      group_words.push_back(words.words.size());
      group_last_cycle.push_back(utterance_last_cycle.pop_front());
      group = new();
      group.last_feature_cycle = group_last_cycle[group_last_cycle.size() - 1];
      group.gating = utterance_gating.pop_front();
      group.frames = speech.frames;
      foreach (words.words[i])
        group.states.push_back(words.words[i].states);
      gating_groups.push_back(group);
    end
  endfunction

  function void take_result(logic [47:0] data);
    logic [47:0] expected;
    longint cycles;
    if (expected_beats.size() == 0) begin
      fail($sformatf("unexpected result beat: rank %0d word %04h score %08h", data[47:46], data[45:32],
                     data[31:0]));
      return;
    end
    expected = expected_beats.pop_front();
    if (data !== expected)
      fail($sformatf("result beat %0d: got rank %0d word %04h score %08h, expected rank %0d word %04h score %08h",
                     result_position, data[47:46], data[45:32], data[31:0], expected[47:46], expected[45:32],
                     expected[31:0]));
    if (result_position == 0) begin
      cycles = core_cycle - group_last_cycle[0];
      word_cycle_total += cycles;
      word_cycle_words += group_words[0];
      best_word = expected[45:32];
    end
    result_position++;
    if (result_position == 4) begin
      result_position = 0;
      group_words.delete(0);
      group_last_cycle.delete(0);
      groups_received++;
      feature_closed = 1'b0;
      result_offered = 1'b0;
    end
  endfunction

  initial begin
    int completed;
    forever begin
      @(core_sample);
      core_cycle++;
      draytonite_gating::cycle = core_cycle;

      // CORE RESET
      if (core_rst_n !== 1'b1) begin
        if (!core_in_reset) begin
          core_in_reset = 1'b1;
          check_idle_clocks(core_cycle - 1);
          forget_core_state();
        end
        if (feat_ready !== 1'b0 || model_tready !== 1'b0 || result_valid !== 1'b0)
          fail("a core port is open during the core reset");
        continue;
      end
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_age = 0;
      end
      if (core_release_age < 1000)
        core_release_age++;
      if (test_mode !== 1'b1 && core_release_age <= CORE_CLOSED_CYCLES &&
          (feat_ready !== 1'b0 || model_tready !== 1'b0 || result_valid !== 1'b0))
        fail($sformatf("a core port is open in cycle %0d after the core reset release", core_release_age));

      // Both slots are free after a core reset, so model_tready rises at the first edge that the
      // loader sees out of reset: the third after the pin, or the first in test mode.
      if (core_release_age == (test_mode === 1'b1 ? 2 : CORE_CLOSED_CYCLES + 1) && model_tready !== 1'b1)
        fail($sformatf("model_tready is still low in cycle %0d after the core reset release", core_release_age));
      if (test_mode === 1'b1 && core_release_age == 1 && model_tready !== 1'b0)
        fail("model_tready is high before the first edge after the core reset release");
      if ($isunknown({feat_ready, model_tready, result_valid}) || (result_valid === 1'b1 && $isunknown(result_data)))
        fail("unknown value on a core output");

      // FEATURE PORT
      if (feature_closed && feat_ready === 1'b1)
        fail("feat_ready is high between feat_last and the fourth result beat");
      if (feat_valid && feat_ready === 1'b1) begin
        feature_taken++;
        completed = features.complete.size();
        features.take(feat_data, feat_first, feat_last);
        if (feat_last)
          gated_clocks_at_feat_last(features.complete.size() > completed);
        if (features.complete.size() > completed) begin
          features.complete[features.complete.size() - 1].threshold = node.threshold;
          utterance_last_cycle.push_back(core_cycle);
          utterance_gating.push_back(node.ctrl[0]);
          utterances_taken++;
          feature_closed = 1'b1;
          if ($realtime - settings_changed_at < SETTINGS_WINDOW_NS)
            fail("bench sequencing: a setting changed inside the crossing window before feat_last");
        end
      end

      // MODEL STREAM
      if (model_tvalid && model_tready === 1'b1) begin
        model_taken++;
        models.take(model_tdata, model_tuser, model_tlast);
      end
      pair_streams();

      // RESULT PORT
      if (result_held && (result_valid !== 1'b1 || result_data !== result_held_data))
        fail("result beat changed or was withdrawn before it was taken");
      result_held = result_valid === 1'b1 && result_ready !== 1'b1;
      result_held_data = result_data;
      if (result_valid === 1'b1 && !result_offered) begin
        result_offered = 1'b1;
        gated_clocks_at_results();
      end
      if (result_valid === 1'b1 && result_ready === 1'b1)
        take_result(result_data);
    end
  end

  // RING MONITOR
  // Beats sampled in the two ring_clk edges after the release meet the synchronizer and are lost.
  // In test mode the ring runs on core_clk and its reset comes straight from the pin, so none is.
  bit ring_in_reset = 1'b1;
  int ring_age = 0;
  bit ring_expected_valid = 1'b0;
  logic [15:0] ring_expected_data = '0;
  bit ring_expected_copy = 1'b0;
  bit ring_expected_header = 1'b0;
  logic [15:0] ring_read_value = '0;
  int ring_data_beats = 0;

  initial begin
    logic [15:0] old_ctrl;
    logic [15:0] old_threshold;
    bit header_in;
    forever begin
      if (test_mode === 1'b1)
        @(core_sample);
      else
        @(ring_sample);
      if (ring_rst_n !== 1'b1) begin
        ring_in_reset = 1'b1;
        node.ring_reset();
        ring_expected_valid = 1'b0;
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is high during the ring reset");
        continue;
      end
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_age = 0;
        settings_changed_at = $realtime;
      end
      if (ring_age < 1000)
        ring_age++;
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data)))
        fail("unknown value on the ring output");
      if (test_mode !== 1'b1 && ring_age <= 2) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring_out_valid is high in cycle %0d after the ring reset release", ring_age));
        continue;
      end

      if (ring_out_valid !== ring_expected_valid)
        fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_expected_valid));
      else if (ring_expected_valid && !ring_expected_copy && ring_out_data !== ring_expected_data)
        fail($sformatf("ring_out_data is %04h, expected %04h", ring_out_data, ring_expected_data));
      if (ring_out_valid === 1'b1 && ring_expected_valid && !ring_expected_header) begin
        ring_read_value = ring_out_data;
        ring_data_beats++;
      end

      header_in = ring_in_valid && !node.expect_data;
      old_ctrl = node.ctrl;
      old_threshold = node.threshold;
      node.step(ring_in_valid, ring_in_data, ring_expected_valid, ring_expected_data, ring_expected_copy);
      ring_expected_header = header_in;
      if (node.ctrl !== old_ctrl || node.threshold !== old_threshold)
        settings_changed_at = $realtime;
      if (node.clear_errors) begin
        node.clear_errors = 0;
        features.errors = '0;
        models.errors = '0;
      end
    end
  end

  task automatic finish_run();
    if (core_rst_n === 1'b1)
      check_idle_clocks(core_cycle);
    void'(gates_found());
    $display("checked %0d result groups, %0d ring data beats, %0d feature and %0d model beats taken",
             groups_received, ring_data_beats, feature_taken, model_taken);
    $display("checked the gated clocks over %0d scored stretches, %0d of them with CTRL.GATE at 1, and %0d idle ones",
             gated_groups_checked, gated_groups_on, gated_idle_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", failures, first_failure);
    $finish;
  endtask

  // RING MASTER
  task automatic ring_cycles(int count);
    repeat (count) begin
      if (test_mode === 1'b1)
        @(negedge core_clk);
      else
        @(negedge ring_clk);
    end
  endtask

  task automatic ring_send(logic [15:0] beats[$]);
    foreach (beats[i]) begin
      ring_cycles(1);
      ring_in_valid = 1'b1;
      ring_in_data = beats[i];
    end
    ring_cycles(1);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_ring_data(int beats_seen, string what);
    int waited;
    waited = 0;
    while (ring_data_beats == beats_seen && waited < 8) begin
      ring_cycles(1);
      waited++;
    end
    if (ring_data_beats == beats_seen)
      fail($sformatf("%s: no data beat came back on the ring", what));
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    int beats_seen;
    beats_seen = ring_data_beats;
    ring_send('{{KIND_WRITE, RING_NODE, address}, value});
    wait_ring_data(beats_seen, $sformatf("write of %02h", address));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    int beats_seen;
    beats_seen = ring_data_beats;
    ring_send('{{KIND_READ, RING_NODE, address}, 16'h0000});
    wait_ring_data(beats_seen, $sformatf("read of %02h", address));
    value = ring_read_value;
  endtask

  task automatic expect_register(logic [7:0] address, logic [15:0] expected, string name);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %04h, expected %04h", name, value, expected));
  endtask

  // A copy register shows a core change within COPY_RING_CYCLES. The read's data beat is
  // sampled two ring cycles after its header is driven.
  task automatic expect_copy(logic [7:0] address, logic [15:0] expected, string name);
    ring_cycles(COPY_RING_CYCLES - 3);
    expect_register(address, expected, name);
  endtask

  function logic [15:0] status_value(bit settings, bit feature_seek, bit model_seek, logic [1:0] engine);
    return {11'd0, engine, model_seek, feature_seek, settings};
  endfunction

  function logic [15:0] errors_value();
    return {models.errors, features.errors};
  endfunction

  // CORE SEQUENCING
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_feature_range(utterance speech, int from, int to, bit with_last);
    feature_beat_t beat;
    for (int i = from; i <= to; i++) begin
      beat.first = i == 0;
      beat.last = with_last && i == to;
      beat.data = speech.beat(i % (MAX_FRAMES * BEATS_PER_FRAME));
      feature_queue.push_back(beat);
    end
  endtask

  task automatic send_utterance(utterance speech);
    send_feature_range(speech, 0, speech.frames * BEATS_PER_FRAME - 1, 1'b1);
  endtask

  task automatic send_word(word_model word, bit user, int tlast_at);
    model_beat_t beat;
    for (int i = 0; i <= tlast_at; i++) begin
      beat.user = user && i == 0;
      beat.last = i == tlast_at;
      beat.data = word.beat(i);
      model_queue.push_back(beat);
    end
  endtask

  task automatic send_vocabulary(vocabulary words);
    foreach (words.words[i])
      send_word(words.words[i], i == 0, words.words[i].beat_count() - 1);
  endtask

  function bit streams_busy();
    return feature_queue.size() > 0 || feature_driving || model_queue.size() > 0 || model_driving ||
           expected_beats.size() > 0;
  endfunction

  task automatic wait_idle(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (streams_busy() && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (streams_busy())
      fail($sformatf("%s: timed out with %0d feature beats, %0d model beats and %0d result beats outstanding",
                     what, feature_queue.size() + feature_driving, model_queue.size() + model_driving,
                     expected_beats.size()));
  endtask

  task automatic wait_until_taken(int features_target, int models_target, int limit_cycles, string what);
    int waited;
    waited = 0;
    while ((feature_taken < features_target || model_taken < models_target) && waited < limit_cycles) begin
      @(negedge core_clk);
      waited++;
    end
    if (feature_taken < features_target || model_taken < models_target)
      fail($sformatf("%s: the design took %0d of %0d feature beats and %0d of %0d model beats", what,
                     feature_taken, features_target, model_taken, models_target));
  endtask

  // Both resets start high and fall here, so that their falling edges reach every register
  // before the first check.
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_cycles(SETTLE_RING_CYCLES);
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic end_test(int limit_cycles);
    wait_idle(limit_cycles, "end of run");
    core_cycles(300);
    if (expected_beats.size() > 0)
      fail($sformatf("%0d result beats never came", expected_beats.size()));
    if (result_valid === 1'b1)
      fail("a result beat is still offered at the end of the run");
    finish_run();
  endtask

  // Picks a threshold between the scores so that some words pass and some do not.
  function logic [15:0] splitting_threshold(utterance speech, vocabulary words);
    logic [31:0] scores[$];
    foreach (words.words[i])
      scores.push_back(scoring::word_score(speech, words.words[i]));
    scores.sort();
    return scores[scores.size() / 2][31:16];
  endfunction

  function void check_hand_value(utterance speech, vocabulary words, int rank, logic [13:0] word,
                                 logic [31:0] score, string name);
    result_beats_t beats;
    beats = scoring::score_vocabulary(speech, words);
    if (beats[rank] !== {rank[1:0], word, score})
      fail($sformatf("model disagrees with the hand-worked %s: %012h", name, beats[rank]));
  endfunction

  // TEST WORKLOAD
  task automatic run_workload();
    utterance speech;
    vocabulary words;
    longint mean;
    longint bound;
    watchdog_ns = 800_000.0;
    start_up();
    speech = data.speech(128, 1'b0);
    words = data.words(4, 100, 16, 16, 1'b0, 0);
    send_vocabulary(words);
    send_utterance(speech);
    wait_idle(60_000, "workload");
    bound = 32 * PASSES * 128 + 80;
    if (word_cycle_words > 0) begin
      mean = (word_cycle_total + word_cycle_words - 1) / word_cycle_words;
      $display("FIGURE word_cycles %0d", mean);
      if (mean > bound)
        fail($sformatf("%0d cycles a word, above %0d", mean, bound));
    end else
      fail("the workload gave no results");
    end_test(1000);
  endtask

  // TEST SHORT
  task automatic run_short();
    utterance speech;
    vocabulary words;
    logic [23:0] weights [MAX_STATES];
    watchdog_ns = 400_000.0;
    start_up();

    // DR-1: T = 1, stay_0 = advance_0 = 0.7, b = (40.0, 12.0) and (20.0, 30.0)
    speech = data.speech(1, 1'b0);
    words = new();
    foreach (weights[j])
      weights[j] = '0;
    weights[0] = 24'd10240;
    weights[1] = 24'd3072;
    words.words.push_back(data.weight_word(21, 2, 1'b0, weights, 16'd179, 16'd179));
    weights[0] = 24'd5120;
    weights[1] = 24'd7680;
    words.words.push_back(data.weight_word(22, 2, 1'b1, weights, 16'd179, 16'd179));
    check_hand_value(speech, words, 0, 14'd22, 32'd5120, "DR-1 rank 0");
    check_hand_value(speech, words, 1, 14'd21, 32'd10240, "DR-1 rank 1");
    send_vocabulary(words);
    send_utterance(speech);

    // T = 2 with b = (40.0, 12.0) in both frames, stay = (0.5, 1.0), advance_0 = 0.25:
    // delta_2 = (80.5, 40.25 + 12.0 = 52.25).
    speech = data.speech(2, 1'b0);
    words = new();
    weights[0] = 24'd10240;
    weights[1] = 24'd3072;
    words.words.push_back(data.weight_word(31, 2, 1'b1, weights, 16'd128, 16'd64));
    words.words[0].stay[1] = 16'd256;
    check_hand_value(speech, words, 0, 14'd31, 32'd13376, "T = 2 score");
    send_vocabulary(words);
    send_utterance(speech);

    // Random words at T = 1 and T = 2, more words than ranks, with ties
    speech = data.speech(1, 1'b0);
    send_vocabulary(data.words(6, 200, 1, 16, 1'b0, 25));
    send_utterance(speech);
    speech = data.speech(2, 1'b1);
    send_vocabulary(data.words(5, 300, 1, 16, 1'b1, 25));
    send_utterance(speech);
    speech = data.speech(2, 1'b0);
    send_vocabulary(data.words(3, 400, 16, 16, 1'b0, 0));
    send_utterance(speech);

    // Near ties: scores apart by less than 2^4, then 2^8 and on to 2^20, so that every bit of
    // the sorter's compare decides some insertion
    for (int bits = 4; bits <= 20; bits += 4) begin
      speech = data.speech(1 + bits % 3, 1'b0);
      send_vocabulary(data.near_ties(8, 500 + 10 * bits, 2, bits));
      send_utterance(speech);
    end
    end_test(20_000);
  endtask

  // TEST GATING
  // With 6 lanes every lane is idle in the third pass of N = 12, lanes 3 to 5 have a state in
  // the first pass and none in the second at N = 9 (the case of DR-5), and only lane 0 is live at
  // N = 1, so every gate opens and closes at pass and word boundaries. Round 0 is short enough
  // that the engine waits for words, round 2 runs with CTRL.GATE at 0.
  task automatic run_gating();
    utterance speech;
    vocabulary words;
    int sizes[6] = '{16, 12, 9, 4, 1, 16};
    watchdog_ns = 600_000.0;
    start_up();
    ring_write(ADDR_CTRL, 16'h0001);
    ring_cycles(SETTLE_RING_CYCLES);
    for (int round = 0; round < 3; round++) begin
      speech = data.speech(round == 0 ? 4 : 9, 1'b0);
      words = new();
      foreach (sizes[i])
        words.words.push_back(data.word(10 * round + i, sizes[i], i == $size(sizes) - 1, 1'b0));
      send_vocabulary(words);
      send_utterance(speech);
      if (round == 1)
        result_ready_percent = 40;
      wait_idle(30_000, $sformatf("gating round %0d", round));
      result_ready_percent = 100;
      core_cycles(200);
      if (round == 1) begin
        ring_write(ADDR_CTRL, 16'h0000);
        ring_cycles(SETTLE_RING_CYCLES);
      end
    end
    end_test(1000);
  endtask

  // TEST RANDOM
  // Utterances follow each other at once. Each threshold goes out after the previous
  // utterance has latched its own, and feat_last waits until the new one has crossed.
  task automatic run_random();
    utterance speech;
    vocabulary words;
    random_source choices;
    int frames;
    int roll;
    bit words_first;
    logic [15:0] threshold;
    watchdog_ns = 2_000_000.0;
    choices = new(32'(seed) * 32'd7919);
    data = new(32'(seed));
    start_up();
    for (int k = 0; k < 6; k++) begin
      roll = choices.range(1, 100);
      frames = roll <= 60 ? choices.range(1, 8) : (roll <= 92 ? choices.range(9, 32) : choices.range(33, 128));
      speech = data.speech(frames, choices.chance(20));
      words = data.words(choices.range(1, 6), 1000 * k + choices.range(0, 900), 1, 16,
                                1'b1, 20);
      threshold = choices.chance(60) ? splitting_threshold(speech, words) : 16'hFFFF;
      words_first = choices.chance(50);
      feature_gap_percent = choices.range(0, 40);
      model_gap_percent = choices.range(0, 40);
      result_ready_percent = choices.range(30, 100);
      while (utterances_taken < k)
        @(negedge core_clk);
      feature_hold_last = 1'b1;
      if (words_first)
        send_vocabulary(words);
      send_utterance(speech);
      ring_write(ADDR_THRESHOLD, threshold);
      if (choices.chance(30))
        ring_write(ADDR_CTRL, {15'd0, choices.chance(50)});
      ring_cycles(SETTLE_RING_CYCLES / 2);
      feature_hold_last = 1'b0;
      if (!words_first)
        send_vocabulary(words);
    end
    end_test(200_000);
  endtask

  // TEST ERRORS
  task automatic run_errors();
    utterance speech;
    vocabulary words;
    word_model word;
    logic [23:0] weights [MAX_STATES];
    watchdog_ns = 1_000_000.0;
    start_up();
    feature_gap_percent = 10;
    model_gap_percent = 10;

    // Model stream faults around two good words: early and late tlast, N = 0 and N = 17.
    // Only two words are scored, so ranks 2 and 3 are empty.
    word = data.word(11, 3, 1'b0, 1'b0);
    send_word(word, 1'b1, word.beat_count() - 1);
    word = data.word(12, 2, 1'b0, 1'b0);
    send_word(word, 1'b0, 30);
    word = data.word(13, 2, 1'b0, 1'b0);
    send_word(word, 1'b0, 80);
    word = data.word(14, 1, 1'b0, 1'b0);
    word.states = 0;
    send_word(word, 1'b0, 5);
    word = data.word(15, 16, 1'b0, 1'b0);
    word.states = 17;
    send_word(word, 1'b0, 1 + 34 * 17 - 1);
    word = data.word(16, 5, 1'b1, 1'b0);
    send_word(word, 1'b0, word.beat_count() - 1);
    speech = data.speech(10, 1'b0);
    send_utterance(speech);
    wait_idle(20_000, "model stream faults");
    expect_copy(ADDR_ERRORS, 16'h0400, "ERRORS after four bad words");

    // Feature faults: feat_last on beat 5 of frame 3, then an utterance of 129 frames.
    speech = data.speech(128, 1'b0);
    send_feature_range(speech, 0, 3 * 8 + 5, 1'b1);
    send_feature_range(speech, 0, 129 * 8 - 1, 1'b1);
    wait_idle(5_000, "feature faults");
    expect_copy(ADDR_ERRORS, errors_value(), "ERRORS after two bad utterances");
    if (errors_value() !== 16'h0402)
      fail($sformatf("model counts %04h after the feature faults, expected 0402", errors_value()));

    // The word with the last flag is dropped, and the two words before it are still reported.
    speech = data.speech(4, 1'b0);
    send_utterance(speech);
    words = data.words(2, 20, 1, 16, 1'b0, 0);
    words.words[1].last = 1'b0;
    send_vocabulary(words);
    word = data.word(22, 3, 1'b1, 1'b0);
    send_word(word, 1'b0, 50);
    wait_idle(20_000, "dropped last word");

    // A vocabulary whose only word is dropped still ends, with four empty ranks.
    speech = data.speech(3, 1'b0);
    send_utterance(speech);
    word = data.word(30, 0, 1'b1, 1'b0);
    send_word(word, 1'b1, 0);
    wait_idle(5_000, "empty vocabulary");
    expect_copy(ADDR_ERRORS, 16'h0602, "ERRORS after six bad words");

    // Clear, then count again from zero.
    ring_write(ADDR_ERRORS, 16'h5A5A);
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_ERRORS, 16'h0000, "ERRORS after a clear");
    word = data.word(40, 2, 1'b0, 1'b0);
    send_word(word, 1'b1, 10);
    wait_idle(2_000, "one bad word");
    expect_copy(ADDR_ERRORS, 16'h0100, "ERRORS after one bad word");

    // tlast one beat early, one beat late, on the header, and one beat early at N = 16
    word = data.word(60, 1, 1'b0, 1'b0);
    send_word(word, 1'b0, word.beat_count() - 1);
    word = data.word(61, 1, 1'b0, 1'b0);
    send_word(word, 1'b0, 33);
    word = data.word(62, 1, 1'b0, 1'b0);
    send_word(word, 1'b0, 35);
    word = data.word(63, 3, 1'b0, 1'b0);
    send_word(word, 1'b0, 0);
    word = data.word(64, 16, 1'b0, 1'b0);
    send_word(word, 1'b0, 34 * 16 - 1);
    word = data.word(65, 2, 1'b1, 1'b0);
    send_word(word, 1'b0, word.beat_count() - 1);
    send_utterance(data.speech(3, 1'b0));
    wait_idle(10_000, "tlast one beat off");
    expect_copy(ADDR_ERRORS, 16'h0500, "ERRORS after four more bad words");

    // A header with tlast straight after a word whose tlast came one beat early: both words are
    // dropped, and a header-only word with the last flag still ends the vocabulary.
    word = data.word(70, 4, 1'b0, 1'b0);
    send_word(word, 1'b0, word.beat_count() - 1);
    word = data.word(71, 1, 1'b0, 1'b0);
    send_word(word, 1'b0, word.beat_count() - 2);
    word = data.word(72, 2, 1'b0, 1'b0);
    send_word(word, 1'b0, 0);
    word = data.word(73, 16, 1'b0, 1'b0);
    send_word(word, 1'b0, word.beat_count() - 2);
    word = data.word(74, 5, 1'b1, 1'b0);
    send_word(word, 1'b0, 0);
    send_utterance(data.speech(2, 1'b0));
    wait_idle(10_000, "header-only words after an early tlast");
    expect_copy(ADDR_ERRORS, 16'h0900, "ERRORS after header-only words");

    // Saturation at 255: one-beat words with N = 0.
    word = data.word(41, 0, 1'b0, 1'b0);
    for (int i = 0; i < 260; i++)
      send_word(word, 1'b0, 0);
    wait_idle(5_000, "saturating model errors");
    expect_copy(ADDR_ERRORS, 16'hFF00, "ERRORS saturated");

    // Saturation of the feature count: one-beat utterances whose feat_last is on beat 0
    speech = data.speech(1, 1'b0);
    for (int i = 0; i < 260; i++)
      send_feature_range(speech, 0, 0, 1'b1);
    wait_idle(5_000, "saturating feature errors");
    expect_copy(ADDR_ERRORS, 16'hFFFF, "ERRORS with both counts saturated");

    // A good utterance and vocabulary still score after all of that.
    speech = data.speech(5, 1'b0);
    send_utterance(speech);
    send_vocabulary(data.words(5, 50, 1, 16, 1'b0, 20));
    wait_idle(20_000, "recovery");
    ring_write(ADDR_ERRORS, 16'h0000);
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_ERRORS, 16'h0000, "ERRORS after the second clear");
    end_test(1000);
  endtask

  // TEST RING
  task automatic run_ring();
    utterance speech;
    vocabulary words;
    logic [15:0] packet[$];
    watchdog_ns = 600_000.0;
    start_up();

    // Defaults
    expect_register(ADDR_ID, {8'hD7, 4'h1, 4'(LANES)}, "ID");
    expect_register(ADDR_CTRL, 16'h0001, "CTRL default");
    expect_register(ADDR_THRESHOLD, 16'hFFFF, "THRESHOLD default");
    expect_register(ADDR_STATUS, status_value(1, 1, 1, 2'd0), "STATUS after reset");
    expect_register(ADDR_ERRORS, 16'h0000, "ERRORS default");
    expect_register(ADDR_BEST, 16'h3FFF, "BEST default");

    // Writes, read-only registers and unknown addresses
    ring_write(ADDR_CTRL, 16'hA5A4);
    expect_register(ADDR_CTRL, 16'hA5A4, "CTRL as written");
    ring_write(ADDR_CTRL, 16'h5A5B);
    expect_register(ADDR_CTRL, 16'h5A5B, "CTRL as written with GATE set");
    ring_write(ADDR_THRESHOLD, 16'h1234);
    expect_register(ADDR_THRESHOLD, 16'h1234, "THRESHOLD as written");
    expect_register(ADDR_CTRL, 16'h5A5B, "CTRL after a write of THRESHOLD");
    ring_write(ADDR_ID, 16'hBEEF);
    ring_write(ADDR_STATUS, 16'hFFFF);
    ring_write(ADDR_BEST, 16'h0000);
    ring_write(8'h3C, 16'h7777);
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_ID, {8'hD7, 4'h1, 4'(LANES)}, "ID after a write");
    expect_register(ADDR_STATUS, status_value(1, 1, 1, 2'd0), "STATUS after a write");
    expect_register(ADDR_BEST, 16'h3FFF, "BEST after a write");
    expect_register(8'h3C, 16'h0000, "unknown address 3C");
    expect_register(8'h06, 16'h0000, "unknown address 06");
    expect_register(8'hFF, 16'h0000, "unknown address FF");

    // Packets for other nodes, and acknowledges and responses for this one, pass unchanged.
    packet = '{16'h1002, 16'hAAAA, 16'h5202, 16'h5555, 16'h0001, 16'h0102, 16'h7F05, 16'hFFFF};
    ring_send(packet);
    packet = '{16'h9102, 16'h1111, 16'hD103, 16'h2222, 16'hA2FF, 16'h3333};
    ring_send(packet);

    // Broken packets: a lone read header is still answered, a lone write header writes nothing.
    packet = '{{KIND_READ, RING_NODE, ADDR_THRESHOLD}};
    ring_send(packet);
    packet = '{{KIND_WRITE, RING_NODE, ADDR_THRESHOLD}};
    ring_send(packet);
    ring_cycles(4);
    expect_register(ADDR_THRESHOLD, 16'h1234, "THRESHOLD after a broken write");

    // Back-to-back packets with no idle beat between them
    packet = '{{KIND_WRITE, RING_NODE, ADDR_THRESHOLD}, 16'h00C3, {KIND_READ, RING_NODE, ADDR_THRESHOLD}, 16'h0000,
               {KIND_READ, RING_NODE, ADDR_ID}, 16'h0000, {KIND_WRITE, 6'h12, ADDR_CTRL}, 16'h0F0F};
    ring_send(packet);
    ring_write(ADDR_THRESHOLD, 16'hFFFF);
    ring_write(ADDR_CTRL, 16'h0001);
    ring_cycles(SETTLE_RING_CYCLES);

    // STATUS while capturing, with the model stream still seeking
    speech = data.speech(4, 1'b0);
    send_feature_range(speech, 0, 12, 1'b0);
    wait_idle(1000, "partial utterance");
    expect_copy(ADDR_STATUS, status_value(1, 0, 1, 2'd1), "STATUS while capturing");

    // STATUS while results wait on back pressure, then BEST
    send_feature_range(speech, 13, 31, 1'b1);
    words = data.words(3, 500, 1, 8, 1'b0, 0);
    result_ready_percent = 0;
    send_vocabulary(words);
    while (result_valid !== 1'b1 && core_cycle < 200_000)
      @(negedge core_clk);
    expect_copy(ADDR_STATUS, status_value(1, 0, 0, 2'd3), "STATUS while sending results");
    result_ready_percent = 100;
    wait_idle(2000, "held results");
    expect_copy(ADDR_STATUS, status_value(1, 0, 0, 2'd0), "STATUS when idle again");
    expect_register(ADDR_BEST, {2'b00, best_word}, "BEST");

    // STATUS while scoring: two 16-state words over 32 frames take about 4,300 cycles.
    words = data.words(2, 600, 16, 16, 1'b0, 0);
    send_vocabulary(words);
    speech = data.speech(32, 1'b0);
    send_utterance(speech);
    while (feature_queue.size() > 0 || feature_driving)
      @(negedge core_clk);
    expect_copy(ADDR_STATUS, status_value(1, 0, 0, 2'd2), "STATUS while scoring");
    wait_idle(10_000, "scoring");
    expect_copy(ADDR_BEST, {2'b00, best_word}, "BEST after the second utterance");
    end_test(1000);
  endtask

  // TEST CORE RESET
  task automatic run_core_reset();
    utterance speech;
    utterance next_speech;
    vocabulary words;
    vocabulary next_words;
    word_model word;
    logic [15:0] threshold;
    int feature_mark;
    int model_mark;
    watchdog_ns = 1_500_000.0;
    start_up();

    // Settings that differ from the defaults, and one counted error
    next_speech = data.speech(12, 1'b0);
    next_words = data.words(5, 700, 1, 16, 1'b0, 20);
    threshold = splitting_threshold(next_speech, next_words);
    ring_write(ADDR_THRESHOLD, threshold);
    ring_write(ADDR_CTRL, 16'h0000);
    ring_cycles(SETTLE_RING_CYCLES);
    word = data.word(1, 2, 1'b0, 1'b0);
    send_word(word, 1'b1, 20);
    send_vocabulary(data.words(3, 2, 1, 16, 1'b0, 0));
    send_utterance(data.speech(6, 1'b0));
    wait_idle(20_000, "before the first core reset");
    expect_copy(ADDR_ERRORS, 16'h0100, "ERRORS before the core reset");

    // Core reset in mid-frame and mid-word. The sources carry on with the rest of the utterance
    // and vocabulary, then start the next ones with their start markers.
    speech = data.speech(64, 1'b0);
    words = data.words(3, 800, 8, 8, 1'b0, 0);
    feature_mark = feature_taken;
    model_mark = model_taken;
    send_vocabulary(words);
    send_utterance(speech);
    wait_until_taken(feature_mark + 200, model_mark + 300, 5000, "mid-utterance");
    while ((feature_taken - feature_mark) % 8 == 0 || (model_taken - model_mark) % 273 == 0)
      @(negedge core_clk);
    pulse_core_reset(3);
    send_utterance(next_speech);
    send_vocabulary(next_words);
    wait_idle(40_000, "after the mid-stream core reset");
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_THRESHOLD, threshold, "THRESHOLD kept across the core reset");
    expect_register(ADDR_CTRL, 16'h0000, "CTRL kept across the core reset");
    expect_register(ADDR_ERRORS, 16'h0000, "ERRORS after the core reset");

    // Idle core reset: both inputs seek, the settings come back.
    pulse_core_reset(2);
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_STATUS, status_value(1, 1, 1, 2'd0), "STATUS after an idle core reset");

    // Access in the first cycle after the release: both start beats wait on the ports through the
    // reset and must not be taken before the synchronizer and the settings allow.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    next_speech = data.speech(7, 1'b0);
    next_words = data.words(4, 900, 1, 16, 1'b0, 0);
    send_utterance(next_speech);
    send_vocabulary(next_words);
    core_cycles(4);
    core_rst_n = 1'b1;
    wait_idle(20_000, "start beats across the release");

    // Core reset while the result port holds its beats: they are lost, and nothing else comes.
    result_ready_percent = 0;
    send_utterance(data.speech(3, 1'b0));
    send_vocabulary(data.words(2, 1000, 1, 4, 1'b0, 0));
    while (result_valid !== 1'b1 && core_cycle < 400_000)
      @(negedge core_clk);
    core_cycles(5);
    pulse_core_reset(2);
    result_ready_percent = 100;
    core_cycles(500);

    // Core reset while the engine scores a word
    send_vocabulary(data.words(3, 1100, 16, 16, 1'b0, 0));
    send_utterance(data.speech(20, 1'b0));
    while ((feature_queue.size() > 0 || feature_driving) && core_cycle < 400_000)
      @(negedge core_clk);
    core_cycles(1500);
    pulse_core_reset(3);
    next_speech = data.speech(5, 1'b0);
    send_utterance(next_speech);
    send_vocabulary(data.words(4, 1200, 1, 16, 1'b0, 20));
    wait_idle(40_000, "after the reset while scoring");

    // Core resets swept across the path updates of both frames of a 16-state word, with the
    // engine gate in use, so that the engine clock stops in the middle of an update. A word of
    // T = 2 starts its first update about 110 cycles after feat_last and ends near 240.
    ring_write(ADDR_THRESHOLD, 16'hFFFF);
    ring_write(ADDR_CTRL, 16'h0001);
    ring_cycles(SETTLE_RING_CYCLES);
    for (int offset = 96; offset <= 250; offset += 5) begin
      send_vocabulary(data.words(1, 1300 + offset, 16, 16, 1'b0, 0));
      while (model_queue.size() > 0 || model_driving)
        @(negedge core_clk);
      feature_mark = utterances_taken;
      send_utterance(data.speech(2, 1'b0));
      while (utterances_taken == feature_mark)
        @(negedge core_clk);
      core_cycles(offset);
      pulse_core_reset(2);
      send_utterance(data.speech(2, 1'b0));
      send_vocabulary(data.words(2, 1600 + offset, 1, 16, 1'b0, 0));
      wait_idle(10_000, $sformatf("utterance after a reset %0d cycles after feat_last", offset));
    end
    end_test(1000);
  endtask

  // TEST RING RESET
  // The first status transfer after a ring reset passes the ring side's two-stage request
  // synchronizer, which leaves reset together with the ring node. A read whose header is taken
  // at the first edge after the release therefore still returns the default, and the core's
  // value must show within COPY_RING_CYCLES of the release.
  task automatic read_copy_across_ring_reset(logic [7:0] address, logic [15:0] default_value,
                                             logic [15:0] core_value, string name);
    if (default_value === core_value)
      fail($sformatf("bench sequencing: %s already holds its default", name));
    ring_cycles(1);
    ring_rst_n = 1'b0;
    ring_cycles(2);
    ring_rst_n = 1'b1;
    ring_cycles(1);
    expect_register(address, default_value, {name, " read in the first cycle after a ring reset"});
    while (ring_age < COPY_RING_CYCLES - 3)
      ring_cycles(1);
    expect_register(address, core_value, {name, " read 16 ring cycles after a ring reset"});
  endtask

  task automatic run_ring_reset();
    utterance speech;
    vocabulary words;
    word_model word;
    logic [15:0] threshold;
    watchdog_ns = 1_000_000.0;
    start_up();

    // One counted error, which lives in the core and must survive the ring reset
    word = data.word(1, 2, 1'b0, 1'b0);
    send_word(word, 1'b1, 9);
    send_vocabulary(data.words(2, 2, 1, 4, 1'b0, 0));
    send_utterance(data.speech(2, 1'b0));
    wait_idle(10_000, "first utterance");

    // Ring reset during a ring transfer while the engine scores with its latched threshold
    speech = data.speech(30, 1'b0);
    words = data.words(4, 100, 4, 16, 1'b0, 0);
    threshold = splitting_threshold(speech, words);
    ring_write(ADDR_THRESHOLD, threshold);
    ring_write(ADDR_CTRL, 16'h0000);
    ring_cycles(SETTLE_RING_CYCLES);
    send_vocabulary(words);
    send_utterance(speech);
    while (feature_queue.size() > 0 || feature_driving)
      @(negedge core_clk);
    core_cycles(300);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_READ, RING_NODE, ADDR_THRESHOLD};
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_data = 16'h0000;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_cycles(3);
    ring_rst_n = 1'b1;
    ring_cycles(8);
    expect_register(ADDR_THRESHOLD, 16'hFFFF, "THRESHOLD after the ring reset");
    expect_register(ADDR_CTRL, 16'h0001, "CTRL after the ring reset");
    wait_idle(40_000, "utterance across the ring reset");
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_ERRORS, errors_value(), "ERRORS across the ring reset");
    if (errors_value() !== 16'h0100)
      fail($sformatf("model counts %04h, expected 0100", errors_value()));
    expect_register(ADDR_BEST, {2'b00, best_word}, "BEST across the ring reset");

    // The next utterance runs with the default threshold.
    send_vocabulary(words);
    send_utterance(speech);
    wait_idle(40_000, "utterance after the ring reset");

    // Copies across a ring reset, one register at a time
    read_copy_across_ring_reset(ADDR_STATUS, 16'h0000, status_value(1, 0, 0, 2'd0), "STATUS");
    read_copy_across_ring_reset(ADDR_ERRORS, 16'h0000, errors_value(), "ERRORS");
    read_copy_across_ring_reset(ADDR_BEST, BEST_DEFAULT, {2'b00, best_word}, "BEST");

    // Ring reset just after a setting change
    speech = data.speech(6, 1'b0);
    words = data.words(4, 200, 1, 16, 1'b0, 0);
    ring_write(ADDR_THRESHOLD, splitting_threshold(speech, words));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(2);

    // Access in the first cycle after the release: this write meets the synchronizer and is lost.
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_WRITE, RING_NODE, ADDR_THRESHOLD};
    @(negedge ring_clk);
    ring_in_data = 16'h0001;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    ring_cycles(6);
    expect_register(ADDR_THRESHOLD, 16'hFFFF, "THRESHOLD after a write during the release");
    ring_cycles(SETTLE_RING_CYCLES);
    send_vocabulary(words);
    send_utterance(speech);
    end_test(20_000);
  endtask

  // TEST TEST MODE
  // Scan capture setting (test_mode = 1, scan_en = 0): the ring domain runs on core_clk and both
  // resets come straight from their pins.
  task automatic run_test_mode();
    utterance speech;
    vocabulary words;
    word_model word;
    logic [15:0] threshold;
    watchdog_ns = 400_000.0;
    start_up();

    // Ring on core_clk
    expect_register(ADDR_ID, {8'hD7, 4'h1, 4'(LANES)}, "ID in test mode");
    ring_write(ADDR_CTRL, 16'h0000);
    ring_write(ADDR_THRESHOLD, 16'h0123);
    expect_register(ADDR_CTRL, 16'h0000, "CTRL in test mode");
    expect_register(ADDR_THRESHOLD, 16'h0123, "THRESHOLD in test mode");
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_STATUS, status_value(1, 1, 1, 2'd0), "STATUS in test mode");

    // Ring reset from the pin: the defaults return, and a write in the first cycle after the
    // release is taken.
    speech = data.speech(3, 1'b0);
    words = data.words(4, 50, 1, 16, 1'b0, 20);
    threshold = splitting_threshold(speech, words);
    ring_cycles(1);
    ring_rst_n = 1'b0;
    ring_cycles(2);
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_WRITE, RING_NODE, ADDR_THRESHOLD};
    ring_cycles(1);
    ring_in_data = threshold;
    ring_cycles(1);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    ring_cycles(4);
    expect_register(ADDR_CTRL, 16'h0001, "CTRL after a ring reset in test mode");
    expect_register(ADDR_THRESHOLD, threshold, "THRESHOLD written in the first cycle after the release");
    #(SETTINGS_WINDOW_NS);

    // Core reset from the pin, with a vocabulary and an utterance waiting on their ports
    @(negedge core_clk);
    core_rst_n = 1'b0;
    send_vocabulary(words);
    send_utterance(speech);
    core_cycles(3);
    core_rst_n = 1'b1;
    wait_idle(20_000, "utterance in test mode");
    word = data.word(90, 2, 1'b0, 1'b0);
    send_word(word, 1'b0, 10);
    wait_idle(1000, "bad word in test mode");
    ring_cycles(SETTLE_RING_CYCLES);
    expect_register(ADDR_STATUS, status_value(1, 0, 0, 2'd0), "STATUS after an utterance in test mode");
    expect_register(ADDR_ERRORS, 16'h0100, "ERRORS in test mode");
    expect_register(ADDR_BEST, {2'b00, best_word}, "BEST in test mode");
    end_test(1000);
  endtask

  // RUN
  initial begin
    #1;
    $display("test=%s seed=%0d core period %0.3f ns", test_name, seed, core_period_ns);
    case (test_name)
      "workload": run_workload();
      "short": run_short();
      "gating": run_gating();
      "random": run_random();
      "errors": run_errors();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "test_mode": run_test_mode();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
