`verilator_config
// Scan inputs are connected by the chain stitching after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/ccd.sv" -match "*scan_in*"
// The release rules do not need the decoder's busy level
lint_off -rule UNUSEDSIGNAL -file "*rtl/ccd.sv" -match "*busy*"
// Every register is 16 bits wide or narrower
lint_off -rule UNUSEDSIGNAL -file "*rtl/ccd_regs.sv" -match "*cfg_wdata*"
