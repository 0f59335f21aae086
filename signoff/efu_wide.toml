# ------------------------------------------------------------------
# efu_wide.toml : sign-off configuration of the wide-table derivative
# ------------------------------------------------------------------

include = "signoff/efu_wide.limits.toml"
design  = "design_wide.json"
patience = 3

# The derivative's layout, unless another is named with -D layout=FOLDER
[vars]
layout = "build/wide/final"

[files]
synth = "build/wide/synth/efu.v"
def   = "$layout/efu.def"
gds   = "$layout/efu.gds"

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

# ------------------------------------------------------------------
# Faults planted in the project's own checks, on the derivative's build
# ------------------------------------------------------------------

# Each build damages a built file of the copy in place, by a relative
# path, and the command runs the check on that file, so the same command
# passes on a clean copy.

# Floorplan check
[[fault]]
name    = "floorplan_macro_r90"
build   = "python3 tests/faults/rotate_macro.py build/wide/flow/results/asap7/efu/base/3_place.def"
command = "CHECK_DEF=build/wide/flow/results/asap7/efu/base/3_place.def CHECK_FLOORPLAN_DEF=build/wide/flow/results/asap7/efu/base/2_floorplan.def make --no-print-directory GRADE=wide layout-check CHECK_THREADS=1 CHECK_SCRIPT=scripts/check_floorplan.tcl"
says    = "FAIL  macro_rows"
needs   = ["build/wide/flow/results/asap7/efu/base/3_place.def", "build/wide/flow/results/asap7/efu/base/2_floorplan.def"]

[[fault]]
name    = "floorplan_pin_east"
build   = "python3 tests/faults/move_pin.py build/wide/flow/results/asap7/efu/base/3_place.def 'op_data[0]'"
command = "CHECK_DEF=build/wide/flow/results/asap7/efu/base/3_place.def CHECK_FLOORPLAN_DEF=build/wide/flow/results/asap7/efu/base/2_floorplan.def make --no-print-directory GRADE=wide layout-check CHECK_THREADS=1 CHECK_SCRIPT=scripts/check_floorplan.tcl"
says    = "FAIL  pin_edges"
needs   = ["build/wide/flow/results/asap7/efu/base/3_place.def", "build/wide/flow/results/asap7/efu/base/2_floorplan.def"]

# Placement check
[[fault]]
name    = "placed_cell_off_core"
build   = "python3 tests/faults/cell_off_core.py build/wide/flow/results/asap7/efu/base/3_place.def"
command = "CHECK_DEF=build/wide/flow/results/asap7/efu/base/3_place.def make --no-print-directory GRADE=wide layout-check CHECK_THREADS=1 CHECK_SCRIPT=scripts/check_placed.tcl"
says    = "FAIL  placement"
needs   = ["build/wide/flow/results/asap7/efu/base/3_place.def"]

# Target check
[[fault]]
name    = "targets_slvt_share"
build   = "python3 tests/faults/swap_to_slvt.py build/wide/flow/results/asap7/efu/base/3_place.def"
command = "CHECK_DEF=build/wide/flow/results/asap7/efu/base/3_place.def make --no-print-directory GRADE=wide layout-check CHECK_THREADS=1 CHECK_SCRIPT=scripts/check_targets.tcl"
says    = "FAIL  slvt_share"
needs   = ["build/wide/flow/results/asap7/efu/base/3_place.def"]

# Scan shift check
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/cut_scan_chain.py build/wide/flow/results/asap7/efu/base/3_place.v"
command = "python3 scripts/check_scan_shift.py --netlist build/wide/flow/results/asap7/efu/base/3_place.v --out build/wide/faults/scan --simulate tools/simulate.sh"
says    = "is driven by TIELO"
needs   = ["build/wide/flow/results/asap7/efu/base/3_place.v"]

# The chain still traces, so only the shift itself can fail here.
[[fault]]
name    = "scan_flop_falling_edge"
build   = "python3 tests/faults/falling_edge_flop.py build/wide/flow/results/asap7/efu/base/3_place.v"
command = "python3 scripts/check_scan_shift.py --netlist build/wide/flow/results/asap7/efu/base/3_place.v --out build/wide/faults/scan --simulate tools/simulate.sh"
says    = "scan_out 0, expected 1"
needs   = ["build/wide/flow/results/asap7/efu/base/3_place.v"]

# Four-state reset check, on the RTL alone
[[fault]]
name    = "xprop_phase_without_reset"
patch   = "tests/faults/sched_phase_no_reset.patch"
command = "make xprop-rtl GRADE=wide BUILD=build/wide/faults"
says    = "XPROP FAIL"

# Reset-path check
[[fault]]
name    = "reset_port_into_macro"
build   = "python3 tests/faults/reset_into_macro.py build/wide/synth/efu.v"
command = "NETLIST=build/wide/synth/efu.v sta -no_splash -exit scripts/check_reset_paths.tcl"
says    = "macro pins reached from a reset port"
needs   = ["build/wide/synth/efu.v"]

# The path runs through the asynchronous clear of the reset synchronizer.
[[fault]]
name    = "reset_clear_into_macro"
build   = "python3 tests/faults/reset_into_macro.py build/wide/synth/efu.v --register u_core_reset_sync.stage2"
command = "NETLIST=build/wide/synth/efu.v sta -no_splash -exit scripts/check_reset_paths.tcl"
says    = "macro pins reached from a reset port"
needs   = ["build/wide/synth/efu.v"]
