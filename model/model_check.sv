// Checks the reference model against numbers worked by hand.
module model_check;
  import draytonite_model::*;

  int failures = 0;

  task automatic check(string name, longint got, longint expected);
    if (got !== expected) begin
      $display("MISMATCH %s: got %0h, expected %0h", name, got, expected);
      failures++;
    end
  endtask

  // Q8.8 and Q16.8 values are written as their integers, with the real value alongside.
  cost_table_t b;
  transition_vector_t stay;
  transition_vector_t advance;
  path_vector_t delta;
  result_beats_t beats;
  best_four sorter;
  utterance speech;
  word_model word;
  vocabulary words;
  feature_framer features;
  model_framer models;
  ring_node node;

  task automatic clear_tables();
    for (int t = 0; t < MAX_FRAMES; t++)
      for (int j = 0; j < MAX_STATES; j++)
        b[t][j] = '0;
    for (int j = 0; j < MAX_STATES; j++) begin
      stay[j] = '0;
      advance[j] = '0;
    end
  endtask

  task automatic send_word(word_model source, bit user, int tlast_at);
    for (int i = 0; i < source.beat_count() + 40; i++) begin
      models.take(source.beat(i), user && i == 0, i == tlast_at);
      if (i == tlast_at)
        break;
    end
  endtask

  task automatic send_utterance(utterance source, bit first, int last_at);
    for (int i = 0; i <= last_at; i++)
      features.take(source.beat(i % (MAX_FRAMES * BEATS_PER_FRAME)), first && i == 0, i == last_at);
  endtask

  bit core_copy;
  bit out_valid;
  logic [15:0] out_data;

  task automatic ring_beat(bit in_valid, logic [15:0] in_data, bit expected_valid, logic [15:0] expected_data,
                           string name);
    node.step(in_valid, in_data, out_valid, out_data, core_copy);
    check({name, " valid"}, out_valid, expected_valid);
    if (expected_valid)
      check({name, " data"}, out_data, expected_data);
  endtask

  initial begin
    // DIFFERENCE, SQUARE, SCALE
    check("d = 1.5 + -2.25", difference(16'sh0180, 16'shFDC0), -192);
    check("q of -0.75", square(-17'sd192), 144);                    // 0.5625
    check("e = 2.0 x 0.5625", scale(16'h0200, 24'd144), 288);        // 1.125
    check("q of 0.00390625 truncates", square(17'sd1), 0);
    check("q of 0.125", square(17'sd32), 4);                         // 0.015625
    check("e = 1.5 x 0.015625 truncates", scale(16'h0180, 24'd4), 6);
    check("e = 1/256 x 255 truncates", scale(16'h0001, 24'd255), 0);

    // SQUARE SATURATION
    check("d = -128.0 + -128.0", difference(16'sh8000, 16'sh8000), -65536);
    check("q of -256.0 saturates", square(difference(16'sh8000, 16'sh8000)), 24'hFF_FFFF);
    check("q of -255.99609", square(difference(16'sh8000, 16'sh8001)), 24'hFF_FE00);
    check("q of 255.99219", square(difference(16'sh7FFF, 16'sh7FFF)), 24'hFF_FC00);
    check("e of full s and q saturates", scale(16'hFFFF, 24'hFF_FFFF), 24'hFF_FFFF);

    // ACCUMULATE SATURATION
    check("a reaches the top", accumulate(24'hFF_FF00, 24'h00_00FF), 24'hFF_FFFF);
    check("a saturates", accumulate(24'hFF_FF00, 24'h00_0200), 24'hFF_FFFF);
    check("a stays saturated", accumulate(24'hFF_FFFF, 24'h00_0001), 24'hFF_FFFF);

    // EQUATION (1), ONE STATE
    // w = 10.5, dimension 0 gives 1.125, dimension 1 gives 3.0, dimension 4 gives 0.0234375,
    // dimension 2 truncates to zero: b = 14.6484375.
    speech = new();
    speech.frames = 1;
    word = new();
    for (int p = 0; p < DIMS; p++)
      speech.feature[0][p] = '0;
    word.weight[0] = 24'd2688;
    speech.feature[0][0] = 16'h0180;
    word.negated_mean[0][0] = 16'hFDC0;
    word.inverse_variance[0][0] = 16'h0200;
    speech.feature[0][1] = 16'hFD00;
    word.negated_mean[0][1] = 16'h0100;
    word.inverse_variance[0][1] = 16'h00C0;
    speech.feature[0][2] = 16'h0001;
    word.inverse_variance[0][2] = 16'hFFFF;
    speech.feature[0][4] = 16'h0020;
    word.inverse_variance[0][4] = 16'h0180;
    check("b of the worked state", scoring::output_cost(speech, 0, word, 0), 3750);
    check("score of one frame, one state", scoring::word_score(speech, word), 3750);

    // Each of 32 dimensions adds 2^19 (d = 16.0, s = 8.0), so the 32nd saturates.
    for (int p = 0; p < DIMS; p++) begin
      speech.feature[0][p] = 16'h1000;
      word.negated_mean[0][p] = 16'h0000;
      word.inverse_variance[0][p] = 16'h0800;
    end
    word.weight[0] = '0;
    check("b saturates at the 32nd dimension", scoring::output_cost(speech, 0, word, 0), 24'hFF_FFFF);
    word.inverse_variance[0][31] = 16'h0000;
    check("b of 31 dimensions", scoring::output_cost(speech, 0, word, 0), 24'hF8_0000);

    // Every dimension at -128.0 + -128.0 with s = 1.0 saturates the square and then the sum.
    for (int p = 0; p < DIMS; p++) begin
      speech.feature[0][p] = 16'h8000;
      word.negated_mean[0][p] = 16'h8000;
      word.inverse_variance[0][p] = 16'h0100;
    end
    check("b with saturated squares", scoring::output_cost(speech, 0, word, 0), 24'hFF_FFFF);
    for (int p = 1; p < DIMS; p++)
      word.inverse_variance[0][p] = 16'h0000;
    check("b with one saturated square", scoring::output_cost(speech, 0, word, 0), 24'hFF_FFFF);
    word.inverse_variance[0][0] = 16'h0080;
    check("b with half a saturated square", scoring::output_cost(speech, 0, word, 0), 24'h7F_FFFF);

    // PATH SATURATION
    check("MAX + 1.0", path_add(32'hFFFF_FFFF, 32'h0000_0100), 32'hFFFF_FFFF);
    check("near MAX + 1.0", path_add(32'hFFFF_FF80, 32'h0000_0100), 32'hFFFF_FFFF);
    check("exact sum", path_add(32'h0000_2800, 32'h0000_00B3), 32'h0000_28B3);

    // DR-1: T = 1, stay_0 = advance_0 = 0.7 (179), b = (40.0, 12.0) and (20.0, 30.0)
    clear_tables();
    stay[0] = 16'd179;
    advance[0] = 16'd179;
    b[0][0] = 24'd10240;
    b[0][1] = 24'd3072;
    check("DR-1 word A", scoring::viterbi_score(b, 1, 2, stay, advance), 10240);
    b[0][0] = 24'd5120;
    b[0][1] = 24'd7680;
    check("DR-1 word B", scoring::viterbi_score(b, 1, 2, stay, advance), 5120);
    delta = scoring::final_path_costs(b, 1, 2, stay, advance);
    check("DR-1 state 1 unreached", delta[1], 32'hFFFF_FFFF);

    // DR-1 through the whole model: s = 0, so b = w.
    speech = new();
    speech.frames = 1;
    for (int p = 0; p < DIMS; p++)
      speech.feature[0][p] = 16'h0123;
    words = new();
    word = new();
    word.index = 14'd21;
    word.states = 2;
    word.weight[0] = 24'd10240;
    word.weight[1] = 24'd3072;
    word.stay[0] = 16'd179;
    word.advance[0] = 16'd179;
    words.words.push_back(word);
    word = new();
    word.index = 14'd22;
    word.states = 2;
    word.weight[0] = 24'd5120;
    word.weight[1] = 24'd7680;
    word.stay[0] = 16'd179;
    word.advance[0] = 16'd179;
    words.words.push_back(word);
    beats = scoring::score_vocabulary(speech, words);
    check("DR-1 rank 0", beats[0], {2'd0, 14'd22, 32'd5120});
    check("DR-1 rank 1", beats[1], {2'd1, 14'd21, 32'd10240});
    check("DR-1 rank 2 empty", beats[2], {2'd2, 14'h3FFF, 32'hFFFF_FFFF});
    check("DR-1 rank 3 empty", beats[3], {2'd3, 14'h3FFF, 32'hFFFF_FFFF});

    // T = 2, two states
    // Word A: b(1) = (40.0, 12.0), b(2) = (5.0, 1.0), stay = (0.5, 1.0), advance_0 = 0.25
    // delta_2 = (45.5, min(MAX, 40.25) + 1.0 = 41.25).
    clear_tables();
    b[0][0] = 24'd10240;
    b[0][1] = 24'd3072;
    b[1][0] = 24'd1280;
    b[1][1] = 24'd256;
    stay[0] = 16'd128;
    stay[1] = 16'd256;
    advance[0] = 16'd64;
    delta = scoring::final_path_costs(b, 2, 2, stay, advance);
    check("T = 2 word A delta(0)", delta[0], 11648);
    check("T = 2 word A delta(1)", delta[1], 10560);
    check("T = 2 word A", scoring::viterbi_score(b, 2, 2, stay, advance), 10560);

    // Word B: b(1) = (20.0, 30.0), b(2) = (30.0, 2.0), stay = (3.0, 0), advance_0 = 1.5
    // delta_2 = (53.0, 23.5).
    clear_tables();
    b[0][0] = 24'd5120;
    b[0][1] = 24'd7680;
    b[1][0] = 24'd7680;
    b[1][1] = 24'd512;
    stay[0] = 16'd768;
    advance[0] = 16'd384;
    check("T = 2 word B", scoring::viterbi_score(b, 2, 2, stay, advance), 6016);

    // T = 3, three states, stay = 1.0, advance = 2.0
    // b(1) = (10, 10, 10), b(2) = (4, 1, 7), b(3) = (5, 3, 1)
    // delta_2 = (15, 13, MAX), delta_3 = (21, min(14, 17) + 3 = 17, min(MAX, 15) + 1 = 16).
    clear_tables();
    for (int j = 0; j < 3; j++) begin
      stay[j] = 16'd256;
      advance[j] = 16'd512;
      b[0][j] = 24'd2560;
    end
    b[1][0] = 24'd1024;
    b[1][1] = 24'd256;
    b[1][2] = 24'd1792;
    b[2][0] = 24'd1280;
    b[2][1] = 24'd768;
    b[2][2] = 24'd256;
    delta = scoring::final_path_costs(b, 2, 3, stay, advance);
    check("T = 3 delta_2(1)", delta[1], 3328);
    check("T = 3 delta_2(2) saturated", delta[2], 32'hFFFF_FFFF);
    delta = scoring::final_path_costs(b, 3, 3, stay, advance);
    check("T = 3 delta_3(0)", delta[0], 5376);
    check("T = 3 delta_3(1)", delta[1], 4352);
    check("T = 3 delta_3(2)", delta[2], 4096);
    check("T = 3 score", scoring::viterbi_score(b, 3, 3, stay, advance), 4096);

    // BEST FOUR: threshold 16'h0002, words 5, 9, 2, 7, 3, 1 in stream order
    sorter = new();
    sorter.offer(32'h0001_2000, 14'd5, 16'h0002);
    sorter.offer(32'h0001_0000, 14'd9, 16'h0002);
    sorter.offer(32'h0001_2000, 14'd2, 16'h0002);
    sorter.offer(32'h0003_0000, 14'd7, 16'h0002);
    sorter.offer(32'h0000_8000, 14'd3, 16'h0002);
    sorter.offer(32'h0002_FFFF, 14'd1, 16'h0002);
    beats = sorter.beats();
    check("sorter rank 0", beats[0], {2'd0, 14'd3, 32'h0000_8000});
    check("sorter rank 1", beats[1], {2'd1, 14'd9, 32'h0001_0000});
    check("sorter rank 2, earlier tie", beats[2], {2'd2, 14'd5, 32'h0001_2000});
    check("sorter rank 3, later tie", beats[3], {2'd3, 14'd2, 32'h0001_2000});
    sorter.clear();
    sorter.offer(32'h0002_FFFF, 14'd1, 16'h0002);
    sorter.offer(32'h0003_0000, 14'd7, 16'h0002);
    sorter.offer(32'hFFFF_FFFF, 14'd8, 16'hFFFF);
    beats = sorter.beats();
    check("score at the threshold enters", beats[0], {2'd0, 14'd1, 32'h0002_FFFF});
    check("score above the threshold and MAX stay out", beats[1], {2'd1, 14'h3FFF, 32'hFFFF_FFFF});

    // MODEL STREAM FRAMING
    // After the reset: a word without model_tuser is discarded. Then word 4 (N = 1), N = 0 with
    // tlast on its header, N = 17, an early and a late tlast, and word 8 (N = 2) with the last
    // flag close the first vocabulary. Word 6 is good, and word 10 carries the last flag but ends
    // early, so it leaves an end marker behind word 6. Then word 11 alone with the last flag.
    models = new();
    word = new();
    word.index = 14'd1;
    send_word(word, 0, 34);
    word.index = 14'd4;
    word.weight[0] = 24'h00_1234;
    send_word(word, 1, 34);
    word.states = 0;
    send_word(word, 0, 0);
    word.states = 17;
    send_word(word, 0, 578);
    word.states = 1;
    send_word(word, 0, 20);
    send_word(word, 0, 36);
    word.index = 14'd8;
    word.states = 2;
    word.last = 1;
    send_word(word, 0, 68);
    word.index = 14'd6;
    word.states = 1;
    word.last = 0;
    send_word(word, 1, 34);
    word.index = 14'd10;
    word.states = 2;
    word.last = 1;
    send_word(word, 0, 40);
    word.index = 14'd11;
    word.states = 1;
    send_word(word, 0, 34);
    check("vocabularies", models.complete.size(), 3);
    check("model errors", models.errors, 5);
    check("first vocabulary size", models.complete[0].words.size(), 2);
    check("first word", models.complete[0].words[0].index, 4);
    check("first word weight", models.complete[0].words[0].weight[0], 24'h00_1234);
    check("second word", models.complete[0].words[1].index, 8);
    check("vocabulary with end marker", models.complete[1].words.size(), 1);
    check("word before end marker", models.complete[1].words[0].index, 6);
    check("third vocabulary", models.complete[2].words[0].index, 11);

    // A header taken while seeking starts a word even without a preceding tlast.
    models.core_reset();
    word.index = 14'd12;
    word.last = 1;
    send_word(word, 0, 20);
    send_word(word, 1, 34);
    check("seek after reset", models.complete.size(), 1);
    check("seek after reset word", models.complete[0].words[0].index, 12);
    check("seek after reset errors", models.errors, 0);

    // FEATURE PORT FRAMING
    // Beats before feat_first are discarded, T = 2 is taken, feat_last on beat 5 drops, a 129th
    // frame drops once, then T = 1 is taken.
    features = new();
    speech = new();
    for (int t = 0; t < MAX_FRAMES; t++)
      for (int p = 0; p < DIMS; p++)
        speech.feature[t][p] = 16'(t * 64 + p);
    send_utterance(speech, 0, 15);
    send_utterance(speech, 1, 15);
    send_utterance(speech, 1, 13);
    send_utterance(speech, 1, 129 * 8 - 1);
    send_utterance(speech, 1, 7);
    send_utterance(speech, 1, 128 * 8 - 1);
    check("utterances", features.complete.size(), 3);
    check("feature errors", features.errors, 2);
    check("T = 2 frames", features.complete[0].frames, 2);
    check("T = 2 last dimension", features.complete[0].feature[1][31], 16'd95);
    check("T = 1 frames", features.complete[1].frames, 1);
    check("T = 128 frames", features.complete[2].frames, 128);
    check("T = 128 last dimension", features.complete[2].feature[127][31], 16'(127 * 64 + 31));
    for (int i = 0; i < 300; i++) begin
      features.drop();
      features.dropping = 0;
    end
    check("feature errors saturate", features.errors, 8'hFF);

    // RING NODE
    // Each call gives the beat that leaves one ring_clk cycle after the beat that went in.
    node = new(8);
    ring_beat(0, 16'h0000, 0, 16'h0000, "idle");
    ring_beat(1, 16'h1102, 1, 16'h9102, "write THRESHOLD leaves as acknowledge");
    ring_beat(1, 16'h00A5, 1, 16'h00A5, "write data passes");
    ring_beat(1, 16'h5102, 1, 16'hD102, "read THRESHOLD leaves as response");
    ring_beat(1, 16'h0000, 1, 16'h00A5, "THRESHOLD read back");
    ring_beat(1, 16'h1100, 1, 16'h9100, "write ID header");
    ring_beat(1, 16'hBEEF, 1, 16'hBEEF, "write ID data");
    ring_beat(1, 16'h5100, 1, 16'hD100, "read ID header");
    ring_beat(1, 16'h4F21, 1, 16'hD718, "ID unchanged");
    ring_beat(1, 16'h7777, 1, 16'h7777, "other node header passes");
    ring_beat(1, 16'h5101, 1, 16'h5101, "other node data passes");
    ring_beat(1, 16'h9102, 1, 16'h9102, "acknowledge for this node passes");
    ring_beat(1, 16'h5555, 1, 16'h5555, "its data passes");
    ring_beat(1, 16'h5101, 1, 16'hD101, "read CTRL header");
    ring_beat(0, 16'h0000, 1, 16'h0001, "broken read still completed with CTRL");
    ring_beat(1, 16'h1101, 1, 16'h9101, "write CTRL header");
    ring_beat(0, 16'h0000, 0, 16'h0000, "broken write ends");
    ring_beat(1, 16'h51AA, 1, 16'hD1AA, "read unknown address");
    ring_beat(1, 16'h1234, 1, 16'h0000, "unknown address reads 0");
    check("broken write wrote nothing", node.ctrl, 16'h0001);
    node.ring_reset();
    check("THRESHOLD default", node.threshold, 16'hFFFF);

    if (failures == 0)
      $display("MODEL CHECK PASS");
    else
      $fatal(1, "MODEL CHECK FAIL: %0d mismatches", failures);
    $finish;
  end
endmodule
