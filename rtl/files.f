rtl/sram_256x128.v
rtl/clock_gate.v
rtl/clock_mux.v
rtl/ipred.v
rtl/command_decoder.v
rtl/block_sequencer.v
rtl/neighbor_store.v
rtl/reference_builder.v
rtl/reconstruction.v
