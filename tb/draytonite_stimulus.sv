// Random utterances and word models for the Draytonite-ASR testbench.
package draytonite_stimulus;
  import draytonite_model::*;

  // Own generator, so that data and timing repeat on every simulator and from any start state.
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = unsigned'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(1, 100) <= percent;
    endfunction
  endclass

  class stimulus;
    random_source generator;

    function new(int unsigned seed);
      generator = new(seed);
    endfunction

    // UTTERANCES
    // Values stay near the scale of real cepstra (about +-8.0). With extremes on, a few
    // dimensions sit at -128.0 so that the square saturates.
    function utterance speech(int frames, bit extremes);
      utterance result;
      result = new();
      result.frames = frames;
      for (int t = 0; t < MAX_FRAMES; t++)
        for (int p = 0; p < DIMS; p++) begin
          if (t >= frames)
            result.feature[t][p] = '0;
          else if (extremes && generator.chance(5))
            result.feature[t][p] = 16'h8000;
          else
            result.feature[t][p] = 16'(generator.range(-2048, 2047));
        end
      return result;
    endfunction

    // WORD MODELS
    function word_model word(int index, int states, bit last, bit extremes);
      word_model result;
      result = new();
      result.index = 14'(index);
      result.states = states;
      result.last = last;
      for (int j = 0; j < states && j < MAX_STATES; j++) begin
        for (int p = 0; p < DIMS; p++) begin
          if (extremes && generator.chance(10)) begin
            result.negated_mean[j][p] = 16'h8000;
            result.inverse_variance[j][p] = 16'(generator.range(0, 65535));
          end else begin
            result.negated_mean[j][p] = 16'(generator.range(-2048, 2047));
            result.inverse_variance[j][p] = 16'(generator.range(0, 512));
          end
        end
        if (extremes && generator.chance(20))
          result.weight[j] = 24'(generator.range(24'hF0_0000, 24'hFF_FFFF));
        else
          result.weight[j] = 24'(generator.range(0, 25600));
        if (extremes && generator.chance(20)) begin
          result.stay[j] = 16'(generator.range(0, 65535));
          result.advance[j] = 16'(generator.range(0, 65535));
        end else begin
          result.stay[j] = 16'(generator.range(0, 2048));
          result.advance[j] = 16'(generator.range(0, 2048));
        end
      end
      return result;
    endfunction

    // b of every state equals its weight when every inverse variance is zero.
    function word_model weight_word(int index, int states, bit last, logic [23:0] weight [MAX_STATES],
                                    logic [15:0] stay, logic [15:0] advance);
      word_model result;
      result = new();
      result.index = 14'(index);
      result.states = states;
      result.last = last;
      for (int j = 0; j < MAX_STATES; j++) begin
        result.weight[j] = weight[j];
        result.stay[j] = stay;
        result.advance[j] = advance;
      end
      return result;
    endfunction

    // Copies of one word with every weight raised by an offset of its own. The offset adds to
    // every output cost, so each path and the score rise by T times the offset.
    function vocabulary near_ties(int count, int first_index, int states, int offset_bits);
      vocabulary result;
      word_model base;
      word_model model;
      logic [23:0] offset;
      result = new();
      base = word(first_index, states, 1'b0, 1'b0);
      for (int i = 0; i < count; i++) begin
        model = base.copy(14'(first_index + i), i == count - 1);
        offset = 24'(generator.range(0, (1 << offset_bits) - 1));
        for (int j = 0; j < MAX_STATES; j++)
          model.weight[j] = base.weight[j] + offset;
        result.words.push_back(model);
      end
      return result;
    endfunction

    // VOCABULARIES
    // The last word carries the last-word flag. A tie copies an earlier word under a new index,
    // so that it scores exactly the same.
    function vocabulary words(int count, int first_index, int min_states, int max_states, bit extremes,
                              int tie_percent);
      vocabulary result;
      word_model model;
      bit last;
      result = new();
      for (int i = 0; i < count; i++) begin
        last = (i == count - 1);
        if (i > 0 && generator.chance(tie_percent))
          model = result.words[generator.range(0, i - 1)].copy(14'(first_index + i), last);
        else
          model = word(first_index + i, generator.range(min_states, max_states), last,
                       extremes && generator.chance(30));
        result.words.push_back(model);
      end
      return result;
    endfunction
  endclass

endpackage
