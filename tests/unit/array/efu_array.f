tests/unit/array/tb_efu_array.sv
rtl/efu_array.v
rtl/efu_sched.v
rtl/efu_mul.v
rtl/efu_clock_gate.v
tb/models/ICGx2_ASAP7_75t_L.v
