// -----------------------------------------------------------------------------
// tl1_lint.vlt    Lint waivers of the tl1 block
// -----------------------------------------------------------------------------

`verilator_config

// Scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/tl1.sv" -match "*'scan_in'*"

// The reg_clk and tck copies of the core reset serve only as synchronous resets
lint_off -rule UNUSEDSIGNAL -file "*/tl1.sv" -match "*'core_rst_reg_async_n'*"
lint_off -rule UNUSEDSIGNAL -file "*/tl1.sv" -match "*'core_rst_tck_async_n'*"
