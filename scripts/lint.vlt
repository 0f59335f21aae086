// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the RTL
// ----------------------------------------------------------------------------

`verilator_config

// The scan inputs reach the chains only after stitching.
lint_off -rule UNUSEDSIGNAL -file "*rtl/efu.v" -match "*'scan_in'*"
