# ------------------------------------------------------------------
# efu_shift.sdc : scan shift mode constraints
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode holds scan on. The reset synchronizers are bypassed, so the
# tester drives both resets in step with the shift clocks, and table
# writes are blocked.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

set crossing_bound 10000
source [file join [file dirname [info script]] efu_common.sdc]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Ports on clk, chains 0 to 7 included
set core_inputs  [get_ports {rst_n op_valid op_data[*] op_func[*] op_tag[*]
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {op_ready res_valid res_oor res_data[*] res_flags[*] res_tag[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_clock -max 3000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Ports on reg_clk, chain 8 included
set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]

set_input_delay  {*}$register_clock -max 3000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs
