# ------------------------------------------------------------------
# efu_wide_c.toml : sign-off configuration of the wide-table derivative, stepping C
# ------------------------------------------------------------------

include  = "signoff/efu_wide.limits.toml"
name     = "efu_wide_c"
design   = "$sources/design_wide.json"
patience = 3

# Stepping C's patched copy, made by make GRADE=wide stepping-c-sources
[vars]
sources = "build/wide/c/src"

[files]
synth = "build/wide/c/synth/efu.v"
def   = "build/wide/final_c/efu.def"
gds   = "build/wide/final_c/efu.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/efu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/efu_shift.sdc"]

# Table macros
[[macro]]
name = "fakeram_256x128"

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

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.request"]
reason = "request level of the four-phase handshake, from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.core_ack"]
reason = "acknowledge level of the four-phase handshake, from clk back into reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage3", "u_reg_reset_sync.stage3"]
reason = "each domain's reset state, taken into the other domain so that reg_ack and the staging register follow it"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.request_addr", "u_regport.request_we", "u_regport.request_wdata"]
reason = "held by the handshake while the request is high; the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.hold_data"]
to     = ["u_regport.read_data"]
reason = "read word held in the core until the acknowledge returns low; reg_clk takes it only after the synchronized acknowledge"

# Metal-only change of the derivative's stepping B, held to stepping A's
# final layout, so that both changes together touch no cell
[frozen]
start  = "build/wide/final/efu.def"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "steppings B and C reconnect tie and spare cells of stepping A in metal only"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ------------------------------------------------------------------
# Faults planted in the project's own checks
# ------------------------------------------------------------------

# One standard cell moved in stepping C's GDS must show in the XOR of
# the layers below M1 against both earlier steppings.
[[fault]]
name    = "xor_cell_moved"
build   = "python3 tests/faults/move_cell.py build/wide/final_c/efu.gds"
command = "make --no-print-directory GRADE=wide xor-below-m1-c"
says    = "FAIL  xor_below_m1"
needs   = ["build/wide/final/efu.gds", "build/wide/final_b/efu.gds", "build/wide/final_c/efu.gds"]
