rtl/sram_256x128.v
rtl/clock_gate.v
rtl/clock_mux.v
