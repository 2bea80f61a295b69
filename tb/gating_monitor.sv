package draytonite_gating;
  localparam int GATES = 7;                       // lanes 0 to 5, then the engine
  localparam int ENGINE = GATES - 1;

  longint cycle = 0;                              // index of the next core_clk rising edge
  int unknown_monitors = 0;

  // Edges of one gated clock, as runs of consecutive core cycles
  class gate_runs;
    int monitors = 0;
    longint first[$];
    longint last[$];

    function void note(longint at);
      int tail;
      tail = last.size() - 1;
      if (tail >= 0 && last[tail] >= at)
        return;
      if (tail >= 0 && last[tail] + 1 == at)
        last[tail] = at;
      else begin
        first.push_back(at);
        last.push_back(at);
      end
    endfunction

    // First run that ends at or after the cycle, or the run count
    function int run_after(longint from);
      int low;
      int high;
      int middle;
      low = 0;
      high = last.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (last[middle] < from)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function longint edges(longint from, longint to);
      longint count;
      count = 0;
      for (int i = run_after(from); i < last.size() && first[i] <= to; i++)
        count += (last[i] > to ? to : last[i]) - (first[i] < from ? from : first[i]) + 1;
      return count;
    endfunction

    // First edge at or after the cycle, or -1
    function longint next_edge(longint from);
      int i;
      i = run_after(from);
      if (i == last.size())
        return -1;
      return first[i] > from ? first[i] : from;
    endfunction

    // First cycle of the window without an edge, or -1 when every cycle has one
    function longint first_gap(longint from, longint to);
      int i;
      i = run_after(from);
      if (i == last.size() || first[i] > from)
        return from;
      return last[i] >= to ? -1 : last[i] + 1;
    endfunction

    function void forget(longint earliest);
      while (last.size() > 0 && last[0] < earliest) begin
        void'(first.pop_front());
        void'(last.pop_front());
      end
    endfunction
  endclass

  gate_runs gates[GATES];

  function automatic gate_runs gate_record(int gate);
    if (gates[gate] == null)
      gates[gate] = new();
    return gates[gate];
  endfunction

  // The gate is known by its instance path, which keeps the lane number in the RTL and in the
  // flattened RTL of the mutant check.
  function automatic int gate_number(string path);
    int position;
    int number;
    for (int i = 0; i + 11 <= path.len(); i++)
      if (path.substr(i, i + 10) == "engine_gate")
        return ENGINE;
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "g_lane") begin
        position = i + 6;
        while (position < path.len() && (path[position] < "0" || path[position] > "9"))
          position++;
        if (position == path.len())
          return -1;
        number = 0;
        while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
          number = 10 * number + (path[position] - "0");
          position++;
        end
        return number < ENGINE ? number : -1;
      end
    return -1;
  endfunction
endpackage

module gating_monitor (
    input wire gated_clock
);

  draytonite_gating::gate_runs record;

  initial begin
    int gate;
    gate = draytonite_gating::gate_number($sformatf("%m"));
    if (gate < 0)
      draytonite_gating::unknown_monitors++;
    else begin
      record = draytonite_gating::gate_record(gate);
      record.monitors++;
    end
  end

  always @(posedge gated_clock)
    if (record != null)
      record.note(draytonite_gating::cycle);

endmodule
