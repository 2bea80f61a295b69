// Bit-exact reference model of the Draytonite-ASR scoring, sorting, stream framing and ring node.
package draytonite_model;

  // SIZES AND LIMITS
  localparam int DIMS = 32;
  localparam int MAX_FRAMES = 128;
  localparam int MAX_STATES = 16;
  localparam int BEATS_PER_FRAME = 8;
  localparam int BEATS_PER_STATE = 34;
  localparam longint COST_LIMIT = 64'h0000_0000_00FF_FFFF;
  localparam longint PATH_LIMIT = 64'h0000_0000_FFFF_FFFF;
  localparam logic [31:0] PATH_MAX = 32'hFFFF_FFFF;
  localparam logic [13:0] EMPTY_WORD = 14'h3FFF;
  localparam logic [5:0] RING_NODE = 6'h11;

  // RING REGISTERS
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_BEST = 8'h05;
  localparam logic [15:0] CTRL_DEFAULT = 16'h0001;
  localparam logic [15:0] THRESHOLD_DEFAULT = 16'hFFFF;
  localparam logic [15:0] BEST_DEFAULT = 16'h3FFF;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE_ACK = 2'd2;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd3;

  typedef logic [23:0] cost_table_t [MAX_FRAMES][MAX_STATES];
  typedef logic [31:0] path_vector_t [MAX_STATES];
  typedef logic [15:0] transition_vector_t [MAX_STATES];
  typedef logic [47:0] result_beats_t [4];

  // LANE ARITHMETIC
  function automatic logic signed [16:0] difference(logic signed [15:0] o, logic signed [15:0] u);
    return {o[15], o} + {u[15], u};
  endfunction

  function automatic logic [23:0] square(logic signed [16:0] d);
    longint product;
    longint q;
    product = longint'(d) * longint'(d);
    q = product >> 8;
    return (q > COST_LIMIT) ? 24'hFF_FFFF : q[23:0];
  endfunction

  function automatic logic [23:0] scale(logic [15:0] s, logic [23:0] q);
    longint product;
    longint e;
    product = longint'(s) * longint'(q);
    e = product >> 8;
    return (e > COST_LIMIT) ? 24'hFF_FFFF : e[23:0];
  endfunction

  function automatic logic [23:0] accumulate(logic [23:0] a, logic [23:0] e);
    longint sum;
    sum = longint'(a) + longint'(e);
    return (sum > COST_LIMIT) ? 24'hFF_FFFF : sum[23:0];
  endfunction

  // PATH ARITHMETIC
  function automatic logic [31:0] path_add(logic [31:0] delta, logic [31:0] cost);
    longint sum;
    sum = longint'(delta) + longint'(cost);
    return (sum > PATH_LIMIT) ? PATH_MAX : sum[31:0];
  endfunction

  function automatic logic [31:0] path_min(logic [31:0] x, logic [31:0] y);
    return (y < x) ? y : x;
  endfunction

  // DATA
  class utterance;
    int frames;
    logic [15:0] feature [MAX_FRAMES][DIMS];
    logic [15:0] threshold;                       // THRESHOLD latched at feat_last

    function new();
      frames = 0;
      threshold = THRESHOLD_DEFAULT;
    endfunction

    function logic [63:0] beat(int index);
      int frame;
      int k;
      frame = index / BEATS_PER_FRAME;
      k = index % BEATS_PER_FRAME;
      return {feature[frame][4*k+3], feature[frame][4*k+2], feature[frame][4*k+1], feature[frame][4*k]};
    endfunction
  endclass

  class word_model;
    logic [13:0] index;
    int states;
    bit last;
    logic [15:0] negated_mean [MAX_STATES][DIMS];
    logic [15:0] inverse_variance [MAX_STATES][DIMS];
    logic [23:0] weight [MAX_STATES];
    logic [15:0] stay [MAX_STATES];
    logic [15:0] advance [MAX_STATES];

    function new();
      index = 0;
      states = 1;
      last = 0;
      for (int j = 0; j < MAX_STATES; j++) begin
        weight[j] = '0;
        stay[j] = '0;
        advance[j] = '0;
        for (int p = 0; p < DIMS; p++) begin
          negated_mean[j][p] = '0;
          inverse_variance[j][p] = '0;
        end
      end
    endfunction

    function int beat_count();
      return 1 + BEATS_PER_STATE * states;
    endfunction

    function word_model copy(logic [13:0] new_index, bit new_last);
      word_model word;
      word = new();
      word.index = new_index;
      word.states = states;
      word.last = new_last;
      word.negated_mean = negated_mean;
      word.inverse_variance = inverse_variance;
      word.weight = weight;
      word.stay = stay;
      word.advance = advance;
      return word;
    endfunction

    // Header carries a 5-bit N, so an illegal count of 17 to 31 can be encoded for error tests.
    function logic [31:0] header();
      logic [4:0] count;
      count = states[4:0];
      return {last, 10'd0, count, 2'd0, index};
    endfunction

    function logic [31:0] beat(int position);
      int j;
      int r;
      if (position == 0)
        return header();
      j = (position - 1) / BEATS_PER_STATE;
      r = (position - 1) % BEATS_PER_STATE;
      if (j >= MAX_STATES)
        return {16'h0000, 16'(position)};
      if (r < DIMS)
        return {negated_mean[j][r], inverse_variance[j][r]};
      if (r == DIMS)
        return {8'h00, weight[j]};
      return {stay[j], advance[j]};
    endfunction
  endclass

  class vocabulary;
    word_model words[$];
  endclass

  // BEST FOUR
  class best_four;
    logic [31:0] score [4];
    logic [13:0] word [4];

    function new();
      clear();
    endfunction

    function void clear();
      for (int r = 0; r < 4; r++) begin
        score[r] = PATH_MAX;
        word[r] = EMPTY_WORD;
      end
    endfunction

    // A strict compare leaves an equal score behind the earlier word.
    function void offer(logic [31:0] candidate, logic [13:0] index, logic [15:0] threshold);
      if (candidate > {threshold, 16'hFFFF})
        return;
      for (int r = 0; r < 4; r++) begin
        if (candidate < score[r]) begin
          for (int k = 3; k > r; k--) begin
            score[k] = score[k-1];
            word[k] = word[k-1];
          end
          score[r] = candidate;
          word[r] = index;
          return;
        end
      end
    endfunction

    function result_beats_t beats();
      result_beats_t result;
      for (int r = 0; r < 4; r++)
        result[r] = {r[1:0], word[r], score[r]};
      return result;
    endfunction
  endclass


  // SCORING
  // Static methods, so that a simulator builds each once rather than at every call.
  class scoring;

    // EQUATION (1)
    static function logic [23:0] output_cost(utterance speech, int frame, word_model word, int state);
      logic [23:0] a;
      logic signed [16:0] d;
      a = word.weight[state];
      for (int p = 0; p < DIMS; p++) begin
        d = difference(speech.feature[frame][p], word.negated_mean[state][p]);
        a = accumulate(a, scale(word.inverse_variance[state][p], square(d)));
      end
      return a;
    endfunction

    // EQUATIONS (2) TO (4)
    // Frame 1 loads delta(0) = b_0(1) and MAX elsewhere, with no transition cost.
    static function path_vector_t final_path_costs(cost_table_t b, int frames, int states,
                                                   transition_vector_t stay, transition_vector_t advance);
      path_vector_t delta;
      path_vector_t previous;
      logic [31:0] by_stay;
      logic [31:0] by_advance;
      for (int j = 0; j < MAX_STATES; j++)
        delta[j] = PATH_MAX;
      delta[0] = {8'h00, b[0][0]};
      for (int t = 1; t < frames; t++) begin
        previous = delta;
        for (int j = 0; j < states; j++) begin
          by_stay = path_add(previous[j], {16'h0000, stay[j]});
          if (j == 0)
            delta[j] = path_add(by_stay, {8'h00, b[t][j]});
          else begin
            by_advance = path_add(previous[j-1], {16'h0000, advance[j-1]});
            delta[j] = path_add(path_min(by_stay, by_advance), {8'h00, b[t][j]});
          end
        end
      end
      return delta;
    endfunction

    static function logic [31:0] viterbi_score(cost_table_t b, int frames, int states,
                                              transition_vector_t stay, transition_vector_t advance);
      path_vector_t delta;
      logic [31:0] best;
      delta = final_path_costs(b, frames, states, stay, advance);
      best = PATH_MAX;
      for (int j = 0; j < states; j++)
        best = path_min(best, delta[j]);
      return best;
    endfunction

    static function logic [31:0] word_score(utterance speech, word_model word);
      cost_table_t b;
      transition_vector_t stay;
      transition_vector_t advance;
      for (int t = 0; t < MAX_FRAMES; t++)
        for (int j = 0; j < MAX_STATES; j++)
          b[t][j] = '0;
      for (int t = 0; t < speech.frames; t++)
        for (int j = 0; j < word.states; j++)
          b[t][j] = output_cost(speech, t, word, j);
      for (int j = 0; j < MAX_STATES; j++) begin
        stay[j] = word.stay[j];
        advance[j] = word.advance[j];
      end
      return viterbi_score(b, speech.frames, word.states, stay, advance);
    endfunction

    static function result_beats_t score_vocabulary(utterance speech, vocabulary words);
      best_four sorter;
      sorter = new();
      foreach (words.words[i])
        sorter.offer(word_score(speech, words.words[i]), words.words[i].index, speech.threshold);
      return sorter.beats();
    endfunction
  endclass

  function automatic logic [7:0] count_up(logic [7:0] count);
    return (count == 8'hFF) ? count : count + 8'd1;
  endfunction

  // FEATURE PORT FRAMING
  // feat_first is looked at only while seeking after a core reset.
  class feature_framer;
    bit seeking;
    bit dropping;
    int beats;
    logic [7:0] errors;
    utterance current;
    utterance complete[$];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      seeking = 1;
      dropping = 0;
      beats = 0;
      errors = '0;
      current = new();
      complete.delete();
    endfunction

    function void drop();
      if (!dropping)
        errors = count_up(errors);
      dropping = 1;
    endfunction

    function void take(logic [63:0] data, bit first, bit last);
      int frame;
      int k;
      if (seeking) begin
        if (!first)
          return;
        seeking = 0;
      end
      frame = beats / BEATS_PER_FRAME;
      k = beats % BEATS_PER_FRAME;
      if (frame >= MAX_FRAMES)
        drop();
      if (!dropping) begin
        for (int i = 0; i < 4; i++)
          current.feature[frame][4*k+i] = data[16*i +: 16];
      end
      beats++;
      if (last) begin
        if (k != BEATS_PER_FRAME - 1)
          drop();
        if (!dropping) begin
          current.frames = frame + 1;
          complete.push_back(current);
        end
        current = new();
        beats = 0;
        dropping = 0;
      end
    endfunction
  endclass

  // MODEL STREAM FRAMING
  // model_tuser is looked at only while seeking after a core reset. A dropped word whose
  // header had the last flag still closes the vocabulary.
  class model_framer;
    bit seeking;
    bit dropping;
    int beats;
    logic [7:0] errors;
    word_model current;
    vocabulary open;
    vocabulary complete[$];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      seeking = 1;
      dropping = 0;
      beats = 0;
      errors = '0;
      current = new();
      open = new();
      complete.delete();
    endfunction

    function void drop();
      if (!dropping)
        errors = count_up(errors);
      dropping = 1;
    endfunction

    function void take(logic [31:0] data, bit user, bit last);
      int j;
      int r;
      if (seeking) begin
        if (!user)
          return;
        seeking = 0;
      end
      if (beats == 0) begin
        current = new();
        current.index = data[13:0];
        current.states = int'(data[20:16]);
        current.last = data[31];
        if (current.states == 0 || current.states > MAX_STATES)
          drop();
      end else if (!dropping) begin
        if (beats > BEATS_PER_STATE * current.states)
          drop();
        else begin
          j = (beats - 1) / BEATS_PER_STATE;
          r = (beats - 1) % BEATS_PER_STATE;
          if (r < DIMS) begin
            current.negated_mean[j][r] = data[31:16];
            current.inverse_variance[j][r] = data[15:0];
          end else if (r == DIMS)
            current.weight[j] = data[23:0];
          else begin
            current.stay[j] = data[31:16];
            current.advance[j] = data[15:0];
          end
        end
      end
      beats++;
      if (last) begin
        if (!dropping && beats != current.beat_count())
          drop();
        if (!dropping)
          open.words.push_back(current);
        if (current.last) begin
          complete.push_back(open);
          open = new();
        end
        beats = 0;
        dropping = 0;
      end
    endfunction
  endclass

  // RING NODE
  // One call a ring_clk edge: the beat sampled at this edge leaves at the next one.
  // A header whose data beat never comes has already left changed (a write request as a
  // write acknowledge), and a read request still gets its data beat.
  class ring_node;
    int lanes;
    logic [15:0] ctrl;
    logic [15:0] threshold;
    bit expect_data;
    logic [15:0] header;
    bit clear_errors;                             // set by a write of ERRORS

    function new(int lane_count);
      lanes = lane_count;
      ring_reset();
    endfunction

    function void ring_reset();
      ctrl = CTRL_DEFAULT;
      threshold = THRESHOLD_DEFAULT;
      expect_data = 0;
      header = '0;
      clear_errors = 0;
    endfunction

    function bit for_this_node(logic [15:0] beat);
      return beat[13:8] == RING_NODE && (beat[15:14] == KIND_WRITE || beat[15:14] == KIND_READ);
    endfunction

    // Core copies (STATUS, ERRORS, BEST) cannot be predicted to the cycle, so they are flagged.
    function logic [15:0] read_register(logic [7:0] address, output bit core_copy);
      core_copy = 0;
      case (address)
        ADDR_ID: return {8'hD7, 4'h1, 4'(lanes)};
        ADDR_CTRL: return ctrl;
        ADDR_THRESHOLD: return threshold;
        ADDR_STATUS, ADDR_ERRORS, ADDR_BEST: begin
          core_copy = 1;
          return '0;
        end
        default: return '0;
      endcase
    endfunction

    function void write_register(logic [7:0] address, logic [15:0] value);
      case (address)
        ADDR_CTRL: ctrl = value;
        ADDR_THRESHOLD: threshold = value;
        ADDR_ERRORS: clear_errors = 1;
        default: ;
      endcase
    endfunction

    function void step(bit in_valid, logic [15:0] in_data,
                       output bit out_valid, output logic [15:0] out_data, output bit core_copy);
      core_copy = 0;
      out_valid = 0;
      out_data = '0;
      if (expect_data) begin
        expect_data = 0;
        if (for_this_node(header) && header[15:14] == KIND_READ) begin
          out_valid = 1;
          out_data = read_register(header[7:0], core_copy);
        end else if (in_valid) begin
          out_valid = 1;
          out_data = in_data;
          if (for_this_node(header))
            write_register(header[7:0], in_data);
        end
      end else if (in_valid) begin
        header = in_data;
        expect_data = 1;
        out_valid = 1;
        out_data = in_data;
        if (for_this_node(in_data))
          out_data[15:14] = (in_data[15:14] == KIND_WRITE) ? KIND_WRITE_ACK : KIND_READ_RESPONSE;
      end
    endfunction
  endclass

endpackage
