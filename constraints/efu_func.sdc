# ------------------------------------------------------------------
# efu_func.sdc : functional mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The core clock period in ps is 1111 for the 900 MHz grade. A faster
# grade gives its own in EFU_CLK_PERIOD, and every value below that
# depends on the period follows it.
if {[info exists ::env(EFU_CLK_PERIOD)]} {
    set clk_period $::env(EFU_CLK_PERIOD)
} else {
    set clk_period 1111
}

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode holds scan off, which also engages the reset
# synchronizers and gates the scan outputs to 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set crossing_bound $clk_period
source [file join [file dirname [info script]] efu_common.sdc]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Operand and result ports
set operand_inputs [get_ports {op_valid op_data[*] op_func[*] op_tag[*]}]
set result_outputs [get_ports {op_ready res_valid res_oor res_data[*] res_flags[*] res_tag[*]}]

set_input_delay  {*}$core_clock -max 720 $operand_inputs
set_input_delay  {*}$core_clock -min 0   $operand_inputs
set_output_delay {*}$core_clock -max 720 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# Register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_clock -max 2250 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 2250 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# Scan inputs carry no data in this mode, because scan_en holds every
# chain's scan input off, so they are held too and get no budget. The
# scan outputs are held at 0 by scan_mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Each reset asserts at the clear pins of its reset synchronizer within
# one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] -to [all_registers -async_pins]

# An asserting reset also pulls op_ready, and reg_ack with reg_rdata, low
# through the clear-to-output arc of its synchronizer's second stage, so
# the timer must follow clear arcs. Each cut reaches its pin within one
# period of the port's clock, less the output budget that counts against
# it, so a sender sees the port low at every edge one period or more
# after the reset fell.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports op_ready]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n] -to $register_outputs

# The synchronizers take the release on their own clock, so the outside
# edge has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
