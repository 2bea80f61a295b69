package bank_gating;
  localparam logic [31:0] MAX = 32'hFFFFFFFF;

  class bank_record;
    string gate;                                  // gate instance below dut
    string name;
    string clock;
    int flops;                                    // as the bank table gives it
    int watches = 0;
    int checked_flops = 0;
    longint cycles = 0;
    longint ran = 0;
    longint shift_cycles = 0;
  endclass

  bank_record banks[$];
  bank_record strays[$];
  bit roll_called = 1'b0;
  bit table_printed = 1'b0;

  // BANK TABLE
  // The 6-lane build: 16 Viterbi states and three lane pairs
  function automatic void add(string gate, string name, string clock, int flops);
    bank_record record;
    record = new();
    record.gate = gate;
    record.name = name;
    record.clock = clock;
    record.flops = flops;
    banks.push_back(record);
  endfunction

  function automatic void fill();
    if (banks.size() > 0)
      return;
    for (int s = 0; s < 16; s++)
      add($sformatf("u_viterbi.g_state[%0d].u_state_gate", s), $sformatf("Viterbi state %0d", s), "engine", 88);
    add("u_viterbi.u_fetch_gate", "Viterbi fetch", "engine", 125);
    add("u_viterbi.u_add_gate", "Viterbi add", "engine", 93);
    add("u_viterbi.u_minimum_gate", "Viterbi minimum", "engine", 64);
    add("u_sorter.u_entry_gate", "Sorter entries", "engine", 184);
    add("u_features.u_port.u_data_gate", "Feature port data", "core", 76);
    add("u_features.u_bank0.u_read_gate", "Feature read 0", "core", 64);
    add("u_features.u_bank1.u_read_gate", "Feature read 1", "core", 64);
    add("u_loader.u_port.u_data_gate", "Model port data", "core", 35);
    add("u_loader.u_framing_gate", "Loader framing", "core", 41);
    add("u_loader.u_staged_gate", "Loader write", "core", 40);
    for (int p = 0; p < 3; p++)
      add($sformatf("u_loader.g_pair[%0d].u_mouth_gate", p), $sformatf("Loader pair mouth %0d", p), "core", 40);
    add("u_loader.u_slot_gate", "Loader slot descriptor", "core", 42);
    add("u_control.u_settings_gate", "Control settings", "core", 24);
    add("u_control.u_word_gate", "Control word", "core", 21);
    add("u_results.u_data_gate", "Result data", "core", 62);
    add("u_ring.u_settings_crossing.u_capture_gate", "Settings copy", "core", 18);
    add("u_ring.u_status_crossing.u_hold_gate", "Status hold", "core", 35);
    add("u_ring.u_settings_crossing.u_hold_gate", "Settings hold", "ring", 18);
    add("u_ring.u_status_crossing.u_capture_gate", "Status copy", "ring", 35);
  endfunction

  // Instance path below dut, up to the given instance
  function automatic string below_dut(string path, string last);
    int start;
    int stop;
    start = 0;
    stop = path.len();
    for (int i = 0; i + 5 <= path.len(); i++)
      if (path.substr(i, i + 4) == ".dut.") begin
        start = i + 5;
        break;
      end
    for (int i = start; i + last.len() <= path.len(); i++)
      if (path.substr(i, i + last.len() - 1) == last) begin
        stop = i;
        break;
      end
    return path.substr(start, stop - 1);
  endfunction

  // The gate name may carry a * for the index of its generate block.
  function automatic string gate_path(string watch_path, string gate, int index);
    string indexed;
    indexed = "";
    for (int i = 0; i < gate.len(); i++)
      if (gate[i] == "*")
        indexed = {indexed, $sformatf("%0d", index)};
      else
        indexed = {indexed, gate.substr(i, i)};
    return {below_dut(watch_path, ".u_bank_checks"), ".", indexed};
  endfunction

  function automatic bank_record enroll(string watch_path, string gate, int index, int flops);
    bank_record record;
    string path;
    fill();
    path = gate_path(watch_path, gate, index);
    foreach (banks[i])
      if (banks[i].gate == path) begin
        banks[i].watches++;
        banks[i].checked_flops = flops;
        return banks[i];
      end
    record = new();
    record.gate = path;
    record.name = path;
    record.clock = "?";
    record.watches = 1;
    record.checked_flops = flops;
    strays.push_back(record);
    return record;
  endfunction

  // CLOCK GATES OF THE RTL
  string gates_seen[$];

  function automatic void note_gate(string presence_path);
    gates_seen.push_back(below_dut(presence_path, ".u_bank_presence"));
  endfunction

  // The lane and engine gates belong to the gated clock checks.
  function automatic bit lane_or_engine(string gate);
    if (gate == "u_engine_gate")
      return 1'b1;
    return gate.len() > 14 && gate.substr(0, 6) == "g_lane[" && gate.substr(gate.len() - 8, gate.len() - 1) == "].u_gate";
  endfunction

  // ROLL CALL
  // Every bank of the table must have one checker and one gate in the RTL, and every other
  // gate must be a lane or engine gate, so that no rename turns a check off. A build with
  // neither checkers nor gate wrappers, such as a flattened design, runs no roll call, so the
  // make target also wants the table.
  function automatic void roll_call(ref string problems[$]);
    bit present;
    bit listed;
    if (roll_called)
      return;
    roll_called = 1'b1;
    fill();
    foreach (banks[i]) begin
      present = 1'b0;
      foreach (gates_seen[j])
        if (gates_seen[j] == banks[i].gate)
          present = 1'b1;
      if (!present)
        problems.push_back($sformatf("bank gate %s (%s) is not a clock gate of the RTL", banks[i].name, banks[i].gate));
      if (banks[i].watches == 0)
        problems.push_back($sformatf("bank gate %s (%s) has no checker", banks[i].name, banks[i].gate));
      else if (banks[i].watches > 1)
        problems.push_back($sformatf("bank gate %s (%s) has %0d checkers", banks[i].name, banks[i].gate,
                                     banks[i].watches));
      else if (banks[i].checked_flops != banks[i].flops)
        problems.push_back($sformatf("bank gate %s (%s) checks %0d flops where the bank table has %0d",
                                     banks[i].name, banks[i].gate, banks[i].checked_flops, banks[i].flops));
    end
    foreach (strays[i])
      problems.push_back($sformatf("a bank checker is bound at %s, which the bank table does not list", strays[i].gate));
    foreach (gates_seen[j]) begin
      listed = lane_or_engine(gates_seen[j]);
      foreach (banks[i])
        if (banks[i].gate == gates_seen[j])
          listed = 1'b1;
      if (!listed)
        problems.push_back($sformatf("clock gate %s is neither a lane or engine gate nor in the bank table", gates_seen[j]));
    end
  endfunction

  // REGISTER NAMES
  // Fields are "name:width" from the most significant end, and the last may leave out its width.
  function automatic void field_at(string fields, int total, int position, output string name, output int low,
                                   output int width);
    string token;
    int top;
    int colon;
    top = total;
    name = "?";
    low = 0;
    width = total;
    for (int i = 0; i <= fields.len(); i++) begin
      if (i < fields.len() && fields[i] != " ") begin
        token = {token, fields.substr(i, i)};
        continue;
      end
      if (token.len() == 0)
        continue;
      colon = -1;
      for (int j = 0; j < token.len(); j++)
        if (token[j] == ":")
          colon = j;
      width = colon < 0 ? top : token.substr(colon + 1, token.len() - 1).atoi();
      name = colon < 0 ? token : token.substr(0, colon - 1);
      low = top - width;
      if (position >= low)
        return;
      top = low;
      token = "";
    end
  endfunction

  // RUN TABLE
  // The lines start with "- " so that, like the simulator's own closing lines, they stay out of
  // the verdict, which is the last line before them. Cycles with scan_en high count as shift
  // only, so that ran and stopped give the function's own activity.
  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void print_table(longint core_cycles);
    int found;
    longint stopped;
    real share;
    if (table_printed)
      return;
    table_printed = 1'b1;
    found = 0;
    $display("- %s %s %5s %10s %10s %10s %6s %6s", padded("bank gate", 24), padded("clock", 6), "flops", "cycles",
             "ran", "stopped", "ran %", "shift");
    foreach (banks[i]) begin
      if (banks[i].watches > 0)
        found++;
      stopped = banks[i].cycles - banks[i].shift_cycles - banks[i].ran;
      share = banks[i].ran + stopped > 0 ? 100.0 * banks[i].ran / (banks[i].ran + stopped) : 0.0;
      $display("- %s %s %5d %10d %10d %10d %6.1f %6d", padded(banks[i].name, 24), padded(banks[i].clock, 6),
               banks[i].flops, banks[i].cycles, banks[i].ran, stopped, share, banks[i].shift_cycles);
    end
    $display("- core cycles %0d", core_cycles);
    $display("- bank gates found: %0d of %0d", found, banks.size());
  endfunction
endpackage

// EDGES, SHIFT, RESET AND SHADOW COMPARE OF ONE BANK
module bank_gate_watch #(
    parameter string GATE = "",
    parameter int    INDEX = 0,
    parameter int    WIDTH = 1,
    parameter string FIELDS = "data"
) (
    input wire             clock,                 // the unit's own clock
    input wire             gated_clock,
    input wire             reset_n,               // 1 for a bank without reset
    input wire [WIDTH-1:0] actual,
    input wire [WIDTH-1:0] expected
);

  bank_gating::bank_record record;
  longint cycle = 0;
  longint edges = 0;
  longint edges_counted = 0;
  bit scan_before = 1'b0;
  bit scan_at_edge = 1'b0;
  bit shift_due = 1'b0;
  bit reset_due = 1'b0;
  bit shift_reported = 1'b0;
  bit reset_reported = 1'b0;
  bit shadow_reported = 1'b0;

  function automatic string where_now();
    return $sformatf("cycle %0d of the %s clock (core cycle %0d) at %0.3f ns", cycle, record.clock,
                     draytonite_gating::cycle, $realtime);
  endfunction

  initial begin
    string problems[$];
    record = bank_gating::enroll($sformatf("%m"), GATE, INDEX, WIDTH);
    #1;
    bank_gating::roll_call(problems);
    foreach (problems[i])
      draytonite_tb.fail(problems[i]);
  end

  always @(posedge gated_clock)
    edges++;

  // A shift edge is expected only where scan_en stays high from the falling edge before the
  // cycle to the one inside it, because scan_en moves asynchronously to the ring clock.
  always @(posedge clock) begin
    cycle++;
    scan_at_edge = draytonite_tb.scan_en === 1'b1;
    shift_due = scan_before && scan_at_edge;
    reset_due = reset_n === 1'b0;
  end

  always @(negedge clock) begin
    bit ran;
    int position;
    string register;
    int low;
    int width;
    logic [WIDTH-1:0] mask;
    ran = edges != edges_counted;
    edges_counted = edges;
    record.cycles++;
    if (scan_at_edge)
      record.shift_cycles++;
    else if (ran)
      record.ran++;

    // SHIFT
    if (shift_due && draytonite_tb.scan_en === 1'b1 && !ran && !shift_reported) begin
      shift_reported = 1'b1;
      draytonite_tb.fail($sformatf("bank gate %s (%s): no gated clock edge while scan_en is high, in %s",
                                   record.name, record.gate, where_now()));
    end
    scan_before = draytonite_tb.scan_en === 1'b1;

    // RESET
    if (reset_due && !ran && !reset_reported) begin
      reset_reported = 1'b1;
      draytonite_tb.fail($sformatf("bank gate %s (%s): no gated clock edge while its reset is asserted, in %s",
                                   record.name, record.gate, where_now()));
    end

    // SHADOW
    if (actual !== expected && !shadow_reported) begin
      shadow_reported = 1'b1;
      position = 0;
      for (int i = WIDTH - 1; i >= 0; i--)
        if (actual[i] !== expected[i]) begin
          position = i;
          break;
        end
      bank_gating::field_at(FIELDS, WIDTH, position, register, low, width);
      mask = ~({WIDTH{1'b1}} << width);
      draytonite_tb.fail($sformatf("bank gate %s (%s): %s is %0h where a free clock gives %0h, in %s",
                                   record.name, record.gate, register, (actual >> low) & mask,
                                   (expected >> low) & mask, where_now()));
    end
  end

  final
    bank_gating::print_table(draytonite_gating::cycle);

endmodule

// GATE PRESENCE
module bank_gate_presence;

  initial begin
    string problems[$];
    bank_gating::note_gate($sformatf("%m"));
    #1;
    bank_gating::roll_call(problems);
    foreach (problems[i])
      draytonite_tb.fail(problems[i]);
  end

endmodule

// SCAN SHIFT WINDOW
// The bench never raises scan_en, so with +scan_shift it is raised here for SHIFT_CYCLES core
// cycles soon after the first core reset, while the ports are still closed. It moves 1 ns after
// a falling core edge, away from every core edge and sample.
module bank_gating_shift (
    input wire core_clk,
    input wire core_rst_n
);

  localparam int SHIFT_LEAD = 8;
  localparam int SHIFT_CYCLES = 16;

  initial begin
    if ($test$plusargs("scan_shift")) begin
      @(negedge core_rst_n);
      @(posedge core_rst_n);
      repeat (SHIFT_LEAD) @(negedge core_clk);
      #1.0;
      draytonite_tb.scan_en = 1'b1;
      repeat (SHIFT_CYCLES) @(negedge core_clk);
      #1.0;
      draytonite_tb.scan_en = 1'b0;
    end
  end

endmodule

// VITERBI UNIT
// State s belongs to lane s mod L in pass s div L.
module viterbi_bank_checks #(
    parameter LANES = 8,
    parameter PASS_BITS = 1
) (
    input wire                       clock,
    input wire [LANES-1:0]           transition_valid,
    input wire [LANES*PASS_BITS-1:0] transition_pass,
    input wire [LANES*32-1:0]        transition_data,
    input wire [LANES*24-1:0]        state_costs,
    input wire                       pass_done,
    input wire [PASS_BITS-1:0]       pass_index,
    input wire                       frame_done,
    input wire                       last_frame,
    input wire                       final_frame,
    input wire                       busy,
    input wire [3:0]                 current,
    input wire [3:0]                 below,
    input wire [3:0]                 read_index,
    input wire                       fetch_valid,
    input wire                       add_valid,
    input wire [3:0]                 add_state,
    input wire                       latest_valid,
    input wire [31:0]                path_next,

    input wire [16*16-1:0]           stay_costs,
    input wire [16*16-1:0]           advance_costs,
    input wire [16*24-1:0]           output_costs,
    input wire [16*32-1:0]           path_costs,
    input wire [31:0]                fetch_own,
    input wire [31:0]                fetch_neighbor,
    input wire [15:0]                fetch_stay,
    input wire [15:0]                fetch_advance,
    input wire [23:0]                fetch_cost,
    input wire                       fetch_zero,
    input wire [3:0]                 fetch_state,
    input wire                       add_zero,
    input wire [31:0]                add_stay,
    input wire [31:0]                add_advance,
    input wire [23:0]                add_cost,
    input wire [31:0]                latest,
    input wire [31:0]                score,

    input wire [15:0]                state_clocks,
    input wire                       fetch_clock,
    input wire                       add_clock,
    input wire                       minimum_clock
);

  localparam logic [31:0] MAX = bank_gating::MAX;

  function automatic logic [31:0] saturated(logic [32:0] sum);
    return sum[32] ? MAX : sum[31:0];
  endfunction

  // STATES
  genvar s;
  generate
    for (s = 0; s < 16; s++) begin : g_state
      localparam int LANE = s % LANES;
      localparam int PASS = s / LANES;

      wire transition_load = transition_valid[LANE] && transition_pass[PASS_BITS*LANE +: PASS_BITS] == PASS;
      wire cost_load = pass_done && pass_index == PASS;
      wire path_write = add_valid && add_state == s;

      logic [15:0] stay;
      logic [15:0] advance;
      logic [23:0] cost;
      logic [31:0] path;

      always @(posedge clock) begin
        if (transition_load) begin
          stay <= transition_data[32*LANE+16 +: 16];
          advance <= transition_data[32*LANE +: 16];
        end
        if (cost_load)
          cost <= state_costs[24*LANE +: 24];
        if (path_write)
          path <= path_next;
      end

      bank_gate_watch #(
        .GATE("g_state[*].u_state_gate"),
        .INDEX(s),
        .WIDTH(88),
        .FIELDS("stay:16 advance:16 cost:24 path:32")
      ) u_watch (
        .clock(clock),
        .gated_clock(state_clocks[s]),
        .reset_n(1'b1),
        .actual({stay_costs[16*s +: 16], advance_costs[16*s +: 16], output_costs[24*s +: 24], path_costs[32*s +: 32]}),
        .expected({stay, advance, cost, path})
      );
    end
  endgenerate

  // FETCH
  logic [31:0] own_shadow;
  logic [31:0] neighbor_shadow;
  logic [15:0] stay_shadow;
  logic [15:0] advance_shadow;
  logic [23:0] cost_shadow;
  logic        zero_shadow;
  logic [3:0]  state_shadow;

  always @(posedge clock)
    if (busy) begin
      own_shadow <= neighbor_shadow;
      neighbor_shadow <= path_costs[32*read_index +: 32];
      stay_shadow <= stay_costs[16*current +: 16];
      advance_shadow <= advance_costs[16*below +: 16];
      cost_shadow <= output_costs[24*current +: 24];
      zero_shadow <= current == 4'd0;
      state_shadow <= current;
    end

  bank_gate_watch #(
    .GATE("u_fetch_gate"),
    .WIDTH(125),
    .FIELDS("fetch_own:32 fetch_neighbor:32 fetch_stay:16 fetch_advance:16 fetch_cost:24 fetch_zero:1 fetch_state:4")
  ) u_fetch_watch (
    .clock(clock),
    .gated_clock(fetch_clock),
    .reset_n(1'b1),
    .actual({fetch_own, fetch_neighbor, fetch_stay, fetch_advance, fetch_cost, fetch_zero, fetch_state}),
    .expected({own_shadow, neighbor_shadow, stay_shadow, advance_shadow, cost_shadow, zero_shadow, state_shadow})
  );

  // ADD
  // Path steps of both transitions, with no advance into state 0
  logic        add_zero_shadow;
  logic [3:0]  add_state_shadow;
  logic [31:0] add_stay_shadow;
  logic [31:0] add_advance_shadow;
  logic [23:0] add_cost_shadow;

  always @(posedge clock)
    if (fetch_valid) begin
      add_zero_shadow <= fetch_zero;
      add_state_shadow <= fetch_state;
      add_stay_shadow <= saturated({1'b0, fetch_own} + {17'd0, fetch_stay});
      add_advance_shadow <= fetch_zero ? MAX : saturated({1'b0, fetch_neighbor} + {17'd0, fetch_advance});
      add_cost_shadow <= fetch_cost;
    end

  bank_gate_watch #(
    .GATE("u_add_gate"),
    .WIDTH(93),
    .FIELDS("add_zero:1 add_state:4 add_stay:32 add_advance:32 add_cost:24")
  ) u_add_watch (
    .clock(clock),
    .gated_clock(add_clock),
    .reset_n(1'b1),
    .actual({add_zero, add_state, add_stay, add_advance, add_cost}),
    .expected({add_zero_shadow, add_state_shadow, add_stay_shadow, add_advance_shadow, add_cost_shadow})
  );

  // MINIMUM
  // The add stage loads latest. The minimum stage and the frame end load score, which starts
  // from MAX at the end of the last frame and keeps the minimum over that frame's states.
  logic [31:0] latest_shadow;
  logic [31:0] score_shadow;

  always @(posedge clock) begin
    if (add_valid)
      latest_shadow <= path_next;
    if (latest_valid || frame_done) begin
      if (frame_done && last_frame)
        score_shadow <= MAX;
      else if (latest_valid && final_frame && latest_shadow < score_shadow)
        score_shadow <= latest_shadow;
    end
  end

  bank_gate_watch #(
    .GATE("u_minimum_gate"),
    .WIDTH(64),
    .FIELDS("latest:32 score:32")
  ) u_minimum_watch (
    .clock(clock),
    .gated_clock(minimum_clock),
    .reset_n(1'b1),
    .actual({latest, score}),
    .expected({latest_shadow, score_shadow})
  );

endmodule

// SORTER
// A score at most {threshold, 16'hFFFF} goes in before the first entry whose score is higher,
// and the entries from there move down one rank.
module word_sorter_bank_checks (
    input wire         clock,
    input wire         clear,
    input wire         insert,
    input wire [31:0]  score,
    input wire [13:0]  word,
    input wire [15:0]  threshold,
    input wire [127:0] scores,
    input wire [55:0]  words,
    input wire         entry_clock
);

  logic [31:0] score_shadow [0:3];
  logic [13:0] word_shadow [0:3];

  wire eligible = score[31:16] <= threshold;

  always @(posedge clock)
    if (clear || insert)
      for (int r = 0; r < 4; r++)
        if (clear) begin
          score_shadow[r] <= bank_gating::MAX;
          word_shadow[r] <= 14'h3FFF;
        end else if (eligible && score < score_shadow[r]) begin
          if (r == 0 || score >= score_shadow[r - 1]) begin
            score_shadow[r] <= score;
            word_shadow[r] <= word;
          end else begin
            score_shadow[r] <= score_shadow[r - 1];
            word_shadow[r] <= word_shadow[r - 1];
          end
        end

  bank_gate_watch #(
    .GATE("u_entry_gate"),
    .WIDTH(184),
    .FIELDS({"g_rank[3].entry_score:32 g_rank[2].entry_score:32 g_rank[1].entry_score:32 g_rank[0].entry_score:32 ",
             "g_rank[3].entry_word:14 g_rank[2].entry_word:14 g_rank[1].entry_word:14 g_rank[0].entry_word:14"})
  ) u_watch (
    .clock(clock),
    .gated_clock(entry_clock),
    .reset_n(1'b1),
    .actual({scores, words}),
    .expected({score_shadow[3], score_shadow[2], score_shadow[1], score_shadow[0],
               word_shadow[3], word_shadow[2], word_shadow[1], word_shadow[0]})
  );

endmodule

// PORT INPUT REGISTERS
module skid_buffer_bank_checks #(
    parameter WIDTH = 8
) (
    input wire             clock,
    input wire             in_valid,
    input wire             in_ready,
    input wire [WIDTH-1:0] in_data,
    input wire [WIDTH-1:0] out_data,
    input wire             data_clock
);

  logic [WIDTH-1:0] data_shadow;

  always @(posedge clock)
    if (in_valid && in_ready)
      data_shadow <= in_data;

  bank_gate_watch #(
    .GATE("u_data_gate"),
    .WIDTH(WIDTH),
    .FIELDS("out_data")
  ) u_watch (
    .clock(clock),
    .gated_clock(data_clock),
    .reset_n(1'b1),
    .actual(out_data),
    .expected(data_shadow)
  );

endmodule

// FEATURE READ REGISTERS
module feature_memory_bank_checks (
    input wire        clock,
    input wire        read_pending,
    input wire [63:0] macro_data,
    input wire [63:0] read_data,
    input wire        read_clock
);

  logic [63:0] data_shadow;

  always @(posedge clock)
    if (read_pending)
      data_shadow <= macro_data;

  bank_gate_watch #(
    .GATE("u_read_gate"),
    .WIDTH(64),
    .FIELDS("read_data")
  ) u_watch (
    .clock(clock),
    .gated_clock(read_clock),
    .reset_n(1'b1),
    .actual(read_data),
    .expected(data_shadow)
  );

endmodule

// MODEL LOADER
module model_loader_bank_checks #(
    parameter LANES = 8,
    parameter PASS_BITS = 1,
    parameter PAIRS = 4
) (
    input wire                 clock,
    input wire                 reset_n,
    input wire                 beat_header,
    input wire                 beat_body,
    input wire                 beat_last,
    input wire [31:0]          beat_data,
    input wire                 finish_ok,
    input wire                 finish_last,
    input wire                 word_staged,
    input wire                 tail,
    input wire [6:0]           offset,
    input wire [LANES-1:0]     staged_lanes,

    input wire [13:0]          word,
    input wire [4:0]           states,
    input wire                 word_last,
    input wire                 bad,
    input wire                 overrun,
    input wire [3:0]           last_state,
    input wire [3:0]           state_index,
    input wire [5:0]           entry,
    input wire [2:0]           lane,
    input wire [PASS_BITS-1:0] pass,
    input wire [7:0]           staged_address,
    input wire [31:0]          staged_data,
    input wire [PAIRS*8-1:0]   write_address,
    input wire [PAIRS*32-1:0]  write_data,
    input wire [13:0]          slot_word_0,
    input wire [13:0]          slot_word_1,
    input wire [4:0]           slot_states_0,
    input wire [4:0]           slot_states_1,
    input wire [1:0]           slot_last,
    input wire [1:0]           slot_end,

    input wire                 framing_clock,
    input wire                 staged_clock,
    input wire [PAIRS-1:0]     mouth_clocks,
    input wire                 slot_clock
);

  // FRAMING
  // Header fields as the model stream format gives them, then beat 1 + 34j + i of state j
  // goes to lane j mod L in pass j div L.
  logic [13:0]          word_shadow;
  logic [4:0]           states_shadow;
  logic                 last_shadow;
  logic                 bad_shadow;
  logic                 overrun_shadow;
  logic [3:0]           last_state_shadow;
  logic [3:0]           index_shadow;
  logic [5:0]           entry_shadow;
  logic [2:0]           lane_shadow;
  logic [PASS_BITS-1:0] pass_shadow;

  wire [4:0] header_states = beat_data[20:16];
  wire       final_entry = index_shadow == last_state_shadow && entry_shadow == 6'd33;

  always @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      word_shadow <= 14'd0;
      states_shadow <= 5'd0;
      last_shadow <= 1'b0;
      bad_shadow <= 1'b0;
      overrun_shadow <= 1'b0;
      last_state_shadow <= 4'd0;
      index_shadow <= 4'd0;
      entry_shadow <= 6'd0;
      lane_shadow <= 3'd0;
      pass_shadow <= '0;
    end else if (beat_header || beat_body) begin
      if (beat_header) begin
        word_shadow <= beat_data[13:0];
        states_shadow <= header_states;
        last_shadow <= beat_data[31];
        bad_shadow <= header_states == 5'd0 || header_states > 5'd16;
        overrun_shadow <= 1'b0;
        last_state_shadow <= header_states[3:0] - 4'd1;
        index_shadow <= 4'd0;
        entry_shadow <= 6'd0;
        lane_shadow <= 3'd0;
        pass_shadow <= '0;
      end else begin
        if (final_entry && !beat_last)
          overrun_shadow <= 1'b1;
        if (entry_shadow == 6'd33) begin
          entry_shadow <= 6'd0;
          index_shadow <= index_shadow + 4'd1;
          if (lane_shadow == 3'(LANES - 1)) begin
            lane_shadow <= 3'd0;
            pass_shadow <= pass_shadow + 1'b1;
          end else
            lane_shadow <= lane_shadow + 3'd1;
        end else
          entry_shadow <= entry_shadow + 6'd1;
      end
    end

  bank_gate_watch #(
    .GATE("u_framing_gate"),
    .WIDTH(39 + PASS_BITS),
    .FIELDS("word:14 states:5 word_last:1 bad:1 overrun:1 last_state:4 state_index:4 entry:6 lane:3 pass")
  ) u_framing_watch (
    .clock(clock),
    .gated_clock(framing_clock),
    .reset_n(reset_n),
    .actual({word, states, word_last, bad, overrun, last_state, state_index, entry, lane, pass}),
    .expected({word_shadow, states_shadow, last_shadow, bad_shadow, overrun_shadow, last_state_shadow,
               index_shadow, entry_shadow, lane_shadow, pass_shadow})
  );

  // WRITE REGISTER
  // A body beat is written unless its word is already bad or past its last entry.
  logic [7:0]  address_shadow;
  logic [31:0] data_shadow;

  always @(posedge clock)
    if (beat_body && !bad && !overrun) begin
      address_shadow <= {tail, offset};
      data_shadow <= beat_data;
    end

  bank_gate_watch #(
    .GATE("u_staged_gate"),
    .WIDTH(40),
    .FIELDS("staged_address:8 staged_data:32")
  ) u_staged_watch (
    .clock(clock),
    .gated_clock(staged_clock),
    .reset_n(1'b1),
    .actual({staged_address, staged_data}),
    .expected({address_shadow, data_shadow})
  );

  // PAIR MOUTHS
  genvar p;
  generate
    for (p = 0; p < PAIRS; p++) begin : g_pair
      logic [7:0]  mouth_address;
      logic [31:0] mouth_data;

      always @(posedge clock)
        if (staged_lanes[2*p] || staged_lanes[2*p+1]) begin
          mouth_address <= staged_address;
          mouth_data <= staged_data;
        end

      bank_gate_watch #(
        .GATE("g_pair[*].u_mouth_gate"),
        .INDEX(p),
        .WIDTH(40),
        .FIELDS("mouth_address:8 mouth_data:32")
      ) u_watch (
        .clock(clock),
        .gated_clock(mouth_clocks[p]),
        .reset_n(1'b1),
        .actual({write_address[8*p +: 8], write_data[32*p +: 32]}),
        .expected({mouth_address, mouth_data})
      );
    end
  endgenerate

  // WORD SLOTS
  // The slot at the tail takes the descriptor, or an end marker for a dropped last word.
  logic [13:0] slot_word_shadow [0:1];
  logic [4:0]  slot_states_shadow [0:1];
  logic [1:0]  slot_last_shadow;
  logic [1:0]  slot_end_shadow;

  always @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      slot_word_shadow[0] <= 14'd0;
      slot_word_shadow[1] <= 14'd0;
      slot_states_shadow[0] <= 5'd0;
      slot_states_shadow[1] <= 5'd0;
      slot_last_shadow <= 2'b00;
      slot_end_shadow <= 2'b00;
    end else if (word_staged) begin
      slot_word_shadow[tail] <= word;
      slot_states_shadow[tail] <= states;
      slot_last_shadow[tail] <= finish_last;
      slot_end_shadow[tail] <= !finish_ok;
    end

  bank_gate_watch #(
    .GATE("u_slot_gate"),
    .WIDTH(42),
    .FIELDS("slot_word[1]:14 slot_word[0]:14 slot_states[1]:5 slot_states[0]:5 slot_last:2 slot_end:2")
  ) u_slot_watch (
    .clock(clock),
    .gated_clock(slot_clock),
    .reset_n(reset_n),
    .actual({slot_word_1, slot_word_0, slot_states_1, slot_states_0, slot_last, slot_end}),
    .expected({slot_word_shadow[1], slot_word_shadow[0], slot_states_shadow[1], slot_states_shadow[0],
               slot_last_shadow, slot_end_shadow})
  );

endmodule

// ENGINE CONTROL
module engine_control_bank_checks (
    input wire        clock,
    input wire        reset_n,
    input wire        start_utterance,
    input wire [6:0]  utterance_last_frame,
    input wire        gate_enable,
    input wire [15:0] threshold,
    input wire        take_word,
    input wire [13:0] head_word,
    input wire [4:0]  head_states,
    input wire        head_last,
    input wire        head_slot,

    input wire [6:0]  frames_last,
    input wire        gating_on,
    input wire [15:0] score_threshold,
    input wire [13:0] word,
    input wire [4:0]  states,
    input wire        word_last,
    input wire        slot,

    input wire        settings_clock,
    input wire        word_clock
);

  // SETTINGS
  logic [6:0]  frames_shadow;
  logic        gating_shadow;
  logic [15:0] threshold_shadow;

  always @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frames_shadow <= 7'd0;
      gating_shadow <= 1'b1;
      threshold_shadow <= 16'hFFFF;
    end else if (start_utterance) begin
      frames_shadow <= utterance_last_frame;
      gating_shadow <= gate_enable;
      threshold_shadow <= threshold;
    end

  bank_gate_watch #(
    .GATE("u_settings_gate"),
    .WIDTH(24),
    .FIELDS("frames_last:7 gating_on:1 score_threshold:16")
  ) u_settings_watch (
    .clock(clock),
    .gated_clock(settings_clock),
    .reset_n(reset_n),
    .actual({frames_last, gating_on, score_threshold}),
    .expected({frames_shadow, gating_shadow, threshold_shadow})
  );

  // WORD
  logic [13:0] word_shadow;
  logic [4:0]  states_shadow;
  logic        last_shadow;
  logic        slot_shadow;

  always @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      word_shadow <= 14'd0;
      states_shadow <= 5'd0;
      last_shadow <= 1'b0;
      slot_shadow <= 1'b0;
    end else if (take_word) begin
      word_shadow <= head_word;
      states_shadow <= head_states;
      last_shadow <= head_last;
      slot_shadow <= head_slot;
    end

  bank_gate_watch #(
    .GATE("u_word_gate"),
    .WIDTH(21),
    .FIELDS("word:14 states:5 word_last:1 slot:1")
  ) u_word_watch (
    .clock(clock),
    .gated_clock(word_clock),
    .reset_n(reset_n),
    .actual({word, states, word_last, slot}),
    .expected({word_shadow, states_shadow, last_shadow, slot_shadow})
  );

endmodule

// RESULT PORT
// The output register takes rank r's entry as a beat, and BEST takes rank 0's word as the results start.
module result_port_bank_checks (
    input wire         clock,
    input wire         reset_n,
    input wire         start,
    input wire         load,
    input wire [1:0]   rank,
    input wire [127:0] scores,
    input wire [55:0]  words,
    input wire [47:0]  result_data,
    input wire [13:0]  best_word,
    input wire         data_clock
);

  logic [47:0] result_shadow;
  logic [13:0] best_shadow;

  always @(posedge clock)
    if (load)
      result_shadow <= {rank, words[14*rank +: 14], scores[32*rank +: 32]};

  always @(posedge clock or negedge reset_n)
    if (!reset_n)
      best_shadow <= 14'h3FFF;
    else if (start)
      best_shadow <= words[13:0];

  bank_gate_watch #(
    .GATE("u_data_gate"),
    .WIDTH(62),
    .FIELDS("result_data:48 best_word:14")
  ) u_watch (
    .clock(clock),
    .gated_clock(data_clock),
    .reset_n(reset_n),
    .actual({result_data, best_word}),
    .expected({result_shadow, best_shadow})
  );

endmodule

// HANDSHAKE CROSSINGS
// The hold register is on the source clock, the copy on the destination clock.
module handshake_crossing_bank_checks #(
    parameter WIDTH = 16
) (
    input wire             source_clock,
    input wire             source_load,
    input wire [WIDTH-1:0] source_data,
    input wire [WIDTH-1:0] held_data,
    input wire             hold_clock,
    input wire             destination_clock,
    input wire             destination_reset_n,
    input wire             capture,
    input wire [WIDTH-1:0] destination_data,
    input wire             capture_clock
);

  logic [WIDTH-1:0] held_shadow;
  logic [WIDTH-1:0] copy_shadow;

  always @(posedge source_clock)
    if (source_load)
      held_shadow <= source_data;

  always @(posedge destination_clock or negedge destination_reset_n)
    if (!destination_reset_n)
      copy_shadow <= '0;
    else if (capture)
      copy_shadow <= held_data;

  bank_gate_watch #(
    .GATE("u_hold_gate"),
    .WIDTH(WIDTH),
    .FIELDS("held_data")
  ) u_hold_watch (
    .clock(source_clock),
    .gated_clock(hold_clock),
    .reset_n(1'b1),
    .actual(held_data),
    .expected(held_shadow)
  );

  bank_gate_watch #(
    .GATE("u_capture_gate"),
    .WIDTH(WIDTH),
    .FIELDS("destination_data")
  ) u_capture_watch (
    .clock(destination_clock),
    .gated_clock(capture_clock),
    .reset_n(destination_reset_n),
    .actual(destination_data),
    .expected(copy_shadow)
  );

endmodule
