bind draytonite bank_gating_shift u_bank_shift (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n)
);

bind clock_gate bank_gate_presence u_bank_presence ();

bind viterbi viterbi_bank_checks #(
  .LANES(LANES),
  .PASS_BITS(PASS_BITS)
) u_bank_checks (
  .clock(clock),
  .transition_valid(transition_valid),
  .transition_pass(transition_pass),
  .transition_data(transition_data),
  .state_costs(state_costs),
  .pass_done(pass_done),
  .pass_index(pass_index),
  .frame_done(frame_done),
  .last_frame(last_frame),
  .final_frame(final_frame),
  .busy(busy),
  .current(current),
  .below(below),
  .read_index(read_index),
  .fetch_valid(fetch_valid),
  .add_valid(add_valid),
  .add_state(add_state),
  .latest_valid(latest_valid),
  .path_next(path_next),
  .stay_costs(stay_costs),
  .advance_costs(advance_costs),
  .output_costs(output_costs),
  .path_costs(path_costs),
  .fetch_own(fetch_own),
  .fetch_neighbor(fetch_neighbor),
  .fetch_stay(fetch_stay),
  .fetch_advance(fetch_advance),
  .fetch_cost(fetch_cost),
  .fetch_zero(fetch_zero),
  .fetch_state(fetch_state),
  .add_zero(add_zero),
  .add_stay(add_stay),
  .add_advance(add_advance),
  .add_cost(add_cost),
  .latest(latest),
  .score(score),
  .state_clocks({g_state[15].state_clock, g_state[14].state_clock, g_state[13].state_clock, g_state[12].state_clock,
                 g_state[11].state_clock, g_state[10].state_clock, g_state[9].state_clock, g_state[8].state_clock,
                 g_state[7].state_clock, g_state[6].state_clock, g_state[5].state_clock, g_state[4].state_clock,
                 g_state[3].state_clock, g_state[2].state_clock, g_state[1].state_clock, g_state[0].state_clock}),
  .fetch_clock(fetch_clock),
  .add_clock(add_clock),
  .minimum_clock(minimum_clock)
);

bind word_sorter word_sorter_bank_checks u_bank_checks (
  .clock(clock),
  .clear(clear),
  .insert(insert),
  .score(score),
  .word(word),
  .threshold(threshold),
  .scores(scores),
  .words(words),
  .entry_clock(entry_clock)
);

bind skid_buffer skid_buffer_bank_checks #(
  .WIDTH(WIDTH)
) u_bank_checks (
  .clock(clock),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_data(in_data),
  .out_data(out_data),
  .data_clock(data_clock)
);

bind feature_memory feature_memory_bank_checks u_bank_checks (
  .clock(clock),
  .read_pending(read_pending),
  .macro_data(macro_data),
  .read_data(read_data),
  .read_clock(read_clock)
);

bind model_loader model_loader_bank_checks #(
  .LANES(LANES),
  .PASS_BITS(PASS_BITS),
  .PAIRS(PAIRS)
) u_bank_checks (
  .clock(clock),
  .reset_n(reset_n),
  .beat_header(beat_header),
  .beat_body(beat_body),
  .beat_last(beat_last),
  .beat_data(beat_data),
  .finish_ok(finish_ok),
  .finish_last(finish_last),
  .word_staged(word_staged),
  .tail(tail),
  .offset(offset),
  .staged_lanes(staged_lanes),
  .word(word),
  .states(states),
  .word_last(word_last),
  .bad(bad),
  .overrun(overrun),
  .last_state(last_state),
  .state_index(state_index),
  .entry(entry),
  .lane(lane),
  .pass(pass),
  .staged_address(staged_address),
  .staged_data(staged_data),
  .write_address(write_address),
  .write_data(write_data),
  .slot_word_0(slot_word[0]),
  .slot_word_1(slot_word[1]),
  .slot_states_0(slot_states[0]),
  .slot_states_1(slot_states[1]),
  .slot_last(slot_last),
  .slot_end(slot_end),
  .framing_clock(framing_clock),
  .staged_clock(staged_clock),
  .mouth_clocks({g_pair[2].mouth_clock, g_pair[1].mouth_clock, g_pair[0].mouth_clock}),
  .slot_clock(slot_clock)
);

bind engine_control engine_control_bank_checks u_bank_checks (
  .clock(clock),
  .reset_n(reset_n),
  .start_utterance(start_utterance),
  .utterance_last_frame(utterance_last_frame),
  .gate_enable(gate_enable),
  .threshold(threshold),
  .take_word(take_word),
  .head_word(head_word),
  .head_states(head_states),
  .head_last(head_last),
  .head_slot(head_slot),
  .frames_last(frames_last),
  .gating_on(gating_on),
  .score_threshold(score_threshold),
  .word(word),
  .states(states),
  .word_last(word_last),
  .slot(slot),
  .settings_clock(settings_clock),
  .word_clock(word_clock)
);

bind result_port result_port_bank_checks u_bank_checks (
  .clock(clock),
  .reset_n(reset_n),
  .start(start),
  .load(load),
  .rank(rank),
  .scores(scores),
  .words(words),
  .result_data(result_data),
  .best_word(best_word),
  .data_clock(data_clock)
);

bind handshake_crossing handshake_crossing_bank_checks #(
  .WIDTH(WIDTH)
) u_bank_checks (
  .source_clock(source_clock),
  .source_load(source_load),
  .source_data(source_data),
  .held_data(held_data),
  .hold_clock(hold_clock),
  .destination_clock(destination_clock),
  .destination_reset_n(destination_reset_n),
  .capture(capture),
  .destination_data(destination_data),
  .capture_clock(capture_clock)
);
