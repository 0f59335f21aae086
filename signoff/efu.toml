# ------------------------------------------------------------------
# efu.toml : sign-off configuration of the efu block, stepping A
# ------------------------------------------------------------------

include = "signoff/efu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/efu.v"
def   = "build/final/efu.def"
gds   = "build/final/efu.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/efu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/efu_shift.sdc"]

# Table macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "board resets, released through a reset synchronizer in each domain"
