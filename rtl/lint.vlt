`verilator_config

// Kit cell models for simulation hold several cells in one file
lint_off -rule DECLFILENAME -file "*tb/unit/kit_cells.v"

// The clock gate model is a latch by function
lint_off -rule LATCH -file "*tb/unit/kit_cells.v"

// The residual buffer stores 96-bit beats in 128-bit words, so the top 32 read bits are unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/residual_buffer.v" -match "*mem_rdata*"

// The low bits of the predicted window index only carry into its group of eight
lint_off -rule UNUSEDSIGNAL -file "*rtl/window_shifter.v" -match "*next_index*"
// The fraction bits of the index sum only carry into the index
lint_off -rule UNUSEDSIGNAL -file "*rtl/window_shifter.v" -match "*next_sum*"
// The top bits of the smaller angle multiples are zero and only lanes 6 and 7 need ten bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/window_shifter.v" -match "*multiples*"
// Bilinear weights are at most 32, so the scaled positions have zero top bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/angular_lane.v" -match "*_scaled*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/angular_predictor.v" -match "*'row_scaled*"
// The rounded tap sum drops its six fraction bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/angular_lane.v" -match "*'total'*"
// Arithmetic shifts of the SAWP weight and the rounded blend drop their low bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/weighting.v" -match "*'offset_scaled'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/weighting.v" -match "*'shifted'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/weighting.v" -match "*'total'*"
// CCP writes are four-sample aligned and TSCPM chroma rows stay below 32
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'ccp_wr_x'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'beat_y'[5]*"
// A CCP word holds 80 bits of the macro's 128
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'mem_rdata'*"
// The fit reads the chroma points T[0], T[2], T[4], T[8], T[16] and the same of L only
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'ref_top'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'ref_left'*"
// Rounded averages and arithmetic shifts of the model drop their low bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*_sum'[0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'alpha_luma'[4:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cross_component.v" -match "*'scaled'[6:0]*"

// Scan chains are connected to scan_in by scan insertion
lint_off -rule UNUSEDSIGNAL -file "*rtl/ipred.v" -match "*scan_in*"

// The beat tag carries the descriptor slot in its two low bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/reconstruction.v" -match "*pred_tag*"

// No packet type defines cmd_data bits 10 to 0, so the skid buffer does not store them
lint_off -rule UNUSEDSIGNAL -file "*rtl/command_decoder.v" -match "*cmd_data*"

// A line word holds 12 samples or 6 pairs in bits 119 to 0, so bits 127 to 120 of each macro are unused
lint_off -rule UNUSEDSIGNAL -file "*rtl/neighbor_store.v" -match "*line_rdata*"

// The DC value fits 10 bits after its shift and the plane slopes fit 16 bits after theirs
lint_off -rule UNUSEDSIGNAL -file "*rtl/reference_builder.v" -match "*dc_scaled*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/reference_builder.v" -match "*'scaled'*"
// ref_ext1 carries the same register as ref_ext0, because the extension is gathered for each beat's mode
lint_off -rule UNUSEDSIGNAL -file "*rtl/window_shifter.v" -match "*'ref_ext1'*"
