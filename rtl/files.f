rtl/bit_synchronizer.v
rtl/reset_synchronizer.v
rtl/clock_mux.v
rtl/clock_gate.v
rtl/skid_buffer.v
rtl/feature_memory.v
rtl/model_memory.v
rtl/handshake_crossing.v
rtl/ring_node.v
rtl/revision_code.v
rtl/register_ring.v
rtl/gaussian_lane.v
rtl/feature_buffer.v
rtl/model_loader.v
rtl/viterbi.v
rtl/word_sorter.v
rtl/engine_control.v
rtl/result_port.v
rtl/draytonite.v
