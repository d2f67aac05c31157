rtl/sram_256x128.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/ipred.v
rtl/command_decoder.v
rtl/mode_table.v
rtl/block_sequencer.v
rtl/neighbor_store.v
rtl/reference_builder.v
rtl/reconstruction.v
rtl/window_shifter.v
rtl/angular_lane.v
rtl/angular_predictor.v
rtl/weighting.v
rtl/cross_component.v
rtl/residual_buffer.v
rtl/memory_bist.v
