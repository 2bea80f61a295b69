// Clock gate checks of the metal fix revision, where CTRL.GATE = 0 also holds the bank gates open.
package metal_gating;
  localparam int ENGINE_AND_LANE_GATES = 7;
  localparam int COPY_RING_CYCLES = 16;           // bound for a CTRL.GATE write to reach the core copy

  int bank_watches = 0;
  int other_watches = 0;
  string unlisted[$];
  bit roll_called = 1'b0;

  longint ring_gate_off = 0;                      // ring cycles with CTRL.GATE at 0
  longint core_gate_off = 0;                      // core cycles with the core copy at 0
  longint held_core = 0;                          // gate cycles opened by the hold term alone
  longint held_engine = 0;
  longint held_ring = 0;
  longint unloaded_core = 0;                      // gate cycles opened only because the settings are not in
  longint unloaded_engine = 0;
  int copy_lag = 0;                               // longest ring cycles from a change to the copy

  function automatic void enroll(string gate, string clock);
    if (clock == "core" || clock == "engine" || clock == "ring")
      bank_watches++;
    else if (bank_gating::lane_or_engine(gate))
      other_watches++;
    else
      unlisted.push_back(gate);
  endfunction

  // ROLL CALL
  function automatic void roll_call();
    string state;
    if (roll_called)
      return;
    roll_called = 1'b1;
    bank_gating::fill();
    state = "on";
    if (bank_watches != bank_gating::banks.size() || other_watches != ENGINE_AND_LANE_GATES || unlisted.size() > 0)
      state = "INCOMPLETE";
    $display("metal checks %s: %0d of %0d bank gates and %0d of %0d engine and lane gates watched", state,
             bank_watches, bank_gating::banks.size(), other_watches, ENGINE_AND_LANE_GATES);
    if (bank_watches != bank_gating::banks.size())
      draytonite_tb.fail($sformatf("metal checks watch %0d bank gates where the bank table has %0d",
                                   bank_watches, bank_gating::banks.size()));
    if (other_watches != ENGINE_AND_LANE_GATES)
      draytonite_tb.fail($sformatf("metal checks watch %0d engine and lane gates where the design has %0d",
                                   other_watches, ENGINE_AND_LANE_GATES));
    foreach (unlisted[i])
      draytonite_tb.fail($sformatf("metal checks: clock gate %s is neither a bank gate nor an engine or lane gate",
                                   unlisted[i]));
  endfunction

  // SUMMARY
  // The lines start with "- " so that they stay out of the verdict.
  function automatic void summary();
    $display("- metal gates found: %0d of %0d", bank_watches + other_watches,
             bank_gating::banks.size() + ENGINE_AND_LANE_GATES);
    $display("- metal CTRL.GATE at 0: %0d ring cycles, core copy at 0: %0d core cycles", ring_gate_off,
             core_gate_off);
    $display("- metal hold-open cycles: core %0d engine %0d ring %0d", held_core, held_engine, held_ring);
    $display("- metal cycles held open before the settings arrived: core %0d engine %0d", unloaded_core,
             unloaded_engine);
    $display("- metal copy lag: at most %0d ring cycles (limit %0d)", copy_lag, COPY_RING_CYCLES);
    if (ring_gate_off == 0 && core_gate_off == 0)
      $display("- metal hold-open check not exercised: CTRL.GATE stayed at 1 in this run");
    else if (held_core + held_engine + held_ring == 0)
      $display("- metal hold-open check not exercised: no gate was held open by CTRL.GATE = 0 alone");
    else if (held_core + held_engine == 0)
      $display("- metal hold-open check not exercised on the core side, only on the ring side");
    else if (held_ring == 0)
      $display("- metal hold-open check not exercised on the ring side, only on the core side");
  endfunction
endpackage

// ONE CLOCK GATE
// The gate must pass exactly the edges of a 1.1 gate whose latch also takes the hold term.
// For a bank gate on core_clk or the engine clock that is the core copy of CTRL.GATE at 0,
// or STATUS.SETTINGS still 0 after a core reset. For a bank gate on ring_clk it is the ring
// CTRL.GATE register at 0. The engine and lane gates have none. The model latch is
// transparent while the gate's own clock is low, like the cell.
module metal_gate_watch (
    input wire clock,
    input wire enable,
    input wire gated_clock
);

  localparam int HOLD_NONE = 0;
  localparam int HOLD_CORE = 1;
  localparam int HOLD_RING = 2;

  string gate;
  string name;
  string clock_name;
  int hold_source = HOLD_NONE;
  bit armed = 1'b0;
  bit armed_low = 1'b0;
  bit checking = 1'b0;

  wire scan = draytonite_tb.scan_en === 1'b1;
  wire core_copy_off = draytonite_tb.dut.u_ring.gate_enable === 1'b0;
  wire ring_control_off = draytonite_tb.dut.u_ring.control[0] === 1'b0;
  wire settings_missing = draytonite_tb.dut.u_ring.settings_loaded !== 1'b1;
  wire hold_gate = hold_source == HOLD_CORE ? core_copy_off : (hold_source == HOLD_RING ? ring_control_off : 1'b0);
  wire hold_unloaded = hold_source == HOLD_CORE && settings_missing;

  initial begin
    gate = bank_gating::below_dut($sformatf("%m"), ".u_metal_watch");
    bank_gating::fill();
    name = gate;
    clock_name = "";
    foreach (bank_gating::banks[i])
      if (bank_gating::banks[i].gate == gate) begin
        name = bank_gating::banks[i].name;
        clock_name = bank_gating::banks[i].clock;
      end
    if (clock_name == "ring")
      hold_source = HOLD_RING;
    else if (clock_name != "")
      hold_source = HOLD_CORE;
    metal_gating::enroll(gate, clock_name);
    #2;
    metal_gating::roll_call();
  end

  // Checks start with the first core reset, which the bench asserts together with the ring reset.
  initial begin
    @(negedge draytonite_tb.core_rst_n);
    armed = 1'b1;
  end

  // MODEL LATCH
  logic open_model = 1'b0;
  logic held_model = 1'b0;
  logic unloaded_model = 1'b0;

  always @(*)
    if (!clock) begin
      open_model = enable === 1'b1 || scan || hold_gate || hold_unloaded;
      held_model = hold_gate && enable !== 1'b1 && !scan;
      unloaded_model = hold_unloaded && !hold_gate && enable !== 1'b1 && !scan;
    end

  // EDGE COMPARE
  longint edges = 0;
  longint edges_counted = 0;
  bit due = 1'b0;
  bit due_held = 1'b0;
  bit due_unloaded = 1'b0;
  bit missing_reported[3] = '{3{1'b0}};          // by opener: enable or scan_en, CTRL.GATE, settings
  bit extra_reported = 1'b0;

  function automatic int opener();
    if (due_held)
      return 1;
    if (due_unloaded)
      return 2;
    return 0;
  endfunction

  function automatic string opener_name(int index);
    if (index == 1)
      return "CTRL.GATE = 0 alone";
    if (index == 2)
      return "the missing settings alone";
    return "its enable or scan_en";
  endfunction

  always @(posedge gated_clock)
    edges++;

  // A cycle counts only if the checks were armed before its low phase, because the latch
  // may still hold a value from before the reset.
  always @(posedge clock) begin
    due = open_model;
    due_held = held_model;
    due_unloaded = unloaded_model;
    checking = armed_low;
  end

  always @(negedge clock) begin
    bit ran;
    string what;
    ran = edges != edges_counted;
    edges_counted = edges;
    armed_low = armed;
    if (checking) begin
      what = "engine or lane gate";
      if (hold_source != HOLD_NONE)
        what = {"bank gate ", name};
      if (due && !ran && !missing_reported[opener()]) begin
        missing_reported[opener()] = 1'b1;
        draytonite_tb.fail($sformatf("metal: %s (%s) has no edge where %s opens it, in core cycle %0d",
                                     what, gate, opener_name(opener()), draytonite_gating::cycle));
      end
      if (!due && ran && !extra_reported) begin
        extra_reported = 1'b1;
        draytonite_tb.fail($sformatf("metal: %s (%s) has an edge with its enable, scan_en and hold terms all off, in core cycle %0d",
                                     what, gate, draytonite_gating::cycle));
      end
      if (due_held && ran)
        case (clock_name)
          "core": metal_gating::held_core++;
          "engine": metal_gating::held_engine++;
          "ring": metal_gating::held_ring++;
          default: ;
        endcase
      if (due_unloaded && ran)
        case (clock_name)
          "core": metal_gating::unloaded_core++;
          "engine": metal_gating::unloaded_engine++;
          default: ;
        endcase
    end
  end

endmodule

// CORE COPY OF CTRL.GATE
// The copy must equal the ring register once it has held one value for COPY_RING_CYCLES ring
// cycles with both domains out of reset. Everything is sampled at the falling ring edge, and a
// core reset shorter than a ring cycle is caught by its own edge.
module metal_copy_checks (
    input wire ring_clk,
    input wire ring_rst_n,
    input wire core_clk,
    input wire core_rst_n,
    input wire ring_gate,
    input wire core_gate
);

  int stable = 0;
  int lag = 0;
  bit lagging = 1'b0;
  bit core_reset_seen = 1'b0;
  bit armed = 1'b0;
  bit reported = 1'b0;
  logic ring_gate_before = 1'b1;

  initial begin
    @(negedge draytonite_tb.core_rst_n);
    armed = 1'b1;
  end

  always @(negedge core_rst_n)
    core_reset_seen = 1'b1;

  always @(negedge core_clk)
    if (armed && core_rst_n === 1'b1 && core_gate === 1'b0)
      metal_gating::core_gate_off++;

  always @(negedge ring_clk) begin
    if (armed && ring_rst_n === 1'b1 && ring_gate === 1'b0)
      metal_gating::ring_gate_off++;

    // STABLE STRETCH
    if (ring_rst_n !== 1'b1 || core_rst_n !== 1'b1 || core_reset_seen || ring_gate !== ring_gate_before) begin
      stable = 0;
      lagging = ring_rst_n === 1'b1 && core_rst_n === 1'b1 && !core_reset_seen;
      lag = 0;
    end else if (stable < 1000)
      stable++;
    core_reset_seen = 1'b0;
    ring_gate_before = ring_gate;

    // LAG OF THE COPY
    if (lagging) begin
      if (core_gate === ring_gate) begin
        lagging = 1'b0;
        if (lag > metal_gating::copy_lag)
          metal_gating::copy_lag = lag;
      end else
        lag++;
    end
    if (armed && stable >= metal_gating::COPY_RING_CYCLES && core_gate !== ring_gate && !reported) begin
      reported = 1'b1;
      draytonite_tb.fail($sformatf("metal: core copy of CTRL.GATE is %b, %0d ring cycles after the ring register became %b",
                                   core_gate, stable, ring_gate));
    end
  end

  final
    metal_gating::summary();

endmodule
