`verilator_config

// scan_in reaches the chains only when scan is stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/dcmp.v" -match "*'scan_in'*"
